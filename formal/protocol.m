-- SIZES
const
  LANES: 2;
  FLOWS: 3;                 -- flows 0 and 1 on lane 0, flow 2 on lane 1
  MARKER_FLOWS: 1;          -- flows below this also get markers and reads
  QUEUE_DEPTH: 2;           -- lane 0
  OTHER_QUEUE_DEPTH: 1;     -- lane 1
  PENDING_SIZE: 2;
  WRITE_SLOTS: 3;           -- SRAM writes in flight per bank
  SEQ_RANGE: 2;

-- Run selection. The make rules rewrite these lines for each run.
-- Without DATA the sequence numbers, tails and DISC stay at zero. Tail
-- valid and the mode are kept, because they decide which bank a write-back
-- writes and whether W can be forwarded.
const
  INVALIDATIONS: true;      -- flow f gets invalidations
  MODE_CHANGES: false;      -- flow f gets mode writes of the other mode
  MODE_KEEPS: false;        -- flow f gets mode writes of the mode already set
  READS: false;             -- flow f gets flow reads
  START_BYPASS: false;      -- flow f is in bypass mode from the start
  OTHER_LANE_WINDOWS: true; -- flow h on lane 1 sends windows
  DATA: true;
  FAULT: 0;                 -- 0 for the design as specified

-- TYPES
type
  lane_t: 0 .. LANES - 1;
  flow_t: 0 .. FLOWS - 1;
  seq_t: 0 .. SEQ_RANGE - 1;
  mode_t: 0 .. 1;
  queue_index_t: 0 .. QUEUE_DEPTH - 1;
  queue_count_t: 0 .. QUEUE_DEPTH;
  pending_index_t: 0 .. PENDING_SIZE - 1;
  pending_count_t: 0 .. PENDING_SIZE;
  write_index_t: 0 .. WRITE_SLOTS - 1;
  write_count_t: 0 .. WRITE_SLOTS;

  bank_t: enum { BANK_T, BANK_B };

  -- The first four fields live in SRAM T. The tail in SRAM B is reduced to
  -- the sequence number of the window that left it. Words is false only in
  -- a lane's copy of a state fetch whose tail is valid: the state names a
  -- tail that the lane does not hold.
  context_t: record
    seq: seq_t;
    tail_valid: boolean;
    mode: mode_t;
    discontinuity: boolean;
    tail: seq_t;
    words: boolean;
  end;

  kind_t: enum { WINDOW, INVALIDATE, MODE_WRITE, MODE_KEEP, READ };
  source_t: enum { NO_CONTEXT, FETCHING, FETCHED };

  item_t: record
    kind: kind_t;
    flow: flow_t;
    source: source_t;
    kept: boolean;          -- invalidation bit read by the item's fetch
    marked: boolean;        -- an invalidation of the flow came behind it
  end;

  pending_t: record
    flow: flow_t;
    state_only: boolean;
    t_done: boolean;
    b_done: boolean;
  end;

  read_t: record
    valid: boolean;
    lane: lane_t;
    state_only: boolean;    -- state fetch, SRAM T alone
  end;

-- STATE
var
  -- lanes
  queue: array [lane_t] of array [queue_index_t] of item_t;
  fetched: array [lane_t] of array [queue_index_t] of context_t;
  queue_count: array [lane_t] of queue_count_t;
  busy: array [lane_t] of boolean;
  current: array [lane_t] of item_t;
  current_context: array [lane_t] of context_t;
  current_marked: array [lane_t] of boolean;
  writeback_valid: array [lane_t] of boolean;
  writeback_flow: array [lane_t] of flow_t;
  writeback_context: array [lane_t] of context_t;
  writeback_silent: array [lane_t] of boolean;  -- leaves without a request
  writeback_sent: array [lane_t] of boolean;    -- broken variant 18 only
  bits: array [lane_t] of array [flow_t] of boolean;  -- invalidation bits

  -- engine
  pending: array [pending_index_t] of pending_t;
  pending_context: array [pending_index_t] of context_t;
  pending_count: pending_count_t;

  -- SRAM messages in flight and both banks
  sram_read: array [flow_t] of read_t;
  write_flow: array [bank_t] of array [write_index_t] of flow_t;
  write_data: array [bank_t] of array [write_index_t] of context_t;
  write_count: array [bank_t] of write_count_t;
  memory: array [flow_t] of context_t;

  -- checking only
  reference: array [flow_t] of context_t;   -- the next item of the flow must start with this
  written: array [flow_t] of context_t;     -- last write-back taken by the engine
  answer_expected: array [lane_t] of context_t;  -- state at the place of the read in C

-- CONTEXT RULES
function owner(f: flow_t): lane_t;
begin
  if f = FLOWS - 1 then
    return 1;
  end;
  return 0;
end;

