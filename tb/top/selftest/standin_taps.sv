// The stand-in has no internal resets, so its taps hold them low and check nothing.
module design_taps;

  logic rst_reg, rst_sram, rst_tx;

  assign rst_reg  = 1'b0;
  assign rst_sram = 1'b0;
  assign rst_tx   = 1'b0;

  task automatic hold_register_reset(bit on);
    if (on) $fatal(1, "tb: the stand-in has no clk_reg reset");
  endtask

endmodule
