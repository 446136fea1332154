-- stream 0 (A) forks to outputs 0 and 1, stream 1 (B) goes to output 1
-- branch 0 = A on output 0, branch 1 = A on output 1, branch 2 = B on output 1

const
  REGION: 2;
  DOWN_REGION: 2;
  QUEUE_DEPTH: 2;
  AGES: REGION + DOWN_REGION + 1;

type
  stream_t: 0..1;
  output_t: 0..1;
  branch_t: 0..2;
  age_t: 0..AGES;
  slot_t: 0..REGION-1;
  region_count_t: 0..REGION;
  down_index_t: 0..DOWN_REGION-1;
  down_count_t: 0..DOWN_REGION;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  mask_t: array [output_t] of boolean;

  entry_t: record
    stream: stream_t;
    age: age_t;
    mask: mask_t;
  end;

  entry_fifo_t: record
    data: array [queue_index_t] of entry_t;
    count: queue_count_t;
  end;

  stream_fifo_t: record
    data: array [queue_index_t] of stream_t;
    count: queue_count_t;
  end;

  up_link_t: record
    data: array [slot_t] of age_t;
    count: region_count_t;
  end;

  down_link_t: record
    data: array [down_index_t] of age_t;
    count: down_count_t;
  end;

var
  -- upstream sender
  sender_enable: array [stream_t] of boolean;
  sender_table: array [stream_t] of boolean;
  sender_credit: array [stream_t] of region_count_t;

  -- upstream link, flits one way and credits back
  up_link: array [stream_t] of up_link_t;
  up_credits: array [stream_t] of region_count_t;

  -- input of this router
  enable: array [stream_t] of boolean;
  flush: array [stream_t] of boolean;
  slot: array [stream_t] of array [slot_t] of age_t;
  write_pointer: array [stream_t] of slot_t;
  read_pointer: array [stream_t] of slot_t;
  credit_pointer: array [stream_t] of slot_t;
  occupancy: array [stream_t] of region_count_t;
  unread: array [stream_t] of region_count_t;
  branch_credit: array [branch_t] of down_count_t;
  queue_credit: queue_count_t;
  retire_fifo: stream_fifo_t;

  -- crossbar holding queue, retires back
  queue: entry_fifo_t;
  retires: queue_count_t;

  -- downstream links and receivers
  down_link: array [branch_t] of down_link_t;
  down_credits: array [branch_t] of down_count_t;
  receiver_enable: array [branch_t] of boolean;
  receiver_expect: array [branch_t] of age_t;

  -- ghost state of the checks
  upstream_synced: array [stream_t] of boolean;
  downstream_synced: array [branch_t] of boolean;
  discarded: array [stream_t] of boolean;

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

function mask_empty(m: mask_t): boolean;
begin
  return forall o: output_t do !m[o] end;
end;

-- credits of branch k held by picked flits still inside the router
function held_credits(k: branch_t): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue.count then
      if queue.data[i].stream = branch_stream(k) & queue.data[i].mask[branch_output(k)] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function stream_in_router(s: stream_t): 0..6;