function no_tail(c: context_t): context_t;
var n: context_t;
begin
  n := c;
  n.tail_valid := false;
  n.tail := 0;
  n.words := true;
  return n;
end;

-- The result of an item as the sequential reference gives it. MODE_WRITE
-- is a write of the other mode, MODE_KEEP one of the mode already set,
-- which changes nothing, as a read does.
function advance(c: context_t; kind: kind_t): context_t;
var n: context_t;
begin
  n := c;
  switch kind
  case WINDOW:
    if DATA then
      n.seq := (c.seq + 1) % SEQ_RANGE;
      n.discontinuity := false;
    end;
    if c.mode = 0 then
      n.tail_valid := true;
      n.words := true;
      n.tail := DATA ? c.seq : 0;
    else
      n := no_tail(n);
    end;
  case INVALIDATE:
    n := no_tail(c);
    n.discontinuity := DATA;
  case MODE_WRITE:
    n := no_tail(c);
    n.mode := 1 - c.mode;
    n.discontinuity := DATA;
  case MODE_KEEP, READ:
  end;
  return n;
end;

-- A kept invalidation bit or a mark applied to a context
function invalidated(c: context_t): context_t;
begin
  return advance(c, INVALIDATE);
end;

function same_state(a: context_t; b: context_t): boolean;
begin
  return a.seq = b.seq & a.tail_valid = b.tail_valid & a.mode = b.mode
       & a.discontinuity = b.discontinuity;
end;

-- the tail bytes count only while the tail is valid and held
function same_context(a: context_t; b: context_t): boolean;
begin
  return same_state(a, b) & (!a.tail_valid | !a.words | !b.words | a.tail = b.tail);
end;

-- The lane's copy of a state fetch holds no tail words.
function state_fetched(c: context_t): context_t;
var n: context_t;
begin
  n := c;
  if c.tail_valid then
    n.words := false;
    n.tail := 0;
  end;
  return n;
end;

function state_fetch(kind: kind_t): boolean;
begin
  return kind = MODE_WRITE | kind = MODE_KEEP | kind = READ;
end;

-- an item whose write-back depends on its kept bit
function keeps_bit(kind: kind_t): boolean;
begin
  return kind = MODE_KEEP | kind = READ;
end;

function bypass_clean(c: context_t): boolean;
begin
  return c.mode = 0 | !c.tail_valid;
end;

-- broken: the engine applies a marker at once and the marker only holds
-- its place in the lane queue
function bypassed(e: item_t): boolean;
begin
  return FAULT = 6 & e.kind != WINDOW & e.kind != READ;
end;

-- ENGINE
-- A fetch is answered from the newest pending write of its flow.
function pending_newest(f: flow_t): 0 .. PENDING_SIZE;
var found: 0 .. PENDING_SIZE;
begin
  found := PENDING_SIZE;
  for i: pending_index_t do
    if i < pending_count then
      if pending[i].flow = f then
        found := i;
      end;
    end;
  end;
  return found;
end;

-- FETCH_DATA: the answer is written into the slot of the queued item
-- that fetched, with the item's kept bit applied.
procedure answer_fetch(l: lane_t; f: flow_t; c: context_t; from_table: boolean);
var matched: boolean;
begin
  assert "fetch returned data older than the last write-back of its flow"
    same_context(c, written[f]);
  matched := false;
  for i: queue_index_t do
    if !matched & i < queue_count[l] then
      if queue[l][i].flow = f & !bypassed(queue[l][i]) then
        switch queue[l][i].source
        case FETCHING:
          queue[l][i].source := FETCHED;
          -- broken: an answer from the pending-write table ignores the bit
          if queue[l][i].kept & !(FAULT = 9 & from_table) then
            fetched[l][i] := invalidated(c);
          else
            fetched[l][i] := c;
          end;
          -- only a read or a mode write of the mode already set needs the
          -- bit later
          if !keeps_bit(queue[l][i].kind) then
            queue[l][i].kept := false;
          end;
          matched := true;
        else
          error "fetch data for a window that did not fetch";
        end;
      end;
    end;
  end;
  if !matched then
    error "fetch data for a flow with no queued window";
  end;
end;

