-- SIZES
const
  FLOWS: 2;
  SEQ_RANGE: 3;
  OBSERVED: 0;              -- the flow whose context data is kept

-- Run selection. The make rules rewrite these lines for each run.
const
  DATA: true;               -- false drops the context data, for the drain check
  MODES: false;             -- mode writes of the observed flow
  TO_BYPASS: true;          -- mode writes may set bypass
  TO_NORMAL: true;          -- mode writes may set normal
  READS: false;             -- reads of the observed flow
  START_BYPASS: false;      -- observed flow may start in bypass mode
  REFETCHES: true;          -- false drops the re-fetch flag, which covers and one check use
  COMMANDS: 1;              -- most reads and mode writes in the lane at once
  OTHER_ITEMS: 5;           -- most items of the other flow in the lane at once
  OTHER_INVALIDATIONS: true; -- false leaves the other flow windows only

-- Fault selection, 0 for the lane as built. The make rules rewrite this
-- line to build each broken variant.
const
  FAULT: 0;

-- Positions in age order, numbered as in the lane
const
  POS_W: 0;                 -- write-back register
  POS_C: 1;                 -- item in progress
  POS_Q0: 2;
  POS_Q1: 3;
  POS_R: 4;                 -- youngest queued item
  POSITIONS: 5;
  GONE: POSITIONS;          -- destination of an item that leaves the positions
  FETCH_SLOTS: 4;
  REQUESTS: 2;
  IN_FLIGHT: 2;             -- fetches taken by the engine and not answered yet
  NO_TAIL: SEQ_RANGE;       -- tail words absent (state fetch) or left stale in SRAM B
  R_CYCLES: 3;              -- most cycles an invalidation may spend in R

-- TYPES
type
  flow_t: 0 .. FLOWS - 1;
  seq_t: 0 .. SEQ_RANGE - 1;
  tail_t: 0 .. SEQ_RANGE;
  position_t: 0 .. POSITIONS - 1;
  destination_t: 0 .. POSITIONS;
  queued_t: POS_Q0 .. POS_R;
  prefetch_t: POS_Q0 .. POS_Q1;
  tag_t: 0 .. FETCH_SLOTS - 1;
  request_index_t: 0 .. REQUESTS - 1;
  request_count_t: 0 .. REQUESTS;
  take_t: 0 .. REQUESTS;    -- request queue entry taken by the engine, plus one
  flight_index_t: 0 .. IN_FLIGHT - 1;
  flight_count_t: 0 .. IN_FLIGHT;
  wait_t: 0 .. R_CYCLES - 1;

  -- The tail is reduced to the sequence number of the window that wrote
  -- it. WSEQ stands for the window and byte counts as well, which move
  -- with it.
  context_t: record
    seq: seq_t;
    tail_valid: boolean;
    discontinuity: boolean;
    tail: tail_t;
    bypass: boolean;        -- mode 1, else mode 0
  end;

  kind_t: enum { WINDOW, INVALIDATE, READ, MODE };

  item_t: record
    kind: kind_t;
    flow: flow_t;
    to_bypass: boolean;     -- mode write only
    bypassed: boolean;      -- invalidation already applied in the engine (broken variant only)
    refetch: boolean;       -- lost its match with the write-back register, for covers and one check
    kept: boolean;          -- invalidation bit read by its fetch
    marked: boolean;        -- an invalidation of the flow came behind it
    owed: boolean;          -- queue and C only, set by every mark, for the check of its result
    changes: boolean;       -- C and W only, a mode write that changes the mode
    words: boolean;         -- C and W only, tail words held for a valid tail (has_tail)
  end;

  match_t: array [position_t] of boolean;

  source_t: enum { NONE, FETCHING, FETCHED };

  request_t: record
    write: boolean;
    flow: flow_t;
    state_only: boolean;    -- state fetch, or write-back of SRAM T alone
    tag: tag_t;             -- fetch only
    refetch: boolean;       -- fetch only
    context: context_t;     -- write-back only
  end;

  answer_t: record
    tag: tag_t;
    flow: flow_t;
    context: context_t;
  end;

-- STATE
var
  valid: array [position_t] of boolean;
  item: array [position_t] of item_t;
  context: array [position_t] of context_t;  -- W result, C start context, Q0 and Q1 fetched
  match: array [queued_t] of match_t;        -- same flow as the older item at that position
  source: array [prefetch_t] of source_t;
  tag: array [prefetch_t] of tag_t;
  c_done: boolean;
  c_fetch_tail: boolean;                     -- C reads its tail from a fetch slot
  c_tail_tag: tag_t;
  r_waits: wait_t;                           -- cycles the invalidation in R has stayed there

  requests: array [request_index_t] of request_t;
  request_count: request_count_t;
  fetch_slot_free: boolean;
  fetch_slot_pick: tag_t;

  -- Engine: SRAM T and B, the pending-write table with at most one write
  -- per flow, and the fetches it has taken, answered in order
  memory: array [flow_t] of context_t;       -- tail field is SRAM B
  pending_valid: array [flow_t] of boolean;
  pending: array [flow_t] of context_t;
  pending_state_only: array [flow_t] of boolean;
  flights: array [flight_index_t] of answer_t;
  flight_count: flight_count_t;

  bits: array [flow_t] of boolean;           -- invalidation bits
  fetched: boolean;                          -- a fetch in the cycle before, whose bit is cleared now
  reference: array [flow_t] of context_t;    -- the next item of the flow must start with this
  read_reference: context_t;                 -- reference at the place of the read in C

-- CONTEXT RULES
function zero_context(): context_t;
var c: context_t;
begin
  c.seq := 0;
  c.tail_valid := false;
  c.discontinuity := false;
  c.tail := NO_TAIL;
  c.bypass := false;
  return c;
end;

function no_tail(c: context_t): context_t;
var n: context_t;
begin
  n := c;
  n.tail_valid := false;
  n.tail := NO_TAIL;
  n.discontinuity := true;
  return n;
end;

