// Unit testbench of a fetch answered from the pending-write table while its kept invalidation bit is set.
`timescale 1ns/1ps
module lane_table_answer_tb;
  import normalizer_pkg::*;

  localparam int LANE   = 3;
  localparam int ROUNDS = 24;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5.555 clk = !clk;

  always @(posedge clk)
    cycle++;

  // RESULTS
  int passed = 0;
  int failed = 0;
  int fault_mode = 0;        // 1: the golden model forgets the invalidations

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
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
    c.tail       = {};
    return c;
  endfunction

  // ENGINE PORT MONITOR
  // Fetch answers are compared with the last write-back of their flow that
  // the engine took, which is what a table answer carries.
  logic [STATE_W-1:0] last_written [int];
  logic [FLOW_W-1:0] fetch_flow_of_tag [4];
  int                fetch_checks = 0;
  int                writeback_flow = -1;      // flow of the last write-back taken
  int                last_activity = 0;

  always @(posedge clk) begin
    if (request_valid[LANE] || wb_data_valid[LANE] || response_valid[LANE])
      last_activity = cycle;

    if (!rst && request_valid[LANE] && request_ready[LANE]) begin
      if (request_write[LANE]) begin
        last_written[int'(request_flow[LANE])] = request_state[LANE];
        writeback_flow = int'(request_flow[LANE]);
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

  // TABLE ANSWER PROBE
  // The engine's fetch stage records whether a fetch of this lane is
  // answered from the pending-write table. When the answer lands, the kept
  // bit is read from the item that fetched into that slot, in Q0 or Q1
  // (positions 2 and 3 of the lane), or from the bit arriving in that cycle.
  bit table_of_tag [4];
  int table_answers = 0;
  int table_answers_kept = 0;
  int round_table = 0;
  int round_table_kept = 0;

  always @(posedge clk) begin
    if (!rst && engine.f1_valid && int'(engine.f1_lane) == LANE)
      table_of_tag[engine.f1_tag] = engine.f1_hit;

    if (!rst && response_valid[LANE] && response_beat[LANE] == 2'd3 && table_of_tag[response_tag[LANE]]) begin
      table_answers++;
      round_table++;
      for (int p = 2; p <= 3; p++)
        if (dut.q_valid[p] && dut.q_source[p] == 2'd1 && dut.q_tag[p] == response_tag[LANE]
            && (dut.q_kept[p] || dut.bit_hit[p])) begin
          table_answers_kept++;
          round_table_kept++;
        end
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

  // A window is prepared ahead, with its payload in the pool, so that the
  // entries of a round can be pushed in consecutive cycles.
  typedef struct {
    int           flow;
    lane_entry_t  entry;
    byte unsigned payload[$];
    int           slots[$];
  } prepared_t;

  task automatic prepare_window(input int flow, input int payload_len, output prepared_t p);
    int cells;
    cells     = (payload_len + 55) / 56;
    p.flow    = flow;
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
  task automatic push_window(input prepared_t p);
    context_t     c;
    byte unsigned header[$];
    byte unsigned joined[$];
    window_t      w;
    int           tail_len, payload_len;
    logic [31:0]  crc;
    c = context_of(p.flow);
    payload_len = p.payload.size();
    tail_len = c.tail_valid ? c.tail.size() : 0;
    header = {8'((p.entry.last ? 8 : 0) | (p.entry.cont ? 4 : 0) | (c.disc ? 1 : 0)), 8'(p.entry.channel),
              8'(payload_len >> 8), 8'(payload_len),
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

    joined = c.tail_valid ? {c.tail, p.payload} : p.payload;
    while (joined.size() > 64)
      void'(joined.pop_front());
    c.tail         = joined;
    c.tail_valid   = 1'b1;
    c.disc         = 1'b0;
    c.wseq         = c.wseq + 1;
    golden[p.flow] = c;

    push_entry(p.entry);
    foreach (p.slots[i])
      slot_box.put(p.slots[i]);
  endtask

  task automatic send_window(input int flow, input int payload_len);
    prepared_t p;
    prepare_window(flow, payload_len, p);
    push_window(p);
  endtask

  task automatic push_invalidate(input int flow, input bit forget);
    lane_entry_t e;
    context_t    c;
    e      = '0;
    e.kind = ENTRY_INVALIDATE;
    e.flow = FLOW_W'(flow);
    if (!forget) begin
      c            = context_of(flow);
      c.tail_valid = 1'b0;
      c.disc       = 1'b1;
      c.tail       = {};
      golden[flow] = c;
    end
    push_entry(e);
  endtask

  // EGRESS SINK
  int windows_seen = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (!rst && head_valid && $urandom_range(0, 1) == 0) begin
        grant = 1'b1;
        @(negedge clk);
        grant = 1'b0;
        receive_window();
      end
    end
  end

  task automatic receive_window();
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
    if (got != w.bytes && got.size() >= 16)
      $display("  want DISC %0d WSEQ %0d tail %0d, got DISC %0d WSEQ %0d tail %0d",
               w.bytes[0] & 1, {w.bytes[8], w.bytes[9], w.bytes[10], w.bytes[11]}, w.bytes[12],
               got[0] & 1, {got[8], got[9], got[10], got[11]}, got[12]);
  endtask

  // Waits for every window and for 300 cycles without a queue entry, a
  // request or an answer, so that no write of the flow is left in the table.
  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || slots_in_use != 0 || slot_box.num() != 0
            || cycle - last_activity < 300) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 100000, "drain");
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ROUNDS
  // Each round sends a window of the flow, waits until the engine has taken
  // its write-back, then an invalidation and a second window back to back.
  // Nothing of the flow is then in the lane, so the invalidation sets the
  // bit, and the second window's fetch reads it. The delay after the take
  // sweeps that fetch over the life of the table entry, so that it is
  // answered from the table in the first rounds and from SRAM later.
  int flows[$];

  initial begin
    int f, rounds_kept;
    if ($value$plusargs("fault=%d", fault_mode))
      $display("fault mode %0d", fault_mode);
    for (int s = 0; s < SLOTS; s++)
      slot_owner[s] = 0;
    f = 5;
    while (flows.size() < 4) begin
      if (lane_of(FLOW_W'(f)) == 2'(LANE))
        flows.push_back(f);
      f = (f + 977) % (1 << FLOW_W);
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    rounds_kept = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      prepared_t first, second;
      int delay;
      f     = flows[round % flows.size()];
      delay = round;
      send_window(f, 40 + round);
      drain();

      prepare_window(f, 20 + 3 * round, first);
      prepare_window(f, 1 + (7 * round) % 60, second);
      writeback_flow = -1;
      push_window(first);
      wait (writeback_flow == f);
      @(negedge clk);
      idle(delay);
      round_table      = 0;
      round_table_kept = 0;
      push_invalidate(f, fault_mode == 1);
      push_window(second);
      drain();
      if (round_table_kept != 0)
        rounds_kept++;
      $display("round %0d, flow %0d, %0d cycles after the take: %0s", round, f, delay,
               round_table_kept != 0 ? "table answer with the kept bit"
               : round_table != 0 ? "table answer without a kept bit" : "answer from SRAM");
    end

    check(table_answers_kept != 0, "a fetch with a kept bit answered from the pending-write table");
    check(slots_in_use == 0, "every slot freed");
    $display("%0d windows, %0d fetch answers checked, %0d table answers, %0d with a kept bit in %0d of %0d rounds",
             windows_seen, fetch_checks, table_answers, table_answers_kept, rounds_kept, ROUNDS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane table answer test failed");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "time-out");
  end

endmodule
