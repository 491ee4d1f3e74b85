const
  SLOTS: 4;
  LANES: 3;
  PATTERNS: 8;
  QUEUE_DEPTH: 4;
  WIRE_DEPTH: 2;
  RETURN_DEPTH: 6;
  RESETS: 3;

  -- inc_active rises only after the sender has seen it low and the wire holds no flit.
  -- the bank clear (2,048 cycles) is what makes this true in the design.
  RISE_AFTER_DRAIN: true;

type
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  credit_t: 0..SLOTS;
  depth_t: 0..QUEUE_DEPTH;
  wire_t: 0..WIRE_DEPTH;
  return_t: 0..RETURN_DEPTH;
  pattern_t: 0..PATTERNS-1;

  phase_t: enum { in_reset, clearing, ready, live };
  event_t: enum { credit, fall, rise };

  flit_t: record
    lanes: array [lane_t] of boolean;
    stale: boolean;
  end;

  queue_t: record
    slot: array [0..QUEUE_DEPTH-1] of slot_t;
    count: depth_t;
  end;

var
  -- sender
  sender_credits: credit_t;
  sender_live: boolean;

  -- credits granted before the last core reset
  sender_stale: boolean;

  -- wires
  wire: array [0..WIRE_DEPTH-1] of flit_t;
  wire_count: wire_t;
  returned: array [0..RETURN_DEPTH-1] of event_t;
  returned_count: return_t;

  -- slice
  phase: phase_t;
  inc_active: boolean;
  slot_busy: array [slot_t] of boolean;
  slot_lanes: array [slot_t] of array [lane_t] of boolean;
  queue: array [lane_t] of queue_t;
  credits_owed: credit_t;

  resets_left: 0..RESETS;

function busy_slots(): credit_t;
var n: credit_t;
begin
  n := 0;
  for s: slot_t do
    if slot_busy[s] then n := n + 1; end;
  end;
  return n;
end;

function credits_on_return(): return_t;
var n: return_t;
begin
  n := 0;
  for i: 0..RETURN_DEPTH-1 do
    if i < returned_count then
      if returned[i] = credit then n := n + 1; end;
    end;
  end;
  return n;
end;

function fresh_on_wire(): wire_t;
var n: wire_t;
begin
  n := 0;
  for i: 0..WIRE_DEPTH-1 do
    if i < wire_count then
      if !wire[i].stale then n := n + 1; end;
    end;
  end;
  return n;
end;

function fall_on_return(): boolean;
begin
  return exists i: 0..RETURN_DEPTH-1 do i < returned_count & returned[i] = fall end;
end;

procedure push_return(e: event_t);
begin
  assert returned_count < RETURN_DEPTH "return wire overflow";
  returned[returned_count] := e;
  returned_count := returned_count + 1;
end;

procedure pop_return();
begin
  for i: 0..RETURN_DEPTH-2 do
    if i + 1 < returned_count then
      returned[i] := returned[i+1];
    else
      undefine returned[i];
    end;
  end;
  undefine returned[RETURN_DEPTH-1];
  returned_count := returned_count - 1;
end;

procedure pop_wire();
begin
  for i: 0..WIRE_DEPTH-2 do
    if i + 1 < wire_count then
      wire[i] := wire[i+1];
    else
      undefine wire[i];
    end;
  end;
  undefine wire[WIRE_DEPTH-1];
  wire_count := wire_count - 1;
end;

procedure free_slot(s: slot_t);
begin
  slot_busy[s] := false;
  undefine slot_lanes[s];
  assert credits_owed < SLOTS "more credits owed than slots";
  credits_owed := credits_owed + 1;
end;

procedure clear_slice();
begin
  for s: slot_t do
    slot_busy[s] := false;
    undefine slot_lanes[s];
  end;
  for c: lane_t do
    queue[c].count := 0;
    undefine queue[c].slot;
  end;
  credits_owed := 0;
end;

startstate "power-up in reset"
begin
  sender_credits := 0;
  sender_live := false;
  sender_stale := false;
  undefine wire;
  wire_count := 0;
  undefine returned;
  returned_count := 0;
  phase := in_reset;
  inc_active := false;
  clear_slice();
  resets_left := RESETS;
end;

-- sender