var
  n: 0..6;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue.count then
      if queue.data[i].stream = s then
        n := n + 1;
      end;
    end;
    if i < retire_fifo.count then
      if retire_fifo.data[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function picked(s: stream_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for i: queue_index_t do
    if i < retire_fifo.count then
      if retire_fifo.data[i] = s then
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
    if !isundefined(slot[s][i]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(s: stream_t): boolean;
begin
  if unread[s] = 0 | queue_credit = 0 then
    return false;
  end;
  if !enable[s] & flush[s] then
    return true;
  end;
  return forall o: output_t do !forks(s, o) | branch_credit[branch_of(s, o)] > 0 end;
end;

function quiet(s: stream_t): boolean;
begin
  return up_link[s].count = 0 & up_credits[s] = 0 & occupancy[s] = 0
       & forall k: branch_t do branch_stream(k) != s | (down_link[k].count = 0 & down_credits[k] = 0) end;
end;

procedure push_entry(var f: entry_fifo_t; e: entry_t);
begin
  assert f.count < QUEUE_DEPTH "entry fifo overflow";
  f.data[f.count] := e;
  f.count := f.count + 1;
end;

procedure pop_entry(var f: entry_fifo_t);
begin
  for i: queue_index_t do
    if i + 1 < f.count then
      f.data[i] := f.data[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.data[f.count];
end;

-- ages count the flits of a stream sent since, so a receiver expects the oldest one it has not seen
procedure age_stream(s: stream_t);
begin
  for i: slot_t do
    if i < up_link[s].count then
      up_link[s].data[i] := up_link[s].data[i] + 1;
    end;
    if !isundefined(slot[s][i]) then
      slot[s][i] := slot[s][i] + 1;
    end;
  end;
  for i: queue_index_t do
    if i < queue.count then
      if queue.data[i].stream = s then
        queue.data[i].age := queue.data[i].age + 1;
      end;
    end;
  end;
  for k: branch_t do
    if branch_stream(k) = s then
      for i: down_index_t do
        if i < down_link[k].count then
          down_link[k].data[i] := down_link[k].data[i] + 1;
        end;
      end;
      if !isundefined(receiver_expect[k]) then
        receiver_expect[k] := receiver_expect[k] + 1;
      end;
    end;
  end;
end;

-- sender
ruleset s: stream_t do
  rule "sender sends a flit"
    sender_enable[s] & sender_credit[s] > 0
  ==>
  begin
    assert up_link[s].count < REGION "upstream link holds more flits than the region";
    age_stream(s);
    up_link[s].data[up_link[s].count] := 1;
    up_link[s].count := up_link[s].count + 1;
    sender_credit[s] := sender_credit[s] - 1;
  end;

  rule "upstream credit arrives"
    up_credits[s] > 0
  ==>
  begin
    up_credits[s] := up_credits[s] - 1;
    if sender_table[s] then
      assert sender_credit[s] < REGION "sender receives a credit it never gave";
      sender_credit[s] := sender_credit[s] + 1;
    end;
  end;

  -- ingress accept or drop
  rule "flit arrives at the input"
    up_link[s].count > 0
  ==>
  var
    value: age_t;
  begin
    value := up_link[s].data[0];
    for i: slot_t do
      if i + 1 < up_link[s].count then
        up_link[s].data[i] := up_link[s].data[i + 1];
      end;
    end;
    up_link[s].count := up_link[s].count - 1;
    undefine up_link[s].data[up_link[s].count];
    if enable[s] then
      assert occupancy[s] < REGION "flit arrives for a full region";
      assert isundefined(slot[s][write_pointer[s]]) "buffer slot already holds a flit";
      slot[s][write_pointer[s]] := value;
      write_pointer[s] := (write_pointer[s] + 1) % REGION;
      occupancy[s] := occupancy[s] + 1;
      unread[s] := unread[s] + 1;
    end;
  end;

  -- read scheduler pick
  rule "pick"
    eligible(s)
  ==>
  var
    e: entry_t;
  begin
    e.stream := s;
    e.age := slot[s][read_pointer[s]];
    if !enable[s] & flush[s] then
      for o: output_t do
        e.mask[o] := false;
      end;
      discarded[s] := true;
    else
      for o: output_t do
        e.mask[o] := forks(s, o);
        if forks(s, o) then
          branch_credit[branch_of(s, o)] := branch_credit[branch_of(s, o)] - 1;
        end;
      end;
    end;
    assert queue.count < QUEUE_DEPTH "holding queue overflows";
    push_entry(queue, e);
    read_pointer[s] := (read_pointer[s] + 1) % REGION;
    unread[s] := unread[s] - 1;
    queue_credit := queue_credit - 1;
    assert retire_fifo.count < QUEUE_DEPTH "retire fifo overflow";
    retire_fifo.data[retire_fifo.count] := s;
    retire_fifo.count := retire_fifo.count + 1;
  end;
end;

-- allocation, any subset of the head's branches over successive grants
ruleset o: output_t do
  rule "grant"
    queue.count > 0 & queue.data[0].mask[o]
  ==>
  var
    k: branch_t;
  begin
    k := branch_of(queue.data[0].stream, o);
    assert forks(queue.data[0].stream, o) "grant outside the fork";
    assert down_link[k].count < DOWN_REGION "downstream link holds more flits than the region";
    down_link[k].data[down_link[k].count] := queue.data[0].age;
    down_link[k].count := down_link[k].count + 1;
    queue.data[0].mask[o] := false;
    if mask_empty(queue.data[0].mask) then
      pop_entry(queue);
      retires := retires + 1;
    end;
  end;
end;

rule "flushed head retires without a grant"
  queue.count > 0 & mask_empty(queue.data[0].mask)
==>
begin
  pop_entry(queue);
  retires := retires + 1;
end;

rule "retire reaches the port"
  retires > 0
==>
var
  s: stream_t;
begin
  retires := retires - 1;
  assert retire_fifo.count > 0 "retire without a picked flit";
  s := retire_fifo.data[0];
  for i: queue_index_t do
    if i + 1 < retire_fifo.count then
      retire_fifo.data[i] := retire_fifo.data[i + 1];
    end;
  end;
  retire_fifo.count := retire_fifo.count - 1;
  undefine retire_fifo.data[retire_fifo.count];
  assert occupancy[s] > 0 "retire for an empty stream";
  undefine slot[s][credit_pointer[s]];
  credit_pointer[s] := (credit_pointer[s] + 1) % REGION;
  occupancy[s] := occupancy[s] - 1;
  queue_credit := queue_credit + 1;
  assert up_credits[s] < REGION "more upstream credits than the region";
  up_credits[s] := up_credits[s] + 1;
end;

-- downstream receivers
ruleset k: branch_t do
  rule "flit arrives downstream"
    down_link[k].count > 0
  ==>
  var
    value: age_t;
  begin
    value := down_link[k].data[0];
    for i: down_index_t do
      if i + 1 < down_link[k].count then
        down_link[k].data[i] := down_link[k].data[i + 1];
      end;
    end;
    down_link[k].count := down_link[k].count - 1;
    undefine down_link[k].data[down_link[k].count];
    if receiver_enable[k] then
      assert value = receiver_expect[k] "flit delivered out of order or altered";
      receiver_expect[k] := receiver_expect[k] - 1;
      assert down_credits[k] < DOWN_REGION "flit arrives for a full downstream region";
      down_credits[k] := down_credits[k] + 1;
    end;
  end;

  -- matched whether the stream is enabled or not
  rule "downstream credit arrives"
    down_credits[k] > 0
  ==>
  begin
    down_credits[k] := down_credits[k] - 1;
    assert branch_credit[k] < DOWN_REGION "branch counter receives a credit it never gave";
    branch_credit[k] := branch_credit[k] + 1;
  end;
end;

-- software and the reset of the neighbour on output 0, for stream A only
rule "disable A at the sender and here"
  enable[0]
==>
begin
  sender_enable[0] := false;
  enable[0] := false;
  upstream_synced[0] := false;
end;

rule "flush A while disabled"
  !enable[0] & !flush[0]
==>
begin
  flush[0] := true;
end;

-- end of recovery: counters rewritten, tables restored, enabled
rule "rewrite counters of A and enable"
  !enable[0] & occupancy[0] = 0 & up_link[0].count = 0 & up_credits[0] = 0
  & forall k: branch_t do
      branch_stream(k) != 0
      | (downstream_synced[k] & branch_credit[k] = DOWN_REGION)
      | (!downstream_synced[k] & down_link[k].count = 0 & down_credits[k] = 0)
    end
==>
begin
  sender_table[0] := true;
  sender_credit[0] := REGION;
  for k: branch_t do
    if branch_stream(k) = 0 then
      branch_credit[k] := DOWN_REGION;
      receiver_enable[k] := true;
      receiver_expect[k] := 0;
      downstream_synced[k] := true;
    end;
  end;
  flush[0] := false;
  enable[0] := true;
  sender_enable[0] := true;
  upstream_synced[0] := true;
  discarded[0] := false;
end;

-- credits of flits held in the receiver are lost, those on the wire arrive
ruleset lost: down_count_t do
  rule "core reset of the receiver on output 0"
    lost <= down_credits[0]
  ==>
  begin
    down_credits[0] := down_credits[0] - lost;
    receiver_enable[0] := false;
    undefine receiver_expect[0];
    downstream_synced[0] := false;
  end;
end;

startstate
begin
  undefine up_link;
  undefine slot;
  undefine queue;
  undefine retire_fifo;
  undefine down_link;
  for s: stream_t do
    sender_enable[s] := true;
    sender_table[s] := true;
    sender_credit[s] := REGION;
    up_link[s].count := 0;
    up_credits[s] := 0;
    enable[s] := true;
    flush[s] := false;
    write_pointer[s] := 0;
    read_pointer[s] := 0;
    credit_pointer[s] := 0;
    occupancy[s] := 0;
    unread[s] := 0;
    upstream_synced[s] := true;
    discarded[s] := false;
  end;
  queue_credit := QUEUE_DEPTH;
  retire_fifo.count := 0;
  queue.count := 0;
  retires := 0;
  for k: branch_t do
    branch_credit[k] := DOWN_REGION;
    down_link[k].count := 0;
    down_credits[k] := 0;
    receiver_enable[k] := true;
    receiver_expect[k] := 0;
    downstream_synced[k] := true;
  end;
end;

-- ownership
invariant "a slot is held exactly while its flit is uncredited"
  forall s: stream_t do slots_held(s) = occupancy[s] end;

invariant "upstream credits never exceed the region"
  forall s: stream_t do
    sender_credit[s] + up_link[s].count + occupancy[s] + up_credits[s] <= REGION
  end;

invariant "upstream credits are conserved"
  forall s: stream_t do
    !upstream_synced[s] | sender_credit[s] + up_link[s].count + occupancy[s] + up_credits[s] = REGION
  end;

invariant "downstream credits never exceed the region"
  forall k: branch_t do
    branch_credit[k] + held_credits(k) + down_link[k].count + down_credits[k] <= DOWN_REGION
  end;

invariant "downstream credits are conserved"
  forall k: branch_t do
    !downstream_synced[k]
    | branch_credit[k] + held_credits(k) + down_link[k].count + down_credits[k] = DOWN_REGION
  end;

invariant "holding queue credits are conserved"
  queue_credit + queue.count + retires = QUEUE_DEPTH
  & retire_fifo.count = QUEUE_DEPTH - queue_credit;

invariant "occupancy counts unread and picked flits"
  forall s: stream_t do occupancy[s] = unread[s] + picked(s) end;

invariant "an empty stream has nothing in the router"
  forall s: stream_t do occupancy[s] != 0 | (unread[s] = 0 & stream_in_router(s) = 0) end;

-- data and order: every flit reached every branch once
invariant "a quiet stream was delivered on every branch"
  forall s: stream_t do
    !(quiet(s) & upstream_synced[s] & !discarded[s])
    | forall k: branch_t do
        branch_stream(k) != s | !downstream_synced[k] | receiver_expect[k] = 0
      end
  end;

-- deadlock: every other rule but sending and disabling moves a flit or credit forward
invariant "a waiting flit can always move"
  forall s: stream_t do
    unread[s] = 0 | eligible(s) | queue.count > 0 | retires > 0
    | (exists k: branch_t do branch_stream(k) = s & (down_link[k].count > 0 | down_credits[k] > 0) end)
    | (s = 0 & !enable[0] & !flush[0])
    | (s = 0 & enable[0] & exists k: branch_t do branch_stream(k) = 0 & !downstream_synced[k] end)
  end;
