`timescale 1ns / 1ps

// Branch counters of one port input outside configuration rule 3, which keeps a counter at 128 or below: counters
// are written up to 255 and credits come back beyond what was sent, so that a returned credit wraps a counter from
// 255 to 0. The read scheduler sits beside the counters with its holding queue always free; the bench turns each of
// four streams on and off in phases (one stream alone in about half of them) and writes a stream's counters only
// while it has been off for three cycles, as the other configuration rules ask. Checks: the assertion that the bench
// binds into the counters (a granted stream holds a credit on every branch of its fork) stops the run on the first
// grant without a credit; a model of each counter from the register description (a write wins; a pick and a returned
// credit together leave it; arithmetic modulo 256) checks every value; and no cycle may pass without a grant while a
// stream that was on holds a credit on every branch beyond the one its last pick still takes. A grant at 255 in the
// cycle in which a returned credit wraps that counter to 0 is within the assertion, and its pick then takes the
// counter from 0 to 255: the counters' flags read that as no credit, so the stream may miss the next cycle's grant.
// The run passes when the simulator exits 0 and no check of its own failed.
module credit_wrap_tb;

  import mtr_pkg::*;

  localparam int USED = 4;
  localparam int CYCLES = 40000;

  logic clk = 0;
  logic rst_n = 0;
  always #0.5 clk = ~clk;

  logic [PORTS-1:0]                               credit_valid;
  logic [PORTS-1:0][STREAM_BITS-1:0]              credit_stream;
  logic [STREAMS-1:0][PORTS-1:0]                  fork_mask;
  logic [STREAMS-1:0][STREAM_BITS-1:0]            downstream;
  logic [STREAMS-1:0]                             flush_mode;
  logic [STREAMS-1:0]                             grant;
  logic [STREAMS-1:0]                             cfg_select;
  logic                                           cfg_credit_write;
  logic [2:0]                                     cfg_branch;
  logic [CREDIT_BITS-1:0]                         cfg_value;
  logic [STREAMS-1:0][PORTS-1:0][CREDIT_BITS-1:0] branch_credit;
  logic [STREAMS-1:0]                             credit_ready_picked;
  logic [STREAMS-1:0]                             credit_ready_kept;
  logic                                           pick;
  logic [STREAMS-1:0]                             enable;

  mtr_port_branch_credit dut (
    .clk(clk),
    .rst_n(rst_n),
    .credit_valid(credit_valid),
    .credit_stream(credit_stream),
    .fork_mask(fork_mask),
    .downstream(downstream),
    .flush_mode(flush_mode),
    .grant(grant),
    .cfg_select(cfg_select),
    .cfg_credit_write(cfg_credit_write),
    .cfg_branch(cfg_branch),
    .cfg_value(cfg_value),
    .branch_credit(branch_credit),
    .credit_ready_picked(credit_ready_picked),
    .credit_ready_kept(credit_ready_kept)
  );

  mtr_port_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .data_left_picked(enable),
    .data_left_kept(enable),
    .credit_ready_picked(credit_ready_picked),
    .credit_ready_kept(credit_ready_kept),
    .flush_mode_next('0),
    .queue_return(pick),
    .pick(pick),
    .grant(grant)
  );

  // streams 0 to 3 fork to two or three branches each, with downstream streams 10 to 13; the others are off
  initial begin
    fork_mask = '0;
    downstream = '0;
    flush_mode = '0;
    fork_mask[0] = 8'b0000_0011;
    fork_mask[1] = 8'b0001_0010;
    fork_mask[2] = 8'b1010_0000;
    fork_mask[3] = 8'b0100_0101;
    for (int s = 0; s < USED; s++) begin
      downstream[s] = STREAM_BITS'(10 + s);
    end
  end

  // model of the counters, with the partition's input register on the returned credits
  int unsigned model [STREAMS][PORTS];
  logic [PORTS-1:0] returned_valid_q;
  logic [PORTS-1:0][STREAM_BITS-1:0] returned_stream_q;
  logic [STREAMS-1:0] pending_q;
  logic [STREAMS-1:0] enable_q;
  logic [STREAMS-1:0] underflow_q;
  int off_cycles [STREAMS];
  int errors = 0;
  int wraps = 0;
  int grants = 0;
  int alone_grants = 0;
  int return_percent = 50;
  int phase_left = 0;

  function automatic int unsigned pick_value();
    int unsigned choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 253;
      1, 2: return 254;
      3, 4, 5: return 255;
      6: return 0;
      7: return 1;
      8: return 2;
      default: return $urandom_range(0, 255);
    endcase
  endfunction

  // a new phase turns on one stream alone or a random set, and sets how often credits come back
  task automatic new_phase();
    int alone;
    phase_left = $urandom_range(16, 400);
    case ($urandom_range(0, 2))
      0: return_percent = 12;
      1: return_percent = 50;
      default: return_percent = 88;
    endcase
    if ($urandom_range(0, 1) == 1) begin
      alone = $urandom_range(0, USED - 1);
      for (int s = 0; s < USED; s++) begin
        enable[s] = s == alone;
      end
    end else begin
      for (int s = 0; s < USED; s++) begin
        enable[s] = $urandom_range(0, 1) == 1;
      end
    end
  endtask

  // stimulus, changed after each rising edge: returned credits for any stream, on or off, and a write to a stream
  // that has been off for three cycles or more
  task automatic drive();
    int s;
    int tries;
    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;
    credit_valid = '0;
    credit_stream = '0;
    for (int b = 0; b < PORTS; b++) begin
      if ($urandom_range(1, 100) <= return_percent) begin
        s = $urandom_range(0, USED - 1);
        credit_valid[b] = fork_mask[s][b];
        credit_stream[b] = downstream[s];
      end
    end
    cfg_credit_write = 0;
    cfg_select = '0;
    cfg_branch = '0;
    cfg_value = '0;
    if ($urandom_range(0, 2) == 0) begin
      s = $urandom_range(0, USED - 1);
      if (!enable[s] && off_cycles[s] >= 3) begin
        cfg_credit_write = 1;
        cfg_select[s] = 1;
        do begin
          cfg_branch = 3'($urandom_range(0, PORTS - 1));
        end while (!fork_mask[s][cfg_branch]);
        cfg_value = CREDIT_BITS'(pick_value());
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        off_cycles[s] = 0;
        for (int b = 0; b < PORTS; b++) begin
          model[s][b] = 0;
        end
      end
      returned_valid_q <= '0;
      pending_q <= '0;
      enable_q <= '0;
      underflow_q <= '0;
    end else begin
      logic [STREAMS-1:0] eligible;
      logic [STREAMS-1:0] underflow;
      underflow = '0;
      for (int s = 0; s < STREAMS; s++) begin
        eligible[s] = enable_q[s] && !underflow_q[s] && fork_mask[s] != '0;
        for (int b = 0; b < PORTS; b++) begin
          logic written;
          logic taken;
          logic returned;
          if (branch_credit[s][b] != CREDIT_BITS'(model[s][b])) begin
            $error("stream %0d branch %0d: counter %0d, model %0d", s, b, branch_credit[s][b], model[s][b]);
            errors++;
          end
          written = cfg_credit_write && cfg_select[s] && cfg_branch == 3'(b);
          taken = pending_q[s] && fork_mask[s][b];
          returned = returned_valid_q[b] && fork_mask[s][b] && downstream[s] == returned_stream_q[b];
          if (fork_mask[s][b] && model[s][b] <= (taken ? 1 : 0)) begin
            eligible[s] = 0;
          end
          if (written) begin
            model[s][b] = cfg_value;
          end else if (taken && !returned) begin
            underflow[s] |= model[s][b] == 0;
            model[s][b] = (model[s][b] + 255) % 256;
          end else if (returned && !taken) begin
            if (model[s][b] == 255) begin
              wraps++;
            end
            model[s][b] = (model[s][b] + 1) % 256;
          end
        end
        if (grant[s] && !enable_q[s]) begin
          $error("stream %0d granted while it was off", s);
          errors++;
        end
        off_cycles[s] = enable[s] ? 0 : off_cycles[s] + 1;
      end
      if (eligible != '0 && grant == '0) begin
        $error("streams %b hold a credit on every branch and were on, and nothing was granted", eligible);
        errors++;
      end
      grants += $countones(grant);
      if ($countones(enable_q) == 1 && grant != '0) begin
        alone_grants++;
      end
      returned_valid_q <= credit_valid;
      returned_stream_q <= credit_stream;
      pending_q <= grant & ~flush_mode;
      enable_q <= enable;
      underflow_q <= underflow;
    end
  end

  initial begin
    credit_valid = '0;
    credit_stream = '0;
    cfg_credit_write = 0;
    cfg_select = '0;
    cfg_branch = '0;
    cfg_value = '0;
    enable = '0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1;
    for (int cycle = 0; cycle < CYCLES && errors < 10; cycle++) begin
      @(posedge clk);
      #0.1 drive();
    end
    @(posedge clk);
    $display("%0d cycles, %0d grants (%0d with one stream on), %0d counters wrapped from 255 to 0 by a returned credit",
             CYCLES, grants, alone_grants, wraps);
    if (wraps < 100) begin
      $error("only %0d wraps from 255 to 0", wraps);
      errors++;
    end
    if (grants < CYCLES / 8 || alone_grants < CYCLES / 32) begin
      $error("only %0d grants", grants);
      errors++;
    end
    // the simulator's exit status also counts the bound assertion's failures
    $display("model and grant checks: %0d errors", errors);
    $finish;
  end

endmodule
