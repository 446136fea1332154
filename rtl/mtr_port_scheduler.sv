module mtr_port_scheduler
  import mtr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [STREAMS-1:0] data_left_picked,
  input  logic [STREAMS-1:0] data_left_kept,
  input  logic [STREAMS-1:0] credit_ready_picked,
  input  logic [STREAMS-1:0] credit_ready_kept,
  input  logic [STREAMS-1:0] flush_mode_next,
  input  logic               queue_return,
  output logic               pick,
  output logic [STREAMS-1:0] grant
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [STREAMS-1:0]    ready;
  logic [STREAMS-1:0]    ready_picked;
  logic [STREAMS-1:0]    ready_kept;
  logic [STREAMS-1:0]    following;
  logic [STREAMS-1:0]    masked;
  logic [STREAMS-1:0]    masked_below;
  logic [STREAMS-1:0]    ready_below;
  logic                  any_masked;
  logic                  any_ready;
  logic [STREAMS-1:0]    choice;
  logic [QUEUE_BITS-1:0] queue_credit;
  logic                  queue_free;
  logic                  queue_more;

  // bit i is set when any lower bit is set, in log depth without a carry chain
  function automatic logic [STREAMS-1:0] lower_set(input logic [STREAMS-1:0] request);
    logic [STREAMS-1:0] below;
    below = request << 1;
    for (int step = 1; step < STREAMS; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  // round robin from the stream after the last pick
  assign masked = ready & following;
  assign masked_below = lower_set(masked);
  assign ready_below = lower_set(ready);
  assign any_masked = |masked;
  assign any_ready = |ready;
  assign choice = any_masked ? masked & ~masked_below : ready & ~ready_below;
  assign pick = any_ready && queue_free;
  assign grant = choice & {STREAMS{queue_free}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      following <= '0;
    end else if (pick) begin
      following <= any_masked ? masked_below : ready_below;
    end
  end

  // The ready flag is the eligibility of the next cycle without the queue credit, built from both outcomes
  // of this cycle's pick, so that the pick loop holds one mux after the grant and no counter.
  assign ready_picked = data_left_picked & (flush_mode_next | credit_ready_picked);
  assign ready_kept = data_left_kept & (flush_mode_next | credit_ready_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= (grant & ready_picked) | (~grant & ready_kept);
    end
  end

  // holding queue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_credit <= QUEUE_BITS'(QUEUE_DEPTH);
      queue_free <= 1'b1;
    end else if (pick && !queue_return) begin
      queue_credit <= queue_credit - 1'b1;
      queue_free <= queue_more;
    end else if (queue_return && !pick) begin
      queue_credit <= queue_credit + 1'b1;
      queue_free <= 1'b1;
    end
  end

  assign queue_more = queue_credit > 1;

endmodule