-- Only the observed flow carries data. The lane compares flows only for
-- equality, so the other flow's data would be checked the same way.
function advance(c: context_t; i: item_t): context_t;
var n: context_t;
begin
  n := c;
  if !DATA | i.flow != OBSERVED then
    return n;
  end;
  switch i.kind
  case WINDOW:
    n.seq := (c.seq + 1) % SEQ_RANGE;
    n.discontinuity := false;
    n.tail_valid := !c.bypass;
    n.tail := c.bypass ? NO_TAIL : c.seq;
  case INVALIDATE:
    n := no_tail(c);
  case MODE:
    if i.to_bypass != c.bypass then
      n := no_tail(c);
      n.bypass := i.to_bypass;
    end;
  end;
  return n;
end;

-- A kept invalidation bit or a mark applied to a context
function invalidated(c: context_t; f: flow_t): context_t;
begin
  if !DATA | f != OBSERVED then
    return c;
  end;
  return no_tail(c);
end;

-- Result of C's item as the lane computes it
function lane_result(c: context_t; i: item_t): context_t;
var n: context_t;
begin
  n := advance(c, i);
  -- broken: a bypass window keeps a new tail
  if FAULT = 12 & i.kind = WINDOW & i.flow = OBSERVED & c.bypass then
    n.tail_valid := true;
    n.tail := c.seq;
  end;
  return n;
end;

function same_state(a: context_t; b: context_t): boolean;
begin
  return a.seq = b.seq & a.tail_valid = b.tail_valid & a.discontinuity = b.discontinuity
       & a.bypass = b.bypass;
end;

function same_context(a: context_t; b: context_t): boolean;
begin
  return same_state(a, b) & (!a.tail_valid | a.tail = b.tail);
end;

function bypass_clean(c: context_t): boolean;
begin
  return !(c.bypass & c.tail_valid);
end;

-- TABLE HELPERS
-- A placeholder of the broken variant 4 is never compared.
function compared(p: position_t): boolean;
begin
  return valid[p] & !item[p].bypassed;
end;

function same_flow(p: position_t; f: flow_t): boolean;
begin
  return valid[p] & !item[p].bypassed & item[p].flow = f;
end;

function fetch_used(t: tag_t): boolean;
begin
  return (valid[POS_Q0] & source[POS_Q0] != NONE & tag[POS_Q0] = t)
       | (valid[POS_Q1] & source[POS_Q1] != NONE & tag[POS_Q1] = t)
       | (valid[POS_C] & c_fetch_tail & c_tail_tag = t);
end;

-- The newest copy of the flow's context in the engine once every queued
-- write-back is taken, with the flow's invalidation bit applied
function engine_current(f: flow_t): boolean;
var newest: context_t;
var found: boolean;
begin
  found := false;
  for i := REQUESTS - 1 to 0 by -1 do
    if !found & i < request_count & requests[i].write & requests[i].flow = f then
      newest := requests[i].context;
      found := true;
    end;
  end;
  if !found then
    newest := pending_valid[f] ? pending[f] : memory[f];
  end;
  if bits[f] then
    newest := invalidated(newest, f);
  end;
  return same_context(newest, reference[f]);
end;

function lane_holds(f: flow_t): boolean;
begin
  return exists p: position_t do valid[p] & item[p].flow = f end;
end;

function fetch_in_flight(f: flow_t): boolean;
begin
  return exists p: prefetch_t do
    valid[p] & source[p] = FETCHING & item[p].flow = f
    & exists i: flight_index_t do i < flight_count & flights[i].tag = tag[p] end
  end;
end;

function read_in_lane(): boolean;
begin
  return exists p: position_t do p != POS_W & valid[p] & item[p].kind = READ end;
end;

function other_in_lane(): 0 .. POSITIONS;
var count: 0 .. POSITIONS;
begin
  count := 0;
  for p: position_t do
    if valid[p] & item[p].flow != OBSERVED then
      count := count + 1;
    end;
  end;
  return count;
end;

function commands_in_lane(): 0 .. POSITIONS;
var count: 0 .. POSITIONS;
begin
  count := 0;
  for p: position_t do
    if valid[p] & (item[p].kind = READ | item[p].kind = MODE) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- EVENTS OF THE CYCLE
-- They depend on the registers only, so that the choices of a cycle can
-- be checked against them first.
function silent(): boolean;
var quiet: boolean;
begin
  if !valid[POS_W] then
    return false;
  end;
  quiet := item[POS_W].kind = READ | (item[POS_W].kind = MODE & !item[POS_W].changes);
  -- broken: a mark leaves a read or an unchanged mode write silent
  if FAULT = 5 & quiet & !item[POS_W].kept then
    return true;
  end;
  -- broken: an unchanged mode write leaves silently although it started
  -- with a kept bit
  if FAULT = 9 & item[POS_W].kind = MODE & !item[POS_W].changes & !item[POS_W].marked then
    return true;
  end;
  -- broken: a read leaves silently although it started with a kept bit
  if FAULT = 13 & item[POS_W].kind = READ & !item[POS_W].marked then
    return true;
  end;
  return quiet & !item[POS_W].kept & !item[POS_W].marked;
end;

function prefetch_q0(): boolean;
begin
  -- broken: the prefetch ignores the match with the write-back register
  return compared(POS_Q0) & item[POS_Q0].kind != INVALIDATE & source[POS_Q0] = NONE
       & (FAULT = 2 | !match[POS_Q0][POS_W]) & !match[POS_Q0][POS_C];
end;

function prefetch_q1(): boolean;
begin
  return compared(POS_Q1) & item[POS_Q1].kind != INVALIDATE & source[POS_Q1] = NONE
       & (FAULT = 2 | !match[POS_Q1][POS_W]) & !match[POS_Q1][POS_C]
       & !match[POS_Q1][POS_Q0];
end;

function invalidation_r(): boolean;
begin
  return compared(POS_R) & item[POS_R].kind = INVALIDATE;
end;

function send(): boolean;
begin
  -- broken: a fetch enters the request queue ahead of the write-back
  if FAULT = 2 & (prefetch_q0() | prefetch_q1()) & fetch_slot_free then
    return false;
  end;
  return valid[POS_W] & (silent() | request_count < REQUESTS);
