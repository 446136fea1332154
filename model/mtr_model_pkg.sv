package mtr_model_pkg;

  import mtr_pkg::*;

  // flit identity carried in the data word
  localparam int TAG_STREAM = 0;
  localparam int TAG_INPUT = 6;
  localparam int TAG_MARK = 9;
  localparam int TAG_NUMBER = 16;
  localparam int TAG_BITS = 48;
  localparam int TAG_KEY = 48;
  localparam logic [6:0] MARK = 7'h5a;

  // the tag goes out XOR a random key in the next 48 bits, so that every data bit of every flit varies and a
  // stuck bit in any buffer entry shows as a wrong tag or wrong data
  function automatic logic [TAG_BITS-1:0] flit_tag(logic [DATA_BITS-1:0] data);
    return data[0 +: TAG_BITS] ^ data[TAG_KEY +: TAG_BITS];
  endfunction

  // copies on their pins, and the upstream credit after the last copy's pin
  localparam int FIRST_BRANCH_LIMIT = 10;
  localparam int CREDIT_AFTER_OUTPUT = 1;
  localparam int CREDIT_AFTER_OUTPUT_LIMIT = 4;

  typedef enum int {
    INGRESS_ACCEPTED,
    INGRESS_DROPPED,
    INGRESS_OVERFLOWED,
    INGRESS_IN_RESET,
    INGRESS_UNCERTAIN
  } ingress_result;

  class mtr_flit;
    int unsigned input_port;
    int unsigned stream;
    int unsigned number;
    logic [DATA_BITS-1:0] data;
    logic last;
    logic [PORTS-1:0] mask;
    logic [STREAM_BITS-1:0] downstream;
    longint arrival;
    logic [PORTS-1:0] delivered;
    logic [PORTS-1:0] lost;
    longint first_out;
    longint last_out;
    bit flushed;
    bit flush_unknown;
    bit uncertain;
    bit credited;
    longint credit_cycle;
  endclass

  class mtr_model;

    // circuit table, control and branch credit counters
    logic [PORTS-1:0] fork_mask [PORTS][STREAMS];
    logic [ADDRESS_BITS-1:0] base [PORTS][STREAMS];
    logic [7:0] size [PORTS][STREAMS];
    logic [STREAM_BITS-1:0] downstream [PORTS][STREAMS];
    bit enable [PORTS][STREAMS];
    bit flush [PORTS][STREAMS];
    logic [CREDIT_BITS-1:0] credit [PORTS][STREAMS][PORTS];
    bit port_enable [PORTS];

    // statistics words
    logic [31:0] dropped [PORTS];
    logic [31:0] overflowed [PORTS];
    logic [31:0] accepted [PORTS];
    logic [31:0] sent [PORTS];

    // flits accepted and not yet both delivered and credited, per input stream
    mtr_flit held [PORTS][STREAMS][$];
    int occupancy [PORTS][STREAMS];

    // domain state as the testbench drives it
    bit in_reset;
    bit core_ready;
    bit reset_window;
    bit check_latency;

    // while a port enable changes, flits at that input are accepted or dropped by the edge it lands on
    bit uncertain [PORTS];

    int errors;
    longint delivered_flits;
    longint credited_flits;
    longint first_branch_worst;
    longint credit_worst;

    function new();
      errors = 0;
      delivered_flits = 0;
      credited_flits = 0;
      first_branch_worst = 0;
      credit_worst = 0;
      check_latency = 0;
      core_reset();
      end_reset_window();
      reset_window = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR %0t model: %s", $realtime, text);
    endfunction

    // core reset: state goes at once, flits already in flight may still leave for a while
    function void core_reset();
      for (int i = 0; i < PORTS; i++) begin
        for (int s = 0; s < STREAMS; s++) begin
          fork_mask[i][s] = '0;
          base[i][s] = '0;
          size[i][s] = '0;
          downstream[i][s] = '0;
          enable[i][s] = 0;
          flush[i][s] = 0;
          for (int b = 0; b < PORTS; b++) begin
            credit[i][s][b] = '0;
          end
        end
        port_enable[i] = 0;
        dropped[i] = '0;
        overflowed[i] = '0;
        accepted[i] = '0;
        sent[i] = '0;
      end
      in_reset = 1;
      core_ready = 0;
      reset_window = 1;
      for (int i = 0; i < PORTS; i++) begin
        uncertain[i] = 0;
      end
    endfunction

    function void end_reset_window();
      for (int i = 0; i < PORTS; i++) begin
        for (int s = 0; s < STREAMS; s++) begin
          held[i][s].delete();
          occupancy[i][s] = 0;
        end
      end
      reset_window = 0;
    endfunction

    function int unsigned unread(int i, int s);
      int unsigned count = 0;
      for (int k = 0; k < held[i][s].size(); k++) begin
        if (held[i][s][k].delivered == '0 && !held[i][s][k].flushed && !held[i][s][k].uncertain) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit busy(int i);
      for (int s = 0; s < STREAMS; s++) begin
        if (occupancy[i][s] != 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // ingress decision at the input pin
    function ingress_result ingress(int i, logic [STREAM_BITS-1:0] stream, logic last, logic [DATA_BITS-1:0] data,
                                    longint cycle);
      mtr_flit flit;
      logic [TAG_BITS-1:0] tag;
      if (in_reset) begin
        return INGRESS_IN_RESET;
      end
      tag = flit_tag(data);
      if (uncertain[i] && stream < STREAMS && enable[i][stream] && occupancy[i][stream] < size[i][stream]) begin
        flit = new();
        flit.input_port = i;
        flit.stream = stream;
        flit.number = tag[TAG_NUMBER +: 32];
        flit.data = data;
        flit.last = last;
        flit.mask = fork_mask[i][stream];
        flit.downstream = downstream[i][stream];
        flit.arrival = cycle;
        flit.delivered = '0;
        flit.lost = '0;
        flit.flushed = 0;
        flit.flush_unknown = 0;
        flit.uncertain = 1;
        flit.credited = 0;
        held[i][stream].push_back(flit);
        return INGRESS_UNCERTAIN;
      end
      if (!port_enable[i] || stream >= STREAMS || !enable[i][stream]) begin
        dropped[i]++;
        return INGRESS_DROPPED;
      end
      if (occupancy[i][stream] >= size[i][stream]) begin
        overflowed[i]++;
        return INGRESS_OVERFLOWED;
      end
      flit = new();
      flit.input_port = i;
      flit.stream = stream;
      flit.number = tag[TAG_NUMBER +: 32];
      flit.data = data;
      flit.last = last;
      flit.mask = fork_mask[i][stream];
      flit.downstream = downstream[i][stream];
      flit.arrival = cycle;
      flit.delivered = '0;
      flit.lost = '0;
      flit.flushed = 0;
      flit.flush_unknown = 0;
      flit.uncertain = 0;
      flit.credited = 0;
      held[i][stream].push_back(flit);
      occupancy[i][stream]++;
      accepted[i]++;
      return INGRESS_ACCEPTED;
    endfunction

    // an uncertain flit seen on an output was accepted: the ones before it were dropped, the ones after it accepted
    function void resolve_accepted(int i, int s, int index);
      int k = 0;
      while (k < held[i][s].size()) begin
        mtr_flit flit = held[i][s][k];
        if (flit.uncertain && k < index) begin
          held[i][s].delete(k);
          dropped[i]++;
          index--;
        end else begin
          if (flit.uncertain) begin
            flit.uncertain = 0;
            accepted[i]++;
            occupancy[i][s]++;
          end
          k++;
        end
      end
    endfunction

    // after the window and with every pin quiet, uncertain flits never seen were dropped
    function void end_uncertain(int i);
      uncertain[i] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        int k = 0;
        while (k < held[i][s].size()) begin
          if (held[i][s][k].uncertain) begin
            held[i][s].delete(k);
            dropped[i]++;
          end else begin
            k++;
          end
        end
      end
    endfunction

    function void retire_done(int i, int s);
      while (held[i][s].size() > 0) begin
        mtr_flit head = held[i][s][0];
        if (!head.credited) begin
          break;
        end
        if (!head.flushed && (head.delivered | head.lost) != head.mask) begin
          break;
        end
        void'(held[i][s].pop_front());
      end
    endfunction

    // Flits of a flush that was ended by enabling the stream again may or may not have been discarded.
    // A kept flit on an output shows that every such flit ahead of it for that output was discarded.
    function bit flush_race_before(int i, int s, int o, int first, int last);
      for (int k = first; k < last; k++) begin
        mtr_flit flit = held[i][s][k];
        if (flit.mask[o] && !flit.delivered[o] && !flit.lost[o] && !flit.flushed && !flit.flush_unknown) begin
          return 0;
        end
      end
      for (int k = first; k < last; k++) begin
        if (held[i][s][k].flush_unknown) begin
          held[i][s][k].flush_unknown = 0;
          held[i][s][k].flushed = 1;
        end
      end
      return 1;
    endfunction

    // with every pin quiet, a flit of such a flush that has no credit yet was kept
    function void end_flush_race(int i, int s);
      for (int k = 0; k < held[i][s].size(); k++) begin
        held[i][s][k].flush_unknown = 0;
      end
    endfunction

    // flit seen on output pin o (pin cycle)
    function void deliver(int o, logic [DATA_BITS-1:0] data, logic [STREAM_BITS-1:0] stream_out, logic last,
                          longint cycle);
      int i;
      int s;
      int unsigned number;
      int expected;
      int found;
      mtr_flit flit;
      logic [TAG_BITS-1:0] tag;
      tag = flit_tag(data);
      i = tag[TAG_INPUT +: 3];
      s = tag[TAG_STREAM +: STREAM_BITS];
      number = tag[TAG_NUMBER +: 32];
      if (tag[TAG_MARK +: 7] != MARK || s >= STREAMS) begin
        fail($sformatf("output %0d: flit with no valid identity (tag %h, data %h)", o, tag, data[95:0]));
        return;
      end
      expected = -1;
      found = -1;
      for (int k = 0; k < held[i][s].size(); k++) begin
        mtr_flit candidate = held[i][s][k];
        if (expected < 0 && candidate.mask[o] && !candidate.delivered[o] && !candidate.lost[o] && !candidate.flushed &&
            !candidate.uncertain) begin
          expected = k;
        end
        if (candidate.number == number) begin
          found = k;
        end
      end
      if (found < 0) begin
        fail($sformatf("output %0d: flit %0d of input %0d stream %0d was never accepted or is already retired", o,
                       number, i, s));
        return;
      end
      flit = held[i][s][found];
      if (flit.uncertain) begin
        resolve_accepted(i, s, found);
        expected = -1;
        found = -1;
        for (int k = 0; k < held[i][s].size(); k++) begin
          mtr_flit candidate = held[i][s][k];
          if (expected < 0 && candidate.mask[o] && !candidate.delivered[o] && !candidate.lost[o] && !candidate.flushed) begin
            expected = k;
          end
          if (candidate.number == number) begin
            found = k;
          end
        end
      end
      if (!flit.mask[o]) begin
        fail($sformatf("output %0d: flit %0d of input %0d stream %0d is not forked there (mask %b)", o, number, i, s,
                       flit.mask));
        return;
      end
      if (flit.flushed) begin
        fail($sformatf("output %0d: flushed flit %0d of input %0d stream %0d delivered", o, number, i, s));
        return;
      end
      if (flit.delivered[o]) begin
        fail($sformatf("output %0d: flit %0d of input %0d stream %0d delivered twice", o, number, i, s));
        return;
      end
      if (found > expected && flush_race_before(i, s, o, expected, found)) begin
        expected = found;
      end
      if (flit.flush_unknown) begin
        flit.flush_unknown = 0;
      end
      if (found != expected) begin
        if (reset_window && found > expected) begin
          for (int k = expected; k < found; k++) begin
            if (held[i][s][k].mask[o] && !held[i][s][k].delivered[o]) begin
              held[i][s][k].lost[o] = 1;
            end
          end
        end else begin
          fail($sformatf("output %0d: flit %0d of input %0d stream %0d out of order, expected %0d", o, number, i, s,
                         held[i][s][expected].number));
          return;
        end
      end
      if (data !== flit.data) begin
        fail($sformatf("output %0d: flit %0d of input %0d stream %0d data corrupted", o, number, i, s));
      end
      if (stream_out !== flit.downstream) begin
        fail($sformatf("output %0d: flit %0d of input %0d stream %0d has downstream stream %0d, expected %0d", o,
                       number, i, s, stream_out, flit.downstream));
      end
      if (last !== flit.last) begin
        fail($sformatf("output %0d: flit %0d of input %0d stream %0d has last %b, expected %b", o, number, i, s, last,
                       flit.last));
      end
      if (flit.delivered == '0) begin
        flit.first_out = cycle;
        if (!reset_window) begin
          for (int b = 0; b < PORTS; b++) begin
            if (flit.mask[b]) begin
              if (fork_mask[i][s][b] && credit[i][s][b] == '0) begin
                fail($sformatf("input %0d stream %0d picked with no credit on branch %0d", i, s, b));
              end
              credit[i][s][b]--;
            end
          end
        end
        if (check_latency && cycle - flit.arrival > first_branch_worst) begin
          first_branch_worst = cycle - flit.arrival;
        end
      end
      if (check_latency && cycle - flit.arrival > FIRST_BRANCH_LIMIT) begin
        fail($sformatf("flit %0d of input %0d stream %0d on output %0d %0d cycles after its input pin, with no contention",
                       number, i, s, o, cycle - flit.arrival));
      end
      flit.delivered[o] = 1;
      flit.last_out = cycle;
      if (!reset_window) begin
        sent[o]++;
      end
      delivered_flits++;
      if (flit.credited && !reset_window) begin
        fail($sformatf("input %0d stream %0d: flit %0d on output %0d after its upstream credit", i, s, number, o));
      end
      retire_done(i, s);
    endfunction

    // upstream credit seen on input pin i (pin cycle)
    function void upstream_credit(int i, logic [STREAM_BITS-1:0] stream, longint cycle);
      mtr_flit flit;
      if (stream >= STREAMS) begin
        fail($sformatf("input %0d: upstream credit for stream %0d", i, stream));
        return;
      end
      flit = null;
      for (int k = 0; k < held[i][stream].size(); k++) begin
        if (!held[i][stream][k].credited && !held[i][stream][k].uncertain) begin
          flit = held[i][stream][k];
          break;
        end
      end
      if (flit == null) begin
        fail($sformatf("input %0d stream %0d: upstream credit with no accepted flit outstanding", i, stream));
        return;
      end
      if (flit.flush_unknown && flit.delivered == '0) begin
        flit.flushed = 1;
      end
      flit.flush_unknown = 0;
      flit.credited = 1;
      flit.credit_cycle = cycle;
      occupancy[i][stream]--;
      credited_flits++;
      if (!reset_window && !flit.flushed && flit.delivered != flit.mask) begin
        fail($sformatf("input %0d stream %0d: upstream credit for flit %0d before its copies on %b", i, stream, flit.number,
                       flit.mask & ~flit.delivered));
      end else if (!reset_window && !flit.flushed) begin
        if (cycle - flit.last_out > credit_worst) begin
          credit_worst = cycle - flit.last_out;
        end
        if (cycle - flit.last_out > CREDIT_AFTER_OUTPUT_LIMIT) begin
          fail($sformatf("input %0d stream %0d: upstream credit for flit %0d came %0d cycles after its last copy", i, stream,
                         flit.number, cycle - flit.last_out));
        end else if (cycle - flit.last_out != CREDIT_AFTER_OUTPUT) begin
          fail($sformatf("input %0d stream %0d: upstream credit for flit %0d came %0d cycles after its last copy, not %0d", i,
                         stream, flit.number, cycle - flit.last_out, CREDIT_AFTER_OUTPUT));
        end
      end
      retire_done(i, stream);
    endfunction

    // returned downstream credit seen on output pin o
    function void downstream_credit(int o, logic [STREAM_BITS-1:0] stream);
      if (in_reset) begin
        return;
      end
      for (int i = 0; i < PORTS; i++) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (fork_mask[i][s][o] && downstream[i][s] == stream) begin
            credit[i][s][o]++;
          end
        end
      end
    endfunction

    function void start_flush(int i, int s);
      for (int k = 0; k < held[i][s].size(); k++) begin
        if (held[i][s][k].delivered == '0) begin
          held[i][s][k].flushed = 1;
        end
      end
    endfunction

    // a write takes effect at some edge inside the access: a flush that it starts may credit before it completes
    function void access_started(bit write, logic [15:0] address, logic [31:0] write_data);
      int i = address[15:13];
      int slot = address[12:7];
      if (write && core_ready && slot < STREAMS && address[6:2] == WORD_CONTROL && write_data[1:0] == 2'b10) begin
        start_flush(i, slot);
      end else if (write && core_ready && slot < STREAMS && address[6:2] == WORD_CONTROL && flush[i][slot] &&
                   !enable[i][slot]) begin
        for (int k = 0; k < held[i][slot].size(); k++) begin
          if (held[i][slot][k].flushed && !held[i][slot][k].credited) begin
            held[i][slot][k].flushed = 0;
            held[i][slot][k].flush_unknown = 1;
          end
        end
      end
    endfunction

    // register access as completed on the APB; returns pslverr
    function bit access(bit write, logic [15:0] address, logic [31:0] write_data, output logic [31:0] read_data);
      int i;
      int slot;
      int word;
      bit disabled_empty;
      read_data = '0;
      if (!core_ready) begin
        return 1;
      end
      i = address[15:13];
      slot = address[12:7];
      word = address[6:2];

      // port slot
      if (slot == PORT_SLOT) begin
        case (word)
          WORD_PORT_CONTROL: begin
            if (write) begin
              port_enable[i] = write_data[0];
            end else begin
              read_data = {31'b0, port_enable[i]};
            end
          end
          WORD_PORT_STATUS: begin
            if (write) begin
              return 1;
            end
            read_data = {31'b0, busy(i)};
          end
          WORD_DROPPED: begin
            if (write) begin
              dropped[i] = '0;
            end else begin
              read_data = dropped[i];
            end
          end
          WORD_OVERFLOWED: begin
            if (write) begin
              overflowed[i] = '0;
            end else begin
              read_data = overflowed[i];
            end
          end
          WORD_ACCEPTED: begin
            if (write) begin
              accepted[i] = '0;
            end else begin
              read_data = accepted[i];
            end
          end
          WORD_SENT: begin
            if (write) begin
              sent[i] = '0;
            end else begin
              read_data = sent[i];
            end
          end
          default: begin
            return 1;
          end
        endcase
        return 0;
      end

      // stream slot
      if (slot >= STREAMS) begin
        return 1;
      end
      disabled_empty = !enable[i][slot] && occupancy[i][slot] == 0;
      if (word == WORD_TABLE) begin
        if (!write) begin
          read_data = {2'b0, downstream[i][slot], size[i][slot], 1'b0, base[i][slot], fork_mask[i][slot]};
          return 0;
        end
        if (!disabled_empty) begin
          return 1;
        end
        if (write_data[23:16] == 0 || write_data[23:16] > BUFFER_DEPTH) begin
          return 1;
        end
        if (int'(write_data[14:8]) + int'(write_data[23:16]) > BUFFER_DEPTH) begin
          return 1;
        end
        if (write_data[29:24] >= STREAMS) begin
          return 1;
        end
        fork_mask[i][slot] = write_data[7:0];
        base[i][slot] = write_data[14:8];
        size[i][slot] = write_data[23:16];
        downstream[i][slot] = write_data[29:24];
        return 0;
      end
      if (word == WORD_CONTROL) begin
        if (!write) begin
          read_data = {30'b0, flush[i][slot], enable[i][slot]};
          return 0;
        end
        if (write_data[0] && fork_mask[i][slot] == '0) begin
          return 1;
        end
        enable[i][slot] = write_data[0];
        flush[i][slot] = write_data[1];
        if (flush[i][slot] && !enable[i][slot]) begin
          start_flush(i, slot);
        end
        return 0;
      end
      if (word == WORD_STATUS) begin
        if (write) begin
          return 1;
        end
        read_data = {8'b0, 8'(unread(i, slot)), 8'(occupancy[i][slot]), 7'b0, occupancy[i][slot] == 0};
        return 0;
      end
      if (word >= WORD_CREDIT && word < WORD_CREDIT + PORTS) begin
        if (!write) begin
          read_data = {24'b0, credit[i][slot][word-WORD_CREDIT]};
          return 0;
        end
        if (!disabled_empty) begin
          return 1;
        end
        credit[i][slot][word-WORD_CREDIT] = write_data[7:0];
        return 0;
      end
      return 1;
    endfunction

    // with every pin quiet: nothing half done, and nothing waits that has credit on every branch
    function void check_settled();
      if (reset_window) begin
        return;
      end
      for (int i = 0; i < PORTS; i++) begin
        for (int s = 0; s < STREAMS; s++) begin
          int uncredited = 0;
          for (int k = 0; k < held[i][s].size(); k++) begin
            mtr_flit flit = held[i][s][k];
            if (flit.uncertain) begin
              continue;
            end
            if (!flit.credited) begin
              uncredited++;
            end
            if (flit.flushed) begin
              if (!flit.credited) begin
                fail($sformatf("input %0d stream %0d: flushed flit %0d never credited", i, s, flit.number));
              end
            end else if (flit.delivered != '0 && flit.delivered != flit.mask) begin
              fail($sformatf("input %0d stream %0d: flit %0d reached only branches %b of %b", i, s, flit.number,
                             flit.delivered, flit.mask));
            end else if (flit.delivered == flit.mask && !flit.credited) begin
              fail($sformatf("input %0d stream %0d: flit %0d delivered and never credited", i, s, flit.number));
            end else if (flit.delivered == '0 && flit.credited) begin
              fail($sformatf("input %0d stream %0d: flit %0d credited and never delivered", i, s, flit.number));
            end else if (flit.delivered == '0) begin
              bit blocked = 0;
              for (int b = 0; b < PORTS; b++) begin
                if (flit.mask[b] && (credit[i][s][b] == '0 || !fork_mask[i][s][b])) begin
                  blocked = 1;
                end
              end
              if (!blocked && !(flush[i][s] && !enable[i][s])) begin
                fail($sformatf("input %0d stream %0d: flit %0d waits with credit on every branch", i, s, flit.number));
              end
            end
          end
          if (uncredited != occupancy[i][s]) begin
            fail($sformatf("input %0d stream %0d: occupancy bookkeeping", i, s));
          end
        end
      end
    endfunction

    function int outstanding();
      int count = 0;
      for (int i = 0; i < PORTS; i++) begin
        for (int s = 0; s < STREAMS; s++) begin
          count += held[i][s].size();
        end
      end
      return count;
    endfunction

  endclass

endpackage
