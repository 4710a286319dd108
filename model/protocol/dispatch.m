-- Cluster dispatch and order, message level

const
  QUEUES : 3;
  CAPACITY : 2;
  MAX_BEATS : 1;
  QUEUE_RECORD_DEPTH : QUEUES * CAPACITY;
  MAX_STALLED : 1;
  -- Set true for the lending rule as first written, which lends an engine
  -- while its queue's re-enable is pending.
  LEND_WHILE_PENDING : false;

type
  queue_t : 0 .. QUEUES - 1;
  engine_t : 0 .. QUEUES - 1;
  engine_or_none_t : 0 .. QUEUES;
  beats_t : 1 .. MAX_BEATS;
  beat_count_t : 0 .. 2;
  seq_t : 0 .. QUEUE_RECORD_DEPTH - 1;
  inflight_t : 0 .. QUEUE_RECORD_DEPTH;
  engine_slot_t : 0 .. CAPACITY - 1;
  engine_count_t : 0 .. CAPACITY;
  queue_slot_t : 0 .. QUEUE_RECORD_DEPTH - 1;

  ingress_state_t : enum { IDLE, WAITING, SENDING };

  ingress_t : record
    state : ingress_state_t;
    beats : beats_t;
    engine : engine_t;
  end;

  -- A sequence number counts from the message that the port sends next, so
  -- that equal states are stored once.
  message_t : record
    queue : queue_t;
    seq : seq_t;
    beats : beats_t;
    received : beat_count_t;
    sent : beat_count_t;
  end;

  engine_data_t : record
    length : engine_count_t;
    message : array [engine_slot_t] of message_t;
  end;

  engine_record_t : record
    length : engine_count_t;
    entry : array [engine_slot_t] of queue_t;
  end;

  queue_record_t : record
    length : inflight_t;
    entry : array [queue_slot_t] of engine_t;
  end;

  port_t : record
    stalled : boolean;
    busy : boolean;
    sent : beat_count_t;
  end;

var
  queue_enable : array [queue_t] of boolean;
  enable_in_effect : array [queue_t] of boolean;
  ingress : array [queue_t] of ingress_t;

  count : array [engine_t] of engine_count_t;
  owner : array [engine_t] of queue_t;
  round_robin : array [engine_t] of queue_t;
  queue_record : array [queue_t] of queue_record_t;
  engine_record : array [engine_t] of engine_record_t;

  engine : array [engine_t] of engine_data_t;
  port : array [queue_t] of port_t;

  inflight : array [queue_t] of inflight_t;
  stalled_ports : 0 .. MAX_STALLED;
  loaned_while_pending : array [engine_t] of boolean;

-- Dispatch rules

function lendable(e : engine_t) : boolean;
begin
  if enable_in_effect[e] then
    return false;
  end;
  return LEND_WHILE_PENDING | !queue_enable[e];
end;

function target(q : queue_t) : engine_or_none_t;
begin
  if count[q] < CAPACITY then
    return q;
  end;
  for e : engine_t do
    if e != q & lendable(e) then
      if count[e] = 0 | (owner[e] = q & count[e] < CAPACITY) then
        return e;
      end;
    end;
  end;
  return QUEUES;
end;

function holds_other_queue(e : engine_t) : boolean;
begin
  return count[e] > 0 & owner[e] != e;
end;

procedure assign(q : queue_t; e : engine_t);
begin
  if queue_record[q].length = QUEUE_RECORD_DEPTH then
    error "queue record overflow";
  end;
  if engine_record[e].length = CAPACITY | engine[e].length = CAPACITY then
    error "engine record overflow";
  end;
  if engine[e].length > 0 & engine[e].message[engine[e].length - 1].queue != q then
    error "engine takes a second queue's message";
  end;

  queue_record[q].entry[queue_record[q].length] := e;
  queue_record[q].length := queue_record[q].length + 1;
  engine_record[e].entry[engine_record[e].length] := q;
  engine_record[e].length := engine_record[e].length + 1;
  count[e] := count[e] + 1;
  owner[e] := q;

  if e != q & queue_enable[e] & !enable_in_effect[e] then
    loaned_while_pending[e] := true;
  end;

  -- Carry the first beat with the assignment
  alias m : engine[e].message[engine[e].length] do
    m.queue := q;
    m.seq := inflight[q];
    m.beats := ingress[q].beats;
    m.received := 1;
    m.sent := 0;
  end;
  engine[e].length := engine[e].length + 1;
  inflight[q] := inflight[q] + 1;

  if ingress[q].beats = 1 then
    ingress[q].state := IDLE;
    undefine ingress[q].beats;
  else
    ingress[q].state := SENDING;
    ingress[q].engine := e;
  end;
