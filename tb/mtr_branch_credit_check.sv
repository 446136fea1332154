module mtr_branch_credit_check
  import mtr_pkg::*;
(
  input logic                                           clk,
  input logic                                           rst_n,
  input logic [STREAMS-1:0]                             grant,
  input logic [STREAMS-1:0]                             flush_mode,
  input logic [STREAMS-1:0][PORTS-1:0]                  fork_mask,
  input logic [STREAMS-1:0][PORTS-1:0]                  taken,
  input logic [STREAMS-1:0][PORTS-1:0][CREDIT_BITS-1:0] branch_credit
);

  // A pick takes its credits one cycle after its grant (taken), so a grant in the next cycle needs a
  // credit beyond the one still to be taken. Flushed picks take no credit.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : stream_check
    for (genvar branch = 0; branch < PORTS; branch++) begin : branch_check
      granted_with_credit: assert property (
        @(posedge clk) disable iff (!rst_n)
        grant[stream] && !flush_mode[stream] && fork_mask[stream][branch]
          |-> branch_credit[stream][branch] > CREDIT_BITS'(taken[stream][branch])
      ) else $error("stream %0d granted without a credit on branch %0d (counter %0d, %0d still to be taken)", stream,
                    branch, $sampled(branch_credit[stream][branch]), $sampled(taken[stream][branch]));
    end
  end

endmodule

bind mtr_port_branch_credit mtr_branch_credit_check u_granted_credit (.*);