end;

-- MARKS AND THE BIT PATH
-- An invalidation in R marks the newest older item of its flow, in the
-- order Q1, Q0, C, W.
function mark_q1(): boolean;
begin
  return invalidation_r() & match[POS_R][POS_Q1];
end;

function mark_q0(): boolean;
begin
  return invalidation_r() & !match[POS_R][POS_Q1] & match[POS_R][POS_Q0];
end;

function mark_c(): boolean;
begin
  -- broken: the match bit to C is ignored
  return invalidation_r() & !match[POS_R][POS_Q1] & !match[POS_R][POS_Q0]
       & match[POS_R][POS_C] & FAULT != 10;
end;

-- W only in a cycle in which W's write-back is not sent
function mark_w(): boolean;
begin
  -- broken: the invalidation waits for W's write-back and takes the bit path
  if FAULT = 17 then
    return false;
  end;
  -- broken: W is marked in the cycle in which its write-back is sent
  return invalidation_r() & !match[POS_R][POS_Q1] & !match[POS_R][POS_Q0] & !mark_c()
       & match[POS_R][POS_W] & (FAULT = 14 | !send());
end;

-- With no older item of its flow in the lane it sets the flow's bit. The
-- bit RAM port is taken in the cycle after a fetch, which clears the
-- fetched bit.
function set_bit(): boolean;
begin
  return invalidation_r() & !match[POS_R][POS_Q1] & !match[POS_R][POS_Q0] & !mark_c()
       & !match[POS_R][POS_W] & !fetched;
end;

-- An invalidation that marks Q1, Q0 or C or sets its bit leaves R whatever
-- else happens in the cycle, so the FIFO head can enter R in that cycle.
-- A mark of W depends on W's send and is left out.
function r_leaves_surely(): boolean;
begin
  return mark_q1() | mark_q0() | mark_c() | set_bit();
end;

function start_forward(): boolean;
begin
  -- broken: a result with a valid tail and no tail words is forwarded
  return valid[POS_W] & compared(POS_Q0) & match[POS_Q0][POS_W]
       & (item[POS_W].words | !context[POS_W].tail_valid | FAULT = 15);
end;

function finish(): boolean;
var ending: boolean;
begin
  ending := valid[POS_C] & c_done & (!valid[POS_W] | send());
  -- broken: an item ends only when the next one has its context, to avoid
  -- a bubble between windows
  if FAULT = 6 & compared(POS_Q0) & item[POS_Q0].kind != INVALIDATE then
    ending := ending & (source[POS_Q0] = FETCHED | start_forward());
  end;
  return ending;
end;

-- Start without the merger and new-tail slot conditions
function start_ready(): boolean;
begin
  if !compared(POS_Q0) | item[POS_Q0].kind = INVALIDATE then
    return false;
  end;
  if !(start_forward() | source[POS_Q0] = FETCHED) then
    return false;
  end;
  -- broken: start in the cycle in which the item in progress ends, still
  -- forwarding from the write-back register
  if FAULT = 3 then
    return !valid[POS_C] | finish();
  end;
  return !valid[POS_C];
end;

-- WSEQ OFFSET
-- The lane compares sequence numbers only for equality and adds one, so a
-- state in which every WSEQ and tail of the observed flow is moved by the
-- same amount behaves alike. Every cycle moves them so that the reference
-- has WSEQ 0, which keeps one state of each such class.
function shifted(c: context_t; d: seq_t): context_t;
var n: context_t;
begin
  n := c;
  n.seq := (c.seq + SEQ_RANGE - d) % SEQ_RANGE;
  if c.tail != NO_TAIL then
    n.tail := (c.tail + SEQ_RANGE - d) % SEQ_RANGE;
  end;
  return n;
end;

procedure normalize();
var d: seq_t;
begin
  d := reference[OBSERVED].seq;
  if d = 0 then
    return;
  end;
  reference[OBSERVED] := shifted(reference[OBSERVED], d);
  memory[OBSERVED] := shifted(memory[OBSERVED], d);
  if pending_valid[OBSERVED] then
    pending[OBSERVED] := shifted(pending[OBSERVED], d);
  end;
  if !isundefined(read_reference.seq) then
    read_reference := shifted(read_reference, d);
  end;
  for p: position_t do
    if valid[p] & item[p].flow = OBSERVED & !isundefined(context[p].seq) then
      context[p] := shifted(context[p], d);
    end;
  end;
  for i: request_index_t do
    if i < request_count & requests[i].write & requests[i].flow = OBSERVED then
      requests[i].context := shifted(requests[i].context, d);
    end;
  end;
  for i: flight_index_t do
    if i < flight_count & flights[i].flow = OBSERVED then
      flights[i].context := shifted(flights[i].context, d);
    end;
  end;
end;

-- FETCH SLOT NUMBERS
-- The slots are interchangeable, so they are renumbered in order of use
-- after every cycle, and the pick for the next cycle takes the next
-- number. This stands for every choice of a free slot, not only the
-- lowest one.
procedure number_slots();
var number: array [tag_t] of 0 .. FETCH_SLOTS;
var count: 0 .. FETCH_SLOTS;
var t: tag_t;
begin
  for x: tag_t do
    number[x] := FETCH_SLOTS;
  end;
  count := 0;
  for p: prefetch_t do
    if valid[p] & source[p] != NONE then
      t := tag[p];
      if number[t] = FETCH_SLOTS then number[t] := count; count := count + 1; end;
    end;
  end;
  if valid[POS_C] & c_fetch_tail then
    t := c_tail_tag;
    if number[t] = FETCH_SLOTS then number[t] := count; count := count + 1; end;
  end;
  for i: flight_index_t do
    if i < flight_count then
      t := flights[i].tag;
      if number[t] = FETCH_SLOTS then number[t] := count; count := count + 1; end;
    end;
  end;
  for i: request_index_t do
    if i < request_count & !requests[i].write then
      t := requests[i].tag;
      if number[t] = FETCH_SLOTS then number[t] := count; count := count + 1; end;
    end;
  end;
  if fetch_slot_free then
    t := fetch_slot_pick;
    if number[t] = FETCH_SLOTS then number[t] := count; count := count + 1; end;
  end;

  for p: prefetch_t do
    if valid[p] & source[p] != NONE then tag[p] := number[tag[p]]; end;
  end;
  if valid[POS_C] & c_fetch_tail then c_tail_tag := number[c_tail_tag]; end;
  for i: flight_index_t do
    if i < flight_count then flights[i].tag := number[flights[i].tag]; end;
  end;
  for i: request_index_t do
    if i < request_count & !requests[i].write then requests[i].tag := number[requests[i].tag]; end;
  end;
  if fetch_slot_free then fetch_slot_pick := number[fetch_slot_pick]; end;
