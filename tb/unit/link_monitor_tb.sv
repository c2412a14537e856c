// Unit testbench of link_monitor: loss after 2 us of silence, service after 20 us of edges.
`timescale 1ps/1ps
module link_monitor_tb;

  localparam int CORE_HALF = 5556;      // 90 MHz
  localparam int CYCLE     = 2 * CORE_HALF;

  logic clk_core = 1'b0;
  logic rst_core;
  logic status = 1'b0, tx_ready = 1'b1, tx_restart = 1'b0;
  logic in_service, loss, recovery;

  initial rst_core = 1'b1;
  always #(CORE_HALF) clk_core = !clk_core;

  link_monitor dut (
    .clk_core(clk_core), .rst_core(rst_core), .status(status),
    .tx_ready(tx_ready), .tx_restart(tx_restart),
    .in_service(in_service), .loss(loss), .recovery(recovery)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;
  int losses = 0, recoveries = 0;
  realtime went_in = 0, went_out = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%0t FAIL %s", $time, what);
    end
  endtask

  always @(posedge clk_core) begin
    if (loss) begin
      losses++;
      went_out = $realtime;
    end
    if (recovery) begin
      recoveries++;
      went_in = $realtime;
    end
    if (!rst_core) begin
      check(!(loss && recovery), "loss and recovery apart");
      check((^{in_service, loss, recovery}) !== 1'bx, "outputs known");
    end
  end

  // STATUS SOURCE
  // A square wave of the given half period, from now until stopped.
  int  half_ns = 500;
  bit  toggling = 1'b0;

  initial forever begin
    #(half_ns * 1000);
    if (toggling)
      status = !status;
  end

  task automatic expect_level(input bit level, input string what);
    check(in_service === level, what);
  endtask

  // SEQUENCE
  realtime start, silent_from;

  initial begin
    repeat (10) @(posedge clk_core);
    rst_core = 1'b0;

    // Out of service after reset, even with no status at all
    #(30_000_000);
    expect_level(1'b0, "out of service after reset without status");

    // Service 20 us after edges start
    start    = $realtime;
    toggling = 1'b1;
    wait (in_service === 1'b1);
    check($realtime - start >= 20_000_000 && $realtime - start <= 21_200_000,
          $sformatf("in service after %0.2f us of edges", ($realtime - start) / 1.0e6));
    repeat (2) @(posedge clk_core);
    check(recoveries == 1, $sformatf("one recovery pulse (%0d)", recoveries));

    // A gap just under 2 us is tolerated
    #(5_000_000);
    toggling = 1'b0;
    #(1_700_000);
    toggling = 1'b1;
    #(5_000_000);
    expect_level(1'b1, "gap of 1.7 us tolerated");

    // Loss after 2 us without an edge
    @(status);
    silent_from = $realtime;
    toggling = 1'b0;
    wait (in_service === 1'b0);
    check($realtime - silent_from >= 2_000_000 && $realtime - silent_from <= 2_100_000,
          $sformatf("loss after %0.3f us of silence", ($realtime - silent_from) / 1.0e6));
    repeat (2) @(posedge clk_core);
    check(losses == 1, $sformatf("one loss pulse (%0d)", losses));

    // A run broken by a 2.5 us gap starts again
    toggling = 1'b1;
    #(15_000_000);
    toggling = 1'b0;
    #(2_500_000);
    start    = $realtime;
    toggling = 1'b1;
    #(19_000_000);
    expect_level(1'b0, "broken run does not count");
    wait (in_service === 1'b1);
    check($realtime - start >= 20_000_000 && $realtime - start <= 21_200_000,
          $sformatf("in service %0.2f us after the run restarted", ($realtime - start) / 1.0e6));

    // clk_tx reset: a restart pulse alone takes the link out of service
    #(3_000_000);
    @(posedge clk_core);
    tx_restart <= 1'b1;
    @(posedge clk_core);
    tx_restart <= 1'b0;
    repeat (2) @(posedge clk_core);
    expect_level(1'b0, "out of service after a clk_tx reset");
    start = $realtime;
    wait (in_service === 1'b1);
    check($realtime - start >= 19_000_000 && $realtime - start <= 21_200_000,
          $sformatf("in service %0.2f us after the clk_tx reset", ($realtime - start) / 1.0e6));

    // clk_tx held in reset: out of service for as long as it lasts
    tx_ready = 1'b0;
    repeat (4) @(posedge clk_core);
    expect_level(1'b0, "out of service while clk_tx is in reset");
    #(25_000_000);
    expect_level(1'b0, "stays out while clk_tx is in reset");
    tx_ready = 1'b1;
    wait (in_service === 1'b1);

    // Fault check: the test expects service within 10 us, which is wrong
    if ($test$plusargs("fault")) begin
      toggling = 1'b0;
      wait (in_service === 1'b0);
      start    = $realtime;
      toggling = 1'b1;
      #(10_000_000);
      expect_level(1'b1, "fault case: in service after 10 us");
    end

    repeat (2) @(posedge clk_core);
    check(losses == 3 && recoveries == 4, $sformatf("%0d losses, %0d recoveries", losses, recoveries));
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "link_monitor_tb failed");
    $finish;
  end

endmodule
