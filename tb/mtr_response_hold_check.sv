module mtr_response_hold_check (
  input logic        clk,
  input logic        request,
  input logic        acknowledge,
  input logic        response_error,
  input logic [31:0] response_rdata
);

  // Once acknowledge has been high for the request now high, the APB side can load the response at any of its
  // edges until the request falls, core resets included, so the response must not change until then.
  logic held = 1'b0;
  logic holding;

  assign holding = request && (held || acknowledge);

  always_ff @(posedge clk) begin
    held <= holding;
  end

  response_held: assert property (
    @(posedge clk) $past(holding) |-> $stable({response_error, response_rdata})
  ) else $error("configuration response changed from %b %h to %b %h while the APB side could load it",
                $past(response_error), $past(response_rdata), $sampled(response_error), $sampled(response_rdata));

endmodule

bind mtr_cfg_master mtr_response_hold_check u_response_held (.*);