end;

-- ONE CLOCK CYCLE
-- Every next value is computed from the registers as they stand before the
-- edge, then all registers are written together.
procedure clock(entering: boolean; entry: item_t; done: boolean; hold: boolean;
                take: take_t; answer: boolean);
var sending, writing, finishing, forward, starting, dropping: boolean;
var marking_q1, marking_q0, marking_c, marking_w, setting, leaving, staying: boolean;
var fetch_q0, fetch_q1, push_fetch, move_q1, move_r: boolean;
var fetch_flow: flow_t;
var fetch_place: prefetch_t;
var next_bits: array [flow_t] of boolean;
var destination: array [position_t] of destination_t;
var alive_next: match_t;
var head_match: match_t;
var arriving: array [queued_t] of match_t;
var start_context: context_t;
var result: context_t;
var read_answer: context_t;
var request: request_t;
var taken: request_t;
var landed: boolean;
var nearest: position_t;
var next_valid: array [position_t] of boolean;
var next_item: array [position_t] of item_t;
var next_context: array [position_t] of context_t;
var next_match: array [queued_t] of match_t;
var next_source: array [prefetch_t] of source_t;
var next_tag: array [prefetch_t] of tag_t;
var next_flights: array [flight_index_t] of answer_t;
var next_flight_count: flight_count_t;
var next_requests: array [request_index_t] of request_t;
var next_request_count: request_count_t;
var next_free: boolean;
var next_pick: tag_t;
var next_waits: wait_t;
begin
  undefine start_context;
  undefine result;
  undefine read_answer;
  undefine fetch_flow;
  undefine fetch_place;
  undefine request;
  undefine taken;
  undefine next_match;
  undefine next_source;
  undefine next_tag;
  undefine next_waits;

  -- broken: the engine applies the invalidation at once
  if entering & entry.bypassed then
    if pending_valid[entry.flow] then
      pending[entry.flow] := advance(pending[entry.flow], entry);
    else
      memory[entry.flow] := advance(memory[entry.flow], entry);
    end;
  end;

  -- EVENTS
  sending := send();
  writing := sending & !silent();
  finishing := finish();
  forward := start_forward();
  starting := start_ready() & !hold;
  -- A placeholder of variant 4 leaves R once every older item has started.
  dropping := valid[POS_R] & item[POS_R].bypassed & !valid[POS_Q1] & !valid[POS_Q0] & !valid[POS_C];
  marking_q1 := mark_q1();
  marking_q0 := mark_q0();
  marking_c := mark_c();
  marking_w := mark_w();
  setting := set_bit();
  leaving := marking_q1 | marking_q0 | marking_c | marking_w | setting;
  staying := invalidation_r() & !leaving;
  fetch_q0 := prefetch_q0();
  fetch_q1 := prefetch_q1();
  push_fetch := (fetch_q0 | fetch_q1) & request_count < REQUESTS & fetch_slot_free & !writing & !setting;

  -- An item moves up only into a place that was free at the start of the
  -- cycle.
  move_q1 := valid[POS_Q1] & !valid[POS_Q0];
  move_r := valid[POS_R] & !valid[POS_Q1] & item[POS_R].kind != INVALIDATE;

  cover "item end held by a full request queue"
    valid[POS_C] & c_done & valid[POS_W] & !sending;
  cover "start waits for a fetch answer"
    compared(POS_Q0) & !valid[POS_C] & source[POS_Q0] = FETCHING;
  cover "fetch held while a write-back is sent"
    (fetch_q0 | fetch_q1) & request_count < REQUESTS & fetch_slot_free & writing;
  cover "fetch held for a fetch slot"
    (fetch_q0 | fetch_q1) & request_count < REQUESTS & !fetch_slot_free & !writing;
  cover "match with the write-back register dropped before the start"
    sending & forward & !starting;
  cover "invalidation marks Q1's item"
    marking_q1 & !move_q1;
  cover "invalidation marks Q1's item as it moves to Q0"
    marking_q1 & move_q1;
  cover "invalidation marks Q0's item"
    marking_q0 & !starting;
  cover "invalidation marks Q0's item as it starts"
    marking_q0 & starting;
  cover "invalidation marks C's item"
    marking_c & !finishing;
  cover "invalidation marks the result entering W"
    marking_c & finishing;
  cover "invalidation marks W's item"
    marking_w;
  cover "invalidation waits while W's write-back is sent"
    staying & match[POS_R][POS_W];
  cover "invalidation waits for a fetched bit to be cleared"
    staying & !match[POS_R][POS_W] & fetched;
  cover "invalidation sets its bit while C holds another flow"
    setting & valid[POS_C];
  cover "invalidation sets its bit after its match with W was dropped"
    !REFETCHES | (setting & item[POS_R].refetch);
  cover "invalidation leaves R in its second cycle"
    leaving & r_waits = 1;
  -- Only behind a result that leaves W silently, which lets a fetch go
  -- in the same cycle
  cover "invalidation leaves R in its third cycle, in the runs with reads or mode writes"
    !(READS | MODES) | (leaving & r_waits = 2);
  cover "entry enters R as an invalidation leaves it"
    entering & valid[POS_R] & leaving;
  cover "fetch held while an invalidation sets its bit"
    (fetch_q0 | fetch_q1) & request_count < REQUESTS & fetch_slot_free & !writing & setting;

  -- FETCH SLOT PICK
  -- Made from this cycle's use for the next cycle, lowest free slot first
  next_free := !push_fetch & exists t: tag_t do !fetch_used(t) end;
  undefine next_pick;
  if next_free then
    for t := FETCH_SLOTS - 1 to 0 by -1 do
      if !fetch_used(t) then next_pick := t; end;
    end;
  end;

  -- DESTINATIONS
  destination[POS_W] := sending ? GONE : POS_W;
  destination[POS_C] := finishing ? POS_W : POS_C;
  destination[POS_Q0] := starting ? POS_C : POS_Q0;
  destination[POS_Q1] := move_q1 ? POS_Q0 : POS_Q1;
  destination[POS_R] := move_r ? POS_Q1 : ((dropping | leaving) ? GONE : POS_R);
  for x: position_t do
    alive_next[x] := exists p: position_t do valid[p] & destination[p] = x end;
  end;

  -- MATCHES OF THE ENTRY FIFO HEAD
  -- Compared with the registered flows, then moved like every other match.
  for p: position_t do
    head_match[p] := false;
  end;
  if entering & !entry.bypassed then
    if FAULT = 1 then
      -- broken: compare only with the nearest item ahead
      nearest := POS_W;
      for p: position_t do
        if valid[p] then nearest := p; end;
      end;
      head_match[nearest] := same_flow(nearest, entry.flow);
    else
      for p: position_t do
        head_match[p] := same_flow(p, entry.flow);
      end;
    end;
  end;

  -- QUEUE
  next_valid := valid;
  next_item := item;
  next_context := context;
  for p: prefetch_t do
    if valid[p] then
      next_source[p] := source[p];
      if source[p] != NONE then next_tag[p] := tag[p]; end;
    end;
  end;
  next_valid[POS_Q0] := move_q1 | (valid[POS_Q0] & !starting);
  next_valid[POS_Q1] := move_r | (valid[POS_Q1] & !move_q1);
  next_valid[POS_R] := entering | (valid[POS_R] & !move_r & !dropping & !leaving);

  arriving := match;
  if move_q1 then
    arriving[POS_Q0] := match[POS_Q1];
    next_item[POS_Q0] := item[POS_Q1];
    next_context[POS_Q0] := context[POS_Q1];
    next_source[POS_Q0] := source[POS_Q1];
    if source[POS_Q1] != NONE then
      next_tag[POS_Q0] := tag[POS_Q1];
    end;
  end;
  if move_r then
    arriving[POS_Q1] := match[POS_R];
    next_item[POS_Q1] := item[POS_R];
    next_source[POS_Q1] := NONE;
  end;
  if entering then
    arriving[POS_R] := head_match;
    next_item[POS_R] := entry;
  end;

  -- Matches follow both items to their new positions.
  for p: queued_t do
    if next_valid[p] then
      if REFETCHES & arriving[p][POS_W] & sending & !(p = POS_R & entering) then
        next_item[p].refetch := true;
      end;
      for x: position_t do
        next_match[p][x] := alive_next[x]
                          & exists o: position_t do arriving[p][o] & destination[o] = x end;
      end;
    end;
  end;

  -- INVALIDATION IN R
  if staying then
    assert "invalidation held in R for more than three cycles"
      r_waits < R_CYCLES - 1;
    next_waits := r_waits + 1;
  elsif entering & entry.kind = INVALIDATE & !entry.bypassed then
    next_waits := 0;
  else
    undefine next_waits;
  end;
  -- A mark on a queued item joins the reference when that item starts.
  if marking_c | marking_w | setting then
    reference[item[POS_R].flow] := advance(reference[item[POS_R].flow], item[POS_R]);
  end;

  -- MARKS ON QUEUED ITEMS
  -- A mark is a bit of the position and moves with its item. A mark made
  -- as the item moves or starts goes straight to the new position.
  if move_q1 & FAULT = 18 then
    -- broken: the mark held in Q1 is dropped as the item moves to Q0
    next_item[POS_Q0].marked := false;
  end;
  if marking_q1 then
    next_item[move_q1 ? POS_Q0 : POS_Q1].marked := true;
    next_item[move_q1 ? POS_Q0 : POS_Q1].owed := true;
  end;
  if marking_q0 & !starting then
    next_item[POS_Q0].marked := true;
    next_item[POS_Q0].owed := true;
  end;

  -- PREFETCH
  -- The older of the two goes first.
  if push_fetch then
    assert "fetch slot taken while in use" !fetch_used(fetch_slot_pick);
    cover "fetch issued behind a write-back of its flow"
      exists i: request_index_t do
        i < request_count & requests[i].write
        & requests[i].flow = (fetch_q0 ? item[POS_Q0].flow : item[POS_Q1].flow)
      end;
    if fetch_q0 | move_q1 then
      fetch_place := POS_Q0;
    else
      fetch_place := POS_Q1;
    end;
    next_item[fetch_place].refetch := false;
    next_source[fetch_place] := FETCHING;
    next_tag[fetch_place] := fetch_slot_pick;
  end;

  -- INVALIDATION BITS
  -- A fetch reads its flow's bit and clears it, and the item keeps what it
  -- read. An invalidation on the bit path sets it.
  next_bits := bits;
  if push_fetch then
    fetch_flow := fetch_q0 ? item[POS_Q0].flow : item[POS_Q1].flow;
    cover "fetch reads a set invalidation bit" bits[fetch_flow];
    -- A bit is set only while nothing of its flow is in the lane, so an
    -- item that lost its match with W never finds it set.
    assert "re-fetch reads a set invalidation bit"
      !(bits[fetch_flow] & item[fetch_q0 ? POS_Q0 : POS_Q1].refetch);
    cover "read fetches a set invalidation bit, in the run with reads"
      !READS | (bits[fetch_flow] & item[fetch_q0 ? POS_Q0 : POS_Q1].kind = READ);
    -- The OR below would matter only for an item that fetches twice.
    assert "fetch of an item that already keeps a bit"
      !item[fetch_q0 ? POS_Q0 : POS_Q1].kept;
    -- broken: a mode write's fetch neither reads nor clears the bit
    if !(FAULT = 11 & item[fetch_q0 ? POS_Q0 : POS_Q1].kind = MODE) then
      next_item[fetch_place].kept := next_item[fetch_place].kept | bits[fetch_flow];
      next_bits[fetch_flow] := false;
    end;
  end;
  if setting then
    if push_fetch then
      assert "invalidation bit set and read in the same cycle" fetch_flow != item[POS_R].flow;
    end;
    next_bits[item[POS_R].flow] := true;
  end;

  -- FETCH ANSWER
  -- It lands wherever the fetching item is now.
  if answer then
    landed := false;
    for p: prefetch_t do
      if valid[p] & source[p] = FETCHING & tag[p] = flights[0].tag then
        landed := true;
        if p = POS_Q1 & move_q1 then
          cover "fetch answer lands on an item moving up" true;
          next_source[POS_Q0] := FETCHED;
          next_context[POS_Q0] := flights[0].context;
        elsif !(p = POS_Q0 & starting) then
          next_source[p] := FETCHED;
          next_context[p] := flights[0].context;
        end;
      end;
    end;
    assert "fetch answer for no fetching item" landed;
  end;

  -- START
  if starting then
    if forward then
      start_context := context[POS_W];
    elsif item[POS_Q0].kept then
      start_context := invalidated(context[POS_Q0], item[POS_Q0].flow);
    else
      start_context := context[POS_Q0];
    end;
    cover "item starts from the write-back register" forward;
    cover "window starts from a marked result in W"
      forward & item[POS_Q0].kind = WINDOW & item[POS_W].marked;
    cover "mode write starts with a kept bit, in the run with mode writes"
      !MODES | (item[POS_Q0].kind = MODE & !forward & item[POS_Q0].kept);
    cover "read starts from the write-back register, in the run with reads"
      !READS | (item[POS_Q0].kind = READ & forward);
    cover "window starts in bypass mode, in the runs with it"
      !DATA | !(MODES | START_BYPASS) | (item[POS_Q0].kind = WINDOW & start_context.bypass);
    if item[POS_Q0].kind = WINDOW then
      assert "window context differs from the sequential reference"
        same_context(start_context, reference[item[POS_Q0].flow]);
    else
      -- Reads and mode writes fetch no tail words.
      assert "read or mode write context differs from the sequential reference"
        same_state(start_context, reference[item[POS_Q0].flow]);
    end;
    if item[POS_Q0].kind = READ then
      read_reference := reference[item[POS_Q0].flow];
    end;
    reference[item[POS_Q0].flow] := advance(reference[item[POS_Q0].flow], item[POS_Q0]);
    if item[POS_Q0].owed | marking_q0 then
      reference[item[POS_Q0].flow] := invalidated(reference[item[POS_Q0].flow], item[POS_Q0].flow);
    end;

    next_valid[POS_C] := true;
    next_item[POS_C] := item[POS_Q0];
    if marking_q0 then
      next_item[POS_C].marked := true;
      next_item[POS_C].owed := true;
    end;
    next_item[POS_C].refetch := false;
    next_item[POS_C].changes := item[POS_Q0].kind = MODE
                              & item[POS_Q0].to_bypass != start_context.bypass;
    -- Past the start a kept bit matters only to an item that would
    -- otherwise leave W silently.
    next_item[POS_C].kept := !forward & item[POS_Q0].kept
                           & (item[POS_Q0].kind = READ | (item[POS_Q0].kind = MODE & !next_item[POS_C].changes));
    -- A window's fetch brings the tail words, a state fetch none.
    next_item[POS_C].words := start_context.tail_valid
                            & (forward ? item[POS_W].words : item[POS_Q0].kind = WINDOW);
    next_context[POS_C] := start_context;
    c_done := item[POS_Q0].kind != WINDOW;
    c_fetch_tail := !forward & item[POS_Q0].kind = WINDOW & start_context.tail_valid;
    if c_fetch_tail then
      c_tail_tag := tag[POS_Q0];
    else
      undefine c_tail_tag;
    end;
  elsif finishing then
    next_valid[POS_C] := false;
    undefine c_done;
    undefine c_fetch_tail;
    undefine c_tail_tag;
  else
    if done then
      c_done := true;
    end;
    if marking_c then
      next_item[POS_C].marked := true;
      next_item[POS_C].owed := true;
    end;
  end;
  if dropping then
    reference[item[POS_R].flow] := advance(reference[item[POS_R].flow], item[POS_R]);
  end;

  -- WRITE-BACK REGISTER
  -- A mark on C as C ends goes to the result entering W.
  if finishing then
    result := lane_result(context[POS_C], item[POS_C]);
    next_valid[POS_W] := true;
    next_item[POS_W] := item[POS_C];
    if item[POS_C].kind = WINDOW then
      next_item[POS_W].words := result.tail_valid;
    elsif item[POS_C].changes then
      next_item[POS_W].words := false;
    end;
    if item[POS_C].kind = READ then
      read_answer := result;
      -- broken: the answer is taken after the mark
      if FAULT = 16 & (item[POS_C].marked | marking_c) then
        read_answer := invalidated(result, item[POS_C].flow);
      end;
      assert "read answer differs from the sequential reference at its place"
        same_state(read_answer, read_reference);
      undefine read_reference;
    end;
    if item[POS_C].marked | marking_c then
      result := invalidated(result, item[POS_C].flow);
      next_item[POS_W].marked := true;
      next_item[POS_W].words := false;
    end;
    assert "mark on an item missing from its result"
      !item[POS_C].owed | (next_item[POS_W].marked & same_context(result, invalidated(result, item[POS_C].flow)));
    next_item[POS_W].owed := false;
    next_context[POS_W] := result;
  elsif sending then
    next_valid[POS_W] := false;
  end;
  if marking_w & !sending then
    next_context[POS_W] := invalidated(context[POS_W], item[POS_W].flow);
    next_item[POS_W].marked := true;
    next_item[POS_W].words := false;
  end;
  if sending & valid[POS_W] then
    cover "marked read written back, in the run with reads"
      !READS | (item[POS_W].kind = READ & item[POS_W].marked & writing);
    cover "marked mode write that keeps the mode written back, in the run with mode writes"
      !MODES | (item[POS_W].kind = MODE & !item[POS_W].changes & item[POS_W].marked & writing);
    cover "read with a kept bit written back, in the run with reads"
      !READS | (item[POS_W].kind = READ & item[POS_W].kept & writing);
    cover "result without tail words leaves W silently, in the runs with reads or mode writes to normal"
      !DATA | !(READS | (MODES & TO_NORMAL)) | (!writing & context[POS_W].tail_valid & !item[POS_W].words);
    assert "marked item leaves W without a write-back"
      !item[POS_W].marked | writing;
  end;

  -- ENGINE
  next_flights := flights;
  next_flight_count := flight_count;
  if answer then
    for i: flight_index_t do
      if i + 1 < flight_count then
        next_flights[i] := flights[i + 1];
      end;
    end;
    next_flight_count := flight_count - 1;
    undefine next_flights[next_flight_count];
  end;
  next_requests := requests;
  next_request_count := request_count;
  if take > 0 then
    taken := requests[take - 1];
    for i: request_index_t do
      if i >= take - 1 & i + 1 < request_count then
        next_requests[i] := requests[i + 1];
      end;
    end;
    next_request_count := request_count - 1;
    undefine next_requests[next_request_count];
    if taken.write then
      assert "write-back accepted while a fetch of its flow is in flight"
        !fetch_in_flight(taken.flow);
      pending_valid[taken.flow] := true;
      pending[taken.flow] := taken.context;
      pending_state_only[taken.flow] := taken.state_only;
    else
      cover "re-fetch answered from the pending-write table"
        !REFETCHES | (taken.refetch & pending_valid[taken.flow]);
      cover "re-fetch answered from SRAM after its write-back left the table"
        !REFETCHES | (taken.refetch & !pending_valid[taken.flow]);
      cover "window fetch answered from a state-only pending write"
        !DATA | (!taken.state_only & pending_valid[taken.flow] & pending_state_only[taken.flow]
                 & taken.flow = OBSERVED);
      next_flights[next_flight_count].tag := taken.tag;
      next_flights[next_flight_count].flow := taken.flow;
      -- broken: the fetch reads SRAM without the table compare
      if pending_valid[taken.flow] & FAULT != 7 then
        next_flights[next_flight_count].context := pending[taken.flow];
        -- An entry of a state-only write holds no tail words.
        if pending_state_only[taken.flow] then
          next_flights[next_flight_count].context.tail_valid := false;
          next_flights[next_flight_count].context.tail := NO_TAIL;
        end;
      else
        next_flights[next_flight_count].context := memory[taken.flow];
      end;
      if taken.state_only then
        next_flights[next_flight_count].context.tail := NO_TAIL;
      end;
      next_flight_count := next_flight_count + 1;
    end;
  end;

  -- REQUEST QUEUE
  -- One request enters per cycle, a write-back before a fetch. SRAM B is
  -- written only for a valid tail.
  if writing then
    request.write := true;
    request.flow := item[POS_W].flow;
    request.state_only := !context[POS_W].tail_valid;
    request.context := context[POS_W];
  elsif push_fetch then
    request.write := false;
    request.flow := fetch_q0 ? item[POS_Q0].flow : item[POS_Q1].flow;
    request.state_only := item[fetch_q0 ? POS_Q0 : POS_Q1].kind != WINDOW;
    request.tag := fetch_slot_pick;
    request.refetch := fetch_q0 ? item[POS_Q0].refetch : item[POS_Q1].refetch;
  end;
  if writing | push_fetch then
    next_requests[next_request_count] := request;
    next_request_count := next_request_count + 1;
  end;

  -- REGISTER WRITE
  -- Fields that mean nothing are undefined, so that they do not split
  -- states. A mark on a window whose data is not kept changes nothing.
  for p: position_t do
    if !next_valid[p] then
      undefine next_item[p];
    elsif next_item[p].kind = WINDOW & !(DATA & next_item[p].flow = OBSERVED) then
      next_item[p].marked := false;
      next_item[p].owed := false;
    end;
    if !next_valid[p] | p = POS_R then
      undefine next_context[p];
    end;
  end;
  for p: prefetch_t do
    if !next_valid[p] then
      undefine next_source[p];
    end;
    if !next_valid[p] | next_source[p] = NONE then
      undefine next_tag[p];
    end;
    if !next_valid[p] | next_source[p] != FETCHED then
      undefine next_context[p];
    end;
  end;
  valid := next_valid;
  item := next_item;
  context := next_context;
  match := next_match;
  source := next_source;
  tag := next_tag;
  flights := next_flights;
  flight_count := next_flight_count;
  requests := next_requests;
  request_count := next_request_count;
  fetch_slot_free := next_free;
  if next_free then
    fetch_slot_pick := next_pick;
  else
    undefine fetch_slot_pick;
  end;
  bits := next_bits;
  fetched := push_fetch;
  if isundefined(next_waits) then
    undefine r_waits;
  else
    r_waits := next_waits;
  end;
  normalize();
  number_slots();