-- FETCH: the engine compares the request against its pending writes as it
-- takes it, and reads SRAM only on a miss. A state fetch reads SRAM T
-- alone, and the answer to it holds no tail words.
procedure engine_take_fetch(l: lane_t; f: flow_t; state_only: boolean);
var hit: 0 .. PENDING_SIZE;
var c: context_t;
begin
  if sram_read[f].valid then
    error "fetch of a flow that is already being read";
  end;
  hit := pending_newest(f);
  -- broken: no table compare at all, or none for a state fetch
  if FAULT = 1 | (FAULT = 15 & state_only) then
    hit := PENDING_SIZE;
  end;
  if hit < PENDING_SIZE then
    c := pending_context[hit];
    if pending[hit].state_only then
      -- broken: the tail of a state-only entry is completed from SRAM
      if FAULT = 14 then
        c.tail_valid := memory[f].tail_valid;
        c.tail := memory[f].tail;
      else
        c := no_tail(c);
      end;
    end;
    cover "a fetch is answered from a pending write" true;
    cover "a fetch is answered from a state-only pending write"
      !(INVALIDATIONS | MODE_CHANGES | START_BYPASS) | pending[hit].state_only;
    cover "a state fetch is answered from a pending write with a tail"
      !(MODE_KEEPS | READS) | (START_BYPASS & !MODE_CHANGES)
    | (state_only & !pending[hit].state_only & c.tail_valid);
    if state_only then
      c := state_fetched(c);
    end;
    answer_fetch(l, f, c, true);
  else
    sram_read[f].valid := true;
    sram_read[f].lane := l;
    sram_read[f].state_only := state_only;
  end;
end;

procedure pending_remove(n: pending_index_t);
begin
  for i: pending_index_t do
    if i >= n & i < pending_count - 1 then
      pending[i] := pending[i + 1];
      pending_context[i] := pending_context[i + 1];
    end;
  end;
  undefine pending[pending_count - 1];
  undefine pending_context[pending_count - 1];
  pending_count := pending_count - 1;
end;

-- SRAM_WRITE: writes in flight are kept sorted so that one set of writes
-- is one state.
function write_key(b: bank_t; f: flow_t; c: context_t): 0 .. 255;
begin
  if b = BANK_T then
    return ((f * SEQ_RANGE + c.seq) * 2 + c.mode) * 4
      + (c.tail_valid ? 2 : 0) + (c.discontinuity ? 1 : 0);
  end;
  return f * SEQ_RANGE + c.tail;
end;

procedure issue_write(b: bank_t; f: flow_t; c: context_t);
var d: context_t;
var i: write_count_t;
begin
  d := c;
  undefine d.words;
  if b = BANK_T then
    undefine d.tail;
  else
    undefine d.seq;
    undefine d.tail_valid;
    undefine d.mode;
    undefine d.discontinuity;
  end;
  assert "too many SRAM writes in flight" write_count[b] < WRITE_SLOTS;
  i := write_count[b];
  while i > 0 do
    if write_key(b, write_flow[b][i - 1], write_data[b][i - 1]) <= write_key(b, f, d) then
      write_flow[b][i] := f;
      write_data[b][i] := d;
      write_count[b] := write_count[b] + 1;
      return;
    end;
    write_flow[b][i] := write_flow[b][i - 1];
    write_data[b][i] := write_data[b][i - 1];
    i := i - 1;
  end;
  write_flow[b][0] := f;
  write_data[b][0] := d;
  write_count[b] := write_count[b] + 1;
end;

function write_in_flight(b: bank_t; f: flow_t): boolean;
begin
  return exists i: write_index_t do
    i < write_count[b] & write_flow[b][i] = f
  end;
end;

-- LANE
procedure remove(l: lane_t; p: queue_index_t);
begin
  for i: queue_index_t do
    if i >= p & i < queue_count[l] - 1 then
      queue[l][i] := queue[l][i + 1];
      fetched[l][i] := fetched[l][i + 1];
    end;
  end;
  undefine queue[l][queue_count[l] - 1];
  undefine fetched[l][queue_count[l] - 1];
  queue_count[l] := queue_count[l] - 1;
end;

procedure pop_head(l: lane_t);
begin
  remove(l, 0);
end;

procedure clear_writeback(l: lane_t);
begin
  writeback_valid[l] := false;
  writeback_sent[l] := false;
  undefine writeback_flow[l];
  undefine writeback_context[l];
  undefine writeback_silent[l];
end;

-- W holds a result of flow f whose write-back has not been sent
function in_writeback(l: lane_t; f: flow_t): boolean;
begin
  return writeback_valid[l] & !writeback_sent[l] & writeback_flow[l] = f;
end;

-- Compare against every item ahead of queue position p: the queue
-- entries before it, the item in progress and the write-back register
-- until its write-back is sent.
function has_predecessor(l: lane_t; p: queue_index_t): boolean;
var f: flow_t;
begin
  f := queue[l][p].flow;
  for i: queue_index_t do
    if i < p then
      if queue[l][i].flow = f & !bypassed(queue[l][i]) then
        if FAULT != 4 | i = p - 1 then
          return true;
        end;
      end;
    end;
  end;
  if busy[l] & current[l].flow = f then
    if FAULT != 4 | p = 0 then
      return true;
    end;
  end;
  if in_writeback(l, f) & FAULT != 5 then
    if FAULT != 4 | (p = 0 & !busy[l]) then
      return true;
    end;
  end;
  return false;
