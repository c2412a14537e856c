// Unit testbench of sram_ctrl: the clear, bus turnarounds, random traffic and a reset in mid-traffic.
`timescale 1ps/1ps
module sram_ctrl_tb #(
  parameter int WRITE_READ_IDLE = 1,
  parameter int READ_WRITE_IDLE = 1
);
  import normalizer_pkg::*;

  // CLOCKS
  // The board figures are the assumed ones of the SRAM timing budget.
  localparam int CORE_HALF = 5556;      // 90 MHz
  localparam int SRAM_HALF = 3750;      // 133.33 MHz
  localparam int TCO       = 3750;      // pin register clock to pad
  localparam int FLIGHT    = 1000;      // pad to pad on the board

  logic clk_core = 1'b0, clk_sram = 1'b0;
  logic rst_core, rst_sram;

  initial begin
    rst_core = 1'b1;
    rst_sram = 1'b1;
  end

  always #(CORE_HALF) clk_core = !clk_core;
  always #(SRAM_HALF) clk_sram = !clk_sram;

  // DEVICE UNDER TEST
  sram_cmd_t   cmd;
  logic        cmd_valid = 1'b0, cmd_ready;
  logic [71:0] wdata;
  logic        wdata_valid = 1'b0, wdata_ready;
  logic [71:0] rdata;
  logic        rdata_valid;
  logic        clear_done;
  logic        pin_clk, pin_ce_n, pin_we_n, pin_adv;
  logic [20:0] pin_addr;
  wire  [35:0] pin_dq;

  sram_ctrl #(.CLEAR(1'b1), .WRITE_READ_IDLE(WRITE_READ_IDLE), .READ_WRITE_IDLE(READ_WRITE_IDLE)) dut (
    .clk_core(clk_core), .rst_core(rst_core), .clk_sram(clk_sram), .rst_sram(rst_sram), .rst_pins(rst_sram),
    .cmd(cmd), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .wdata(wdata), .wdata_valid(wdata_valid), .wdata_ready(wdata_ready),
    .rdata(rdata), .rdata_valid(rdata_valid), .clear_done(clear_done),
    .sram_clk(pin_clk), .sram_ce_n(pin_ce_n), .sram_we_n(pin_we_n), .sram_adv(pin_adv),
    .sram_addr(pin_addr), .sram_dq(pin_dq)
  );

  // BOARD
  // The I/O cell models have no delay, so the clock to pad time of the pin
  // registers is added here. Each driver is carried as an enable and a value
  // with its own delay; the FPGA input reads a modelled pad, which holds a
  // marker pattern while nobody drives it or while both drivers meet.
  localparam logic [35:0] FLOATING  = 36'h5_a5a5_a5a5;
  localparam logic [35:0] CONTENDED = 36'ha_5a5a_5a5a;

  logic        dev_clk = 1'b0, dev_ce_n = 1'b1, dev_we_n = 1'b1, dev_adv = 1'b0;
  logic [20:0] dev_addr = '0;
  wire  [35:0] dev_dq;
  logic        fpga_enable;
  logic [35:0] fpga_value;
  logic        fpga_en_pad = 1'b0, fpga_en_dev = 1'b0, dev_en_pad = 1'b0;
  logic [35:0] fpga_at_pad = '0, fpga_at_dev = '0, dev_at_pad = '0;
  logic [35:0] pad;

  always @(pin_clk)  dev_clk  <= #(TCO + FLIGHT) pin_clk;
  always @(pin_ce_n) dev_ce_n <= #(TCO + FLIGHT) pin_ce_n;
  always @(pin_we_n) dev_we_n <= #(TCO + FLIGHT) pin_we_n;
  always @(pin_adv)  dev_adv  <= #(TCO + FLIGHT) pin_adv;
  always @(pin_addr) dev_addr <= #(TCO + FLIGHT) pin_addr;

  for (genvar i = 0; i < 36; i++) begin : g_probe
    assign fpga_value[i] = dut.phy.g_dq[i].drive;
  end
  assign fpga_enable = !dut.phy.g_dq[0].hold_n;

  always @(fpga_enable or fpga_value) begin
    fpga_en_pad <= #(TCO) fpga_enable;
    fpga_at_pad <= #(TCO) fpga_value;
    fpga_en_dev <= #(TCO + FLIGHT) fpga_enable;
    fpga_at_dev <= #(TCO + FLIGHT) fpga_value;
  end

  always @(device.driving or device.out_data) begin
    dev_en_pad <= #(FLIGHT) device.driving;
    dev_at_pad <= #(FLIGHT) device.out_data;
  end

  always_comb begin
    if (fpga_en_pad && dev_en_pad)
      pad = CONTENDED;
    else if (fpga_en_pad)
      pad = fpga_at_pad;
    else if (dev_en_pad)
      pad = dev_at_pad;
    else
      pad = FLOATING;
  end

  // The board drive is stronger than the pin's own zero-delay drive.
  assign (supply1, supply0) pin_dq = pad;

  // The DELAYF model passes only its first edge under Icarus, so its output
  // is driven here with the same delay (106 taps of the model's 25 ps).
  localparam int CAPTURE_DELAY = 106 * 25;
  logic [35:0] pad_late;

  always @(pad)
    pad_late <= #(CAPTURE_DELAY) pad;

  initial force dut.phy.delayed = pad_late;
  assign dev_dq = fpga_en_dev ? fpga_at_dev : 36'bz;

  zbt_sram #(.RANDOM_INIT(1'b1), .SEED(7)) device (
    .clk(dev_clk), .ce_n(dev_ce_n), .we_n(dev_we_n), .adv(dev_adv), .addr(dev_addr), .dq(dev_dq)
  );

  sram_pins_tb pins (
    .clk(dev_clk), .ce_n(dev_ce_n), .we_n(dev_we_n), .adv(dev_adv), .addr(dev_addr), .dq(dev_dq),
    .device_drive(device.driving), .fpga_at_device(fpga_en_dev), .fpga_drive(fpga_en_pad),
    .device_at_fpga(dev_en_pad), .enable(!rst_sram)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%0t FAIL %s", $time, what);
    end
  endtask

  // TURNAROUNDS AT THE SRAM
  // Idle cycles between a write and the next read, and between a read and
  // the next write, as the SRAM takes the commands. The smallest of each is
  // kept.
  int write_read_min = 1000, read_write_min = 1000;
  int write_reads = 0, read_writes = 0;
  int idle_run = 0;
  bit last_write = 1'b0, last_known = 1'b0;

  always @(posedge dev_clk) begin
    if (rst_sram) begin
      last_known = 1'b0;
    end else if (dev_ce_n == 1'b1) begin
      idle_run++;
    end else begin
      if (last_known && last_write && dev_we_n == 1'b1) begin
        write_reads++;
        if (idle_run < write_read_min)
          write_read_min = idle_run;
      end
      if (last_known && !last_write && dev_we_n == 1'b0) begin
        read_writes++;
        if (idle_run < read_write_min)
          read_write_min = idle_run;
      end
      last_write = dev_we_n == 1'b0;
      last_known = 1'b1;
      idle_run   = 0;
    end
  end

  // Pins in reset: select high and DQ released, on every SRAM edge
  always @(posedge clk_sram) begin
    if (rst_sram && $time > 0) begin
      check(pin_ce_n == 1'b1, "ce_n high in reset");
      check(!fpga_enable, "DQ released in reset");
    end
  end

  // ENGINE STAND-IN
  int transactions = 3000;

  logic [35:0] shadow [2 ** 21];         // expected contents by word address
  logic [71:0] expect_q [$];
  logic [71:0] wdata_q [$];
  int          reads_expected = 0, reads_seen = 0;
  bit          traffic_stop = 1'b0;

  function automatic logic [35:0] word_of(input logic [31:0] value);
    return {value, byte_parity(value)};
  endfunction

  // Interface words are {data, parity}; the SRAM holds them in pin order.
  function automatic logic [35:0] from_pins(input logic [35:0] pins_word);
    return {pins_word[31:0], pins_word[35:32]};
  endfunction

  always @(posedge clk_core) begin
    if (rdata_valid) begin
      logic [71:0] wanted;
      wanted = expect_q.pop_front();
      check(rdata == wanted, $sformatf("read pair %0d: %h, expected %h", reads_seen, rdata, wanted));
      reads_seen++;
    end
  end

  task automatic send_command(input sram_cmd_t next);
    cmd       <= next;
    cmd_valid <= 1'b1;
    @(posedge clk_core);
    while (!cmd_ready) @(posedge clk_core);
    cmd_valid <= 1'b0;
  endtask

  task automatic commands(input int count);
    for (int n = 0; n < count && !traffic_stop; n++) begin
      sram_cmd_t next;
      int        address;
      next.write = 1'($urandom % 2);
      next.pairs = 4'(1 + $urandom % 8);
      // Mostly a small region, so reads meet recent writes
      address    = ($urandom % 4 == 0) ? int'($urandom % (1 << 21)) : (1 << 20) + int'($urandom % 512);
      address    = address & ~1;
      if (address + 2 * int'(next.pairs) > (1 << 21))
        address = 0;
      next.addr  = SRAM_ADDR_W'(address);
      for (int p = 0; p < int'(next.pairs); p++) begin
        if (next.write) begin
          logic [35:0] high, low;
          high = word_of($urandom);
          low  = word_of($urandom);
          shadow[address + 2 * p]     = high;
          shadow[address + 2 * p + 1] = low;
          wdata_q.push_back({high, low});
        end else begin
          expect_q.push_back({shadow[address + 2 * p], shadow[address + 2 * p + 1]});
          reads_expected++;
        end
      end
      send_command(next);
      repeat ($urandom % 3) @(posedge clk_core);
    end
  endtask

  // Write data runs on its own, with gaps, ahead of or behind its commands
  initial begin
    forever begin
      @(posedge clk_core);
      if (wdata_q.size() != 0 && !traffic_stop) begin
        wdata       <= wdata_q.pop_front();
        wdata_valid <= 1'b1;
        @(posedge clk_core);
        while (!wdata_ready) @(posedge clk_core);
        wdata_valid <= 1'b0;
        if ($urandom % 4 == 0)
          repeat ($urandom % 4) @(posedge clk_core);
      end
    end
  end

  // Read back of 16 words; the fault test corrupts one of them in the SRAM
  // first, so the comparison must fail.
  task automatic read_back(input int address, input bit corrupt);
    sram_cmd_t next;
    if (corrupt)
      device.poke(21'(address + 5), device.peek(21'(address + 5)) ^ 36'h100);
    for (int p = 0; p < 8; p++) begin
      expect_q.push_back({shadow[address + 2 * p], shadow[address + 2 * p + 1]});
      reads_expected++;
    end
    next.write = 1'b0;
    next.pairs = 4'd8;
    next.addr  = SRAM_ADDR_W'(address);
    send_command(next);
    wait (reads_seen == reads_expected);
  endtask

  // Read right after a write of the same words, a write right after that
  // read and a read again, each command sent as soon as the last is taken
  task automatic turnarounds(input int address);
    sram_cmd_t next;
    next.pairs = 4'd8;
    next.addr  = SRAM_ADDR_W'(address);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 8; p++) begin
        logic [35:0] high, low;
        high = word_of($urandom);
        low  = word_of($urandom);
        shadow[address + 2 * p]     = high;
        shadow[address + 2 * p + 1] = low;
        wdata_q.push_back({high, low});
        expect_q.push_back({high, low});
        reads_expected++;
      end
      next.write = 1'b1;
      send_command(next);
      next.write = 1'b0;
      send_command(next);
    end

    // Icarus does not wake a wait on the size of a queue, so the end of
    // the traffic is polled.
    while (reads_seen != reads_expected || wdata_q.size() != 0) @(posedge clk_core);
  endtask

  // SEQUENCE
  bit short_clear = $test$plusargs("short_clear");
  bit traffic     = !$test$plusargs("clear_only");

  initial begin
    int      cleared, kept;
    realtime clear_start;

    // Contents before the clear: random, as after power-up
    #1;
    for (int a = 0; a < 2 ** 21; a++)
      shadow[a] = from_pins(device.peek(21'(a)));

    repeat (20) @(posedge clk_core);
    rst_sram <= 1'b0;
    rst_core <= 1'b0;
    clear_start = $realtime;

    // Clear of every state word. The short form, for the traffic runs, jumps
    // the clear counter to its last 16 words.
    if (short_clear) begin
      repeat (10) @(posedge clk_sram);
      force dut.g_clear.clear.addr = 20'hffff0;
      @(posedge clk_sram);
      release dut.g_clear.clear.addr;
      for (int a = 0; a < (1 << 20) - 16; a++)
        device.poke(21'(a), 36'd0);
    end
    wait (clear_done == 1'b1);
    $display("%0t clear done after %0.3f ms", $time, ($realtime - clear_start) / 1.0e9);
    if (!short_clear)
      check(($realtime - clear_start) / 1.0e9 > 7.8 && ($realtime - clear_start) / 1.0e9 < 8.0,
            "clear time near 7.9 ms");
    cleared = 0;
    kept    = 0;
    for (int a = 0; a < 2 ** 21; a++) begin
      if (a < (1 << 20) && device.peek(21'(a)) == 36'd0)
        cleared++;
      if (a >= (1 << 20) && from_pins(device.peek(21'(a))) == shadow[a])
        kept++;
      if (a < (1 << 20))
        shadow[a] = 36'd0;
    end
    check(cleared == (1 << 20), $sformatf("%0d of 1048576 state words cleared", cleared));
    check(kept == (1 << 20), $sformatf("%0d of 1048576 other words untouched", kept));

    if (!traffic) begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      if (errors != 0)
        $fatal(1, "sram_ctrl_tb failed");
      $finish;
    end

    // Turnarounds, each with exactly its idle cycles
    turnarounds((1 << 20) + 2048);
    check(write_reads == 2 && read_writes == 1,
          $sformatf("%0d writes and %0d reads followed by the other kind, expected 2 and 1", write_reads, read_writes));
    check(write_read_min == WRITE_READ_IDLE,
          $sformatf("%0d idle cycles from a write to a read, expected %0d", write_read_min, WRITE_READ_IDLE));
    check(read_write_min == READ_WRITE_IDLE,
          $sformatf("%0d idle cycles from a read to a write, expected %0d", read_write_min, READ_WRITE_IDLE));

    // Random reads and writes
    void'($value$plusargs("transactions=%d", transactions));
    commands(transactions);
    while (reads_seen != reads_expected || wdata_q.size() != 0) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    read_back(1 << 20, $test$plusargs("fault"));

    // Reset in mid-traffic: the pins go quiet at once and the clear restarts
    fork
      commands(200);
    join_none
    repeat (300) @(posedge clk_core);
    #(1234);
    rst_sram <= 1'b1;
    rst_core <= 1'b1;
    #(1);
    check(pin_ce_n == 1'b1, "ce_n high at once in reset");
    #(SRAM_HALF * 2 + 100);
    check(!fpga_enable, "DQ released in reset");
    traffic_stop = 1'b1;
    repeat (50) @(posedge clk_core);
    cmd_valid   <= 1'b0;
    wdata_valid <= 1'b0;
    expect_q.delete();
    wdata_q.delete();
    rst_sram <= 1'b0;
    rst_core <= 1'b0;
    wait (dut.g_clear.clear.addr == 20'd1000);
    repeat (10) @(posedge clk_sram);
    check(device.peek(21'd999) == 36'd0 && clear_done == 1'b0, "clear restarts after reset");

    check(pins.errors == 0, $sformatf("%0d errors at the SRAM pins", pins.errors));
    $display("%0d words written, %0d writes and %0d reads followed by the other kind, at least %0d and %0d idle cycles",
             pins.writes, write_reads, read_writes, write_read_min, read_write_min);
    $display("%0d driver hand-overs, smallest gap %0.2f ns at the SRAM and %0.2f ns at the FPGA, largest overlap %0.2f and %0.2f ns",
             pins.handovers, pins.gap_min[0] / 1000.0, pins.gap_min[1] / 1000.0, pins.overlap_max[0] / 1000.0,
             pins.overlap_max[1] / 1000.0);
    $display("%0d pairs read and compared", reads_seen);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "sram_ctrl_tb failed");
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1, "sram_ctrl_tb timed out");
  end

endmodule
