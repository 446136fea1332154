// output 7's arbiter keeps its reset order, so that input 0 always goes first there
module output7_fixed_priority;
  initial begin
    force dodger_mtr_tb.dut.u_crossbar.u_allocator.output_arbiter[7].u_arbiter.order = '1;
  end
endmodule

bind dodger_mtr_tb output7_fixed_priority u_output7_fixed_priority ();