end;

-- A result whose tail is valid is forwarded only with its tail words.
function forwardable(l: lane_t): boolean;
begin
  return writeback_context[l].words | !writeback_context[l].tail_valid;
end;

-- The lane handles an invalidation before any younger entry reaches the
-- prefetch places, so only the first invalidation of a queue is handled,
-- and every item ahead of it is one that fetches or forwards.
function handled(l: lane_t; p: queue_index_t): boolean;
begin
  return p < queue_count[l] & queue[l][p].kind = INVALIDATE & !bypassed(queue[l][p])
       & !exists i: queue_index_t do i < p & queue[l][i].kind = INVALIDATE end;
end;

-- Newest queued item of the invalidation's flow ahead of it, QUEUE_DEPTH
-- for none
function queued_older(l: lane_t; p: queue_index_t): 0 .. QUEUE_DEPTH;
var found: 0 .. QUEUE_DEPTH;
begin
  found := QUEUE_DEPTH;
  for i: queue_index_t do
    if i < p & queue[l][i].flow = queue[l][p].flow & !bypassed(queue[l][i]) then
      found := i;
    end;
  end;
  return found;
end;

-- An invalidation with no older item of its flow in the queue, C or W
-- sets the flow's bit. Under variant 18 the invalidation still sees W in
-- the step after W's write-back was sent, and waits out that step.
function takes_bit_path(l: lane_t; p: queue_index_t): boolean;
var f: flow_t;
begin
  f := queue[l][p].flow;
  if queued_older(l, p) < QUEUE_DEPTH | (busy[l] & current[l].flow = f) then
    return false;
  end;
  -- broken: the write-back register is left out of this compare
  if FAULT = 11 then
    return true;
  end;
  return !(writeback_valid[l] & writeback_flow[l] = f);
end;

function lane_holds(f: flow_t): boolean;
begin
  return exists l: lane_t do
    (busy[l] & current[l].flow = f)
  | (writeback_valid[l] & writeback_flow[l] = f)
  | exists i: queue_index_t do i < queue_count[l] & queue[l][i].flow = f end
  end;
end;

-- What the next fetch of the flow returns once the lane holds nothing of it
function engine_current(f: flow_t): boolean;
var c: context_t;
begin
  c := written[f];
  if bits[owner(f)][f] then
    c := invalidated(c);
  end;
  return same_context(c, reference[f]);
end;

-- HOST AND INGRESS
function marker_allowed(kind: kind_t): boolean;
begin
  switch kind
  case INVALIDATE:
    return INVALIDATIONS;
  case MODE_WRITE:
    return MODE_CHANGES;
  case MODE_KEEP:
    return MODE_KEEPS;
  case READ:
    return READS;
  end;
  return false;
end;

function queue_limit(l: lane_t): queue_count_t;
begin
  if l = 0 then
    return QUEUE_DEPTH;
  end;
  return OTHER_QUEUE_DEPTH;
end;

-- broken: every marker is placed in lane 0 whatever its flow
function target_lane(f: flow_t; kind: kind_t): lane_t;
begin
  if FAULT = 7 & kind != WINDOW then
    return 0;
  end;
  return owner(f);
end;

startstate "reset"
var zero: context_t;
begin
  zero.seq := 0;
  zero.tail_valid := false;
  zero.mode := 0;
  zero.discontinuity := false;
  zero.tail := 0;
  zero.words := true;

  undefine queue;
  undefine fetched;
  undefine current;
  undefine current_context;
  undefine current_marked;
  undefine writeback_flow;
  undefine writeback_context;
  undefine writeback_silent;
  undefine answer_expected;
  for l: lane_t do
    queue_count[l] := 0;
    busy[l] := false;
    writeback_valid[l] := false;
    writeback_sent[l] := false;
    for f: flow_t do
      bits[l][f] := false;
    end;
  end;

  undefine pending;
  undefine pending_context;
  pending_count := 0;

  undefine sram_read;
  undefine write_flow;
  undefine write_data;
  for b: bank_t do
    write_count[b] := 0;
  end;
  for f: flow_t do
    sram_read[f].valid := false;
    memory[f] := zero;
    if START_BYPASS & f = 0 then
      memory[f].mode := 1;
    end;
    reference[f] := memory[f];
    written[f] := memory[f];
  end;
end;

