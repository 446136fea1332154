module mtr_port_branch_credit
  import mtr_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [PORTS-1:0]                               credit_valid,
  input  logic [PORTS-1:0][STREAM_BITS-1:0]              credit_stream,
  input  logic [STREAMS-1:0][PORTS-1:0]                  fork_mask,
  input  logic [STREAMS-1:0][STREAM_BITS-1:0]            downstream,
  input  logic [STREAMS-1:0]                             flush_mode,
  input  logic [STREAMS-1:0]                             grant,
  input  logic [STREAMS-1:0]                             cfg_select,
  input  logic                                           cfg_credit_write,
  input  logic [2:0]                                     cfg_branch,
  input  logic [CREDIT_BITS-1:0]                         cfg_value,
  output logic [STREAMS-1:0][PORTS-1:0][CREDIT_BITS-1:0] branch_credit,
  output logic [STREAMS-1:0]                             credit_pending,
  output logic [STREAMS-1:0]                             credit_ready_picked,
  output logic [STREAMS-1:0]                             credit_ready_kept
);

  logic [PORTS-1:0]                               returned_valid;
  logic [PORTS-1:0][STREAM_BITS-1:0]              returned_stream;
  logic [STREAMS-1:0][PORTS-1:0]                  returned;
  logic [STREAMS-1:0][PORTS-1:0]                  written;
  logic [STREAMS-1:0]                             pending;
  logic [STREAMS-1:0][PORTS-1:0]                  taken;
  logic [STREAMS-1:0][PORTS-1:0][CREDIT_BITS-1:0] credit_up;
  logic [STREAMS-1:0][PORTS-1:0][CREDIT_BITS-1:0] credit_down;
  logic [STREAMS-1:0][PORTS-1:0]                  nonzero_kept;
  logic [STREAMS-1:0][PORTS-1:0]                  nonzero_taken;
  logic                                           value_nonzero;

  // partition input register, one copy per input beside its counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= '0;
    end else begin
      returned_valid <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_stream <= credit_stream;
  end

  // A pick takes its credits one cycle later, so that the grant only loads this flag. The ready
  // candidates below count the pending credit, so eligibility sees the pick at once, and so does the
  // configuration read, which takes the counter less this flag on each branch of the fork.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= grant & ~flush_mode;
    end
  end

  assign credit_pending = pending;

  // returned credits match every stream of that output and downstream stream, enabled or not
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int branch = 0; branch < PORTS; branch++) begin
        returned[stream][branch] = returned_valid[branch] && fork_mask[stream][branch]
                                   && downstream[stream] == returned_stream[branch];
        written[stream][branch] = cfg_credit_write && cfg_select[stream] && cfg_branch == 3'(branch);
        taken[stream][branch] = pending[stream] && fork_mask[stream][branch];
        credit_up[stream][branch] = branch_credit[stream][branch] + 1'b1;
        credit_down[stream][branch] = branch_credit[stream][branch] - 1'b1;
      end
    end
  end

  // a software write wins, a pick and a returned credit together leave the counter as it is
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int branch = 0; branch < PORTS; branch++) begin
        if (!rst_n) begin
          branch_credit[stream][branch] <= '0;
        end else if (written[stream][branch]) begin
          branch_credit[stream][branch] <= cfg_value;
        end else if (taken[stream][branch] && !returned[stream][branch]) begin
          branch_credit[stream][branch] <= credit_down[stream][branch];
        end else if (returned[stream][branch] && !taken[stream][branch]) begin
          branch_credit[stream][branch] <= credit_up[stream][branch];
        end
      end
    end
  end

  // counter nonzero after this cycle, with and without a new pick, from the registers alone
  assign value_nonzero = cfg_value != '0;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int branch = 0; branch < PORTS; branch++) begin
        if (written[stream][branch]) begin
          nonzero_kept[stream][branch] = value_nonzero;
          nonzero_taken[stream][branch] = value_nonzero;
        end else if (taken[stream][branch] && !returned[stream][branch]) begin
          nonzero_kept[stream][branch] = branch_credit[stream][branch] > 1;
          nonzero_taken[stream][branch] = branch_credit[stream][branch] > 2;
        end else if (returned[stream][branch] && !taken[stream][branch]) begin
          nonzero_kept[stream][branch] = ~&branch_credit[stream][branch];
          nonzero_taken[stream][branch] = branch_credit[stream][branch] != '0 && ~&branch_credit[stream][branch];
        end else begin
          nonzero_kept[stream][branch] = branch_credit[stream][branch] != '0;
          nonzero_taken[stream][branch] = branch_credit[stream][branch] > 1;
        end
      end
    end
  end

  // every branch of the fork keeps a credit
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      credit_ready_kept[stream] = &(nonzero_kept[stream] | ~fork_mask[stream]);
      if (flush_mode[stream]) begin
        credit_ready_picked[stream] = credit_ready_kept[stream];
      end else begin
        credit_ready_picked[stream] = &(nonzero_taken[stream] | ~fork_mask[stream]);
      end
    end
  end

endmodule
