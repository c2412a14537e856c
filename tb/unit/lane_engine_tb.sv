// Unit testbench of a lane with the flow-state engine, SRAM controller models, the pool and an egress sink.
`timescale 1ns/1ps
module lane_engine_tb;
  import normalizer_pkg::*;

  localparam int LANE = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = !clk;

  int passed = 0;
  int failed = 0;
  int fault_mode = 0;       // 1: the golden model forgets one invalidation

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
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

  // FETCH AGAINST WRITE-BACK CHECK
  // A fetch answer of a flow must carry the state of the last write-back
  // of that flow that the engine took, or the cleared state.
  logic [STATE_W-1:0] last_written [int];
  int           fetch_checks = 0;
  int           parity_expected = 0;

  always @(posedge clk) begin
    if (!rst && request_valid[LANE] && request_ready[LANE] && request_write[LANE])
      last_written[int'(request_flow[LANE])] = request_state[LANE];
  end

  logic [FLOW_W-1:0] fetch_flow_of_tag [4];

  always @(posedge clk) begin
    if (!rst && request_valid[LANE] && request_ready[LANE] && !request_write[LANE])
      fetch_flow_of_tag[request_tag[LANE]] = request_flow[LANE];
    if (!rst && response_valid[LANE] && response_beat[LANE] == 2'd3) begin
      int f;
      logic [STATE_W-1:0] want;
      f = int'(fetch_flow_of_tag[response_tag[LANE]]);
      want = last_written.exists(f) ? last_written[f] : '0;
      fetch_checks++;
      if (parity_expected == 0)
        check(response_state[LANE] == want, $sformatf("fetch of flow %0d returns its last write-back", f));
    end
  end

  // GOLDEN FLOW CONTEXTS
  typedef struct {
    int           wseq;
    bit           tail_valid;
    bit           disc;
    byte unsigned tail[$];
  } context_t;

  context_t golden [int];

  typedef struct {
    int           flow;
    byte unsigned bytes[$];
  } window_t;

  window_t expected[$];

  function automatic context_t context_of(input int flow);
    context_t c;
    if (golden.exists(flow))
      return golden[flow];
    c.wseq = 0;
    c.tail_valid = 1'b0;
    c.disc = 1'b0;
    c.tail = {};
    return c;
  endfunction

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
      if (slot_owner[free_slot] != 1) begin
        failed++;
        $display("FAIL slot %0d freed but not in use", free_slot);
      end
      slot_owner[free_slot] = 0;
      slots_in_use--;
    end
  end

  task automatic push_entry(input lane_entry_t e);
    entry       = e;
    entry_valid = 1'b1;
    wait_ready(entry_ready);
    entry_valid = 1'b0;
  endtask

  // A window: payload into the pool, the entry, its slots, and the golden
  // window with the new context.
  task automatic send_window(input int flow, input int payload_len);
    lane_entry_t  e;
    context_t     c;
    byte unsigned payload[$];
    byte unsigned header[$];
    window_t      w;
    int           cells, tail_len;
    logic [31:0]  crc;
    int           slots[$];
    cells = (payload_len + 55) / 56;
    for (int i = 0; i < payload_len; i++)
      payload.push_back(8'($urandom));
    for (int cell_index = 0; cell_index < cells; cell_index++) begin
      int s;
      do s = $urandom_range(0, SLOTS - 1); while (slot_owner[s] != 0);
      slot_owner[s] = 1;
      slots_in_use++;
      slots.push_back(s);
      for (int k = 0; k < 7; k++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) begin
          int index;
          index = 56 * cell_index + 8 * k + b;
          word[63 - 8*b -: 8] = index < payload_len ? payload[index] : 8'($urandom);
        end
        @(negedge clk);
        pool_write = 1'b1;
        pool_word  = 14'(7 * s + k);
        pool_data  = {8'd0, word};
      end
    end
    @(negedge clk);
    pool_write = 1'b0;
    @(negedge clk);

    e             = '0;
    e.kind        = ENTRY_WINDOW;
    e.flow        = FLOW_W'(flow);
    e.channel     = 6'($urandom);
    e.cells       = 6'(cells);
    e.payload_len = 11'(payload_len);
    e.cont        = 1'($urandom);
    e.last        = 1'($urandom);
    e.charge      = charge_of(11'(payload_len));

    c = context_of(flow);
    tail_len = c.tail_valid ? c.tail.size() : 0;
    header = {8'((e.last ? 8 : 0) | (e.cont ? 4 : 0) | (c.disc ? 1 : 0)), 8'(e.channel),
              8'(payload_len >> 8), 8'(payload_len),
              8'(flow >> 24), 8'(flow >> 16), 8'(flow >> 8), 8'(flow),
              8'(c.wseq >> 24), 8'(c.wseq >> 16), 8'(c.wseq >> 8), 8'(c.wseq),
              8'(tail_len), 8'd0, 8'd0, 8'd0};
    w.flow  = flow;
    w.bytes = header;
    if (c.tail_valid)
      w.bytes = {w.bytes, c.tail};
    w.bytes = {w.bytes, payload};
    crc = crc32(w.bytes);
    w.bytes = {w.bytes, crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
    expected.push_back(w);

    begin
      byte unsigned joined[$];
      joined = c.tail_valid ? {c.tail, payload} : payload;
      while (joined.size() > 64)
        void'(joined.pop_front());
      c.tail = joined;
    end
    c.tail_valid = 1'b1;
    c.disc       = 1'b0;
    c.wseq       = c.wseq + 1;
    golden[flow] = c;

    push_entry(e);
    foreach (slots[i])
      slot_box.put(slots[i]);
  endtask

  task automatic send_invalidate(input int flow, input bit forget = 1'b0);
    lane_entry_t e;
    context_t    c;
    e      = '0;
    e.kind = ENTRY_INVALIDATE;
    e.flow = FLOW_W'(flow);
    if (!forget) begin
      c = context_of(flow);
      c.tail_valid = 1'b0;
      c.tail       = {};
      c.disc       = 1'b1;
      golden[flow] = c;
    end
    push_entry(e);
  endtask

  // A mode write of normal changes nothing and keeps the tail.
  task automatic send_mode(input int flow);
    lane_entry_t e;
    e      = '0;
    e.kind = ENTRY_MODE;
    e.flow = FLOW_W'(flow);
    e.mode = 2'd0;
    push_entry(e);
  endtask

  // EGRESS SINK
  int windows_seen = 0;
  int sink_ready_percent = 100;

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
      beat_ready = $urandom_range(1, 100) <= sink_ready_percent;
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
    check(got == w.bytes, $sformatf("window %0d of flow %0d (%0d bytes)", windows_seen, w.flow, w.bytes.size()));
    if (got != w.bytes && failed < 4) begin
      for (int i = 0; i < w.bytes.size(); i++)
        if (i >= got.size() || got[i] != w.bytes[i]) begin
          $display("  first difference at byte %0d of %0d (got %0d bytes) want %h got %h", i, w.bytes.size(), got.size(), w.bytes[i], got[i]);
          break;
        end
      $display("  want %p", w.bytes);
      $display("  got  %p", got);
    end
  endtask

  // EVENTS
  int events_seen[$];
  int bits_set = 0;

  always @(posedge clk)
    if (!rst && dut.bit_set)
      bits_set++;

  always @(posedge clk)
    if (!rst && event_valid)
      events_seen.push_back(int'(event_word));

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || slots_in_use != 0 || slot_box.num() != 0) && guard < 400000) begin
      @(negedge clk);
      guard++;
    end
    // write-backs still on their way to the banks
    repeat (300) @(negedge clk);
    check(guard < 400000, "drain");
  endtask

  // FLOWS OF THE LANE
  int flows[$];

  initial begin
    int f;
    if ($value$plusargs("fault=%d", fault_mode))
      $display("fault mode %0d", fault_mode);
    for (int s = 0; s < SLOTS; s++)
      slot_owner[s] = 0;
    f = 1;
    while (flows.size() < 8) begin
      if (lane_of(FLOW_W'(f)) == 2'(LANE))
        flows.push_back(f);
      f += 977;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // f, g, f
    send_window(flows[0], 100);
    send_window(flows[1], 40);
    send_window(flows[0], 30);
    drain();

    // f, f, f with short windows, so every one takes its tail from the one
    // ahead while that one is still in the lane
    for (int i = 0; i < 6; i++)
      send_window(flows[2], 1 + 9 * i);
    drain();

    // A flow returning two windows later
    send_window(flows[3], 200);
    send_window(flows[4], 20);
    send_window(flows[5], 20);
    send_window(flows[3], 10);
    drain();

    // Invalidations between windows of one flow, and a mode write
    send_window(flows[6], 70);
    send_invalidate(flows[6], fault_mode == 1);
    send_window(flows[6], 50);
    send_window(flows[6], 5);
    send_mode(flows[6]);
    send_window(flows[6], 60);
    send_invalidate(flows[7]);
    send_invalidate(flows[7]);
    send_window(flows[7], 33);
    drain();

    // Every tail length: windows of one flow that grow the tail by one
    // byte, then shorter than the tail
    send_invalidate(flows[1]);
    for (int t = 0; t < 65; t++)
      send_window(flows[1], 1);
    for (int i = 0; i < 10; i++)
      send_window(flows[1], $urandom_range(1, 63));
    drain();

    // 36-cell_index windows
    for (int i = 0; i < 4; i++)
      send_window(flows[$urandom_range(0, 7)], 2016 - $urandom_range(0, 55));
    drain();

    // Random mix of few flows
    sink_ready_percent = 50;
    for (int i = 0; i < 200; i++) begin
      int pick;
      pick = $urandom_range(0, 19);
      if (pick == 0)
        send_invalidate(flows[$urandom_range(0, 3)]);
      else if (pick == 1)
        send_mode(flows[$urandom_range(0, 3)]);
      else
        send_window(flows[$urandom_range(0, 3)], $urandom_range(1, 300));
    end
    drain();
    sink_ready_percent = 100;

    // Tail parity: a tail byte in use goes bad in SRAM B while the flow is
    // idle, so the next window goes out without tail, with DISC and an
    // event.
    begin
      context_t c;
      int events_before, bits_set_before;
      f = flows[5];
      parity_expected = 1;
      events_before = events_seen.size();
      model_b.memory[SRAM_ADDR_W'(16 * f)] = model_b.memory[SRAM_ADDR_W'(16 * f)] ^ 36'h800000000;
      c = context_of(f);
      c.tail_valid = 1'b0;
      c.tail = {};
      c.disc = 1'b1;
      golden[f] = c;
      send_window(f, 25);
      drain();
      check(events_seen.size() == events_before + 1 && events_seen[events_before] == {1'b1, 4'd8, 6'd0, 1'b1, 3'd0, FLOW_W'(f)},
            "TAIL_PARITY event");

      // State parity: the state is cleared
      f = flows[4];
      events_before = events_seen.size();
      model_t.memory[SRAM_ADDR_W'(8 * f + 1)] = model_t.memory[SRAM_ADDR_W'(8 * f + 1)] ^ 36'h000000010;
      golden.delete(f);
      send_window(f, 25);
      drain();
      check(events_seen.size() == events_before + 1 && events_seen[events_before] == {1'b1, 4'd9, 6'd0, 1'b1, 3'd0, FLOW_W'(f)},
            "STATE_PARITY event");

      // Tail parity behind a kept bit: the invalidation finds the lane
      // empty and sets the flow's bit, so SRAM T still marks the tail
      // valid. The next window drops the bad tail for the bit, with no event.
      f = flows[2];
      send_window(f, 100);
      drain();
      bits_set_before = bits_set;
      send_invalidate(f);
      drain();
      check(bits_set == bits_set_before + 1, "invalidation took the bit path");
      events_before = events_seen.size();
      model_b.memory[SRAM_ADDR_W'(16 * f)] = model_b.memory[SRAM_ADDR_W'(16 * f)] ^ 36'h800000000;
      send_window(f, 25);
      drain();
      check(events_seen.size() == events_before, "no TAIL_PARITY event for a tail dropped for its kept bit");
      parity_expected = 0;
    end

    check(slots_in_use == 0, "every slot freed");
    $display("%0d windows, %0d fetch answers checked", windows_seen, fetch_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane and engine test failed");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "time-out");
  end

endmodule
