// Top-level testbench: drives the normalizer at its pins from a stimulus file.
module tb_top #(
  parameter int CLEAR_WORDS_LOG2 = 20   // SRAM T words cleared after reset
);
  import tb_pkg::*;

  // BOARD DELAYS, ASSUMED
  // Middle of the SRAM timing budget's range for the pin, and the two ends
  // of the flight time range for the two banks.
  localparam real SRAM_TCO     = 3.75;
  localparam real SRAMT_FLIGHT = 0.8;
  localparam real SRAMB_FLIGHT = 1.2;

  // REGISTERS
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_VERSION     = 16'h0001;
  localparam logic [15:0] REG_CONTROL     = 16'h0002;
  localparam logic [15:0] REG_STATUS      = 16'h0003;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0005;
  localparam logic [15:0] REG_FLOW_CMD    = 16'h0010;
  localparam logic [15:0] REG_FLOW_BUSY   = 16'h0011;
  localparam logic [15:0] REG_FLOW_READ   = 16'h0012;   // FLOW_READ_FLOW, then 0x0013 to 0x0017
  localparam logic [15:0] REG_EVENT_COUNT = 16'h0020;
  localparam logic [15:0] REG_EVENT_POP   = 16'h0021;
  localparam logic [15:0] REG_EVENT_LOST  = 16'h0022;
  localparam logic [15:0] REG_CELLS       = 16'h0100;
  localparam logic [15:0] REG_LATENCY     = 16'h0116;
  localparam logic [31:0] ID_VALUE        = 32'h4E52_4D31;
  localparam logic [31:0] VERSION_VALUE   = 32'h0000_0101;   // release 1.1
  localparam logic [31:0] LINKS_ENABLED   = 32'h0000_0300;
  localparam logic [31:0] RESET_REGISTERS = 32'h0000_0010;   // CONTROL bit 4
  localparam logic [31:0] STATUS_RUNNING  = 32'h0000_0737;   // trained, ready, clear done, links, PLLs
  localparam logic [31:0] IRQ_LOSSES      = 32'h0000_00FC;   // loss and recovery bits of IRQ_STATUS
  localparam int          EVENT_LOG_SIZE  = 512;
  localparam real         CORE_PERIOD     = 1000.0 / 90.0;

  // PINS
  logic        rx_clk, rx_frame;
  logic [15:0] rx_data;
  logic        crd_clk, crd_cell, crd_win, rx_ready;
  logic        qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;
  logic        tx0_clk, tx0_frame, tx1_clk, tx1_frame;
  logic [7:0]  tx0_data, tx1_data;
  logic [1:0]  eng_status;
  logic        ref_clk = 0;
  logic        reset_n = 0;
  logic        irq_n;
  logic        sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv;
  logic [20:0] sramt_addr;
  wire  [35:0] sramt_dq;
  logic        sramb_clk, sramb_ce_n, sramb_we_n, sramb_adv;
  logic [20:0] sramb_addr;
  wire  [35:0] sramb_dq;

  logic        word_tick;
  logic [3:0]  next_frame;
  logic [63:0] next_data;
  logic        clock_hold = 0;

  // DESIGN
  normalizer_top #(.CLEAR_WORDS_LOG2(CLEAR_WORDS_LOG2)) dut (.*);

  // INGRESS HOST
  ingress_lvds ingress (
    .rx_clk, .rx_frame, .rx_data, .next_frame, .next_data, .clock_hold, .word_tick
  );

  host_model host (
    .crd_clk, .crd_cell, .crd_win, .rx_ready, .word_tick, .next_frame, .next_data
  );

  // ENGINES
  engine_rx #(.LINK(0)) engine0 (.tx_clk(tx0_clk), .tx_frame(tx0_frame), .tx_data(tx0_data), .status(eng_status[0]));
  engine_rx #(.LINK(1)) engine1 (.tx_clk(tx1_clk), .tx_frame(tx1_frame), .tx_data(tx1_data), .status(eng_status[1]));

  // LANE EVENTS, FULL-LENGTH BREAKDOWN
