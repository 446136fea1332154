`timescale 1ns/10ps

module scan_shift_tb;

  `include "shift_sizes.svh"

  localparam int ALTERNATING = 32;
  localparam int MARKERS = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "shift_dut.svh"

  // a different sequence for every chain, so that two crossed chains cannot pass
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    if (cycle < ALTERNATING) begin
      return logic'((chain + cycle) % 2);
    end
    if (cycle < ALTERNATING + MARKERS) begin
      return cycle - ALTERNATING == chain % MARKERS;
    end
    mixed = 32'(chain) * 32'h9e3779b9 ^ 32'(cycle) * 32'h85ebca6b;
    mixed = (mixed ^ (mixed >> 15)) * 32'h2c1b3c6d;
    mixed = (mixed ^ (mixed >> 12)) * 32'h297a2d39;
    return mixed[17];
  endfunction

  always #5 clock = ~clock;

  // Inputs change at 2 ns into each period and outputs are read at 1 ns, so that rising-edge chains (edge at 5 ns)
  // and falling-edge chains (edge at 10 ns) both give bit k back on output read k + length.
  initial begin
    int    trace;
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "no +trace=FILE");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", path);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [CHAINS-1:0] observed;
      #1 observed = scan_out;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      $fwrite(trace, "%0d %b %b\n", cycle, scan_in, observed);
      #8;
    end
    $fclose(trace);
    $display("shifted %0d cycles through %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
