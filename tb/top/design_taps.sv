// Design signals seen by the top-level testbench: resets, port checks in reset, planted transfers.
module design_taps;

  // RESETS
  logic rst_reg, rst_sram, rst_tx;

  assign rst_reg  = tb_top.dut.rst_reg;
  assign rst_sram = tb_top.dut.rst_sram;
  assign rst_tx   = |tb_top.dut.rst_tx;

  realtime reg_reset_began = 0, reg_reset_ended = 0;

  always @(posedge rst_reg) reg_reset_began = $realtime;
  always @(negedge rst_reg) reg_reset_ended = $realtime;

  // PORTS IN RESET
  // No port may take a transfer while the logic behind it is in reset. The
  // resets and handshakes are inside the design, so the checks reach them by
  // hierarchical reference. A reset is asserted at once but taken by the
  // registers on the next edge, so a check applies from the second edge that
  // sees it.
  wire clk_rx   = tb_top.dut.clk_rx;
  wire clk_core = tb_top.dut.clk_core;
  wire clk_sram = tb_top.dut.clk_sram;
  wire clk_reg  = tb_top.dut.clk_reg;
  wire clk_tx   = tb_top.dut.clk_tx;
  wire rst_rx   = tb_top.dut.rst_rx;
  wire rst_core = tb_top.dut.rst_core;
  wire rst_sram_b = tb_top.dut.rst_sram_b;

  wire pool_write      = tb_top.dut.pool_wr_en;
  wire descriptor_take = tb_top.dut.desc_valid && tb_top.dut.desc_ready;
  wire qspi_drive      = tb_top.dut.qspi_io_enable;
  wire register_write  = tb_top.dut.registers.write_valid;
  wire command_take    = tb_top.dut.flow_cmd_valid && tb_top.dut.flow_cmd_ready;
  wire sram_take       = tb_top.dut.t_cmd_valid && tb_top.dut.t_cmd_ready || tb_top.dut.b_cmd_valid && tb_top.dut.b_cmd_ready;
  wire sramt_quiet     = tb_top.sramt_ce_n && !tb_top.sramt_drive;
  wire sramb_quiet     = tb_top.sramb_ce_n && !tb_top.sramb_drive;
  wire window_word     = tb_top.dut.links[0].transmitter.tx_frame && tb_top.dut.links[0].transmitter.tx_word != '1
                      || tb_top.dut.links[1].transmitter.tx_frame && tb_top.dut.links[1].transmitter.tx_word != '1;
  wire in_service      = tb_top.dut.links[0].monitor.in_service || tb_top.dut.links[1].monitor.in_service;

  assert property (@(posedge clk_rx) rst_rx && $past(rst_rx) |-> !pool_write)
    else tb_pkg::fail("ingress: pool word written while clk_rx is in reset");
  assert property (@(posedge clk_core) rst_core && $past(rst_core) |-> !descriptor_take)
    else tb_pkg::fail("ingress: cell descriptor taken while clk_core is in reset");

  // The credit lines are taken as launched at the falling edge of crd_clk,
  // because at a reset they may also change at the rising edge (see the
  // edge check of tb_top), where a sampled value would race.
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

  assert property (@(posedge clk_reg) rst_reg && $past(rst_reg) |-> !qspi_drive)
    else tb_pkg::fail("QSPI: qspi_io driven while clk_reg is in reset");
  assert property (@(posedge clk_reg) rst_reg && $past(rst_reg) |-> !register_write)
    else tb_pkg::fail("QSPI: register write taken while clk_reg is in reset");
  assert property (@(posedge clk_core) rst_core && $past(rst_core) |-> !command_take)
    else tb_pkg::fail("FLOW_CMD: command taken while clk_core is in reset");
  assert property (@(posedge clk_core) rst_core && $past(rst_core) |-> !sram_take)
    else tb_pkg::fail("SRAM controller: command taken while clk_core is in reset");
  assert property (@(posedge clk_sram) rst_sram && $past(rst_sram) |-> sramt_quiet)
    else tb_pkg::fail("SRAM T: command or DQ driven while clk_sram is in reset");
  assert property (@(posedge clk_sram) rst_sram_b && $past(rst_sram_b) |-> sramb_quiet)
    else tb_pkg::fail("SRAM B: command or DQ driven while clk_sram is in reset");
  assert property (@(posedge clk_tx) rst_tx && $past(rst_tx) |-> !window_word)
    else tb_pkg::fail("egress: window word sent while clk_tx is in reset");
  assert property (@(posedge clk_core) rst_core && $past(rst_core) |-> !in_service)
    else tb_pkg::fail("engine status: link in service while clk_core is in reset");

  // PLANTED TRANSFERS
  // +plant_reset=PORT forces one transfer at a port during the start-up reset,
  // so that each check above is seen to fail once. The run stops soon after.
  initial begin
    string plant;
    if ($value$plusargs("plant_reset=%s", plant)) begin
      case (plant)
        "ingress": begin
          @(posedge clk_rx iff rst_rx);
          force tb_top.dut.pool_wr_en = 1'b1;
          @(posedge clk_rx);
          #1.0 release tb_top.dut.pool_wr_en;
        end
        "descriptor": begin
          @(posedge clk_core iff rst_core);
          force tb_top.dut.desc_valid = 1'b1;
          force tb_top.dut.desc_ready = 1'b1;
          @(posedge clk_core);
          #1.0 release tb_top.dut.desc_valid;
          release tb_top.dut.desc_ready;
        end
        "credit": begin
          @(negedge tb_top.crd_clk iff !tb_top.rx_ready);
          force tb_top.dut.crd_cell = 1'b1;
          @(negedge tb_top.crd_clk);
          release tb_top.dut.crd_cell;
        end
        "qspi": begin
          @(posedge clk_reg iff rst_reg);
          force tb_top.dut.qspi_io_enable = 1'b1;
          @(posedge clk_reg);
          #1.0 release tb_top.dut.qspi_io_enable;
        end
        "register": begin
          @(posedge clk_reg iff rst_reg);
          force tb_top.dut.registers.write_valid = 1'b1;
          @(posedge clk_reg);
          #1.0 release tb_top.dut.registers.write_valid;
        end
        "flow_cmd": begin
          @(posedge clk_core iff rst_core);
          force tb_top.dut.flow_cmd_valid = 1'b1;
          force tb_top.dut.flow_cmd_ready = 1'b1;
          @(posedge clk_core);
          #1.0 release tb_top.dut.flow_cmd_valid;
          release tb_top.dut.flow_cmd_ready;
        end
        "sram_command": begin
          @(posedge clk_core iff rst_core);
          force tb_top.dut.t_cmd_valid = 1'b1;
          force tb_top.dut.t_cmd_ready = 1'b1;
          @(posedge clk_core);
          #1.0 release tb_top.dut.t_cmd_valid;
          release tb_top.dut.t_cmd_ready;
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
        "link": begin
          @(posedge clk_tx iff rst_tx);
          force tb_top.dut.links[1].transmitter.tx_frame = 1'b1;
          force tb_top.dut.links[1].transmitter.tx_word = 32'h1234_5678;
          @(posedge clk_tx);
          #1.0 release tb_top.dut.links[1].transmitter.tx_frame;
          release tb_top.dut.links[1].transmitter.tx_word;
        end
        "status": begin
          @(posedge clk_core iff rst_core);
          force tb_top.dut.links[0].monitor.in_service = 1'b1;
          @(posedge clk_core);
          #1.0 release tb_top.dut.links[0].monitor.in_service;
        end
        default: $fatal(1, "tb: no planted transfer named %s", plant);
      endcase
      #2000.0;
      $display("tb: transfer planted at the %s port in reset", plant);
      $fatal(1, "tb: planted transfer, %0d checks failed", tb_pkg::errors);
    end
  end

endmodule
