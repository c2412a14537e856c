// Four-state run of the whole image: control outputs must be known after reset.
// This file is read first, so its time scale also applies to the files after
// it that set none (the written RTL and the QSPI host).
`timescale 1ns / 1ps

module xstate_top;

  localparam real RESET_LOW   = 1000.0;   // reset_n low from power-up
  localparam real CHECK_DELAY = 5000.0;   // from the release of reset_n to the first check
  localparam real RUN_TIME    = 60000.0;  // from the release of reset_n to the end

  // PINS
  logic        rx_clk = 0, rx_frame = 0;
  logic [15:0] rx_data = '0;
  wire         crd_clk, crd_cell, crd_win, rx_ready;
  wire         qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         tx0_clk, tx0_frame, tx1_clk, tx1_frame;
  wire  [7:0]  tx0_data, tx1_data;
  logic [1:0]  eng_status = 2'b00;
  logic        ref_clk = 0, reset_n = 0;
  wire         irq_n;
  wire         sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv;
  wire  [20:0] sramt_addr;
  wire  [35:0] sramt_dq;
  wire         sramb_clk, sramb_ce_n, sramb_we_n, sramb_adv;
  wire  [20:0] sramb_addr;
  wire  [35:0] sramb_dq;

  // The board pulls the QSPI lines up, so a line that nobody drives reads 1
  // and an unknown value on it comes from a driver.
  pullup qspi_pull [3:0] (qspi_io);

  // DESIGN
  normalizer_top dut (.*);

  // BOARD
  zbt_sram sramt (.clk(sramt_clk), .ce_n(sramt_ce_n), .we_n(sramt_we_n), .adv(sramt_adv), .addr(sramt_addr),
                  .dq(sramt_dq));
  zbt_sram sramb (.clk(sramb_clk), .ce_n(sramb_ce_n), .we_n(sramb_we_n), .adv(sramb_adv), .addr(sramb_addr),
                  .dq(sramb_dq));
  qspi_host qspi (.qspi_sck, .qspi_cs_n, .qspi_io);

  // CLOCKS
  // The ingress link idles with its forwarded clock running and all pairs
  // low, which the receiver does not take as training, so rx_ready stays low.
  always #20.0 ref_clk = ~ref_clk;
  always #2.0 rx_clk = ~rx_clk;
  always #500.0 eng_status = ~eng_status;

  // CHECK
  localparam int GROUPS = 22;

  logic    checking = 1'b0;
  int      errors = 0;
  int      samples = 0;
  string   group_name  [GROUPS];
  int      group_errors[GROUPS];
  realtime group_first [GROUPS];

  task automatic check_group(int index, string name, logic [35:0] value);
    group_name[index] = name;
    if ($isunknown(value)) begin
      if (group_errors[index] == 0) begin
        group_first[index] = $realtime;
        $display("xstate: FAIL %s is %b at %0.1f ns", name, value, $realtime);
      end
      group_errors[index]++;
      errors++;
    end
  endtask

  task automatic check_outputs();
    samples++;
    check_group(0, "crd_clk", crd_clk);
    check_group(1, "crd_cell", crd_cell);
    check_group(2, "crd_win", crd_win);
    check_group(3, "rx_ready", rx_ready);
    check_group(4, "tx0_clk", tx0_clk);
    check_group(5, "tx0_frame", tx0_frame);
    check_group(6, "tx0_data", tx0_data);
    check_group(7, "tx1_clk", tx1_clk);
    check_group(8, "tx1_frame", tx1_frame);
    check_group(9, "tx1_data", tx1_data);
    check_group(10, "sramt_clk", sramt_clk);
    check_group(11, "sramt_ce_n", sramt_ce_n);
    check_group(12, "sramt_we_n", sramt_we_n);
    check_group(13, "sramt_adv", sramt_adv);
    check_group(14, "sramt_addr", sramt_addr);
    check_group(15, "sramb_clk", sramb_clk);
    check_group(16, "sramb_ce_n", sramb_ce_n);
    check_group(17, "sramb_we_n", sramb_we_n);
    check_group(18, "sramb_adv", sramb_adv);
    check_group(19, "sramb_addr", sramb_addr);
    check_group(20, "irq_n", irq_n);
    check_group(21, "qspi_io", qspi_io);
  endtask

  // The outputs are looked at 1 ps after every change, so a value that two
  // register updates of one time step pass through, in an order the
  // simulator chooses, is not taken for an unknown output.
  always @(crd_clk, crd_cell, crd_win, rx_ready, tx0_clk, tx0_frame, tx0_data, tx1_clk, tx1_frame, tx1_data,
           sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv, sramt_addr, sramb_clk, sramb_ce_n, sramb_we_n,
           sramb_adv, sramb_addr, irq_n, qspi_io, posedge ref_clk)
    if (checking) begin
      #0.001;
      check_outputs();
    end

  // First time each group is known, for the log
  realtime known_at [4] = '{-1.0, -1.0, -1.0, -1.0};
  logic    [3:0] known;

  assign known = {!$isunknown({irq_n, qspi_io}),
                  !$isunknown({sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv, sramt_addr, sramb_clk, sramb_ce_n,
                               sramb_we_n, sramb_adv, sramb_addr}),
                  !$isunknown({tx0_clk, tx0_frame, tx0_data, tx1_clk, tx1_frame, tx1_data}),
                  !$isunknown({crd_clk, crd_cell, crd_win, rx_ready})};

  always @(posedge ref_clk)
    for (int g = 0; g < 4; g++)
      if (known[g] && known_at[g] < 0.0) known_at[g] = $realtime;

  // Simulated time every microsecond, on request
  initial
    if ($test$plusargs("progress"))
      forever begin
        #1000.0;
        $display("xstate: %0.0f ns", $realtime);
      end

  // SEQUENCE
  // The planted case forces one output to an unknown value, which the check
  // must report.
  logic [31:0] value;
  real         force_at;

  initial begin
    if ($value$plusargs("force_x=%f", force_at))
      fork
        begin
          #(RESET_LOW + force_at);
          $display("xstate: forcing irq_n unknown at %0.1f ns", $realtime);
          force irq_n = 1'bx;
        end
      join_none

    #(RESET_LOW);
    reset_n = 1'b1;
    #(CHECK_DELAY);
    checking = 1'b1;
    $display("xstate: checking from %0.1f ns", $realtime);

    qspi.read(16'h0000, value);
    if (value !== 32'h4E52_4D31) begin
      errors++;
      $display("xstate: FAIL ID reads %h", value);
    end
    qspi.read(16'h0003, value);
    $display("xstate: STATUS %h at %0.1f ns", value, $realtime);
    if ($isunknown(value)) begin
      errors++;
      $display("xstate: FAIL STATUS has unknown bits");
    end

    #(RUN_TIME - ($realtime - RESET_LOW));
    qspi.read(16'h0003, value);
    $display("xstate: STATUS %h at %0.1f ns", value, $realtime);
    if ($isunknown(value)) begin
      errors++;
      $display("xstate: FAIL STATUS has unknown bits");
    end

    $display("xstate: credit pins and rx_ready known from %0.1f ns", known_at[0]);
    $display("xstate: link pins known from %0.1f ns", known_at[1]);
    $display("xstate: SRAM control and address known from %0.1f ns", known_at[2]);
    $display("xstate: irq_n and QSPI lines known from %0.1f ns", known_at[3]);
    $display("xstate: %0d samples of %0d output groups from %0.1f ns to %0.1f ns", samples, GROUPS,
             RESET_LOW + CHECK_DELAY, $realtime);
    for (int g = 0; g < GROUPS; g++)
      if (group_errors[g] != 0)
        $display("xstate: FAIL %s unknown in %0d samples, first at %0.1f ns", group_name[g], group_errors[g],
                 group_first[g]);
      else
        $display("xstate: %s known in every sample", group_name[g]);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $fatal(1, "xstate: %0d unknown values", errors);
    $finish;
  end

endmodule
