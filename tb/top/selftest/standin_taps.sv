// The stand-in has no internal resets, so its taps hold them low and check nothing.
module design_taps;

  logic rst_reg, rst_sram, rst_tx;

  assign rst_reg  = 1'b0;
  assign rst_sram = 1'b0;
  assign rst_tx   = 1'b0;

  realtime reg_reset_began = 0, reg_reset_ended = 0;

  bit              lane_full_now = 0;
  longint unsigned descriptors_taken = 0;   // no descriptors, so +reset_busy_ns fails
  longint unsigned descriptors_at_command = 0;

  function automatic void report();
    if ($test$plusargs("latency_samples") || $test$plusargs("expect_lane_full"))
      tb_pkg::fail("the stand-in has no latency samples or lane queues");
  endfunction

endmodule
