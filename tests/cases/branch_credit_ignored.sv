// the pick of array north ignores its branch counters, as when the credit check sat in the crossbar
module branch_credit_ignored;
  initial begin
    force dodger_mtr_tb.dut.u_port_north.u_array.u_branch_credit.credit_ready_kept = '1;
    force dodger_mtr_tb.dut.u_port_north.u_array.u_branch_credit.credit_ready_picked = '1;
  end
endmodule

bind dodger_mtr_tb branch_credit_ignored u_branch_credit_ignored ();
