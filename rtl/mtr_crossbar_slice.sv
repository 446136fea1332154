module mtr_crossbar_slice
  import mtr_pkg::*;
(
  input  logic clk,
  input  logic [PORTS-1:0] gated_clk,
  input  logic [PORTS*QUEUE_DEPTH-1:0] write_select,
  input  logic [PORTS*QUEUE_DEPTH-1:0] read_select,
  input  logic [PORTS*PORTS-1:0] grant,
  input  logic [PORTS-1:0] in_bit,
  output logic [PORTS-1:0] out_bit
);

  logic [PORTS-1:0] granted;

  for (genvar i = 0; i < PORTS; i++) begin : input_bit
    logic [QUEUE_DEPTH-1:0] entry;

    // holding queue, on the input's gated clock
    // Entries hold the complement of the flit bit. The kit's flip-flops have only an inverted
    // output, and this lets the read mux take it directly instead of through an inverter per entry.
    always_ff @(posedge gated_clk[i]) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (write_select[QUEUE_DEPTH*i + k]) begin
          entry[k] <= !in_bit[i];
        end
      end
    end

    // granted data, a copy of the head taken every cycle
    always_ff @(posedge clk) begin
      granted[i] <= |(~entry & read_select[QUEUE_DEPTH*i +: QUEUE_DEPTH]);
    end

  end

  // output mux on the registered grant
  for (genvar o = 0; o < PORTS; o++) begin : output_bit
    always_ff @(posedge clk) begin
      out_bit[o] <= |(granted & grant[PORTS*o +: PORTS]);
    end
  end

endmodule
