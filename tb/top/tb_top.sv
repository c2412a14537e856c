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
  localparam logic [15:0] REG_CONTROL     = 16'h0002;
  localparam logic [15:0] REG_STATUS      = 16'h0003;
  localparam logic [15:0] REG_FLOW_CMD    = 16'h0010;
  localparam logic [15:0] REG_FLOW_BUSY   = 16'h0011;
  localparam logic [15:0] REG_EVENT_COUNT = 16'h0020;
  localparam logic [15:0] REG_EVENT_POP   = 16'h0021;
  localparam logic [31:0] LINKS_ENABLED   = 32'h0000_0300;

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
  bit          full_length = 0;

  function automatic void mark(string text);
    sent_line($sformatf("# at %0.0f ps", $realtime * 1000.0));
    sent_line(text);
    if (raw_file != 0) $fdisplay(raw_file, "# at %0.0f ps %s", $realtime * 1000.0, text);
  endfunction

  task automatic disturb(bit on);
    disturbance_epoch++;
    disturbed = on;
  endtask

  // REGISTER ACCESS
  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    qspi.read(address, value);
  endtask

  task automatic read_events();
    logic [31:0] count, word;
    read_register(REG_EVENT_COUNT, count);
    for (int i = 0; i < int'(count); i++) begin
      read_register(REG_EVENT_POP, word);
      if (!word[31]) begin
        fail($sformatf("EVENT_COUNT gave %0d entries, entry %0d reads %08x", count, i, word));
        break;
      end
      $fdisplay(raw_file, "EVENT %08x %0.0f", word, $realtime * 1000.0);
    end
  endtask

  task automatic read_statistics();
    logic [31:0] value;
    for (int address = 16'h0100; address <= 16'h0116; address++) begin
      read_register(16'(address), value);
      $fdisplay(raw_file, "STAT %04x %0d", address, value);
      if (address == 16'h0116)
        $display("statistics: largest latency %0d clk_core cycles, %0.0f ns", value, real'(value) * 1000.0 / 90.0);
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

  task automatic wait_ready(real timeout, string what);
    realtime start = $realtime;
    fork
      wait (rx_ready);
      #(timeout);
    join_any
    disable fork;
    if (!rx_ready)
      fail($sformatf("%s: rx_ready still low after %0.0f us", what, timeout / 1000.0));
    else
      $display("%0.0f ps %s: rx_ready rose after %0.1f us", $realtime * 1000.0, what, ($realtime - start) / 1000.0);
  endtask

  // Waits until the host has sent everything and no credit has moved for 10 us.
  task automatic settle();
    int last_cells, last_units;
    wait (!host.busy());
    do begin
      last_cells = host.cell_credits();
      last_units = host.unit_credits();
      #10000.0;
    end while (last_cells != host.cell_credits() || last_units != host.unit_credits());
  endtask

  task automatic quiet();
    wait (!host.busy());
    #2000.0;
  endtask

  // CONTROL LINES
  task automatic flow_command(int flow, int command);
    logic [31:0] busy;
    quiet();
    do read_register(REG_FLOW_BUSY, busy); while (busy[0]);
    qspi.write(REG_FLOW_CMD, {12'd0, 2'(command), 1'b0, 17'(flow)});
    mark($sformatf("FLOW_CMD %0d %0d", flow, command));
  endtask

  task automatic rx_loss();
    quiet();
    disturb(1);
    host.expect_ready_low = 1;
    clock_hold = 1;
    mark("RX_LOSS");
    host.clear_plan();
    fork
      wait (!rx_ready);
      #5000.0;
    join_any
    disable fork;
    if (rx_ready) fail("rx_ready still high 5 us after the ingress clock stopped");
  endtask

  task automatic rx_recover();
    clock_hold = 0;
    wait_ready(50000.0, "ingress recovery");
    host.expect_ready_low = 0;
    mark("RX_RECOVER");
    disturb(0);
  endtask

  task automatic link_loss(int link);
    quiet();
    disturb(1);
    if (link == 0) engine0.hold(); else engine1.hold();
    mark($sformatf("LINK_LOSS %0d", link));
    wait_status(4 + link, 1'b0, 10000.0, $sformatf("link %0d loss", link));
    #2000.0;
    read_events();
  endtask

  task automatic link_recover(int link);
    if (link == 0) engine0.release_hold(); else engine1.release_hold();
    wait_status(4 + link, 1'b1, 60000.0, $sformatf("link %0d recovery", link));
    mark($sformatf("LINK_RECOVER %0d", link));
    disturb(0);
  endtask

  // A domain reset goes through CONTROL, except reset_n for all of them. The
  // register port is read in the first transaction after the reset ends.
  task automatic domain_reset(string domain);
    logic [31:0] value;
    int          control_bit = -1;
    quiet();
    disturb(1);
    case (domain)
      "clk_rx":   control_bit = 0;
      "clk_core": control_bit = 1;
      "clk_sram": control_bit = 2;
      "clk_tx":   control_bit = 3;
      "all":      control_bit = -1;
      default: begin
        fail($sformatf("RESET %s cannot be driven from the pins or registers", domain));
        return;
      end
    endcase
    if (domain != "clk_tx") host.expect_ready_low = 1;

    if (domain == "all") begin
      read_events();
      reset_n = 0;
      #1000.0;
      reset_n = 1;
      mark("RESET all");
      $fdisplay(raw_file, "EVENT_CLEAR");
    end else begin
      qspi.write(REG_CONTROL, LINKS_ENABLED | (32'd1 << control_bit));
      #1000.0;
      qspi.write(REG_CONTROL, LINKS_ENABLED);
      mark($sformatf("RESET %s", domain));
      read_register(REG_STATUS, value);
      $display("%0.0f ps STATUS %08x after the %s reset", $realtime * 1000.0, value, domain);
    end

    if (domain != "clk_tx") begin
      host.clear_plan();
      wait_ready(ready_timeout, $sformatf("%s reset", domain));
      host.expect_ready_low = 0;
    end

    // The register port is in reset until the PLLs lock again, so ID is read
    // once rx_ready is back.
    if (domain == "all") begin
      read_register(REG_ID, value);
      if (value != 32'h4E52_4D31) fail($sformatf("ID reads %08x after reset_n", value));
    end
    wait_status(4, 1'b1, 80000.0, $sformatf("link 0 after the %s reset", domain));
    wait_status(5, 1'b1, 80000.0, $sformatf("link 1 after the %s reset", domain));
    if (domain == "clk_tx") read_events();
    disturb(0);
  endtask

  // SEQUENCE
  initial begin
    string       stimulus_path, path, line;
    int          file;
    automatic int line_number = 0;
    automatic int cells_read = 0;
    logic [31:0] value;
    realtime     deadline;

    host.pin_delay = ingress.last_bit_delay;
    void'($value$plusargs("expect_windows=%d", expect_windows));
    if ($test$plusargs("open_at_end")) full_at_end = 0;
    full_length = $test$plusargs("long");
    if ($value$plusargs("ready_timeout_us=%f", ready_timeout)) ready_timeout *= 1000.0;
    if ($value$plusargs("sent=%s", path)) sent_file = $fopen(path, "w");
    if ($value$plusargs("raw=%s", path)) raw_file = $fopen(path, "w");
    if (sent_file == 0 || raw_file == 0) $fatal(1, "tb: +sent and +raw files are needed");
    if (!$value$plusargs("stim=%s", stimulus_path)) $fatal(1, "tb: no +stim file");
    file = $fopen(stimulus_path, "r");
    if (file == 0) $fatal(1, "tb: cannot open %s", stimulus_path);

    // START-UP
    #1000.0;
    reset_n = 1;
    wait_ready(ready_timeout, "start-up");
    if (!rx_ready) begin
      report();
      $fatal(1, "tb: the design never raised rx_ready");
    end
    read_register(REG_ID, value);
    if (value != 32'h4E52_4D31) fail($sformatf("ID reads %08x", value));
    wait_status(4, 1'b1, 80000.0, "link 0 at start-up");
    wait_status(5, 1'b1, 80000.0, "link 1 at start-up");
    $display("%0.0f ps both links in service", $realtime * 1000.0);

    // STIMULUS
    while ($fgets(line, file) > 0) begin
      automatic string keyword = first_word(line);
      cell_t item;
      line_number++;
      if (keyword == "" || keyword.substr(0, 0) == "#") continue;

      case (keyword)
        "CELL": begin
          if (!parse_cell(line, item)) $fatal(1, "%s line %0d: not a CELL record", stimulus_path, line_number);
          host.push_cell(item);
          cells_read++;
          wait (host.planned < READ_AHEAD);
        end
        "IDLE": begin
          int words;
          void'($sscanf(line, "IDLE %d", words));
          wait (!host.busy());
          mark($sformatf("IDLE %0d", words));
          host.send_idle(words);
        end
        "DRAIN": begin
          settle();
          balance_points++;
          mark("DRAIN");
          $fdisplay(raw_file, "BALANCE drain%0d %0d %0d", balance_points, host.cell_credits(), host.unit_credits());
        end
        "FLOW_CMD": begin
          int flow, command;
          void'($sscanf(line, "FLOW_CMD %d %d", flow, command));
          flow_command(flow, command);
        end
        "RX_LOSS":    rx_loss();
        "RX_RECOVER": rx_recover();
        "LINK_LOSS": begin
          int link;
          void'($sscanf(line, "LINK_LOSS %d", link));
          link_loss(link);
        end
        "LINK_RECOVER": begin
          int link;
          void'($sscanf(line, "LINK_RECOVER %d", link));
          link_recover(link);
        end
        "RESET": begin
          string keyword_text, domain;
          void'($sscanf(line, "%s %s", keyword_text, domain));
          domain_reset(domain);
        end
        "DROP", "LOGGED": ;
        default: $fatal(1, "%s line %0d: unknown keyword %s", stimulus_path, line_number, keyword);
      endcase
    end
    $fclose(file);

    // END OF STREAM
    wait (!host.busy());
    // A loss or reset can take windows with it, so the wait also ends after
    // 30 us with no window on either link.
    deadline = $realtime + 400000.0;
    while (window_count < expect_windows && $realtime < deadline
           && $realtime - (last_window_end > host.last_cell_time ? last_window_end : host.last_cell_time) < 30000.0)
      #2000.0;
    settle();
    $fdisplay(raw_file, "BALANCE end %0d %0d", host.cell_credits(), host.unit_credits());
    if (full_at_end && (host.cell_credits() != SLOTS || host.unit_credits() != E_UNITS))
      fail($sformatf("idle credit balance %0d cells, %0d units, full is %0d and %0d",
                     host.cell_credits(), host.unit_credits(), SLOTS, E_UNITS));
    if (host.cells_sent != cells_read)
      fail($sformatf("%0d cells in the stimulus, %0d sent", cells_read, host.cells_sent));
    read_events();
    read_statistics();
    if (sramt.pins.errors != 0 || sramb.pins.errors != 0)
      fail($sformatf("timing errors at the SRAM device pins: %0d on SRAM T, %0d on SRAM B",
                     sramt.pins.errors, sramb.pins.errors));
    $display("tb: SRAM driver overlap at the device %0.2f ns (T) and %0.2f ns (B), at the FPGA pads %0.2f ns and %0.2f ns",
             sramt.dev_overlap_max, sramb.dev_overlap_max, sramt.pad_overlap_max, sramb.pad_overlap_max);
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
    fail($sformatf("run did not finish in %0.0f us of simulated time", limit_us));
    report();
    $fatal(1, "tb: timeout");
  end

  // REPORT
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
