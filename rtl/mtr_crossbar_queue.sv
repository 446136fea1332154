module mtr_crossbar_queue
  import mtr_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [PORTS-1:0] in_mask,
  input  logic pop,
  output logic [QUEUE_DEPTH-1:0] write_select,
  output logic [QUEUE_DEPTH-1:0] read_select,
  output logic busy,
  output logic next_valid,
  output logic [PORTS-1:0] next_mask
);

  logic [QUEUE_DEPTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0] read_pointer;
  logic [QUEUE_DEPTH-1:0] follower_pointer;
  logic [QUEUE_DEPTH-1:0] fill;
  logic [QUEUE_DEPTH-1:0] fill_kept;
  logic [QUEUE_DEPTH-1:0] fill_popped;
  logic [QUEUE_DEPTH-1:0][PORTS-1:0] mask;
  logic [PORTS-1:0] follower_mask;

  // one-hot pointers, fill level as a thermometer code
  // The free entry at the write pointer is loaded in every clocked cycle, valid or not, so that
  // in_valid does not have to reach the enables of every queue bit. A full queue writes nothing,
  // because its write pointer then sits on the head.
  assign write_select = fill[QUEUE_DEPTH-1] ? '0 : write_pointer;
  assign read_select = read_pointer;
  assign follower_pointer = {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
  assign busy = fill[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= QUEUE_DEPTH'(1);
    end else if (in_valid) begin
      write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= QUEUE_DEPTH'(1);
    end else if (pop) begin
      read_pointer <= follower_pointer;
    end
  end

  // both fill levels are ready before the late pop selects one
  assign fill_kept = in_valid ? {fill[QUEUE_DEPTH-2:0], 1'b1} : fill;
  assign fill_popped = in_valid ? fill : {1'b0, fill[QUEUE_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= pop ? fill_popped : fill_kept;
    end
  end

  // fork masks of the entries
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (write_select[k]) begin
        mask[k] <= in_mask;
      end
    end
  end

  // entry that becomes the head when the head pops or the queue is empty
  always_comb begin
    follower_mask = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (follower_pointer[k]) begin
        follower_mask = follower_mask | mask[k];
      end
    end
  end

  assign next_valid = fill[1] || in_valid;
  assign next_mask = fill[1] ? follower_mask : in_mask;

endmodule
