module mtr_reset_tree #(
  parameter int PARTITIONS = 5,
  parameter int EDGES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic                  top_rst_n,
  output logic [EDGES-1:0]      edge_rst_n
);

  localparam int STRETCH_CYCLES = 4;
  localparam int HOLD_CYCLES = 4;

  logic [STRETCH_CYCLES:0] stage;
  logic                    stretched;
  logic                    partition_stage;
  logic [HOLD_CYCLES-1:0]  hold;
  logic                    band_open;

  // shared stages
  always_ff @(posedge clk) begin
    stage <= {stage[STRETCH_CYCLES-1:0], rst_n};
  end

  // A pulse on the pin shorter than a cycle still holds every copy for STRETCH_CYCLES, which covers the
  // enable latency of the partitions' clock gates.
  assign stretched = &stage[STRETCH_CYCLES:1];

  // one copy per partition
  always_ff @(posedge clk) begin
    partition_stage <= stretched;
    partition_rst_n <= {PARTITIONS{partition_stage}};
  end

  // The top's own copies assert one cycle before the partition copies and release three cycles after them.
  // The edge band then neither takes a flit nor sends a credit for a partition that is in reset.
  always_ff @(posedge clk) begin
    hold <= {hold[HOLD_CYCLES-2:0], stretched};
  end

  assign band_open = stretched & (&hold);

  // the top's logic and one copy per side of the edge band
  always_ff @(posedge clk) begin
    top_rst_n <= band_open;
    edge_rst_n <= {EDGES{band_open}};
  end

endmodule