-- A window, an ingress invalidation, a host mode write or a host read for
-- flow f. Each enters the owning lane's queue behind the flow's earlier
-- items.
ruleset f: flow_t; kind: kind_t do
  rule "issue"
    (kind = WINDOW & (OTHER_LANE_WINDOWS | owner(f) = 0)
     | (marker_allowed(kind) & (f < MARKER_FLOWS | (FAULT = 7 & f = FLOWS - 1))))
  & queue_count[target_lane(f, kind)] < queue_limit(target_lane(f, kind))
  ==>
  var l: lane_t;
  var c: context_t;
  begin
    l := target_lane(f, kind);
    queue[l][queue_count[l]].kind := kind;
    queue[l][queue_count[l]].flow := f;
    queue[l][queue_count[l]].source := NO_CONTEXT;
    queue[l][queue_count[l]].kept := false;
    queue[l][queue_count[l]].marked := false;
    queue_count[l] := queue_count[l] + 1;

    -- broken: the engine applies the marker to SRAM T at once
    if bypassed(queue[l][queue_count[l] - 1]) then
      c := advance(memory[f], kind);
      memory[f].seq := c.seq;
      memory[f].tail_valid := c.tail_valid;
      memory[f].mode := c.mode;
      memory[f].discontinuity := c.discontinuity;
      written[f] := advance(written[f], kind);
    end;
  end;
end;

