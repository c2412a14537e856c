// Testbench of the primitive and SRAM simulation models.
module top_primitives_tb;

  timeunit 1ns;
  timeprecision 1ps;

  int passed = 0, failed = 0;
  bit fault_mode;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic bit near(input real value, input real target, input real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // REFERENCE
  logic ref_clk = 0, pll_rst = 0, ref_run = 1;
  always #20 if (ref_run) ref_clk = !ref_clk;

  // PLLS AS THE CLOCK PLAN SETS THEM
  logic core_op, core_lock;
  logic sram_op, sram_os, sram_lock;
  logic tx_op, tx_os, tx_lock;

  EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(5), .CLKOP_CPHASE(2)) core_pll (
    .CLKI(ref_clk), .CLKFB(core_op), .RST(pll_rst), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(core_op), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // CLKOS at 270 degrees: 3.75 VCO periods after CLKOP.
  EHXPLLL #(.CLKI_DIV(3), .CLKFB_DIV(16), .CLKOP_DIV(5), .CLKOP_CPHASE(1),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(6)) sram_pll (
    .CLKI(ref_clk), .CLKFB(sram_op), .RST(pll_rst), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(sram_op), .CLKOS(sram_os), .CLKOS2(), .CLKOS3(),
    .LOCK(sram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(1)) tx_pll (
    .CLKI(ref_clk), .CLKFB(tx_op), .RST(pll_rst), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(tx_op), .CLKOS(tx_os), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  task automatic measure(ref logic clock, output real period, input int edges);
    realtime first;
    @(posedge clock);
    first = $realtime;
    repeat (edges) @(posedge clock);
    period = ($realtime - first) / edges;
  endtask

  // EDGE CLOCKS: 300 MHz bridged, gated and divided
  logic bridged, eclk, sclk, stop = 0, divider_rst = 0, divider_align = 0;

  ECLKBRIDGECS bridge (.CLK0(tx_op), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(bridged));
  ECLKSYNCB    sync   (.ECLKI(bridged), .STOP(stop), .ECLKO(eclk));
  CLKDIVF      divide (.CLKI(eclk), .RST(divider_rst), .ALIGNWD(divider_align), .CDIVX(sclk));

  // GEARBOX LOOP: ODDRX2F through DELAYF into IDDRX2F
  logic [3:0] tx_word = 0, rx_word;
  logic       serial, delayed, loadn = 1, move = 0, direction = 0, cflag, rx_align = 0;

  ODDRX2F serializer (.SCLK(sclk), .ECLK(eclk), .RST(divider_rst),
                      .D0(tx_word[0]), .D1(tx_word[1]), .D2(tx_word[2]), .D3(tx_word[3]), .Q(serial));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(20)) delay (
    .A(serial), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(cflag));
  IDDRX2F deserializer (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(divider_rst), .ALIGNWD(rx_align),
                        .Q0(rx_word[0]), .Q1(rx_word[1]), .Q2(rx_word[2]), .Q3(rx_word[3]));

  // X1 LOOP: ODDRX1F into IDDRX1F
  logic [1:0] x1_tx = 0, x1_rx;
  logic       x1_serial;
  logic       x1_flight;

  // Two thirds of a period of flight time centres the bits on the edges.
  realtime flight_due [$];
  logic    flight_level [$];

  always @(x1_serial) begin
    flight_due.push_back($realtime + 5.0);
    flight_level.push_back(x1_serial);
  end

  initial forever begin
    wait (flight_due.size() != 0);
    if (flight_due[0] > $realtime)
      #(flight_due[0] - $realtime);
    x1_flight = flight_level.pop_front();
    void'(flight_due.pop_front());
  end

  ODDRX1F x1_out (.SCLK(sram_op), .RST(1'b0), .D0(x1_tx[0]), .D1(x1_tx[1]), .Q(x1_serial));
  IDDRX1F x1_in  (.D(x1_flight), .SCLK(sram_op), .RST(1'b0), .Q0(x1_rx[0]), .Q1(x1_rx[1]));

  // BIDIRECTIONAL BUFFER
  logic bb_i = 0, bb_t = 1, bb_o;
  wire  bb_pad;
  logic bb_drive = 0, bb_value = 0;

  assign bb_pad = bb_drive ? bb_value : 1'bz;
  BB pad (.I(bb_i), .T(bb_t), .O(bb_o), .B(bb_pad));

  // SRAM
  logic        sram_ce_n = 1, sram_we_n = 1, sram_adv = 0;
  logic [20:0] sram_addr = 0;
  logic [35:0] sram_wdata = 0;
  logic        sram_wdrive = 0;
  wire  [35:0] sram_dq;

  assign sram_dq = sram_wdrive ? sram_wdata : 'z;
  zbt_sram memory (.clk(sram_op), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv(sram_adv),
                   .addr(sram_addr), .dq(sram_dq));

  // SRAM COMMAND LIST
  // One command per cycle, driven as from output registers: a command set at
  // edge k is taken at edge k + 1, its write data must be driven from edge
  // k + 2 and its read data is taken at edge k + 3.
  typedef struct packed {
    bit          select, write, advance;
    logic [20:0] address;
    logic [35:0] data;      // write data, or read data expected
  } sram_command_t;

  task automatic run_sram(input sram_command_t commands [$], output int mismatches);
    mismatches = 0;
    for (int k = 0; k < commands.size() + 3; k++) begin
      @(posedge sram_op);
      if (k >= 3 && commands[k-3].select && !commands[k-3].write && sram_dq !== commands[k-3].data) begin
        mismatches++;
        $display("SRAM command %0d read %h, expected %h", k - 3, sram_dq, commands[k-3].data);
      end
      if (k < commands.size()) begin
        sram_ce_n = !commands[k].select;
        sram_we_n = !commands[k].write;
        sram_adv  = commands[k].advance;
        sram_addr = commands[k].address;
      end else begin
        sram_ce_n = 1;
        sram_adv  = 0;
      end
      sram_wdrive = k >= 2 && k - 2 < commands.size() && commands[k-2].select && commands[k-2].write;
      if (sram_wdrive)
        sram_wdata = commands[k-2].data;
    end
  endtask

  initial begin
    real period, p1, p2;
    realtime t_op, t_os;

    fault_mode = $test$plusargs("fault");

    // LOCK AND FREQUENCIES
    wait (core_lock && sram_lock && tx_lock);
    check($realtime < 3000.0, "PLLs lock within 64 reference periods");
    measure(core_op, period, 90);
    check(near(period, 1000.0 / 90.0, 0.01), $sformatf("core PLL at 90 MHz (%0.4f ns)", period));
    measure(sram_op, period, 133);
    check(near(period, 7.5, 0.01), $sformatf("SRAM PLL at 133.33 MHz (%0.4f ns)", period));
    measure(tx_op, period, 300);
    check(near(period, 1000.0 / 300.0, 0.01), $sformatf("egress PLL at 300 MHz (%0.4f ns)", period));
    measure(tx_os, period, 50);
    check(near(period, 20.0, 0.01), $sformatf("egress PLL second output at 50 MHz (%0.4f ns)", period));

    // CAPTURE PHASE
    @(posedge sram_op) t_op = $realtime;
    @(posedge sram_os) t_os = $realtime;
    check(near(t_os - t_op, 5.625, 0.01), $sformatf("CLKOS 270 degrees after CLKOP (%0.3f ns)", t_os - t_op));

    // DIVIDED EDGE CLOCK
    measure(sclk, period, 50);
    check(near(period, 2000.0 / 300.0, 0.01), $sformatf("CLKDIVF gives 150 MHz (%0.4f ns)", period));
    @(negedge eclk) stop = 1;
    repeat (2) @(posedge tx_op);
    begin
      logic held_sclk;
      bit   moved;
      held_sclk = sclk;
      moved = 0;
      fork
        begin
          @(eclk or sclk) moved = 1;
        end
        #20;
      join_any
      disable fork;
      check(!eclk && !moved && sclk === held_sclk, "ECLKSYNCB STOP holds the edge clock low");
    end
    stop = 0;

    // GEARBOX LOOP
    // The pattern 1000 repeated shows every bit position; the received word
    // is a rotation of it, and each ALIGNWD pulse rotates it by one bit.
    begin
      logic [3:0] first_word, second_word;
      @(negedge sclk) tx_word = 4'b0001;
      repeat (20) @(posedge sclk);
      first_word = rx_word;
      check($countones(first_word) == 1, $sformatf("gearbox loop passes one-hot word (%b)", first_word));
      @(negedge sclk) rx_align = 1;
      @(negedge sclk) rx_align = 0;
      repeat (6) @(posedge sclk);
      second_word = rx_word;
      check(second_word == {first_word[2:0], first_word[3]} || second_word == {first_word[0], first_word[3:1]},
            $sformatf("ALIGNWD moves the word one bit (%b to %b)", first_word, second_word));
      // Random words come through as the same bit stream at one fixed offset.
      begin
        logic [3:0] sent [200], received [200];
        bit found;
        for (int t = 0; t < 200; t++) begin
          @(negedge sclk);
          received[t] = rx_word;
          sent[t]     = 4'($urandom);
          tx_word     = sent[t];
        end
        if (fault_mode)
          received[150][2] = !received[150][2];
        found = 0;
        for (int offset = 0; offset < 40 && !found; offset++) begin
          bit all;
          all = 1;
          for (int t = 20; t < 200; t++)
            for (int j = 0; j < 4; j++) begin
              int bit_index;
              bit_index = 4 * t + j - offset;
              if (received[t][j] !== sent[bit_index / 4][bit_index % 4])
                all = 0;
            end
          found = all;
        end
        check(found, "gearbox loop keeps the bit stream");
      end
    end

    // DELAYF
    begin
      realtime t_in, t_out;
      check(!cflag && delay.taps == 20, "DELAYF starts at DEL_VALUE");
      @(posedge serial) t_in = $realtime;
      @(posedge delayed) t_out = $realtime;
      check(near(t_out - t_in, 0.5, 0.002), $sformatf("DELAYF 20 taps delay 0.5 ns (%0.3f)", t_out - t_in));
      for (int i = 0; i < 120; i++) begin
        #1 move = 1;
        #1 move = 0;
      end
      check(delay.taps == 127 && cflag, "DELAYF stops at 127 taps and raises CFLAG");
      direction = 1;
      #1;
      check(!cflag, "CFLAG follows the direction");
      #1 move = 1;
      #1 move = 0;
      check(delay.taps == 126, "DELAYF moves down");
      #1 loadn = 0;
      #1 loadn = 1;
      check(delay.taps == 20, "LOADN reloads DEL_VALUE");
    end

    // X1 LOOP
    begin
      int good;
      good = 0;
      for (int i = 0; i < 50; i++) begin
        logic [1:0] word;
        word = 2'($urandom);
        @(negedge sram_op) x1_tx = word;
        repeat (3) @(posedge sram_op);
        #0.1;
        if (x1_rx == word)
          good++;
      end
      check(good == 50, $sformatf("ODDRX1F to IDDRX1F keeps bit order (%0d of 50)", good));
    end

    // BB
    bb_t = 0; bb_i = 1;
    #1 check(bb_pad === 1'b1 && bb_o === 1'b1, "BB drives with T low");
    bb_t = 1; bb_drive = 1; bb_value = 0;
    #1 check(bb_o === 1'b0, "BB receives with T high");
    bb_drive = 0;
    #1 check(bb_pad === 1'bz, "BB releases with T high");

    // SRAM WRITES, READS, BURSTS AND FORWARDING
    begin
      sram_command_t commands [$];
      logic [35:0]   word [8];
      int            mismatches;
      for (int i = 0; i < 8; i++)
        word[i] = {4'(i), 32'hC0DE0000 + 32'(i)};

      // Writes, reads, a read right after a write of the same word, a
      // deselect in between and a write right after a read.
      commands = '{'{1, 1, 0, 21'h100, word[0]}, '{1, 1, 0, 21'h101, word[1]},
                   '{1, 0, 0, 21'h100, word[0]}, '{1, 0, 0, 21'h101, word[1]},
                   '{1, 1, 0, 21'h1F0, word[4]}, '{1, 0, 0, 21'h1F0, fault_mode ? ~word[4] : word[4]},
                   '{0, 0, 0, 21'h0, 'x},         '{1, 0, 0, 21'h101, word[1]},
                   '{1, 1, 0, 21'h101, word[2]}, '{1, 0, 0, 21'h101, word[2]}};
      run_sram(commands, mismatches);
      check(mismatches == 0, "SRAM reads, writes and forwarding");
      check(memory.peek(21'h100) === word[0] && memory.peek(21'h1F0) === word[4], "SRAM backdoor");
      repeat (2) @(posedge sram_op);
      #(5.0);
      check(sram_dq === 36'bz, "SRAM releases the bus after deselect");

      // A burst of four with ADV high wraps inside its aligned four.
      for (int i = 4; i < 8; i++)
        memory.poke(21'h200 + 21'(i), word[i]);
      commands = '{'{1, 0, 0, 21'h206, word[6]}, '{1, 0, 1, 21'h0, word[7]},
                   '{1, 0, 1, 21'h0, word[4]},   '{1, 0, 1, 21'h0, word[5]}};
      run_sram(commands, mismatches);
      check(mismatches == 0, "SRAM linear burst wraps within four");
    end

    // LOCK LOSS AND RELOCK
    ref_run = 0;
    #1000;
    check(!core_lock && !sram_lock && !tx_lock, "PLLs lose lock when the reference stops");
    ref_run = 1;
    wait (core_lock);
    measure(core_op, p1, 90);
    check(near(p1, 1000.0 / 90.0, 0.01), "core PLL relocks");
    pll_rst = 1;
    #100;
    check(!core_lock && !core_op, "RST drops the lock and the outputs");
    pll_rst = 0;
    wait (core_lock);
    measure(core_op, p2, 90);
    check(near(p2, p1, 0.001), "core PLL relocks after RST");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_primitives_tb failed");
    $finish;
  end

endmodule
