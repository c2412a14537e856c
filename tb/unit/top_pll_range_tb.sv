// Testbench of the three PLLs locking on ref_clk at either end of its tolerance.
module top_pll_range_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       ref_clk = 0, reset_n = 0, clk_rx = 0;
  logic [3:0] soft_reset = 0;
  logic       register_reset = 0;
  logic       clk_core, clk_sram, clk_reg, clk_tx, eclk_tx;
  logic [2:0] pll_lock;
  logic       rst_rx, rst_rx_credit, rst_rx_fifo, rst_sram, rst_sram_b, sram_pin_reset, rst_reg, rst_reg_board;
  logic [13:0] rst_core;
  logic [1:0] rst_tx;
  logic       rx_hold = 0;

  clock_reset dut (.*);

  // REFERENCE
  // +ref_period=NS sets the reference period (40.004 is 100 ppm slow).
  // +fault runs it at 20 MHz, which takes the core PLL's VCO below the
  // range, so that the model's report and the checks below are seen to fail.
  real ref_period = 40.0;

  initial begin
    void'($value$plusargs("ref_period=%f", ref_period));
    if ($test$plusargs("fault")) ref_period = 50.0;
    forever #(ref_period / 2.0) ref_clk = !ref_clk;
  end

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s at %t", name, $realtime);
    end
  endtask

  // VCO OF EACH PLL
  // The VCO runs at the reference times CLKFB_DIV and the divider of the
  // output fed back, over CLKI_DIV. The device's range is 400 to 800 MHz.
  function automatic real vco_mhz(input int input_divider, input int feedback_divider, input string path,
                                  input int op, input int os, input int os2, input int os3);
    int output_divider;
    case (path)
      "CLKOS", "INT_OS":   output_divider = os;
      "CLKOS2", "INT_OS2": output_divider = os2;
      "CLKOS3", "INT_OS3": output_divider = os3;
      default:             output_divider = op;
    endcase
    return 1000.0 / ref_period * feedback_divider * output_divider / input_divider;
  endfunction

`define PLL_VCO(pll) vco_mhz(pll.CLKI_DIV, pll.CLKFB_DIV, pll.FEEDBK_PATH, pll.CLKOP_DIV, pll.CLKOS_DIV, \
                             pll.CLKOS2_DIV, pll.CLKOS3_DIV)

  task automatic check_vco(input string name, input real vco);
    $display("%s PLL: VCO %0.3f MHz at a %0.3f ns reference", name, vco, ref_period);
    check(vco >= 400.0 && vco <= 800.0, $sformatf("%s PLL VCO at %0.3f MHz within 400 to 800 MHz", name, vco));
  endtask

  initial begin
    #100;
    reset_n = 1;
    check_vco("core", `PLL_VCO(dut.core_pll));
    check_vco("SRAM", `PLL_VCO(dut.sram_pll));
    check_vco("egress", `PLL_VCO(dut.egress_pll));

    // The model checks its own VCO when it locks and reports a range error
    // on its own, which the make rule looks for in the log.
    fork
      wait (pll_lock == 3'b111);
      #20000;
    join_any
    check(pll_lock == 3'b111, $sformatf("all three PLLs locked within 20 us (%03b)", pll_lock));
    #1000;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
