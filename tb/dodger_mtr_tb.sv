`timescale 1ns / 1ps

module dodger_mtr_tb;

  import mtr_pkg::*;
  import mtr_model_pkg::*;

  localparam int IDS = 1 << STREAM_BITS;
  localparam int QUIET_CYCLES = 48;
  localparam int RESET_WINDOW = 30;
  localparam int RESET_ANSWER_STEPS = 140;
  localparam int CREDIT_TO_OUTPUT = 12;
  localparam int BRANCH_REGION = 3;
  localparam int ENDLESS = 1000000;

  // clocks and resets
  real core_period;
  logic core_clk = 0;
  logic apb_pclk = 0;
  logic core_rst_n = 0;
  logic apb_presetn = 0;

  // apb
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // scan held off
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // router ports: 0..3 array north, east, south, west; 4..7 local in the same order
  logic [PORTS-1:0] in_valid = '0;
  logic [DATA_BITS-1:0] in_data [PORTS];
  logic [STREAM_BITS-1:0] in_stream [PORTS];
  logic [PORTS-1:0] in_last = '0;
  wire [PORTS-1:0] in_credit;
  wire [STREAM_BITS-1:0] in_credit_stream [PORTS];
  wire [PORTS-1:0] out_valid;
  wire [DATA_BITS-1:0] out_data [PORTS];
  wire [STREAM_BITS-1:0] out_stream [PORTS];
  wire [PORTS-1:0] out_last;
  logic [PORTS-1:0] out_credit = '0;
  logic [STREAM_BITS-1:0] out_credit_stream [PORTS];

  dodger_mtr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .array_north_in_valid(in_valid[0]),
    .array_north_in_data(in_data[0]),
    .array_north_in_stream(in_stream[0]),
    .array_north_in_last(in_last[0]),
    .array_north_in_credit(in_credit[0]),
    .array_north_in_credit_stream(in_credit_stream[0]),
    .array_north_out_valid(out_valid[0]),
    .array_north_out_data(out_data[0]),
    .array_north_out_stream(out_stream[0]),
    .array_north_out_last(out_last[0]),
    .array_north_out_credit(out_credit[0]),
    .array_north_out_credit_stream(out_credit_stream[0]),
    .array_east_in_valid(in_valid[1]),
    .array_east_in_data(in_data[1]),
    .array_east_in_stream(in_stream[1]),
    .array_east_in_last(in_last[1]),
    .array_east_in_credit(in_credit[1]),
    .array_east_in_credit_stream(in_credit_stream[1]),
    .array_east_out_valid(out_valid[1]),
    .array_east_out_data(out_data[1]),
    .array_east_out_stream(out_stream[1]),
    .array_east_out_last(out_last[1]),
    .array_east_out_credit(out_credit[1]),
    .array_east_out_credit_stream(out_credit_stream[1]),
    .array_south_in_valid(in_valid[2]),
    .array_south_in_data(in_data[2]),
    .array_south_in_stream(in_stream[2]),
    .array_south_in_last(in_last[2]),
    .array_south_in_credit(in_credit[2]),
    .array_south_in_credit_stream(in_credit_stream[2]),
    .array_south_out_valid(out_valid[2]),
    .array_south_out_data(out_data[2]),
    .array_south_out_stream(out_stream[2]),
    .array_south_out_last(out_last[2]),
    .array_south_out_credit(out_credit[2]),
    .array_south_out_credit_stream(out_credit_stream[2]),
    .array_west_in_valid(in_valid[3]),
    .array_west_in_data(in_data[3]),
    .array_west_in_stream(in_stream[3]),
    .array_west_in_last(in_last[3]),
    .array_west_in_credit(in_credit[3]),
    .array_west_in_credit_stream(in_credit_stream[3]),
    .array_west_out_valid(out_valid[3]),
    .array_west_out_data(out_data[3]),
    .array_west_out_stream(out_stream[3]),
    .array_west_out_last(out_last[3]),
    .array_west_out_credit(out_credit[3]),
    .array_west_out_credit_stream(out_credit_stream[3]),
    .local_north_in_valid(in_valid[4]),
    .local_north_in_data(in_data[4]),
    .local_north_in_stream(in_stream[4]),
    .local_north_in_last(in_last[4]),
    .local_north_in_credit(in_credit[4]),
    .local_north_in_credit_stream(in_credit_stream[4]),
    .local_north_out_valid(out_valid[4]),
    .local_north_out_data(out_data[4]),
    .local_north_out_stream(out_stream[4]),
    .local_north_out_last(out_last[4]),
    .local_north_out_credit(out_credit[4]),
    .local_north_out_credit_stream(out_credit_stream[4]),
    .local_east_in_valid(in_valid[5]),
    .local_east_in_data(in_data[5]),
    .local_east_in_stream(in_stream[5]),
    .local_east_in_last(in_last[5]),
    .local_east_in_credit(in_credit[5]),
    .local_east_in_credit_stream(in_credit_stream[5]),
    .local_east_out_valid(out_valid[5]),
    .local_east_out_data(out_data[5]),
    .local_east_out_stream(out_stream[5]),
    .local_east_out_last(out_last[5]),
    .local_east_out_credit(out_credit[5]),
    .local_east_out_credit_stream(out_credit_stream[5]),
    .local_south_in_valid(in_valid[6]),
    .local_south_in_data(in_data[6]),
    .local_south_in_stream(in_stream[6]),
    .local_south_in_last(in_last[6]),
    .local_south_in_credit(in_credit[6]),
    .local_south_in_credit_stream(in_credit_stream[6]),
    .local_south_out_valid(out_valid[6]),
    .local_south_out_data(out_data[6]),
    .local_south_out_stream(out_stream[6]),
    .local_south_out_last(out_last[6]),
    .local_south_out_credit(out_credit[6]),
    .local_south_out_credit_stream(out_credit_stream[6]),
    .local_west_in_valid(in_valid[7]),
    .local_west_in_data(in_data[7]),
    .local_west_in_stream(in_stream[7]),
    .local_west_in_last(in_last[7]),
    .local_west_in_credit(in_credit[7]),
    .local_west_in_credit_stream(in_credit_stream[7]),
    .local_west_out_valid(out_valid[7]),
    .local_west_out_data(out_data[7]),
    .local_west_out_stream(out_stream[7]),
    .local_west_out_last(out_last[7]),
    .local_west_out_credit(out_credit[7]),
    .local_west_out_credit_stream(out_credit_stream[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real stated_period;

  initial begin
    core_period = 0.68;
    void'($value$plusargs("period_ns=%f", core_period));
    stated_period = core_period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always #5 apb_pclk = ~apb_pclk;

  // run state
  mtr_model model;
  string test_name;
  int unsigned random_state;
  longint cycle = 0;
  int errors = 0;
  bit monitor_on = 0;
  bit started = 0;
  int core_reset_cycles = 0;
  int quiet = 0;

  // upstream senders, one per input
  bit send_hold [PORTS];
  int send_rate [PORTS];
  int send_next [PORTS];
  int send_list [PORTS][$];
  int send_credit [PORTS][IDS];
  int send_left [PORTS][IDS];
  bit send_blind [PORTS][IDS];
  int send_packet [PORTS][IDS];
  int unsigned send_number [PORTS][IDS];
  int unsigned send_position [PORTS][IDS];
  longint sent_flits = 0;
  longint ingress_count [5];

  // downstream receivers, one per output, holding the neighbour's regions
  bit receive_stall_all [PORTS];
  int receive_rate [PORTS];
  int receive_next [PORTS];
  int receive_list [PORTS][$];
  int receive_size [PORTS][IDS];
  int receive_fill [PORTS][IDS];
  bit receive_stall [PORTS][IDS];
  bit receive_drop [PORTS][IDS];
  int receive_dropped = 0;

  // neighbours in recovery
  bit send_ignore [PORTS][IDS];
  longint send_credit_cycle [PORTS][IDS];
  bit receive_disabled [PORTS][IDS];
  int receive_refused = 0;

  // Buffer stages on the array links, in both directions. The pin checks stay at the router's pins and the
  // neighbours see the far ends. A sender that is a router of this design counts a returned credit 5 edges
  // after its own pin (sender_credit_edges).
  typedef struct packed {
    logic valid;
    logic last;
    logic [STREAM_BITS-1:0] stream;
    logic [DATA_BITS-1:0] data;
  } link_flit;

  typedef struct packed {
    logic valid;
    logic [STREAM_BITS-1:0] stream;
  } link_credit;

  int link_stages = 0;
  int sender_credit_edges = 0;
  link_flit inbound_link [EDGES][$];
  link_flit outbound_link [EDGES][$];
  link_credit upstream_link [EDGES][$];
  link_credit downstream_link [EDGES][$];

  // credits returned by a neighbour without a flit, as a counter loaded from the downstream side
  int inject_left [PORTS];
  int inject_stream [PORTS];

  // A stalled receiver gives back single flits in the order listed, one per cycle (-1 leaves a cycle
  // out). Each such credit is matched with the next flit of its downstream stream on that output.
  int release_list [PORTS][$];
  int wake_output = -1;
  longint wake_credit [IDS][$];

  // A receiver with a fixed delay returns each credit that many cycles after the copy's pin cycle. The probe
  // keeps the spec pipeline's edges of one counter: a pick six cycles before its flit's pin cycle, a returned
  // credit five cycles after its pin cycle.
  int receive_delay [PORTS];
  longint receive_due [PORTS][$];
  int receive_due_stream [PORTS][$];
  int probe_output = -1;
  int probe_stream = 0;
  longint probe_picks [$];
  longint probe_returns [$];

  // streams of one input in the order their flits reach the pins
  int order_input = -1;
  int order_seen [$];
  longint inject_cycle = 0;
  bit inject_first = 0;
  longint order_first_cycle = 0;

  // measurement window
  bit window_open = 0;
  longint window_cycles = 0;
  longint window_count [PORTS];
  longint window_source [PORTS][PORTS];

  // arbitration order on chosen outputs: successive flits follow the key list in order, one per cycle
  bit rotation_check [PORTS];
  bit rotation_by_input = 0;
  int rotation_keys [$];
  int rotation_last [PORTS];
  longint rotation_cycle [PORTS];
  int rotation_count [PORTS];
  int apb_reset_edges = 0;

  // streams opened by the test, checked at the end
  int open_input [$];
  int open_stream_id [$];

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t tb: %s", $realtime, text);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit random_percent(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Payload pins carry noise while their valid is low, from a generator of their own so that the
  // traffic of a run does not change with it.
  int unsigned noise_state = 32'h2545_f491;

  function automatic int unsigned noise_next();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic logic [DATA_BITS-1:0] flit_data(int i, int s, int unsigned number);
    logic [DATA_BITS-1:0] data;
    logic [TAG_BITS-1:0] tag;
    for (int w = 0; w < DATA_BITS / 32; w++) begin
      data[32*w +: 32] = random_next();
    end
    tag[TAG_STREAM +: STREAM_BITS] = STREAM_BITS'(s);
    tag[TAG_INPUT +: 3] = 3'(i);
    tag[TAG_MARK +: 7] = MARK;
    tag[TAG_NUMBER +: 32] = number;
    data[0 +: TAG_BITS] = tag ^ data[TAG_KEY +: TAG_BITS];
    return data;
  endfunction

  function automatic void start_rotation(logic [PORTS-1:0] outputs, bit by_input);
    rotation_by_input = by_input;
    for (int o = 0; o < PORTS; o++) begin
      rotation_check[o] = outputs[o];
      rotation_last[o] = -1;
      rotation_cycle[o] = -1;
      rotation_count[o] = 0;
    end
  endfunction

  function automatic void stop_rotation();
    for (int o = 0; o < PORTS; o++) begin
      rotation_check[o] = 0;
    end
  endfunction

  function automatic void check_rotation(int o, int key);
    int position = -1;
    int last = rotation_last[o];
    foreach (rotation_keys[k]) begin
      if (rotation_keys[k] == key) begin
        position = k;
      end
    end
    if (position < 0) begin
      fail($sformatf("output %0d: flit from %0d outside the arbitration check", o, key));
    end else if (last >= 0 && rotation_keys[(last + 1) % rotation_keys.size()] != key) begin
      fail($sformatf("output %0d: %0d followed %0d, round robin gives %0d", o, key, rotation_keys[last],
                     rotation_keys[(last + 1) % rotation_keys.size()]));
    end
    if (rotation_cycle[o] >= 0 && cycle - 1 != rotation_cycle[o] + 1) begin
      fail($sformatf("output %0d: flit from %0d %0d cycles after the one before, expected the next cycle", o, key,
                     cycle - 1 - rotation_cycle[o]));
    end
    rotation_last[o] = position;
    rotation_cycle[o] = cycle - 1;
    rotation_count[o]++;
  endfunction

  // a flit released by a single credit of its exhausted branch
  function automatic void check_wake(int o, int d);
    longint credit_cycle;
    if (wake_credit[d].size() == 0) begin
      fail($sformatf("output %0d: flit for downstream stream %0d with no credit of its exhausted branch", o, d));
      return;
    end
    credit_cycle = wake_credit[d].pop_front();
    if (cycle - 1 - credit_cycle > CREDIT_TO_OUTPUT) begin
      fail($sformatf("output %0d: flit for downstream stream %0d on its pin %0d cycles after its credit, limit %0d", o, d,
                     cycle - 1 - credit_cycle, CREDIT_TO_OUTPUT));
    end
  endfunction

  // pin monitors: values sampled at this edge were on the pins in the previous cycle
  function automatic void monitor_pins();
    if ($isunknown(out_valid) || $isunknown(in_credit)) begin
      fail($sformatf("unknown valid %b or credit %b on the pins", out_valid, in_credit));
    end
    if (core_reset_cycles >= 4 && (out_valid != '0 || in_credit != '0)) begin
      fail($sformatf("valid %b or upstream credit %b on the pins while the core is in reset", out_valid, in_credit));
    end
    for (int o = 0; o < PORTS; o++) begin
      link_flit arrival;
      if (out_valid[o] === 1'b1) begin
        int d;
        logic [TAG_BITS-1:0] tag;
        quiet = 0;
        d = out_stream[o];
        tag = flit_tag(out_data[o]);
        model.deliver(o, out_data[o], out_stream[o], out_last[o], cycle - 1);
        if (o == probe_output && d == probe_stream) begin
          probe_picks.push_back(cycle - 1 - 6);
        end
        if (o == wake_output) begin
          check_wake(o, d);
        end
        if (tag[TAG_INPUT +: 3] == 3'(order_input)) begin
          if (order_seen.size() == 0) begin
            order_first_cycle = cycle - 1;
          end
          order_seen.push_back(int'(tag[TAG_STREAM +: STREAM_BITS]));
        end
        if (window_open) begin
          window_count[o]++;
          window_source[o][tag[TAG_INPUT +: 3]]++;
        end
        if (rotation_check[o]) begin
          check_rotation(o, rotation_by_input ? int'(tag[TAG_INPUT +: 3]) : d);
        end
      end
      arrival = '{valid: out_valid[o] === 1'b1, last: out_last[o], stream: out_stream[o], data: out_data[o]};
      if (o < EDGES) begin
        outbound_link[o].push_back(arrival);
        arrival = outbound_link[o].pop_front();
      end
      if (arrival.valid) begin
        receive_flit(o, arrival.stream);
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      link_credit arrival;
      if (in_credit[i] === 1'b1) begin
        quiet = 0;
        model.upstream_credit(i, in_credit_stream[i], cycle - 1);
      end
      arrival = '{valid: in_credit[i] === 1'b1, stream: in_credit_stream[i]};
      if (i < EDGES) begin
        upstream_link[i].push_back(arrival);
        arrival = upstream_link[i].pop_front();
      end
      if (arrival.valid) begin
        send_credit_cycle[i][arrival.stream] = cycle;
        if (!send_ignore[i][arrival.stream]) begin
          send_credit[i][arrival.stream]++;
        end
      end
    end
  endfunction

  // a flit reaches the downstream neighbour's region
  function automatic void receive_flit(int o, int d);
    if (receive_disabled[o][d]) begin
      receive_refused++;
      return;
    end
    receive_fill[o][d]++;
    if (receive_delay[o] > 0) begin
      receive_due[o].push_back(cycle - 1 + receive_delay[o]);
      receive_due_stream[o].push_back(d);
    end
    if (receive_size[o][d] == 0) begin
      fail($sformatf("output %0d: flit for downstream stream %0d, which has no region", o, d));
    end else if (receive_fill[o][d] > receive_size[o][d] && receive_drop[o][d]) begin
      receive_fill[o][d]--;
      receive_dropped++;
    end else if (receive_fill[o][d] > receive_size[o][d]) begin
      fail($sformatf("output %0d: downstream region of stream %0d overrun (%0d of %0d)", o, d, receive_fill[o][d],
                     receive_size[o][d]));
    end
  endfunction

  // empty links
  function automatic void build_links();
    for (int e = 0; e < EDGES; e++) begin
      inbound_link[e].delete();
      outbound_link[e].delete();
      upstream_link[e].delete();
      downstream_link[e].delete();
      for (int k = 0; k < link_stages; k++) begin
        inbound_link[e].push_back('0);
        outbound_link[e].push_back('0);
        downstream_link[e].push_back('0);
      end
      for (int k = 0; k < link_stages + sender_credit_edges; k++) begin
        upstream_link[e].push_back('0);
      end
    end
  endfunction

  function automatic int flits_on_links();
    int count = 0;
    for (int e = 0; e < EDGES; e++) begin
      for (int k = 0; k < inbound_link[e].size(); k++) begin
        count += inbound_link[e][k].valid;
      end
      for (int k = 0; k < outbound_link[e].size(); k++) begin
        count += outbound_link[e][k].valid;
      end
    end
    return count;
  endfunction

  function automatic int credits_on_links();
    int count = 0;
    for (int e = 0; e < EDGES; e++) begin
      for (int k = 0; k < upstream_link[e].size(); k++) begin
        count += upstream_link[e][k].valid;
      end
      for (int k = 0; k < downstream_link[e].size(); k++) begin
        count += downstream_link[e][k].valid;
      end
    end
    return count;
  endfunction

  // receivers consume one flit per cycle at most and return its credit
  logic [PORTS-1:0] credit_next;
  logic [STREAM_BITS-1:0] credit_stream_next [PORTS];

  function automatic void drive_receivers();
    for (int o = 0; o < PORTS; o++) begin
      int count;
      int released = -1;
      credit_next[o] = 0;
      credit_stream_next[o] = '0;
      count = receive_list[o].size();
      if (inject_left[o] == 0 && release_list[o].size() > 0) begin
        released = release_list[o].pop_front();
      end
      if (inject_left[o] > 0) begin
        if (inject_first) begin
          inject_cycle = cycle;
          inject_first = 0;
        end
        inject_left[o]--;
        credit_next[o] = 1;
        credit_stream_next[o] = STREAM_BITS'(inject_stream[o]);
        quiet = 0;
      end else if (released >= 0) begin
        if (receive_fill[o][released] == 0) begin
          fail($sformatf("output %0d: release for downstream stream %0d, whose region is empty", o, released));
        end else begin
          receive_fill[o][released]--;
        end
        credit_next[o] = 1;
        credit_stream_next[o] = STREAM_BITS'(released);
        wake_credit[released].push_back(cycle);
        quiet = 0;
      end else if (receive_delay[o] > 0) begin
        if (receive_due[o].size() > 0 && receive_due[o][0] <= cycle) begin
          int d = receive_due_stream[o].pop_front();
          void'(receive_due[o].pop_front());
          receive_fill[o][d]--;
          credit_next[o] = 1;
          credit_stream_next[o] = STREAM_BITS'(d);
          quiet = 0;
        end
      end else if (!receive_stall_all[o] && count > 0 && random_percent(receive_rate[o])) begin
        for (int k = 0; k < count; k++) begin
          int index = (receive_next[o] + k) % count;
          int d = receive_list[o][index];
          if (receive_fill[o][d] > 0 && !receive_stall[o][d]) begin
            receive_fill[o][d]--;
            receive_next[o] = (index + 1) % count;
            credit_next[o] = 1;
            credit_stream_next[o] = STREAM_BITS'(d);
            quiet = 0;
            break;
          end
        end
      end
      if (!credit_next[o]) begin
        credit_stream_next[o] = STREAM_BITS'(noise_next());
      end
    end
  endfunction

  // senders obey their credit counters unless told to ignore them
  logic [PORTS-1:0] valid_next;
  logic [PORTS-1:0] last_next;
  logic [DATA_BITS-1:0] data_next [PORTS];
  logic [STREAM_BITS-1:0] stream_next [PORTS];

  function automatic void drive_senders();
    for (int i = 0; i < PORTS; i++) begin
      int count;
      valid_next[i] = 0;
      last_next[i] = 0;
      count = send_list[i].size();
      if (!send_hold[i] && count > 0 && random_percent(send_rate[i])) begin
        for (int k = 0; k < count; k++) begin
          int index = (send_next[i] + k) % count;
          int s = send_list[i][index];
          if (send_left[i][s] > 0 && (send_blind[i][s] || send_credit[i][s] > 0)) begin
            logic last;
            send_next[i] = (index + 1) % count;
            if (send_packet[i][s] > 0) begin
              last = (send_position[i][s] % send_packet[i][s]) == send_packet[i][s] - 1;
            end else begin
              last = random_percent(15);
            end
            send_position[i][s]++;
            valid_next[i] = 1;
            last_next[i] = last;
            stream_next[i] = STREAM_BITS'(s);
            data_next[i] = flit_data(i, s, send_number[i][s]);
            send_number[i][s]++;
            send_left[i][s]--;
            if (!send_blind[i][s]) begin
              send_credit[i][s]--;
            end
            sent_flits++;
            quiet = 0;
            break;
          end
        end
      end
      if (!valid_next[i]) begin
        int unsigned noise = noise_next();
        last_next[i] = noise[31];
        stream_next[i] = STREAM_BITS'(noise);
        data_next[i] = {DATA_BITS / 32{noise}};
      end
    end
  endfunction

  // link ends at the router's pins, where the model judges flits and credits
  logic [PORTS-1:0] credit_pin;
  logic [STREAM_BITS-1:0] credit_stream_pin [PORTS];
  link_flit flit_pin [PORTS];

  function automatic void drive_links();
    for (int p = 0; p < PORTS; p++) begin
      link_credit credit;
      credit = '{valid: credit_next[p], stream: credit_stream_next[p]};
      flit_pin[p] = '{valid: valid_next[p], last: last_next[p], stream: stream_next[p], data: data_next[p]};
      if (p < EDGES) begin
        downstream_link[p].push_back(credit);
        credit = downstream_link[p].pop_front();
        inbound_link[p].push_back(flit_pin[p]);
        flit_pin[p] = inbound_link[p].pop_front();
      end
      credit_pin[p] = credit.valid;
      credit_stream_pin[p] = credit.stream;
      if (credit.valid) begin
        model.downstream_credit(p, credit.stream);
        if (p == probe_output && credit.stream == probe_stream) begin
          probe_returns.push_back(cycle + 5);
        end
      end
      if (flit_pin[p].valid) begin
        ingress_result result;
        result = model.ingress(p, flit_pin[p].stream, flit_pin[p].last, flit_pin[p].data, cycle);
        ingress_count[int'(result)]++;
      end
    end
    if (flits_on_links() != 0 || credits_on_links() != 0) begin
      quiet = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    quiet++;
    if (monitor_on) begin
      monitor_pins();
    end
    if (!core_rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    drive_receivers();
    drive_senders();
    drive_links();
    if (window_open) begin
      window_cycles++;
    end
    out_credit <= credit_pin;
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] <= flit_pin[p].valid;
      in_last[p] <= flit_pin[p].last;
      out_credit_stream[p] <= credit_stream_pin[p];
      in_data[p] <= flit_pin[p].data;
      in_stream[p] <= flit_pin[p].stream;
    end
  end

  // apb master: one access at a time, dropped by its own reset
  bit apb_request = 0;
  bit apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_done = 0;
  bit apb_aborted = 0;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  int apb_phase = 0;
  int apb_wait = 0;
  int apb_result_wait;
  int apb_accesses = 0;
  int apb_cycles = 0;
  bit apb_disturbed = 0;

  always @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      apb_psel <= 0;
      apb_penable <= 0;
      if (apb_phase != 0) begin
        apb_aborted = 1;
        apb_done = 1;
        apb_phase = 0;
      end
    end else begin
      case (apb_phase)
        0: begin
          if (apb_request) begin
            apb_request = 0;
            apb_psel <= 1;
            apb_penable <= 0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_address;
            apb_pwdata <= apb_request_data;
            apb_disturbed = !core_rst_n;
            apb_phase = 1;
          end
        end
        1: begin
          apb_penable <= 1;
          apb_phase = 2;
          apb_wait = 0;
        end
        default: begin
          if (!core_rst_n) begin
            apb_disturbed = 1;
          end
          if ($isunknown(apb_pready)) begin
            fail("apb_pready unknown during an access");
          end
          if (apb_pready === 1'b1) begin
            if ($isunknown(apb_pslverr) || (!apb_request_write && $isunknown(apb_prdata))) begin
              fail("unknown apb_pslverr or apb_prdata at the end of an access");
            end
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            apb_result_wait = apb_wait;
            apb_accesses++;
            apb_cycles += apb_wait + 2;
            if (apb_wait > 14 && !apb_disturbed && core_period == stated_period) begin
              fail($sformatf("apb access to %h took %0d cycles from its setup phase", apb_request_address, apb_wait + 2));
            end
            apb_psel <= 0;
            apb_penable <= 0;
            apb_phase = 0;
            apb_done = 1;
          end else begin
            apb_wait++;
            if (apb_wait > 200) begin
              fail($sformatf("apb access to %h never completed", apb_request_address));
              apb_psel <= 0;
              apb_penable <= 0;
              apb_phase = 0;
              apb_aborted = 1;
              apb_done = 1;
            end
          end
        end
      endcase
    end
  end

  // pready and pslverr stay low through an apb reset
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      if (started && apb_reset_edges >= 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
        fail("apb_pready or apb_pslverr not 0 during the apb reset");
      end
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_done = 0;
    apb_aborted = 0;
    apb_request = 1;
    wait (apb_done);
    read_data = apb_result_data;
    error = apb_result_error;
    aborted = apb_aborted;
    apb_done = 0;
  endtask

  // an access left running while the test disturbs it; results stay in module variables
  bit background_done = 0;
  logic [31:0] background_data;
  bit background_error;
  bit background_aborted;

  task automatic start_background_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    background_done = 0;
    fork
      begin
        apb_access(write, address, data, background_data, background_error, background_aborted);
        background_done = 1;
      end
    join_none
  endtask

  function automatic logic [15:0] stream_address(int i, int s, int word);
    return 16'((i << 13) | (s << 7) | (word << 2));
  endfunction

  function automatic logic [15:0] port_address(int i, int word);
    return stream_address(i, PORT_SLOT, word);
  endfunction

  // register access checked against the model and against the test's own expectation
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit model_error;
    model.access_started(1, address, data);
    apb_access(1, address, data, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("write to %h aborted", address));
      return;
    end
    if (!model.core_ready && apb_result_wait != 0) begin
      fail($sformatf("write to %h refused after %0d wait states while the core is not ready", address, apb_result_wait));
    end
    model_error = model.access(1, address, data, unused);
    if (model_error != expect_error) begin
      fail($sformatf("write to %h: test expects pslverr %b, model gives %b", address, expect_error, model_error));
    end
    if (error !== model_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, model_error));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    logic [31:0] expected;
    bit error;
    bit aborted;
    bit model_error;
    apb_access(0, address, '0, data, error, aborted);
    if (aborted) begin
      fail($sformatf("read of %h aborted", address));
      return;
    end
    if (!model.core_ready && apb_result_wait != 0) begin
      fail($sformatf("read of %h refused after %0d wait states while the core is not ready", address, apb_result_wait));
    end
    model_error = model.access(0, address, '0, expected);
    if (model_error != expect_error) begin
      fail($sformatf("read of %h: test expects pslverr %b, model gives %b", address, expect_error, model_error));
    end
    if (error !== model_error) begin
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, model_error));
    end else if (data !== expected) begin
      fail($sformatf("read of %h: %h, expected %h", address, data, expected));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input bit expect_error = 0);
    logic [31:0] data;
    read_register(address, data, expect_error);
  endtask

  // a read whose value may still move; pslverr is still checked
  task automatic poll_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, address, '0, data, error, aborted);
    if (aborted || error) begin
      fail($sformatf("read of %h: pslverr %b", address, error));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The interface allows a core clock as slow as the APB clock. The new period starts at the next edge.
  task automatic set_core_period(real period);
    @(posedge core_clk);
    core_period = period;
  endtask

  // every pin quiet long enough that nothing is left in flight
  task automatic settle(int limit = 40000);
    int waited = 0;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("router never went quiet");
        break;
      end
    end
    model.check_settled();
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries = 0;
    error = 1;
    while (error) begin
      apb_access(0, port_address(0, WORD_PORT_CONTROL), '0, data, error, aborted);
      tries++;
      if (tries > 100) begin
        fail("core never became ready after reset");
        break;
      end
    end
    model.core_ready = 1;
    model.in_reset = 0;
  endtask

  // configuration helpers
  task automatic enable_ports();
    for (int i = 0; i < PORTS; i++) begin
      write_register(port_address(i, WORD_PORT_CONTROL), 1);
    end
  endtask

  function automatic void add_receiver(int o, int d, int region);
    bit known = 0;
    receive_size[o][d] = region;
    for (int k = 0; k < receive_list[o].size(); k++) begin
      if (receive_list[o][k] == d) begin
        known = 1;
      end
    end
    if (!known) begin
      receive_list[o].push_back(d);
    end
  endfunction

  function automatic void add_sender(int i, int s, int credit);
    bit known = 0;
    send_credit[i][s] = credit;
    for (int k = 0; k < send_list[i].size(); k++) begin
      if (send_list[i][k] == s) begin
        known = 1;
      end
    end
    if (!known) begin
      send_list[i].push_back(s);
    end
  endfunction

  function automatic logic [31:0] table_word(logic [7:0] mask, int base, int size, int downstream);
    return {2'b0, 6'(downstream), 8'(size), 1'b0, 7'(base), mask};
  endfunction

  task automatic program_stream(int i, int s, logic [7:0] mask, int base, int size, int downstream, int region);
    write_register(stream_address(i, s, WORD_TABLE), table_word(mask, base, size, downstream));
    for (int b = 0; b < PORTS; b++) begin
      if (mask[b]) begin
        write_register(stream_address(i, s, WORD_CREDIT + b), region);
        add_receiver(b, downstream, region);
      end
    end
  endtask

  task automatic open_stream(int i, int s, logic [7:0] mask, int base, int size, int downstream, int region);
    bit known = 0;
    program_stream(i, s, mask, base, size, downstream, region);
    write_register(stream_address(i, s, WORD_CONTROL), 1);
    add_sender(i, s, size);
    foreach (open_input[k]) begin
      if (open_input[k] == i && open_stream_id[k] == s) begin
        known = 1;
      end
    end
    if (!known) begin
      open_input.push_back(i);
      open_stream_id.push_back(s);
    end
  endtask

  // disabled and its fork cleared, so that its (output, downstream stream) pairs can be given to another stream
  task automatic close_stream(int i, int s);
    write_register(stream_address(i, s, WORD_CONTROL), 0);
    write_register(stream_address(i, s, WORD_TABLE),
                   table_word(8'h00, model.base[i][s], model.size[i][s], model.downstream[i][s]));
  endtask

  task automatic send(int i, int s, int count);
    if (s >= STREAMS) begin
      send_blind[i][s] = 1;
    end
    if (send_credit[i][s] == 0 && !send_blind[i][s]) begin
      bit known = 0;
      for (int k = 0; k < send_list[i].size(); k++) begin
        if (send_list[i][k] == s) begin
          known = 1;
        end
      end
      if (!known) begin
        send_list[i].push_back(s);
      end
    end else begin
      add_sender(i, s, send_credit[i][s]);
    end
    send_left[i][s] += count;
  endtask

  function automatic void stop_senders();
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < IDS; s++) begin
        send_left[i][s] = 0;
      end
    end
  endfunction

  function automatic void receivers_free();
    for (int o = 0; o < PORTS; o++) begin
      receive_stall_all[o] = 0;
      receive_rate[o] = 100;
      for (int d = 0; d < IDS; d++) begin
        receive_stall[o][d] = 0;
      end
    end
  endfunction

  function automatic void random_receivers(int low, int high);
    for (int o = 0; o < PORTS; o++) begin
      receive_rate[o] = random_range(low, high);
    end
  endfunction

  function automatic void random_senders(int low, int high);
    for (int i = 0; i < PORTS; i++) begin
      send_rate[i] = random_range(low, high);
    end
  endfunction

  function automatic bit senders_idle();
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < send_list[i].size(); k++) begin
        int s = send_list[i][k];
        if (send_left[i][s] > 0 && (send_blind[i][s] || send_credit[i][s] > 0) && !send_hold[i]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic wait_senders(int limit = 100000);
    int waited = 0;
    while (!senders_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("senders never finished");
        break;
      end
    end
  endtask

  // all sent, every branch free, every accepted flit delivered and credited
  task automatic drain();
    wait_senders();
    receivers_free();
    settle();
    if (model.outstanding() != 0) begin
      fail($sformatf("%0d flits still held after draining", model.outstanding()));
    end
  endtask

  task automatic wait_stream_empty(int i, int s, int limit = 20000);
    int waited = 0;
    while (model.occupancy[i][s] != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("input %0d stream %0d never became empty", i, s));
        break;
      end
    end
  endtask

  // the upstream neighbour's recovery: its counter goes back to the region size once nothing is outstanding
  task automatic resync_sender(int i, int s);
    wait_stream_empty(i, s);
    send_credit[i][s] = model.size[i][s];
  endtask

  // status and the counters of the stream's own branches
  task automatic check_stream(int i, int s);
    check_register(stream_address(i, s, WORD_STATUS));
    for (int b = 0; b < PORTS; b++) begin
      if (model.fork_mask[i][s][b]) begin
        check_register(stream_address(i, s, WORD_CREDIT + b));
      end
    end
  endtask

  task automatic check_stream_words(int i, int s);
    check_register(stream_address(i, s, WORD_TABLE));
    check_register(stream_address(i, s, WORD_CONTROL));
    check_register(stream_address(i, s, WORD_STATUS));
    for (int b = 0; b < PORTS; b++) begin
      check_register(stream_address(i, s, WORD_CREDIT + b));
    end
  endtask

  task automatic check_port_words();
    for (int p = 0; p < PORTS; p++) begin
      check_register(port_address(p, WORD_PORT_CONTROL));
      check_register(port_address(p, WORD_PORT_STATUS));
    end
  endtask

  task automatic check_counters();
    for (int p = 0; p < PORTS; p++) begin
      check_register(port_address(p, WORD_DROPPED));
      check_register(port_address(p, WORD_OVERFLOWED));
      check_register(port_address(p, WORD_ACCEPTED));
      check_register(port_address(p, WORD_SENT));
    end
  endtask

  task automatic check_open_streams();
    foreach (open_input[k]) begin
      check_stream(open_input[k], open_stream_id[k]);
    end
  endtask

  function automatic void open_window();
    window_open = 1;
    window_cycles = 0;
    for (int o = 0; o < PORTS; o++) begin
      window_count[o] = 0;
      for (int i = 0; i < PORTS; i++) begin
        window_source[o][i] = 0;
      end
    end
  endfunction

  function automatic void close_window();
    window_open = 0;
  endfunction

  // output o busy in every cycle of the window
  function automatic void expect_full_rate(int o, string what);
    if (window_count[o] < window_cycles) begin
      fail($sformatf("%s: output %0d carried %0d flits in %0d cycles", what, o, window_count[o], window_cycles));
    end
  endfunction

  // asynchronous assertion in mid-cycle
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 0;
    model.core_reset();
  endtask

  task automatic release_core_reset_before_pclk();
    @(posedge apb_pclk);
    #(9.5);
    core_rst_n = 1;
  endtask

  // workload: a broadcast, then a permutation of unicast streams, each output measured in steady state
  task automatic test_workload();
    int permutation [PORTS] = '{5, 2, 7, 4, 1, 6, 3, 0};
    longint measured [PORTS];
    longint measured_cycles;
    real slowest;
    enable_ports();
    receivers_free();

    // broadcast from array north to all eight outputs
    model.check_latency = 1;
    open_stream(0, 0, 8'hff, 0, 64, 0, 32);
    send(0, 0, 1600);
    wait_cycles(150);
    open_window();
    wait_cycles(1200);
    close_window();
    measured_cycles = window_cycles;
    for (int o = 0; o < PORTS; o++) begin
      measured[o] = window_count[o];
      expect_full_rate(o, "broadcast");
    end
    drain();

    // permutation of eight unicast streams
    for (int i = 0; i < PORTS; i++) begin
      open_stream(i, 1, 8'(1 << permutation[i]), 64, 32, 1, 32);
    end
    for (int i = 0; i < PORTS; i++) begin
      send(i, 1, 1600);
    end
    wait_cycles(150);
    open_window();
    wait_cycles(1200);
    close_window();
    measured_cycles += window_cycles;
    for (int o = 0; o < PORTS; o++) begin
      measured[o] += window_count[o];
      expect_full_rate(o, "permutation");
    end
    drain();
    model.check_latency = 0;

    slowest = 1.0e9;
    for (int o = 0; o < PORTS; o++) begin
      real rate = real'(measured[o]) * DATA_BITS / (real'(measured_cycles) * core_period);
      $display("output %0d: %0d flits in %0d cycles, %.1f Gb/s", o, measured[o], measured_cycles, rate);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE output_gbps %.1f", slowest);
    if (slowest < 376.0) begin
      fail($sformatf("slowest output reaches %.1f Gb/s, below 376", slowest));
    end
    check_stream(0, 0);
    check_counters();
  endtask

  // forks of every width, contention on one output, back-to-back streams
  task automatic test_forks();
    enable_ports();
    receivers_free();

    // one flit at a time through an idle router, one fork width per input
    model.check_latency = 1;
    for (int i = 0; i < PORTS; i++) begin
      logic [15:0] wide = (16'(1) << (i + 1)) - 16'(1);
      logic [15:0] turned = wide << i;
      open_stream(i, 2, turned[7:0] | turned[15:8], 0, 24, i, 16);
    end
    for (int i = 0; i < PORTS; i++) begin
      send(i, 2, 1);
      settle();
    end
    model.check_latency = 0;

    // every width at once
    random_senders(50, 100);
    random_receivers(40, 100);
    for (int i = 0; i < PORTS; i++) begin
      send(i, 2, 200);
    end
    drain();
    for (int i = 0; i < PORTS; i++) begin
      check_stream(i, 2);
      close_stream(i, 2);
    end

    // all eight inputs broadcast, so that every output arbitrates among all eight
    random_senders(100, 100);
    for (int i = 0; i < PORTS; i++) begin
      open_stream(i, 3, 8'hff, 24, 24, i, 24);
    end
    for (int i = 0; i < PORTS; i++) begin
      send(i, 3, 300);
    end
    wait_cycles(200);
    rotation_keys = '{0, 1, 2, 3, 4, 5, 6, 7};
    start_rotation(8'hff, 1);
    open_window();
    wait_cycles(800);
    close_window();
    stop_rotation();
    for (int o = 0; o < PORTS; o++) begin
      expect_full_rate(o, "contention");
      for (int i = 0; i < PORTS; i++) begin
        if (window_source[o][i] < window_cycles / 10) begin
          fail($sformatf("contention: input %0d got %0d of %0d cycles on output %0d", i, window_source[o][i],
                         window_cycles, o));
        end
      end
    end
    drain();

    // a lone flit from one input, an idle gap, then one flit from every input in one cycle. every output must
    // start its round robin after the lone flit's input, which an order lost while idle would not
    for (int lead = 0; lead < PORTS; lead++) begin
      send(lead, 3, 1);
      settle();
      start_rotation(8'hff, 1);
      for (int o = 0; o < PORTS; o++) begin
        rotation_last[o] = lead;
      end
      for (int i = 0; i < PORTS; i++) begin
        send(i, 3, 1);
      end
      settle();
      stop_rotation();
      for (int o = 0; o < PORTS; o++) begin
        if (rotation_count[o] != PORTS) begin
          fail($sformatf("output %0d: %0d of the %0d flits sent after a lone flit of input %0d", o, rotation_count[o],
                         PORTS, lead));
        end
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      close_stream(i, 3);
    end

    // back-to-back streams: four from one input onto one output, two more on another input
    for (int k = 0; k < 4; k++) begin
      open_stream(5, 4 + k, 8'h40, 48 + 16 * k, 16, 4 + k, 16);
      send_packet[5][4 + k] = k + 1;
    end
    open_stream(2, 4, 8'h01, 48, 16, 0, 16);
    open_stream(2, 5, 8'h06, 64, 16, 1, 16);
    send_packet[2][4] = 1;
    send_packet[2][5] = 3;
    for (int k = 0; k < 4; k++) begin
      send(5, 4 + k, 250);
    end
    send(2, 4, 200);
    send(2, 5, 200);
    wait_cycles(150);
    rotation_keys = '{4, 5, 6, 7};
    start_rotation(8'h40, 0);
    open_window();
    wait_cycles(500);
    close_window();
    stop_rotation();
    expect_full_rate(6, "back-to-back streams");
    drain();
    check_stream(5, 4);
    check_stream(2, 5);
    check_counters();
  endtask

  // Every stream of input i forks to all outputs, with downstream stream s and a downstream region of
  // BRANCH_REGION flits. One branch at a time is stalled until every counter on it is 0, then its receiver
  // gives back two flits of each stream in turn. Each credit must bring out one flit within the credit
  // latency, so the second pick follows the first at once, and the stream must then stop at the region.
  task automatic exhaust_branches(int i);
    for (int s = 0; s < STREAMS; s++) begin
      write_register(stream_address(i, s, WORD_TABLE), table_word(8'hff, 8 * s, 8, s));
      for (int b = 0; b < PORTS; b++) begin
        if (model.credit[i][s][b] != 0) begin
          write_register(stream_address(i, s, WORD_CREDIT + b), 0);
        end
      end
      write_register(stream_address(i, s, WORD_CONTROL), 1);
      add_sender(i, s, 8);
    end

    // counters start at 0 against full regions, which every receiver but the first stalled one drains
    for (int o = 0; o < PORTS; o++) begin
      for (int s = 0; s < STREAMS; s++) begin
        add_receiver(o, s, BRANCH_REGION);
        receive_fill[o][s] = BRANCH_REGION;
        receive_stall[o][s] = o == 0;
      end
    end
    send_rate[i] = 100;
    for (int s = 0; s < STREAMS; s++) begin
      send(i, s, ENDLESS);
    end
    settle();

    for (int b = 0; b < PORTS; b++) begin
      wake_output = b;
      for (int s = 0; s < STREAMS; s++) begin
        release_list[b].push_back(s);
        release_list[b].push_back(s);
        release_list[b].push_back(-1);
      end
      settle();
      wake_output = -1;
      for (int s = 0; s < STREAMS; s++) begin
        if (wake_credit[s].size() != 0) begin
          fail($sformatf("input %0d stream %0d: %0d credits of branch %0d brought out no flit", i, s,
                         wake_credit[s].size(), b));
          wake_credit[s].delete();
        end
      end

      // the next branch fills its region while this one drains
      if (b + 1 < PORTS) begin
        for (int s = 0; s < STREAMS; s++) begin
          receive_stall[b + 1][s] = 1;
          receive_stall[b][s] = 0;
        end
        settle();
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      send_left[i][s] = 0;
    end
    drain();
  endtask

  // a stalled branch beside full-rate streams of the same input
  task automatic test_stall();
    enable_ports();
    receivers_free();
    open_stream(0, 2, 8'h24, 0, 16, 0, 8);
    open_stream(0, 3, 8'h04, 16, 32, 1, 32);
    open_stream(1, 4, 8'h22, 0, 16, 2, 8);
    open_stream(1, 5, 8'h18, 16, 32, 3, 32);
    open_stream(3, 6, 8'h04, 0, 32, 4, 32);
    receive_stall[5][0] = 1;
    receive_stall[5][2] = 1;
    send(0, 2, 100);
    send(1, 4, 100);
    send(0, 3, ENDLESS);
    send(1, 5, ENDLESS);
    wait_cycles(300);

    // the stalled streams fill their regions and must not slow their neighbours
    open_window();
    wait_cycles(600);
    close_window();
    expect_full_rate(2, "beside a stalled branch");
    expect_full_rate(3, "beside a stalled branch");
    expect_full_rate(4, "beside a stalled branch");
    if (window_count[5] != 0) begin
      fail($sformatf("stalled output 5 carried %0d flits", window_count[5]));
    end
    check_stream(0, 2);
    check_stream(1, 4);

    // another input takes output 2 every cycle: the two inputs alternate on it
    send(3, 6, ENDLESS);
    wait_cycles(100);
    rotation_keys = '{0, 3};
    start_rotation(8'h04, 1);
    open_window();
    wait_cycles(400);
    close_window();
    stop_rotation();
    expect_full_rate(2, "two inputs on output 2");

    // the stalls come and go at random
    send_left[0][3] = 0;
    send_left[1][5] = 0;
    send_left[3][6] = 0;
    send(0, 3, 200);
    send(1, 5, 200);
    random_senders(40, 100);
    random_receivers(30, 100);
    for (int step = 0; step < 8; step++) begin
      receive_stall[5][0] = random_percent(50);
      receive_stall[5][2] = random_percent(50);
      receive_stall[2][1] = random_percent(30);
      receive_stall[4][3] = random_percent(30);
      wait_cycles(150);
    end
    drain();
    check_open_streams();
    check_counters();

    // every branch counter of the north partition, the array input and then the local input
    foreach (open_input[k]) begin
      close_stream(open_input[k], open_stream_id[k]);
    end
    exhaust_branches(0);
    for (int s = 0; s < STREAMS; s++) begin
      close_stream(0, s);
    end
    exhaust_branches(4);
    check_stream(4, STREAMS - 1);
  endtask

  // regions at their limits and stream numbers at the end of the table
  task automatic test_regions();
    enable_ports();
    receivers_free();

    // one-flit regions at both ends of the buffer, the whole buffer, and the last stream number
    open_stream(2, 0, 8'h10, 0, 1, 0, 4);
    open_stream(2, 5, 8'h20, 127, 1, 1, 4);
    open_stream(3, STREAMS - 1, 8'h81, 0, 128, STREAMS - 1, 32);
    open_stream(4, STREAMS - 1, 8'h40, 0, 8, 2, 8);
    receive_stall[0][STREAMS - 1] = 1;
    send(2, 0, 100);
    send(2, 5, 60);
    send(3, STREAMS - 1, 400);
    send(4, STREAMS - 1, 40);
    send(4, STREAMS, 5);
    send(4, IDS - 1, 3);
    wait_senders();
    settle();
    check_stream(3, STREAMS - 1);
    drain();
    check_register(port_address(4, WORD_DROPPED));
    check_register(port_address(4, WORD_ACCEPTED));

    // a one-flit downstream region: each flit waits for the credit of the one before
    open_stream(5, 11, 8'h01, 0, 16, 3, 1);
    send(5, 11, 60);
    wait_cycles(100);
    open_window();
    wait_cycles(520);
    close_window();
    if (window_count[0] < 520 / (CREDIT_TO_OUTPUT + 1) - 1) begin
      fail($sformatf("one-flit downstream region: %0d flits in 520 cycles, expected %0d", window_count[0],
                     520 / (CREDIT_TO_OUTPUT + 1)));
    end
    drain();

    // a full region drops and counts what comes beyond it
    open_stream(6, 7, 8'h02, 0, 4, 4, 2);
    receive_stall[1][4] = 1;
    send(6, 7, 6);
    wait_senders();
    settle();
    check_stream(6, 7);

    // an upstream counter gone wrong: the surplus is dropped and the buffered flits survive
    send_credit[6][7] += 5;
    send(6, 7, 5);
    wait_senders();
    settle();
    check_register(port_address(6, WORD_OVERFLOWED));
    check_register(port_address(6, WORD_DROPPED));
    check_stream(6, 7);
    receive_stall[1][4] = 0;
    drain();
    resync_sender(6, 7);
    send(6, 7, 40);
    drain();
    check_open_streams();
    check_counters();

    // the branch counters of the north port's local and array inputs over their whole loaded range
    foreach (open_input[k]) begin
      close_stream(open_input[k], open_stream_id[k]);
    end
    counter_ranges(4, 24);
    counter_ranges(0, 24);
  endtask

  // Every stream of input i forks to all eight outputs, with downstream stream s and a downstream region of 128
  // flits, the most that configuration rule 3 allows; these take every (output, downstream stream) pair, so no
  // other stream may have a fork mask. With the receivers stalled each counter falls from 128 by the flits sent,
  // and climbs back once they are freed: increments then give every value from 128 less the flits sent up to 128,
  // so every bit of each branch counter's incremented value is seen at 0 and at 1 (127 and 128). Every CREDIT
  // word must then read 128 again.
  task automatic counter_ranges(int i, int flits);
    for (int s = 0; s < STREAMS; s++) begin
      open_stream(i, s, 8'hff, 8 * s, 8, s, 128);
      for (int o = 0; o < PORTS; o++) begin
        receive_stall[o][s] = 1;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      send(i, s, flits);
    end
    wait_senders();
    settle();
    drain();
    for (int s = 0; s < STREAMS; s++) begin
      check_stream(i, s);
      close_stream(i, s);
    end
  endtask

  task automatic open_reset_streams();
    open_stream(0, 1, 8'h0f, 0, 32, 1, 16);
    open_stream(1, 2, 8'h10, 0, 24, 2, 16);
    open_stream(3, 3, 8'h60, 8, 24, 3, 16);
    open_stream(5, 4, 8'h80, 0, 32, 4, 16);
    open_stream(7, 5, 8'hf0, 0, 40, 5, 16);
  endtask

  task automatic send_reset_streams();
    send(0, 1, ENDLESS);
    send(1, 2, ENDLESS);
    send(3, 3, ENDLESS);
    send(5, 4, ENDLESS);
    send(7, 5, ENDLESS);
  endtask

  // after the first access, an access that starts six apb cycles after the rise is served
  task automatic ready_after_release(realtime rise);
    while ($realtime < rise + 60.0) begin
      @(posedge apb_pclk);
    end
    model.core_ready = 1;
    model.in_reset = 0;
  endtask

  // core reset alone in mid-traffic, with both neighbours modelled
  task automatic test_core_reset();
    realtime rise;
    enable_ports();
    random_receivers(60, 100);
    random_senders(80, 100);
    open_reset_streams();
    send_reset_streams();
    wait_cycles(800);

    // the neighbours keep sending into the reset for a while, with credits of their own still on the links
    assert_core_reset();
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < send_list[i].size(); k++) begin
        send_credit[i][send_list[i][k]] += 4;
      end
    end
    wait_cycles(RESET_WINDOW);
    model.end_reset_window();
    wait_cycles(30);
    check_register(port_address(0, WORD_PORT_CONTROL), 1);

    // with scan_mode high the reset comes straight from its pin, so the core stays in reset
    scan_mode = 1;
    wait_cycles(60);
    check_register(port_address(0, WORD_PORT_CONTROL), 1);
    scan_mode = 0;
    stop_senders();
    wait_cycles(40);

    // an access in the first cycle after the reset ends is refused
    release_core_reset_before_pclk();
    rise = $realtime;
    write_register(stream_address(0, 1, WORD_TABLE), table_word(8'h01, 0, 8, 1), 1);
    ready_after_release(rise);
    check_stream_words(0, 1);
    check_counters();
    check_port_words();

    // ports come out of reset disabled
    send_credit[0][1] = 2;
    send(0, 1, 2);
    wait_senders();
    settle();
    check_register(port_address(0, WORD_DROPPED));

    // recovery: downstream regions drain, then tables, counters and enables, then the upstream counters
    receivers_free();
    for (int o = 0; o < PORTS; o++) begin
      for (int d = 0; d < IDS; d++) begin
        while (receive_fill[o][d] > 0) begin
          wait_cycles(1);
        end
      end
    end
    settle();
    enable_ports();
    random_receivers(60, 100);
    open_reset_streams();
    send_reset_streams();
    wait_cycles(800);
    stop_senders();
    drain();
    check_open_streams();
    check_counters();

    // a core reset cuts an access in flight: pslverr, and the register keeps its reset value
    start_background_access(1, stream_address(2, 7, WORD_TABLE), table_word(8'h04, 0, 8, 7));
    wait (apb_phase == 2);
    wait_cycles(2);
    #(core_period * 0.3);
    core_rst_n = 0;
    model.core_reset();
    wait_cycles(20);
    #(core_period * 0.5);
    core_rst_n = 1;
    rise = $realtime;
    wait (background_done);
    if (background_aborted || !background_error) begin
      fail($sformatf("access cut by a core reset ended with pslverr %b", background_error));
    end
    if ($realtime > rise + 60.0) begin
      fail("access cut by a core reset ended more than six apb cycles after the reset");
    end
    wait_cycles(RESET_WINDOW);
    model.end_reset_window();
    ready_after_release(rise);
    check_register(stream_address(2, 7, WORD_TABLE));
    check_register(port_address(0, WORD_ACCEPTED));
    check_register(port_address(7, WORD_SENT));
  endtask

  task automatic apb_reset_pulse();
    @(posedge apb_pclk);
    #(3.0);
    apb_presetn = 0;
    repeat (5) @(posedge apb_pclk);
    #(9.5);
    apb_presetn = 1;
  endtask

  // apb reset alone in mid-traffic, in an idle bus and in the middle of accesses
  task automatic test_apb_reset();
    logic [31:0] unused;
    logic [31:0] previous;
    logic [31:0] current;
    real delays [3] = '{2.0, 12.0, 31.0};
    real slow_delays [4] = '{1.0, 4.0, 9.0, 14.0};
    enable_ports();
    random_receivers(50, 100);
    random_senders(70, 100);
    open_stream(0, 1, 8'h03, 0, 32, 1, 16);
    open_stream(2, 2, 8'h0c, 0, 32, 2, 16);
    open_stream(4, 3, 8'h30, 0, 32, 3, 16);
    open_stream(6, 4, 8'hc0, 0, 32, 4, 16);
    program_stream(1, 7, 8'h01, 0, 8, 7, 8);
    send(0, 1, ENDLESS);
    send(2, 2, ENDLESS);
    send(4, 3, ENDLESS);
    send(6, 4, ENDLESS);
    wait_cycles(500);

    // accesses in the first cycle after the reset ends
    apb_reset_pulse();
    check_register(stream_address(0, 1, WORD_TABLE));
    wait_cycles(150);
    apb_reset_pulse();
    write_register(stream_address(1, 7, WORD_CONTROL), 2);
    check_register(stream_address(1, 7, WORD_CONTROL));
    write_register(stream_address(1, 7, WORD_CONTROL), 0);

    // reset in the middle of a table write: done once or not at all
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value = table_word(8'h01, 0, 9 + k, 7);
      read_register(stream_address(1, 7, WORD_TABLE), previous);
      start_background_access(1, stream_address(1, 7, WORD_TABLE), value);
      wait (apb_phase == 2);
      #(delays[k]);
      apb_presetn = 0;
      wait (background_done);
      repeat (5) @(posedge apb_pclk);
      #(9.5);
      apb_presetn = 1;
      wait_cycles(100);
      poll_register(stream_address(1, 7, WORD_TABLE), current);
      if (current === value) begin
        void'(model.access(1, stream_address(1, 7, WORD_TABLE), value, unused));
      end else if (current !== previous) begin
        fail($sformatf("table write cut by an apb reset left %h (previous %h, written %h)", current, previous, value));
      end
      check_register(stream_address(1, 7, WORD_TABLE));
      check_register(stream_address(0, 1, WORD_TABLE));
    end

    // The same cuts with the core clock as slow as the APB clock and the shortest APB reset. The core
    // side may still run the cut write when the slave leaves reset, and the read that starts at once
    // must wait for it and return the old or the new word.
    set_core_period(10.0);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value = table_word(8'h01, 0, 12 + k, 7);
      read_register(stream_address(1, 7, WORD_TABLE), previous);
      repeat (4) @(posedge apb_pclk);
      start_background_access(1, stream_address(1, 7, WORD_TABLE), value);
      wait (apb_phase == 2);
      #(slow_delays[k]);
      apb_presetn = 0;
      wait (background_done);
      repeat (4) @(posedge apb_pclk);
      #(9.5);
      apb_presetn = 1;
      poll_register(stream_address(1, 7, WORD_TABLE), current);
      if (current === value) begin
        void'(model.access(1, stream_address(1, 7, WORD_TABLE), value, unused));
      end else if (current !== previous) begin
        fail($sformatf("table write cut by an apb reset at a slow core clock left %h (previous %h, written %h)", current,
                       previous, value));
      end
      check_register(stream_address(1, 7, WORD_TABLE));
    end
    set_core_period(stated_period);

    stop_senders();
    drain();
    check_open_streams();
    check_stream_words(1, 7);
    check_counters();
  endtask

  // port disable and enable in mid-traffic, each port in turn
  task automatic test_port_enable();
    logic [7:0] masks [PORTS] = '{8'h06, 8'h81, 8'h10, 8'h28, 8'h01, 8'hc0, 8'h04, 8'h12};
    enable_ports();
    random_receivers(60, 100);
    random_senders(70, 100);
    for (int i = 0; i < PORTS; i++) begin
      open_stream(i, 6, masks[i], 0, 24, i, 16);
      send(i, 6, ENDLESS);
    end
    for (int p = 0; p < PORTS; p++) begin
      int branch = 0;
      while (!masks[p][branch]) begin
        branch++;
      end
      wait_cycles(100);

      // disable with flits inside and one branch stalled
      receive_stall[branch][p] = 1;
      send_hold[p] = 1;
      wait_cycles(2);
      write_register(port_address(p, WORD_PORT_CONTROL), 0);
      send_hold[p] = 0;
      wait_cycles(80);
      send_hold[p] = 1;
      wait_cycles(20);
      check_register(port_address(p, WORD_PORT_STATUS));
      check_register(port_address(p, WORD_DROPPED));
      check_register(stream_address(p, 6, WORD_STATUS));

      // what was accepted drains with the port still disabled
      receive_stall[branch][p] = 0;
      resync_sender(p, 6);
      wait_cycles(30);
      check_register(port_address(p, WORD_PORT_STATUS));
      write_register(port_address(p, WORD_PORT_CONTROL), 1);
      send_hold[p] = 0;
    end
    wait_cycles(200);
    stop_senders();
    drain();
    check_open_streams();
    check_counters();
    check_port_words();
  endtask

  // stream disable, reconfiguration and re-enable, and every refused access
  task automatic test_stream_config();
    logic [31:0] data;
    enable_ports();
    receivers_free();
    open_stream(0, 0, 8'h10, 0, 32, 0, 16);
    open_stream(2, 3, 8'h05, 0, 20, 3, 12);
    send(0, 0, ENDLESS);
    send(2, 3, ENDLESS);
    wait_cycles(300);

    // disable in mid-traffic with a branch stalled, so the stream is not empty
    receive_stall[2][3] = 1;
    wait_cycles(150);
    send_hold[2] = 1;
    wait_cycles(2);
    write_register(stream_address(2, 3, WORD_CONTROL), 0);
    check_stream(2, 3);
    write_register(stream_address(2, 3, WORD_TABLE), table_word(8'h60, 40, 30, 7), 1);
    write_register(stream_address(2, 3, WORD_CREDIT + 2), 12, 1);

    // flits for the disabled stream are dropped and counted
    send_credit[2][3] += 3;
    send_hold[2] = 0;
    wait_cycles(60);
    check_register(port_address(2, WORD_DROPPED));
    check_register(port_address(2, WORD_OVERFLOWED));
    send_left[2][3] = 0;

    // the old tree drains, and its counters return to the downstream region size previous the rewrite
    receive_stall[2][3] = 0;
    wait_stream_empty(2, 3);
    data = 0;
    while (data[0] == 0) begin
      poll_register(stream_address(2, 3, WORD_STATUS), data);
    end
    data = 0;
    while (data != 12) begin
      poll_register(stream_address(2, 3, WORD_CREDIT + 0), data);
    end
    data = 0;
    while (data != 12) begin
      poll_register(stream_address(2, 3, WORD_CREDIT + 2), data);
    end
    check_stream(2, 3);

    // new fork, region and downstream stream
    write_register(stream_address(2, 3, WORD_TABLE), table_word(8'h60, 40, 30, 7));
    write_register(stream_address(2, 3, WORD_CREDIT + 5), 20);
    write_register(stream_address(2, 3, WORD_CREDIT + 6), 20);
    add_receiver(5, 7, 20);
    add_receiver(6, 7, 20);
    write_register(stream_address(2, 3, WORD_CONTROL), 1);
    send_credit[2][3] = 30;
    send(2, 3, ENDLESS);
    wait_cycles(400);

    // stream slots beyond the table, unmapped words and read-only words
    check_register(stream_address(7, STREAMS, WORD_TABLE), 1);
    write_register(stream_address(7, STREAMS, WORD_TABLE), table_word(8'h01, 0, 1, 0), 1);
    check_register(stream_address(7, PORT_SLOT - 1, WORD_CONTROL), 1);
    check_register(stream_address(7, STREAMS - 1, WORD_TABLE));
    check_register(stream_address(7, 0, 3), 1);
    check_register(stream_address(7, 0, 7), 1);
    check_register(stream_address(7, 0, 16), 1);
    check_register(stream_address(7, 0, 31), 1);
    write_register(stream_address(7, 0, 3), 1, 1);
    write_register(stream_address(7, 0, 16), 1, 1);
    write_register(stream_address(7, 0, WORD_STATUS), 1, 1);
    check_register(port_address(7, 6), 1);
    check_register(port_address(7, 31), 1);
    write_register(port_address(7, 6), 1, 1);
    write_register(port_address(7, WORD_PORT_STATUS), 1, 1);

    // table values out of range
    write_register(stream_address(7, 0, WORD_TABLE), table_word(8'h01, 0, 0, 0), 1);
    write_register(stream_address(7, 0, WORD_TABLE), table_word(8'h01, 0, 129, 0), 1);
    write_register(stream_address(7, 0, WORD_TABLE), table_word(8'h01, 100, 29, 0), 1);
    write_register(stream_address(7, 0, WORD_TABLE), table_word(8'h01, 0, 8, STREAMS), 1);
    write_register(stream_address(7, 0, WORD_TABLE), table_word(8'h01, 100, 28, STREAMS - 1));
    check_register(stream_address(7, 0, WORD_TABLE));
    write_register(stream_address(7, 0, WORD_TABLE), table_word(8'h00, 0, 128, 0));
    check_register(stream_address(7, 0, WORD_TABLE));

    // enabling needs a fork, flush alone does not
    write_register(stream_address(7, 0, WORD_CONTROL), 1, 1);
    write_register(stream_address(7, 0, WORD_CONTROL), 2);
    check_register(stream_address(7, 0, WORD_CONTROL));
    write_register(stream_address(7, 0, WORD_CONTROL), 0);

    // table and counters are refused while the stream is enabled, even when empty
    write_register(stream_address(7, 2, WORD_TABLE), table_word(8'h01, 0, 8, 2));
    write_register(stream_address(7, 2, WORD_CONTROL), 1);
    write_register(stream_address(7, 2, WORD_TABLE), table_word(8'h02, 0, 8, 2), 1);
    write_register(stream_address(7, 2, WORD_CREDIT), 5, 1);
    write_register(stream_address(7, 2, WORD_CONTROL), 0);
    write_register(stream_address(7, 2, WORD_CREDIT), 5);
    write_register(stream_address(7, 2, WORD_TABLE), table_word(8'h02, 0, 8, 2));
    check_stream_words(7, 2);

    stop_senders();
    drain();
    check_open_streams();
    check_counters();

    // A flush ended early by enabling the stream again. With the core clock as slow as the APB clock the
    // second write lands while unread flits are still being discarded. Those not yet discarded stay and
    // wait for the credit of their stalled branch.
    open_stream(5, 4, 8'h0a, 0, 96, 9, 8);
    receive_stall[3][9] = 1;
    send(5, 4, 96);
    wait_senders();
    settle();
    set_core_period(10.0);
    write_register(stream_address(5, 4, WORD_CONTROL), 2);
    write_register(stream_address(5, 4, WORD_CONTROL), 1);
    set_core_period(stated_period);
    settle();
    model.end_flush_race(5, 4);
    check_stream(5, 4);
    receive_stall[3][9] = 0;
    drain();
    check_stream(5, 4);

    // statistics clear on a write
    for (int p = 0; p < PORTS; p++) begin
      write_register(port_address(p, WORD_DROPPED), 32'hffff_ffff);
      write_register(port_address(p, WORD_OVERFLOWED), 0);
      write_register(port_address(p, WORD_ACCEPTED), 1);
      write_register(port_address(p, WORD_SENT), 0);
    end
    check_counters();
  endtask

  // the four cases of the second review
  task automatic test_review();
    logic [31:0] data;
    enable_ports();
    receivers_free();

    // case 1: the downstream neighbour resets with the branch exhausted; flush frees the stream
    open_stream(0, 1, 8'h48, 0, 32, 5, 24);
    receive_stall[3][5] = 1;
    send(0, 1, 30);
    wait_senders();
    settle();
    check_stream(0, 1);
    receive_fill[3][5] = 0;
    write_register(stream_address(0, 1, WORD_CONTROL), 0);
    write_register(stream_address(0, 1, WORD_CREDIT + 3), 24, 1);
    write_register(stream_address(0, 1, WORD_TABLE), table_word(8'h48, 0, 32, 5), 1);
    write_register(stream_address(0, 1, WORD_CONTROL), 2);
    settle();
    check_stream(0, 1);
    write_register(stream_address(0, 1, WORD_CREDIT + 3), 24);
    write_register(stream_address(0, 1, WORD_CONTROL), 1);
    check_stream(0, 1);
    receive_stall[3][5] = 0;
    resync_sender(0, 1);
    send(0, 1, 100);
    drain();
    check_register(port_address(0, WORD_ACCEPTED));

    // case 2: the stream reads empty while its copies still fill a stalled downstream region
    open_stream(0, 2, 8'h0c, 32, 24, 6, 24);
    receive_stall[2][6] = 1;
    send(0, 2, 24);
    wait_senders();
    settle();
    write_register(stream_address(0, 2, WORD_CONTROL), 0);
    check_stream(0, 2);

    // counters rewritten at once, against the rule: the neighbour has to drop what comes next
    write_register(stream_address(0, 2, WORD_CREDIT + 2), 24);
    write_register(stream_address(0, 2, WORD_CONTROL), 1);
    receive_drop[2][6] = 1;
    send_credit[0][2] = 24;
    send(0, 2, 4);
    wait_senders();
    settle();
    if (receive_dropped != 4) begin
      fail($sformatf("downstream region overrun by %0d flits, expected 4", receive_dropped));
    end
    receive_drop[2][6] = 0;
    receive_dropped = 0;
    write_register(stream_address(0, 2, WORD_CONTROL), 0);

    // the late credits leave the counter too high until the neighbour has drained and it is rewritten
    receive_stall[2][6] = 0;
    while (receive_fill[2][6] > 0) begin
      wait_cycles(1);
    end
    settle();
    check_stream(0, 2);
    write_register(stream_address(0, 2, WORD_CREDIT + 2), 24);
    data = 0;
    while (data != 24) begin
      poll_register(stream_address(0, 2, WORD_CREDIT + 3), data);
    end
    check_stream(0, 2);

    // the pair moves to another input once the counters are back at the region size
    write_register(stream_address(0, 2, WORD_TABLE), table_word(8'h00, 32, 24, 6));
    open_stream(1, 2, 8'h04, 0, 24, 6, 24);
    send(1, 2, 100);
    drain();
    check_stream(0, 2);
    check_stream(1, 2);

    // case 3: a disabled port left idle drops and counts, and nothing stale comes out
    write_register(port_address(4, WORD_PORT_CONTROL), 0);
    open_stream(4, 1, 8'h01, 0, 128, 7, 64);
    wait_cycles(200);
    send(4, 1, 1);
    wait_senders();
    settle();
    check_register(port_address(4, WORD_DROPPED));
    check_register(port_address(4, WORD_ACCEPTED));
    check_register(port_address(4, WORD_PORT_STATUS));
    wait_cycles(200);
    send(4, 1, 5);
    wait_senders();
    settle();
    check_stream(4, 1);
    check_register(port_address(4, WORD_DROPPED));

    // a flit in every cycle while the port is enabled: dropped up to one edge, accepted after it, never stale
    model.uncertain[4] = 1;
    send_blind[4][1] = 1;
    send(4, 1, ENDLESS);
    write_register(port_address(4, WORD_PORT_CONTROL), 1);
    send_left[4][1] = 0;
    send_blind[4][1] = 0;
    settle();
    model.end_uncertain(4);
    check_register(port_address(4, WORD_DROPPED));
    check_register(port_address(4, WORD_ACCEPTED));
    check_stream(4, 1);
    resync_sender(4, 1);
    send(4, 1, 20);
    drain();

    // case 4: returned credits also count for a disabled stream on the same pair
    open_stream(0, 3, 8'h04, 56, 24, 4, 24);
    send(0, 3, 24);
    drain();
    write_register(stream_address(0, 3, WORD_CONTROL), 0);
    open_stream(1, 3, 8'h04, 24, 24, 4, 24);
    send(1, 3, 110);
    drain();
    check_stream(0, 3);
    check_stream(1, 3);
    write_register(stream_address(1, 3, WORD_CONTROL), 0);
    write_register(stream_address(0, 3, WORD_TABLE), table_word(8'h00, 56, 24, 4));
    check_open_streams();
    check_counters();
  endtask

  // random trees, rates and stalls
  task automatic test_random();
    int next_downstream = 0;
    enable_ports();
    for (int i = 0; i < PORTS; i++) begin
      int count = random_range(1, 2);
      int base = 0;
      bit used [STREAMS];
      for (int s = 0; s < STREAMS; s++) begin
        used[s] = 0;
      end
      for (int k = 0; k < count && next_downstream < STREAMS; k++) begin
        int s;
        int size = random_range(6, 40);
        logic [7:0] mask;
        do begin
          s = random_range(0, STREAMS - 1);
        end while (used[s]);
        used[s] = 1;
        do begin
          mask = 8'(random_next());
          if (random_percent(50)) begin
            mask &= 8'(random_next());
          end
        end while (mask == 0);
        open_stream(i, s, mask, base, size, next_downstream, random_range(3, 24));
        send_packet[i][s] = random_range(0, 6);
        base += size;
        next_downstream++;
        send(i, s, ENDLESS);
      end
    end
    for (int step = 0; step < 6; step++) begin
      random_senders(20, 100);
      random_receivers(20, 100);
      for (int o = 0; o < PORTS; o++) begin
        for (int k = 0; k < receive_list[o].size(); k++) begin
          receive_stall[o][receive_list[o][k]] = random_percent(15);
        end
        receive_stall_all[o] = random_percent(5);
      end
      wait_cycles(350);
    end
    stop_senders();
    drain();
    check_open_streams();
    check_counters();
  endtask

  // Streams first to first + count - 1 of input i hold one flit each and no credit. Their neighbours on the
  // given outputs return a credit for downstream stream d in one cycle, and the picks must take the streams
  // in order.
  task automatic check_pick_order(int i, int first, int count, logic [PORTS-1:0] outputs, int d);
    longint first_credit;
    order_input = i;
    order_seen.delete();
    for (int o = 0; o < PORTS; o++) begin
      if (outputs[o]) begin
        inject_left[o] = 4;
        inject_stream[o] = d;
      end
    end
    inject_first = 1;
    wait_cycles(8);
    first_credit = inject_cycle;
    settle();
    if (order_first_cycle - first_credit > CREDIT_TO_OUTPUT) begin
      fail($sformatf("input %0d: first flit on its output pin %0d cycles after the first credit, limit %0d", i,
                     order_first_cycle - first_credit, CREDIT_TO_OUTPUT));
    end
    order_input = -1;
    if (order_seen.size() != count) begin
      fail($sformatf("input %0d: %0d of %0d flits left after their first credit", i, order_seen.size(), count));
    end
    foreach (order_seen[k]) begin
      if (order_seen[k] != first + k) begin
        fail($sformatf("input %0d: pick %0d went to stream %0d, round robin gives %0d", i, k, order_seen[k], first + k));
        break;
      end
    end
  endtask

  // a stream enabled with its counters at 0, which the neighbours raise to 4
  task automatic open_stream_without_credit(int i, int s, int branch, int base, int downstream);
    write_register(stream_address(i, s, WORD_TABLE), table_word(8'(1 << branch), base, 8, downstream));
    write_register(stream_address(i, s, WORD_CONTROL), 1);
    add_receiver(branch, downstream, 4);
    add_sender(i, s, 8);
    open_input.push_back(i);
    open_stream_id.push_back(s);
  endtask

  // every stream slot of every input, each port's words, and the pick order after reset
  task automatic test_sweep();
    int overflow_stream [PORTS];
    enable_ports();
    receivers_free();

    // the first picks after reset: streams 0..7 of an input get their first credit in one cycle
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < 8; s++) begin
        open_stream_without_credit(i, s, s, 8 * s, i);
      end
      for (int s = 7; s >= 0; s--) begin
        send(i, s, 1);
      end
      wait_senders();
      settle();
      check_pick_order(i, 0, 8, 8'hff, i);
    end

    // Streams 8..15 of every input, one branch each on a different output than streams 0..7 would give,
    // and their regions in reverse order, so that region bases do not follow stream numbers. Stream 8 goes
    // alone, so that the round robin starts at stream 9 when the other seven get their credit.
    for (int i = 0; i < PORTS; i++) begin
      logic [PORTS-1:0] first_branch;
      for (int s = 8; s < STREAMS; s++) begin
        open_stream_without_credit(i, s, (s + i + 4) % PORTS, 8 * (STREAMS + 7 - s), 8 + i);
      end
      for (int s = STREAMS - 1; s >= 8; s--) begin
        send(i, s, 1);
      end
      wait_senders();
      settle();
      first_branch = 8'(1 << ((8 + i + 4) % PORTS));
      check_pick_order(i, 8, 1, first_branch, 8 + i);
      check_pick_order(i, 9, STREAMS - 9, ~first_branch, 8 + i);
    end

    // all 128 streams at random rates with stalls that come and go
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < STREAMS; s++) begin
        send_packet[i][s] = random_range(0, 4);
        send(i, s, 30);
      end
    end
    for (int step = 0; step < 4; step++) begin
      random_senders(30, 100);
      random_receivers(20, 100);
      for (int o = 0; o < PORTS; o++) begin
        for (int k = 0; k < receive_list[o].size(); k++) begin
          receive_stall[o][receive_list[o][k]] = random_percent(15);
        end
      end
      wait_cycles(250);
    end
    drain();

    // every output stalled: each counter must stop the stream at its downstream region exactly
    for (int o = 0; o < PORTS; o++) begin
      receive_stall_all[o] = 1;
    end
    random_senders(100, 100);
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < STREAMS; s++) begin
        send(i, s, 16);
      end
    end
    wait_senders();
    settle();

    // one full region per input drops what its sender pushes beyond it
    for (int i = 0; i < PORTS; i++) begin
      overflow_stream[i] = (3 * i + 5) % STREAMS;
      send_credit[i][overflow_stream[i]] += 2;
    end
    wait_senders();
    settle();
    for (int i = 0; i < PORTS; i++) begin
      send_left[i][overflow_stream[i]] = 0;
      send_blind[i][STREAMS] = 1;
      send(i, STREAMS, 1);
    end
    wait_senders();
    check_counters();
    drain();
    for (int i = 0; i < PORTS; i++) begin
      resync_sender(i, overflow_stream[i]);
    end

    // words of every stream after traffic
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < STREAMS; s++) begin
        check_register(stream_address(i, s, WORD_TABLE));
        check_register(stream_address(i, s, WORD_STATUS));
      end
      check_register(stream_address(i, i, WORD_CONTROL));
      check_register(stream_address(i, 8 + i, WORD_CONTROL));
      check_register(stream_address(i, i, WORD_CREDIT + i));
      check_register(stream_address(i, 8 + i, WORD_CREDIT + (2 * i + 12) % PORTS));
    end
    check_port_words();
    check_counters();

    // Each port's statistics words are cleared in turn. The other input of the same partition is read
    // before its own clear, because its counts must survive this one.
    for (int p = 0; p < PORTS; p++) begin
      write_register(port_address(p, WORD_DROPPED), 32'h5555_5555);
      write_register(port_address(p, WORD_OVERFLOWED), 0);
      write_register(port_address(p, WORD_ACCEPTED), 32'hffff_ffff);
      write_register(port_address(p, WORD_SENT), 1);
      for (int word = WORD_DROPPED; word <= WORD_SENT; word++) begin
        check_register(port_address(p, word));
      end
      if (p < PORTS / 2) begin
        for (int word = WORD_DROPPED; word <= WORD_ACCEPTED; word++) begin
          check_register(port_address(p + PORTS / 2, word));
        end
      end
    end
  endtask

  // A sender that has a core reset loses its counter, and credits that reach it before the counter is
  // written again match no stream.
  function automatic void reset_sender(int i, int s);
    send_left[i][s] = 0;
    send_credit[i][s] = 0;
    send_ignore[i][s] = 1;
  endfunction

  function automatic void rewrite_sender(int i, int s, int credit);
    send_ignore[i][s] = 0;
    send_credit[i][s] = credit;
  endfunction

  task automatic wait_links_clear(bit with_credits = 1, int limit = 2000);
    int waited = 0;
    while (flits_on_links() != 0 || (with_credits && credits_on_links() != 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("links never cleared");
        break;
      end
    end
  endtask

  task automatic wait_receiver_empty(int o, int d, int limit = 20000);
    int waited = 0;
    while (receive_fill[o][d] != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("downstream region of output %0d stream %0d never drained", o, d));
        break;
      end
    end
  endtask

  // every flit sent since the marks was accepted, and nothing overflowed
  function automatic void expect_all_accepted(string what, longint sent_mark, longint accepted_mark,
                                              longint overflowed_mark);
    longint sent = sent_flits - sent_mark;
    longint accepted = ingress_count[INGRESS_ACCEPTED] - accepted_mark;
    longint overflowed = ingress_count[INGRESS_OVERFLOWED] - overflowed_mark;
    $display("link_reset: %s, %0d flits sent, %0d accepted, %0d overflowed", what, sent, accepted, overflowed);
    if (sent == 0 || accepted != sent || overflowed != 0) begin
      fail($sformatf("%s: %0d flits sent, %0d accepted, %0d overflowed", what, sent, accepted, overflowed));
    end
  endfunction

  function automatic void expect_sender_credit(int i, int s, int size);
    if (send_credit[i][s] != size) begin
      fail($sformatf("input %0d stream %0d: sender counter %0d after draining, region %0d", i, s, send_credit[i][s],
                     size));
    end
  endfunction

  // resets next to and in the router while flits and credits are in the array link stages
  task automatic test_link_reset();
    logic [31:0] data;
    logic [31:0] overflowed_before;
    int on_link;
    int held;
    int expected;
    longint sent_mark;
    longint accepted_mark;
    longint overflowed_mark;
    int reset_streams [3][2] = '{'{0, 2}, '{2, 3}, '{5, 4}};
    logic [7:0] reset_masks [3] = '{8'h42, 8'h08, 8'h01};
    int reset_bases [3] = '{32, 0, 0};
    int reset_branches [4][2] = '{'{1, 2}, '{6, 2}, '{3, 3}, '{0, 4}};
    if (link_stages == 0) begin
      fail("link_reset needs link stages");
    end
    sender_credit_edges = 5;
    build_links();
    enable_ports();
    receivers_free();

    // The neighbour upstream of array north resets while a 20-flit region here holds 8 unread flits and
    // more are on the link. Its counter is rewritten to 20 at once, so the flits beyond the free space
    // must be dropped and counted, and the buffered ones must come out intact.
    open_stream(0, 1, 8'h04, 0, 20, 1, 16);
    receive_stall[2][1] = 1;
    send(0, 1, 24);
    wait_senders();
    settle();
    check_stream(0, 1);
    read_register(port_address(0, WORD_OVERFLOWED), overflowed_before);
    send(0, 1, 3);
    wait_senders();
    on_link = flits_on_links();
    held = model.occupancy[0][1];
    reset_sender(0, 1);
    $display("link_reset: neighbour reset with %0d flits held and %0d on the link", held, on_link);
    if (on_link == 0) begin
      fail("no flit on the link at the neighbour's reset");
    end
    rewrite_sender(0, 1, 20);
    send(0, 1, 20);
    wait_senders();
    settle();

    // 20 flits into 20 - held - on_link free entries
    expected = held + on_link;
    read_register(port_address(0, WORD_OVERFLOWED), data);
    $display("link_reset: OVERFLOWED rose by %0d, %0d expected", data - overflowed_before, expected);
    if (data - overflowed_before != expected) begin
      fail($sformatf("OVERFLOWED rose by %0d, expected %0d", data - overflowed_before, expected));
    end
    check_stream(0, 1);
    receive_stall[2][1] = 0;
    drain();
    expect_sender_credit(0, 1, 20);

    // The same neighbour resets in mid-traffic, with flits and credits on the link and unread flits held
    // here behind a stalled downstream region. The recovery sequence follows: the stream is disabled
    // here, the stall clears and the stream is read empty, the neighbour's counter is written as soon
    // as that read has ended, and the stream is enabled here before the neighbour sends. The bad input
    // early_counter_write writes the counter before the stream has drained.
    receive_rate[2] = 70;
    send(0, 1, ENDLESS);
    wait_cycles(300);
    receive_stall[2][1] = 1;
    wait_cycles(6);
    $display("link_reset: neighbour reset in traffic with %0d flits and %0d credits on the links", flits_on_links(),
             credits_on_links());
    if (flits_on_links() == 0 || credits_on_links() == 0) begin
      fail("no flit or no credit on the links at the neighbour's reset");
    end
    reset_sender(0, 1);
    wait_links_clear();
    write_register(stream_address(0, 1, WORD_CONTROL), 0);
    check_stream(0, 1);
    if (model.unread(0, 1) == 0) begin
      fail("no unread flit held at the disable");
    end
    if ($test$plusargs("early_counter_write")) begin
      rewrite_sender(0, 1, 20);
      $display("link_reset: neighbour counter written before the stream drained");
    end
    receive_stall[2][1] = 0;
    data = 0;
    while (data[0] == 0) begin
      poll_register(stream_address(0, 1, WORD_STATUS), data);
    end
    if (!$test$plusargs("early_counter_write")) begin
      rewrite_sender(0, 1, 20);
      $display("link_reset: neighbour counter written %0d cycles after the last credit reached it",
               cycle - send_credit_cycle[0][1]);
    end
    write_register(stream_address(0, 1, WORD_CONTROL), 1);
    sent_mark = sent_flits;
    accepted_mark = ingress_count[INGRESS_ACCEPTED];
    overflowed_mark = ingress_count[INGRESS_OVERFLOWED];
    send(0, 1, 200);
    drain();
    expect_all_accepted("after the neighbour's recovery", sent_mark, accepted_mark, overflowed_mark);
    expect_sender_credit(0, 1, 20);
    check_stream(0, 1);
    check_counters();

    // The router resets with flits and credits on the links in both directions and flits in the
    // downstream regions, and the recovery sequence is followed with both neighbours.
    random_receivers(60, 100);
    foreach (reset_streams[k]) begin
      open_stream(reset_streams[k][0], reset_streams[k][1], reset_masks[k], reset_bases[k], 32, reset_streams[k][1],
                  24);
      send(reset_streams[k][0], reset_streams[k][1], ENDLESS);
    end
    wait_cycles(400);
    $display("link_reset: router reset with %0d flits and %0d credits on the links", flits_on_links(),
             credits_on_links());
    if (flits_on_links() == 0 || credits_on_links() == 0) begin
      fail("no flit or no credit on the links at the router's reset");
    end
    assert_core_reset();

    // the upstream neighbours send until their streams are stopped and flushed, and are then empty
    wait_cycles(3);
    stop_senders();

    // the downstream neighbours disable the streams that the router fed and drain them
    wait_links_clear(0);
    held = 0;
    foreach (reset_branches[k]) begin
      receive_disabled[reset_branches[k][0]][reset_branches[k][1]] = 1;
      held += receive_fill[reset_branches[k][0]][reset_branches[k][1]];
    end
    $display("link_reset: downstream regions hold %0d flits when their streams are disabled", held);
    receivers_free();
    foreach (reset_branches[k]) begin
      wait_receiver_empty(reset_branches[k][0], reset_branches[k][1]);
    end
    wait_cycles(RESET_WINDOW);
    model.end_reset_window();
    #(core_period * 0.3);
    core_rst_n = 1;
    wait_core_ready();

    // tables and counters here, then the upstream counters, then the enables from downstream up
    foreach (reset_streams[k]) begin
      program_stream(reset_streams[k][0], reset_streams[k][1], reset_masks[k], reset_bases[k], 32, reset_streams[k][1],
                     24);
    end
    foreach (reset_streams[k]) begin
      rewrite_sender(reset_streams[k][0], reset_streams[k][1], 32);
    end
    foreach (reset_branches[k]) begin
      receive_disabled[reset_branches[k][0]][reset_branches[k][1]] = 0;
    end
    foreach (reset_streams[k]) begin
      write_register(stream_address(reset_streams[k][0], reset_streams[k][1], WORD_CONTROL), 1);
    end
    enable_ports();
    random_receivers(60, 100);
    sent_mark = sent_flits;
    accepted_mark = ingress_count[INGRESS_ACCEPTED];
    overflowed_mark = ingress_count[INGRESS_OVERFLOWED];
    foreach (reset_streams[k]) begin
      send(reset_streams[k][0], reset_streams[k][1], 300);
    end
    drain();
    expect_all_accepted("after the router's recovery", sent_mark, accepted_mark, overflowed_mark);
    foreach (reset_streams[k]) begin
      expect_sender_credit(reset_streams[k][0], reset_streams[k][1], 32);
    end
    $display("link_reset: %0d flits dropped by the disabled downstream neighbours", receive_refused);
    check_open_streams();
    check_counters();
  endtask

  // A core reset falls while the acknowledge of a read crosses, swept across the slave's loading edge. The read
  // takes 0x00000001 (STATUS of an empty stream) or pslverr with 0. The slave loads pready, pslverr and prdata one
  // apb_pclk edge before the master sees them, and a read loaded before core_rst_n rises completed on the
  // acknowledge given before the reset, so it must carry that answer.
  task automatic test_reset_answer();
    logic [15:0] address;
    realtime setup;
    realtime span;
    realtime fall;
    realtime rise;
    realtime loaded_at;
    int finished_first = 0;
    int during = 0;
    int after_answered = 0;
    int after_refused = 0;
    address = stream_address(0, 0, WORD_STATUS);

    // an undisturbed read gives the span from the setup cycle to the loading edge
    start_background_access(0, address, '0);
    wait (apb_phase == 1);
    setup = $realtime;
    wait (background_done);
    span = $realtime - setup;

    for (int step = 0; step < RESET_ANSWER_STEPS; step++) begin
      realtime offset;
      offset = span - 40.0 + step * 0.3;
      start_background_access(0, address, '0);
      wait (apb_phase == 1);
      setup = $realtime;
      loaded_at = 0;
      fork
        begin
          #(offset);
          fall = $realtime;
          core_rst_n = 0;
          model.core_reset();
          #(16 * core_period);
          core_rst_n = 1;
          rise = $realtime;
        end
        begin
          wait (background_done);
          loaded_at = $realtime - 10.0;
        end
      join
      if (background_aborted) begin
        fail($sformatf("step %0d: read aborted", step));
      end else if (loaded_at < fall) begin
        finished_first++;
        if (background_error || background_data !== 32'h1) begin
          fail($sformatf("step %0d: read loaded before the reset with pslverr %b, %h", step, background_error,
                         background_data));
        end
      end else if (loaded_at <= rise) begin
        during++;
        if (background_error || background_data !== 32'h1) begin
          fail($sformatf("step %0d: read answered before the reset, loaded %.3f ns after the fall with pslverr %b, %h",
                         step, loaded_at - fall, background_error, background_data));
        end
      end else if (!background_error && background_data === 32'h1) begin
        after_answered++;
      end else if (background_error && background_data === 32'h0) begin
        after_refused++;
      end else begin
        fail($sformatf("step %0d: read loaded after the reset with pslverr %b and %h", step, background_error,
                       background_data));
      end
      wait_cycles(RESET_WINDOW);
      model.end_reset_window();
      wait_core_ready();
    end
    $display("reset_answer: %0d steps, read loaded before the fall %0d, during the reset %0d, after it with the answer %0d, with pslverr %0d",
             RESET_ANSWER_STEPS, finished_first, during, after_answered, after_refused);
    if (during == 0 || after_refused == 0) begin
      fail("reset_answer: the sweep missed the loading edge");
    end
  endtask

  // CREDIT b of one stream read back to back while picks and returned credits meet on the counter. Each read
  // must give the counter at one edge of the access, by the spec pipeline's edges of the flits and credits at
  // the pins.
  task automatic credit_reads(int loaded, int delay, int reads);
    localparam int I = 3;
    localparam int S = 10;
    localparam int B = 0;
    localparam int D = 12;
    longint first [$];
    longint last [$];
    int values [$];
    int seen [int];
    int picked = 0;
    int returned = 0;
    logic [31:0] data;

    open_stream(I, S, 8'(1 << B), 0, 32, D, loaded);
    probe_picks.delete();
    probe_returns.delete();
    probe_output = B;
    probe_stream = D;
    receive_delay[B] = delay;
    send(I, S, ENDLESS);
    wait_cycles(100);
    for (int k = 0; k < reads; k++) begin
      first.push_back(cycle);
      poll_register(stream_address(I, S, WORD_CREDIT + B), data);
      last.push_back(cycle);
      values.push_back(int'(data));
    end
    stop_senders();
    wait_cycles(40);
    probe_output = -1;

    for (int k = 0; k < reads; k++) begin
      bit found = 0;
      int low = 256;
      int high = -1;
      for (longint e = first[k]; e <= last[k]; e++) begin
        int counter;
        while (picked < probe_picks.size() && probe_picks[picked] <= e) begin
          picked++;
        end
        while (returned < probe_returns.size() && probe_returns[returned] <= e) begin
          returned++;
        end
        counter = loaded - picked + returned;
        low = counter < low ? counter : low;
        high = counter > high ? counter : high;
        if (counter == values[k]) begin
          found = 1;
        end
      end
      seen[values[k]] = 1;
      if (!found) begin
        fail($sformatf("CREDIT %0d of stream %0d of input %0d loaded with %0d, receiver delay %0d: read %0d gave %0d, counter %0d to %0d over the access",
                       B, S, I, loaded, delay, k, values[k], low, high));
      end
    end
    $display("credit_reads: loaded %0d, receiver delay %0d, %0d reads, %0d picks and %0d returned credits, %0d values seen",
             loaded, delay, reads, probe_picks.size(), probe_returns.size(), seen.num());

    while (receive_due[B].size() > 0) begin
      wait_cycles(1);
    end
    receive_delay[B] = 0;
    drain();
    check_stream(I, S);
    close_stream(I, S);
  endtask

  task automatic test_credit_reads();
    enable_ports();
    receivers_free();
    credit_reads(2, 2, 100);
    credit_reads(3, 1, 40);
    credit_reads(2, 4, 40);
    credit_reads(3, 3, 40);
    credit_reads(1, 2, 40);
  endtask

  task automatic finish_run();
    int total;
    total = errors + model.errors;
    $display("flits sent %0d: accepted %0d, dropped %0d, overflowed %0d, sent into reset %0d, while a port enable changed %0d",
             sent_flits, ingress_count[INGRESS_ACCEPTED], ingress_count[INGRESS_DROPPED], ingress_count[INGRESS_OVERFLOWED],
             ingress_count[INGRESS_IN_RESET], ingress_count[INGRESS_UNCERTAIN]);
    $display("branch deliveries %0d, upstream credits %0d", model.delivered_flits, model.credited_flits);
    $display("worst first branch %0d cycles after the input pin (checked without contention)", model.first_branch_worst);
    $display("worst upstream credit %0d cycles after the slowest branch's pin", model.credit_worst);
    $display("apb accesses %0d, %0d apb cycles", apb_accesses, apb_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(400000.0);
    fail($sformatf("watchdog: run %s still going at %0d cycles", test_name, cycle));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    model = new();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      send_hold[p] = 0;
      send_rate[p] = 100;
      send_next[p] = 0;
      receive_stall_all[p] = 0;
      receive_rate[p] = 100;
      receive_next[p] = 0;
      inject_left[p] = 0;
      inject_stream[p] = 0;
      receive_delay[p] = 0;
      in_data[p] = '0;
      in_stream[p] = '0;
      out_credit_stream[p] = '0;
      for (int s = 0; s < IDS; s++) begin
        send_credit[p][s] = 0;
        send_left[p][s] = 0;
        send_blind[p][s] = 0;
        send_packet[p][s] = 0;
        send_number[p][s] = 0;
        send_position[p][s] = 0;
        receive_size[p][s] = 0;
        receive_fill[p][s] = 0;
        receive_stall[p][s] = 0;
        receive_drop[p][s] = 0;
        send_ignore[p][s] = 0;
        send_credit_cycle[p][s] = 0;
        receive_disabled[p][s] = 0;
      end
    end
    if (!$value$plusargs("link_stages=%d", link_stages) && test_name == "link_reset") begin
      link_stages = 4;
    end
    build_links();
    for (int k = 0; k < 5; k++) begin
      ingress_count[k] = 0;
    end
    $display("run %s, seed %0d, core clock %.3f ns, %0d link stages", test_name, seed, core_period, link_stages);

    // both domains start in reset
    core_rst_n = 0;
    apb_presetn = 0;
    wait_cycles(30);
    @(posedge apb_pclk);
    #(2.0);
    apb_presetn = 1;
    wait_cycles(3);
    #(core_period * 0.3);
    core_rst_n = 1;
    monitor_on = 1;
    wait_core_ready();
    started = 1;

    case (test_name)
      "workload": test_workload();
      "forks": test_forks();
      "stall": test_stall();
      "regions": test_regions();
      "core_reset": begin
        test_core_reset();
        test_reset_answer();
      end
      "apb_reset": test_apb_reset();
      "port_enable": test_port_enable();
      "stream_config": begin
        test_stream_config();
        test_credit_reads();
      end
      "review": test_review();
      "random": test_random();
      "sweep": test_sweep();
      "link_reset": test_link_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