`ifdef LANE_PROBE
  lane_probe probe ();
`endif

  // REGISTER PORT
  qspi_host qspi (.qspi_sck, .qspi_cs_n, .qspi_io);

  // DESIGN TAPS
  // Resets inside the design, the checks of the ports in reset and the
  // planted transfers that show them failing
  design_taps taps ();

  // SRAM BOARDS
  // A shortened clear leaves SRAM T beyond it as it was, so SRAM T then
  // starts at zero instead of random.
  logic        sramt_drive, sramb_drive, sramt_checks, sramb_checks;
  logic [35:0] sramt_value, sramb_value, sramt_pad, sramb_pad;

  sram_tap #(.BANK_B(1'b0)) sramt_tap (
    .fpga_enable(sramt_drive), .fpga_value(sramt_value), .checks_on(sramt_checks), .pad(sramt_pad)
  );

  sram_tap #(.BANK_B(1'b1)) sramb_tap (
    .fpga_enable(sramb_drive), .fpga_value(sramb_value), .checks_on(sramb_checks), .pad(sramb_pad)
  );

  sram_board #(
    .TCO(SRAM_TCO), .FLIGHT(SRAMT_FLIGHT), .RANDOM_INIT(CLEAR_WORDS_LOG2 >= 20), .SEED(11)
  ) sramt (
    .pin_clk(sramt_clk), .pin_ce_n(sramt_ce_n), .pin_we_n(sramt_we_n), .pin_adv(sramt_adv),
    .pin_addr(sramt_addr), .fpga_enable(sramt_drive), .fpga_value(sramt_value), .checks_on(sramt_checks),
    .pad(sramt_pad)
  );

  sram_board #(.TCO(SRAM_TCO), .FLIGHT(SRAMB_FLIGHT), .RANDOM_INIT(1'b1), .SEED(23)) sramb (
    .pin_clk(sramb_clk), .pin_ce_n(sramb_ce_n), .pin_we_n(sramb_we_n), .pin_adv(sramb_adv),
    .pin_addr(sramb_addr), .fpga_enable(sramb_drive), .fpga_value(sramb_value), .checks_on(sramb_checks),
    .pad(sramb_pad)
  );

  // REFERENCE CLOCK
  always #20.0 ref_clk = ~ref_clk;

  // RUN STATE
  int          expect_windows = 0;
  int          balance_points = 0;
  real         ready_timeout = 2000000.0;
  real         run_timeout = 0.0;
  bit          full_at_end = 1;
  int          end_cells = -1;             // idle balance at the end, from the model
  int          end_units = -1;
  bit          full_length = 0;
  real         recovery_limit = 100000.0;  // the requirements' limit for resuming, ns
  bit          mid_cell_loss = 0;
  int          after_cell_words = -1;
  int          loss_words_plant = 0;       // added to the word counts of a loss line
  bit          irq_checks = 0;
  bit          qspi_first_cycle = 0;
  bit          latency_register = 0;
  bit          register_tour_on = 0;
  int          tour_after = 100;
  bit          tour_done = 1;
  int          events_lost = -1;
  int          recovering = 0;             // background recoveries under way
  bit          register_port_back = 1;     // first transaction after a clk_reg reset done
  semaphore    qspi_lock = new(1);
  semaphore    command_lock = new(1);
  semaphore    event_lock = new(1);

  // +link_masks=A,B,... writes the link enable bits A once both links are
  // in service and the next mask at every DRAIN line. Every later CONTROL
  // write of the stream keeps the bits as they stand. While both bits are
  // clear the windows wait, so they are kept out of the latency limit.
  logic [31:0] links_enabled = LINKS_ENABLED;
  int          link_masks [$];

  task automatic next_link_mask();
    bit stopped = links_enabled[9:8] == 2'b00;
    if (link_masks.size() == 0) return;
    links_enabled = 32'(link_masks.pop_front()) << 8;
    if (!stopped && links_enabled[9:8] == 2'b00) disturb(1);
    if (stopped && links_enabled[9:8] != 2'b00) disturb(0);
    write_register(REG_CONTROL, links_enabled);
    sent_line($sformatf("# link enable bits %02b", links_enabled[9:8]));
    $display("%0.0f ps CONTROL: link enable bits %02b", $realtime * 1000.0, links_enabled[9:8]);
  endtask

  // Timed losses and resets
  real         reset_cut_max = -1.0;       // +reset_cut_ns
  int          loss_end_words = -1;        // +loss_at_window_end
  int          loss_window_bytes = -1;     // +loss_in_window
  real         cells_after_loss = -1.0;    // +cells_after_loss_ns
  real         cells_after_hold = -1.0;    // +cells_after_hold_ns
  real         mask_before_loss = -1.0;    // +mask_before_loss_ns
  bit          cells_at_reset_end = 0;
  int          loss_reading = 0;           // event reads of a loss still under way
  realtime     host_idle_at = 0.0;
  int unsigned draw_state = 1;
  int          tail_flip_drain = -1;
  int          first_stream_flow = -1;
  bit          sent_per_link = 0;
  int unsigned sent_base [2] = '{0, 0};

  function automatic void mark(string text);
    sent_line($sformatf("# at %0.0f ps", $realtime * 1000.0));
    sent_line(text);
    if (raw_file != 0) $fdisplay(raw_file, "# at %0.0f ps %s", $realtime * 1000.0, text);
  endfunction

  // Losses and resets can overlap, so a window is held to the latency limit
  // only once every one of them has recovered.
  int outages = 0;

  task automatic disturb(bit on);
    disturbance_epoch++;
    outages += on ? 1 : -1;
    disturbed = outages > 0;
  endtask

  function automatic real us(realtime span);
    return span / 1000.0;
  endfunction

  // REGISTER ACCESS
  // Background checks share the port, so every transaction takes the lock.
  // A timed FLOW_CMD claims the port ahead of its write, and no other
  // transaction starts until the write is done.
  bit port_claimed = 0;

  task automatic take_port();
    wait (!port_claimed);
    qspi_lock.get();
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    take_port();
    qspi.read(address, value);
    qspi_lock.put();
  endtask

  // The same, with the time at which the address phase ended
  task automatic read_register_timed(logic [15:0] address, output logic [31:0] value, output realtime address_end);
    take_port();
    qspi.read(address, value);
    address_end = qspi.address_end;
    qspi_lock.put();
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    take_port();
    qspi.write(address, value);
    qspi_lock.put();
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== wanted)
      fail($sformatf("%s: register %04x reads %08x, expected %08x", what, address, value, wanted));
  endtask

  int events_read = 0;                 // entries taken by the latest read of the log

  task automatic read_events();
    logic [31:0] count, word;
    event_lock.get();
    read_register(REG_EVENT_COUNT, count);
    events_read = int'(count);
    for (int i = 0; i < int'(count); i++) begin
      read_register(REG_EVENT_POP, word);
      if (!word[31]) begin
        fail($sformatf("EVENT_COUNT gave %0d entries, entry %0d reads %08x", count, i, word));
        break;
      end
      $fdisplay(raw_file, "EVENT %08x %0.0f", word, $realtime * 1000.0);
    end
    event_lock.put();
  endtask

  // A cleanup may still be writing events when the first read takes the
  // count, so a read that found events is followed by another.
  task automatic read_cleanup_events();
    read_events();
    if (events_read != 0) read_events();
  endtask

  // STATISTICS
  // Values read in mid-traffic are kept, and every counter must read at least
  // as much at the end unless a clk_reg reset cleared it in between.
  logic [31:0] statistics_mid [int];

  // +plant_statistic=ADDR (hex) takes one more than the counter holds, so
  // that the compare of that counter, or the check of 0x0115, is seen to
  // fail.
  int statistic_plant = -1;

  function automatic bit counted(int address);
    return address <= 16'h0116 || address >= 16'h0119 && address <= 16'h011C;
  endfunction

  task automatic read_statistics();
    logic [31:0] value;
    realtime     read_time;
    for (int address = 16'h0100; address <= 16'h011F; address++) begin
      read_register_timed(16'(address), value, read_time);
      if (address == statistic_plant) value++;
      if (counted(address))
        $fdisplay(raw_file, "STAT %04x %0d", address, value);
      if (address != 16'h0116 && counted(address) && statistics_mid.exists(address)
          && value < statistics_mid[address])
        fail($sformatf("statistics %04x reads %0d at the end, %0d in mid-traffic", address, value,
                       statistics_mid[address]));
      if (sent_per_link && (address == 16'h010B || address == 16'h010C))
        check_sent(address - 16'h010B, value);
      if (address == 16'h0116) begin
        $display("statistics: largest latency %0d clk_core cycles, %0.0f ns", value, real'(value) * CORE_PERIOD);
        if (latency_register) check_latency(value, read_time);
      end

      // Ignored writes are the full-rate writer's and the busy test's writes
      // that clk_core never took, which the model cannot know.
      if (address == 16'h0115 && value != 32'(commands_passed))
        fail($sformatf("statistics 0115 reads %0d ignored FLOW_CMD writes, %0d writes were never taken", value,
                       commands_passed));

      // 0x0117, 0x0118 and 0x011D to 0x011F read zero, the first two because
      // no window may have a gap at the pins and the rest because they are
      // not listed.
      if (!counted(address) && value != 0)
        fail($sformatf("statistics %04x reads %0d, an unlisted address or an underrun count", address, value));
    end
  endtask

  // +sent_per_link holds 0x010B and 0x010C to the whole windows that each
  // engine received since the counters were last cleared. A window cut at
  // the pins by a loss or a reset is discarded, not sent.
  function automatic void check_sent(int link, logic [31:0] value);
    int unsigned received = (link == 0 ? engine0.windows : engine1.windows) - sent_base[link];
    $display("statistics: %04x reads %0d windows sent on link %0d, the engine received %0d whole", 16'h010B + link,
             value, link, received);
    if (value != received)
      fail($sformatf("statistics %04x reads %0d windows sent on link %0d, the engine received %0d whole",
                     16'h010B + link, value, link, received));
  endfunction

  // LATENCY REGISTER
  // A read of 0x0116 reports the windows whose first header bit left the
  // pins before its address phase ended, less those that an earlier read
  // reported, and it must report every window that left 1 us or more
  // before that. So a read may report the windows that started after the
  // previous read's address phase less 1 us, and must report those that
  // started after the previous read's address phase and 1 us or more
  // before its own. The interface bounds L - R x 11.111 ns to 60 to 190 ns
  // for every window, and for the largest of a set, and a latency of
  // 65,535 cycles or more reads 0xFFFF. +plant_latency_offset=NS moves the
  // bounds by NS, so that the check is seen to fail.
  localparam real OFFSET_LOW  = 60.0;
  localparam real OFFSET_HIGH = 190.0;
  localparam real SATURATED   = 65535.0 * CORE_PERIOD;

  realtime latency_read_end = 0.0;
  int      latency_reads = 0;
  int      saturated_reads = 0;
  real     offset_plant = 0.0;

  task automatic check_latency(logic [31:0] value, realtime address_end);
    real value_ns = real'(value) * CORE_PERIOD;
    real low = OFFSET_LOW + offset_plant;
    real high = OFFSET_HIGH + offset_plant;
    real largest_may = -1.0;
    real largest_must = -1.0;
    int  may = 0;
    int  must = 0;
    foreach (window_times[i]) begin
      realtime start = window_times[i].start;
      real     latency = window_times[i].latency;
      if (start > latency_read_end - 1000.0 && start < address_end) begin
        may++;
        if (latency > largest_may) largest_may = latency;
      end
      if (start >= latency_read_end && start <= address_end - 1000.0) begin
        must++;
        if (latency > largest_must) largest_must = latency;
      end
    end
    latency_reads++;
    if (value == 32'h0000_FFFF) saturated_reads++;
    $display("%0.0f ps largest latency register %0d cycles (%0.0f ns): %0d windows to report, largest %0.0f ns, %0d that may be, largest %0.0f ns",
             $realtime * 1000.0, value, value_ns, must, largest_must, may, largest_may);
    if (value[31:16] != 0)
      fail($sformatf("largest latency register reads %08x, bits 31:16 set", value));
    else if (may == 0 && value != 0)
      fail($sformatf("largest latency register reads %0d with no window sent since the previous read", value));
    else if (must != 0 && value == 0)
      fail($sformatf("largest latency register reads 0 after %0d windows, at the pins up to %0.0f ns", must, largest_must));
    else if (value == 32'h0000_FFFF && largest_may < SATURATED + low)
      fail($sformatf("largest latency register reads 0xFFFF, the pins saw at most %0.0f ns", largest_may));
    else if (value != 32'h0000_FFFF && may != 0 && value_ns > largest_may - low)
      fail($sformatf("largest latency register reads %0.0f ns, more than %0.0f ns at the pins less %0.0f",
                     value_ns, largest_may, low));
    else if (value != 32'h0000_FFFF && must != 0 && largest_must >= SATURATED + high)
      fail($sformatf("largest latency register reads %0d, the pins saw %0.0f ns, so 0xFFFF is due", value, largest_must));
    else if (value != 32'h0000_FFFF && must != 0 && value_ns < largest_must - high)
      fail($sformatf("largest latency register reads %0.0f ns, less than %0.0f ns at the pins less %0.0f",
                     value_ns, largest_must, high));
    latency_read_end = address_end;
  endtask

  // +latency_poll_us=T reads 0x0116 every T us while the stream runs.
  bit latency_polling = 0;

  task automatic poll_latency(real period);
    logic [31:0] value;
    realtime     address_end;
    while (latency_polling) begin
      #(period);
      if (!latency_polling) break;
      read_register_timed(REG_LATENCY, value, address_end);
      check_latency(value, address_end);
    end
  endtask

  // LINK ENABLE
  // +link_off_mask=M clears the CONTROL enable bits of the links in M once
  // +link_off_after_cells cells have been sent, and sets them again after
  // +link_off_us. A disabled link finishes the windows already in its link
  // FIFO (8 KB, 13.7 us at 600 B/us) and must then start no window until its
  // bit is set again. It stays in service, nothing raises an interrupt, a
  // link left enabled goes on, and each disabled link must take windows
  // again afterwards. With both bits clear no link can take a window, so the
  // windows that wait are kept out of the latency limit.
  // +plant_link_checked=M checks the links in M as disabled instead, so that
  // the check is seen to fail on a link that was left enabled.
  localparam real FIFO_DRAIN = 14000.0;

  int      link_checked_mask = 0;

  int      link_off_mask = 0;
  int      link_off_after = 0;
  real     link_off_span = 0.0;
  realtime link_on_at = -1.0;

  task automatic link_enable_off();
    logic [31:0] value, irq_before;
    realtime     off_at;
    int unsigned other_before;
    int          other = link_off_mask == 1 ? 1 : 0;
    wait (host.cells_done >= longint'(link_off_after));
    recovering++;
    read_register(REG_IRQ_STATUS, irq_before);
    write_register(REG_CONTROL, LINKS_ENABLED & ~(32'(link_off_mask) << 8));
    off_at = $realtime;
    if (link_off_mask == 3) disturb(1);
    sent_line($sformatf("# link enable bits %02b cleared at %0.0f ps", link_off_mask[1:0], off_at * 1000.0));
    other_before = other == 0 ? engine0.windows : engine1.windows;
    $display("%0.0f ps CONTROL: link enable mask %02b cleared", $realtime * 1000.0, link_off_mask[1:0]);
    expect_register(REG_CONTROL, LINKS_ENABLED & ~(32'(link_off_mask) << 8), "CONTROL with links disabled");
    #(link_off_span);

    for (int link = 0; link < 2; link++) begin
      realtime late = -1.0;
      int      drained = 0;
      realtime starts [$];
      if (!link_checked_mask[link]) continue;
      if (link == 0) starts = engine0.window_starts; else starts = engine1.window_starts;
      foreach (starts[i]) begin
        if (starts[i] > off_at) drained++;
        if (starts[i] > off_at + FIFO_DRAIN && late < 0.0) late = starts[i];
      end
      $display("%0.0f ps link %0d disabled for %0.1f us: %0d windows started after the write", $realtime * 1000.0,
               link, us($realtime - off_at), drained);
      if (late >= 0.0)
        fail($sformatf("link %0d: window started %0.1f us after its enable bit was cleared", link, us(late - off_at)));
    end
    if (link_off_mask != 3 && (other == 0 ? engine0.windows : engine1.windows) == other_before)
      fail($sformatf("link %0d took no window while link %0d was disabled", other, 1 - other));
    read_register(REG_STATUS, value);
    if (value[5:4] != 2'b11) fail($sformatf("STATUS %08x with links disabled, both must stay in service", value));
    read_register(REG_IRQ_STATUS, value);
    if ((value & ~irq_before & IRQ_LOSSES) != 0)
      fail($sformatf("IRQ_STATUS %08x after a link enable bit was cleared, %08x before", value, irq_before));

    write_register(REG_CONTROL, LINKS_ENABLED);
    link_on_at = $realtime;
    if (link_off_mask == 3) disturb(0);
    sent_line($sformatf("# link enable bits set again at %0.0f ps", link_on_at * 1000.0));
    $display("%0.0f ps CONTROL: both links enabled again", $realtime * 1000.0);
    recovering--;
  endtask

  // Each disabled link must have started a window after its bit was set again.
  task automatic link_enable_back();
    if (link_on_at < 0.0) fail("the link enable bits were never cleared: fewer cells sent than +link_off_after_cells");
    for (int link = 0; link < 2; link++)
      if (link_off_mask[link]) begin
        realtime first = link == 0 ? engine0.first_start_after(link_on_at) : engine1.first_start_after(link_on_at);
        if (link_on_at < 0.0 || first < 0.0)
          fail($sformatf("link %0d took no window after its enable bit was set again", link));
        else
          $display("tb: link %0d: first window %0.2f us after its enable bit was set again", link,
                   us(first - link_on_at));
      end
  endtask

  task automatic wait_status(int bit_index, bit level, real timeout, string what);
    logic [31:0] value;
    realtime     deadline = $realtime + timeout;
    do begin
      read_register(REG_STATUS, value);
    end while (value[bit_index] != level && $realtime < deadline);
    if (value[bit_index] != level)
      fail($sformatf("%s: STATUS bit %0d still %0d after %0.0f us", what, bit_index, !level, timeout / 1000.0));
  endtask

  // Waits are polled, because a disabled fork would also end the background
  // checks started by the sequence.
  task automatic wait_ready(real timeout, string what);
    realtime start = $realtime;
    realtime deadline = start + timeout;
    while (!rx_ready && $realtime < deadline) #20.0;
    if (!rx_ready)
      fail($sformatf("%s: rx_ready still low after %0.0f us", what, timeout / 1000.0));
    else
      $display("%0.0f ps %s: rx_ready rose after %0.1f us", $realtime * 1000.0, what, us($realtime - start));
  endtask

  task automatic wait_host_idle();
    while (host.busy()) #20.0;
  endtask

  // Waits until the host has sent everything and no credit has moved for 10 us.
  task automatic settle();
    int last_cells, last_units;
    wait (recovering == 0 && tour_done);
    wait_host_idle();
    do begin
      last_cells = host.cell_credits();
      last_units = host.unit_credits();
      #10000.0;
    end while (last_cells != host.cell_credits() || last_units != host.unit_credits());
  endtask

  task automatic quiet();
    wait (recovering == 0);
    wait_host_idle();
    #2000.0;
  endtask

  // RESET WHILE THE ENGINE WORKS
  // +reset_busy_ns=T lands a clk_core, clk_sram or reset_n reset while the
  // lanes and the flow-state engine still work on the windows before it.
  // Instead of the 2 us of quiet, the reset follows once clk_core has taken
  // a descriptor of every cell sent, after a delay drawn from the seed
  // between 0 and T ns. Every cell must give a descriptor, so a case with
  // this option sends no cell that the receiver drops and has no ingress
  // loss.
  real         reset_busy_span = -1.0;
  int unsigned reset_draw = 1;

  task automatic busy_moment(string domain);
    realtime deadline;
    real     delay;
    wait (recovering == 0);
    wait_host_idle();
    deadline = $realtime + 2000.0;
    while (taps.descriptors_taken != host.cells_done && $realtime < deadline) #4.0;
    if (taps.descriptors_taken != host.cells_done)
      fail($sformatf("%0d cells sent and %0d descriptors taken 2 us later, so the %s reset cannot follow the last one",
                     host.cells_done, taps.descriptors_taken, domain));
    reset_draw = reset_draw * 32'd1664525 + 32'd1013904223;
    delay = reset_busy_span * real'(reset_draw >> 8) / 16777216.0;
    $display("%0.0f ps %s reset begins %0.0f ns after the last descriptor", $realtime * 1000.0, domain, delay);
    #(delay);
  endtask

  // FLOW COMMANDS
  // A write waits until the read before it has been collected and busy is
  // clear, so that it is never ignored. The stream goes on once clk_core has
  // taken the command, so that every later cell comes after it in the
  // order of its flow. Earlier cells have left the pins before the write
  // begins, which puts them ahead of it.
  int          reads_accepted = 0;       // the device's tag count, cleared by reset_n
  int          reads_open = 0;           // reads written and not yet collected
  int          register_resets = 0;      // clk_reg resets begun, reset_n included
  bit          read_collected [int];     // by write index
  bit          commands_quiet = 1;       // no cell sent since the last settle for a STATE line

  task automatic send_flow_command(int flow, int command);
    logic [31:0] busy;
    int          index;
    command_lock.get();
    while (reads_open != 0) begin
      command_lock.put();
      wait (reads_open == 0);
      command_lock.get();
    end
    do read_register(REG_FLOW_BUSY, busy); while (busy[0]);
    index = command_listed(flow, command, SOURCE_STREAM);
    write_register(REG_FLOW_CMD, {12'd0, 2'(command), 1'b0, 17'(flow)});
    command_written(flow, command, index);
    command_lock.put();
    wait_taken(index);
  endtask

  // Marks the command in the stream as it ran and starts the collection of
  // a read's answer.
  task automatic command_written(int flow, int command, int index);
    mark($sformatf("FLOW_CMD %0d %0d", flow, command));
    commands_quiet = 0;
    if (command == 0) begin
      reads_accepted++;
      reads_open++;
      fork
        automatic int      flow_now = flow;
        automatic int      tag_now = reads_accepted % 16;
        automatic int      index_now = index;
        automatic realtime written_now = $realtime;
        collect_read(flow_now, tag_now, index_now, written_now);
      join_none
      #0;
    end
  endtask

  task automatic wait_taken(int index);
    realtime deadline = $realtime + 100000.0;
    while (!command_writes[index].taken && !read_collected.exists(index) && $realtime < deadline) #10.0;
    if (!command_writes[index].taken && !read_collected.exists(index))
      fail($sformatf("FLOW_CMD %0d of flow %0d not taken by clk_core within 100 us of its write",
                     command_writes[index].command, command_writes[index].flow));
  endtask

  task automatic flow_command(int flow, int command);
    wait (recovering == 0);
    wait_host_idle();
    send_flow_command(flow, command);
  endtask

  // TIMED FLOW_CMD
  // +command_after_cell_ns=T times every FLOW_CMD line that directly follows
  // a cell of its own flow, so that the rising SCK edge of the write's last
  // data nibble comes T ns after the end of that cell's last word at the
  // pins. Such a write waits neither for the background checks nor for a
  // read of busy, so one that finds busy set fails as never taken. It claims
  // the port once the cell is out, or already at a LINK_LOSS line whose
  // cells lead up to it, so that the loss's event reads start after the
  // write.
  // +command_behind_cells fails a run in which every cell sent before such
  // a write had given a descriptor by that SCK edge, because the order is
  // then settled before the command arrives. The stream must then hold no
  // cell that the receiver drops. +mask_after_command_us=T writes the next
  // mask of +link_masks T us after each timed write, without waiting for
  // the take.
  localparam real WRITE_EDGE = 1080.0;      // start of a write to the SCK edge of its last data nibble

  real     command_after_cell = -1.0;
  real     mask_after_command = -1.0;
  bit      command_behind_cells = 0;
  bit      timed_command_lines [int];
  bit      claiming_losses [int];           // LINK_LOSS lines followed by cells up to a timed command
  realtime loss_found_at = -1.0;

  task automatic timed_flow_command(int flow, int command);
    realtime         cell_end, write_at;
    longint unsigned cells_before, waiting = 0, descriptors_at_edge = 0;
    bit              lane_full_at_edge = 0;
    int              index;
    string           text;
    wait (reads_open == 0);
    wait_host_idle();
    port_claimed = 1;
    qspi_lock.get();

    // The cell's last word ends one UI after its last bit starts on the latest pair.
    cell_end = host.cell_done_time + 2.0;
    cells_before = host.cells_done;
    write_at = cell_end + command_after_cell - WRITE_EDGE;
    if (write_at > $realtime) #(write_at - $realtime);
    index = command_listed(flow, command, SOURCE_STREAM);
    fork
      begin
        #(WRITE_EDGE);
        descriptors_at_edge = taps.descriptors_taken;
        lane_full_at_edge = taps.lane_full_now;
      end
      qspi.write(REG_FLOW_CMD, {12'd0, 2'(command), 1'b0, 17'(flow)});
    join
    qspi_lock.put();
    port_claimed = 0;
    command_written(flow, command, index);

    text = $sformatf("tb: timed FLOW_CMD %0d of flow %0d: last data nibble %0.0f ns after the cell's last word",
                     command, flow, qspi.data_end - cell_end);
    if (loss_found_at >= 0.0)
      text = {text, $sformatf(" (%0.2f us after the loss was found)", us(qspi.data_end - loss_found_at))};
    if (cells_before > descriptors_at_edge) waiting = cells_before - descriptors_at_edge;
    text = {text, $sformatf(", %0d of %0d cells without a descriptor then", waiting, cells_before)};
    if (lane_full_at_edge) text = {text, ", a lane queue full"};
    $display("%s", text);
    if (command_behind_cells && waiting == 0)
      fail($sformatf("timed FLOW_CMD of flow %0d: every cell sent before it had given a descriptor by its last data nibble",
                     flow));

    // The links may have to take windows before clk_core can take the command.
    if (mask_after_command >= 0.0 && link_masks.size() != 0) begin
      recovering++;
      fork
        begin
          #(mask_after_command);
          next_link_mask();
          recovering--;
        end
      join_none
      #0;
    end
    wait_taken(index);
    if (command_writes[index].taken)
      $display("tb: timed FLOW_CMD %0d of flow %0d taken by clk_core with %0d of the %0d cells before it without a descriptor",
               command, flow, cells_before > taps.descriptors_at_command ? cells_before - taps.descriptors_at_command : 0,
               cells_before);
  endtask

  // READ ANSWERS
  // Busy clears when the answer registers hold the answer, or when a
  // clk_core reset ends the read as aborted. A clk_reg reset clears the read
  // in progress, so a read open when one begins has ended dropped, and its
  // answer must never be filed. The status read and the answer reads hold
  // the port together, so no reset or later read falls between them. A read
  // must be answered within 10 us unless a loss, a reset or stopped links
  // came between. +plant_read_tag expects the next tag, +plant_read_bytes
  // reports one byte more and +plant_read_limit_ns=N holds reads to N ns,
  // so that each check is seen to fail.
  real READ_LIMIT = 10000.0;

  int  read_answers = 0;
  real read_latency_max = 0.0;
  int  read_tag_plant = 0;
  bit  read_bytes_plant = 0;

  task automatic collect_read(int flow, int tag, int index, realtime written);
    logic [31:0] status, answer [6];
    int          resets = register_resets;
    int unsigned epoch = disturbance_epoch;
    bit          held = disturbed;
    string       outcome = "";
    realtime     seen_busy = written;
    realtime     seen_clear = 0.0;
    realtime     deadline = written + 2000000.0;
    int          tag_wanted = (tag + read_tag_plant) % 16;
    int unsigned answer_flow, answer_tag;
    longint unsigned bytes;

    foreach (answer[k]) answer[k] = 32'd0;
    while (outcome == "") begin
      if (register_resets != resets) begin
        outcome = "dropped";
        break;
      end
      if (!register_port_back) begin
        #100.0;
        continue;
      end
      take_port();
      if (register_resets == resets && register_port_back) begin
        qspi.read(REG_FLOW_BUSY, status);
        if (status[0]) seen_busy = qspi.address_end;
        else begin
          seen_clear = qspi.address_end;
          for (int k = 0; k < 6; k++) qspi.read(REG_FLOW_READ + 16'(k), answer[k]);
          outcome = status[2] ? "aborted" : status[1] ? "done" : "none";
        end
      end
      qspi_lock.put();
      if (outcome == "" && $realtime > deadline) begin
        fail($sformatf("read of flow %0d (tag %0d) still busy 2 ms after its write", flow, tag));
        outcome = "none";
      end
      if (outcome == "") #200.0;
    end

    if (outcome == "none")
      fail($sformatf("read of flow %0d (tag %0d): FLOW_CMD_STATUS %08x, busy clear with no answer or abort",
                     flow, tag, status));
    if (outcome == "done" || outcome == "aborted") begin
      if (status[7:4] != 4'(tag_wanted))
        fail($sformatf("read of flow %0d: FLOW_CMD_STATUS %08x gives tag %0d, the read accepted was tag %0d",
                       flow, status, status[7:4], tag_wanted));
      answer_flow = answer[0][16:0];
      answer_tag = answer[0][23:20];
    end else begin
      answer_flow = flow;
      answer_tag = tag;
    end
    if (outcome == "done") begin
      read_answers++;
      if (seen_clear - written > read_latency_max) read_latency_max = seen_clear - written;
      if (epoch == disturbance_epoch && !held && !disturbed && seen_busy - written > READ_LIMIT)
        fail($sformatf("read of flow %0d (tag %0d) still busy %0.2f us after its write", flow, tag,
                       us(seen_busy - written)));
    end
    bytes = {answer[5], answer[4]} + longint'(read_bytes_plant && outcome == "done");
    if (outcome == "dropped")
      $display("%0.0f ps read of flow %0d, tag %0d: dropped by a clk_reg reset", $realtime * 1000.0, flow, tag);
    else
      $display("%0.0f ps read of flow %0d, tag %0d: %s after %0.2f to %0.2f us, state %08x, WSEQ %0d, windows %0d, bytes %0d",
               $realtime * 1000.0, flow, tag, outcome, us(seen_busy - written), us(seen_clear - written), answer[1],
               answer[2], answer[3], bytes);
    $fdisplay(raw_file, "READ %0d %0d %s %0d %0d %0d %0d %0d %0d %0d %0.0f", answer_tag, answer_flow, outcome,
              answer[1][13:12], answer[1][8], answer[1][6:0], answer[1][9], answer[2], answer[3], bytes,
              written * 1000.0);
    read_collected[index] = 1;
    reads_open--;
  endtask

  // STATE BACKDOOR
  // A STATE line writes one state word of a flow straight into the SRAM T
  // model, with good byte parity, while the device is idle. A run of STATE
  // lines settles the device once before the first of them.
  task automatic plant_state(int flow, int word, logic [31:0] value);
    logic [3:0] parity;
    if (!commands_quiet) begin
      settle();
      commands_quiet = 1;
    end
    for (int k = 0; k < 4; k++) parity[k] = ^value[8 * k +: 8];
    sramt.device.poke(21'(8 * flow + word), {parity, value});
    mark($sformatf("STATE %0d %0d %0d", flow, word, value));
  endtask

  // FLOWS WITHOUT WINDOWS
  // Flows that no line of the stimulus names, for commands whose place among
  // the windows must not matter. The flows that the shortened SRAM T clear
  // covers come first.
  bit used_flows [int];

  function automatic void free_flows(int count, int lane, ref int unsigned flows [$]);
    flows.delete();
    for (int flow = 1; flow < 131072 && flows.size() < count; flow++)
      if (!used_flows.exists(flow) && (lane > 3 || lane_of(flow) == lane)) flows.push_back(flow);
  endfunction

  // FULL-RATE FLOW_CMD
  // +full_rate_commands=L writes mode commands back to back, one per QSPI
  // write (1.24 us), from the first cell sent to the end of the stream, to 64
  // flows of lane L (any lane for L = 4) that carry no windows. Each flow
  // toggles between bypass and normal. A write that finds the one before it
  // still busy is ignored. clk_core's takes show which, and only the taken
  // ones enter the stream as it ran, where they are taken.
  int full_rate_lane = -1;
  bit full_rate_on = 0;
  int full_rate_writes = 0;

  task automatic full_rate_commands();
    int unsigned flows [$];
    int          index;
    free_flows(64, full_rate_lane, flows);
    wait (host.cells_done != 0);
    $display("%0.0f ps full-rate FLOW_CMD writes start on flows %0d to %0d", $realtime * 1000.0, flows[0],
             flows[flows.size() - 1]);
    while (full_rate_on) begin
      int unsigned flow = flows[full_rate_writes % flows.size()];
      int          command = (full_rate_writes / flows.size()) % 2 == 0 ? 3 : 2;
      command_lock.get();
      if (reads_open == 0) begin
        index = command_listed(flow, command, SOURCE_FULL_RATE);
        write_register(REG_FLOW_CMD, {12'd0, 2'(command), 1'b0, 17'(flow)});
        full_rate_writes++;
      end
      command_lock.put();
      if (reads_open != 0) wait (reads_open == 0);
    end
  endtask

  // FLOW_CMD WHILE BUSY
  // +busy_command_after_cells=N writes a read of the stream's first flow
  // once N cells are sent and a lane queue is full, and at once an
  // invalidation of its second flow. Both flows must be of that lane. The
  // read is busy until its answer, which waits behind the full queue, so the
  // second write must be ignored and counted in 0x0115. The stream as it ran
  // holds the read only, so its answer and the model's windows of both
  // flows show whether each write was applied.
  localparam logic [15:0] REG_IGNORED = 16'h0115;

  int unsigned stream_flows [$];
  int          busy_after = -1;
  bit          busy_done = 0;

  task automatic busy_command();
    logic [31:0] busy, ignored_before, ignored_after;
    realtime     deadline;
    int          index, second;
    wait (host.cells_done >= longint'(busy_after));
    recovering++;
    busy_done = 1;
    command_lock.get();
    read_register(REG_IGNORED, ignored_before);
    do read_register(REG_FLOW_BUSY, busy); while (busy[0]);

    // The command waits while its lane's queue is full, so the first write
    // goes once a lane queue is seen full, within 100 us.
    deadline = $realtime + 100000.0;
    while (!taps.lane_full_now && $realtime < deadline) #10.0;
    // Both writes hold the port together, so that the read's collection
    // cannot come between them.
    take_port();
    index = command_listed(stream_flows[0], 0, SOURCE_STREAM);
    qspi.write(REG_FLOW_CMD, {12'd0, 2'd0, 1'b0, 17'(stream_flows[0])});
    second = command_listed(stream_flows[1], 1, SOURCE_BUSY);
    qspi.write(REG_FLOW_CMD, {12'd0, 2'd1, 1'b0, 17'(stream_flows[1])});
    qspi_lock.put();
    command_written(stream_flows[0], 0, index);
    sent_line($sformatf("# FLOW_CMD %0d 1 written while busy", stream_flows[1]));
    read_register(REG_FLOW_BUSY, busy);
    deadline = $realtime + 200000.0;
    while (busy[0] && $realtime < deadline) read_register(REG_FLOW_BUSY, busy);
    if (busy[0]) fail("FLOW_CMD_STATUS still busy 200 us after two writes");
    read_register(REG_IGNORED, ignored_after);
    $display("%0.0f ps FLOW_CMD read of flow %0d and invalidation of flow %0d back to back, 0x0115 went from %0d to %0d",
             $realtime * 1000.0, stream_flows[0], stream_flows[1], ignored_before, ignored_after);
    if (ignored_after != ignored_before + 1)
      fail($sformatf("FLOW_CMD written while busy: 0x0115 went from %0d to %0d, so the read was not busy or the second write was taken",
                     ignored_before, ignored_after));
    command_lock.put();
    wait_taken(index);
    if (command_writes[second].taken) fail("FLOW_CMD written while a read was busy was taken by clk_core");
    recovering--;
  endtask

  // INTERRUPTS
  // With the loss and recovery bits enabled, irq_n must fall after each of
  // them, and a write of 1 must clear the bit again.

  task automatic irq_check(int status_bit, string what_in);
    string       what = what_in;
    logic [31:0] value;
    realtime     deadline = $realtime + 5000.0;
    if (!irq_checks) return;
    while (irq_n && $realtime < deadline) #50.0;
    if (irq_n) fail($sformatf("irq_n still high 5 us after %s", what));
    read_register(REG_IRQ_STATUS, value);
    if (!value[status_bit]) fail($sformatf("IRQ_STATUS %08x after %s, bit %0d clear", value, what, status_bit));
    write_register(REG_IRQ_STATUS, 32'd1 << status_bit);
    read_register(REG_IRQ_STATUS, value);
    if (value[status_bit]) fail($sformatf("IRQ_STATUS bit %0d still set after writing 1 (%s)", status_bit, what));
    #200.0;
    if ((value & IRQ_LOSSES) == 0 && !irq_n) fail($sformatf("irq_n low with no enabled bit set after %s", what));
  endtask

  // RECOVERY TIMES
  // Measured from the moment the lost side is back (the forwarded clock
  // running again, or the engine's status pair toggling again) to the end of
  // the first cell accepted afterwards and to the start of the first window
  // after it, on the recovered link for an engine loss. The first accepted
  // cell is taken as the first SOP cell without a fault, which the device
  // takes in any channel state. A first window is held to the limit only
  // when a link was in service to take it. The caller counts the check in
  // recovering.
  task automatic measure_recovery(string what, realtime back, int link, bit window_due);
    // Strings reach a forked task by reference in this simulator, so the
    // name is copied before the first wait.
    string           name = what;
    longint unsigned starts_before = host.starts_done;
    longint unsigned cells_before = host.cells_done;
    realtime         deadline = back + recovery_limit;
    realtime         cell_at = -1.0;
    realtime         window_at = -1.0;
    realtime         training_end = 0.0;
    realtime         after;
    string           text;

    // After an engine loss the ingress never stopped, so any cell counts.
    if (link < 0) begin
      while (host.starts_done == starts_before && $realtime < deadline) #20.0;
      if (host.starts_done != starts_before) cell_at = host.start_done_time;
    end else begin
      while (host.cells_done == cells_before && $realtime < deadline) #20.0;
      if (host.cells_done != cells_before) cell_at = host.cell_done_time;
    end

    // The first window on the recovered link after its return, or after an
    // ingress loss the first on either link after the first new cell
    after = link < 0 && cell_at >= 0.0 ? cell_at : back;
    if (!window_due) deadline = back + 4.0 * recovery_limit;
    while ($realtime < deadline) begin
      realtime first0 = link != 1 ? engine0.first_start_after(after) : -1.0;
      realtime first1 = link != 0 ? engine1.first_start_after(after) : -1.0;
      if (first0 >= 0.0 && (first1 < 0.0 || first0 <= first1)) begin
        window_at = first0;
        training_end = engine0.last_training;
      end else if (first1 >= 0.0) begin
        window_at = first1;
        training_end = engine1.last_training;
      end
      if (window_at >= 0.0) break;
      #20.0;
    end

    // Strings are built step by step, because a conditional between two
    // literals pads the shorter one with spaces.
    text = $sformatf("tb: recovery of %s: first", name);
    if (link < 0) text = {text, " accepted cell "}; else text = {text, " sent cell "};
    if (cell_at < 0.0) text = {text, "none"}; else text = {text, $sformatf("%0.2f us", us(cell_at - back))};
    if (window_at < 0.0) text = {text, ", first window none"};
    else text = {text, $sformatf(", first window %0.2f us", us(window_at - back))};
    if (link >= 0 && window_at >= 0.0)
      text = {text, $sformatf(", training ended %0.2f us", us(training_end - back))};
    text = {text, $sformatf(" after it was back at %0.0f ps", back * 1000.0)};
    if (!window_due) text = {text, " (no link in service then)"};
    $display("%s", text);

    if (cell_at < 0.0 || cell_at - back > recovery_limit)
      fail($sformatf("recovery of %s: no cell accepted within %0.0f us", name, us(recovery_limit)));
    if (window_due && (window_at < 0.0 || window_at - back > recovery_limit))
      fail($sformatf("recovery of %s: no window within %0.0f us", name, us(recovery_limit)));
    recovering--;
  endtask

  task automatic irq_check_later(int status_bit, string what);
    if (!irq_checks) return;
    recovering++;
    fork
      automatic int    bit_now = status_bit;
      automatic string what_now = what;
      begin
        irq_check(bit_now, what_now);
        recovering--;
      end
    join_none
  endtask

  // LOSSES
  // A mid-cell loss stops the clock inside a cell that follows at least 16
  // idle words, so every earlier cell has left the deserializer by then.
  // With +rx_loss_after_cell=K the clock stops once K whole words have
  // followed the last word of such a cell at the pins, whatever they carry.
  // The loss line gives the words that followed each of the last two whole
  // cells, because a cell needs more than one cell's words behind it.
  task automatic rx_loss();
    realtime deadline;
    if (mid_cell_loss) begin
      wait (recovering == 0);
      if (after_cell_words >= 0) begin
        host.words_after_lead = -1;
        wait (host.words_after_lead == after_cell_words);
      end else
        wait (host.word_index == 4 && host.cell_idle_before >= 16);
      host.cut_expected = 1;
    end else
      quiet();
    disturb(1);
    host.expect_ready_low = 1;
    clock_hold = 1;
    mark($sformatf("RX_LOSS %0d %0d", host.words_after_cell + loss_words_plant,
                   host.words_after_previous + loss_words_plant));
    host.clear_plan();
    deadline = $realtime + 5000.0;
    while (rx_ready && $realtime < deadline) #20.0;
    if (rx_ready) fail("rx_ready still high 5 us after the ingress clock stopped");
    irq_check(2, "the ingress loss");
  endtask

  task automatic rx_recover();
    realtime back = $realtime;
    bit      links_up = engine0.engine_locked && engine1.engine_locked && !engine0.restarting && !engine1.restarting;
    clock_hold = 0;
    wait_ready(50000.0, "ingress recovery");
    host.expect_ready_low = 0;
    mark("RX_RECOVER");
    disturb(0);
    $display("tb: recovery of the ingress clock: rx_ready %0.2f us after the clock was back", us($realtime - back));
    recovering++;
    fork
      automatic realtime back_now = back;
      automatic bit      due_now = links_up;
      measure_recovery("the ingress clock", back_now, -1, due_now);
    join_none
    irq_check_later(5, "the ingress recovery");
  endtask

  int links_out = 0;                   // engine links lost and not yet back in service

  task automatic link_loss(int link, int line = 0);
    realtime held_at;
    realtime window_end = -1.0;
    if (loss_end_words >= 0 || loss_window_bytes >= 0) host_done();
    else quiet();
    if (latency_through_loss && (outages != 0 || links_out != 0))
      fail($sformatf("link %0d loss with another loss or reset under way, +latency_through_loss needs one link in service",
                     link));
    disturb(1);
    links_out++;
    if (loss_end_words >= 0) hold_at_window_end(link, window_end);
    else if (cells_after_hold >= 0.0) begin
      if (link == 0) engine0.edge_and_hold(); else engine1.edge_and_hold();
    end else begin
      if (loss_window_bytes >= 0) wait_window_start(link);
      if (link == 0) engine0.hold(); else engine1.hold();
    end
    held_at = $realtime;
    if (cells_after_hold >= 0.0) begin
      loss_behind_cells(link, held_at);
      return;
    end
    mark($sformatf("LINK_LOSS %0d", link));

    // The cells behind the loss go out once it is found, while the link's
    // cleanup runs, and the events are read in the background.
    if (cells_after_loss >= 0.0) begin
      realtime found;
      wait_training_word(link, held_at, found);
      if (found < 0.0) fail($sformatf("link %0d: no training word within 10 us of the hold", link));
      #(cells_after_loss);
      $display("%0.0f ps link %0d loss found at the pins %0.2f us after the hold, cells go on", $realtime * 1000.0,
               link, us(found - held_at));
      loss_found_at = found;
      if (claiming_losses.exists(line)) port_claimed = 1;
      loss_reading++;
      recovering++;
      fork
        automatic int link_now = link;
        begin
          wait_status(4 + link_now, 1'b0, 10000.0, $sformatf("link %0d loss", link_now));
          #2000.0;
          read_cleanup_events();
          irq_check(3 + link_now, $sformatf("the link %0d loss", link_now));
          loss_reading--;
          recovering--;
        end
      join_none
      #0;
      return;
    end

    wait_status(4 + link, 1'b0, 10000.0, $sformatf("link %0d loss", link));
    if (loss_end_words >= 0) report_loss_landing(link, window_end);
    #2000.0;
    read_cleanup_events();
    irq_check(3 + link, $sformatf("the link %0d loss", link));
  endtask

  // +cells_after_hold_ns=T gives the engine's status one last edge, holds
  // it still, and lets the cells behind the LINK_LOSS line go T ns later, so
  // that they reach the device while it has yet to find the loss. The line
  // goes into the stream as it ran at the first training word, which puts
  // those cells ahead of the loss where they reached the pins before it.
  // With +mask_before_loss_ns=M the next mask of +link_masks is written at
  // the loss instead of at a DRAIN line, so that the SCK edge of its last
  // data nibble comes M ns before the monitor finds the loss.
  localparam real LOSS_FOUND = 2020.0;      // last status edge to the loss, the monitor's 2.01 to 2.03 us

  realtime mask_written_at = -1.0;         // SCK edge of the last data nibble
  bit      mask_pending = 0;

  task automatic loss_behind_cells(int link, realtime held_at);
    loss_reading++;
    recovering++;
    fork
      automatic int      link_now = link;
      automatic realtime held_now = held_at;
      begin
        realtime found;
        wait_training_word(link_now, held_now, found);
        if (found < 0.0) fail($sformatf("link %0d: no training word within 10 us of the last status edge", link_now));
        mark($sformatf("LINK_LOSS %0d", link_now));
        loss_found_at = found;
        $display("%0.0f ps link %0d loss found at the pins %0.2f us after its last status edge", $realtime * 1000.0,
                 link_now, us(found - held_now));
        wait (!mask_pending);
        if (mask_written_at >= held_now)
          $display("tb: link enable bits written %0.0f ns before the first training word of the link %0d loss",
                   found - mask_written_at, link_now);
        wait_status(4 + link_now, 1'b0, 10000.0, $sformatf("link %0d loss", link_now));
        #2000.0;
        read_cleanup_events();
        irq_check(3 + link_now, $sformatf("the link %0d loss", link_now));
        loss_reading--;
        recovering--;
      end
    join_none
    if (mask_before_loss >= 0.0 && link_masks.size() != 0) begin
      recovering++;
      mask_pending = 1;
      fork
        begin
          #(LOSS_FOUND - mask_before_loss - WRITE_EDGE);
          next_link_mask();
          mask_written_at = qspi.data_end;
          mask_pending = 0;
          recovering--;
        end
      join_none
    end
    #0;
    #(cells_after_hold);
  endtask

  // The engine relocks on the training pattern, a time of the engine model,
  // and the recovery counts from its first status edge after that.
  task automatic link_recover(int link);
    realtime released;
    realtime deadline;
    logic    level;
    wait (loss_reading == 0);
    released = $realtime;
    deadline = released + 60000.0;
    level = eng_status[link];
    if (link == 0) engine0.release_hold(); else engine1.release_hold();
    while (eng_status[link] == level && $realtime < deadline) #20.0;
    if (eng_status[link] == level) fail($sformatf("link %0d: engine status still after release", link));
    $display("tb: engine %0d status toggles %0.2f us after its release (engine model)", link, us($realtime - released));
    // The values are copied as the process is forked, because the sequence
    // reuses its variables before the measurement ends.
    recovering++;
    fork
      automatic string   what_now = $sformatf("link %0d", link);
      automatic realtime back_now = $realtime;
      automatic int      link_now = link;
      measure_recovery(what_now, back_now, link_now, 1'b1);
    join_none
    wait_status(4 + link, 1'b1, 60000.0, $sformatf("link %0d recovery", link));
    mark($sformatf("LINK_RECOVER %0d", link));
    links_out--;
    disturb(0);
    irq_check_later(6 + link, $sformatf("the link %0d recovery", link));
  endtask

  // LOSSES AND RESETS AT A WINDOW'S END
  // The timed variants draw from a generator of their own, seeded by +seed.
  function automatic real draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return real'(draw_state % 1000) / 1000.0;
  endfunction

  function automatic realtime begun_at(int link);
    return link == 0 ? engine0.begun_at : engine1.begun_at;
  endfunction

  function automatic realtime begun_end(int link);
    return link == 0 ? engine0.begun_at + real'(engine0.begun_words) * 4.0 * engine0.ui
                     : engine1.begun_at + real'(engine1.begun_words) * 4.0 * engine1.ui;
  endfunction

  function automatic real word_time(int link);
    return 4.0 * (link == 0 ? engine0.ui : engine1.ui);
  endfunction

  // First training word on the link after a moment, or -1 after 10 us
  task automatic wait_training_word(int link, realtime after, output realtime found);
    realtime deadline = $realtime + 10000.0;
    found = -1.0;
    while ($realtime < deadline) begin
      realtime began = link == 0 ? engine0.training_began : engine1.training_began;
      if (began > after) begin
        found = began;
        break;
      end
      #5.0;
    end
  endtask

  // The host's cells are out, and the time is kept as the point after
  // which a timed loss or reset looks for its window.
  task automatic host_done();
    wait (recovering == 0);
    wait_host_idle();
    host_idle_at = $realtime;
  endtask

  // +loss_in_window=BYTES holds the engine's status still as soon as a
  // window of at least BYTES payload bytes starts on the link after the
  // host's last cell, so that the loss is found while it is on the wire.
  task automatic wait_window_start(int link);
    realtime deadline = $realtime + 50000.0;
    while ($realtime < deadline && !(begun_at(link) > host_idle_at
           && (link == 0 ? engine0.begun_payload : engine1.begun_payload) >= loss_window_bytes))
      #2.0;
    if ($realtime >= deadline)
      fail($sformatf("link %0d loss in a window: no window of %0d bytes or more within 50 us", link,
                     loss_window_bytes));
    else
      $display("%0.0f ps link %0d: status held still in a window of flow %0d, %0d payload bytes, started %0.0f ns before",
               $realtime * 1000.0, link, link == 0 ? engine0.begun_flow : engine1.begun_flow,
               link == 0 ? engine0.begun_payload : engine1.begun_payload, $realtime - begun_at(link));
  endtask

  // +loss_at_window_end=W gives the engine's status one last edge so that
  // the link is found lost -1 to W words after the last word of the first
  // window that starts after the host's last cell. That window must last
  // longer than the loss takes to be found (about 2.1 us). The time from the
  // last edge to the first training word at the pins is measured at every
  // loss and taken for the next.
  real loss_lead = 2100.0;

  task automatic hold_at_window_end(int link, output realtime window_end);
    realtime deadline = $realtime + 50000.0;
    real     aim;
    realtime edge_at;
    window_end = -1.0;
    while ($realtime < deadline && !(begun_at(link) > host_idle_at)) #2.0;
    if ($realtime >= deadline) begin
      fail($sformatf("link %0d loss at a window's end: no window within 50 us of the host's last cell", link));
      if (link == 0) engine0.hold(); else engine1.hold();
      return;
    end
    window_end = begun_end(link);
    aim = (draw() * real'(loss_end_words + 1) - 1.0) * word_time(link);
    edge_at = window_end + aim - loss_lead;
    if (edge_at < $realtime) begin
      $display("%0.0f ps link %0d: window too short to time the loss, held at once", $realtime * 1000.0, link);
      edge_at = $realtime;
    end
    #(edge_at - $realtime);
    if (link == 0) engine0.edge_and_hold(); else engine1.edge_and_hold();
    $display("%0.0f ps link %0d: last status edge, loss aimed %0.1f words after the end of the window of flow %0d",
             $realtime * 1000.0, link, aim / word_time(link), link == 0 ? engine0.begun_flow : engine1.begun_flow);
  endtask

  task automatic report_loss_landing(int link, realtime window_end);
    realtime found;
    realtime edge_at = link == 0 ? engine0.last_status_edge : engine1.last_status_edge;
    if (window_end < 0.0) return;
    wait_training_word(link, edge_at, found);
    if (found < 0.0) begin
      fail($sformatf("link %0d: no training word within 10 us of the last status edge", link));
      return;
    end
    $display("tb: link %0d loss found %0.1f words after the window's end at the pins, %0.0f ns after the last status edge",
             link, (found - window_end) / word_time(link), found - edge_at);
    loss_lead = found - edge_at;
  endtask

  // +reset_cut_ns=MAX writes CONTROL bit 3 of every clk_tx reset of the
  // stream so that the reset begins 25 to MAX ns before the end at the pins
  // of the first window that starts after the host's last cell. The lead
  // from the start of the write to the reset is measured at every reset and
  // taken for the next. It varies by up to a clk_reg period, and a reset in
  // the 3.3 ns after a window's end counts that window as discarded
  // (interface note, Further rules), so the aim keeps 25 ns before the end.
  real     reset_lead = 1200.0;
  realtime tx_reset_rose = -1.0;

  always @(posedge taps.rst_tx) tx_reset_rose = $realtime;

  task automatic cut_window_reset(logic [31:0] value);
    realtime deadline = $realtime + 50000.0;
    realtime window_end, began, write_at;
    real     before_end;
    int      link = -1;
    while (link < 0 && $realtime < deadline) begin
      if (engine0.begun_at > host_idle_at) link = 0;
      else if (engine1.begun_at > host_idle_at) link = 1;
      else #2.0;
    end
    if (link < 0) begin
      fail("clk_tx reset at a window's end: no window within 50 us of the host's last cell");
      write_register(REG_CONTROL, value);
      return;
    end
    window_end = begun_end(link);
    before_end = 25.0 + (reset_cut_max - 25.0) * draw();
    write_at = window_end - before_end - reset_lead;
    take_port();
    if (write_at > $realtime) #(write_at - $realtime);
    began = $realtime;
    qspi.write(REG_CONTROL, value);
    qspi_lock.put();
    deadline = $realtime + 2000.0;
    while (tx_reset_rose < began && $realtime < deadline) #1.0;
    if (tx_reset_rose < began) begin
      fail("CONTROL bit 3: no clk_tx reset within 2 us of the write");
      return;
    end
    reset_lead = tx_reset_rose - began;
    $display("tb: clk_tx reset %0.0f ns before the end at the pins of the window of flow %0d on link %0d (%0.0f ns aimed)",
             window_end - tx_reset_rose, link == 0 ? engine0.begun_flow : engine1.begun_flow, link, before_end);
  endtask

  // +tail_flip_drain=N flips one data bit in each of the 16 SRAM B tail
  // words of the stream's first flow at the N-th DRAIN line, once the
  // device has settled. Parity is left as it was.
  task automatic flip_tail_bits(int flow);
    for (int word = 0; word < 16; word++) begin
      logic [20:0] address = 21'(16 * flow + word);
      logic [35:0] value = sramb.device.peek(address);
      value[8 * (word % 4) + word / 4] ^= 1'b1;
      sramb.device.poke(address, value);
    end
    sent_line($sformatf("# one data bit flipped in each SRAM B tail word of flow %0d", flow));
    $display("%0.0f ps one data bit flipped in each SRAM B tail word of flow %0d", $realtime * 1000.0, flow);
  endtask

  // RESETS
  // A domain reset goes through CONTROL, except reset_n for all of them. The
  // cells after it in the stimulus wait in the host, so the first goes out at
  // the first moment the link allows, and the recovery is followed in the
  // background.
  // A FLOW_CMD line right after a RESET line is written in the first
  // register cycle after the reset ends: after the write that ends a CONTROL
  // reset, or as soon as the clk_reg reset of CONTROL bit 4 or reset_n has
  // ended. A read still open is collected first, while the reset is held.
  int reset_command_flow [int];            // by the line of the RESET
  int command_untaken = -1;                // a command after a reset, taken before the next cell
  int reset_command_code [int];
  bit reset_command_lines [int];           // FLOW_CMD lines written by their reset

  task automatic domain_reset(string domain, int line = 0);
    logic [31:0] value;
    int          control_bit = -1;
    bit          ingress_path = domain == "clk_rx" || domain == "clk_core" || domain == "clk_sram" || domain == "all";
    bit          command_due = reset_command_flow.exists(line);
    int          flow = command_due ? reset_command_flow[line] : 0;
    int          command = command_due ? reset_command_code[line] : 0;
    int          index = -1;
    realtime     deadline;
    if (reset_busy_span >= 0.0 && (domain == "clk_core" || domain == "clk_sram" || domain == "all"))
      busy_moment(domain);
    else if (domain == "clk_tx" && reset_cut_max >= 0.0)
      host_done();
    else
      quiet();
    disturb(1);
    case (domain)
      "clk_rx":   control_bit = 0;
      "clk_core": control_bit = 1;
      "clk_sram": control_bit = 2;
      "clk_tx":   control_bit = 3;
      "clk_reg", "all": ;
      default: begin
        fail($sformatf("RESET %s cannot be driven from the pins or registers", domain));
        return;
      end
    endcase
    if (ingress_path) host.expect_ready_low = 1;
    if (domain == "all" || domain == "clk_reg") begin
      read_events();
      statistics_mid.delete();
      links_enabled = LINKS_ENABLED;
      sent_base = '{engine0.windows, engine1.windows};
      register_port_back = 0;
      register_resets++;
    end
    if (domain == "all") reads_accepted = 0;
    recovering++;
    fork
      automatic string domain_now = domain;
      first_transfers(domain_now);
    join_none
    #0;

    if (domain == "all") begin
      take_port();
      reset_n = 0;
      #1000.0;
      reset_n = 1;
      if (command_due) begin
        wait (taps.rst_reg);
        wait (!taps.rst_reg);
        index = command_listed(flow, command, SOURCE_STREAM);
        qspi.write(REG_FLOW_CMD, {12'd0, 2'(command), 1'b0, 17'(flow)});
      end
      qspi_lock.put();
      mark("RESET all");
      $fdisplay(raw_file, "EVENT_CLEAR");
    end else if (domain == "clk_reg") begin
      register_reset(command_due, flow, command, index);
      mark("RESET clk_reg");
      $fdisplay(raw_file, "EVENT_CLEAR");
    end else begin
      if (domain == "clk_tx" && reset_cut_max >= 0.0) cut_window_reset(links_enabled | (32'd1 << control_bit));
      else write_register(REG_CONTROL, links_enabled | (32'd1 << control_bit));
      #1000.0;
      if (command_due) begin
        deadline = $realtime + 10000.0;
        while (reads_open != 0 && $realtime < deadline) #100.0;
        if (reads_open != 0) $display("%0.0f ps %s reset: a read still open 10 us into the reset", $realtime * 1000.0, domain);
      end
      take_port();
      qspi.write(REG_CONTROL, links_enabled);
      if (command_due && reads_open == 0) begin
        index = command_listed(flow, command, SOURCE_STREAM);
        qspi.write(REG_FLOW_CMD, {12'd0, 2'(command), 1'b0, 17'(flow)});
      end
      qspi_lock.put();
      mark($sformatf("RESET %s", domain));
      if (command_due && index < 0) begin
        wait (reads_open == 0);
        index = command_listed(flow, command, SOURCE_STREAM);
        write_register(REG_FLOW_CMD, {12'd0, 2'(command), 1'b0, 17'(flow)});
      end

      // With +cells_at_reset_end the cells behind a clk_tx reset go out as
      // it ends, and STATUS is read meanwhile.
      if (domain == "clk_tx" && cells_at_reset_end) begin
        recovering++;
        fork
          automatic string domain_now = domain;
          begin
            logic [31:0] status_now;
            read_register(REG_STATUS, status_now);
            $display("%0.0f ps STATUS %08x after the %s reset", $realtime * 1000.0, status_now, domain_now);
            recovering--;
          end
        join_none
        #0;
      end else begin
        read_register(REG_STATUS, value);
        $display("%0.0f ps STATUS %08x after the %s reset", $realtime * 1000.0, value, domain);
      end
    end
    if (command_due) begin
      command_written(flow, command, index);
      $display("%0.0f ps FLOW_CMD %0d of flow %0d written right after the %s reset", $realtime * 1000.0, command,
               flow, domain);
    end

    if (ingress_path) begin
      deadline = $realtime + 5000.0;
      while (rx_ready && $realtime < deadline) #20.0;
      if (rx_ready) fail($sformatf("rx_ready still high after the %s reset", domain));
      host.clear_plan();
    end
    recovering++;
    fork
      automatic string domain_now = domain;
      after_reset(domain_now);
    join_none
    #0;
    if (command_due) command_untaken = index;

    // A timed reset lets the next window go only once the links are back.
    if (domain == "clk_tx" && reset_cut_max >= 0.0) wait (recovering == 0);
  endtask

  // CONTROL bit 4 resets clk_reg, and the device holds that reset for
  // 5.12 us. A write and a read are offered while it lasts: the write must be
  // ignored (it would take both links out of service) and the port must
  // leave qspi_io alone. The lock is given back before the reset ends, so
  // that the first transfer after it can start at once.
  task automatic register_reset(bit command_due, int flow, int command, output int index);
    logic [31:0] value;
    realtime     deadline, began;
    index = -1;
    take_port();
    qspi.write(REG_CONTROL, LINKS_ENABLED | RESET_REGISTERS);
    deadline = $realtime + 1000.0;
    while (!taps.rst_reg && $realtime < deadline) #10.0;
    if (!taps.rst_reg) fail("CONTROL bit 4: no clk_reg reset within 1 us of the write");
    began = taps.reg_reset_began;
    qspi.write(REG_CONTROL, 32'd0);
    qspi.read(REG_ID, value);
    if (!taps.rst_reg) fail("CONTROL bit 4: the clk_reg reset ended before the transfers offered during it");
    if (!command_due) qspi_lock.put();
    deadline = $realtime + 10000.0;
    while (taps.rst_reg && $realtime < deadline) #10.0;
    if (taps.rst_reg) fail("CONTROL bit 4: the clk_reg reset still held 10 us after the transfers offered during it");
    if (command_due) begin
      index = command_listed(flow, command, SOURCE_STREAM);
      qspi.write(REG_FLOW_CMD, {12'd0, 2'(command), 1'b0, 17'(flow)});
      qspi_lock.put();
    end
    $display("%0.0f ps CONTROL bit 4: clk_reg reset held %0.3f us", $realtime * 1000.0,
             us(taps.reg_reset_ended - began));
  endtask

  // First transfers offered at each port when the reset behind it ends. Only
  // the end of the reset is taken from inside the design.
  task automatic first_transfers(string domain_in);
    string       domain = domain_in;
    string       kind;
    logic [31:0] value;
    realtime     ended;
    realtime     deadline;
    int unsigned training_before;
    fork
      if (domain == "all" || domain == "clk_reg") begin
        wait (taps.rst_reg);
        wait (!taps.rst_reg);
        ended = $realtime;
        if (!qspi_first_cycle) #1000.0;
        read_register(REG_ID, value);
        $display("%0.0f ps reset %s: first QSPI transaction %0.0f ns after the clk_reg reset ended, ID reads %08x",
                 $realtime * 1000.0, domain, qspi_first_cycle ? 0.0 : 1000.0, value);
        if (value != ID_VALUE)
          fail($sformatf("reset %s: ID reads %08x in the first transaction after the clk_reg reset", domain, value));
        expect_register(REG_CONTROL, LINKS_ENABLED, $sformatf("CONTROL after the %s reset", domain));
        register_port_back = 1;
      end
      if (domain == "all" || domain == "clk_core" || domain == "clk_sram") begin
        wait (taps.rst_sram);
        wait (!taps.rst_sram);
        ended = $realtime;
        deadline = ended + 10000.0;
        do @(posedge sramt_clk); while (sramt_ce_n && $realtime < deadline);
        if (sramt_ce_n) kind = "none"; else if (sramt_we_n) kind = "a read"; else kind = "a write";
        $display("%0.0f ps reset %s: first SRAM T command %0.0f ns after the clk_sram reset ended, %s",
                 $realtime * 1000.0, domain, $realtime - ended, kind);
        if (sramt_ce_n || sramt_we_n)
          fail($sformatf("reset %s: the SRAM T clear did not start with a write within 10 us", domain));
      end
      if (domain != "clk_rx" && domain != "clk_reg") begin
        wait (taps.rst_tx);
        wait (!taps.rst_tx);
        ended = $realtime;
        training_before = engine0.training_seen;
        deadline = ended + 2000.0;
        while (engine0.training_seen == training_before && $realtime < deadline) #10.0;
        $display("%0.0f ps reset %s: link 0 training %0.0f ns after the clk_tx reset ended",
                 $realtime * 1000.0, domain, $realtime - ended);
        if (engine0.training_seen == training_before)
          fail($sformatf("reset %s: no training word on link 0 within 2 us of the clk_tx reset", domain));
      end
    join
    recovering--;
  endtask

  task automatic after_reset(string domain_in);
    string           domain = domain_in;
    logic [31:0]     value;
    bit              ingress_path = domain == "clk_rx" || domain == "clk_core" || domain == "clk_sram" || domain == "all";
    realtime         rose, credit_at, deadline;
    longint unsigned cells_before;
    int              waiting;
    if (ingress_path) begin
      wait_ready(ready_timeout, $sformatf("%s reset", domain));
      rose = $realtime;
      host.expect_ready_low = 0;
      cells_before = host.cells_done;
      waiting = host.planned;
      deadline = rose + 5000.0;
      credit_at = -1.0;
      while (credit_at < 0.0 && $realtime < deadline) begin
        @(posedge crd_clk);
        if (crd_cell) credit_at = $realtime;
      end
      while (waiting != 0 && host.cells_done == cells_before && $realtime < deadline) #10.0;
      $display("%0.0f ps reset %s: first credit pulse %0.0f ns and first cell %s after rx_ready rose", $realtime * 1000.0,
               domain, credit_at - rose,
               waiting == 0 ? "(none waiting)" : $sformatf("%0.0f ns", host.cell_done_time - rose));
      if (credit_at < 0.0) fail($sformatf("reset %s: no credit pulse within 5 us of rx_ready", domain));
      if (waiting != 0 && host.cells_done == cells_before)
        fail($sformatf("reset %s: no cell sent within 5 us of rx_ready", domain));
    end
    if (domain == "all") begin
      read_register(REG_ID, value);
      if (value != ID_VALUE) fail($sformatf("ID reads %08x after reset_n", value));
    end
    if (domain == "clk_reg") begin
      wait (register_port_back);
      // A link lost before the reset stays out of service across it until
      // the stimulus brings its engine back.
      read_register(REG_STATUS, value);
      if (links_out == 0 ? value != STATUS_RUNNING
          : (value & ~32'h30) != (STATUS_RUNNING & ~32'h30))
        fail($sformatf("STATUS %08x after the clk_reg reset, the data path must run on", value));
    end
    wait_status(4, 1'b1, 80000.0, $sformatf("link 0 after the %s reset", domain));
    wait_status(5, 1'b1, 80000.0, $sformatf("link 1 after the %s reset", domain));
    if (domain == "clk_tx") read_cleanup_events();
    disturb(0);
    recovering--;
  endtask

  // HELD CLK_TX RESET
  // A RESET clk_tx line that a later RESET_END clk_tx line releases holds
  // CONTROL bit 3 until then, so that an engine loss can fall inside the
  // reset. The event log is read while the reset is still held, so that
  // its LINK_LOG events come before the next line of the as-run file.
  bit held_reset_lines [int];

  // The stimulus is read once ahead for the held resets, the FLOW_CMD lines
  // right after a reset, and the flows that it names.
  task automatic scan_stimulus(string stimulus_path);
    string line, keyword, domain;
    int    file = $fopen(stimulus_path, "r");
    int    number = 0;
    int    last_reset = 0;
    int    previous_reset = 0;             // line of a RESET right before this line, or 0
    int    flow, command;
    int    command_line_of [int];
    string previous_keyword = "";
    int    previous_flow = -1;
    string event_keyword = "";             // last line that is not a cell or idle words
    int    event_line = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      keyword = "";
      domain = "";
      void'($sscanf(line, "%s %s", keyword, domain));
      if (keyword == "" || keyword.substr(0, 0) == "#") continue;
      flow = -1;
      if (keyword == "CELL" || keyword == "FLOW_CMD" || keyword == "STATE") begin
        void'($sscanf(line, "%s %d %d", keyword, flow, command));
        used_flows[flow] = 1;
      end
      if (command_after_cell >= 0.0 && keyword == "FLOW_CMD" && previous_keyword == "CELL" && flow == previous_flow) begin
        timed_command_lines[number] = 1;
        if (event_keyword == "LINK_LOSS") claiming_losses[event_line] = 1;
      end
      previous_keyword = keyword;
      previous_flow = flow;
      if (keyword != "CELL" && keyword != "IDLE") begin
        event_keyword = keyword;
        event_line = number;
      end
      if (keyword == "RESET" && domain == "clk_tx") last_reset = number;
      if (keyword == "RESET_END" && domain == "clk_tx" && last_reset != 0) begin
        held_reset_lines[last_reset] = 1;
        previous_reset = 0;
        last_reset = 0;
      end
      if (keyword == "FLOW_CMD" && previous_reset != 0) begin
        reset_command_flow[previous_reset] = flow;
        reset_command_code[previous_reset] = command;
        reset_command_lines[number] = 1;
        command_line_of[previous_reset] = number;
      end
      previous_reset = keyword == "RESET" ? number : 0;
    end
    $fclose(file);

    // A held clk_tx reset is released by its RESET_END, not by a write right after it.
    foreach (held_reset_lines[reset_line])
      if (reset_command_flow.exists(reset_line)) begin
        reset_command_flow.delete(reset_line);
        reset_command_code.delete(reset_line);
        reset_command_lines.delete(command_line_of[reset_line]);
      end
  endtask

  task automatic held_reset_begin();
    quiet();
    disturb(1);
    write_register(REG_CONTROL, links_enabled | (32'd1 << 3));
    mark("RESET clk_tx");
    wait_status(4, 1'b0, 10000.0, "link 0 in the held clk_tx reset");
    wait_status(5, 1'b0, 10000.0, "link 1 in the held clk_tx reset");
    #2000.0;
    read_events();
  endtask

  task automatic held_reset_end();
    logic [31:0] value;
    recovering++;
    fork
      automatic string domain_now = "clk_tx";
      first_transfers(domain_now);
    join_none
    #0;
    write_register(REG_CONTROL, links_enabled);
    mark("RESET_END clk_tx");
    read_register(REG_STATUS, value);
    $display("%0.0f ps STATUS %08x after the held clk_tx reset", $realtime * 1000.0, value);
    recovering++;
    fork
      automatic string domain_now = "clk_tx";
      after_reset(domain_now);
    join_none
    #0;
  endtask

  // REGISTER TOUR
  logic [15:0] unlisted [] = '{16'h0006, 16'h0018, 16'h0023, 16'h00FF, 16'h0117, 16'h0118, 16'h011D, 16'h011F,
                               16'h0120, 16'h8000, 16'hFFFF};

  // Every register of the interface, read or written while cells flow. The
  // mode writes and the read go to a flow without windows, so that their
  // place among the windows does not matter.
  task automatic register_tour();
    logic [31:0] value, version;
    int unsigned flow;
    wait (host.cells_done >= longint'(tour_after));
    $display("%0.0f ps register tour starts after %0d cells", $realtime * 1000.0, host.cells_done);

    expect_register(REG_ID, ID_VALUE, "tour");
    read_register(REG_VERSION, version);
    if (version != VERSION_VALUE) fail($sformatf("tour: VERSION reads %08x, release 1.1 is %08x", version, VERSION_VALUE));
    expect_register(REG_VERSION, version, "tour, VERSION read twice");
    $display("tb: VERSION reads %08x", version);
    expect_register(REG_CONTROL, LINKS_ENABLED, "tour");
    write_register(REG_CONTROL, LINKS_ENABLED);
    expect_register(REG_CONTROL, LINKS_ENABLED, "tour, CONTROL written back");
    expect_register(REG_STATUS, STATUS_RUNNING, "tour");

    // interrupt from the event log, read before the log is emptied
    write_register(REG_IRQ_ENABLE, 32'h0000_0001);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0001, "tour");
    read_register(REG_IRQ_STATUS, value);
    #200.0;
    if (value[0] && irq_n) fail($sformatf("IRQ_STATUS %08x with bit 0 enabled, irq_n high", value));
    if (!value[0]) fail("tour: IRQ_STATUS bit 0 clear, the case must have logged events by now");
    write_register(REG_IRQ_ENABLE, 32'd0);
    #200.0;
    if (!irq_n) fail("irq_n low with IRQ_ENABLE cleared");

    begin
      int unsigned free [$];
      free_flows(1, 4, free);
      flow = free[0];
    end
    send_flow_command(flow, 3);
    send_flow_command(flow, 2);
    send_flow_command(flow, 0);
    wait (reads_open == 0);
    read_register(REG_FLOW_BUSY, value);
    $display("%0.0f ps FLOW_CMD_STATUS %08x after mode writes to flow %0d", $realtime * 1000.0, value, flow);

    read_register(REG_EVENT_COUNT, value);
    $display("%0.0f ps EVENT_COUNT %0d in mid-traffic", $realtime * 1000.0, value);
    if (value > EVENT_LOG_SIZE) fail($sformatf("EVENT_COUNT %0d, the log holds %0d", value, EVENT_LOG_SIZE));
    if (events_lost < 0) expect_register(REG_EVENT_LOST, 32'd0, "tour");
    read_events();

    for (int address = 16'h0100; address <= 16'h011C; address++) begin
      if (address >= 16'h0116 && address <= 16'h0118) continue;
      read_register(16'(address), value);
      statistics_mid[address] = value;
    end
    if (statistics_mid[REG_CELLS] == 0) fail("cells accepted reads 0 in mid-traffic");
    if (latency_register) begin
      realtime address_end;
      read_register_timed(REG_LATENCY, value, address_end);
      check_latency(value, address_end);
    end

    write_register(16'h0006, 32'hFFFF_FFFF);
    foreach (unlisted[i]) expect_register(unlisted[i], 32'd0, "unlisted address");
    $display("%0.0f ps register tour done", $realtime * 1000.0);
    tour_done = 1;
  endtask

  // EVENT LOG OVERFLOW
  task automatic check_overflow();
    logic [31:0] value;
    expect_register(REG_EVENT_COUNT, EVENT_LOG_SIZE, "full event log");
    read_register(REG_IRQ_STATUS, value);
    if (!value[1]) fail($sformatf("IRQ_STATUS %08x with the event log overflowed", value));
    expect_register(REG_EVENT_LOST, 32'(events_lost), "EVENT_LOST");
    expect_register(REG_EVENT_LOST, 32'd0, "EVENT_LOST read again");
  endtask

  // CREDIT PORT EDGES
  // crd_cell and crd_win change on the falling edge of crd_clk, so the host
  // may sample them and rx_ready on the rising edge. With +credit_edge_check
  // a change of any of the three at a rising edge fails.
  bit   credit_edge_check = 0;
  logic [2:0] credit_lines_at_fall;

  always @(negedge crd_clk) begin
    #1.0 credit_lines_at_fall = {crd_cell, crd_win, rx_ready};
  end

  always @(posedge crd_clk) begin
    #1.0 if (credit_edge_check && {crd_cell, crd_win, rx_ready} != credit_lines_at_fall)
      fail($sformatf("credit port: crd_cell, crd_win, rx_ready changed from %03b to %03b at a rising crd_clk edge",
                     credit_lines_at_fall, {crd_cell, crd_win, rx_ready}));
  end

  // SEQUENCE
  initial begin
    string       stimulus_path, path, line, masks_text;
    int          file;
    automatic int line_number = 0;
    automatic int cells_read = 0;
    logic [31:0] value;
    realtime     deadline;
    real         poll_period;

    host.pin_delay = ingress.last_bit_delay;
    void'($value$plusargs("expect_windows=%d", expect_windows));
    if ($test$plusargs("open_at_end")) full_at_end = 0;
    void'($value$plusargs("end_cells=%d", end_cells));
    void'($value$plusargs("end_units=%d", end_units));
    full_length = $test$plusargs("long");
    if ($value$plusargs("ready_timeout_us=%f", ready_timeout)) ready_timeout *= 1000.0;
    if ($value$plusargs("recovery_limit_us=%f", recovery_limit)) recovery_limit *= 1000.0;
    mid_cell_loss = $test$plusargs("rx_loss_mid_cell");
    if ($value$plusargs("rx_loss_after_cell=%d", after_cell_words)) mid_cell_loss = 1;
    void'($value$plusargs("plant_loss_words=%d", loss_words_plant));
    void'($value$plusargs("reset_busy_ns=%f", reset_busy_span));
    void'($value$plusargs("seed=%d", reset_draw));
    irq_checks = $test$plusargs("irq_checks");
    qspi_first_cycle = $test$plusargs("qspi_first_cycle");
    latency_register = $test$plusargs("latency_register");
    credit_edge_check = $test$plusargs("credit_edge_check");
    register_tour_on = $test$plusargs("register_tour");
    void'($value$plusargs("tour_after_cells=%d", tour_after));
    void'($value$plusargs("events_lost=%d", events_lost));
    void'($value$plusargs("plant_latency_offset=%f", offset_plant));
    void'($value$plusargs("link_off_mask=%d", link_off_mask));
    void'($value$plusargs("busy_command_after_cells=%d", busy_after));
    void'($value$plusargs("full_rate_commands=%d", full_rate_lane));
    void'($value$plusargs("plant_statistic=%h", statistic_plant));
    void'($value$plusargs("plant_read_tag=%d", read_tag_plant));
    read_bytes_plant = $test$plusargs("plant_read_bytes");
    void'($value$plusargs("plant_read_limit_ns=%f", READ_LIMIT));
    void'($value$plusargs("plant_latency_limit_ns=%f", latency_limit));
    void'($value$plusargs("link_off_after_cells=%d", link_off_after));
    if ($value$plusargs("link_masks=%s", masks_text)) begin
      automatic int mask = 0;
      for (int i = 0; i <= masks_text.len(); i++)
        if (i == masks_text.len() || masks_text[i] == ",") begin
          link_masks.push_back(mask);
          mask = 0;
        end else
          mask = 10 * mask + (masks_text[i] - "0");
    end
    void'($value$plusargs("reset_cut_ns=%f", reset_cut_max));
    void'($value$plusargs("loss_at_window_end=%d", loss_end_words));
    void'($value$plusargs("loss_in_window=%d", loss_window_bytes));
    void'($value$plusargs("cells_after_loss_ns=%f", cells_after_loss));
    void'($value$plusargs("cells_after_hold_ns=%f", cells_after_hold));
    void'($value$plusargs("mask_before_loss_ns=%f", mask_before_loss));
    void'($value$plusargs("command_after_cell_ns=%f", command_after_cell));
    if ($value$plusargs("mask_after_command_us=%f", mask_after_command)) mask_after_command *= 1000.0;
    command_behind_cells = $test$plusargs("command_behind_cells");
    latency_through_loss = $test$plusargs("latency_through_loss");
    void'($value$plusargs("tail_flip_drain=%d", tail_flip_drain));
    sent_per_link = $test$plusargs("sent_per_link");
    cells_at_reset_end = $test$plusargs("cells_at_reset_end");
    void'($value$plusargs("seed=%d", draw_state));
    draw_state = draw_state * 2891336453 | 1;
    if ($value$plusargs("link_off_us=%f", link_off_span)) link_off_span *= 1000.0;
    link_checked_mask = link_off_mask;
    void'($value$plusargs("plant_link_checked=%d", link_checked_mask));
    if ($value$plusargs("sent=%s", path)) sent_file = $fopen(path, "w");
    if ($value$plusargs("raw=%s", path)) raw_file = $fopen(path, "w");
    if (sent_file == 0 || raw_file == 0) $fatal(1, "tb: +sent and +raw files are needed");
    if (!$value$plusargs("stim=%s", stimulus_path)) $fatal(1, "tb: no +stim file");
    file = $fopen(stimulus_path, "r");
    if (file == 0) $fatal(1, "tb: cannot open %s", stimulus_path);
    scan_stimulus(stimulus_path);

    // START-UP
    #1000.0;
    reset_n = 1;
    wait_ready(ready_timeout, "start-up");
    if (!rx_ready) begin
      report();
      $fatal(1, "tb: the design never raised rx_ready");
    end
    read_register(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08x", value));

    // +plant_version expects another release, so that the check is seen to
    // fail, and stops the run.
    read_register(REG_VERSION, value);
    $display("tb: VERSION reads %08x", value);
    if (value != ($test$plusargs("plant_version") ? VERSION_VALUE + 1 : VERSION_VALUE))
      fail($sformatf("VERSION reads %08x, release 1.1 is %08x", value, VERSION_VALUE));
    if ($test$plusargs("plant_version")) $fatal(1, "tb: planted VERSION value, %0d checks failed", errors);
    wait_status(4, 1'b1, 80000.0, "link 0 at start-up");
    wait_status(5, 1'b1, 80000.0, "link 1 at start-up");
    $display("%0.0f ps both links in service", $realtime * 1000.0);
    next_link_mask();
    if (irq_checks) write_register(REG_IRQ_ENABLE, IRQ_LOSSES);
    if (register_tour_on) begin
      tour_done = 0;
      fork register_tour(); join_none
    end
    if (link_off_mask != 0)
      fork link_enable_off(); join_none
    if (full_rate_lane >= 0) begin
      full_rate_on = 1;
      fork full_rate_commands(); join_none
    end
    if ($value$plusargs("latency_poll_us=%f", poll_period)) begin
      latency_polling = 1;
      fork poll_latency(poll_period * 1000.0); join_none
    end

    // STIMULUS
    while ($fgets(line, file) > 0) begin
      automatic string keyword = first_word(line);
      cell_t item;
      line_number++;
      if (keyword == "" || keyword.substr(0, 0) == "#") continue;

      case (keyword)
        "CELL": begin
          if (!parse_cell(line, item)) $fatal(1, "%s line %0d: not a CELL record", stimulus_path, line_number);
          if (first_stream_flow < 0) first_stream_flow = item.flow;
          if (busy_after >= 0 && stream_flows.size() < 2 && !(item.flow inside {stream_flows})) begin
            stream_flows.push_back(item.flow);
            if (stream_flows.size() == 2) fork busy_command(); join_none
          end
          // A command after a reset may wait behind a held lane while the
          // engines return, so only the next cell waits for its take.
          if (command_untaken >= 0) begin
            wait_taken(command_untaken);
            command_untaken = -1;
          end
          host.push_cell(item);
          commands_quiet = 0;
          cells_read++;
          wait (host.planned < READ_AHEAD);
        end
        "IDLE": begin
          int words;
          void'($sscanf(line, "IDLE %d", words));
          wait_host_idle();
          mark($sformatf("IDLE %0d", words));
          host.send_idle(words);
        end
        "DRAIN": begin
          settle();
          balance_points++;
          mark("DRAIN");
          $fdisplay(raw_file, "BALANCE drain%0d %0d %0d", balance_points, host.cell_credits(), host.unit_credits());
          if (balance_points == tail_flip_drain) flip_tail_bits(first_stream_flow);
          if (mask_before_loss < 0.0) next_link_mask();
        end
        "FLOW_CMD": begin
          int flow, command;
          void'($sscanf(line, "FLOW_CMD %d %d", flow, command));
          if (timed_command_lines.exists(line_number)) timed_flow_command(flow, command);
          else if (!reset_command_lines.exists(line_number)) flow_command(flow, command);
        end
        "STATE": begin
          int          flow, word;
          longint      value;
          void'($sscanf(line, "STATE %d %d %d", flow, word, value));
          plant_state(flow, word, 32'(value));
        end
        "RX_LOSS":    rx_loss();
        "RX_RECOVER": rx_recover();
        "LINK_LOSS": begin
          int link;
          void'($sscanf(line, "LINK_LOSS %d", link));
          link_loss(link, line_number);
        end
        "LINK_RECOVER": begin
          int link;
          void'($sscanf(line, "LINK_RECOVER %d", link));
          link_recover(link);
        end
        "RESET": begin
          string keyword_text, domain;
          void'($sscanf(line, "%s %s", keyword_text, domain));
          if (domain == "clk_tx" && held_reset_lines.exists(line_number)) held_reset_begin();
          else domain_reset(domain, line_number);
        end
        "RESET_END": held_reset_end();
        "DROP", "LOGGED": ;
        default: $fatal(1, "%s line %0d: unknown keyword %s", stimulus_path, line_number, keyword);
      endcase
    end
    $fclose(file);

    // END OF STREAM
    wait (recovering == 0 && tour_done);
    wait_host_idle();
    latency_polling = 0;
    full_rate_on = 0;
    // A loss or reset can take windows with it, so the wait also ends after
    // 30 us with no window on either link.
    deadline = $realtime + 400000.0;
    while (window_count < expect_windows && $realtime < deadline
           && $realtime - (last_window_end > host.last_cell_time ? last_window_end : host.last_cell_time) < 30000.0)
      #2000.0;
    settle();
    wait (reads_open == 0);
    $fdisplay(raw_file, "BALANCE end %0d %0d", host.cell_credits(), host.unit_credits());
    commands_closed();
    if (full_rate_lane >= 0)
      $display("tb: full-rate FLOW_CMD: %0d writes, %0d taken, %0d ignored as busy", full_rate_writes,
               full_rate_taken, commands_passed);
    if (read_answers != 0)
      $display("tb: flow reads: %0d answered, longest %0.2f us from write to busy clear", read_answers,
               us(read_latency_max));
    if (full_at_end && (end_cells < 0 || end_units < 0))
      fail("idle credit balance not checked, the model gave none (+end_cells, +end_units)");
    else if (full_at_end && (host.cell_credits() != end_cells || host.unit_credits() != end_units))
      fail($sformatf("idle credit balance %0d cells, %0d units, the model gives %0d and %0d",
                     host.cell_credits(), host.unit_credits(), end_cells, end_units));
    if (host.cells_sent - host.units_aborts != cells_read)
      fail($sformatf("%0d cells in the stimulus, %0d sent and %0d abort cells of the host's own", cells_read,
                     host.cells_sent - host.units_aborts, host.units_aborts));
    if (events_lost >= 0) check_overflow();

    // Emptying a full log takes 512 transactions (0.8 ms), which a case may
    // leave out when its events are compared elsewhere.
    if (!$test$plusargs("leave_events")) read_events();
    read_statistics();
    if (latency_register) begin
      read_register(REG_LATENCY, value);
      $display("%0.0f ps largest latency register read again: %0d", $realtime * 1000.0, value);
      if (value != 0) fail($sformatf("largest latency register reads %0d again with no window in between", value));
      $display("tb: largest latency register read %0d times, %0d reads of 0xFFFF", latency_reads, saturated_reads);
      if ($test$plusargs("expect_saturated") && saturated_reads == 0)
        fail("largest latency register never read 0xFFFF, though windows waited for a link");
    end
    if (link_off_mask != 0) link_enable_back();
    if (busy_after >= 0 && !busy_done) fail("FLOW_CMD was never written twice: fewer cells sent than +busy_command_after_cells");
    taps.report();
    if (sramt.pins.errors != 0 || sramb.pins.errors != 0)
      fail($sformatf("timing errors at the SRAM device pins: %0d on SRAM T, %0d on SRAM B",
                     sramt.pins.errors, sramb.pins.errors));
    $display("tb: SRAM driver hand-overs %0d (T) and %0d (B), smallest gap at the device %s and %s, at the FPGA pads %s and %s",
             sramt.pins.handovers, sramb.pins.handovers, gap_text(sramt.pins.gap_min[0]),
             gap_text(sramb.pins.gap_min[0]), gap_text(sramt.pins.gap_min[1]), gap_text(sramb.pins.gap_min[1]));
    report();

    $fclose(sent_file);
    $fclose(raw_file);
    if (errors != 0) $fatal(1, "tb: %0d checks failed", errors);
    $display("tb: all testbench checks passed");
    $finish;
  end

  // WATCHDOG
  initial begin
    automatic real limit_us = 5000.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("run did not finish in %0.0f us of simulated time, the host holding %0d cell credits and %0d %s",
                   limit_us, host.cell_credits(), host.unit_credits(),
                   $sformatf("units with %0d cells waiting", host.planned)));
    report();
    $fatal(1, "tb: timeout");
  end

  // REPORT
  // The pin checker keeps its gaps in ps, 1e9 until a first hand-over
  function automatic string gap_text(realtime gap);
    return gap >= 1.0e9 ? "none" : $sformatf("%0.2f ns", gap / 1000.0);
  endfunction

  function automatic void report();
    real span = last_window_end - host.first_cell_time;
    real sending = host.last_cell_time - host.first_cell_time + 8.0;
    real busy = 100.0 * real'(host.busy_words) * 8.0 / sending;
    $display("tb: %0d cells sent, %0d windows received (%0d on link 0, %0d on link 1)",
             host.cells_sent, window_count, engine0.windows, engine1.windows);
    $display("tb: first cell at %0.0f ps", host.first_cell_time * 1000.0);
    if (span > 0.0)
      $display("tb: payload rate %0.3f Gb/s over %0.1f us, ingress busy %0.1f %% while sending",
               8.0 * real'(payload_total) / span, span / 1000.0, busy);

    // The offered rate is the payload that the cells sent would carry on an
    // ingress link that is never held back by credits.
    if (full_length && span > 0.0 && host.cells_sent != 0) begin
      real offered = 8.0 * real'(payload_total) / (64.0 * real'(host.cells_sent));
      real achieved = 8.0 * real'(payload_total) / span;
      $display("tb: full length, offered %0.3f Gb/s, achieved %0.3f Gb/s", offered, achieved);
      if (achieved < 0.98 * offered)
        fail($sformatf("sustained payload rate %0.3f Gb/s is below 98 %% of the %0.3f Gb/s offered",
                       achieved, offered));
    end
    $display("tb: latency closing cell to first header bit: max %0.0f ns, mean %0.0f ns over %0d windows, %0d exempt, %0d unmatched",
             latency_max, latency_count == 0 ? 0.0 : latency_sum / latency_count, latency_count,
             latency_exempt, unmatched);
    $display("tb: credit waits %0d words, errors %0d", host.credit_waits, errors);
  endfunction

endmodule
