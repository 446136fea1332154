-- stream 0 (A) forks to outputs 0 and 1, stream 1 (B) goes to output 1
-- branch 0 = A on output 0, branch 1 = A on output 1, branch 2 = B on output 1
-- one rule firing is one rising edge of core_clk

const
  REGION: 2;
  DOWN_REGION: 2;
  QUEUE_DEPTH: 2;
  CREDIT_STAGES: 1;
  AGES: REGION + DOWN_REGION + 1;

type
  stream_t: 0..1;
  output_t: 0..1;
  branch_t: 0..2;
  age_t: 0..AGES;
  slot_t: 0..REGION-1;
  region_count_t: 0..REGION;
  down_count_t: 0..DOWN_REGION;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  stage_t: 1..CREDIT_STAGES;
  mask_t: array [output_t] of boolean;

  inbound_t: record
    valid: boolean;
    stream: stream_t;
    age: age_t;
  end;

  write_t: record
    valid: boolean;
    stream: stream_t;
    address: slot_t;
    age: age_t;
  end;

  pick_t: record
    valid: boolean;
    stream: stream_t;
    address: slot_t;
    taken: mask_t;
  end;

  entry_t: record
    valid: boolean;
    stream: stream_t;
    age: age_t;
    remaining: mask_t;
    taken: mask_t;
  end;

  outbound_t: record
    valid: boolean;
    branch: branch_t;
    age: age_t;
  end;

  credit_t: record
    valid: boolean;
    branch: branch_t;
  end;

  upstream_credit_t: record
    valid: boolean;
    stream: stream_t;
  end;

var
  -- upstream sender
  sender_credit: array [stream_t] of region_count_t;

  -- port: edge 2 input register, edge 3 write registers, SRAM, region state
  inbound: inbound_t;
  write: write_t;
  sram: array [stream_t] of array [slot_t] of age_t;
  held: array [stream_t] of array [slot_t] of boolean;
  write_pointer: array [stream_t] of slot_t;
  read_pointer: array [stream_t] of slot_t;
  credit_pointer: array [stream_t] of slot_t;
  occupancy: array [stream_t] of region_count_t;
  unread: array [stream_t] of region_count_t;

  -- read scheduler: edge 4 pick, edge 5 macro read, edge 6 partition output
  branch_credit: array [branch_t] of down_count_t;
  queue_credit: queue_count_t;
  pick_favor: stream_t;
  pick: pick_t;
  read: entry_t;
  partition_out: entry_t;
  retire_fifo: array [queue_index_t] of stream_t;
  retire_count: queue_count_t;

  -- crossbar: edge 7 queue, edge 8 grant and retire, edge 9 output register
  queue: array [queue_index_t] of entry_t;
  queue_count: queue_count_t;
  favor_ours: array [output_t] of boolean;
  granted: array [output_t] of outbound_t;
  retire_crossbar: boolean;
  output_register: array [output_t] of outbound_t;

  -- port: edge 9 retire input register, edge 10 upstream credit register
  retire_port: boolean;
  upstream_credit: upstream_credit_t;

  -- receivers and the returned credit path
  receiver_count: array [branch_t] of down_count_t;
  receiver_expect: array [branch_t] of age_t;
  -- one stage stands for the whole returned credit path, because a receiver
  -- that returns its credits later gives the same sequence of counter values
  credit_pipe: array [output_t] of array [stage_t] of credit_t;

  -- the receiver of branch 0 may never return a credit
  stalled: boolean;
  head_wait: 0..3;

function branch_stream(k: branch_t): stream_t;
begin
  if k = 2 then
    return 1;
  end;
  return 0;
end;

function branch_output(k: branch_t): output_t;
begin
  if k = 0 then
    return 0;
  end;
  return 1;
end;

function forks(s: stream_t; o: output_t): boolean;
begin
  return s = 0 | o = 1;
end;

function branch_of(s: stream_t; o: output_t): branch_t;
begin
  if s = 1 then
    return 2;
  end;
  return o;
end;

function eligible(s: stream_t): boolean;
begin
  return unread[s] > 0 & queue_credit > 0
       & forall o: output_t do !forks(s, o) | branch_credit[branch_of(s, o)] > 0 end;
end;

function entry_holds(e: entry_t; k: branch_t): 0..1;
begin
  if e.valid & e.stream = branch_stream(k) & e.remaining[branch_output(k)] then
    return 1;
  end;
  return 0;
end;