ruleset l: lane_t do

  -- PREFETCH
  -- Both queue entries may hold a prefetch, and only an item with no item
  -- of its flow ahead of it may fetch. An invalidation never fetches, and
  -- reads and mode writes fetch the state alone. The fetch reads the
  -- flow's invalidation bit and clears it.
  ruleset p: queue_index_t do
    rule "prefetch"
      p < queue_count[l]
    & queue[l][p].kind != INVALIDATE
    & queue[l][p].source = NO_CONTEXT
    & !bypassed(queue[l][p])
    & !has_predecessor(l, p)
    ==>
    var f: flow_t;
    begin
      f := queue[l][p].flow;
      cover "a fetch reads a set invalidation bit" !INVALIDATIONS | bits[l][f];
      cover "a fetch that reads a set bit is answered from a pending write"
        !INVALIDATIONS | (bits[l][f] & pending_newest(f) < PENDING_SIZE);
      queue[l][p].source := FETCHING;
      queue[l][p].kept := bits[l][f];
      -- broken: the fetch leaves the bit set
      if FAULT != 10 then
        bits[l][f] := false;
      end;
      engine_take_fetch(l, f, state_fetch(queue[l][p].kind));
    end;
  end;

  -- START
  -- The head takes the result held in the write-back register when that
  -- holds its flow, and its fetched context otherwise. A result in W with
  -- a valid tail but no tail words is never forwarded: the head waits for
  -- it to leave and then fetches.
  rule "start"
    queue_count[l] > 0
  & !busy[l]
  & queue[l][0].kind != INVALIDATE
  & !bypassed(queue[l][0])
  & (has_predecessor(l, 0) ? forwardable(l) : queue[l][0].source = FETCHED)
  ==>
  var c: context_t;
  var f: flow_t;
  var k: kind_t;
  begin
    f := queue[l][0].flow;
    k := queue[l][0].kind;
    if has_predecessor(l, 0) then
      c := writeback_context[l];
    else
      c := fetched[l][0];
    end;
    assert "window starts with a valid tail it does not hold"
      k != WINDOW | !c.tail_valid | c.words;
    assert "window context differs from the sequential reference"
      same_context(c, reference[f]);
    if k = READ then
      answer_expected[l] := state_fetched(reference[f]);
    end;
    reference[f] := advance(reference[f], k);
    if queue[l][0].marked then
      reference[f] := invalidated(reference[f]);
    end;

    cover "an item marked in the queue starts"
      !INVALIDATIONS | queue[l][0].marked;
    cover "a read marked in the queue starts"
      !(INVALIDATIONS & READS) | (k = READ & queue[l][0].marked);
    cover "a mode write of the mode already set marked in the queue starts"
      !(INVALIDATIONS & MODE_KEEPS) | (k = MODE_KEEP & queue[l][0].marked);
    cover "a bypass window starts"
      !(MODE_CHANGES | START_BYPASS) | (k = WINDOW & c.mode = 1);
    cover "a mode write of the mode already set starts with a kept bit"
      !MODE_KEEPS | (k = MODE_KEEP & queue[l][0].kept);
    cover "a read starts with a kept bit"
      !READS | (k = READ & queue[l][0].kept);
    cover "a read starts from W"
      !READS | (k = READ & has_predecessor(l, 0));

    current[l] := queue[l][0];
    current[l].source := NO_CONTEXT;
    current_context[l] := c;
    -- broken: the mark of a queued item is lost as it starts
    current_marked[l] := queue[l][0].marked & FAULT != 19;
    busy[l] := true;
    pop_head(l);
  end;

  -- INVALIDATIONS
  -- An invalidation never fetches, starts or writes back. It marks the
  -- newest older item of its flow, queued, in C or in W, or else sets the
  -- flow's bit. A mark on a queued item joins the reference when the item
  -- starts, so that the item itself is checked against the context before
  -- the invalidation.
  ruleset p: queue_index_t do
    rule "invalidation marks a queued item"
      handled(l, p)
    & queued_older(l, p) < QUEUE_DEPTH
    ==>
    begin
      queue[l][queued_older(l, p)].marked := true;
      remove(l, p);
    end;

    rule "invalidation marks C"
      handled(l, p)
    & queued_older(l, p) = QUEUE_DEPTH
    & busy[l]
    & current[l].flow = queue[l][p].flow
    ==>
    var f: flow_t;
    begin
      f := queue[l][p].flow;
      current_marked[l] := true;
      reference[f] := advance(reference[f], INVALIDATE);
      remove(l, p);
    end;

    -- A mark changes W's result in place, which then writes back state
    -- only.
    rule "invalidation marks W"
      handled(l, p)
    & queued_older(l, p) = QUEUE_DEPTH
    & !(busy[l] & current[l].flow = queue[l][p].flow)
    & writeback_valid[l]
    & writeback_flow[l] = queue[l][p].flow
    & FAULT != 11
    -- broken: the mark is made in the step in which the write-back is sent
    & (!writeback_sent[l] | FAULT = 18)
    ==>
    var f: flow_t;
    begin
      f := queue[l][p].flow;
      writeback_context[l] := invalidated(writeback_context[l]);
      writeback_silent[l] := false;
      reference[f] := advance(reference[f], INVALIDATE);
      remove(l, p);
    end;

    rule "set invalidation bit"
      handled(l, p)
    & takes_bit_path(l, p)
    ==>
    var f: flow_t;
    begin
      f := queue[l][p].flow;
      bits[l][f] := true;
      reference[f] := advance(reference[f], INVALIDATE);
      remove(l, p);
    end;
  end;

  rule "drop bypassed marker"
    queue_count[l] > 0
  & bypassed(queue[l][0])
  ==>
  begin
    reference[queue[l][0].flow] := advance(reference[queue[l][0].flow], queue[l][0].kind);
    pop_head(l);
  end;

  -- FINISH
  -- A read or a mode write of the mode already set leaves W without a
  -- request unless it holds a kept bit or a mark.
  rule "finish"
    busy[l]
  & !writeback_valid[l]
  ==>
  var c: context_t;
  var k: kind_t;
  var marked: boolean;
  begin
    k := current[l].kind;
    marked := current_marked[l];
    c := advance(current_context[l], k);
    -- broken: a bypass window computes a tail as a normal one does
    if FAULT = 13 & k = WINDOW & current_context[l].mode = 1 then
      c.tail_valid := true;
      c.tail := DATA ? current_context[l].seq : 0;
    end;

    -- the answer is the result before any mark
    if k = READ then
      assert "read answer differs from the sequential reference at its place"
        same_state(current_context[l], answer_expected[l]);
      undefine answer_expected[l];
    end;

    if marked then
      c := invalidated(c);
    end;
    writeback_valid[l] := true;
    writeback_flow[l] := current[l].flow;
    writeback_context[l] := c;
    -- broken: 12 and 16 leave silently after a kept bit, 17 after a mark
    writeback_silent[l] := keeps_bit(k)
      & (!current[l].kept | (FAULT = 12 & k = MODE_KEEP) | (FAULT = 16 & k = READ))
      & (!marked | FAULT = 17);
    cover "a marked item ends" !INVALIDATIONS | marked;
    busy[l] := false;
    undefine current[l];
    undefine current_context[l];
    undefine current_marked[l];
  end;

  -- WRITEBACK
  -- The engine takes the write-back register when the pending table has
  -- room and holds no write of the same flow. SRAM B is written only for a
  -- result with a valid tail.
  rule "take write-back"
    writeback_valid[l]
  & !writeback_silent[l]
  & !writeback_sent[l]
  & pending_count < PENDING_SIZE
  & (FAULT = 3 | pending_newest(writeback_flow[l]) = PENDING_SIZE)
  ==>
  var f: flow_t;
  var c: context_t;
  var state_only: boolean;
  begin
    f := writeback_flow[l];
    c := writeback_context[l];
    assert "write-back with a valid tail but no tail words" !c.tail_valid | c.words;
    state_only := !c.tail_valid;
    cover "a state-only write-back is taken"
      !(INVALIDATIONS | MODE_CHANGES | START_BYPASS) | state_only;
    pending[pending_count].flow := f;
    pending[pending_count].state_only := state_only;
    pending[pending_count].t_done := false;
    pending[pending_count].b_done := state_only;
    pending_context[pending_count] := c;
    if state_only then
      pending_context[pending_count].tail := 0;
    end;
    pending_count := pending_count + 1;
    issue_write(BANK_T, f, c);
    if state_only then
      c.tail := written[f].tail;
    else
      issue_write(BANK_B, f, c);
    end;
    written[f] := c;

    if FAULT = 18 then
      writeback_sent[l] := true;
    else
      clear_writeback(l);
    end;
  end;

  -- variant 18 only: W is free in the step after its write-back was sent
  rule "write-back register frees"
    writeback_valid[l]
  & writeback_sent[l]
  ==>
  begin
    clear_writeback(l);
  end;

  -- A result that changes nothing leaves without a request, because the
  -- engine already holds or has queued its context.
  rule "silent write-back leaves"
    writeback_valid[l]
  & writeback_silent[l]
  ==>
  begin
    clear_writeback(l);
  end;

