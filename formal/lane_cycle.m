-- SIZES
const
  FLOWS: 2;
  QUEUE_DEPTH: 2;           -- entries behind the two prefetch slots
  SLOTS: 2;
  SEQ_RANGE: 3;
  LATENCY_MIN: 1;           -- engine answer, cycles after the fetch is issued
  LATENCY_MAX: 3;

-- Fault selection, 0 for the design as specified. The make rules rewrite
-- this line to build each broken variant.
const
  FAULT: 0;

-- Encoding of the entry ahead that a slot takes its context from
const
  AHEAD_CURRENT: SLOTS;
  AHEAD_WRITEBACK: SLOTS + 1;
  AHEAD_NONE: SLOTS + 2;

-- TYPES
type
  flow_t: scalarset(FLOWS);
  seq_t: 0 .. SEQ_RANGE - 1;
  queue_index_t: 0 .. QUEUE_DEPTH - 1;
  queue_count_t: 0 .. QUEUE_DEPTH;
  slot_t: 0 .. SLOTS - 1;
  slot_count_t: 0 .. SLOTS;
  age_t: 1 .. LATENCY_MAX;
  ahead_t: 0 .. AHEAD_NONE;
  answer_mask_t: 0 .. 3;    -- one bit per slot

  -- The tail is reduced to the sequence number of the window that wrote it.
  context_t: record
    seq: seq_t;
    tail_valid: boolean;
    discontinuity: boolean;
    tail: seq_t;
  end;

  kind_t: enum { WINDOW, INVALIDATE };

  item_t: record
    kind: kind_t;
    flow: flow_t;
    bypassed: boolean;      -- marker already applied in the engine (broken variant only)
  end;

  -- FETCHING and WAITING hold no context yet. FETCHED came from the engine,
  -- FORWARDED from an entry ahead in the lane.
  slot_status_t: enum { FETCHING, WAITING, FETCHED, FORWARDED };

  slot_entry_t: record
    item: item_t;
    status: slot_status_t;
    age: age_t;             -- FETCHING only
    context: context_t;     -- FETCHED and FORWARDED only
  end;

-- STATE
var
  queue: array [queue_index_t] of item_t;
  queue_count: queue_count_t;
  slot: array [slot_t] of slot_entry_t;
  slot_count: slot_count_t;
  current_valid: boolean;
  current: item_t;
  current_context: context_t;
  writeback_valid: boolean;
  writeback_flow: flow_t;
  writeback_context: context_t;
  engine: array [flow_t] of context_t;     -- what a fetch of the flow returns
  reference: array [flow_t] of context_t;  -- the next item of the flow must start with this

-- CONTEXT RULES
function zero_context(): context_t;
var c: context_t;
begin
  c.seq := 0;
  c.tail_valid := false;
  c.discontinuity := false;
  c.tail := 0;
  return c;
end;

function advance(c: context_t; kind: kind_t): context_t;
var n: context_t;
begin
  n := c;
  if kind = WINDOW then
    n.seq := (c.seq + 1) % SEQ_RANGE;
    n.tail_valid := true;
    n.discontinuity := false;
    n.tail := c.seq;
  else
    n.tail_valid := false;
    n.discontinuity := true;
    n.tail := 0;
  end;
  return n;
end;

function same_context(a: context_t; b: context_t): boolean;
begin
  return a.seq = b.seq & a.tail_valid = b.tail_valid & a.discontinuity = b.discontinuity
       & (!a.tail_valid | a.tail = b.tail);
end;

-- FORWARDING COMPARE
-- The latest entry of flow f ahead of slot position p, where p = SLOTS is
-- the queue head about to enter a slot. Entries ahead are the slots below
-- p, the streaming window and the write-back register until the engine
-- takes it.
function latest_ahead(f: flow_t; p: slot_count_t): ahead_t;
var nearest: ahead_t;
begin
  -- broken: compare only against the nearest entry ahead
  if FAULT = 1 then
    nearest := AHEAD_NONE;
    if p > 0 then
      nearest := p - 1;
    elsif current_valid then
      nearest := AHEAD_CURRENT;
    elsif writeback_valid then
      nearest := AHEAD_WRITEBACK;
    end;
    switch nearest
    case AHEAD_CURRENT:
      if current.flow = f then return AHEAD_CURRENT; end;
    case AHEAD_WRITEBACK:
      if writeback_flow = f then return AHEAD_WRITEBACK; end;
    case AHEAD_NONE:
    else
      if !slot[nearest].item.bypassed & slot[nearest].item.flow = f then
        return nearest;
      end;
    end;
    return AHEAD_NONE;
  end;

  -- broken: take the oldest match instead of the latest
  if FAULT = 3 then
    if writeback_valid & writeback_flow = f then return AHEAD_WRITEBACK; end;
    if current_valid & current.flow = f then return AHEAD_CURRENT; end;
    for i: slot_t do
      if i < p & !slot[i].item.bypassed & slot[i].item.flow = f then return i; end;
    end;
    return AHEAD_NONE;
  end;

  for i := SLOTS - 1 to 0 by -1 do
    if i < p & !slot[i].item.bypassed & slot[i].item.flow = f then
      return i;
    end;
  end;
  if current_valid & current.flow = f then
    return AHEAD_CURRENT;
  end;
  -- broken: the write-back register is left out of the compare
  if FAULT != 2 & writeback_valid & writeback_flow = f then
    return AHEAD_WRITEBACK;
  end;
  return AHEAD_NONE;
