-- Cluster dispatch and order, cycle by cycle

const
  QUEUES : 2;
  CAPACITY : 2;
  QUEUE_RECORD_DEPTH : QUEUES * CAPACITY;
  -- Messages a queue can have between its ingress and egress pins
  INFLIGHT_LIMIT : QUEUE_RECORD_DEPTH + 2;
  ENGINE_DEPTH : 1;
  MAX_STALLED : 1;
  OFFER_CODES : 9;   -- 3 ^ QUEUES
  READY_CODES : 4;   -- 2 ^ QUEUES
  -- Set true for the lending rule as first written, which lends an engine
  -- while its queue's re-enable is pending.
  LEND_WHILE_PENDING : false;

type
  queue_t : 0 .. QUEUES - 1;
  engine_t : 0 .. QUEUES - 1;
  engine_or_none_t : 0 .. QUEUES;
  seq_t : 0 .. INFLIGHT_LIMIT - 1;
  inflight_t : 0 .. INFLIGHT_LIMIT;
  skid_slot_t : 0 .. 1;
  skid_length_t : 0 .. 2;
  engine_slot_t : 0 .. ENGINE_DEPTH - 1;
  engine_length_t : 0 .. ENGINE_DEPTH;
  record_slot_t : 0 .. CAPACITY - 1;
  engine_count_t : 0 .. CAPACITY;
  queue_slot_t : 0 .. QUEUE_RECORD_DEPTH - 1;
  queue_length_t : 0 .. QUEUE_RECORD_DEPTH;

  beat_t : record
    queue : queue_t;
    seq : seq_t;
    first : boolean;
    last : boolean;
  end;

  register_t : record
    valid : boolean;
    beat : beat_t;
  end;

  skid_t : record
    length : skid_length_t;
    beat : array [skid_slot_t] of beat_t;
  end;

  egress_t : record
    valid : boolean;
    beat : beat_t;
    engine : engine_t;
  end;

  engine_record_t : record
    length : engine_count_t;
    entry : array [record_slot_t] of queue_t;
  end;

  engine_fifo_t : record
    length : engine_length_t;
    beat : array [engine_slot_t] of beat_t;
  end;

  queue_record_t : record
    length : queue_length_t;
    entry : array [queue_slot_t] of engine_t;
  end;

var
  -- Control and status
  queue_enable : array [queue_t] of boolean;
  enable_in_effect : array [queue_t] of boolean;

  -- E1 and dispatch
  ing_ready : array [queue_t] of boolean;
  ingress : array [queue_t] of skid_t;
  in_message : array [queue_t] of boolean;
  current : array [queue_t] of engine_t;

  -- Dispatch tables
  count : array [engine_t] of engine_count_t;
  owner : array [engine_t] of queue_t;
  round_robin : array [engine_t] of queue_t;
  queue_record : array [queue_t] of queue_record_t;
  engine_record : array [engine_t] of engine_record_t;

  -- Assignments and releases, a cycle late
  assignment : array [engine_t] of boolean;
  assignment_queue : array [engine_t] of queue_t;
  released : array [engine_t] of boolean;

  -- E2 and the engines
  steering : array [engine_t] of register_t;
  in_ready : array [engine_t] of boolean;
  engine : array [engine_t] of engine_fifo_t;
  engine_open : array [engine_t] of boolean;
  engine_queue : array [engine_t] of queue_t;

  -- Receive and egress registers
  out_ready : array [engine_t] of boolean;
  receive : array [engine_t] of skid_t;
  egress : array [queue_t] of egress_t;

  -- Outside sender and receiver
  source_open : array [queue_t] of boolean;
  port_open : array [queue_t] of boolean;
  stalled : array [queue_t] of boolean;
  stalled_ports : 0 .. MAX_STALLED;
  inflight : array [queue_t] of inflight_t;
  retired : array [queue_t] of boolean;

-- Input decoding

function offer_of(code : 0 .. OFFER_CODES - 1; q : queue_t) : 0 .. 2;
var c : 0 .. OFFER_CODES - 1;
begin
  c := code;
  for i : queue_t do
    if i < q then
      c := c / 3;
    end;
  end;
  return c % 3;
end;

function bit_of(code : 0 .. READY_CODES - 1; i : queue_t) : boolean;
var c : 0 .. READY_CODES - 1;
begin
  c := code;
  for j : queue_t do
    if j < i then
      c := c / 2;
    end;
  end;
  return c % 2 = 1;
end;

-- Dispatch rules

function lendable(e : engine_t) : boolean;
begin
  if enable_in_effect[e] | ingress[e].length > 0 | in_message[e] then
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

-- Queue helpers

procedure push(var s : skid_t; b : beat_t);
begin
  if s.length = 2 then
    error "skid buffer overflow";
  end;
  s.beat[s.length] := b;
  s.length := s.length + 1;