end;

-- A choice that would change nothing is allowed only as false, so that
-- no cycle is explored twice.
function cycle_allowed(done: boolean; hold: boolean; take: take_t; answer: boolean): boolean;
begin
  if answer & flight_count = 0 then return false; end;
  if done & !(valid[POS_C] & !c_done) then return false; end;
  if take > 0 then
    if take > request_count then return false; end;
    if requests[take - 1].write & pending_valid[requests[take - 1].flow] then return false; end;
    -- broken: a fetch leaves ahead of a write-back queued before it
    if take > 1 & !(FAULT = 8 & requests[0].write & !requests[1].write) then return false; end;
  end;
  if hold & !(start_ready() & item[POS_Q0].kind = WINDOW) then return false; end;
  return true;
end;

-- Entries that the ingress and the host may send while R is free. At most
-- one read is outstanding in the device, so a read enters only once the
-- read ahead has left C with its answer.
function entry_allowed(f: flow_t; kind: kind_t): boolean;
begin
  if f != OBSERVED & OTHER_ITEMS < POSITIONS & other_in_lane() >= OTHER_ITEMS then
    return false;
  end;
  switch kind
  case WINDOW:
    return true;
  case INVALIDATE:
    return OTHER_INVALIDATIONS | f = OBSERVED;
  case READ:
    return READS & f = OBSERVED & !read_in_lane() & commands_in_lane() < COMMANDS;
  end;
  return false;
