// Testbench of the pulse crossing: counts, merging, and resets of either side.
module top_cdc_pulse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic src_clk = 0, dst_clk = 0, src_rst = 1, dst_rst = 1;
  logic src_pulse = 0, src_busy, dst_pulse;

  cdc_pulse dut (.*);

  realtime src_half = 5.0, dst_half = 5.0;
  always #(src_half) src_clk = !src_clk;
  always #(dst_half) dst_clk = !dst_clk;

  int passed = 0, failed = 0;
  int sent = 0, received = 0, in_reset = 0;
  bit fault_mode;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  always @(posedge dst_clk) begin
    if (dst_pulse)
      received++;
    if (dst_pulse && dst_rst)
      in_reset++;
  end

  // Sends one pulse, or one each cycle for cycles cycles.
  task automatic send(input int cycles);
    @(negedge src_clk) src_pulse = 1;
    repeat (cycles) @(negedge src_clk);
    src_pulse = 0;
    sent++;
  endtask

  task automatic wait_idle();
    @(negedge src_clk);
    while (src_busy)
      @(negedge src_clk);
    repeat (8) @(negedge dst_clk);
  endtask

  initial begin
    fault_mode = $test$plusargs("fault");
    repeat (4) @(negedge src_clk);
    src_rst = 0;
    repeat (4) @(negedge dst_clk);
    dst_rst = 0;

    // SINGLE PULSES AT RANDOM RATIOS
    for (int trial = 0; trial < 40; trial++) begin
      src_half = real'($urandom_range(1500, 12000)) / 1000.0;
      dst_half = real'($urandom_range(1500, 12000)) / 1000.0;
      sent = 0;
      received = 0;
      for (int i = 0; i < 20; i++) begin
        send(1);
        wait_idle();
      end
      if (fault_mode && trial == 7)
        received--;
      check(sent == received, $sformatf("one pulse each, ratio %0.3f (%0d of %0d)",
                                        src_half / dst_half, received, sent));
    end

    // PULSES CLOSER THAN A ROUND TRIP MERGE, BUT NONE IS LOST ENTIRELY
    received = 0;
    send(1);
    @(negedge src_clk);
    send(1);
    @(negedge src_clk);
    send(1);
    wait_idle();
    check(received == 2, $sformatf("three close pulses arrive as two (%0d)", received));

    // A LONG SOURCE PULSE
    received = 0;
    send(50);
    wait_idle();
    check(received >= 1, "a held source pulse arrives");

    // RESETS NEVER MAKE A PULSE
    received = 0;
    for (int trial = 0; trial < 40; trial++) begin
      fork
        send(1);
        begin
          repeat ($urandom_range(0, 6)) @(negedge src_clk);
          if (trial % 2 == 0) begin
            @(negedge src_clk) src_rst = 1;
            repeat (3) @(negedge src_clk);
            src_rst = 0;
          end else begin
            @(negedge dst_clk) dst_rst = 1;
            repeat (3) @(negedge dst_clk);
            dst_rst = 0;
          end
        end
      join
      wait_idle();
    end
    check(received <= 40, $sformatf("resets add no pulses (%0d for 40)", received));
    check(in_reset == 0, "no pulse while the destination is in reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_cdc_pulse_tb failed");
    $finish;
  end

endmodule
