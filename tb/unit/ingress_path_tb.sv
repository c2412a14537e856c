// Testbench of the ingress path: receiver, core and pool, from LVDS pads to lane reads.
`timescale 1ns / 1ps

module ingress_path_tb;
  import normalizer_pkg::*;

  localparam int      PAIRS = 17;
  localparam realtime UI    = 2.0;
  localparam int      RING  = 64;
  localparam realtime LAG   = 8.0;

  // RUN OPTIONS
  // +fault=1 expects the first payload byte of every window one higher, so
  // the checker can be seen to fail. 2 lets the host send without a cell
  // credit, and 3 takes the grant as every free slot of the pool.
  int fault = 0;
  int seed  = 1;

  int passed = 0, failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // LINK
  // The producer writes UI n at n * UI; the forwarded clock and each pair
  // follow from the same time base, the pairs with a fixed skew and jitter.
  logic        rx_clk = 1'b0, rx_frame = 1'b0;
  logic [15:0] rx_data = '0;
  realtime     skew[PAIRS];
  bit          skew_ready = 1'b0;
  bit          link_running = 1'b1;
  logic [PAIRS-1:0] stream[RING];

  typedef struct packed {
    logic [3:0]  frame;
    logic [63:0] data;
  } link_word_t;

  link_word_t link_q[$];
  bit         training_phase = 1'b0;
  logic       rx_ready_core;

  initial begin
    link_word_t w;
    longint     n = 0;
    forever begin
      if (link_q.size() != 0) begin
        w = link_q.pop_front();
      end else if (!rx_ready_core) begin
        w.frame = training_phase ? 4'b1111 : 4'b0000;
        w.data  = training_phase ? '1 : '0;
        training_phase = !training_phase;
      end else begin
        w = '0;
      end
      for (int t = 0; t < 4; t++) begin
        for (int p = 0; p < 16; p++)
          stream[n % RING][p] = w.data[16 * (3 - t) + p];
        stream[n % RING][16] = w.frame[3 - t];
        n++;
        #(UI);
      end
    end
  end

  // The forwarded clock stops while link_running is low
  initial begin
    #(LAG);
    forever begin
      #(UI);
      if (link_running)
        rx_clk = !rx_clk;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pad
    initial begin
      longint  n = 0;
      realtime wander = 0.0, next;
      wait (skew_ready);
      #(LAG + UI + skew[p] + UI);
      forever begin
        if (p == 16)
          rx_frame = stream[n % RING][p];
        else
          rx_data[p] = stream[n % RING][p];
        n++;
        next = (($urandom_range(0, 2000) / 1000.0) - 1.0) * 0.04;
        #(UI + next - wander);
        wander = next;
      end
    end
  end

  // CLOCKS AND RESETS
  logic clk_core = 1'b0, rst_core;
  logic clk_rx, rst_rx, rx_hold;
  logic reset_request = 1'b1, rx_reset_request = 1'b0;

  always #5.555 clk_core = !clk_core;

  reset_sync core_reset (.clk(clk_core), .arst(reset_request), .rst(rst_core));
  reset_sync rx_reset   (.clk(clk_rx), .arst(reset_request || rx_reset_request || rx_hold), .rst(rst_rx));

  // DUT
  cell_desc_t        desc;
  logic              desc_valid, desc_ready, rx_fifo_rst;
  logic [SLOT_W-1:0] hand_slot;
  logic              hand_valid, hand_ready, rx_trained, rx_toggle;
  logic [31:0]       stat_rx, stat_core, event_word;
  logic              pool_wr_en, event_valid, irq_rx_loss, irq_rx_recovered;
  logic [13:0]       pool_wr_word;
  logic [71:0]       pool_wr_data;
  lane_entry_t       entry[LANES];
  logic              entry_valid[LANES], entry_ready[LANES];
  logic [SLOT_W-1:0] slot[LANES], slot_free[LANES];
  logic              slot_valid[LANES], slot_ready[LANES];
  logic              slot_free_valid[LANES], slot_free_ready[LANES];
  logic [1:0]        cell_return_count, phase;
  logic [5:0]        unit_orphan_count, charge;
  logic              charge_valid;
  logic [11:0]       free_slots;
  logic [7:0]        rd_en[LANES], rd_valid[LANES];
  logic [POOL_ADDR_W-1:0] rd_addr[LANES][PAIRS_PER_GROUP];
  logic [71:0]       rd_data[LANES][PAIRS_PER_GROUP];
  logic [31:0]       desc_arrival;
  logic [DESC_COUNT_W-1:0] desc_visible, desc_index;

  ingress_rx receiver (
    .rx_clk, .rx_frame, .rx_data, .clk_rx, .rst_rx, .rst_rx_fifo(rst_rx), .rx_trained, .rx_toggle, .stat_rx,
    .pool_wr_en, .pool_wr_word, .pool_wr_data,
    .clk_core, .core_fifo_rst(rx_fifo_rst), .cycle_count(32'd0), .desc, .desc_arrival, .desc_visible, .desc_index,
    .desc_valid, .desc_ready, .hand_slot, .hand_valid, .hand_ready
  );

  ingress_core core (
    .clk_core, .rst_core, .desc, .desc_arrival, .desc_visible, .desc_index, .desc_valid, .desc_ready,
    .hand_slot, .hand_valid, .hand_ready,
    .rx_fifo_rst, .rx_toggle, .rx_trained, .rx_hold,
    .entry, .entry_valid, .entry_ready, .slot, .slot_valid, .slot_ready,
    .slot_free_valid, .slot_free, .slot_free_ready,
    .cell_return_count, .unit_orphan_count, .charge_valid, .charge, .free_slots, .rx_ready_core,
    .flush_req(1'b0), .cleanup_hold(1'b0), .log_inval_valid(1'b0), .log_inval_flow('0), .log_inval_ready(),
    .flow_cmd_valid(1'b0), .flow_cmd_ready(), .flow_cmd_flow('0), .flow_cmd_op('0), .flow_cmd_tag('0),
    .event_valid, .event_word, .stat_core, .irq_rx_loss, .irq_rx_recovered
  );

  page_pool pool (
    .clk_rx, .wr_en(pool_wr_en), .wr_word(pool_wr_word), .wr_data(pool_wr_data),
    .clk_core, .rst_core, .phase, .rd_en, .rd_addr, .rd_data, .rd_valid
  );

  // HOST
  // Packets on a few channels, SEQ and UNITS kept as the interface note asks.
  typedef struct {
    int          flow;
    int          channel;
    bit          last;
    logic [7:0]  payload[$];
  } window_t;

  window_t expect_q[$];
  int      host_seq[CHANNELS];
  int      host_units = 0;

  // HOST CREDITS
  // The grant is free_slots in the first cycle of rx_ready_core, and each
  // return from then on adds to it, as the credit port counts them.
  int host_credits = 0, host_credits_most = 0, credits_returned = 0, cells_sent = 0;
  bit ready_last = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core || !rx_ready_core) begin
      host_credits = 0;
    end else begin
      if (!ready_last)
        host_credits = fault == 3 ? int'(core.free_count) : int'(free_slots);
      host_credits += int'(cell_return_count);
      credits_returned += int'(cell_return_count);
      if (host_credits > host_credits_most)
        host_credits_most = host_credits;
    end
    ready_last = rx_ready_core && !rst_core;
  end

  task automatic send_packet(input int channel, input int flow, input int bytes);
    int      cells, cell_count = 0, sent = 0;
    window_t window;
    window.flow = flow;
    window.channel = channel;
    window.payload.delete();
    cells = (bytes + CELL_BYTES - 1) / CELL_BYTES;
    for (int c = 0; c < cells; c++) begin
      link_word_t  w;
      logic [63:0] header, payload[7];
      int          valid;
      bit          eop;

      while (fault != 2 && host_credits <= 0)
        @(posedge clk_core);
      host_credits--;
      cells_sent++;
      valid = (bytes - sent > CELL_BYTES) ? CELL_BYTES : bytes - sent;
      eop = c == cells - 1;
      for (int k = 0; k < 7; k++)
        payload[k] = {$urandom, $urandom};
      for (int i = 0; i < valid; i++)
        window.payload.push_back(payload[i / 8][63 - 8 * (i % 8) -: 8]);
      sent += valid;
      cell_count++;
      if (eop || cell_count == MAX_CELLS) begin
        host_units = (host_units + int'(charge_of(11'(window.payload.size())))) % 65536;
        window.last = eop;
        expect_q.push_back(window);
        window.payload.delete();
        cell_count = 0;
      end
      header = {17'(flow), 6'(channel), c == 0, eop, 1'b0, 6'(valid), 16'(host_units),
                8'(host_seq[channel]), 8'd0};
      host_seq[channel] = (host_seq[channel] + 1) % 256;
      for (int k = 0; k < 7; k++)
        header[k + 1] = ^payload[k];
      header[0] = ^header[63:1];
      w.frame = 4'b1111;
      w.data  = header;
      link_q.push_back(w);
      for (int k = 0; k < 7; k++) begin
        w.frame = 4'b0000;
        w.data  = payload[k];
        link_q.push_back(w);
      end
    end
  endtask

  // LANE READERS
  // Each lane takes its entries and slots, reads the seven words of every
  // slot from the group it owns in each cycle, and frees the slot once it
  // has all of them.
  typedef struct {
    int          slot;
    logic [63:0] word[7];
    bit          have[7];
    bit          asked[7];
  } read_t;

  bit          lanes_held = 1'b0;            // every lane queue full
  lane_entry_t lane_entries[LANES][$];
  read_t       lane_reads[LANES][$];
  int          lane_free_q[LANES][$];
  logic [7:0]  window_bytes[LANES][$];
  int          windows_seen = 0;

  typedef struct {
    int  lane_read;
    int  word;
    bit  valid;
  } ask_t;

  localparam int POOL_LATENCY = 4;

  ask_t asks[POOL_LATENCY + 1][LANES][PAIRS_PER_GROUP];

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      entry_ready[l] <= !lanes_held;
      slot_ready[l]  <= 1'b1;
      if (entry_valid[l] && entry_ready[l])
        lane_entries[l].push_back(entry[l]);
      if (slot_valid[l] && slot_ready[l]) begin
        read_t r;
        r.slot = int'(slot[l]);
        for (int k = 0; k < 7; k++) begin
          r.have[k]  = 1'b0;
          r.asked[k] = 1'b0;
        end
        lane_reads[l].push_back(r);
      end
    end
  end

  // Reads: data of a read driven after edge t is sampled at edge t + POOL_LATENCY + 1
  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
        if (asks[POOL_LATENCY][l][j].valid) begin
          for (int i = 0; i < lane_reads[l].size(); i++) begin
            if (lane_reads[l][i].slot == asks[POOL_LATENCY][l][j].lane_read) begin
              read_t r;
              r = lane_reads[l][i];
              r.word[asks[POOL_LATENCY][l][j].word] = rd_data[l][j][63:0];
              r.have[asks[POOL_LATENCY][l][j].word] = 1'b1;
              lane_reads[l][i] = r;
              check(rd_valid[l][j], "pool read valid");
              for (int b = 0; b < 8; b++)
                check(rd_data[l][j][64 + b] == ^rd_data[l][j][8 * b +: 8], "pool byte parity");
            end
          end
        end
      end
    end
    for (int a = POOL_LATENCY; a > 0; a--)
      asks[a] = asks[a - 1];
    for (int l = 0; l < LANES; l++) begin
      int group;
      group = (l + int'(phase) + 1) % POOL_GROUPS;
      rd_en[l] <= '0;
      for (int j = 0; j < PAIRS_PER_GROUP; j++)
        asks[0][l][j].valid = 1'b0;
      for (int i = 0; i < lane_reads[l].size() && i < 4; i++) begin
        for (int k = 0; k < 7; k++) begin
          int w, pair;
          w = 7 * lane_reads[l][i].slot + k;
          pair = w % POOL_PAIRS;
          if (!lane_reads[l][i].asked[k] && pair / PAIRS_PER_GROUP == group
              && !asks[0][l][pair % PAIRS_PER_GROUP].valid) begin
            read_t r;
            r = lane_reads[l][i];
            r.asked[k] = 1'b1;
            lane_reads[l][i] = r;
            asks[0][l][pair % PAIRS_PER_GROUP] = '{lane_reads[l][i].slot, k, 1'b1};
            rd_en[l][pair % PAIRS_PER_GROUP]   <= 1'b1;
            rd_addr[l][pair % PAIRS_PER_GROUP] <= POOL_ADDR_W'(w / POOL_PAIRS);
          end
        end
      end
    end
  end

  // Completed slots in order make up each window's payload
  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (slot_free_valid[l] && slot_free_ready[l])
        void'(lane_free_q[l].pop_front());
      if (lane_reads[l].size() != 0 && lane_entries[l].size() != 0) begin
        read_t r;
        bit    complete;
        r = lane_reads[l][0];
        complete = 1'b1;
        for (int k = 0; k < 7; k++)
          complete &= r.have[k];
        if (complete) begin
          lane_entry_t e;
          int          taken;
          e = lane_entries[l][0];
          taken = window_bytes[l].size() / CELL_BYTES;
          for (int k = 0; k < 7; k++)
            for (int b = 0; b < 8; b++)
              window_bytes[l].push_back(r.word[k][63 - 8 * b -: 8]);
          lane_free_q[l].push_back(r.slot);
          void'(lane_reads[l].pop_front());
          if (taken + 1 == int'(e.cells)) begin
            check_window(l, e);
            void'(lane_entries[l].pop_front());
            window_bytes[l].delete();
          end
        end
      end
      slot_free_valid[l] <= lane_free_q[l].size() != 0;
      if (lane_free_q[l].size() != 0)
        slot_free[l] <= SLOT_W'(lane_free_q[l][0]);
    end
  end

  function automatic void check_window(int l, lane_entry_t e);
    int index = -1;
    for (int i = 0; i < expect_q.size() && index < 0; i++)
      if (expect_q[i].flow == int'(e.flow) && expect_q[i].channel == int'(e.channel))
        index = i;
    windows_seen++;
    if (index < 0) begin
      check(1'b0, $sformatf("lane %0d window of flow %0d not expected", l, e.flow));
      return;
    end
    check(lane_of(e.flow) == 2'(l), "window in its flow's lane");
    check(int'(e.payload_len) == expect_q[index].payload.size(),
          $sformatf("flow %0d window length %0d, expected %0d", e.flow, e.payload_len,
                    expect_q[index].payload.size()));
    check(e.last == expect_q[index].last, "window END flag");
    for (int i = 0; i < int'(e.payload_len) && i < expect_q[index].payload.size(); i++) begin
      logic [7:0] wanted;
      wanted = expect_q[index].payload[i] + ((fault == 1 && i == 0) ? 8'd1 : 8'd0);
      if (window_bytes[l][i] != wanted) begin
        check(1'b0, $sformatf("flow %0d byte %0d is %02h, expected %02h", e.flow, i,
                              window_bytes[l][i], wanted));
        break;
      end
    end
    check(1'b1, "window compared");
    expect_q.delete(index);
  endfunction

  // SEQUENCE
  task automatic wait_ready(input string point);
    realtime start = $realtime;
    while (!rx_ready_core && $realtime - start < 200000.0)
      @(posedge clk_core);
    check(rx_ready_core, $sformatf("%s: rx_ready_core rises", point));
    $display("%s: rx_ready_core after %.1f us", point, ($realtime - start) / 1000.0);
    // The host sends idle words before its first cell
    repeat (12) link_q.push_back('0);
  endtask

  task automatic traffic(input int packets);
    for (int i = 0; i < packets; i++) begin
      send_packet($urandom_range(0, 7), $urandom_range(0, FLOWS - 1), $urandom_range(1, 2200));
      repeat ($urandom_range(0, 3)) link_q.push_back('0);
    end
  endtask

  task automatic drain(input string point);
    realtime start = $realtime;
    while ((link_q.size() != 0 || expect_q.size() != 0 || core.free_count != 12'(SLOTS)
            || host_credits != HAND_SLOTS) && $realtime - start < 400000.0)
      @(posedge clk_core);
    check(expect_q.size() == 0, $sformatf("%s: %0d windows missing", point, expect_q.size()));
    check(core.free_count == 12'(SLOTS), $sformatf("%s: %0d slots free", point, core.free_count));
    check(free_slots == 12'(HAND_SLOTS) && host_credits == HAND_SLOTS,
          $sformatf("%s: host holds %0d cell credits at idle, %0d slots counted for the grant", point,
                    host_credits, free_slots));
    check(host_credits_most <= HAND_SLOTS,
          $sformatf("%s: host held %0d cell credits, more than the %0d slots of the receiver", point,
                    host_credits_most, HAND_SLOTS));
  endtask

  task automatic host_restart();
    for (int c = 0; c < CHANNELS; c++)
      host_seq[c] = 0;
    host_units = 0;
  endtask

  int events = 0;
  int held_from = 0;

  always @(posedge clk_core)
    if (event_valid)
      events++;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int p = 0; p < PAIRS; p++)
      skew[p] = ($urandom_range(0, 2000) / 1000.0 - 1.0) * UI;
    skew_ready = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      host_seq[c] = 0;
    for (int a = 0; a <= POOL_LATENCY; a++)
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < PAIRS_PER_GROUP; j++)
          asks[a][l][j].valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      rd_en[l] = '0;
      slot_free_valid[l] = 1'b0;
      for (int j = 0; j < PAIRS_PER_GROUP; j++)
        rd_addr[l][j] = '0;
    end

    #100;
    reset_request = 1'b0;
    wait_ready("start");
    traffic(40);
    drain("first traffic");

    // Forwarded clock lost for 3 us while idle, then back
    link_running = 1'b0;
    #3000;
    check(rx_hold && !rx_ready_core, "clock loss holds the receiver");
    link_running = 1'b1;
    host_restart();
    wait_ready("after clock loss");
    traffic(20);
    drain("after clock loss");

    // Receiver reset alone, as a CONTROL write would do it
    rx_reset_request = 1'b1;
    #2000;
    rx_reset_request = 1'b0;
    host_restart();
    wait_ready("after receiver reset");
    traffic(20);
    drain("after receiver reset");

    // Lane queues full for 40 us in mid-traffic. The host must stop once the
    // receiver's slots are used, and every cell it sent must arrive.
    lanes_held = 1'b1;
    held_from = cells_sent;
    fork
      traffic(20);
    join_none
    #20000;
    begin
      automatic int returned = credits_returned;
      automatic int sent = cells_sent;
      #20000;
      check(credits_returned == returned && cells_sent == sent && host_credits <= 0,
            $sformatf("lanes held: %0d credits returned and %0d cells sent in the last 20 us, host holds %0d",
                      credits_returned - returned, cells_sent - sent, host_credits));
      $display("lanes held: %0d cells sent, host stopped with %0d credits", cells_sent - held_from,
               host_credits);
    end
    lanes_held = 1'b0;
    wait fork;
    drain("after the lanes were held");

    check(events == 0, $sformatf("%0d error events in clean traffic", events));
    $display("%0d windows compared", windows_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ingress_path_tb failed");
    $finish;
  end

  initial begin
    #1500us;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ingress_path_tb timed out");
  end

endmodule