end;

-- SRAM
-- A read of the state and all tail words samples both banks when it
-- completes, so it can pass writes that are still in flight.
ruleset f: flow_t do
  rule "SRAM read completes"
    sram_read[f].valid
  ==>
  var c: context_t;
  begin
    cover "an SRAM read completes while a write is in flight"
      write_count[BANK_T] + write_count[BANK_B] > 0;
    c := memory[f];
    if sram_read[f].state_only then
      c := state_fetched(c);
    end;
    answer_fetch(sram_read[f].lane, f, c, false);
    undefine sram_read[f];
    sram_read[f].valid := false;
  end;
end;

-- A write lands and reports its completion in one step. Writes complete in
-- any order, also two writes of one flow.
ruleset b: bank_t; w: write_index_t do
  rule "SRAM write completes"
    w < write_count[b]
  ==>
  var f: flow_t;
  var d: context_t;
  var found: 0 .. PENDING_SIZE;
  begin
    f := write_flow[b][w];
    d := write_data[b][w];
    for i: write_index_t do
      if i >= w & i < write_count[b] - 1 then
        write_flow[b][i] := write_flow[b][i + 1];
        write_data[b][i] := write_data[b][i + 1];
      end;
    end;
    undefine write_flow[b][write_count[b] - 1];
    undefine write_data[b][write_count[b] - 1];
    write_count[b] := write_count[b] - 1;

    found := PENDING_SIZE;
    for i: pending_index_t do
      if found = PENDING_SIZE & i < pending_count then
        if pending[i].flow = f & !(b = BANK_T ? pending[i].t_done : pending[i].b_done) then
          found := i;
        end;
      end;
    end;

    switch b
    case BANK_T:
      memory[f].seq := d.seq;
      memory[f].tail_valid := d.tail_valid;
      memory[f].mode := d.mode;
      memory[f].discontinuity := d.discontinuity;
      if found < PENDING_SIZE then
        pending[found].t_done := true;
      end;
    case BANK_B:
      memory[f].tail := d.tail;
      -- broken: bank B loses a completion that meets a read
      if found < PENDING_SIZE & !(FAULT = 8 & exists g: flow_t do sram_read[g].valid end) then
        pending[found].b_done := true;
      end;
    end;

    if found = PENDING_SIZE then
      -- the entry has already gone when it retires early
      if FAULT != 2 then
        error "write completion with no pending write";
      end;
    elsif (pending[found].t_done & pending[found].b_done)
        | (FAULT = 2 & (pending[found].t_done | pending[found].b_done)) then
      pending_remove(found);
    end;

    if !write_in_flight(b, f) then
      assert "SRAM holds an older write-back after the last write of its flow landed"
        (b = BANK_T & same_state(memory[f], written[f]))
      | (b = BANK_B & memory[f].tail = written[f].tail);
    end;
  end;
end;

-- PROPERTIES
cover "a write-back waits for a free pending entry"
  exists l: lane_t do writeback_valid[l] end & pending_count = PENDING_SIZE;

cover "a write-back waits for the pending write of its flow"
  exists l: lane_t do
    writeback_valid[l] & !writeback_silent[l]
  & pending_newest(writeback_flow[l]) < PENDING_SIZE
  end
& pending_count < PENDING_SIZE;

cover "a marker waits for the item ahead of it"
  !(INVALIDATIONS | MODE_CHANGES | MODE_KEEPS | READS)
| (busy[0] & queue_count[0] > 0 & queue[0][0].kind != WINDOW & queue[0][0].flow = current[0].flow);

-- The invalidation of lane 0 that the lane handles next and what it
-- finds there
function invalidation_at(): 0 .. QUEUE_DEPTH;
var found: 0 .. QUEUE_DEPTH;
begin
  found := QUEUE_DEPTH;
  for i: queue_index_t do
    if found = QUEUE_DEPTH & handled(0, i) then
      found := i;
    end;
  end;
  return found;
end;

function meets_queued(): boolean;
begin
  return invalidation_at() < QUEUE_DEPTH & queued_older(0, invalidation_at()) < QUEUE_DEPTH;