end;

procedure pop(var s : skid_t);
begin
  if s.length = 2 then
    s.beat[0] := s.beat[1];
  end;
  s.length := s.length - 1;
  undefine s.beat[s.length];
end;

procedure pop_records(q : queue_t; e : engine_t);
begin
  for i : queue_slot_t do
    if i + 1 < queue_record[q].length then
      queue_record[q].entry[i] := queue_record[q].entry[i + 1];
    end;
  end;
  queue_record[q].length := queue_record[q].length - 1;
  undefine queue_record[q].entry[queue_record[q].length];

  for i : record_slot_t do
    if i + 1 < engine_record[e].length then
      engine_record[e].entry[i] := engine_record[e].entry[i + 1];
    end;
  end;
  engine_record[e].length := engine_record[e].length - 1;
  undefine engine_record[e].entry[engine_record[e].length];
end;

procedure push_records(q : queue_t; e : engine_t);
begin
  if queue_record[q].length = QUEUE_RECORD_DEPTH then
    error "queue record overflow";
  end;
  if engine_record[e].length = CAPACITY then
    error "engine record overflow";
  end;
  queue_record[q].entry[queue_record[q].length] := e;
  queue_record[q].length := queue_record[q].length + 1;
  engine_record[e].entry[engine_record[e].length] := q;
  engine_record[e].length := engine_record[e].length + 1;
end;

procedure engine_push(e : engine_t; b : beat_t);
begin
  if engine[e].length = ENGINE_DEPTH then
    error "engine input overflow";
  end;
  engine[e].beat[engine[e].length] := b;
  engine[e].length := engine[e].length + 1;
end;

procedure engine_pop(e : engine_t);
begin
  for i : engine_slot_t do
    if i + 1 < engine[e].length then
      engine[e].beat[i] := engine[e].beat[i + 1];
    end;
  end;
  engine[e].length := engine[e].length - 1;
  undefine engine[e].beat[engine[e].length];
end;

procedure renumber(var s : skid_t; q : queue_t);
begin
  for i : skid_slot_t do
    if i < s.length then
      if s.beat[i].queue = q then
        s.beat[i].seq := s.beat[i].seq - 1;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for q : queue_t do
    queue_enable[q] := true;
    enable_in_effect[q] := true;
    ing_ready[q] := true;
    ingress[q].length := 0;
    undefine ingress[q].beat;
    in_message[q] := false;
    undefine current[q];
    queue_record[q].length := 0;
    undefine queue_record[q].entry;
    egress[q].valid := false;
    undefine egress[q].beat;
    undefine egress[q].engine;
    source_open[q] := false;
    port_open[q] := false;
    stalled[q] := false;
    inflight[q] := 0;
    retired[q] := false;
  end;
  for e : engine_t do
    count[e] := 0;
    undefine owner[e];
    round_robin[e] := 0;
    assignment[e] := false;
    undefine assignment_queue[e];
    released[e] := false;
    engine_record[e].length := 0;
    undefine engine_record[e].entry;
    steering[e].valid := false;
    undefine steering[e].beat;
    in_ready[e] := true;
    engine[e].length := 0;
    undefine engine[e].beat;
    engine_open[e] := false;
    undefine engine_queue[e];
    out_ready[e] := true;
    receive[e].length := 0;
    undefine receive[e].beat;
  end;
  stalled_ports := 0;
end;

-- Software and the stalled port

-- A CTRL write lands at a clock edge and is seen from the next cycle on, so
-- it is a step of its own between two clock steps.
ruleset q : queue_t do
  rule "write QUEUE_EN to 0"
    queue_enable[q] & enable_in_effect[q]
  ==>
  begin
    queue_enable[q] := false;
  end;

  rule "write QUEUE_EN to 1"
    !queue_enable[q]
  ==>
  begin
    queue_enable[q] := true;
  end;

  rule "egress port stalls for good"
    !stalled[q] & stalled_ports < MAX_STALLED
  ==>
  begin
    stalled[q] := true;
    stalled_ports := stalled_ports + 1;
  end;
endruleset;

-- One clock cycle

