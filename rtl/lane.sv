// Rotator-merger lane: queue, context prefetch and forwarding, window merge and output buffer.
module lane
  import normalizer_pkg::*;
#(
  parameter int LANE              = 0,
  parameter int POOL_READ_LATENCY = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_core,
  output logic                   clear_done,         // invalidation bits cleared after reset

  // QUEUE AND SLOTS FROM INGRESS
  input  lane_entry_t            entry,
  input  logic                   entry_valid,
  output logic                   entry_ready,
  input  logic [SLOT_W-1:0]      slot,
  input  logic                   slot_valid,
  output logic                   slot_ready,
  output logic                   slot_free_valid,
  output logic [SLOT_W-1:0]      slot_free,
  input  logic                   slot_free_ready,

  // POOL READ
  input  logic [1:0]             pool_phase,
  output logic [7:0]             rd_en,
  output logic [POOL_ADDR_W-1:0] rd_addr [PAIRS_PER_GROUP],
  input  logic [71:0]            rd_data [PAIRS_PER_GROUP],
  input  logic [7:0]             rd_valid,

  // EGRESS
  output ready_window_t          head,
  output logic                   head_valid,
  input  logic                   grant,
  output logic [127:0]           beat_data,
  output logic                   beat_valid,
  output logic                   beat_last,
  output logic [3:0]             beat_bytes_m1,
  input  logic                   beat_ready,

  // FLOW READS AND STATISTICS
  output read_answer_t           read_answer,        // valid with read_answer_valid only
  output logic                   read_answer_valid,
  output logic                   stat_mode_write,
  output logic                   stat_reserved_mode,

  // FLOW-STATE ENGINE
  input  logic [15:0]            stamp_now,          // common free-running cycle count
  output logic                   request_valid,
  input  logic                   request_ready,
  output logic                   request_write,      // write-back, else fetch
  output logic                   request_state_only, // SRAM T alone
  output logic [FLOW_W-1:0]      request_flow,
  output logic [15:0]            request_stamp,
  output logic [1:0]             request_tag,        // fetch: context slot to answer into
  output logic [STATE_W-1:0]     request_state,      // write-back: state words 0 to 4
  output logic                   wb_data_valid,      // four tail beats after a write-back with a tail
  output logic [127:0]           wb_data,
  input  logic                   response_valid,     // four tail beats, state with the last
  input  logic [1:0]             response_tag,
  input  logic [1:0]             response_beat,
  input  logic [127:0]           response_data,
  input  logic [STATE_W-1:0]     response_state,
  output logic                   response_drops_tail // the item taking the answer keeps an invalidation bit
);

  // CONTEXT
  typedef struct packed {
    logic [31:0] wseq;
    logic [6:0]  tail_len;
    logic        tail_valid;
    logic        disc;
    logic [1:0]  mode;
    logic [31:0] windows;
    logic [63:0] bytes;         // payload bytes sent
  } context_t;

  function automatic context_t from_words(input logic [STATE_W-1:0] words);
    context_t     c;
    /* verilator lint_off UNUSEDSIGNAL */
    state_word1_t w1;                       // the zero fields are not read
    /* verilator lint_on UNUSEDSIGNAL */
    w1           = words[127:96];
    c.wseq       = words[159:128];
    c.tail_len   = w1.tail_len;
    c.tail_valid = w1.tail_valid;
    c.disc       = w1.disc;
    c.mode       = w1.mode;
    c.windows    = words[95:64];
    c.bytes      = {words[31:0], words[63:32]};
    return c;
  endfunction

  // A kept invalidation bit or a mark takes the tail off a context.
  function automatic context_t invalidated(input context_t c);
    context_t r;
    r            = c;
    r.tail_len   = '0;
    r.tail_valid = 1'b0;
    r.disc       = 1'b1;
    return r;
  endfunction

  function automatic logic [STATE_W-1:0] to_words(input context_t c);
    state_word1_t w1;
    w1            = '0;
    w1.tail_len   = c.tail_len;
    w1.tail_valid = c.tail_valid;
    w1.disc       = c.disc;
    w1.mode       = c.mode;
    return {c.wseq, w1, c.windows, c.bytes[31:0], c.bytes[63:32]};
  endfunction

  typedef enum logic [1:0] {
    SOURCE_NONE     = 2'd0,
    SOURCE_FETCHING = 2'd1,
    SOURCE_FETCHED  = 2'd2
  } source_t;

  // Positions in age order; relation bits of a queued item are indexed by
  // the position of the older item they compare with.
  localparam int POS_W  = 0;          // write-back register
  localparam int POS_C  = 1;          // item in progress
  localparam int POS_Q0 = 2;
  localparam int POS_Q1 = 3;
  localparam int POS_R  = 4;          // youngest queued item, not yet in the prefetch window
  localparam int POSITIONS = 5;

  typedef struct packed {
    lane_entry_t entry;
    logic [15:0] stamp;
  } queued_t;

  // ENTRY FIFO
  localparam int FIFO_LOG2 = 4;

  logic [FIFO_LOG2:0]   length_in, length_out;
  queued_t              fifo [2**FIFO_LOG2];
  logic [FIFO_LOG2:0]   fifo_in, fifo_out;
  logic                 fifo_pop, fifo_empty;
  queued_t              fifo_head;
  logic                 length_take;

  // Room for an entry, registered from the counts alone and one entry short
  // of full, so that a push of this cycle, whose valid arrives from across
  // the die, stays off the path. A pop counts only in the next cycle. The
  // window sizes wait in a FIFO of their own until the pool reader takes
  // them, which can be after the entries have left theirs.
  logic [FIFO_LOG2:0] fifo_in_next, length_in_next;
  logic               entry_push;

  assign entry_push     = entry_valid && entry_ready;
  assign fifo_in_next   = fifo_in + (FIFO_LOG2+1)'(entry_push);
  assign length_in_next = length_in + (FIFO_LOG2+1)'(entry_push && entry.kind == ENTRY_WINDOW);

  logic clearing;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      entry_ready <= 1'b0;
    else
      entry_ready <= (fifo_in - fifo_out) < (FIFO_LOG2+1)'(2**FIFO_LOG2 - 1)
                     && (length_in - length_out) < (FIFO_LOG2+1)'(2**FIFO_LOG2 - 1)
                     && !clearing;
  end

  assign fifo_empty  = fifo_in == fifo_out;
  assign fifo_head   = fifo[fifo_out[FIFO_LOG2-1:0]];

  always_ff @(posedge clk_core) begin
    if (entry_push)
      fifo[fifo_in[FIFO_LOG2-1:0]] <= '{entry: entry, stamp: stamp_now};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fifo_in  <= '0;
      fifo_out <= '0;
    end else begin
      fifo_in <= fifo_in_next;
      if (fifo_pop)
        fifo_out <= fifo_out + 1'b1;
    end
  end

  // Window sizes for the pool reader, in queue order
  logic [10:0]          length_fifo [2**FIFO_LOG2];

  always_ff @(posedge clk_core) begin
    if (entry_push && entry.kind == ENTRY_WINDOW)
      length_fifo[length_in[FIFO_LOG2-1:0]] <= entry.payload_len;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      length_in  <= '0;
      length_out <= '0;
    end else begin
      length_in <= length_in_next;
      if (length_take && length_in != length_out)
        length_out <= length_out + 1'b1;
    end
  end

  // The reader takes the next size from registers, so its end-of-window
  // decision does not reach back into this FIFO.
  logic        window_valid, window_ready;
  logic [10:0] window_payload_len;

  skid_buffer #(.WIDTH(11)) length_stage (
    .clk       (clk_core),
    .clear     (rst_core),
    .in_data   (length_fifo[length_out[FIFO_LOG2-1:0]]),
    .in_valid  (length_in != length_out),
    .in_ready  (length_take),
    .out_data  (window_payload_len),
    .out_valid (window_valid),
    .out_ready (window_ready)
  );

  // QUEUE, ITEM IN PROGRESS AND WRITE-BACK REGISTER
  // Packed arrays, so the queue stays in registers
  logic    [POS_R:POS_Q0]                  q_valid;
  queued_t [POS_R:POS_Q0]                  q_item;
  source_t [POS_Q1:POS_Q0]                 q_source;
  logic    [POS_Q1:POS_Q0][1:0]            q_tag;
  context_t [POS_Q1:POS_Q0]                q_context;
  logic    [POS_R:POS_Q0][POSITIONS-1:0]   q_match;   // same flow as the older item at that position
  logic    [POS_Q1:POS_Q0]                 q_kept;    // invalidation bit read by the item's fetch
  logic    [POS_Q1:POS_Q0]                 q_marked;  // an invalidation of the flow came behind it

  logic                 c_valid, c_done, c_has_tail;
  /* verilator lint_off UNUSEDSIGNAL */
  lane_entry_t          c_entry;                   // window fields went to the merger at start
  /* verilator lint_on UNUSEDSIGNAL */
  context_t             c_context, c_result;
  logic [2:0]           c_tail_slot, c_new_slot;
  logic [31:0]          c_stamp;                   // closing cell's arrival of the window in the merger
  logic                 c_kept;                    // started from a fetch that read a set bit
  logic                 c_marked;                  // an invalidation of the flow came behind it
  logic                 c_writes;                  // result differs from the context the engine holds

  logic [15:0]          c_entry_stamp, w_stamp;        // lane entry cycle of any entry
  logic                 w_valid, w_request, w_has_tail;
  logic [FLOW_W-1:0]    w_flow;
  context_t             w_context;
  logic [2:0]           w_tail_slot;

  // EVENTS OF THE CYCLE
  logic send, finish, start, start_forward, start_window, prefetch_q0, prefetch_q1, push_fetch;
  logic invalidation, mark_q1, mark_q0, mark_c, mark_w, bit_set, leave;
  logic move_q1, move_r, load_r, bit_arrive;
  logic request_room, merge_ready, new_slot_free, fetch_slot_free;
  logic [1:0] new_slot_pick, fetch_slot_pick;

  // Write-back leaves the register: as a request, or silently when it
  // changed nothing.
  assign send   = w_valid && (!w_request || request_room);
  assign finish = c_valid && c_done && (!w_valid || send);

  // W forwards only a result whose tail words are in its slot or that has
  // no tail. A state fetch brings no tail words, so a read or a mode write
  // that kept a valid tail leaves W silently and the item behind fetches.
  assign start_forward = w_valid && q_match[POS_Q0][POS_W] && (w_has_tail || !w_context.tail_valid);
  assign start = q_valid[POS_Q0] && !c_valid
                 && (start_forward || q_source[POS_Q0] == SOURCE_FETCHED)
                 && (q_item[POS_Q0].entry.kind == ENTRY_MODE || q_item[POS_Q0].entry.kind == ENTRY_READ
                     || (q_item[POS_Q0].entry.kind == ENTRY_WINDOW && merge_ready && new_slot_free));

  // Prefetch of the two oldest queued items with no older item of their
  // flow in the lane; one request enters the request queue per cycle. An
  // invalidation never fetches.
  assign prefetch_q0 = q_valid[POS_Q0] && q_item[POS_Q0].entry.kind != ENTRY_INVALIDATE
                       && q_source[POS_Q0] == SOURCE_NONE
                       && !q_match[POS_Q0][POS_W] && !q_match[POS_Q0][POS_C];
  assign prefetch_q1 = q_valid[POS_Q1] && q_item[POS_Q1].entry.kind != ENTRY_INVALIDATE
                       && q_source[POS_Q1] == SOURCE_NONE
                       && !q_match[POS_Q1][POS_W] && !q_match[POS_Q1][POS_C] && !q_match[POS_Q1][POS_Q0];

  // INVALIDATIONS
  // An invalidation is handled in R and never moves on, so the two
  // prefetch places hold only items that fetch. It marks the newest older
  // item of its flow, in Q1, Q0, C or W, and the mark follows that item.
  // W is marked only in a cycle in which its write-back is not sent,
  // because a mark made as it leaves would be lost; the invalidation then
  // takes the bit path in the next cycle. With no older item of its flow in
  // the lane it sets the flow's bit. Fetches and invalidations share one
  // port of the bit RAMs, so a fetch waits in that cycle, and an
  // invalidation waits in the cycle after a fetch, in which the fetched bit
  // is cleared.
  logic [POSITIONS-1:0] older;

  assign invalidation = q_valid[POS_R] && q_item[POS_R].entry.kind == ENTRY_INVALIDATE;
  assign older   = q_match[POS_R];
  assign mark_q1 = invalidation && older[POS_Q1];
  assign mark_q0 = invalidation && !older[POS_Q1] && older[POS_Q0];
  assign mark_c  = invalidation && !older[POS_Q1] && !older[POS_Q0] && older[POS_C];
  assign mark_w  = invalidation && !older[POS_Q1] && !older[POS_Q0] && !older[POS_C] && older[POS_W] && !send;
  assign bit_set = invalidation && older[POS_Q1:POS_W] == '0 && !bit_arrive;
  assign leave   = mark_q1 || mark_q0 || mark_c || mark_w || bit_set;

  assign push_fetch  = (prefetch_q0 || prefetch_q1) && request_room && fetch_slot_free
                       && !(send && w_request) && !bit_set;

  // Queue moves: an item moves up when the place ahead was free at the
  // start of the cycle. Moving into a place freed in the same cycle would
  // chain the start decision through every position. R is the exception:
  // it also loads as an invalidation leaves it by a mark of Q1, Q0 or C or
  // by its bit, which depend on registers alone, so that a clean-up's
  // invalidations pass at one per cycle. A mark of W waits on W's send and
  // is left out.
  logic leave_early;

  assign leave_early = mark_q1 || mark_q0 || mark_c || bit_set;
  assign move_q1 = q_valid[POS_Q1] && !q_valid[POS_Q0];
  assign move_r  = q_valid[POS_R] && !q_valid[POS_Q1] && !invalidation;
  assign load_r  = !fifo_empty && (!q_valid[POS_R] || leave_early);
  assign fifo_pop = load_r;

  // Destination of the item at each position after this cycle
  logic [POSITIONS-1:0] dest [POSITIONS];
  logic [POSITIONS-1:0] alive;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++)
      dest[p] = '0;
    dest[POS_W][POS_W]    = !send;
    dest[POS_C][POS_W]    = finish;
    dest[POS_C][POS_C]    = !finish;
    dest[POS_Q0][POS_C]   = start;
    dest[POS_Q0][POS_Q0]  = !start;
    dest[POS_Q1][POS_Q0]  = move_q1;
    dest[POS_Q1][POS_Q1]  = !move_q1;
    dest[POS_R][POS_Q1]   = move_r;
    dest[POS_R][POS_R]    = !move_r && !leave;
  end

  // Relations follow both items to their new positions.
  function automatic logic [POSITIONS-1:0] remap(input logic [POSITIONS-1:0] match,
                                                input logic [POSITIONS-1:0] to [POSITIONS]);
    logic [POSITIONS-1:0] r;
    r = '0;
    for (int p = 0; p < POSITIONS; p++)
      if (match[p])
        r = r | to[p];
    return r;
  endfunction

  // Relations of the item entering R, from compares with registered flows
  logic [POSITIONS-1:0] head_match;

  always_comb begin
    head_match          = '0;
    head_match[POS_W]   = w_valid && w_flow == fifo_head.entry.flow;
    head_match[POS_C]   = c_valid && c_entry.flow == fifo_head.entry.flow;
    head_match[POS_Q0]  = q_valid[POS_Q0] && q_item[POS_Q0].entry.flow == fifo_head.entry.flow;
    head_match[POS_Q1]  = q_valid[POS_Q1] && q_item[POS_Q1].entry.flow == fifo_head.entry.flow;
    head_match[POS_R]   = q_valid[POS_R] && q_item[POS_R].entry.flow == fifo_head.entry.flow;
  end

  assign alive = {q_valid[POS_R], q_valid[POS_Q1], q_valid[POS_Q0], c_valid, w_valid};

  // FETCH RESPONSES
  // A response fills the fetched context RAM; the state comes with the
  // last beat and marks the item that fetched into that slot.
  logic                   response_last;
  logic [POS_Q1:POS_Q0]   bit_hit;
  context_t [POS_Q1:POS_Q0] response_context;

  assign response_last = response_valid && response_beat == 2'd3;

  always_comb
    for (int p = POS_Q0; p <= POS_Q1; p++)
      response_context[p] = q_kept[p] || bit_hit[p] ? invalidated(from_words(response_state))
                                                     : from_words(response_state);

  // A tail that the kept bit takes off is not in use, so the engine writes
  // no parity event for it. The flag is registered at every beat, and the
  // engine reads it before the last beat lands. A mark takes the tail off
  // the marked item's result only, so the item's own tail is in use.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      response_drops_tail <= 1'b0;
    end else if (response_valid) begin
      response_drops_tail <= 1'b0;
      for (int p = POS_Q0; p <= POS_Q1; p++)
        if (q_valid[p] && q_source[p] == SOURCE_FETCHING && q_tag[p] == response_tag && (q_kept[p] || bit_hit[p]))
          response_drops_tail <= 1'b1;
    end
  end

  // INVALIDATION BITS
  // One bit per owned flow in two RAMs of 16,384 x 1, split by flow bit 16
  // and addressed by flow bits 15:2. Port A reads the bit of a fetch, then
  // clears it in the next cycle, in which no fetch can be issued, and sets
  // the bit of an invalidation. Port B only clears, 16 bits at a time.
  localparam int BIT_ADDR_W   = FLOW_W - 3;
  localparam int CLEAR_ADDR_W = BIT_ADDR_W - 4;

  logic [FLOW_W-1:0]       fetch_flow, bit_flow;
  logic [BIT_ADDR_W-1:0]   bit_address;             // of the last fetch, cleared a cycle later
  logic [CLEAR_ADDR_W-1:0] clear_count;
  logic [1:0]              bit_read, bit_value;
  logic                    bit_high, bit_high_late, bit_late;
  logic [1:0]              bit_tag, bit_tag_late;

  assign fetch_flow = prefetch_q0 ? q_item[POS_Q0].entry.flow : q_item[POS_Q1].entry.flow;
  assign bit_flow   = bit_set ? q_item[POS_R].entry.flow : fetch_flow;

  for (genvar h = 0; h < 2; h++) begin : bit_rams
    // The ports never meet on one address, and port A never reads and
    // writes in one cycle, so collisions are left undefined. That lets
    // port B take the 18-bit configuration.
    (* no_rw_check *)
    logic                  bits [2**BIT_ADDR_W];
    logic                  read, write;
    logic [BIT_ADDR_W-1:0] address;

    assign read    = push_fetch && fetch_flow[FLOW_W-1] == 1'(h);
    assign write   = (bit_set && bit_flow[FLOW_W-1] == 1'(h)) || (bit_arrive && bit_high == 1'(h));
    assign address = bit_arrive ? bit_address : bit_flow[FLOW_W-2:2];

    always_ff @(posedge clk_core) begin
      if (read)
        bit_read[h] <= bits[address];
      if (write)
        bits[address] <= bit_set;
    end

    always_ff @(posedge clk_core)
      if (clearing)
        for (int i = 0; i < 16; i++)
          bits[{clear_count, 4'(i)}] <= 1'b0;
  end

  // Both RAMs are cleared at once after reset, 1,024 cycles.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (&clear_count)
        clearing <= 1'b0;
    end
  end

  assign clear_done = !clearing;

  // The bit read by a fetch leaves the RAM a cycle later and is registered
  // once more, because the RAM's clock to output leaves too little of the
  // cycle. It is kept two cycles after the fetch by the item that fetched
  // into that slot, which cannot have its answer yet.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bit_arrive <= 1'b0;
      bit_late   <= 1'b0;
    end else begin
      bit_arrive <= push_fetch;
      bit_late   <= bit_arrive;
    end
    if (push_fetch) begin
      bit_tag     <= fetch_slot_pick;
      bit_high    <= fetch_flow[FLOW_W-1];
      bit_address <= fetch_flow[FLOW_W-2:2];
    end
    bit_value     <= bit_read;
    bit_tag_late  <= bit_tag;
    bit_high_late <= bit_high;
  end

  always_comb
    for (int p = POS_Q0; p <= POS_Q1; p++)
      bit_hit[p] = bit_late && bit_value[bit_high_late] && q_valid[p] && q_source[p] == SOURCE_FETCHING
                   && q_tag[p] == bit_tag_late;

`ifndef SYNTHESIS
  // CHECKS
  logic [POS_Q1:POS_Q0] bit_owner;
  logic [FLOW_W-1:0]    bit_set_flow;
  int                   invalidation_cycles;
  logic                 c_owes, w_owes;         // a kept bit or a mark not yet written back
  logic                 c_marked_seen, w_marked_seen;

  always_comb begin
    bit_set_flow = q_item[POS_R].entry.flow;
    for (int p = POS_Q0; p <= POS_Q1; p++)
      bit_owner[p] = q_valid[p] && q_source[p] == SOURCE_FETCHING && q_tag[p] == bit_tag_late;
  end

  always @(posedge clk_core) begin
    if (rst_core || !invalidation || leave)
      invalidation_cycles <= 0;
    else
      invalidation_cycles <= invalidation_cycles + 1;
    if (rst_core) begin
      c_owes        <= 1'b0;
      w_owes        <= 1'b0;
      c_marked_seen <= 1'b0;
      w_marked_seen <= 1'b0;
    end else begin
      if (start)
        c_owes <= !start_forward && q_kept[POS_Q0] || q_marked[POS_Q0] || mark_q0;
      else if (mark_c && !finish)
        c_owes <= 1'b1;
      if (finish)
        w_owes <= c_owes || mark_c;
      else if (mark_w)
        w_owes <= 1'b1;
      if (start)
        c_marked_seen <= q_marked[POS_Q0] || mark_q0;
      else if (mark_c)
        c_marked_seen <= 1'b1;
      if (finish)
        w_marked_seen <= c_marked_seen || mark_c;
      else if (mark_w)
        w_marked_seen <= 1'b1;
    end
  end

  always @(posedge clk_core)
    if (!rst_core) begin
      if (push_fetch && q_item[prefetch_q0 ? POS_Q0 : POS_Q1].entry.kind == ENTRY_INVALIDATE)
        $fatal(1, "lane %0d: an invalidation of flow %0d issued a fetch", LANE, fetch_flow);
      if (push_fetch && q_kept[prefetch_q0 ? POS_Q0 : POS_Q1])
        $fatal(1, "lane %0d: flow %0d fetched for an item that already keeps a bit", LANE, fetch_flow);
      if (bit_set && ((w_valid && w_flow == bit_set_flow) || (c_valid && c_entry.flow == bit_set_flow)
                      || (q_valid[POS_Q0] && q_item[POS_Q0].entry.flow == bit_set_flow)
                      || (q_valid[POS_Q1] && q_item[POS_Q1].entry.flow == bit_set_flow)))
        $fatal(1, "lane %0d: bit of flow %0d set while an older item of the flow is in the lane", LANE, bit_set_flow);
      if (q_valid[POS_Q0] && q_item[POS_Q0].entry.kind == ENTRY_INVALIDATE
          || q_valid[POS_Q1] && q_item[POS_Q1].entry.kind == ENTRY_INVALIDATE)
        $fatal(1, "lane %0d: an invalidation moved past R", LANE);
      if (bit_set && push_fetch)
        $fatal(1, "lane %0d: bit set and read in one cycle", LANE);
      if (bit_arrive && (bit_set || push_fetch))
        $fatal(1, "lane %0d: bit RAM port used while a fetched bit is cleared", LANE);
      if (clearing && (bit_set || push_fetch || q_valid != '0))
        $fatal(1, "lane %0d: queue in use while the bits are cleared", LANE);
      if (bit_late && bit_owner != 2'b01 && bit_owner != 2'b10)
        $fatal(1, "lane %0d: bit read for fetch slot %0d found no single fetching item", LANE, bit_tag_late);
      if (start && start_forward && q_kept[POS_Q0])
        $fatal(1, "lane %0d: item with a kept bit started from W", LANE);
      if (start && !start_forward && q_kept[POS_Q0] && q_context[POS_Q0].tail_valid)
        $fatal(1, "lane %0d: item with a kept bit started with a tail", LANE);
      if (start && q_item[POS_Q0].entry.kind == ENTRY_INVALIDATE)
        $fatal(1, "lane %0d: an invalidation of flow %0d started", LANE, bit_set_flow);
      if (c_valid && c_context.mode == MODE_BYPASS && c_context.tail_valid)
        $fatal(1, "lane %0d: flow %0d in bypass mode started with a tail", LANE, c_entry.flow);
      if (invalidation && invalidation_cycles >= 2 && !leave)
        $fatal(1, "lane %0d: invalidation of flow %0d holds R for more than three cycles", LANE, bit_set_flow);
      if (send && w_owes && !w_request)
        $fatal(1, "lane %0d: flow %0d left W with a kept bit or a mark and no write-back", LANE, w_flow);
      if (send && w_marked_seen && (w_context.tail_valid || !w_context.disc))
        $fatal(1, "lane %0d: marked result of flow %0d left W with a tail or without DISC", LANE, w_flow);
    end
`endif

  // QUEUE REGISTERS
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int p = POS_Q0; p <= POS_R; p++)
        q_valid[p] <= 1'b0;
    end else begin
      q_valid[POS_Q0] <= move_q1 || (q_valid[POS_Q0] && !start);
      q_valid[POS_Q1] <= move_r || (q_valid[POS_Q1] && !move_q1);
      q_valid[POS_R]  <= load_r || (q_valid[POS_R] && !move_r && !leave);
    end

    // Items
    if (move_q1) begin
      q_item[POS_Q0]    <= q_item[POS_Q1];
      q_source[POS_Q0]  <= q_source[POS_Q1];
      q_tag[POS_Q0]     <= q_tag[POS_Q1];
      q_context[POS_Q0] <= q_context[POS_Q1];
      q_match[POS_Q0]   <= remap(q_match[POS_Q1], dest) & alive_next();
    end else begin
      q_match[POS_Q0]   <= remap(q_match[POS_Q0], dest) & alive_next();
    end
    if (move_r) begin
      q_item[POS_Q1]    <= q_item[POS_R];
      q_source[POS_Q1]  <= SOURCE_NONE;
      q_match[POS_Q1]   <= remap(q_match[POS_R], dest) & alive_next();
    end else begin
      q_match[POS_Q1]   <= remap(q_match[POS_Q1], dest) & alive_next();
    end
    if (load_r) begin
      q_item[POS_R]  <= fifo_head;
      q_match[POS_R] <= remap(head_match, dest) & alive_next();
    end else begin
      q_match[POS_R] <= remap(q_match[POS_R], dest) & alive_next();
    end

    // Prefetch: the older of the two goes first. An item that fetches has
    // no context yet, so Q0 cannot start in the same cycle.
    if (push_fetch) begin
      if (prefetch_q0) begin
        q_source[POS_Q0] <= SOURCE_FETCHING;
        q_tag[POS_Q0]    <= fetch_slot_pick;
      end else if (move_q1) begin
        q_source[POS_Q0] <= SOURCE_FETCHING;
        q_tag[POS_Q0]    <= fetch_slot_pick;
      end else begin
        q_source[POS_Q1] <= SOURCE_FETCHING;
        q_tag[POS_Q1]    <= fetch_slot_pick;
      end
    end

    // Marks move with their items
    if (move_q1)
      q_marked[POS_Q0] <= q_marked[POS_Q1] || mark_q1;
    else if (start)
      q_marked[POS_Q0] <= 1'b0;
    else if (mark_q0)
      q_marked[POS_Q0] <= 1'b1;
    if (move_r || move_q1)
      q_marked[POS_Q1] <= 1'b0;
    else if (mark_q1)
      q_marked[POS_Q1] <= 1'b1;

    // Kept bits move with their items
    if (move_q1)
      q_kept[POS_Q0] <= q_kept[POS_Q1] || bit_hit[POS_Q1];
    else if (bit_hit[POS_Q0])
      q_kept[POS_Q0] <= 1'b1;
    if (move_r)
      q_kept[POS_Q1] <= 1'b0;
    else if (bit_hit[POS_Q1])
      q_kept[POS_Q1] <= 1'b1;

    // Responses land wherever the item is now, with a kept bit applied
    if (response_last) begin
      for (int p = POS_Q0; p <= POS_Q1; p++) begin
        if (q_valid[p] && q_source[p] == SOURCE_FETCHING && q_tag[p] == response_tag) begin
          if (p == POS_Q1 && move_q1) begin
            q_source[POS_Q0]  <= SOURCE_FETCHED;
            q_context[POS_Q0] <= response_context[p];
          end else if (!(p == POS_Q0 && start)) begin
            q_source[p]  <= SOURCE_FETCHED;
            q_context[p] <= response_context[p];
          end
        end
      end
    end
  end

  // Positions that hold an item after this cycle
  function automatic logic [POSITIONS-1:0] alive_next();
    logic [POSITIONS-1:0] a;
    a = '0;
    for (int p = 0; p < POSITIONS; p++)
      if (alive[p])
        a = a | dest[p];
    return a;
  endfunction

  // ITEM IN PROGRESS
  logic [6:0]  start_tail_len;
  context_t    start_context;
  logic [2:0]  start_tail_slot;
  logic [11:0] joined;

  assign start_context   = start_forward ? w_context : q_context[POS_Q0];
  assign start_tail_slot = start_forward ? w_tail_slot : {1'b0, q_tag[POS_Q0]};
  assign start_tail_len  = start_context.tail_valid ? start_context.tail_len : 7'd0;

  // New context of the item, ready before it finishes. A bypass window
  // keeps no tail, and a window that finds a reserved mode runs and leaves
  // the flow normal. A mode write that finds another value, reserved ones
  // included, changes the mode.
  logic c_bypass, c_mode_change;

  assign c_bypass      = c_context.mode == MODE_BYPASS;
  assign c_mode_change = c_entry.kind == ENTRY_MODE && c_entry.mode != c_context.mode;

  always_comb begin
    c_result = c_context;
    joined   = 12'(c_context.tail_valid ? c_context.tail_len : 7'd0) + 12'(c_entry.payload_len);
    if (c_entry.kind == ENTRY_WINDOW) begin
      c_result.wseq       = c_context.wseq + 32'd1;
      c_result.tail_len   = c_bypass ? 7'd0 : joined > 12'd64 ? 7'd64 : 7'(joined);
      c_result.tail_valid = !c_bypass;
      c_result.disc       = 1'b0;
      c_result.mode       = c_bypass ? MODE_BYPASS : MODE_NORMAL;
      c_result.windows    = c_context.windows + 32'd1;
      c_result.bytes      = c_context.bytes + 64'(c_entry.payload_len);
    end else if (c_mode_change) begin
      c_result.mode       = c_entry.mode;
      c_result.tail_len   = '0;
      c_result.tail_valid = 1'b0;
      c_result.disc       = 1'b1;
    end
    if (c_marked || mark_c) begin
      c_result.tail_len   = '0;
      c_result.tail_valid = 1'b0;
      c_result.disc       = 1'b1;
    end
  end

  // A read or a mode write that changes nothing leaves its context as the
  // engine holds it, unless it keeps a bit or a mark.
  assign c_writes = c_entry.kind == ENTRY_WINDOW || c_mode_change || c_kept || c_marked || mark_c;

  logic merge_tail_done;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      c_valid  <= 1'b0;
      c_done   <= 1'b0;
      c_marked <= 1'b0;
    end else begin
      if (finish)
        c_valid <= 1'b0;
      if (start) begin
        c_valid <= 1'b1;
        c_done  <= q_item[POS_Q0].entry.kind != ENTRY_WINDOW;
      end else if (merge_tail_done) begin
        c_done <= 1'b1;
      end
      if (start)
        c_marked <= q_marked[POS_Q0] || mark_q0;
      else if (mark_c)
        c_marked <= 1'b1;
    end
    if (start) begin
      c_entry     <= q_item[POS_Q0].entry;
      c_entry_stamp <= q_item[POS_Q0].stamp;
      c_context   <= start_context;
      c_tail_slot <= start_tail_slot;
      c_new_slot  <= {1'b1, new_slot_pick};
      c_has_tail  <= start_context.tail_valid && (start_forward || q_item[POS_Q0].entry.kind == ENTRY_WINDOW);
      c_kept      <= !start_forward && q_kept[POS_Q0];
    end
    if (start_window)
      c_stamp <= q_item[POS_Q0].entry.arrival;
  end

  // WRITE-BACK REGISTER
  // A mark changes W's context in place, so W then writes back.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      w_valid <= 1'b0;
    end else begin
      if (send)
        w_valid <= 1'b0;
      if (finish)
        w_valid <= 1'b1;
    end
    if (finish) begin
      w_flow      <= c_entry.flow;
      w_stamp     <= c_entry_stamp;
      w_context   <= c_result;
      w_request   <= c_writes;
      w_has_tail  <= c_entry.kind == ENTRY_WINDOW || (c_has_tail && !c_writes);
      w_tail_slot <= c_entry.kind == ENTRY_WINDOW ? c_new_slot : c_tail_slot;
    end else if (mark_w) begin
      w_context.tail_len   <= '0;
      w_context.tail_valid <= 1'b0;
      w_context.disc       <= 1'b1;
      w_request            <= 1'b1;
    end
  end

  // FLOW READS AND STATISTICS
  // A read's result is the context it started from, with a kept bit
  // applied, and C holds it until the next start, which comes a cycle
  // after the read leaves C at the earliest. The answer is read from there
  // in that cycle, so a mark made since does not reach it.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_answer_valid  <= 1'b0;
      stat_mode_write    <= 1'b0;
      stat_reserved_mode <= 1'b0;
    end else begin
      read_answer_valid  <= finish && c_entry.kind == ENTRY_READ;
      stat_mode_write    <= finish && c_entry.kind == ENTRY_MODE;
      stat_reserved_mode <= finish && (c_entry.kind == ENTRY_WINDOW || c_entry.kind == ENTRY_MODE)
                            && c_context.mode[1];
    end
  end

  always_comb begin
    read_answer            = '0;
    read_answer.flow       = c_entry.flow;
    read_answer.tag        = c_entry.tag;
    read_answer.mode       = c_context.mode;
    read_answer.tail_valid = c_context.tail_valid;
    read_answer.tail_len   = c_context.tail_valid ? c_context.tail_len : 7'd0;
    read_answer.disc       = c_context.disc;
    read_answer.wseq       = c_context.wseq;
    read_answer.windows    = c_context.windows;
    read_answer.bytes      = c_context.bytes;
  end

  // REQUEST QUEUE
  // Fetches and write-backs leave in the order they were made, so a fetch
  // never passes a write-back of the lane.
  typedef struct packed {
    logic              write;
    logic [FLOW_W-1:0] flow;
    logic [15:0]       stamp;
    logic [1:0]        tag;
    logic [STATE_W-1:0] state;
    logic              state_only;        // fetch or write of SRAM T alone
    logic [1:0]        tail_slot;         // new-tail slot of a write-back
  } request_t;

  request_t   requests [2];
  logic [1:0] request_in, request_out;
  logic       request_push, request_pop, transferring;
  request_t   request_new;
  logic [2:0] transfer_beat;
  logic [1:0] transfer_slot;

  assign request_room = (request_in - request_out) != 2'd2;
  assign request_push = (send && w_request) || push_fetch;

  always_comb begin
    request_new = '0;
    if (send && w_request) begin
      request_new.write     = 1'b1;
      request_new.flow      = w_flow;
      request_new.stamp     = w_stamp;
      request_new.state      = to_words(w_context);
      request_new.state_only = !w_context.tail_valid;
      request_new.tail_slot  = w_tail_slot[1:0];
    end else begin
      request_new.flow       = fetch_flow;
      request_new.stamp      = prefetch_q0 ? q_item[POS_Q0].stamp : q_item[POS_Q1].stamp;
      request_new.tag        = fetch_slot_pick;
      request_new.state_only = (prefetch_q0 ? q_item[POS_Q0].entry.kind : q_item[POS_Q1].entry.kind) != ENTRY_WINDOW;
    end
  end

  // The free entry is written in every cycle with room, pushed or not, so
  // its enables come from the queue pointers alone and not from the
  // request decision.
  always_ff @(posedge clk_core) begin
    if (request_room)
      requests[request_in[0]] <= request_new;
  end

  assign request_valid = request_in != request_out && !transferring;
  assign request_write = requests[request_out[0]].write;
  assign request_flow  = requests[request_out[0]].flow;
  assign request_stamp = requests[request_out[0]].stamp;
  assign request_tag   = requests[request_out[0]].tag;
  assign request_state = requests[request_out[0]].state;
  assign request_state_only = requests[request_out[0]].state_only;
  assign request_pop   = request_valid && request_ready;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_in    <= '0;
      request_out   <= '0;
      transferring  <= 1'b0;
      transfer_beat <= '0;
    end else begin
      if (request_push)
        request_in <= request_in + 1'b1;
      if (request_pop)
        request_out <= request_out + 1'b1;
      if (request_pop && request_write && !request_state_only) begin
        transferring  <= 1'b1;
        transfer_beat <= '0;
      end else if (transferring) begin
        transfer_beat <= transfer_beat + 3'd1;
        if (transfer_beat == 3'd3)
          transferring <= 1'b0;
      end
    end
    if (request_pop)
      transfer_slot <= requests[request_out[0]].tail_slot;
  end

  // TAIL RAMS
  // Slots 0 to 3 hold fetched tails, slots 4 to 7 new tails. The new tails
  // are kept twice, for the merger and for the write-back beats.
  logic [127:0] fetched_tails [16];
  logic [127:0] new_tails     [16];
  logic [127:0] new_tails_out [16];
  logic [4:0]   tail_read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]   new_tail_addr;                   // always in the new-tail half
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] tail_read_data, new_tail_data;
  logic         new_tail_write;

  always_ff @(posedge clk_core) begin
    if (response_valid)
      fetched_tails[{response_tag, response_beat}] <= response_data;
  end

  always_ff @(posedge clk_core) begin
    if (new_tail_write) begin
      new_tails[new_tail_addr[3:0]]     <= new_tail_data;
      new_tails_out[new_tail_addr[3:0]] <= new_tail_data;
    end
  end

  assign tail_read_data = tail_read_addr[4] ? new_tails[tail_read_addr[3:0]]
                                            : fetched_tails[tail_read_addr[3:0]];

  always_ff @(posedge clk_core) begin
    if (rst_core)
      wb_data_valid <= 1'b0;
    else
      wb_data_valid <= transferring;
    wb_data <= new_tails_out[{transfer_slot, transfer_beat[1:0]}];
  end

  // SLOT ALLOCATION
  // A slot is free when no item, register or request refers to it.
  logic [3:0] fetch_used, new_used;

  always_comb begin
    fetch_used = '0;
    new_used   = '0;
    for (int p = POS_Q0; p <= POS_Q1; p++)
      if (q_valid[p] && q_source[p] != SOURCE_NONE)
        fetch_used[q_tag[p]] = 1'b1;
    if (c_valid && c_has_tail) begin
      if (c_tail_slot[2])
        new_used[c_tail_slot[1:0]] = 1'b1;
      else
        fetch_used[c_tail_slot[1:0]] = 1'b1;
    end
    if (c_valid && c_entry.kind == ENTRY_WINDOW)
      new_used[c_new_slot[1:0]] = 1'b1;
    if (w_valid && w_has_tail) begin
      if (w_tail_slot[2])
        new_used[w_tail_slot[1:0]] = 1'b1;
      else
        fetch_used[w_tail_slot[1:0]] = 1'b1;
    end
    for (int i = 0; i < 2; i++)
      if ((request_in - request_out == 2'd2 || (request_in != request_out && request_out[0] == 1'(i)))
          && requests[i].write && !requests[i].state_only)
        new_used[requests[i].tail_slot] = 1'b1;
    if (transferring)
      new_used[transfer_slot] = 1'b1;
  end

  // The free slots are picked from the use of the cycle before. A slot can
  // only be late to come free. A new-tail slot is taken only by a start,
  // which keeps the next start away for the length of a window, and a
  // fetch slot is never taken in two cycles in a row.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fetch_slot_free <= 1'b0;
      fetch_slot_pick <= '0;
      new_slot_free   <= 1'b0;
      new_slot_pick   <= '0;
    end else begin
      fetch_slot_free <= fetch_used != 4'hF && !push_fetch;
      new_slot_free   <= new_used != 4'hF;
      for (int s = 3; s >= 0; s--) begin
        if (!fetch_used[s])
          fetch_slot_pick <= 2'(s);
        if (!new_used[s])
          new_slot_pick <= 2'(s);
      end
    end
  end

  // POOL READER
  logic [127:0] payload_data;
  logic         payload_valid, payload_ready;

  logic reader_slot_ready;

  assign slot_ready = reader_slot_ready && !rst_core;

  lane_pool_reader #(
    .LANE             (LANE),
    .POOL_READ_LATENCY(POOL_READ_LATENCY)
  ) reader (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .slot              (slot),
    .slot_valid        (slot_valid),
    .slot_ready        (reader_slot_ready),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free),
    .slot_free_ready   (slot_free_ready),
    .pool_phase        (pool_phase),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .rd_valid          (rd_valid),
    .window_valid      (window_valid),
    .window_ready      (window_ready),
    .window_payload_len(window_payload_len),
    .payload_data      (payload_data),
    .payload_valid     (payload_valid),
    .payload_ready     (payload_ready)
  );

  // MERGER
  logic          out_space, out_reserve, out_window_space, out_window;
  ready_window_t out_record;
  logic          out_write, out_header;
  logic [127:0]  out_data;

  assign start_window = start && q_item[POS_Q0].entry.kind == ENTRY_WINDOW;

  lane_merge #(.CONTEXT_W(3)) merge (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .start_valid      (start_window),
    .start_ready      (merge_ready),
    .start_flow       (q_item[POS_Q0].entry.flow),
    .start_channel    (q_item[POS_Q0].entry.channel),
    .start_cont       (q_item[POS_Q0].entry.cont),
    .start_last       (q_item[POS_Q0].entry.last),
    .start_disc       (start_context.disc),
    .start_bypass     (start_context.mode == MODE_BYPASS),
    .start_payload_len(q_item[POS_Q0].entry.payload_len),
    .start_charge     (q_item[POS_Q0].entry.charge),
    .start_wseq       (start_context.wseq),
    .start_tail_len   (start_tail_len),
    .start_tail_slot  (start_tail_slot),
    .start_new_slot   ({1'b1, new_slot_pick}),
    .payload_data     (payload_data),
    .payload_valid    (payload_valid),
    .payload_ready    (payload_ready),
    .tail_read_addr   (tail_read_addr),
    .tail_read_data   (tail_read_data),
    .new_tail_write   (new_tail_write),
    .new_tail_addr    (new_tail_addr),
    .new_tail_data    (new_tail_data),
    .new_tail_done    (merge_tail_done),
    .out_space        (out_space),
    .out_reserve      (out_reserve),
    .out_window_space (out_window_space),
    .out_window       (out_window),
    .out_record       (out_record),
    .out_write        (out_write),
    .out_data         (out_data),
    .out_header       (out_header)
  );

  // OUTPUT BUFFER
  // The window record takes the closing cell's arrival count, so egress
  // can measure the window's latency. The merger pushes the record a cycle
  // after the header issues and takes no new window before then, so
  // c_stamp still holds it.
  ready_window_t out_stamped;

  always_comb begin
    out_stamped       = out_record;
    out_stamped.stamp = c_stamp;
  end

  lane_out_buffer buffer (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .space        (out_space),
    .reserve      (out_reserve),
    .window_space (out_window_space),
    .window_push  (out_window),
    .window_record(out_stamped),
    .write        (out_write),
    .write_data   (out_data),
    .write_header (out_header),
    .head         (head),
    .head_valid   (head_valid),
    .grant        (grant),
    .beat_data    (beat_data),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_bytes_m1(beat_bytes_m1),
    .beat_ready   (beat_ready)
  );

endmodule