end;

ruleset start_bypass: boolean do
  startstate "reset"
  begin
    for p: position_t do
      valid[p] := false;
    end;
    undefine item;
    undefine context;
    undefine match;
    undefine source;
    undefine tag;
    undefine c_done;
    undefine c_fetch_tail;
    undefine c_tail_tag;
    undefine r_waits;
    undefine requests;
    request_count := 0;
    fetch_slot_free := false;
    undefine fetch_slot_pick;
    fetched := false;
    undefine flights;
    flight_count := 0;
    for f: flow_t do
      memory[f] := zero_context();
      pending_valid[f] := false;
      bits[f] := false;
      reference[f] := zero_context();
    end;
    -- A flow set to bypass before any traffic
    if start_bypass then
      memory[OBSERVED].bypass := START_BYPASS;
      reference[OBSERVED].bypass := START_BYPASS;
    end;
    undefine pending;
    undefine pending_state_only;
    undefine read_reference;
  end;
end;

-- Entry as it leaves the FIFO
function new_item(f: flow_t; kind: kind_t; to_bypass: boolean): item_t;
var entry: item_t;
begin
  entry.kind := kind;
  entry.flow := f;
  entry.to_bypass := to_bypass;
  -- broken: an invalidation is applied in the engine at once and only a
  -- placeholder keeps its place in the lane
  entry.bypassed := FAULT = 4 & kind = INVALIDATE;
  entry.refetch := false;
  entry.kept := false;
  entry.marked := false;
  entry.owed := false;
  entry.changes := false;
  entry.words := false;
  return entry;