ruleset offer_code : 0 .. OFFER_CODES - 1; ready_code : 0 .. READY_CODES - 1;
        go_code : 0 .. READY_CODES - 1 do
  -- Inputs that cannot matter this cycle are held at 0, so that each next
  -- state is computed once.
  rule "clock"
    forall q : queue_t do
      (offer_of(offer_code, q) = 0 | ing_ready[q]) &
      (offer_of(offer_code, q) != 2 | !source_open[q]) &
      (!bit_of(ready_code, q) | (egress[q].valid & !stalled[q])) &
      (!bit_of(go_code, q) | (engine[q].length > 0 & out_ready[q]))
    end
  ==>
  var
    deliver : array [queue_t] of boolean;
    steer : array [queue_t] of boolean;
    steer_engine : array [queue_t] of engine_t;
    to_receive : array [engine_t] of boolean;
    to_engine : array [engine_t] of boolean;
    request : array [queue_t] of engine_or_none_t;
    move : array [queue_t] of boolean;
    destination : array [queue_t] of engine_t;
    taken : array [engine_t] of boolean;
    accept : array [queue_t] of boolean;
    next_enable : array [queue_t] of boolean;
    decrement : array [engine_t] of boolean;
    granted : boolean;
    r : queue_t;
    e : engine_t;
    b : beat_t;
  begin
    -- Decide every transfer from the registers
    for q : queue_t do
      deliver[q] := egress[q].valid & bit_of(ready_code, q) & !stalled[q];
    end;

    for q : queue_t do
      steer[q] := false;
      undefine steer_engine[q];
      if queue_record[q].length > 0 & (!egress[q].valid | deliver[q]) then
        e := queue_record[q].entry[0];
        if engine_record[e].length > 0 & engine_record[e].entry[0] = q & receive[e].length > 0 then
          steer[q] := true;
          steer_engine[q] := e;
        end;
      end;
    end;

    for f : engine_t do
      to_receive[f] := engine[f].length > 0 & bit_of(go_code, f) & out_ready[f];
      to_engine[f] := steering[f].valid & in_ready[f];
    end;

    for q : queue_t do
      request[q] := QUEUES;
      move[q] := false;
      undefine destination[q];
      if ingress[q].length > 0 then
        if ingress[q].beat[0].first then
          request[q] := target(q);
          if request[q] != QUEUES then
            if steering[request[q]].valid & !to_engine[request[q]] then
              request[q] := QUEUES;
            end;
          end;
        else
          e := current[q];
          if !steering[e].valid | to_engine[e] then
            move[q] := true;
            destination[q] := e;
          end;
        end;
      end;
    end;

    -- Grant each engine round-robin
    for f : engine_t do
      granted := false;
      r := round_robin[f];
      for i : queue_t do
        if !granted & request[r] = f then
          granted := true;
          move[r] := true;
          destination[r] := f;
          if f != r then
            round_robin[f] := (r + 1) % QUEUES;
          end;
        end;
        r := (r + 1) % QUEUES;
      end;
    end;

    for f : engine_t do
      taken[f] := false;
    end;
    for q : queue_t do
      if move[q] then
        if taken[destination[q]] then
          error "two queues load one steering register";
        end;
        taken[destination[q]] := true;
      end;
      accept[q] := offer_of(offer_code, q) != 0 & ing_ready[q];
    end;

    for q : queue_t do
      next_enable[q] := enable_in_effect[q];
      if !enable_in_effect[q] & queue_enable[q] & !(count[q] > 0 & owner[q] != q) then
        next_enable[q] := true;
      end;
    end;

    -- Egress pins
    for f : engine_t do
      decrement[f] := false;
    end;
    for q : queue_t do
      retired[q] := false;
      if deliver[q] then
        b := egress[q].beat;
        if b.queue != q then
          error "egress port sends another queue's message";
        end;
        if b.first & b.seq != 0 then
          error "egress port sends a message out of order";
        end;
        if b.first = port_open[q] then
          error "egress framing broken";
        end;
        port_open[q] := !b.last;
        if b.last then
          decrement[egress[q].engine] := true;
          retired[q] := true;
        end;
        egress[q].valid := false;
        undefine egress[q].beat;
        undefine egress[q].engine;
      end;
    end;

    -- Egress steering
    for q : queue_t do
      if steer[q] then
        e := steer_engine[q];
        b := receive[e].beat[0];
        if b.queue != q then
          error "egress steering takes another queue's message";
        end;
        egress[q].valid := true;
        egress[q].beat := b;
        egress[q].engine := e;
        pop(receive[e]);
        if b.last then
          pop_records(q, e);
        end;
      end;
    end;

    -- Write last cycle's assignments to the records
    for f : engine_t do
      if assignment[f] then
        push_records(assignment_queue[f], f);
      end;
      assignment[f] := false;
      undefine assignment_queue[f];
    end;

    -- Engines
    for f : engine_t do
      if to_receive[f] then
        push(receive[f], engine[f].beat[0]);
        engine_pop(f);
      end;
      if to_engine[f] then
        b := steering[f].beat;
        if b.first = engine_open[f] then
          error "engine framing broken";
        end;
        if !b.first & engine_queue[f] != b.queue then
          error "engine takes a beat of another queue's message";
        end;
        engine_open[f] := !b.last;
        if b.last then
          undefine engine_queue[f];
        else
          engine_queue[f] := b.queue;
        end;
        engine_push(f, b);
        steering[f].valid := false;
        undefine steering[f].beat;
      end;
    end;

    -- Dispatch into the steering registers
    for q : queue_t do
      if move[q] then
        e := destination[q];
        b := ingress[q].beat[0];
        steering[e].valid := true;
        steering[e].beat := b;
        pop(ingress[q]);
        if b.first then
          if count[e] = CAPACITY then
            error "engine count overflow";
          end;
          count[e] := count[e] + 1;
          owner[e] := q;
          assignment[e] := true;
          assignment_queue[e] := q;
        end;
        in_message[q] := !b.last;
        if b.last then
          undefine current[q];
        else
          current[q] := e;
        end;
      end;
    end;

    -- Ingress pins
    for q : queue_t do
      if accept[q] then
        b.queue := q;
        b.first := !source_open[q];
        b.last := offer_of(offer_code, q) = 1;
        if b.first then
          if inflight[q] = INFLIGHT_LIMIT then
            error "sequence number overflow";
          end;
          inflight[q] := inflight[q] + 1;
        end;
        b.seq := inflight[q] - 1;
        source_open[q] := !b.last;
        push(ingress[q], b);
      end;
    end;

    -- Release the counts
    for f : engine_t do
      if released[f] then
        count[f] := count[f] - 1;
        if count[f] = 0 then
          undefine owner[f];
        end;
      end;
      released[f] := decrement[f];
    end;

    -- Renumber retired queues
    for q : queue_t do
      if retired[q] then
        inflight[q] := inflight[q] - 1;
        renumber(ingress[q], q);
        if egress[q].valid & egress[q].beat.queue = q then
          egress[q].beat.seq := egress[q].beat.seq - 1;
        end;
        for f : engine_t do
          if steering[f].valid & steering[f].beat.queue = q then
            steering[f].beat.seq := steering[f].beat.seq - 1;
          end;
          for i : engine_slot_t do
            if i < engine[f].length then
              if engine[f].beat[i].queue = q then
                engine[f].beat[i].seq := engine[f].beat[i].seq - 1;
              end;
            end;
          end;
          renumber(receive[f], q);
        end;
      end;
    end;

    -- Registered readies and enables
    for q : queue_t do
      if enable_in_effect[q] & !queue_enable[q] & !source_open[q] then
        next_enable[q] := false;
      end;
      enable_in_effect[q] := next_enable[q];
      ing_ready[q] := ingress[q].length <= 1 & (source_open[q] | next_enable[q]);
    end;
    for f : engine_t do
      in_ready[f] := engine[f].length < ENGINE_DEPTH;
      out_ready[f] := receive[f].length <= 1;
    end;
  end;