ruleset pattern: pattern_t do
  rule "sender sends a flit"
    sender_live & sender_credits > 0 & wire_count < WIRE_DEPTH
  ==>
  begin
    sender_credits := sender_credits - 1;
    for c: lane_t do
      wire[wire_count].lanes[c] := ((pattern >> c) % 2) = 1;
    end;
    wire[wire_count].stale := sender_stale;
    wire_count := wire_count + 1;
  end;
end;

rule "sender takes a return event"
  returned_count > 0
==>
begin
  switch returned[0]
  case credit:
    if !sender_live then error "credit pulse while the sender sees inc_active low"; end;
    if sender_credits = SLOTS then error "credit beyond the slot count"; end;
    sender_credits := sender_credits + 1;
  case fall:
    if !sender_live then error "inc_active fell twice"; end;
    sender_live := false;
    sender_credits := 0;
    sender_stale := false;
  case rise:
    if sender_live then error "inc_active rose twice"; end;
    if sender_credits != 0 then error "credits held across inc_active low"; end;
    sender_live := true;
  end;
  pop_return();
end;

-- slice port

rule "slice samples a flit"
  wire_count > 0
==>
var free: slot_t;
    found: boolean;
    any: boolean;
begin
  if inc_active then
    if wire[0].stale then error "flit sent on credits from before a reset was accepted"; end;
    found := false;
    for s: slot_t do
      if !found & !slot_busy[s] then
        free := s;
        found := true;
      end;
    end;
    if !found then error "flit slot overflow"; end;

    any := false;
    for c: lane_t do
      if wire[0].lanes[c] then
        if queue[c].count = QUEUE_DEPTH then error "channel queue overflow"; end;
        queue[c].slot[queue[c].count] := free;
        queue[c].count := queue[c].count + 1;
        any := true;
      end;
    end;
    if any then
      slot_busy[free] := true;
      slot_lanes[free] := wire[0].lanes;
    else
      assert credits_owed < SLOTS "more credits owed than slots";
      credits_owed := credits_owed + 1;
    end;
  end;
  pop_wire();
end;

ruleset c: lane_t do
  rule "channel queue releases its head"
    queue[c].count > 0
  ==>
  var s: slot_t;
  begin
    s := queue[c].slot[0];
    if !slot_busy[s] | !slot_lanes[s][c] then error "queue entry for a free slot"; end;
    slot_lanes[s][c] := false;
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queue[c].count then
        queue[c].slot[i] := queue[c].slot[i+1];
      else
        undefine queue[c].slot[i];
      end;
    end;
    undefine queue[c].slot[QUEUE_DEPTH-1];
    queue[c].count := queue[c].count - 1;
    if forall l: lane_t do !slot_lanes[s][l] end then
      free_slot(s);
    end;
  end;
end;

rule "slice returns a credit pulse"
  inc_active & credits_owed > 0
==>
begin
  push_return(credit);
  credits_owed := credits_owed - 1;
end;

-- core reset and bank clear

rule "core reset asserted"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if inc_active then
    push_return(fall);
    sender_stale := true;
  end;
  inc_active := false;
  phase := in_reset;
  clear_slice();
  for i: 0..WIRE_DEPTH-1 do
    if i < wire_count then wire[i].stale := true; end;
  end;
end;

rule "core reset released"
  phase = in_reset
==>
begin
  phase := clearing;
end;

rule "bank clear done"
  phase = clearing
==>
begin
  phase := ready;
end;

rule "inc_active rises"
  phase = ready & !fall_on_return() & (wire_count = 0 | !RISE_AFTER_DRAIN)
==>
begin
  phase := live;
  inc_active := true;
  push_return(rise);
  credits_owed := SLOTS;
end;

-- properties

invariant "inc_active only after the clear"
  inc_active -> phase = live;

invariant "no credits while the sender sees the link down"
  !sender_live -> sender_credits = 0;

invariant "sender credits within the free slots"
  (inc_active & sender_live & !sender_stale) ->
    sender_credits + fresh_on_wire() <= SLOTS - busy_slots();

invariant "every slot is a credit somewhere"
  (inc_active & !sender_stale & !fall_on_return()) ->
    sender_credits + fresh_on_wire() + credits_on_return() + credits_owed + busy_slots() = SLOTS;

liveness "sender regains every credit"
  sender_credits = SLOTS;