end;

-- CYCLES
-- Each rule is one clock edge. The choices are the entry FIFO head moving
-- into R, the end of the window data, a start held by the merger or the
-- new-tail slots, the engine taking a request and the engine answering a
-- fetch.
ruleset done: boolean; hold: boolean; take: take_t; answer: boolean do

  rule "cycle"
    cycle_allowed(done, hold, take, answer)
  ==>
  var none: item_t;
  begin
    undefine none;
    clock(false, none, done, hold, take, answer);
  end;

  ruleset f: flow_t; kind: kind_t do
    rule "cycle with the entry FIFO head"
      (!valid[POS_R] | r_leaves_surely())
    & kind != MODE
    & cycle_allowed(done, hold, take, answer)
    & entry_allowed(f, kind)
    ==>
    begin
      clock(true, new_item(f, kind, false), done, hold, take, answer);
    end;
  end;

  ruleset to_bypass: boolean do
    rule "cycle with a mode write at the entry FIFO head"
      MODES
    & (!valid[POS_R] | r_leaves_surely())
    & cycle_allowed(done, hold, take, answer)
    & commands_in_lane() < COMMANDS
    & (to_bypass ? TO_BYPASS : TO_NORMAL)
    ==>
    begin
      clock(true, new_item(OBSERVED, MODE, to_bypass), done, hold, take, answer);
    end;
  end;

