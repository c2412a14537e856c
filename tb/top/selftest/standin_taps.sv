// The stand-in has no internal resets, so its taps hold them low and check nothing.
module design_taps;

  logic rst_reg, rst_sram, rst_tx;

  assign rst_reg  = 1'b0;
  assign rst_sram = 1'b0;
  assign rst_tx   = 1'b0;

  realtime reg_reset_began = 0, reg_reset_ended = 0;

endmodule