end;

function has_bit(mask: answer_mask_t; s: slot_t): boolean;
begin
  if s = 0 then
    return mask % 2 = 1;
  end;
  return mask / 2 = 1;
end;

function lane_holds(f: flow_t): boolean;
begin
  return (exists i: queue_index_t do i < queue_count & queue[i].flow = f end)
       | (exists s: slot_t do s < slot_count & slot[s].item.flow = f end)
       | (current_valid & current.flow = f)
       | (writeback_valid & writeback_flow = f);
end;

-- ONE CLOCK CYCLE
-- Every next value is computed from the registers as they stand before the
-- edge, then all registers are written together.
procedure clock(arriving: boolean; arrival: item_t; finish: boolean; take: boolean;
                answers: answer_mask_t);
var taken: boolean;
var finishing: boolean;
var starting: boolean;
var result: context_t;
var source: ahead_t;
var entry: slot_entry_t;
var next_slot: array [slot_t] of slot_entry_t;
var next_count: slot_count_t;
var ready_now: boolean;
var started: slot_entry_t;
begin
  undefine next_slot;
  undefine result;
  undefine started;

  -- WRITE-BACK PORT
  -- The engine may refuse the write-back for any number of cycles while
  -- its pending-write table is full.
  taken := writeback_valid & take;
  cover "stream end held by a full write-back register"
    current_valid & finish & writeback_valid & !taken;
  cover "swap waits for a fetch answer"
    !current_valid & slot_count > 0 & slot[0].status = FETCHING;

  -- STREAM END
  -- The window ends only when the write-back register is free or frees in
  -- this cycle.
  finishing := current_valid & finish & (!writeback_valid | taken);

  -- broken: a window ends only when the next one has its context, to avoid
  -- a bubble between windows
  if FAULT = 6 & slot_count > 0 then
    finishing := finishing & (slot[0].status = FETCHED | slot[0].status = FORWARDED);
  end;
  if finishing then
    result := advance(current_context, current.kind);
  end;

  -- SLOT UPDATE
  next_count := 0;
  starting := false;
  for s: slot_t do
    if s < slot_count then
      entry := slot[s];
      ready_now := entry.status = FETCHED | entry.status = FORWARDED;
      switch entry.status
      case FETCHING:
        if has_bit(answers, s) then
          cover "fetch answered at the latency bound" entry.age = LATENCY_MAX;
          entry.status := FETCHED;
          entry.context := engine[entry.item.flow];
          undefine entry.age;
        else
          entry.age := entry.age + 1;
        end;
      case WAITING:
        source := latest_ahead(entry.item.flow, s);
        cover "window waits on the slot ahead of it" source < SLOTS;
        cover "next window of a flow starts on the result just produced"
          s = 0 & source = AHEAD_CURRENT & finishing;
        if source = AHEAD_CURRENT & finishing then
          entry.status := FORWARDED;
          entry.context := result;
          ready_now := true;
        elsif source = AHEAD_WRITEBACK then
          entry.status := FORWARDED;
          entry.context := writeback_context;
          ready_now := true;
        elsif source = AHEAD_NONE then
          error "waiting slot has no entry ahead to take its context from";
        end;
      else
      end;

      -- An answer that arrives in this cycle is registered first, so only a
      -- context that was ready before the edge or forwarded in this cycle
      -- can start.
      if s = 0 & entry.item.bypassed then
        reference[entry.item.flow] := advance(reference[entry.item.flow], entry.item.kind);
      elsif s = 0 & ready_now & (!current_valid | finishing) then
        starting := true;
        cover "window starts on the result of an invalidation"
          entry.item.kind = WINDOW & entry.status = FORWARDED & entry.context.discontinuity;
        assert "window context differs from the sequential reference"
          same_context(entry.context, reference[entry.item.flow]);
        reference[entry.item.flow] := advance(reference[entry.item.flow], entry.item.kind);
        started := entry;
      else
        next_slot[next_count] := entry;
        next_count := next_count + 1;
      end;
    end;
  end;

  -- QUEUE HEAD INTO A SLOT
  if queue_count > 0 & next_count < SLOTS then
    entry.item := queue[0];
    undefine entry.age;
    undefine entry.context;
    if entry.item.bypassed then
      entry.status := FORWARDED;
    else
      source := latest_ahead(entry.item.flow, slot_count);
      cover "window forwarded past a window of another flow"
        source = AHEAD_CURRENT & slot_count > 0;
      cover "window takes the context in the write-back register"
        source = AHEAD_WRITEBACK;
      if source = AHEAD_NONE then
        entry.status := FETCHING;
        entry.age := 1;
      elsif source = AHEAD_CURRENT & finishing then
        entry.status := FORWARDED;
        entry.context := result;
      elsif source = AHEAD_WRITEBACK then
        entry.status := FORWARDED;
        entry.context := writeback_context;
      else
        entry.status := WAITING;
      end;
    end;
    next_slot[next_count] := entry;
    next_count := next_count + 1;

    for i: queue_index_t do
      if i < queue_count - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;

  -- ENGINE
  if taken then
    assert "write-back accepted while a fetch of its flow is in flight"
      !exists s: slot_t do
        s < slot_count & slot[s].status = FETCHING & slot[s].item.flow = writeback_flow
      end;
    engine[writeback_flow] := writeback_context;
  end;

  -- WRITE-BACK REGISTER
  -- broken: a marker produces no output, so its new context is forwarded
  -- but never written back
  if finishing & !(FAULT = 5 & current.kind != WINDOW) then
    writeback_valid := true;
    writeback_flow := current.flow;
    writeback_context := result;
  elsif taken then
    writeback_valid := false;
    undefine writeback_flow;
    undefine writeback_context;
  end;

  -- STREAMING WINDOW
  if !starting & finishing then
    current_valid := false;
    undefine current;
    undefine current_context;
  elsif starting then
    current_valid := true;
    current := started.item;
    current_context := started.context;
  end;

  slot := next_slot;
  slot_count := next_count;

  -- ARRIVAL
  if arriving then
    -- broken: an invalidation is applied in the engine at once and only a
    -- placeholder keeps its place in the lane
    if FAULT = 4 & arrival.kind = INVALIDATE then
      engine[arrival.flow] := advance(engine[arrival.flow], INVALIDATE);
      queue[queue_count] := arrival;
      queue[queue_count].bypassed := true;
    else
      queue[queue_count] := arrival;
    end;
    queue_count := queue_count + 1;
  end;