end;

-- The engine hands both bank writes to the in-order controllers, and the
-- write leaves the table, at any time between lane cycles. A state-only
-- write leaves SRAM B as it was, which the model keeps as no tail.
ruleset f: flow_t do
  rule "pending write handed to the controllers"
    pending_valid[f]
  ==>
  begin
    memory[f] := pending[f];
    if pending_state_only[f] then
      memory[f].tail := NO_TAIL;
    end;
    pending_valid[f] := false;
    undefine pending[f];
    undefine pending_state_only[f];
  end;
end;

-- PROPERTIES
invariant "match bit differs from the flows of its two positions"
  forall p: queued_t do
    (valid[p] & !item[p].bypassed) -> forall o: position_t do
      match[p][o] = (o < p & valid[o] & !item[o].bypassed & item[o].flow = item[p].flow)
    end
  end;

invariant "invalidation in Q1 or Q0"
  forall p: prefetch_t do
    valid[p] -> item[p].kind != INVALIDATE
  end;

invariant "fetched context held while an item of its flow is ahead"
  forall p: prefetch_t do
    (compared(p) & source[p] != NONE)
    -> !exists o: position_t do o < p & same_flow(o, item[p].flow) end
  end;

invariant "engine context differs from the reference while the lane holds nothing of the flow"
  forall f: flow_t do
    !lane_holds(f) -> engine_current(f)
  end;

invariant "invalidation bit set while its flow has an item in W or C or a fetch"
  forall f: flow_t do
    bits[f] -> !exists p: position_t do
      same_flow(p, f) & (p <= POS_C | (p <= POS_Q1 & source[p] != NONE))
    end
  end;

invariant "flow in bypass mode with tail valid"
  (forall f: flow_t do
     bypass_clean(memory[f]) & (pending_valid[f] -> bypass_clean(pending[f]))
   end)
  & (forall p: position_t do
       (valid[p] & (p <= POS_C | (p <= POS_Q1 & source[p] = FETCHED))) -> bypass_clean(context[p])
     end)
  & (forall i: request_index_t do
       (i < request_count & requests[i].write) -> bypass_clean(requests[i].context)
     end)
  & (forall i: flight_index_t do
       i < flight_count -> bypass_clean(flights[i].context)
     end);

-- Checked only in the run without data, where it finishes in time
liveness "lane drains"
  DATA | (!valid[POS_W] & !valid[POS_C] & !valid[POS_Q0] & !valid[POS_Q1] & !valid[POS_R]
          & request_count = 0 & flight_count = 0);