end;

startstate "reset"
begin
  for q : queue_t do
    queue_enable[q] := true;
    enable_in_effect[q] := true;
    ingress[q].state := IDLE;
    undefine ingress[q].beats;
    undefine ingress[q].engine;
    port[q].stalled := false;
    port[q].busy := false;
    undefine port[q].sent;
    inflight[q] := 0;
    queue_record[q].length := 0;
    undefine queue_record[q].entry;
  end;
  for e : engine_t do
    count[e] := 0;
    undefine owner[e];
    round_robin[e] := 0;
    engine_record[e].length := 0;
    undefine engine_record[e].entry;
    engine[e].length := 0;
    undefine engine[e].message;
    loaned_while_pending[e] := false;
  end;
  stalled_ports := 0;
end;

-- Software and the enable

ruleset q : queue_t do
  rule "write QUEUE_EN to 0"
    queue_enable[q] & enable_in_effect[q]
  ==>
  begin
    queue_enable[q] := false;
  end;

  -- A write of 0 while the re-enable is pending is left out, so that the
  -- re-enable can only end by taking effect.
  rule "write QUEUE_EN to 1"
    !queue_enable[q]
  ==>
  begin
    queue_enable[q] := true;
  end;

  rule "disable takes effect"
    !queue_enable[q] & enable_in_effect[q] & ingress[q].state = IDLE
  ==>
  begin
    enable_in_effect[q] := false;
  end;

  rule "enable takes effect"
    queue_enable[q] & !enable_in_effect[q] & !holds_other_queue(q)
  ==>
  begin
    enable_in_effect[q] := true;
    loaned_while_pending[q] := false;
  end;
endruleset;

-- Ingress

ruleset q : queue_t; n : beats_t do
  rule "first beat arrives"
    ingress[q].state = IDLE & enable_in_effect[q]
  ==>
  begin
    ingress[q].state := WAITING;
    ingress[q].beats := n;
  end;
endruleset;

ruleset q : queue_t do
  rule "last beat to engine"
    ingress[q].state = SENDING
  ==>
  var e : engine_t;
  begin
    e := ingress[q].engine;
    if engine[e].length = 0 then
      error "continuation beat for an empty engine";
    end;
    alias m : engine[e].message[engine[e].length - 1] do
      if m.queue != q | m.received != 1 | m.beats != 2 then
        error "continuation beat for another message";
      end;
      m.received := 2;
    end;
    ingress[q].state := IDLE;
    undefine ingress[q].beats;
    undefine ingress[q].engine;
  end;
endruleset;

-- Dispatch, every waiting queue in the same cycle

rule "dispatch"
  exists q : queue_t do
    ingress[q].state = WAITING & enable_in_effect[q] & target(q) != QUEUES
  end
==>
var
  request : array [queue_t] of engine_or_none_t;
  granted : boolean;
  r : queue_t;
begin
  for q : queue_t do
    if ingress[q].state = WAITING & enable_in_effect[q] then
      request[q] := target(q);
    else
      request[q] := QUEUES;
    end;
  end;

  for e : engine_t do
    granted := false;
    r := round_robin[e];
    for i : queue_t do
      if !granted & request[r] = e then
        granted := true;
        assign(r, e);
        if e != r then
          round_robin[e] := (r + 1) % QUEUES;
        end;
      end;
      r := (r + 1) % QUEUES;
    end;
  end;
end;

-- Egress

function head_engine(q : queue_t) : engine_t;
begin
  return queue_record[q].entry[0];
end;

function port_can_send(q : queue_t) : boolean;
var e : engine_t;
begin
  if port[q].stalled | queue_record[q].length = 0 then
    return false;
  end;
  e := head_engine(q);
  if engine_record[e].length = 0 | engine_record[e].entry[0] != q then
    return false;
  end;
  return engine[e].length > 0 & engine[e].message[0].sent < engine[e].message[0].received;
end;