end;

function cycle_allowed(finish: boolean; take: boolean; answers: answer_mask_t): boolean;
begin
  if finish & !current_valid then return false; end;
  if take & !writeback_valid then return false; end;
  for s: slot_t do
    if s < slot_count & slot[s].status = FETCHING then
      if has_bit(answers, s) & slot[s].age < LATENCY_MIN then return false; end;
      if !has_bit(answers, s) & slot[s].age = LATENCY_MAX then return false; end;
    elsif has_bit(answers, s) then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  undefine slot;
  slot_count := 0;
  current_valid := false;
  undefine current;
  undefine current_context;
  writeback_valid := false;
  undefine writeback_flow;
  undefine writeback_context;
  for f: flow_t do
    engine[f] := zero_context();
    reference[f] := zero_context();
  end;
end;

-- CYCLES
-- Each rule is one clock edge. The choices are the ingress entry, the end
-- of the streaming window, the engine taking the write-back and the engine
-- answers.
ruleset finish: boolean; take: boolean; answers: answer_mask_t do

  rule "cycle"
    cycle_allowed(finish, take, answers)
  ==>
  var none: item_t;
  begin
    undefine none;
    clock(false, none, finish, take, answers);
  end;

  ruleset f: flow_t; kind: kind_t do
    rule "cycle with ingress entry"
      queue_count < QUEUE_DEPTH
    & cycle_allowed(finish, take, answers)
    ==>
    var arrival: item_t;
    begin
      arrival.kind := kind;
      arrival.flow := f;
      arrival.bypassed := false;
      clock(true, arrival, finish, take, answers);
    end;
  end;

end;

-- PROPERTIES
invariant "fetched context held while an entry of its flow is ahead"
  forall s: slot_t do
    (s < slot_count & (slot[s].status = FETCHING | slot[s].status = FETCHED))
    -> (!(exists i: slot_t do i < s & !slot[i].item.bypassed & slot[i].item.flow = slot[s].item.flow end)
        & !(current_valid & current.flow = slot[s].item.flow)
        & !(writeback_valid & writeback_flow = slot[s].item.flow))
  end;

invariant "engine context differs from the reference while the lane holds nothing of the flow"
  forall f: flow_t do
    !lane_holds(f) -> same_context(engine[f], reference[f])
  end;

liveness "lane drains"
  queue_count = 0 & slot_count = 0 & !current_valid & !writeback_valid;