-- credits of branch k on their way from pick to receiver and back
function credits_out(k: branch_t): 0..16;
var
  n: 0..16;
begin
  n := 0;
  if pick.valid & pick.stream = branch_stream(k) & pick.taken[branch_output(k)] then
    n := n + 1;
  end;
  n := n + entry_holds(read, k) + entry_holds(partition_out, k);
  for i: queue_index_t do
    if i < queue_count then
      n := n + entry_holds(queue[i], k);
    end;
  end;
  if granted[branch_output(k)].valid & granted[branch_output(k)].branch = k then
    n := n + 1;
  end;
  if output_register[branch_output(k)].valid & output_register[branch_output(k)].branch = k then
    n := n + 1;
  end;
  n := n + receiver_count[k];
  for i: stage_t do
    if credit_pipe[branch_output(k)][i].valid & credit_pipe[branch_output(k)][i].branch = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function picked(s: stream_t): region_count_t;
var
  n: region_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < retire_count then
      if retire_fifo[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function slots_held(s: stream_t): region_count_t;
var
  n: region_count_t;
begin
  n := 0;
  for i: slot_t do
    if held[s][i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function bit(b: boolean): 0..1;
begin
  if b then
    return 1;
  end;
  return 0;
end;

function empty_router(): boolean;
begin
  return !inbound.valid & occupancy[0] = 0 & occupancy[1] = 0 & queue_count = 0
       & !upstream_credit.valid & !granted[0].valid & !granted[1].valid
       & !output_register[0].valid & !output_register[1].valid;
end;

-- a new flit of stream s makes every older flit of s one older
procedure age_stream(s: stream_t);
begin
  if inbound.valid & inbound.stream = s then
    inbound.age := inbound.age + 1;
  end;
  if write.valid & write.stream = s then
    write.age := write.age + 1;
  end;
  for i: slot_t do
    if !isundefined(sram[s][i]) then
      sram[s][i] := sram[s][i] + 1;
    end;
  end;
  if read.valid & read.stream = s then
    read.age := read.age + 1;
  end;
  if partition_out.valid & partition_out.stream = s then
    partition_out.age := partition_out.age + 1;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].stream = s then
        queue[i].age := queue[i].age + 1;
      end;
    end;
  end;
  for o: output_t do
    if granted[o].valid & branch_stream(granted[o].branch) = s then
      granted[o].age := granted[o].age + 1;
    end;
    if output_register[o].valid & branch_stream(output_register[o].branch) = s then
      output_register[o].age := output_register[o].age + 1;
    end;
  end;
  for k: branch_t do
    if branch_stream(k) = s then
      receiver_expect[k] := receiver_expect[k] + 1;
    end;
  end;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- send: 2 is no flit; consume0: 1 returns a credit of branch 0; consume1: 1 or 2 of branch 1 or 2
-- other1: another input requests output 1; output 0 has no other requester
ruleset send: 0..2; other1: boolean; consume0: 0..1; consume1: 0..2 do
  rule "clock edge"
    (send = 2 | sender_credit[send] > 0)
    & (consume0 = 0 | (receiver_count[0] > 0 & !stalled))
    & (consume1 = 0 | receiver_count[consume1] > 0)
  ==>
  var
    other: array [output_t] of boolean;
    returned: array [output_t] of credit_t;
    pick_stream: stream_t;
    picking: boolean;
    head: entry_t;
    grant: array [output_t] of boolean;
    retire_now: boolean;
    s: stream_t;
    k: branch_t;
  begin
    other[0] := false;
    other[1] := other1;
    undefine returned;
    returned[0].valid := consume0 = 1;
    if consume0 = 1 then
      returned[0].branch := 0;
    end;
    returned[1].valid := consume1 != 0;
    if consume1 != 0 then
      returned[1].branch := consume1;
    end;

    -- receivers take the outbound flits and return credits
    for o: output_t do
      if output_register[o].valid then
        k := output_register[o].branch;
        assert receiver_count[k] < DOWN_REGION "flit arrives for a full downstream region";
        assert output_register[o].age = receiver_expect[k] "flit delivered out of order or altered";
        receiver_expect[k] := receiver_expect[k] - 1;
        receiver_count[k] := receiver_count[k] + 1;
      end;
      if returned[o].valid then
        receiver_count[returned[o].branch] := receiver_count[returned[o].branch] - 1;
      end;
    end;

    -- returned credit path, counter update at edge 5
    for o: output_t do
      if credit_pipe[o][CREDIT_STAGES].valid then
        k := credit_pipe[o][CREDIT_STAGES].branch;
        assert branch_credit[k] < DOWN_REGION "branch counter receives a credit it never gave";
        branch_credit[k] := branch_credit[k] + 1;
      end;
      for i: stage_t do
        if CREDIT_STAGES + 1 - i > 1 then
          credit_pipe[o][CREDIT_STAGES + 1 - i] := credit_pipe[o][CREDIT_STAGES - i];
        end;
      end;
      credit_pipe[o][1] := returned[o];
    end;

    -- upstream credit on the pin reaches the sender
    if upstream_credit.valid then
      assert sender_credit[upstream_credit.stream] < REGION "sender receives a credit it never gave";
      sender_credit[upstream_credit.stream] := sender_credit[upstream_credit.stream] + 1;
    end;

    -- edge 10: retire mapped to its stream, credit registered, queue credit back
    if retire_port then
      assert retire_count > 0 "retire without a picked flit";
      s := retire_fifo[0];
      for i: queue_index_t do
        if i + 1 < retire_count then
          retire_fifo[i] := retire_fifo[i + 1];
        end;
      end;
      retire_count := retire_count - 1;
      undefine retire_fifo[retire_count];
      assert occupancy[s] > 0 & held[s][credit_pointer[s]] "retire for an empty stream";
      held[s][credit_pointer[s]] := false;
      undefine sram[s][credit_pointer[s]];
      credit_pointer[s] := (credit_pointer[s] + 1) % REGION;
      occupancy[s] := occupancy[s] - 1;
      queue_credit := queue_credit + 1;
      upstream_credit.valid := true;
      upstream_credit.stream := s;
    else
      undefine upstream_credit;
      upstream_credit.valid := false;
    end;

    -- edge 9: output registers and the retire input register of the port
    output_register := granted;
    retire_port := retire_crossbar;

    -- edge 8: per-output round robin against another input, any subset of the head's branches
    retire_now := false;
    undefine granted;
    for o: output_t do
      granted[o].valid := false;
      grant[o] := false;
    end;
    if queue_count > 0 then
      head := queue[0];
      assert exists o: output_t do head.remaining[o] end "queued flit without a branch";
      for o: output_t do
        if head.remaining[o] & (favor_ours[o] | !other[o]) then
          grant[o] := true;
        end;
      end;
      for o: output_t do
        if grant[o] then
          assert head.taken[o] "granted branch held no credit";
          granted[o].valid := true;
          granted[o].branch := branch_of(head.stream, o);
          granted[o].age := head.age;
          queue[0].remaining[o] := false;
          favor_ours[o] := false;
        elsif other[o] then
          favor_ours[o] := true;
        end;
      end;
      retire_now := forall o: output_t do !queue[0].remaining[o] end;
      if retire_now then
        for i: queue_index_t do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        clear_entry(queue[queue_count]);
        head_wait := 0;
      else
        assert head_wait < 1 "queue head waited more than one cycle";
        head_wait := head_wait + 1;
      end;
    else
      for o: output_t do
        if other[o] then
          favor_ours[o] := true;
        end;
      end;
    end;
    retire_crossbar := retire_now;

    -- edge 7: holding queue entry written
    if partition_out.valid then
      assert queue_count < QUEUE_DEPTH "holding queue overflows";
      queue[queue_count] := partition_out;
      queue_count := queue_count + 1;
    end;

    -- edge 6: read data with fork mask to the crossbar
    partition_out := read;

    -- edge 5: macro read, never at the address written at the same edge
    if pick.valid then
      assert !(write.valid & write.stream = pick.stream & write.address = pick.address) "read and write of one address at one edge";
      assert held[pick.stream][pick.address] & !isundefined(sram[pick.stream][pick.address]) "read of a slot that holds no flit";
      read.valid := true;
      read.stream := pick.stream;
      read.age := sram[pick.stream][pick.address];
      read.taken := pick.taken;
      for o: output_t do
        read.remaining[o] := forks(pick.stream, o);
      end;
    else
      clear_entry(read);
    end;

    -- edge 4: SRAM write and the pick, round robin over eligible streams
    if write.valid then
      sram[write.stream][write.address] := write.age;
    end;
    picking := false;
    if eligible(pick_favor) then
      picking := true;
      pick_stream := pick_favor;
    elsif eligible(1 - pick_favor) then
      picking := true;
      pick_stream := 1 - pick_favor;
    end;
    if picking then
      s := pick_stream;
      pick.valid := true;
      pick.stream := s;
      pick.address := read_pointer[s];
      for o: output_t do
        pick.taken[o] := forks(s, o);
        if forks(s, o) then
          branch_credit[branch_of(s, o)] := branch_credit[branch_of(s, o)] - 1;
        end;
      end;
      read_pointer[s] := (read_pointer[s] + 1) % REGION;
      unread[s] := unread[s] - 1;
      queue_credit := queue_credit - 1;
      retire_fifo[retire_count] := s;
      retire_count := retire_count + 1;
      pick_favor := 1 - s;
    else
      undefine pick;
      pick.valid := false;
    end;

    -- edge 3: accept, write address from the write pointer
    if inbound.valid then
      s := inbound.stream;
      assert occupancy[s] < REGION "flit arrives for a full region";
      assert !held[s][write_pointer[s]] "buffer slot already holds a flit";
      held[s][write_pointer[s]] := true;
      write.valid := true;
      write.stream := s;
      write.address := write_pointer[s];
      write.age := inbound.age;
      write_pointer[s] := (write_pointer[s] + 1) % REGION;
      occupancy[s] := occupancy[s] + 1;
      unread[s] := unread[s] + 1;
    else
      undefine write;
      write.valid := false;
    end;

    -- edge 2: the sender's flit in the port input register
    undefine inbound;
    inbound.valid := false;
    if send != 2 then
      sender_credit[send] := sender_credit[send] - 1;
      age_stream(send);
      inbound.valid := true;
      inbound.stream := send;
      inbound.age := 1;
    end;
  end;
end;

ruleset stall: boolean do
  startstate
  begin
    undefine inbound;
    undefine write;
    undefine sram;
    undefine pick;
    undefine read;
    undefine partition_out;
    undefine retire_fifo;
    undefine queue;
    undefine granted;
    undefine output_register;
    undefine upstream_credit;
    undefine credit_pipe;
    inbound.valid := false;
    write.valid := false;
    pick.valid := false;
    read.valid := false;
    partition_out.valid := false;
    for i: queue_index_t do
      queue[i].valid := false;
    end;
    upstream_credit.valid := false;
    for s: stream_t do
      sender_credit[s] := REGION;
      write_pointer[s] := 0;
      read_pointer[s] := 0;
      credit_pointer[s] := 0;
      occupancy[s] := 0;
      unread[s] := 0;
      for i: slot_t do
        held[s][i] := false;
      end;
    end;
    queue_credit := QUEUE_DEPTH;
    pick_favor := 0;
    retire_count := 0;
    queue_count := 0;
    retire_crossbar := false;
    retire_port := false;
    for o: output_t do
      favor_ours[o] := true;
      granted[o].valid := false;
      output_register[o].valid := false;
      for i: stage_t do
        credit_pipe[o][i].valid := false;
      end;
    end;
    for k: branch_t do
      branch_credit[k] := DOWN_REGION;
      receiver_count[k] := 0;
      receiver_expect[k] := 0;
    end;
    stalled := stall;
    head_wait := 0;
  end;
end;

-- ownership
invariant "a slot is held exactly while its flit is uncredited"
  forall s: stream_t do slots_held(s) = occupancy[s] end;

invariant "upstream credits are conserved"
  forall s: stream_t do
    sender_credit[s] + bit(inbound.valid & inbound.stream = s) + occupancy[s]
    + bit(upstream_credit.valid & upstream_credit.stream = s) = REGION
  end;

invariant "downstream credits are conserved"
  forall k: branch_t do branch_credit[k] + credits_out(k) = DOWN_REGION end;

invariant "holding queue credits are conserved"
  queue_credit + bit(pick.valid) + bit(read.valid) + bit(partition_out.valid) + queue_count
  + bit(retire_crossbar) + bit(retire_port) = QUEUE_DEPTH
  & retire_count = QUEUE_DEPTH - queue_credit;

invariant "occupancy counts unread and picked flits"
  forall s: stream_t do occupancy[s] = unread[s] + picked(s) end;

-- data and order
invariant "an empty router delivered every flit on every branch"
  !empty_router() | forall k: branch_t do receiver_expect[k] = 0 end;

-- deadlock and independence of streams
liveness "stream B always drains"
  unread[1] = 0 & occupancy[1] = 0;

liveness "the router drains unless a receiver stalls"
  stalled | empty_router();
