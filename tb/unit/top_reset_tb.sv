// Testbench of the clock and reset unit: frequencies, reset tree and sequencing.
module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       ref_clk = 0, ref_run = 1, reset_n = 0, clk_rx = 0, rx_run = 0, rx_hold = 0;
  logic [3:0] soft_reset = 0;
  logic       register_reset = 0;
  logic       clk_core, clk_sram, clk_reg, clk_tx, eclk_tx;
  logic [2:0] pll_lock;
  logic       rst_rx, rst_rx_credit, rst_rx_fifo, rst_sram, rst_sram_b, sram_pin_reset, rst_reg, rst_reg_board;
  logic [13:0] rst_core;                 // one per clk_core unit
  logic [1:0] rst_tx;                    // one per link
  bit         fault_mode;
  string      bad = "";

  clock_reset dut (.*);

  always #20 if (ref_run) ref_clk = !ref_clk;
  always #4  if (rx_run) clk_rx = !clk_rx;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s at %t", name, $realtime);
    end
  endtask

  function automatic bit near(input real value, input real target, input real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  task automatic period_of(ref logic clock, output real period);
    realtime first;
    @(posedge clock) first = $realtime;
    repeat (40) @(posedge clock);
    period = ($realtime - first) / 40;
  endtask

  // SYNCHRONOUS RELEASE
  // Every reset must fall just after a rising edge of its own clock.
  realtime edge_core, edge_sram, edge_reg, edge_tx, edge_rx;
  int      async_releases = 0;

  always @(posedge clk_core) edge_core = $realtime;
  always @(posedge clk_sram) edge_sram = $realtime;
  always @(posedge clk_reg)  edge_reg  = $realtime;
  always @(posedge clk_tx)   edge_tx   = $realtime;
  always @(posedge clk_rx)   edge_rx   = $realtime;

  for (genvar u = 0; u < 14; u++) begin : core_edge
    always @(negedge rst_core[u]) if ($realtime != edge_core) async_releases++;
  end
  always @(negedge rst_sram) if ($realtime != edge_sram) async_releases++;
  always @(negedge rst_reg)  if ($realtime != edge_reg)  async_releases++;
  always @(negedge rst_reg_board) if ($realtime != edge_reg) async_releases++;
  always @(negedge rst_tx[0]) if ($realtime != edge_tx)   async_releases++;
  always @(negedge rst_tx[1]) if ($realtime != edge_tx)   async_releases++;
  always @(negedge rst_rx)   if ($realtime != edge_rx)   async_releases++;

  // RELEASE CYCLES
  // Edges of each clock from the fall of the request to the release. The
  // synchronizers release on the third edge, the registered copies of the
  // clk_core and clk_tx resets on the fourth, all copies of a domain
  // together. Where the request falls at an edge of the clock (clk_reg from
  // ref_clk), that edge may count or not, as in the device.
  // Domains: clk_core, clk_tx, clk_sram, clk_reg, and clk_reg from the board.
  wire board_request = !reset_n || dut.any_unlocked;
  wire [4:0] request = {board_request, dut.reg_request, dut.core_request, dut.tx_request, dut.core_request};
  wire [4:0] clock   = {clk_reg, clk_reg, clk_sram, clk_tx, clk_core};

  int      edges [5] = '{-1, -1, -1, -1, -1};
  bit      same_edge [5];
  realtime fell_at [5], edge_at [5];
  int      releases = 0, wrong_releases = 0;

  for (genvar d = 0; d < 5; d++) begin : domain
    always @(negedge request[d]) begin
      edges[d]     = 0;
      fell_at[d]   = $realtime;
      same_edge[d] = edge_at[d] == $realtime;
    end
    always @(posedge request[d]) edges[d] = -1;
    always @(posedge clock[d]) begin
      if (edges[d] >= 0 && $realtime == fell_at[d])
        same_edge[d] = 1;
      else if (edges[d] >= 0)
        edges[d]++;
      edge_at[d] = $realtime;
    end
  end

  task automatic release_at(input int d, input int expected, input string name);
    releases++;
    if (bad == "cycle")
      expected++;
    if (!(edges[d] == expected || same_edge[d] && edges[d] + 1 == expected)) begin
      wrong_releases++;
      $display("%s released on edge %0d after its request fell (%0s), expected %0d", name, edges[d],
               same_edge[d] ? "one more at the fall" : "none at the fall", expected);
    end
  endtask

  always @(negedge rst_core[0]) begin
    #0.001;
    release_at(0, 4, "rst_core");
    if (rst_core != '0) begin
      wrong_releases++;
      $display("rst_core copies %b released apart", rst_core);
    end
  end
  always @(negedge rst_tx[0]) begin
    #0.001;
    release_at(1, 4, "rst_tx");
    if (rst_tx != '0) begin
      wrong_releases++;
      $display("rst_tx copies %b released apart", rst_tx);
    end
  end
  always @(negedge rst_sram)      release_at(2, 3, "rst_sram");
  always @(negedge rst_sram_b)    release_at(2, 3, "rst_sram_b");
  always @(negedge rst_reg)       release_at(3, 3, "rst_reg");
  always @(negedge rst_reg_board) release_at(4, 3, "rst_reg_board");

  // RESET STATE
  // Expected pattern of {rx, core, sram, tx, reg} in reset.
  task automatic expect_resets(input logic [4:0] pattern, input string name);
    logic [4:0] seen;
    #2000;
    if (fault_mode && name == "tx alone")
      seen = {rst_rx, rst_core, rst_sram, 1'b0, rst_reg};
    else
      seen = {rst_rx, &rst_core, rst_sram, |rst_tx, rst_reg};
    check(seen == pattern && (rst_core == '0 || rst_core == '1) && (rst_tx == '0 || rst_tx == '1),
          $sformatf("%s: resets %b, expected %b", name, seen, pattern));
  endtask

  task automatic release_all();
    soft_reset = 0;
    rx_hold    = 0;
    #3000;
  endtask

  initial begin
    real period;

    fault_mode = $test$plusargs("fault");
    void'($value$plusargs("bad=%s", bad));

    // POWER-UP
    #500;
    check(rst_rx && &rst_core && rst_sram && &rst_tx && rst_reg && rst_reg_board,
          "every domain in reset while reset_n is low");
    reset_n = 1;
    wait (pll_lock == 3'b111);
    #2000;
    check(rst_rx && !rst_core && !rst_sram && !(|rst_tx) && !rst_reg && !rst_reg_board,
          "every domain leaves reset after lock, clk_rx waits for its clock");
    rx_run = 1;
    #200;
    check(!rst_rx, "clk_rx leaves reset once its clock runs");

    // FREQUENCIES AND PHASES
    period_of(clk_core, period);
    check(near(period, 1000.0 / 90.0, 0.01), $sformatf("clk_core at 90 MHz (%0.4f ns)", period));
    period_of(clk_sram, period);
    check(near(period, 7.5, 0.01), $sformatf("clk_sram at 133.33 MHz (%0.4f ns)", period));
    period_of(clk_reg, period);
    check(near(period, 20.0, 0.01), $sformatf("clk_reg at 50 MHz (%0.4f ns)", period));
    period_of(clk_tx, period);
    check(near(period, 1000.0 / 150.0, 0.01), $sformatf("clk_tx at 150 MHz (%0.4f ns)", period));
    period_of(eclk_tx, period);
    check(near(period, 1000.0 / 300.0, 0.01), $sformatf("eclk_tx at 300 MHz (%0.4f ns)", period));
    @(posedge clk_tx);
    check(eclk_tx, "clk_tx rises with eclk_tx");

    // EACH RESET ALONE
    soft_reset = 4'b0001;
    expect_resets(5'b10000, "rx alone");
    release_all();
    soft_reset = 4'b0010;
    expect_resets(5'b11110, "core resets every data-path domain");
    release_all();
    soft_reset = 4'b0100;
    expect_resets(5'b11110, "sram resets core and every data-path domain");
    release_all();
    soft_reset = 4'b1000;
    expect_resets(5'b00010, "tx alone");
    release_all();
    rx_hold = 1;
    expect_resets(5'b10000, "rx_hold holds clk_rx");
    release_all();
    expect_resets(5'b00000, "all released");

    // REGISTER RESET
    // The request is dropped by the reset it causes, as in the register
    // block, and the reset must outlast it by the fixed hold.
    begin
      realtime requested, began;
      @(posedge clk_reg) register_reset <= 1;
      requested = $realtime;
      @(posedge rst_reg);
      began = $realtime;
      @(posedge clk_reg) register_reset <= 0;
      check(began - requested < 200.0, $sformatf("CONTROL bit 4 resets clk_reg %0.0f ns after the request",
                                                   began - requested));
      #2000;
      check({rst_rx, |rst_core, rst_sram, |rst_tx, rst_reg} == 5'b00001, "CONTROL bit 4 resets clk_reg alone");
      check(!rst_reg_board, "CONTROL bit 4 leaves the reset of the read tag");
      @(negedge rst_reg);
      $display("CONTROL bit 4: clk_reg reset %0.0f ns after the request, held %0.0f ns", began - requested,
               $realtime - began);
      check(near($realtime - began, 5120.0, 80.0),
            $sformatf("clk_reg reset held %0.0f ns", $realtime - began));
      #2000;
      check(!rst_reg, "clk_reg reset not requested again");
    end

    // CLOCK LOSS OF THE INGRESS
    rx_hold = 1;
    #100;
    rx_run = 0;
    #2000;
    check(rst_rx, "clk_rx held while its clock is stopped");
    rx_hold = 0;
    #2000;
    check(rst_rx, "clk_rx stays in reset until its clock returns");
    rx_run = 1;
    #200;
    check(!rst_rx, "clk_rx released when its clock returns");
    check(rst_rx_fifo === rst_rx, "the parser and FIFO reset follows rst_rx");

    // BOARD RESET AND LOCK LOSS
    reset_n = 0;
    #100;
    check(rst_rx && &rst_core && rst_sram && &rst_tx && rst_reg && rst_reg_board,
          "reset_n resets every domain at once");
    reset_n = 1;
    #3000;
    expect_resets(5'b00000, "released after reset_n");
    ref_run = 0;
    #2000;
    check(pll_lock == 3'b000 && &rst_core && rst_sram && rst_reg && rst_reg_board, "lock loss resets every domain");
    ref_run = 1;
    wait (pll_lock == 3'b111);
    #3000;
    expect_resets(5'b00000, "released after relock");

    check(async_releases == 0, $sformatf("every reset released on its own clock (%0d not)", async_releases));
    check(releases >= 25 && wrong_releases == 0,
          $sformatf("every reset released on its edge after the request, %0d releases, %0d not", releases,
                    wrong_releases));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_reset_tb failed");
    $finish;
  end

endmodule