procedure deliver(q : queue_t; e : engine_t);
begin
  alias m : engine[e].message[0] do
    if m.queue != q then
      error "egress port takes another queue's message";
    end;
    if m.seq != 0 then
      error "egress port takes a message out of order";
    end;
    if m.sent = 0 & port[q].busy then
      error "first beat inside a message";
    end;
    if m.sent > 0 & (!port[q].busy | port[q].sent != m.sent) then
      error "continuation beat without its message";
    end;
    m.sent := m.sent + 1;
  end;
end;

procedure retire(q : queue_t; e : engine_t);
begin
  -- Pop both records
  for i : queue_slot_t do
    if i + 1 < queue_record[q].length then
      queue_record[q].entry[i] := queue_record[q].entry[i + 1];
    end;
  end;
  queue_record[q].length := queue_record[q].length - 1;
  undefine queue_record[q].entry[queue_record[q].length];
  for i : engine_slot_t do
    if i + 1 < engine_record[e].length then
      engine_record[e].entry[i] := engine_record[e].entry[i + 1];
    end;
    if i + 1 < engine[e].length then
      engine[e].message[i] := engine[e].message[i + 1];
    end;
  end;
  engine_record[e].length := engine_record[e].length - 1;
  undefine engine_record[e].entry[engine_record[e].length];
  engine[e].length := engine[e].length - 1;
  undefine engine[e].message[engine[e].length];
  count[e] := count[e] - 1;
  if count[e] = 0 then
    undefine owner[e];
  end;

  -- Renumber the queue's messages from the next one out
  inflight[q] := inflight[q] - 1;
  for f : engine_t do
    for i : engine_slot_t do
      if i < engine[f].length then
        if engine[f].message[i].queue = q then
          engine[f].message[i].seq := engine[f].message[i].seq - 1;
        end;
      end;
    end;
  end;
end;

ruleset q : queue_t do
  rule "egress port sends a beat"
    port_can_send(q)
  ==>
  var e : engine_t;
  begin
    e := head_engine(q);
    deliver(q, e);
    if engine[e].message[0].sent < engine[e].message[0].beats then
      port[q].busy := true;
      port[q].sent := engine[e].message[0].sent;
    else
      port[q].busy := false;
      undefine port[q].sent;
      retire(q, e);
    end;
  end;

  rule "egress port stalls for good"
    !port[q].stalled & stalled_ports < MAX_STALLED
  ==>
  begin
    port[q].stalled := true;
    stalled_ports := stalled_ports + 1;
  end;
endruleset;

-- Ownership

ruleset e : engine_t do
  invariant "engine holds one queue's messages"
    forall i : engine_slot_t do
      i < engine[e].length -> engine[e].message[i].queue = engine[e].message[0].queue
    end;

  invariant "enabled queue's engine is not lent"
    enable_in_effect[e] ->
      forall i : engine_slot_t do
        i < engine[e].length -> engine[e].message[i].queue = e
      end;

  invariant "engine record matches the engine's messages"
    engine_record[e].length = engine[e].length & count[e] = engine[e].length &
    forall i : engine_slot_t do
      i < engine[e].length -> engine_record[e].entry[i] = engine[e].message[i].queue
    end;

  invariant "owner names the engine's queue"
    count[e] > 0 -> owner[e] = engine[e].message[0].queue;

  invariant "no loan while the re-enable is pending"
    !loaned_while_pending[e];
endruleset;

-- Order and progress

ruleset q : queue_t do
  invariant "queue record matches the queue's messages"
    queue_record[q].length = inflight[q] &
    forall i : queue_slot_t do
      i < queue_record[q].length ->
        exists j : engine_slot_t do
          j < engine[queue_record[q].entry[i]].length &
          engine[queue_record[q].entry[i]].message[j].queue = q &
          engine[queue_record[q].entry[i]].message[j].seq = i
        end
    end;

  invariant "oldest message heads both records"
    inflight[q] > 0 ->
      engine_record[queue_record[q].entry[0]].entry[0] = q &
      engine[queue_record[q].entry[0]].message[0].seq = 0;

  invariant "disabled queue has nothing waiting"
    !enable_in_effect[q] -> ingress[q].state = IDLE;

  liveness "every message of a live port leaves"
    port[q].stalled | inflight[q] = 0;

  liveness "waiting first beat of a live port is dispatched"
    port[q].stalled | ingress[q].state != WAITING;

  liveness "re-enable takes effect"
    !queue_enable[q] | enable_in_effect[q] | (count[q] > 0 & port[owner[q]].stalled);
endruleset;