end;

function meets_c(): boolean;
begin
  return invalidation_at() < QUEUE_DEPTH & queued_older(0, invalidation_at()) = QUEUE_DEPTH
       & busy[0] & current[0].flow = queue[0][invalidation_at()].flow;
end;

function meets_w(): boolean;
begin
  return invalidation_at() < QUEUE_DEPTH & queued_older(0, invalidation_at()) = QUEUE_DEPTH
       & !(busy[0] & current[0].flow = queue[0][invalidation_at()].flow)
       & in_writeback(0, queue[0][invalidation_at()].flow);
end;

function takes_bit(): boolean;
begin
  return invalidation_at() < QUEUE_DEPTH & takes_bit_path(0, invalidation_at());
end;

cover "an invalidation meets a queued window of its flow"
  !INVALIDATIONS | (meets_queued() & queue[0][queued_older(0, invalidation_at())].kind = WINDOW);

cover "an invalidation meets a queued item of its flow that has fetched"
  !INVALIDATIONS
| (meets_queued() & queue[0][queued_older(0, invalidation_at())].source != NO_CONTEXT);

cover "an invalidation meets a window of its flow in C"
  !INVALIDATIONS | (meets_c() & current[0].kind = WINDOW);

cover "an invalidation meets a read of its flow in C"
  !(INVALIDATIONS & READS) | (meets_c() & current[0].kind = READ);

cover "an invalidation meets a mode write of the mode already set in C"
  !(INVALIDATIONS & MODE_KEEPS) | (meets_c() & current[0].kind = MODE_KEEP);

cover "an invalidation meets W of its flow"
  !INVALIDATIONS | meets_w();

cover "an invalidation meets W that would leave without a request"
  !(INVALIDATIONS & (READS | MODE_KEEPS)) | (meets_w() & writeback_silent[0]);

cover "an invalidation meets W without tail words"
  !(INVALIDATIONS & (READS | MODE_KEEPS)) | (START_BYPASS & !MODE_CHANGES)
| (meets_w() & !writeback_context[0].words);

cover "an invalidation takes the bit path while its lane streams another flow"
  !INVALIDATIONS | (takes_bit() & busy[0]);

cover "an invalidation takes the bit path while its flow has a pending write"
  !INVALIDATIONS | (takes_bit() & pending_newest(queue[0][invalidation_at()].flow) < PENDING_SIZE);

cover "a younger item of the flow waits for W without tail words to leave"
  !(READS | MODE_KEEPS) | (START_BYPASS & !MODE_CHANGES)
| exists l: lane_t do
    writeback_valid[l] & writeback_silent[l] & !writeback_context[l].words
  & queue_count[l] > 0 & queue[l][0].flow = writeback_flow[l]
  end;

cover "both queued items of a lane hold a prefetch"
  queue_count[0] >= 2 & queue[0][0].source != NO_CONTEXT & queue[0][1].source != NO_CONTEXT;

invariant "invalidation bit set while its flow is in the lane or has fetched"
  forall l: lane_t do
    forall f: flow_t do
      bits[l][f] ->
        !(busy[l] & current[l].flow = f)
      & !(writeback_valid[l] & writeback_flow[l] = f)
      & forall i: queue_index_t do
          i < queue_count[l] -> !(queue[l][i].flow = f & queue[l][i].source != NO_CONTEXT)
        end
    end
  end;

invariant "engine context with the bit applied differs from the reference while no lane holds the flow"
  forall f: flow_t do
    !lane_holds(f)
    -> engine_current(f)
  end;

invariant "only the owning lane holds a flow's items"
  forall l: lane_t do
    forall i: queue_index_t do
      i < queue_count[l] -> owner(queue[l][i].flow) = l
    end
  end;

-- Every copy of a flow's context: SRAM T, its writes in flight, the
-- pending-write table, W, C and the fetched contexts of the queue.
invariant "a flow in bypass mode has tail valid"
  (forall f: flow_t do bypass_clean(memory[f]) end)
& (forall i: write_index_t do
     i < write_count[BANK_T] -> bypass_clean(write_data[BANK_T][i])
   end)
& (forall i: pending_index_t do
     i < pending_count -> bypass_clean(pending_context[i])
   end)
& (forall l: lane_t do
     (!writeback_valid[l] | bypass_clean(writeback_context[l]))
   & (!busy[l] | bypass_clean(current_context[l]))
   & forall i: queue_index_t do
       (i < queue_count[l] & queue[l][i].source = FETCHED) -> bypass_clean(fetched[l][i])
     end
   end);

liveness "every lane and the engine can drain"
  DATA
| (pending_count = 0
   & forall l: lane_t do
       queue_count[l] = 0 & !busy[l] & !writeback_valid[l]
     end);
