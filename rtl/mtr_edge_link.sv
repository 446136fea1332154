module mtr_edge_link
  import mtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // inbound flit
  input  logic                   pin_in_valid,
  input  logic [DATA_BITS-1:0]   pin_in_data,
  input  logic [STREAM_BITS-1:0] pin_in_stream,
  input  logic                   pin_in_last,
  output logic                   port_in_valid,
  output logic [DATA_BITS-1:0]   port_in_data,
  output logic [STREAM_BITS-1:0] port_in_stream,
  output logic                   port_in_last,

  // upstream credit
  input  logic                   port_in_credit,
  input  logic [STREAM_BITS-1:0] port_in_credit_stream,
  output logic                   pin_in_credit,
  output logic [STREAM_BITS-1:0] pin_in_credit_stream,

  // outbound flit
  input  logic                   port_out_valid,
  input  logic [DATA_BITS-1:0]   port_out_data,
  input  logic [STREAM_BITS-1:0] port_out_stream,
  input  logic                   port_out_last,
  output logic                   pin_out_valid,
  output logic [DATA_BITS-1:0]   pin_out_data,
  output logic [STREAM_BITS-1:0] pin_out_stream,
  output logic                   pin_out_last,

  // returned downstream credit
  input  logic                   pin_out_credit,
  input  logic [STREAM_BITS-1:0] pin_out_credit_stream,
  output logic                   port_out_credit,
  output logic [STREAM_BITS-1:0] port_out_credit_stream
);

  // valids and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_in_valid <= 1'b0;
      pin_in_credit <= 1'b0;
      pin_out_valid <= 1'b0;
      port_out_credit <= 1'b0;
    end else begin
      port_in_valid <= pin_in_valid;
      pin_in_credit <= port_in_credit;
      pin_out_valid <= port_out_valid;
      port_out_credit <= pin_out_credit;
    end
  end

  // data and stream IDs
  always_ff @(posedge clk) begin
    port_in_data <= pin_in_data;
    port_in_stream <= pin_in_stream;
    port_in_last <= pin_in_last;
    pin_in_credit_stream <= port_in_credit_stream;
    pin_out_data <= port_out_data;
    pin_out_stream <= port_out_stream;
    pin_out_last <= port_out_last;
    port_out_credit_stream <= pin_out_credit_stream;
  end

endmodule
