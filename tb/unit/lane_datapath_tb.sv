// Unit testbench of the lane data path: pool reader, merger and output buffer against a golden window.
`timescale 1ns/1ps
module lane_datapath_tb;
  import normalizer_pkg::*;

  localparam int LANE = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = !clk;

  int passed = 0;
  int failed = 0;
  int fault_mode = 0;       // 1: corrupt one golden byte, 2: expect the wrong BYPASS flag once
  bit bypass_fault_planted = 1'b0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // GOLDEN CRC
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
  logic        pool_write;
  logic [13:0] pool_word;
  logic [71:0] pool_data;
  logic [1:0]  phase;
  logic [7:0]  rd_en [LANES];
  logic [POOL_ADDR_W-1:0] rd_addr [LANES][PAIRS_PER_GROUP];
  logic [71:0] rd_data [LANES][PAIRS_PER_GROUP];
  logic [7:0]  rd_valid [LANES];

  page_pool pool (
    .clk_rx(clk), .wr_en(pool_write), .wr_word(pool_word), .wr_data(pool_data),
    .clk_core(clk), .rst_core(rst), .phase(phase),
    .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data), .rd_valid(rd_valid)
  );

  // READER
  logic [SLOT_W-1:0] slot;
  logic              slot_valid = 1'b0, slot_ready;
  logic              free_valid, free_ready = 1'b0;
  logic [SLOT_W-1:0] free_slot;
  logic              reader_window_valid = 1'b0, reader_window_ready;
  logic [10:0]       reader_window_len;
  logic [127:0]      payload_data;
  logic              payload_valid, payload_ready;
  logic [7:0]        lane_rd_en;
  logic [POOL_ADDR_W-1:0] lane_rd_addr [PAIRS_PER_GROUP];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rd_en[l] = (l == LANE) ? lane_rd_en : 8'd0;
      for (int j = 0; j < PAIRS_PER_GROUP; j++)
        rd_addr[l][j] = (l == LANE) ? lane_rd_addr[j] : '0;
    end
  end

  lane_pool_reader #(.LANE(LANE)) reader (
    .clk_core(clk), .rst_core(rst),
    .slot(slot), .slot_valid(slot_valid), .slot_ready(slot_ready),
    .slot_free_valid(free_valid), .slot_free(free_slot), .slot_free_ready(free_ready),
    .pool_phase(phase), .rd_en(lane_rd_en), .rd_addr(lane_rd_addr),
    .rd_data(rd_data[LANE]), .rd_valid(rd_valid[LANE]),
    .window_valid(reader_window_valid), .window_ready(reader_window_ready),
    .window_payload_len(reader_window_len),
    .payload_data(payload_data), .payload_valid(payload_valid), .payload_ready(payload_ready)
  );

  // MERGER
  logic              start_valid = 1'b0, start_ready;
  logic [FLOW_W-1:0] start_flow;
  logic [5:0]        start_channel;
  logic              start_cont, start_last, start_disc, start_bypass;
  logic [10:0]       start_len;
  logic [5:0]        start_charge;
  logic [31:0]       start_wseq;
  logic [6:0]        start_tail_len;
  logic [1:0]        start_tail_slot, start_new_slot;
  logic [3:0]        tail_read_addr, new_tail_addr;
  logic [127:0]      tail_read_data, new_tail_data;
  logic              new_tail_write, new_tail_done;
  logic              out_space, out_reserve, out_window_space, out_window;
  ready_window_t     out_record;
  logic              out_write, out_header;
  logic [127:0]      out_data;
  logic [127:0]      tail_ram [16];

  assign tail_read_data = tail_ram[tail_read_addr];

  always_ff @(posedge clk)
    if (new_tail_write)
      tail_ram[new_tail_addr] <= new_tail_data;

  lane_merge merge (
    .clk_core(clk), .rst_core(rst),
    .start_valid(start_valid), .start_ready(start_ready),
    .start_flow(start_flow), .start_channel(start_channel), .start_cont(start_cont),
    .start_last(start_last), .start_disc(start_disc), .start_bypass(start_bypass), .start_payload_len(start_len),
    .start_charge(start_charge), .start_wseq(start_wseq), .start_tail_len(start_tail_len),
    .start_tail_slot(start_tail_slot), .start_new_slot(start_new_slot),
    .payload_data(payload_data), .payload_valid(payload_valid), .payload_ready(payload_ready),
    .tail_read_addr(tail_read_addr), .tail_read_data(tail_read_data),
    .new_tail_write(new_tail_write), .new_tail_addr(new_tail_addr), .new_tail_data(new_tail_data),
    .new_tail_done(new_tail_done),
    .out_space(out_space), .out_reserve(out_reserve), .out_window_space(out_window_space),
    .out_window(out_window), .out_record(out_record), .out_write(out_write), .out_data(out_data),
    .out_header(out_header)
  );

  // OUTPUT BUFFER
  ready_window_t head;
  logic          head_valid, grant = 1'b0;
  logic [127:0]  beat_data;
  logic          beat_valid, beat_last, beat_ready;
  logic [3:0]    beat_bytes_m1;

  lane_out_buffer buffer (
    .clk_core(clk), .rst_core(rst),
    .space(out_space), .reserve(out_reserve), .window_space(out_window_space),
    .window_push(out_window), .window_record(out_record),
    .write(out_write), .write_data(out_data), .write_header(out_header),
    .head(head), .head_valid(head_valid), .grant(grant),
    .beat_data(beat_data), .beat_valid(beat_valid), .beat_last(beat_last),
    .beat_bytes_m1(beat_bytes_m1), .beat_ready(beat_ready)
  );

  // WINDOW PLAN
  typedef struct {
    int              flow;
    int              channel;
    bit              cont, last, disc, bypass;
    int              wseq;
    byte unsigned    tail[$];
    byte unsigned    payload[$];
    int              slots[$];
    int              tail_slot;
    int              new_slot;
  } window_t;

  window_t planned[$];      // written to the pool, waiting for the merger
  window_t expected[$];     // started, waiting for egress
  int      slot_owner[SLOTS];
  int      slots_in_use = 0;
  int      slot_stride = 0;     // 0: random slots
  int      next_stride_slot = 0;

  function automatic int pick_slot();
    int s;
    if (slot_stride != 0) begin
      for (int tries = 0; tries < SLOTS; tries++) begin
        s = next_stride_slot;
        next_stride_slot = (next_stride_slot + slot_stride) % 2336;
        if (slot_owner[s] == 0)
          return s;
      end
    end
    do s = $urandom_range(0, SLOTS - 1); while (slot_owner[s] != 0);
    return s;
  endfunction

  // Pool writes of one window, then its slots on the slot stream
  mailbox #(int) slot_box = new();

  task automatic write_cells(inout window_t w);
    int cells;
    cells = (w.payload.size() + 55) / 56;
    for (int c = 0; c < cells; c++) begin
      int s;
      s = pick_slot();
      slot_owner[s] = 1;
      slots_in_use++;
      w.slots.push_back(s);
      for (int k = 0; k < 7; k++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) begin
          int index;
          index = 56 * c + 8 * k + b;
          word[63 - 8*b -: 8] = index < w.payload.size() ? w.payload[index] : 8'($urandom);
        end
        @(negedge clk);
        pool_write = 1'b1;
        pool_word  = 14'(7 * s + k);
        pool_data  = {8'd0, word};
      end
    end
    @(negedge clk);
    pool_write = 1'b0;
    // the pool delays writes by one register stage
    @(negedge clk);
    foreach (w.slots[i])
      slot_box.put(w.slots[i]);
  endtask

  // TESTBENCH TIMING
  // Inputs change at the falling edge, and a handshake seen at a falling
  // edge completes at the next rising edge.
  task automatic wait_ready(ref logic ready);
    bit now;
    do begin
      now = ready;
      @(negedge clk);
    end while (!now);
  endtask

  // Slot stream driver
  initial begin
    int s;
    forever begin
      slot_box.get(s);
      @(negedge clk);
      slot       = SLOT_W'(s);
      slot_valid = 1'b1;
      wait_ready(slot_ready);
      slot_valid = 1'b0;
      if ($urandom_range(0, 3) == 0)
        repeat ($urandom_range(1, 3)) @(negedge clk);
    end
  end

  // Slot frees
  int freed = 0;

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
      freed++;
    end
  end

  // Window starts: the reader and the merger each get the window in order
  mailbox #(window_t) start_box = new();
  int tail_slot_next = 0;
  window_t tail_checks[$];

  initial begin
    window_t w;
    forever begin
      start_box.get(w);
      for (int u = 0; u < 4; u++) begin
        logic [127:0] beat;
        for (int b = 0; b < 16; b++)
          beat[127 - 8*b -: 8] = (16*u + b < w.tail.size()) ? w.tail[16*u + b] : 8'($urandom);
        tail_ram[4 * w.tail_slot + u] = beat;
      end
      @(negedge clk);
      reader_window_len   = 11'(w.payload.size());
      reader_window_valid = 1'b1;
      start_flow      = FLOW_W'(w.flow);
      start_channel   = 6'(w.channel);
      start_cont      = w.cont;
      start_last      = w.last;
      start_disc      = w.disc;
      start_bypass    = w.bypass;
      start_len       = 11'(w.payload.size());
      start_charge    = charge_of(11'(w.payload.size()));
      start_wseq      = 32'(w.wseq);
      start_tail_len  = 7'(w.tail.size());
      start_tail_slot = 2'(w.tail_slot);
      start_new_slot  = 2'(w.new_slot);
      start_valid     = 1'b1;
      expected.push_back(w);
      tail_checks.push_back(w);
      fork
        begin
          wait_ready(reader_window_ready);
          reader_window_valid = 1'b0;
        end
        begin
          wait_ready(start_ready);
          start_valid = 1'b0;
        end
      join
    end
  end

  // New tail, read from the tail RAM once the merger reports it complete

  initial begin
    forever begin
      @(negedge clk);
      if (!rst && new_tail_done) begin
        @(negedge clk);
        check_new_tail(tail_checks.pop_front());
      end
    end
  end

  task automatic check_new_tail(input window_t w);
    byte unsigned all[$];
    int count;
    bit ok;
    all = {w.tail, w.payload};
    count = all.size() < 64 ? all.size() : 64;
    ok = 1'b1;
    for (int i = 0; i < count; i++) begin
      logic [127:0] beat;
      beat = tail_ram[4 * w.new_slot + i / 16];
      if (beat[127 - 8*(i % 16) -: 8] != all[all.size() - count + i])
        ok = 1'b0;
    end
    check(ok, $sformatf("new tail of flow %0d (tail %0d, payload %0d)", w.flow, w.tail.size(), w.payload.size()));
  endtask

  // EGRESS SINK
  int windows_seen = 0;
  longint bytes_out = 0;
  int sink_ready_percent = 100;

  initial beat_ready = 1'b0;

  initial begin
    ready_window_t record;
    forever begin
      @(negedge clk);
      if (!rst && head_valid && $urandom_range(0, 1) == 0) begin
        grant  = 1'b1;
        record = head;
        @(negedge clk);
        grant = 1'b0;
        receive_window(record);
      end
    end
  end

  task automatic receive_window(input ready_window_t record);
    byte unsigned got[$];
    byte unsigned want[$];
    window_t w;
    logic [31:0] crc;
    bit done;
    w = expected.pop_front();
    want = {8'((w.last ? 8 : 0) | (w.cont ? 4 : 0) | (w.bypass ? 2 : 0) | (w.disc ? 1 : 0)), 8'(w.channel),
            8'(w.payload.size() >> 8), 8'(w.payload.size()),
            8'(w.flow >> 24), 8'(w.flow >> 16), 8'(w.flow >> 8), 8'(w.flow),
            8'(w.wseq >> 24), 8'(w.wseq >> 16), 8'(w.wseq >> 8), 8'(w.wseq),
            8'(w.tail.size()), 8'd0, 8'd0, 8'd0};
    want = {want, w.tail, w.payload};
    crc = crc32(want);
    want = {want, crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
    if (fault_mode == 1 && windows_seen == 3)
      want[20] = want[20] ^ 8'h01;
    if (fault_mode == 2 && w.bypass && !bypass_fault_planted) begin
      want[0] = want[0] ^ 8'h02;
      bypass_fault_planted = 1'b1;
    end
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
    bytes_out += got.size();
    check(record.flow == FLOW_W'(w.flow) && int'(record.bytes) == want.size()
          && record.bypass == w.bypass,
          $sformatf("record of window %0d", windows_seen));
    check(got == want, $sformatf("bytes of window %0d (flow %0d, tail %0d, payload %0d)",
                                 windows_seen, w.flow, w.tail.size(), w.payload.size()));
    if (got != want && failed < 5) begin
      $display("  want %p", want);
      $display("  got  %p", got);
    end
  endtask

  // POOL READ RATE
  // Words read while the look-ahead holds a cell with words still to read.
  bit     measuring = 1'b0;
  longint busy_cycles, words_read;

  always @(posedge clk) begin
    if (measuring) begin
      if (reader.ahead_valid[0])
        busy_cycles++;
      words_read += $countones(lane_rd_en);
    end
  end

  // MERGER WAITS
  bit     watching = 1'b0;
  longint payload_waits, payload_beats;

  always @(posedge clk) begin
    if (watching) begin
      if (merge.active && !merge.preparing && merge.need_payload && !payload_valid)
        payload_waits++;
      if (payload_valid && payload_ready)
        payload_beats++;
    end
  end

  // STIMULUS
  task automatic make_window(output window_t w, input int tail_len, input int payload_len);
    static int wseq_next = 0;
    w.flow    = $urandom_range(0, FLOWS - 1);
    w.channel = $urandom_range(0, 63);
    w.cont    = $urandom_range(0, 1);
    w.last    = $urandom_range(0, 1);
    w.disc    = $urandom_range(0, 1);
    w.bypass  = tail_len == 0 && $urandom_range(0, 1) == 1;
    w.wseq    = wseq_next++;
    w.tail    = {};
    w.payload = {};
    w.slots   = {};
    for (int i = 0; i < tail_len; i++)
      w.tail.push_back(8'($urandom));
    for (int i = 0; i < payload_len; i++)
      w.payload.push_back(8'($urandom));
    w.tail_slot = tail_slot_next;
    w.new_slot  = (tail_slot_next + 1) % 4;
    tail_slot_next = (tail_slot_next + 2) % 4;
  endtask

  task automatic run_window(input int tail_len, input int payload_len);
    window_t w;
    make_window(w, tail_len, payload_len);
    write_cells(w);
    start_box.put(w);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || start_box.num() != 0 || slots_in_use != 0) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 200000, "drain");
  endtask

  initial begin
    int lengths[$];
    if ($value$plusargs("fault=%d", fault_mode))
      $display("fault mode %0d", fault_mode);
    pool_write = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      slot_owner[s] = 0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Directed: every tail length with short and boundary payloads
    lengths = {1, 2, 7, 8, 9, 15, 16, 17, 31, 47, 48, 55, 56, 57, 63, 64, 65, 100, 112, 200};
    for (int t = 0; t <= 64; t++)
      run_window(t, lengths[t % lengths.size()]);
    drain();
    foreach (lengths[i])
      for (int t = 0; t <= 64; t += 16)
        run_window(t, lengths[i]);
    drain();
    for (int t = 0; t <= 64; t++)
      run_window(t, 1 + t % 3);
    drain();
    for (int i = 0; i < 80; i++)
      run_window(i % 65, 1);
    drain();

    // 36-cell windows
    for (int i = 0; i < 6; i++)
      run_window($urandom_range(0, 64), 2016 - $urandom_range(0, 55));
    drain();

    // Random lengths with a slow egress
    sink_ready_percent = 30;
    for (int i = 0; i < 60; i++)
      run_window($urandom_range(0, 64), $urandom_range(1, 2016));
    drain();
    sink_ready_percent = 100;

    // Pool read rate with every cell on the same seven pairs (slots 32
    // apart, 73 of them): two 36-cell windows are written first and then
    // read back to back.
    slot_stride = 32;
    for (int i = 0; i < 2; i++) begin
      window_t w;
      make_window(w, 64, 2016);
      write_cells(w);
      planned.push_back(w);
    end
    repeat (50) @(posedge clk);
    busy_cycles = 0;
    words_read  = 0;
    measuring   = 1'b1;
    foreach (planned[i])
      start_box.put(planned[i]);
    planned = {};
    drain();
    measuring = 1'b0;
    $display("same seven pairs: %0d words in %0d busy cycles, %0.2f B per cycle",
             words_read, busy_cycles, 8.0 * real'(words_read) / real'(busy_cycles));
    check(8.0 * real'(words_read) / real'(busy_cycles) >= 14.0, "pool read rate of at least 14 B per cycle");
    slot_stride = 0;

    // Merger rate with every cell of a window in the ring: 392 bytes in
    // seven slots in a row, whose beats never need two words of one bank.
    // The window starts once the cells are read, and the merger must then
    // find a payload beat ready in every cycle that it asks for one.
    slot_stride = 1;
    begin
      window_t w;
      int      seen;
      make_window(w, 0, 392);
      write_cells(w);
      repeat (100) @(posedge clk);
      payload_waits = 0;
      payload_beats = 0;
      watching      = 1'b1;
      seen          = windows_seen;
      start_box.put(w);
      while (windows_seen == seen)
        @(posedge clk);
      watching = 1'b0;
      drain();
    end
    $display("cells in the ring: %0d payload beats, %0d cycles of the merger waiting for one",
             payload_beats, payload_waits);
    check(payload_beats == 25 && payload_waits == 0, "one payload beat per cycle with every cell in the ring");
    slot_stride = 0;

    check(freed > 0 && slots_in_use == 0, "every slot freed");
    $display("%0d windows, %0d bytes", windows_seen, bytes_out);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane data path test failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