endruleset;

-- Ownership

function holds(e : engine_t; q : queue_t) : boolean;
begin
  if assignment[e] & assignment_queue[e] = q then
    return true;
  end;
  if steering[e].valid & steering[e].beat.queue = q then
    return true;
  end;
  for i : engine_slot_t do
    if i < engine[e].length then
      if engine[e].beat[i].queue = q then
        return true;
      end;
    end;
  end;
  for i : skid_slot_t do
    if i < receive[e].length then
      if receive[e].beat[i].queue = q then
        return true;
      end;
    end;
  end;
  for p : queue_t do
    if egress[p].valid & egress[p].engine = e & egress[p].beat.queue = q then
      return true;
    end;
  end;
  for i : record_slot_t do
    if i < engine_record[e].length then
      if engine_record[e].entry[i] = q then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset e : engine_t do
  invariant "engine holds one queue's messages"
    forall p : queue_t do
      forall q : queue_t do
        p != q -> !(holds(e, p) & holds(e, q))
      end
    end;

  invariant "enabled queue's engine is not lent"
    enable_in_effect[e] ->
      forall q : queue_t do
        q != e -> !holds(e, q)
      end;

  invariant "count covers the engine record"
    engine_record[e].length + (assignment[e] ? 1 : 0) <= count[e] &
    (count[e] > (released[e] ? 1 : 0) -> holds(e, owner[e]));

  invariant "lent engine's queue has nothing at dispatch"
    (exists q : queue_t do q != e & holds(e, q) end) ->
      ingress[e].length = 0 & !in_message[e];
endruleset;

-- Order and progress

ruleset q : queue_t do
  invariant "queue heads its engine's record"
    queue_record[q].length > 0 ->
      engine_record[queue_record[q].entry[0]].length > 0 &
      engine_record[queue_record[q].entry[0]].entry[0] = q;

  liveness "queue of a live port keeps sending"
    stalled[q] | inflight[q] = 0 | retired[q];

  liveness "re-enable takes effect"
    !queue_enable[q] | enable_in_effect[q] | (count[q] > 0 & stalled[owner[q]]);
endruleset;
