// Unit testbench of ingress_rx with a bit-level LVDS stimulus on skewed pairs.
`timescale 1ns / 1ps

module ingress_rx_tb;
  import normalizer_pkg::*;

  localparam int PAIRS = 17;
  localparam logic [SLOT_W-1:0] NO_SLOT = '1;
  localparam realtime UI = 2.0;

  bit skew_ready = 1'b0;

  // RUN OPTIONS
  // +fault=1 expects a wrong SEQ in every descriptor, so the checker can be
  // seen to fail.
  int fault = 0;
  int seed  = 1;
  real skew_ui = 1.0;   // +skew_ui=2 spreads the data pairs two UI either side of the frame pair

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // LINK
  // One stream of unit intervals drives every pad from a common time base.
  // The producer writes UI n at n * UI, the forwarded clock has its edge n
  // at n * UI + LAG, and pair p changes at n * UI + LAG + skew[p] plus a
  // random jitter per edge, with skew[p] within one UI either way.
  localparam int      RING = 64;
  localparam realtime LAG  = 8.0;

  logic        rx_clk = 1'b0;
  logic        rx_frame = 1'b0;
  logic [15:0] rx_data = '0;
  realtime     skew[PAIRS];
  realtime     jitter = 0.04;
  logic [PAIRS-1:0] stream[RING];

  typedef struct packed {
    logic [3:0]  frame;
    logic [63:0] data;
  } link_word_t;

  link_word_t link_q[$];
  bit         send_training = 1'b1;
  bit         training_phase = 1'b0;

  initial begin
    link_word_t w;
    longint     n = 0;
    forever begin
      if (link_q.size() != 0) begin
        w = link_q.pop_front();
      end else if (send_training) begin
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

  initial begin
    #(LAG);
    forever begin
      #(UI);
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
        next = (($urandom_range(0, 2000) / 1000.0) - 1.0) * jitter;
        #(UI + next - wander);
        wander = next;
      end
    end
  end

  // DUT
  logic              clk_rx, rst_rx = 1'b1, rx_trained, rx_toggle;
  logic              rst_rx_fifo;

  assign rst_rx_fifo = rst_rx;
  logic [31:0]       stat_rx;
  logic              pool_wr_en;
  logic [13:0]       pool_wr_word;
  logic [71:0]       pool_wr_data;
  logic              clk_core = 1'b0, core_fifo_rst = 1'b1;
  cell_desc_t        desc;
  logic              desc_valid, desc_ready = 1'b1;
  logic [SLOT_W-1:0] hand_slot = '0;
  logic              hand_valid = 1'b0, hand_ready;
  logic [31:0]       cycle_count = '0, desc_arrival;
  logic [DESC_COUNT_W-1:0] desc_visible, desc_index;

  always #5.555 clk_core = !clk_core;

  ingress_rx dut (.*);

  // POOL MODEL
  logic [71:0] pool[16384];

  always @(posedge clk_rx) begin
    if (pool_wr_en)
      pool[pool_wr_word] <= pool_wr_data;
  end

  // STATISTICS
  int stat_framing = 0, stat_nocredit = 0, stat_hpar = 0;

  always @(posedge clk_rx) begin
    stat_framing  += int'(stat_rx[1]);
    stat_nocredit += int'(stat_rx[2]);
    stat_hpar     += int'(stat_rx[3]);
  end

  // SLOT HAND-OVER
  // Slots 0, 1, 2, ... are handed over in order, as many as the free-slot
  // FIFO takes (HAND_SLOTS).
  int  handed_q[$];
  int  next_slot = 0;
  bit  handing = 1'b1;

  always @(posedge clk_core) begin
    if (hand_valid && hand_ready) begin
      handed_q.push_back(int'(hand_slot));
      next_slot = (next_slot + 1) % SLOTS;
    end
    hand_valid <= handing && !core_fifo_rst;
    hand_slot  <= SLOT_W'(next_slot);
  end

  // EXPECTED CELLS
  typedef enum int {C_GOOD, C_HPAR, C_PPAR, C_CUT_HEADER, C_CUT_BAD} cell_fault_t;

  typedef struct {
    logic [63:0] header;
    logic [63:0] payload[7];
    cell_fault_t kind;
    bit          may_lack_slot;
  } cell_t;

  cell_t expect_q[$];
  int    descriptors = 0, noslot_seen = 0, framing_expected = 0, hpar_expected = 0;
  int    nocredit_expected = 0;

  function automatic logic [63:0] make_header(int seq);
    logic [63:0] h;
    h[63:47] = 17'($urandom_range(0, FLOWS - 1));
    h[46:41] = 6'($urandom_range(0, 63));
    h[40:38] = 3'($urandom_range(0, 7));
    h[37:32] = 6'($urandom_range(0, 63));
    h[31:16] = 16'($urandom);
    h[15:8]  = 8'(seq);
    h[7:0]   = '0;
    return h;
  endfunction

  task automatic send_cell(input cell_fault_t kind, input bit may_lack_slot = 1'b0);
    cell_t      c;
    link_word_t w;
    static int  seq = 0;
    c.header = make_header(seq);
    seq++;
    for (int k = 0; k < 7; k++) begin
      c.payload[k] = {$urandom, $urandom};
      c.header[k + 1] = ^c.payload[k];
    end
    c.header[0] = ^c.header[63:1];
    c.kind = kind;
    c.may_lack_slot = may_lack_slot;

    w.frame = 4'b1111;
    w.data  = c.header;
    if (kind == C_HPAR)
      w.data[20] = !w.data[20];
    link_q.push_back(w);
    c.header = w.data;
    for (int k = 0; k < 7; k++) begin
      w.frame = 4'b0000;
      w.data  = c.payload[k];
      if (kind == C_PPAR && k == 3) begin
        w.data[5] = !w.data[5];
        c.payload[k] = w.data;
      end
      if ((kind == C_CUT_HEADER || kind == C_CUT_BAD) && k == 4) begin
        w.frame = kind == C_CUT_HEADER ? 4'b1111 : 4'b0110;
        link_q.push_back(w);
        break;
      end
      link_q.push_back(w);
    end
    if (kind == C_CUT_HEADER || kind == C_CUT_BAD)
      framing_expected++;
    if (kind == C_HPAR)
      hpar_expected++;
    expect_q.push_back(c);
  endtask

  task automatic send_idle(input int words);
    link_word_t w = '0;
    repeat (words)
      link_q.push_back(w);
  endtask

  task automatic wait_link_empty();
    while (link_q.size() != 0)
      @(posedge clk_core);
    repeat (40) @(posedge clk_core);
  endtask

  // TRAINING TRACE
  bit debug = 1'b0;
  logic [3:0] align_state_last = '0;

  always @(posedge clk_rx) begin
    if (debug && dut.align.state != align_state_last) begin
      $display("%0t align state %0d -> %0d step %0d", $time, align_state_last, dut.align.state,
               dut.align.step);
      if (dut.align.state == 6)
        for (int p = 0; p < PAIRS; p++)
          $display("  pair %0d skew %.3f best start %0d length %0d target %0d", p, skew[p],
                   dut.align.chain[p].best_start, dut.align.chain[p].best_length,
                   dut.align.chain[p].target);
      if (dut.align.state == 11)
        for (int p = 0; p < PAIRS; p++)
          $display("  pair %0d slip %0d word delay %0d", p, dut.align.slip[p], dut.align.word_delay[p]);
    end
    align_state_last <= dut.align.state;
  end

  // POOL CHECKS
  // Every complete cell with a slot must sit in its seven pool words with
  // its byte parity.
  cell_t stored_q[$];
  int    stored_slot_q[$];

  task automatic check_pool();
    repeat (10) @(posedge clk_rx);
    while (stored_q.size() != 0) begin
      cell_t c;
      int    s;
      c = stored_q.pop_front();
      s = stored_slot_q.pop_front();
      for (int k = 0; k < 7; k++) begin
        logic [71:0] wanted;
        wanted[63:0] = c.payload[k];
        for (int i = 0; i < 8; i++)
          wanted[64 + i] = ^c.payload[k][8 * i +: 8];
        check(pool[7 * s + k] == wanted, $sformatf("pool word %0d of slot %0d", k, s));
      end
    end
  endtask

  // DESCRIPTOR CHECKS
  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      descriptors++;
      if (expect_q.size() == 0) begin
        check(1'b0, "unexpected descriptor");
      end else begin
        cell_t      c;
        cell_kind_t kind;
        bit         slot_held;
        c = expect_q.pop_front();
        slot_held = desc.slot != NO_SLOT;
        if (!slot_held) begin
          noslot_seen++;
          check(c.may_lack_slot, "descriptor without a slot while slots were handed over");
        end
        case (c.kind)
          C_CUT_HEADER, C_CUT_BAD: kind = CELL_FRAMING;
          C_HPAR:                  kind = slot_held ? CELL_HPAR : CELL_NOSLOT;
          default:                 kind = slot_held ? CELL_GOOD : CELL_NOSLOT;
        endcase
        if (kind == CELL_NOSLOT)
          nocredit_expected++;
        check(desc.kind == kind, $sformatf("descriptor kind %0d, expected %0d", desc.kind, kind));
        check(desc.flow == c.header[63:47] && desc.channel == c.header[46:41]
              && desc.sop == c.header[40] && desc.eop == c.header[39]
              && desc.abort_cell == c.header[38] && desc.valid == c.header[37:32]
              && desc.units == c.header[31:16],
              $sformatf("descriptor fields of header %016h", c.header));
        check(desc.seq == c.header[15:8] + 8'(fault == 1),
              $sformatf("descriptor SEQ %0d, expected %0d", desc.seq, c.header[15:8]));
        if (c.kind == C_GOOD || c.kind == C_PPAR)
          check(desc.ppar_ok == (c.kind == C_GOOD), "payload parity result");
        if (slot_held) begin
          if (handed_q.size() == 0) begin
            check(1'b0, "descriptor slot without a slot handed over");
          end else begin
            int s;
            s = handed_q.pop_front();
            check(int'(desc.slot) == s, $sformatf("descriptor slot %0d, expected %0d", desc.slot, s));
          end
        end
        // Complete cells have their pool contents checked later
        if (slot_held && kind != CELL_FRAMING) begin
          stored_q.push_back(c);
          stored_slot_q.push_back(int'(desc.slot));
        end
      end
    end
  end

  // TRAINING
  realtime train_start;

  task automatic train(input string point);
    realtime took;
    send_training = 1'b1;
    @(posedge clk_rx);
    rst_rx = 1'b0;
    train_start = $realtime;
    fork
      begin
        wait (rx_trained);
        took = $realtime - train_start;
      end
      begin
        #60us;
      end
    join_any
    disable fork;
    check(rx_trained, $sformatf("%s: receiver trains", point));
    $display("%s: trained in %.2f us", point, took / 1000.0);
    check(took < 24000.0, $sformatf("%s: training within the 24 us budget", point));
    // The host waits for rx_ready, then sends idle words before its cells
    repeat (20) @(posedge clk_rx);
    send_training = 1'b0;
    send_idle(12);
  endtask

  task automatic test_cells();
    // Back-to-back and spaced cells, every receiver outcome
    for (int i = 0; i < 20; i++)
      send_cell(C_GOOD);
    send_idle(3);
    send_cell(C_HPAR);
    send_cell(C_PPAR);
    send_cell(C_GOOD);
    send_cell(C_CUT_HEADER);
    send_cell(C_GOOD);
    send_cell(C_CUT_BAD);
    send_idle(1);
    // A word with bad frame bits outside a cell counts and returns nothing
    begin
      link_word_t w;
      w.frame = 4'b0011;
      w.data  = '0;
      link_q.push_back(w);
      framing_expected++;
    end
    send_idle(2);
    for (int i = 0; i < 30; i++) begin
      cell_fault_t kind = C_GOOD;
      int r = $urandom_range(0, 9);
      if (r == 0) kind = C_HPAR;
      if (r == 1) kind = C_PPAR;
      if (r == 2) kind = C_CUT_HEADER;
      send_cell(kind);
      send_idle($urandom_range(0, 2));
    end
    wait_link_empty();
  endtask

  task automatic test_noslot();
    // The hand-over stops, the receiver runs out of slots, then resumes
    handing = 1'b0;
    repeat (4) @(posedge clk_core);
    for (int i = 0; i < HAND_SLOTS + 8; i++)
      send_cell(C_GOOD, 1'b1);
    wait_link_empty();
    handing = 1'b1;
    repeat (40) @(posedge clk_core);
    for (int i = 0; i < 5; i++)
      send_cell(C_GOOD);
    wait_link_empty();
    check(noslot_seen >= 8, $sformatf("%0d cells without a slot", noslot_seen));
  endtask

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("skew_ui=%f", skew_ui));
    for (int p = 0; p < PAIRS; p++)
      skew[p] = ($urandom_range(0, 2000) / 1000.0 - 1.0) * UI * skew_ui;
    if (skew_ui > 1.0)
      skew[PAIRS - 1] = 0.0;
    skew_ready = 1'b1;

    repeat (10) @(posedge clk_core);
    core_fifo_rst = 1'b0;
    repeat (10) @(posedge clk_core);

    train("first training");
    test_cells();
    check_pool();
    test_noslot();
    check_pool();

    // Receiver reset in mid-traffic, then training again
    send_cell(C_GOOD);
    repeat (3) @(posedge clk_rx);
    rst_rx = 1'b1;
    core_fifo_rst = 1'b1;
    handed_q.delete();
    expect_q.delete();
    link_q.delete();
    stored_q.delete();
    stored_slot_q.delete();
    repeat (20) @(posedge clk_core);
    core_fifo_rst = 1'b0;
    train("training after reset");
    test_cells();
    check_pool();

    check(stat_framing == framing_expected,
          $sformatf("framing errors %0d, expected %0d", stat_framing, framing_expected));
    check(stat_hpar == hpar_expected,
          $sformatf("header parity errors %0d, expected %0d", stat_hpar, hpar_expected));
    check(stat_nocredit == nocredit_expected,
          $sformatf("cells without credit %0d, expected %0d", stat_nocredit, nocredit_expected));
    check(expect_q.size() == 0, $sformatf("%0d descriptors missing", expect_q.size()));

    $display("%0d descriptors", descriptors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ingress_rx_tb failed");
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ingress_rx_tb timed out");
  end

endmodule
