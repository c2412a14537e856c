// Unit testbench of a lane's invalidations, mode writes, flow reads and bypass windows, with the flow-state engine.
`timescale 1ns/1ps
module lane_invalidate_tb;
  import normalizer_pkg::*;

  localparam int LANE = 1;
  localparam int CLEAR_CYCLES = 16384;   // invalidation bits cleared after a clk_core reset
  localparam int RATE_FLOWS = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5.555 clk = !clk;

  always @(posedge clk)
    cycle++;

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  int    fault_mode = 0;       // 1: the golden model forgets the first invalidation
  string test_name = "start";
  int    failed_before = 0;
  string summary[$];

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [%s] %s (cycle %0d)", test_name, what, cycle);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    failed_before = failed;
    $display("-- %s", name);
  endtask

  task automatic end_test();
    summary.push_back($sformatf("%s  %s", failed == failed_before ? "pass" : "FAIL", test_name));
    $display("%s  %s", failed == failed_before ? "pass" : "FAIL", test_name);
  endtask

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] s;
    s = 32'hFFFFFFFF;
    foreach (data[i]) begin
      s[7:0] = s[7:0] ^ data[i];
      for (int b = 0; b < 8; b++)
        s = s[0] ? (s >> 1) ^ 32'hEDB88320 : (s >> 1);
    end
    return ~s;
  endfunction

  // POOL
  logic        pool_write = 1'b0;
  logic [13:0] pool_word;
  logic [71:0] pool_data;
  logic [1:0]  phase;
  logic [7:0]  rd_en [LANES];
  logic [POOL_ADDR_W-1:0] rd_addr [LANES][PAIRS_PER_GROUP];
  logic [71:0] rd_data [LANES][PAIRS_PER_GROUP];
  logic [7:0]  rd_valid [LANES];
  logic [7:0]  lane_rd_en;
  logic [POOL_ADDR_W-1:0] lane_rd_addr [PAIRS_PER_GROUP];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rd_en[l] = (l == LANE) ? lane_rd_en : 8'd0;
      for (int j = 0; j < PAIRS_PER_GROUP; j++)
        rd_addr[l][j] = (l == LANE) ? lane_rd_addr[j] : '0;
    end
  end

  page_pool pool (
    .clk_rx(clk), .wr_en(pool_write), .wr_word(pool_word), .wr_data(pool_data),
    .clk_core(clk), .rst_core(rst), .phase(phase),
    .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data), .rd_valid(rd_valid)
  );

  // LANE
  lane_entry_t       entry;
  logic              entry_valid = 1'b0, entry_ready;
  logic [SLOT_W-1:0] slot;
  logic              slot_valid = 1'b0, slot_ready;
  logic              free_valid, free_ready = 1'b0;
  logic [SLOT_W-1:0] free_slot;
  ready_window_t     head;
  logic              head_valid, grant = 1'b0;
  logic [127:0]      beat_data;
  logic              beat_valid, beat_last, beat_ready = 1'b0;
  logic [3:0]        beat_bytes_m1;
  logic [15:0]       stamp_now;
  read_answer_t      read_answer;
  logic              read_answer_valid, stat_mode_write, stat_reserved_mode;

  logic              request_valid [LANES];
  logic              request_ready [LANES];
  logic              request_write [LANES];
  logic [FLOW_W-1:0] request_flow [LANES];
  logic [15:0]       request_stamp [LANES];
  logic [1:0]        request_tag [LANES];
  logic [STATE_W-1:0] request_state [LANES];
  logic              request_state_only [LANES];
  logic              wb_data_valid [LANES];
  logic [127:0]      wb_data [LANES];
  logic              response_valid [LANES];
  logic [1:0]        response_tag [LANES];
  logic [1:0]        response_beat [LANES];
  logic [127:0]      response_data [LANES];
  logic [STATE_W-1:0] response_state [LANES];
  logic              response_drops_tail [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_idle
    if (l != LANE) begin : g_other
      assign response_drops_tail[l] = 1'b0;
      assign request_valid[l] = 1'b0;
      assign request_write[l] = 1'b0;
      assign request_flow[l]  = '0;
      assign request_stamp[l] = '0;
      assign request_tag[l]   = '0;
      assign request_state[l] = '0;
      assign request_state_only[l] = 1'b0;
      assign wb_data_valid[l] = 1'b0;
      assign wb_data[l]       = '0;
    end
  end

  lane #(.LANE(LANE)) dut (
    .clk_core(clk), .rst_core(rst),
    .entry(entry), .entry_valid(entry_valid), .entry_ready(entry_ready),
    .slot(slot), .slot_valid(slot_valid), .slot_ready(slot_ready),
    .slot_free_valid(free_valid), .slot_free(free_slot), .slot_free_ready(free_ready),
    .pool_phase(phase), .rd_en(lane_rd_en), .rd_addr(lane_rd_addr),
    .rd_data(rd_data[LANE]), .rd_valid(rd_valid[LANE]),
    .head(head), .head_valid(head_valid), .grant(grant),
    .beat_data(beat_data), .beat_valid(beat_valid), .beat_last(beat_last),
    .beat_bytes_m1(beat_bytes_m1), .beat_ready(beat_ready),
    .stamp_now(stamp_now),
    .request_valid(request_valid[LANE]), .request_ready(request_ready[LANE]),
    .request_write(request_write[LANE]), .request_flow(request_flow[LANE]),
    .request_stamp(request_stamp[LANE]), .request_tag(request_tag[LANE]),
    .request_state(request_state[LANE]), .request_state_only(request_state_only[LANE]),
    .read_answer(read_answer), .read_answer_valid(read_answer_valid),
    .stat_mode_write(stat_mode_write), .stat_reserved_mode(stat_reserved_mode),
    .wb_data_valid(wb_data_valid[LANE]), .wb_data(wb_data[LANE]),
    .response_valid(response_valid[LANE]), .response_tag(response_tag[LANE]),
    .response_beat(response_beat[LANE]), .response_data(response_data[LANE]),
    .response_state(response_state[LANE]), .response_drops_tail(response_drops_tail[LANE])
  );

  // ENGINE AND SRAM CONTROLLER MODELS
  sram_cmd_t   t_cmd, b_cmd;
  logic        t_cmd_valid, t_cmd_ready, b_cmd_valid, b_cmd_ready;
  logic [71:0] t_wdata, b_wdata, t_rdata, b_rdata;
  logic        t_wdata_valid, t_wdata_ready, b_wdata_valid, b_wdata_ready;
  logic        t_rdata_valid, b_rdata_valid;
  logic        event_valid;
  logic [31:0] event_word;

  flow_state_engine engine (
    .clk_core(clk), .rst_core(rst), .stamp_now(stamp_now),
    .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
    .request_state_only(request_state_only),
    .request_flow(request_flow), .request_stamp(request_stamp), .request_tag(request_tag),
    .request_state(request_state), .wb_data_valid(wb_data_valid), .wb_data(wb_data),
    .response_valid(response_valid), .response_tag(response_tag), .response_beat(response_beat),
    .response_data(response_data), .response_state(response_state),
    .response_drops_tail(response_drops_tail),
    .event_valid(event_valid), .event_word(event_word),
    .t_cmd(t_cmd), .t_cmd_valid(t_cmd_valid), .t_cmd_ready(t_cmd_ready),
    .t_wdata(t_wdata), .t_wdata_valid(t_wdata_valid), .t_wdata_ready(t_wdata_ready),
    .t_rdata(t_rdata), .t_rdata_valid(t_rdata_valid),
    .b_cmd(b_cmd), .b_cmd_valid(b_cmd_valid), .b_cmd_ready(b_cmd_ready),
    .b_wdata(b_wdata), .b_wdata_valid(b_wdata_valid), .b_wdata_ready(b_wdata_ready),
    .b_rdata(b_rdata), .b_rdata_valid(b_rdata_valid)
  );

  sram_model model_t (
    .clk(clk), .rst(rst), .cmd(t_cmd), .cmd_valid(t_cmd_valid), .cmd_ready(t_cmd_ready),
    .wdata(t_wdata), .wdata_valid(t_wdata_valid), .wdata_ready(t_wdata_ready),
    .rdata(t_rdata), .rdata_valid(t_rdata_valid)
  );

  sram_model model_b (
    .clk(clk), .rst(rst), .cmd(b_cmd), .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready),
    .wdata(b_wdata), .wdata_valid(b_wdata_valid), .wdata_ready(b_wdata_ready),
    .rdata(b_rdata), .rdata_valid(b_rdata_valid)
  );

  // GOLDEN FLOW CONTEXTS
  typedef struct {
    int           wseq;
    bit           tail_valid;
    bit           disc;
    bit [1:0]     mode;
    int           windows;
    longint       bytes;
    byte unsigned tail[$];
  } context_t;

  context_t golden [int];

  function automatic context_t context_of(input int flow);
    context_t c;
    if (golden.exists(flow))
      return golden[flow];
    c.wseq       = 0;
    c.tail_valid = 1'b0;
    c.disc       = 1'b0;
    c.mode       = 2'd0;
    c.windows    = 0;
    c.bytes      = 0;
    c.tail       = {};
    return c;
  endfunction

  function automatic context_t invalidated(input context_t c);
    context_t r;
    r            = c;
    r.tail_valid = 1'b0;
    r.disc       = 1'b1;
    r.tail       = {};
    return r;
  endfunction

  // EXPECTED WRITE-BACKS
  // Every item leaves the result it must write back, in queue order. A
  // window or a mode change must be written back. Reads, mode writes that
  // change nothing and invalidations may go without one, so a write-back
  // may skip them. An invalidation that marks an older item replaces that
  // item's result, so a write-back may also match an invalidation's result
  // past required ones.
  typedef struct {
    int       flow;
    context_t result;
    bit       required;
    bit       absorbs;              // an invalidation's result
    string    item;
  } result_t;

  result_t results[$];

  task automatic expect_result(input int flow, input context_t c, input bit required, input string item,
                               input bit absorbs = 1'b0);
    result_t r;
    r.flow     = flow;
    r.result   = c;
    r.required = required;
    r.absorbs  = absorbs;
    r.item     = item;
    results.push_back(r);
  endtask

  function automatic bit same_state(input context_t c, input logic [STATE_W-1:0] state);
    state_word1_t w1;
    w1 = state[127:96];
    return state[159:128] == 32'(c.wseq) && w1.disc == c.disc && w1.mode == c.mode
           && w1.tail_valid == c.tail_valid && int'(w1.tail_len) == (c.tail_valid ? c.tail.size() : 0)
           && state[95:64] == 32'(c.windows) && {state[31:0], state[63:32]} == 64'(c.bytes);
  endfunction

  function automatic bit same_result(input result_t r, input logic [STATE_W-1:0] state, input bit state_only,
                                     input byte unsigned tail[$]);
    if (!same_state(r.result, state) || state_only == r.result.tail_valid)
      return 1'b0;
    foreach (r.result.tail[i])
      if (r.result.tail_valid && tail[i] != r.result.tail[i])
        return 1'b0;
    return 1'b1;
  endfunction

  int writebacks_seen = 0;
  int writes [int];

  function automatic int writes_of(input int flow);
    return writes.exists(flow) ? writes[flow] : 0;
  endfunction

  task automatic check_writeback(input int flow, input logic [STATE_W-1:0] state, input bit state_only,
                                 input byte unsigned tail[$]);
    state_word1_t w1;
    w1 = state[127:96];
    writebacks_seen++;
    forever begin
      int k, later;
      k = -1;
      foreach (results[i])
        if (results[i].flow == flow) begin
          k = i;
          break;
        end
      if (k < 0) begin
        check(1'b0, $sformatf("write-back of flow %0d with no item left to write", flow));
        return;
      end
      if (same_result(results[k], state, state_only, tail)) begin
        check(1'b1, "write-back");
        results.delete(k);
        return;
      end
      if (results[k].required) begin
        later = -1;
        for (int i = k + 1; i < results.size(); i++)
          if (results[i].flow == flow && results[i].absorbs && same_result(results[i], state, state_only, tail)) begin
            later = i;
            break;
          end
        if (later >= 0) begin
          check(1'b1, "write-back of a marked item");
          for (int i = later; i >= k; i--)
            if (results[i].flow == flow)
              results.delete(i);
          return;
        end
        check(1'b0, $sformatf("write-back of flow %0d (WSEQ %0d, tail %0d valid %0d, DISC %0d, mode %0d, state only %0d) is not the result of its %s (WSEQ %0d, tail %0d valid %0d, DISC %0d, mode %0d)",
                              flow, state[159:128], w1.tail_len, w1.tail_valid, w1.disc, w1.mode, state_only,
                              results[k].item, results[k].result.wseq, results[k].result.tail.size(),
                              results[k].result.tail_valid, results[k].result.disc, results[k].result.mode));
        results.delete(k);
        return;
      end
      results.delete(k);
    end
  endtask

  // ENGINE PORT MONITOR
  // Write-backs are compared once their four tail beats have passed, or at
  // once when they are state only, and fetch answers against the last
  // write-back of their flow.
  logic [FLOW_W-1:0] writeback_flow;
  logic [STATE_W-1:0] writeback_state;
  byte unsigned      writeback_tail[$];
  logic [STATE_W-1:0] last_written [int];
  logic [FLOW_W-1:0] fetch_flow_of_tag [4];
  int                fetch_checks = 0;
  bit                watched [int];
  int                watched_fetches = 0;
  int                watched_writebacks = 0;
  int                last_activity = 0;
  int                cleared_writebacks = 0;     // of contexts without tail and with DISC

  always @(posedge clk) begin
    if (request_valid[LANE] || wb_data_valid[LANE] || response_valid[LANE])
      last_activity = cycle;

    if (!rst && wb_data_valid[LANE]) begin
      for (int b = 0; b < 16; b++)
        writeback_tail.push_back(wb_data[LANE][127 - 8*b -: 8]);
      if (writeback_tail.size() == 64)
        check_writeback(int'(writeback_flow), writeback_state, 1'b0, writeback_tail);
    end

    if (!rst && request_valid[LANE] && request_ready[LANE]) begin
      if (watched.exists(int'(request_flow[LANE]))) begin
        if (request_write[LANE])
          watched_writebacks++;
        else
          watched_fetches++;
      end
      if (request_write[LANE]) begin
        state_word1_t w1;
        w1 = request_state[LANE][127:96];
        if (w1.disc && !w1.tail_valid)
          cleared_writebacks++;
        writes[int'(request_flow[LANE])] = writes_of(int'(request_flow[LANE])) + 1;
        writeback_flow  = request_flow[LANE];
        writeback_state = request_state[LANE];
        writeback_tail  = {};
        last_written[int'(request_flow[LANE])] = request_state[LANE];
        if (request_state_only[LANE])
          check_writeback(int'(request_flow[LANE]), request_state[LANE], 1'b1, writeback_tail);
      end else begin
        fetch_flow_of_tag[request_tag[LANE]] = request_flow[LANE];
      end
    end

    if (!rst && response_valid[LANE] && response_beat[LANE] == 2'd3) begin
      int f;
      f = int'(fetch_flow_of_tag[response_tag[LANE]]);
      fetch_checks++;
      check(response_state[LANE] == (last_written.exists(f) ? last_written[f] : '0),
            $sformatf("fetch of flow %0d returns its last write-back", f));
    end
  end

  // STIMULUS DRIVERS
  int      slot_owner[SLOTS];
  int      slots_in_use = 0;
  mailbox #(int) slot_box = new();

  task automatic wait_ready(ref logic ready);
    bit now;
    do begin
      now = ready;
      @(negedge clk);
    end while (!now);
  endtask

  initial begin
    int s;
    forever begin
      slot_box.get(s);
      slot       = SLOT_W'(s);
      slot_valid = 1'b1;
      wait_ready(slot_ready);
      slot_valid = 1'b0;
    end
  end

  always @(negedge clk)
    free_ready = $urandom_range(0, 3) != 0;

  always @(posedge clk) begin
    if (!rst && free_valid && free_ready) begin
      check(slot_owner[free_slot] == 1, $sformatf("slot %0d freed while in use", free_slot));
      slot_owner[free_slot] = 0;
      slots_in_use--;
    end
  end

  task automatic push_entry(input lane_entry_t e);
    entry       = e;
    entry_valid = 1'b1;
    wait_ready(entry_ready);
    entry_valid   = 1'b0;
    last_activity = cycle;
  endtask

  typedef struct {
    int           flow;
    byte unsigned bytes[$];
  } window_t;

  window_t expected[$];

  // A window is prepared ahead, with its payload in the pool, so that tests
  // can push queue entries in consecutive cycles.
  typedef struct {
    int           flow;
    lane_entry_t  entry;
    byte unsigned payload[$];
    int           slots[$];
  } prepared_t;

  task automatic prepare_window(input int flow, input int payload_len, output prepared_t p);
    int cells;
    cells  = (payload_len + 55) / 56;
    p.flow = flow;
    p.payload = {};
    p.slots   = {};
    for (int i = 0; i < payload_len; i++)
      p.payload.push_back(8'($urandom));
    for (int cell_index = 0; cell_index < cells; cell_index++) begin
      int s;
      do s = $urandom_range(0, SLOTS - 1); while (slot_owner[s] != 0);
      slot_owner[s] = 1;
      slots_in_use++;
      p.slots.push_back(s);
      for (int k = 0; k < 7; k++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) begin
          int index;
          index = 56 * cell_index + 8 * k + b;
          word[63 - 8*b -: 8] = index < payload_len ? p.payload[index] : 8'($urandom);
        end
        @(negedge clk);
        pool_write = 1'b1;
        pool_word  = 14'(7 * s + k);
        pool_data  = {8'd0, word};
      end
    end
    @(negedge clk);
    pool_write = 1'b0;

    p.entry             = '0;
    p.entry.kind        = ENTRY_WINDOW;
    p.entry.flow        = FLOW_W'(flow);
    p.entry.channel     = 6'($urandom);
    p.entry.cells       = 6'(cells);
    p.entry.payload_len = 11'(payload_len);
    p.entry.cont        = 1'($urandom);
    p.entry.last        = 1'($urandom);
    p.entry.charge      = charge_of(11'(payload_len));
  endtask

  // The expected window and the new context are taken from the golden
  // context when the entry is pushed, which is the flow's queue order.
  int bypass_windows = 0;
  int reserved_expected = 0;

  task automatic push_window(input prepared_t p);
    context_t     c;
    byte unsigned header[$];
    byte unsigned joined[$];
    window_t      w;
    int           tail_len, payload_len;
    bit           bypass;
    logic [31:0]  crc;
    c = context_of(p.flow);
    payload_len = p.payload.size();
    bypass = c.mode == MODE_BYPASS;
    if (bypass)
      bypass_windows++;
    if (c.mode[1])
      reserved_expected++;

    // A planted fault sends the first bypass window as a normal one
    if (fault_mode == 2 && bypass && bypass_windows == 1) begin
      bypass = 1'b0;
      c.tail_valid = 1'b1;
    end
    tail_len = c.tail_valid ? c.tail.size() : 0;
    header = {8'((p.entry.last ? 8 : 0) | (p.entry.cont ? 4 : 0) | (bypass ? 2 : 0) | (c.disc ? 1 : 0)),
              8'(p.entry.channel), 8'(payload_len >> 8), 8'(payload_len),
              8'(p.flow >> 24), 8'(p.flow >> 16), 8'(p.flow >> 8), 8'(p.flow),
              8'(c.wseq >> 24), 8'(c.wseq >> 16), 8'(c.wseq >> 8), 8'(c.wseq),
              8'(tail_len), 8'd0, 8'd0, 8'd0};
    w.flow  = p.flow;
    w.bytes = header;
    if (c.tail_valid)
      w.bytes = {w.bytes, c.tail};
    w.bytes = {w.bytes, p.payload};
    crc = crc32(w.bytes);
    w.bytes = {w.bytes, crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
    expected.push_back(w);

    if (bypass) begin
      c.tail       = {};
      c.tail_valid = 1'b0;
    end else begin
      joined = c.tail_valid ? {c.tail, p.payload} : p.payload;
      while (joined.size() > 64)
        void'(joined.pop_front());
      c.tail       = joined;
      c.tail_valid = 1'b1;
      c.mode       = MODE_NORMAL;
    end
    c.disc    = 1'b0;
    c.wseq    = c.wseq + 1;
    c.windows = c.windows + 1;
    c.bytes   = c.bytes + payload_len;
    golden[p.flow] = c;
    expect_result(p.flow, c, 1'b1, $sformatf("window WSEQ %0d", c.wseq - 1));

    push_entry(p.entry);
    foreach (p.slots[i])
      slot_box.put(p.slots[i]);
  endtask

  task automatic send_window(input int flow, input int payload_len);
    prepared_t p;
    prepare_window(flow, payload_len, p);
    push_window(p);
  endtask

  task automatic push_invalidate(input int flow, input bit forget = 1'b0);
    lane_entry_t e;
    e      = '0;
    e.kind = ENTRY_INVALIDATE;
    e.flow = FLOW_W'(flow);
    if (!forget) begin
      golden[flow] = invalidated(context_of(flow));
      expect_result(flow, golden[flow], 1'b0, "invalidation", 1'b1);
    end
    push_entry(e);
  endtask

  int mode_writes = 0;

  task automatic push_mode(input int flow, input bit [1:0] mode);
    lane_entry_t e;
    context_t    c;
    e      = '0;
    e.kind = ENTRY_MODE;
    e.flow = FLOW_W'(flow);
    e.mode = mode;
    c = context_of(flow);
    mode_writes++;
    if (c.mode[1])
      reserved_expected++;
    if (mode != c.mode) begin
      c = invalidated(c);
      c.mode = mode;
      golden[flow] = c;
      expect_result(flow, c, 1'b1, "mode change");
    end else begin
      expect_result(flow, c, 1'b0, "mode write");
    end
    push_entry(e);
  endtask

  // FLOW READS
  // The answer is the golden context at the read's place in the order.
  read_answer_t answers[$];
  logic [READ_TAG_W-1:0] read_tag = '0;
  int reads_answered = 0;

  task automatic push_read(input int flow);
    lane_entry_t  e;
    context_t     c;
    read_answer_t a;
    c = context_of(flow);
    read_tag++;
    a            = '0;
    a.flow       = FLOW_W'(flow);
    a.tag        = read_tag;
    a.mode       = c.mode;
    a.tail_valid = c.tail_valid;
    a.tail_len   = c.tail_valid ? 7'(c.tail.size()) : 7'd0;
    a.disc       = c.disc;
    a.wseq       = 32'(c.wseq);
    a.windows    = 32'(c.windows);
    a.bytes      = 64'(c.bytes);
    if (fault_mode == 3 && reads_answered + answers.size() == 0)
      a.bytes = a.bytes + 64'd1;
    answers.push_back(a);
    expect_result(flow, c, 1'b0, "read");
    e      = '0;
    e.kind = ENTRY_READ;
    e.flow = FLOW_W'(flow);
    e.tag  = read_tag;
    push_entry(e);
  endtask

  always @(posedge clk) begin
    if (!rst && read_answer_valid) begin
      reads_answered++;
      if (answers.size() == 0) begin
        check(1'b0, $sformatf("read answer of flow %0d with no read outstanding", read_answer.flow));
      end else begin
        read_answer_t want;
        want = answers.pop_front();
        check(read_answer == want, $sformatf("read answer, tag %0d", want.tag));
        if (read_answer != want)
          $display("  want %p\n  got  %p", want, read_answer);
      end
    end
  end

  // SRAM B WRITES AND STATISTICS
  int b_writes [int];
  int b_reads [int];
  int mode_write_pulses = 0;
  int reserved_pulses = 0;

  always @(posedge clk) begin
    if (!rst && b_cmd_valid && b_cmd_ready && b_cmd.write)
      b_writes[int'(b_cmd.addr) / 16] = (b_writes.exists(int'(b_cmd.addr) / 16) ? b_writes[int'(b_cmd.addr) / 16] : 0) + 1;
    if (!rst && b_cmd_valid && b_cmd_ready && !b_cmd.write)
      b_reads[int'(b_cmd.addr) / 16] = (b_reads.exists(int'(b_cmd.addr) / 16) ? b_reads[int'(b_cmd.addr) / 16] : 0) + 1;
    if (!rst && stat_mode_write)
      mode_write_pulses++;
    if (!rst && stat_reserved_mode)
      reserved_pulses++;
  end

  function automatic int b_writes_of(input int flow);
    return b_writes.exists(flow) ? b_writes[flow] : 0;
  endfunction

  function automatic int b_reads_of(input int flow);
    return b_reads.exists(flow) ? b_reads[flow] : 0;
  endfunction

  // PATHS OF THE INVALIDATIONS AND READS
  int marks_q = 0, marks_c = 0, marks_w = 0, marks_of_commands = 0, races = 0, bits_set = 0;
  int reads_forwarded = 0;
  int race_flow = -1, race_cycle = 0, races_to_bit = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.mark_c) begin
        marks_c++;
        if (dut.c_entry.kind == ENTRY_READ || dut.c_entry.kind == ENTRY_MODE)
          marks_of_commands++;
      end
      if (dut.mark_w)
        marks_w++;
      if (dut.mark_q0 || dut.mark_q1)
        marks_q++;
      if (dut.invalidation && dut.older[0] && dut.older[3:1] == 0 && dut.send) begin
        races++;
        race_flow  = int'(dut.q_item[4].entry.flow);
        race_cycle = cycle;
      end
      if (dut.bit_set) begin
        bits_set++;
        if (int'(dut.q_item[4].entry.flow) == race_flow && cycle - race_cycle <= 2)
          races_to_bit++;
      end
      if (dut.start && dut.start_forward && dut.q_item[2].entry.kind == ENTRY_READ)
        reads_forwarded++;
    end
  end

  // A jammed lane: SRAM B is held once a long window of the flow is in C,
  // so the engine keeps that window's write and takes no other. The next
  // two short windows fill the request queue with their write-backs, and
  // the third waits in W. The caller releases model_b.hold.
  task automatic jam(input int flow);
    prepared_t first, short_windows[3];
    int guard;
    prepare_window(flow, 1500, first);
    for (int i = 0; i < 3; i++)
      prepare_window(flow, 7 + 2 * i, short_windows[i]);
    push_window(first);
    guard = 0;
    while (!(dut.c_valid && int'(dut.c_entry.flow) == flow) && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    model_b.hold = 1'b1;
    for (int i = 0; i < 3; i++)
      push_window(short_windows[i]);
    guard = 0;
    while (!(dut.w_valid && int'(dut.w_flow) == flow && !dut.c_valid && !dut.request_room) && guard < 4000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 4000, "the last window of the jam waits in W");
  endtask

  // A reserved mode planted in SRAM T while the flow is idle
  task automatic plant_mode(input int flow, input bit [1:0] mode);
    logic [35:0]  word;
    state_word1_t w1;
    context_t     c;
    word = model_t.memory.exists(SRAM_ADDR_W'(8 * flow + 1)) ? model_t.memory[SRAM_ADDR_W'(8 * flow + 1)] : '0;
    w1 = word[35:4];
    w1.mode = mode;
    model_t.memory[SRAM_ADDR_W'(8 * flow + 1)] = {32'(w1), byte_parity(32'(w1))};
    last_written[flow] = sram_state(flow);
    c = context_of(flow);
    c.mode = mode;
    golden[flow] = c;
  endtask

  // EGRESS SINK
  int windows_seen = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (!rst && head_valid && $urandom_range(0, 1) == 0) begin
        bit bypass;
        bypass = head.bypass;
        grant = 1'b1;
        @(negedge clk);
        grant = 1'b0;
        receive_window(bypass);
      end
    end
  end

  task automatic receive_window(input bit bypass);
    byte unsigned got[$];
    window_t      w;
    bit           done;
    done = 1'b0;
    while (!done) begin
      beat_ready = $urandom_range(0, 3) != 0;
      if (beat_valid && beat_ready) begin
        int n;
        n = beat_last ? int'(beat_bytes_m1) + 1 : 16;
        for (int b = 0; b < n; b++)
          got.push_back(beat_data[127 - 8*b -: 8]);
        done = beat_last;
      end
      @(negedge clk);
    end
    beat_ready = 1'b0;
    windows_seen++;
    if (expected.size() == 0) begin
      check(1'b0, "window without an expected one");
      return;
    end
    w = expected.pop_front();
    check(got == w.bytes, $sformatf("window of flow %0d, WSEQ %0d", w.flow, {w.bytes[8], w.bytes[9], w.bytes[10], w.bytes[11]}));
    check(bypass == w.bytes[0][1], $sformatf("head record of flow %0d shows BYPASS %0d", w.flow, w.bytes[0][1]));
    if (got != w.bytes && got.size() >= 16)
      $display("  want DISC %0d WSEQ %0d tail %0d, got DISC %0d WSEQ %0d tail %0d",
               w.bytes[0] & 1, {w.bytes[8], w.bytes[9], w.bytes[10], w.bytes[11]}, w.bytes[12],
               got[0] & 1, {got[8], got[9], got[10], got[11]}, got[12]);
  endtask

  // Waits for every window and for 300 cycles without a queue entry, a
  // request or an answer, then checks that every required write-back was
  // seen and that SRAM T holds every flow's golden context. A flow whose
  // invalidation bit is set may still hold its tail there.
  function automatic logic [STATE_W-1:0] sram_state(input int flow);
    logic [STATE_W-1:0] state;
    for (int i = 0; i < 5; i++) begin
      logic [35:0] word;
      word = model_t.memory.exists(SRAM_ADDR_W'(8 * flow + i)) ? model_t.memory[SRAM_ADDR_W'(8 * flow + i)] : '0;
      state[STATE_W - 1 - 32*i -: 32] = word[35:4];
    end
    return state;
  endfunction

  function automatic bit lane_bit(input int flow);
    logic [FLOW_W-1:0] f;
    f = FLOW_W'(flow);
    return f[FLOW_W-1] ? dut.bit_rams[1].bits[f[FLOW_W-2:2]] : dut.bit_rams[0].bits[f[FLOW_W-2:2]];
  endfunction

  task automatic check_sram();
    foreach (golden[flow]) begin
      logic [STATE_W-1:0] state;
      context_t           c;
      state = sram_state(flow);
      c = golden[flow];
      if (lane_bit(flow) && !c.tail_valid && c.disc) begin
        state_word1_t w1;
        w1            = state[127:96];
        w1.tail_valid = 1'b0;
        w1.tail_len   = '0;
        w1.disc       = 1'b1;
        state[127:96] = w1;
      end
      check(same_state(c, state), $sformatf("SRAM T holds the context of flow %0d", flow));
      if (!same_state(c, state))
        $display("  SRAM WSEQ %0d word 1 %h windows %0d bytes %0d, golden WSEQ %0d tail %0d valid %0d DISC %0d mode %0d windows %0d bytes %0d",
                 state[159:128], state[127:96], state[95:64], {state[31:0], state[63:32]},
                 c.wseq, c.tail.size(), c.tail_valid, c.disc, c.mode, c.windows, c.bytes);
    end
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || slots_in_use != 0 || slot_box.num() != 0
            || cycle - last_activity < 300) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 100000, "drain");
  endtask

  task automatic drain();
    wait_quiet();
    foreach (results[i])
      if (results[i].required)
        check(1'b0, $sformatf("%s of flow %0d was not written back", results[i].item, results[i].flow));
    results = {};
    check(answers.size() == 0, $sformatf("every read answered (%0d left)", answers.size()));
    answers = {};
    check(mode_write_pulses == mode_writes + (fault_mode == 7 ? 1 : 0),
          $sformatf("%0d mode writes counted, %0d made", mode_write_pulses, mode_writes));
    check(reserved_pulses == reserved_expected,
          $sformatf("%0d reserved modes counted, %0d found", reserved_pulses, reserved_expected));
    check_sram();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // SRAM COPY OF ONE FLOW
  typedef struct {
    logic [35:0] state[8];
    bit          state_set[8];
    logic [35:0] tail[16];
    bit          tail_set[16];
  } sram_copy_t;

  function automatic sram_copy_t save_flow(input int flow);
    sram_copy_t s;
    for (int i = 0; i < 8; i++) begin
      s.state_set[i] = model_t.memory.exists(SRAM_ADDR_W'(8 * flow + i));
      s.state[i]     = s.state_set[i] ? model_t.memory[SRAM_ADDR_W'(8 * flow + i)] : '0;
    end
    for (int i = 0; i < 16; i++) begin
      s.tail_set[i] = model_b.memory.exists(SRAM_ADDR_W'(16 * flow + i));
      s.tail[i]     = s.tail_set[i] ? model_b.memory[SRAM_ADDR_W'(16 * flow + i)] : '0;
    end
    return s;
  endfunction

  task automatic restore_flow(input int flow, input sram_copy_t s);
    for (int i = 0; i < 8; i++)
      if (s.state_set[i])
        model_t.memory[SRAM_ADDR_W'(8 * flow + i)] = s.state[i];
      else
        model_t.memory.delete(SRAM_ADDR_W'(8 * flow + i));
    for (int i = 0; i < 16; i++)
      if (s.tail_set[i])
        model_b.memory[SRAM_ADDR_W'(16 * flow + i)] = s.tail[i];
      else
        model_b.memory.delete(SRAM_ADDR_W'(16 * flow + i));
  endtask

  // FLOWS OF THE LANE
  int flows[$];

  initial begin
    bit taken [int];
    int f;
    if ($value$plusargs("fault=%d", fault_mode))
      $display("fault mode %0d", fault_mode);
    for (int s = 0; s < SLOTS; s++)
      slot_owner[s] = 0;
    f = 3;
    while (flows.size() < 40 + RATE_FLOWS) begin
      if (lane_of(FLOW_W'(f)) == 2'(LANE) && !taken.exists(f)) begin
        flows.push_back(f);
        taken[f] = 1'b1;
      end
      f = (f + 977) % (1 << FLOW_W);
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // IDLE FLOW
    begin_test("1 invalidation of a flow with nothing in the lane");
    f = flows[0];
    send_window(f, 90);
    drain();
    push_invalidate(f, fault_mode == 1);
    idle(40);
    send_window(f, 40);
    send_window(f, 20);
    drain();

    // The window's fetch used the invalidation up, so the next fetch keeps
    // the tail.
    send_window(f, 10);
    drain();

    // A flow that never sent a window gets DISC on its first one
    f = flows[1];
    push_invalidate(f);
    idle(40);
    send_window(f, 30);
    drain();

    // The lane busy with another flow while the invalidation passes
    begin
      prepared_t other, late;
      f = flows[2];
      send_window(f, 120);
      drain();
      prepare_window(flows[3], 1800, other);
      prepare_window(f, 33, late);
      push_window(other);
      push_invalidate(f);
      idle(60);
      push_window(late);
      drain();
    end
    end_test();

    // INVALIDATION AND WINDOW BACK TO BACK
    begin_test("2 invalidation then window, and window, invalidation, window, back to back");
    begin
      prepared_t first, second, third;
      f = flows[4];
      send_window(f, 70);
      drain();
      prepare_window(f, 45, first);
      push_invalidate(f);
      push_window(first);
      drain();

      // The invalidation meets the window ahead in C or W and is written back.
      f = flows[5];
      send_window(f, 100);
      drain();
      prepare_window(f, 30, first);
      prepare_window(f, 25, second);
      prepare_window(f, 10, third);
      push_window(first);
      push_invalidate(f);
      push_window(second);
      push_window(third);
      drain();
      send_window(f, 5);
      drain();
    end
    end_test();

    // MODE WRITE OF THE SAME MODE
    begin_test("3 invalidation, mode write of the same mode, window");
    begin
      prepared_t first, second;

      // Apart, so the invalidation sets the flow's bit and the mode write
      // alone must carry it to the engine before the window fetches.
      f = flows[6];
      send_window(f, 80);
      drain();
      push_invalidate(f);
      idle(40);
      push_mode(f, 2'd0);
      drain();
      send_window(f, 50);
      send_window(f, 8);
      drain();

      // Back to back
      f = flows[7];
      send_window(f, 80);
      drain();
      prepare_window(f, 60, first);
      push_invalidate(f);
      push_mode(f, 2'd0);
      push_window(first);
      drain();

      // Behind a window of the flow
      f = flows[8];
      send_window(f, 80);
      drain();
      prepare_window(f, 40, first);
      prepare_window(f, 20, second);
      push_window(first);
      push_invalidate(f);
      push_mode(f, 2'd0);
      push_window(second);
      drain();
    end
    end_test();

    // MODE CHANGE
    // A window in the other mode is checked on its header and bytes only,
    // because what it leaves as a tail depends on that mode.
    begin_test("4 invalidation, mode change, window");
    begin
      prepared_t first, second, third;
      f = flows[9];
      send_window(f, 80);
      drain();
      push_invalidate(f);
      idle(40);
      push_mode(f, 2'd1);
      drain();
      prepare_window(f, 35, first);
      push_window(first);
      drain();
      push_mode(f, 2'd0);
      drain();
      send_window(f, 50);
      send_window(f, 9);
      drain();

      // Back to back
      f = flows[10];
      send_window(f, 80);
      drain();
      prepare_window(f, 35, first);
      prepare_window(f, 44, second);
      prepare_window(f, 12, third);
      push_invalidate(f);
      push_mode(f, 2'd1);
      push_window(first);
      push_mode(f, 2'd0);
      push_window(second);
      push_window(third);
      drain();
    end
    end_test();

    // INVALIDATION WHILE A WINDOW OF THE FLOW IS IN THE LANE
    // The delay sweeps the invalidation over the window's queue, fetch,
    // streaming and write-back, and past its end, so that both ways of
    // handling it are taken.
    begin_test("5 invalidation during a window of the flow, then a window");
    begin
      int sent, cleared_before, marks_q_before, marks_c_before, marks_w_before, races_before, bits_before;
      sent = 0;
      cleared_before = cleared_writebacks;
      marks_q_before = marks_q;
      marks_c_before = marks_c;
      marks_w_before = marks_w;
      races_before   = races;
      bits_before    = bits_set;
      for (int length = 0; length < 2; length++) begin
        f = flows[11 + length];
        send_window(f, 64);
        drain();
        for (int delay = 0; delay < (length == 0 ? 120 : 240); delay += (length == 0 ? 3 : 6)) begin
          prepared_t first, second;
          prepare_window(f, length == 0 ? 20 : 900, first);
          prepare_window(f, 1 + delay % 60, second);
          push_window(first);
          idle(delay);
          push_invalidate(f);
          sent++;
          push_window(second);
          drain();
        end
        send_window(f, 70);
        drain();
      end
      $display("  %0d of %0d invalidations written back: %0d marks of a queued item, %0d of C, %0d of W, %0d met W's write-back, %0d bits",
               cleared_writebacks - cleared_before, sent, marks_q - marks_q_before, marks_c - marks_c_before,
               marks_w - marks_w_before, races - races_before, bits_set - bits_before);
      // The race with W's write-back is test 16's.
      check(marks_q > marks_q_before && marks_c > marks_c_before && bits_set > bits_before,
            "the sweep marks a queued window and C, and sets bits");
    end
    end_test();

    // TWO INVALIDATIONS
    begin_test("6 two invalidations of one flow, then a window");
    begin
      prepared_t first, second;
      f = flows[13];
      send_window(f, 80);
      drain();
      prepare_window(f, 22, first);
      push_invalidate(f);
      push_invalidate(f);
      push_window(first);
      drain();

      // Apart
      f = flows[14];
      send_window(f, 80);
      drain();
      push_invalidate(f);
      idle(40);
      push_invalidate(f);
      idle(40);
      send_window(f, 17);
      drain();
      send_window(f, 3);
      drain();

      // Behind a window of the flow
      f = flows[15];
      send_window(f, 80);
      drain();
      prepare_window(f, 40, first);
      prepare_window(f, 30, second);
      push_window(first);
      push_invalidate(f);
      push_invalidate(f);
      push_window(second);
      drain();
    end
    end_test();

    // INVALIDATION RATE
    // Every flow gets a tail first, so that the windows after the run show
    // whether their invalidation took effect.
    begin_test("7 rate of invalidations over many idle flows");
    begin
      int start, elapsed;
      for (int i = 0; i < RATE_FLOWS; i++)
        send_window(flows[40 + i], $urandom_range(10, 60));
      drain();

      for (int i = 0; i < RATE_FLOWS; i++)
        watched[flows[40 + i]] = 1'b1;
      watched_fetches    = 0;
      watched_writebacks = 0;
      start = cycle;
      for (int i = 0; i < RATE_FLOWS; i++)
        push_invalidate(flows[40 + i]);
      elapsed = cycle - start;
      drain();
      $display("  %0d invalidations taken in %0d cycles, %0d fetches and %0d write-backs of their flows",
               RATE_FLOWS, elapsed, watched_fetches, watched_writebacks);
      check(watched_fetches == 0, $sformatf("no fetch for an invalidation of an idle flow (%0d seen)", watched_fetches));
      check(watched_writebacks == 0, $sformatf("no write-back for an invalidation of an idle flow (%0d seen)", watched_writebacks));
      check(elapsed <= 4 * RATE_FLOWS, $sformatf("%0d invalidations within %0d cycles (took %0d)",
                                                 RATE_FLOWS, 4 * RATE_FLOWS, elapsed));
      watched.delete();

      for (int i = 0; i < RATE_FLOWS; i += 10)
        send_window(flows[40 + i], 24);
      drain();
      for (int i = 0; i < RATE_FLOWS; i += 10)
        send_window(flows[40 + i], 7);
      drain();
    end
    end_test();

    // RESET
    // SRAM T is not cleared in this bench, so the flow's context from before
    // the invalidation is put back into the models after the reset. A bit
    // that survived the reset would take the tail off its window.
    // The lane has no port yet that shows the end of its bit clear, so the
    // bench waits the 16,384 cycles of the clear and a margin. A lane output
    // clear_done, high once the clear is over as on sram_ctrl, is assumed,
    // and the wait should then end on it.
    begin_test("8 no invalidation bit survives a reset");
    begin
      sram_copy_t   saved;
      context_t     saved_context;
      logic [STATE_W-1:0] saved_written;
      f = flows[16];
      send_window(f, 50);
      drain();
      saved         = save_flow(f);
      saved_context = golden[f];
      saved_written = last_written[f];
      push_invalidate(f);
      drain();

      rst = 1'b1;
      repeat (20) @(negedge clk);
      rst = 1'b0;
      repeat (CLEAR_CYCLES + 64) @(negedge clk);

      // Flows whose bits the reset cleared hold their old tails again, and
      // no later test uses them.
      begin
        int others[$];
        foreach (golden[x])
          if (x != f)
            others.push_back(x);
        foreach (others[i])
          golden.delete(others[i]);
      end
      restore_flow(f, saved);
      golden[f]       = saved_context;
      last_written[f] = saved_written;
      send_window(f, 30);
      send_window(f, 6);
      drain();
    end
    end_test();


    // BYPASS WINDOWS
    // Windows of 44, 100 and 2,016 bytes back to back in bypass mode carry
    // no tail and write SRAM T alone; the read after them gives the exact
    // byte count. The first normal window after them has DISC and no tail.
    begin_test("9 bypass windows, their counts and no SRAM B write");
    begin
      int b_before;
      f = flows[17];
      send_window(f, 90);
      drain();
      push_mode(f, MODE_BYPASS);
      drain();
      b_before = b_writes_of(f);
      send_window(f, 44);
      send_window(f, 100);
      send_window(f, 2016);
      drain();
      check(b_writes_of(f) == b_before + (fault_mode == 4 ? 1 : 0),
            $sformatf("no SRAM B write for bypass windows (%0d seen)", b_writes_of(f) - b_before));
      push_read(f);
      drain();
      push_mode(f, MODE_NORMAL);
      send_window(f, 30);
      send_window(f, 20);
      drain();
      check(b_writes_of(f) == b_before + 2, "the normal windows after them write SRAM B");
      push_read(f);
      drain();
    end
    end_test();

    // MODE CHANGES BETWEEN WINDOWS IN THE LANE
    begin_test("10 mode changes both ways between windows of one flow in the lane");
    begin
      prepared_t first, second, third, fourth, fifth;
      f = flows[18];
      send_window(f, 70);
      drain();
      prepare_window(f, 50, first);
      prepare_window(f, 60, second);
      prepare_window(f, 10, third);
      prepare_window(f, 40, fourth);
      prepare_window(f, 5, fifth);
      push_window(first);
      push_mode(f, MODE_BYPASS);
      push_window(second);
      push_window(third);
      push_read(f);
      push_mode(f, MODE_NORMAL);
      push_window(fourth);
      push_window(fifth);
      push_read(f);
      drain();
    end
    end_test();

    // EXACT BYTE COUNTS
    begin_test("11 exact byte counts of 44, 100 and 2,016-byte windows");
    f = flows[19];
    send_window(f, 44);
    drain();
    push_read(f);
    send_window(f, 100);
    push_read(f);
    send_window(f, 2016);
    push_read(f);
    drain();
    end_test();

    // FLOW READS
    begin_test("12 flow reads: fetched, forwarded and with a kept bit");
    begin
      int forwarded_before, writes_before, b_before;
      sram_copy_t saved;
      f = flows[20];
      push_read(f);
      drain();
      send_window(f, 77);
      drain();
      b_before = b_reads_of(f);
      push_read(f);
      push_mode(f, MODE_NORMAL);
      drain();
      check(b_reads_of(f) == b_before, "reads and mode writes do not read SRAM B");

      // Behind a window of the flow the read starts from W
      forwarded_before = reads_forwarded;
      for (int i = 0; i < 4; i++) begin
        send_window(f, 5 + 20 * i);
        push_read(f);
      end
      drain();
      check(reads_forwarded > forwarded_before, "a read started from W");

      // An invalidation sets the bit, and the read that takes it writes
      // back, state only, so that the next window finds no tail.
      f = flows[21];
      send_window(f, 60);
      drain();
      push_invalidate(f);
      idle(40);
      saved = save_flow(f);
      writes_before = writes_of(f);
      push_read(f);
      wait_quiet();
      check(writes_of(f) == writes_before + 1, "a read with a kept bit writes back");
      if (fault_mode == 5) begin
        restore_flow(f, saved);
        last_written[f] = sram_state(f);
      end
      drain();
      send_window(f, 25);
      drain();
    end
    end_test();

    // MARKS
    // A long window keeps C while the invalidation behind it marks it. For
    // W, the lane is jammed: the last short window of the flow waits in W.
    begin_test("13 marks on C and on W");
    begin
      prepared_t first, second;
      int marks_q_before, marks_c_before, marks_w_before, guard;
      f = flows[22];
      send_window(f, 80);
      drain();
      marks_q_before = marks_q;
      prepare_window(f, 1800, first);
      prepare_window(f, 12, second);
      push_window(first);
      push_invalidate(f);
      push_window(second);
      drain();
      check(marks_q > marks_q_before, "the invalidation marked the queued window");

      marks_c_before = marks_c;
      prepare_window(f, 1800, first);
      prepare_window(f, 12, second);
      push_window(first);
      guard = 0;
      while (!(dut.c_valid && int'(dut.c_entry.flow) == f) && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      push_invalidate(f);
      push_window(second);
      drain();
      check(marks_c > marks_c_before, "the invalidation marked C");

      f = flows[23];
      send_window(f, 80);
      drain();
      marks_w_before = marks_w;
      prepare_window(f, 13, second);
      jam(f);
      if (fault_mode == 6) begin
        model_b.hold = 1'b0;
        idle(200);
      end
      push_invalidate(f);
      idle(20);
      push_window(second);
      idle(20);
      model_b.hold = 1'b0;
      drain();
      check(marks_w > marks_w_before, "the invalidation marked W");
    end
    end_test();

    // INVALIDATIONS BEHIND COMMANDS
    // Behind a read or a mode write that changes nothing, the invalidation
    // marks the command or sets the bit, and either way the next window has
    // no tail. In a jammed lane the command waits in C for W and is marked
    // there.
    begin_test("14 invalidation behind a read and behind an unchanged mode write");
    begin
      int commands_before;
      for (int delay = 0; delay < 12; delay++) begin
        prepared_t next;
        f = flows[24 + delay % 2];
        send_window(f, 60);
        drain();
        prepare_window(f, 15, next);
        if (delay % 2 == 0)
          push_read(f);
        else
          push_mode(f, MODE_NORMAL);
        idle(delay / 2);
        push_invalidate(f);
        push_window(next);
        drain();
      end

      for (int kind = 0; kind < 2; kind++) begin
        prepared_t next;
        f = flows[26 + kind];
        send_window(f, 60);
        drain();
        prepare_window(f, 15, next);
        commands_before = marks_of_commands;
        jam(f);
        if (kind == 0)
          push_read(f);
        else
          push_mode(f, MODE_NORMAL);
        idle(20);
        push_invalidate(f);
        idle(20);
        push_window(next);
        idle(20);
        model_b.hold = 1'b0;
        drain();
        check(marks_of_commands > commands_before,
              $sformatf("the invalidation marked the %s in C", kind == 0 ? "read" : "mode write"));
      end
    end
    end_test();

    // RESERVED MODES
    // SRAM T is given mode 2 and 3 directly. A read reports it, a window
    // runs as normal and leaves mode 0, and a mode write replaces it.
    begin_test("15 reserved modes");
    begin
      f = flows[28];
      send_window(f, 50);
      drain();
      plant_mode(f, 2'd2);
      push_read(f);
      send_window(f, 20);
      push_read(f);
      drain();
      plant_mode(f, 2'd3);
      push_mode(f, MODE_BYPASS);
      send_window(f, 33);
      push_read(f);
      drain();
    end
    end_test();

    // LOST-MARK RACE
    // The invalidation reaches Q0 in the cycle in which W sends the
    // write-back of the window ahead. It must not mark W then, and sets the
    // bit in one of the next two cycles instead.
    begin_test("16 invalidation meeting W's write-back");
    begin
      int races_before, followed_before;
      races_before    = races;
      followed_before = races_to_bit;
      f = flows[29];
      send_window(f, 64);
      drain();
      for (int delay = 0; delay < 30; delay++) begin
        prepared_t first, second;
        int guard;
        prepare_window(f, 20, first);
        prepare_window(f, 3, second);
        push_window(first);
        guard = 0;
        while (!(dut.c_valid && int'(dut.c_entry.flow) == f) && guard < 2000) begin
          @(negedge clk);
          guard++;
        end
        idle(delay);
        push_invalidate(f);
        push_window(second);
        drain();
      end
      $display("  %0d races, %0d of them set the bit within two cycles", races - races_before,
               races_to_bit - followed_before);
      check(races > races_before, "an invalidation met W's write-back");
      check(races_to_bit - followed_before == races - races_before, "every such invalidation took the bit path");
    end
    end_test();

    check(slots_in_use == 0, "every slot freed");
    $display("%0d windows, %0d write-backs and %0d fetch answers checked", windows_seen, writebacks_seen, fetch_checks);
    foreach (summary[i])
      $display("%s", summary[i]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane invalidation test failed");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "time-out");
  end

endmodule
