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

  // Descriptors taken by clk_core since the start, for a reset that waits
  // for every cell sent to reach clk_core
  longint unsigned descriptors_taken = 0;

  always @(posedge clk_core)
    if (descriptor_take && !rst_core) descriptors_taken++;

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

  // FLOW_CMD TAKEN BY CLK_CORE
  // The cell path takes a descriptor and a command never in one cycle, so
  // the count of descriptors stands still at a take.
  longint unsigned descriptors_at_command = 0;
  always @(posedge clk_core)
    if (!rst_core && command_take) begin
      descriptors_at_command = descriptors_taken;
      tb_pkg::command_taken(tb_top.dut.flow_cmd_flow, tb_top.dut.flow_cmd_op);
    end

  // LATENCY SAMPLES
  // With +latency_samples each link's samples, taken in order where the
  // scheduler hands them to the register block, are paired with the windows
  // that the engine model saw start on that link, and every pair is held to
  // the interface's bound: L - R x 11.111 ns from 60 to 190 ns, or L of at
  // least 65,535 cycles plus 60 ns where R reads 0xFFFF.
  // +plant_latency_offset=NS moves the bound by NS, so that the check is
  // seen to fail. Pairing in order holds only where no link loses windows.
  localparam real CORE_PERIOD = 1000.0 / 90.0;
  localparam real OFFSET_LOW  = 60.0;
  localparam real OFFSET_HIGH = 190.0;

  bit          samples_on = 0;
  real         offset_plant = 0.0;
  int unsigned samples [2][$];
  real         offset_min = 1.0e9, offset_max = -1.0e9;
  int unsigned pairs = 0, saturated_pairs = 0, unpaired_windows = 0;

  initial begin
    samples_on = $test$plusargs("latency_samples");
    void'($value$plusargs("plant_latency_offset=%f", offset_plant));
  end

  function automatic void pair_sample(int link);
    int unsigned value = samples[link].pop_front();
    real         latency = tb_pkg::link_latencies[link].pop_front();
    real         offset = latency - real'(value) * CORE_PERIOD;
    pairs++;
    if (latency < 0.0) begin
      unpaired_windows++;
      return;
    end
    if (value == 16'hFFFF) begin
      saturated_pairs++;
      if (latency < 65535.0 * CORE_PERIOD + OFFSET_LOW + offset_plant)
        tb_pkg::fail($sformatf("latency sample of link %0d reads 0xFFFF, the window took %0.0f ns at the pins",
                               link, latency));
      return;
    end
    if (offset < offset_min) offset_min = offset;
    if (offset > offset_max) offset_max = offset;
    if (offset < OFFSET_LOW + offset_plant || offset > OFFSET_HIGH + offset_plant)
      tb_pkg::fail($sformatf("latency sample of link %0d: %0d cycles for %0.0f ns at the pins, L - R x 11.111 ns = %0.1f ns, outside %0.0f to %0.0f",
                             link, value, latency, offset, OFFSET_LOW + offset_plant, OFFSET_HIGH + offset_plant));
  endfunction

  always @(posedge clk_core) begin
    if (samples_on && !rst_core) begin
      for (int k = 0; k < 2; k++)
        if (tb_top.dut.latency_valid[k]) samples[k].push_back(tb_top.dut.latency[k]);
    end
    for (int k = 0; k < 2; k++)
      while (samples_on && samples[k].size() != 0 && tb_pkg::link_latencies[k].size() != 0)
        pair_sample(k);
  end

  // CELL PATH WAITS
  // Cycles in which a descriptor waits for the ingress core, a lane queue
  // is full at the ingress core's output, and a lane's job queue is full.
  longint unsigned cell_wait_cycles = 0;
  longint unsigned lane_full_cycles [4] = '{0, 0, 0, 0};
  longint unsigned job_full_cycles [4] = '{0, 0, 0, 0};
  bit              lane_full_now = 0;

  always @(posedge clk_core) begin
    if (!rst_core) begin
      if (tb_top.dut.desc_valid && !tb_top.dut.desc_ready) cell_wait_cycles++;
      lane_full_now = 0;
      for (int l = 0; l < 4; l++) begin
        if (tb_top.dut.entry_valid[l] && !tb_top.dut.entry_ready[l]) begin
          lane_full_cycles[l]++;
          lane_full_now = 1;
        end
        if (!tb_top.dut.ingress.job_ready[l]) job_full_cycles[l]++;
      end
    end
  end

  // LANE ENTRIES ACROSS THE DIE
  // Every queue entry that the ingress core hands over must reach its lane
  // unchanged and in order through the two skid buffers.
  int unsigned entries_handed [4] = '{0, 0, 0, 0};
  int unsigned entries_in_flight [4] = '{0, 0, 0, 0};

  for (genvar l = 0; l < 4; l++) begin : entry_check
    normalizer_pkg::lane_entry_t flight [$];

    always @(posedge clk_core) begin
      if (rst_core)
        flight.delete();
      else begin
        if (tb_top.dut.entry_valid[l] && tb_top.dut.entry_ready[l]) begin
          flight.push_back(tb_top.dut.entry[l]);
          entries_handed[l]++;
        end
        if (tb_top.dut.lanes[l].entry_far_valid && tb_top.dut.lanes[l].entry_far_ready) begin
          if (flight.size() == 0)
            tb_pkg::fail($sformatf("lane %0d: queue entry of flow %0d reached the lane, none was handed over", l,
                                   tb_top.dut.lanes[l].entry_far.flow));
          else if (flight[0] !== tb_top.dut.lanes[l].entry_far)
            tb_pkg::fail($sformatf("lane %0d: queue entry of kind %0d flow %0d reached the lane, kind %0d flow %0d was handed over",
                                   l, tb_top.dut.lanes[l].entry_far.kind, tb_top.dut.lanes[l].entry_far.flow,
                                   flight[0].kind, flight[0].flow));
          if (flight.size() != 0) void'(flight.pop_front());
        end
      end
      entries_in_flight[l] = flight.size();
    end
  end

  // End-of-run report of the groups above. +expect_lane_full fails a run
  // in which no lane's queue or job queue was ever full.
  function automatic void report();
    longint unsigned full = 0;
    $display("tb: cell path waited %0d clk_core cycles; lane queues full %0d, %0d, %0d, %0d cycles; job queues full %0d, %0d, %0d, %0d cycles",
             cell_wait_cycles, lane_full_cycles[0], lane_full_cycles[1], lane_full_cycles[2], lane_full_cycles[3],
             job_full_cycles[0], job_full_cycles[1], job_full_cycles[2], job_full_cycles[3]);
    $display("tb: lane queue entries handed over %0d, %0d, %0d, %0d; still on their way at the end %0d, %0d, %0d, %0d",
             entries_handed[0], entries_handed[1], entries_handed[2], entries_handed[3], entries_in_flight[0],
             entries_in_flight[1], entries_in_flight[2], entries_in_flight[3]);
    for (int l = 0; l < 4; l++) full += lane_full_cycles[l] + job_full_cycles[l];
    if ($test$plusargs("expect_lane_full") && full == 0)
      tb_pkg::fail("no lane queue or job queue was ever full");
    if (!samples_on) return;
    if (offset_max < offset_min)
      $display("tb: latency samples: %0d windows paired, %0d at 0xFFFF, no offset measured", pairs, saturated_pairs);
    else
      $display("tb: latency samples: %0d windows paired, L - R x 11.111 ns from %0.1f to %0.1f ns, %0d at 0xFFFF, %0d without a closing cell",
               pairs, offset_min, offset_max, saturated_pairs, unpaired_windows);
    for (int k = 0; k < 2; k++)
      if (samples[k].size() != 0 || tb_pkg::link_latencies[k].size() != 0)
        tb_pkg::fail($sformatf("latency samples of link %0d: %0d samples and %0d windows left unpaired", k,
                               samples[k].size(), tb_pkg::link_latencies[k].size()));
    if (pairs == 0) tb_pkg::fail("latency samples: no window paired with a sample");
  endfunction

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
