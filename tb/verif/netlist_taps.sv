// Design signals of the flat netlist seen by the top-level testbench, in place of the RTL taps.
module design_taps;

  // RESETS
  // Synthesis keeps the reset nets of the top level under their RTL names. A
  // name that is gone fails the elaboration.
  logic rst_reg, rst_sram, rst_tx;

  assign rst_reg  = tb_top.dut.netlist.rst_reg;
  assign rst_sram = tb_top.dut.netlist.rst_sram;
  assign rst_tx   = |tb_top.dut.netlist.rst_tx;

  realtime reg_reset_began = 0, reg_reset_ended = 0;

  always @(posedge rst_reg) reg_reset_began = $realtime;
  always @(negedge rst_reg) reg_reset_ended = $realtime;

  // PORTS IN RESET
  // Only the checks made at the pins are kept. The handshakes inside the
  // design that the other checks of the RTL build watch are merged into
  // logic cells here.
  wire clk_sram   = tb_top.dut.netlist.clk_sram;
  wire rst_core   = tb_top.dut.netlist.rst_core;
  wire rst_sram_b = tb_top.dut.netlist.rst_sram_b;

  wire sramt_quiet = tb_top.sramt_ce_n && !tb_top.sramt_drive;
  wire sramb_quiet = tb_top.sramb_ce_n && !tb_top.sramb_drive;

  logic [2:0] launched = '0;             // crd_cell, crd_win, rx_ready
  logic       core_held = 0, core_seen = 0;

  always @(negedge tb_top.crd_clk) begin
    #1.0;
    core_held = rst_core && core_seen;
    core_seen = rst_core;
    launched  = {tb_top.crd_cell, tb_top.crd_win, tb_top.rx_ready};
  end

  always @(posedge tb_top.crd_clk)
    assert (!(launched[2:1] != 0 && (!launched[0] || core_held)))
      else tb_pkg::fail("credit port: pulse while rx_ready is low or clk_core is in reset");

  assert property (@(posedge clk_sram) rst_sram && $past(rst_sram) |-> sramt_quiet)
    else tb_pkg::fail("SRAM T: command or DQ driven while clk_sram is in reset");
  assert property (@(posedge clk_sram) rst_sram_b && $past(rst_sram_b) |-> sramb_quiet)
    else tb_pkg::fail("SRAM B: command or DQ driven while clk_sram is in reset");

  // SAMPLES AND WAITS
  // The latency samples, the cell path's waits and the descriptor takes are
  // nets of the RTL hierarchy, so a case that asks for their checks fails
  // here. A reset of +reset_busy_ns finds no descriptor taken and fails.
  bit              lane_full_now = 0;
  longint unsigned descriptors_taken = 0;

  function automatic void report();
    if ($test$plusargs("latency_samples") || $test$plusargs("expect_lane_full"))
      tb_pkg::fail("latency samples and lane queue waits cannot be seen on the netlist");
  endfunction

  // PLANTED TRANSFERS
  // Only the transfers forced at the pins of the image can be planted here.
  // The others force nets of the RTL hierarchy, so a case that asks for one
  // stops at once.
  initial begin
    string plant;
    if ($value$plusargs("plant_reset=%s", plant)) begin
      case (plant)
        "credit": begin
          @(negedge tb_top.crd_clk iff !tb_top.rx_ready);
          force tb_top.dut.crd_cell = 1'b1;
          @(negedge tb_top.crd_clk);
          release tb_top.dut.crd_cell;
        end
        "sram": begin
          @(posedge clk_sram iff rst_sram);
          force tb_top.dut.sramt_ce_n = 1'b0;
          @(posedge clk_sram);
          #1.0 release tb_top.dut.sramt_ce_n;
        end
        "sram_b": begin
          @(posedge clk_sram iff rst_sram_b);
          force tb_top.dut.sramb_ce_n = 1'b0;
          @(posedge clk_sram);
          #1.0 release tb_top.dut.sramb_ce_n;
        end
        default: $fatal(1, "tb: no planted transfer at the %s port on the netlist", plant);
      endcase
      #2000.0;
      $display("tb: transfer planted at the %s port in reset", plant);
      $fatal(1, "tb: planted transfer, %0d checks failed", tb_pkg::errors);
    end
  end

endmodule
