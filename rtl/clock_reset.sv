// PLLs, egress edge clock and the reset tree of every clock domain.
module clock_reset #(
  parameter int CORE_UNITS = 14          // registered copies of the clk_core reset
) (
  input  logic       ref_clk,        // 25 MHz
  input  logic       reset_n,        // board reset, asynchronous
  input  logic       clk_rx,         // from the ingress receiver
  input  logic       rx_hold,        // clk_core, ingress clock monitor
  input  logic [3:0] soft_reset,     // clk_reg, CONTROL bits: rx, core, sram, tx
  input  logic       register_reset, // clk_reg, CONTROL bit 4

  output logic       clk_core,
  output logic       clk_sram,
  output logic       clk_reg,
  output logic       clk_tx,
  output logic       eclk_tx,

  output logic       rst_rx,
  output logic       rst_rx_credit,  // clk_rx reset for the credit port alone
  output logic       rst_rx_fifo,    // clk_rx reset for the parser and the crossing FIFOs
  output logic [CORE_UNITS-1:0] rst_core,  // one registered copy per unit
  output logic       rst_sram,       // SRAM T controller
  output logic       rst_sram_b,     // SRAM B controller
  output logic       sram_pin_reset, // asynchronous, SRAM pin registers
  output logic [1:0] rst_tx,         // one registered copy per link
  output logic       rst_reg,
  output logic       rst_reg_board,  // clk_reg, reset_n and the PLL locks alone
  output logic [2:0] pll_lock        // core, sram, egress; asynchronous levels
);

  logic core_lock, sram_lock, egress_lock;

  // Unused primitive outputs are left open on purpose.
  /* verilator lint_off PINCONNECTEMPTY */

  // CORE PLL
  // 25 MHz / 5 x 18 x 5 gives a 450 MHz VCO and 90 MHz on CLKOP.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (18),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (2),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) core_pll (
    .CLKI(ref_clk), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // SRAM PLL
  // 25 MHz / 3 x 16 x 5 gives a 666.67 MHz VCO and 133.33 MHz on CLKOP. A
  // divider of 3 would put the VCO at 400 MHz, the bottom of its range,
  // which a slow reference leaves. The SRAM controllers capture read data on
  // the falling edge of clk_sram behind their input delays, so no
  // phase-shifted output is used.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333333",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (3),
    .CLKFB_DIV    (16),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) sram_pll (
    .CLKI(ref_clk), .CLKFB(clk_sram), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sram), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(sram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // EGRESS PLL
  // 25 MHz x 12 x 2 gives a 600 MHz VCO, 300 MHz on CLKOP for the edge clock
  // and 50 MHz on CLKOS for clk_reg.
  logic egress_fast;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "300", FREQUENCY_PIN_CLKOS = "50",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (12),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (12),
    .CLKOS_CPHASE (1),
    .CLKOS_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) egress_pll (
    .CLKI(ref_clk), .CLKFB(egress_fast), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(egress_fast), .CLKOS(clk_reg), .CLKOS2(), .CLKOS3(),
    .LOCK(egress_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign pll_lock = {egress_lock, sram_lock, core_lock};

  // EGRESS EDGE CLOCK
  // Link 0 spans banks 2 and 3, so the 300 MHz clock goes through the bridge
  // to the edge clocks of both banks, and one CLKDIVF gives clk_tx.
  logic bridged, edge_stop, divider_reset;

  // CLK1 is left open, because nextpnr cannot route a constant to it.
  /* verilator lint_off PINMISSING */
  ECLKBRIDGECS egress_bridge (.CLK0(egress_fast), .SEL(1'b0), .ECSOUT(bridged));
  /* verilator lint_on PINMISSING */
  ECLKSYNCB    egress_sync   (.ECLKI(bridged), .STOP(edge_stop), .ECLKO(eclk_tx));
  CLKDIVF #(.DIV("2.0")) egress_divider (.CLKI(eclk_tx), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_tx));

  // EDGE CLOCK START
  // After the egress PLL locks, the divider leaves reset while the edge clock
  // is stopped, and the edge clock starts afterwards, so clk_tx and every
  // gearbox on eclk_tx start in the same phase. This runs on the reference
  // clock because the clocks it controls are not running yet. STOP and the
  // divider reset come straight from flip-flops, because a decode of the
  // count can pulse while several of its bits change on one edge.
  logic       egress_lock_ref;
  logic [4:0] start_count;
  logic       tx_clocks_ready;

  /* verilator lint_off PROCASSINIT */
  logic divider_hold = 1'b1;   // power-up values as the configuration leaves them
  logic edge_hold    = 1'b1;
  /* verilator lint_on PROCASSINIT */

  cdc_sync egress_lock_sync (.clk(ref_clk), .d(egress_lock), .q(egress_lock_ref));

  always_ff @(posedge ref_clk) begin
    if (!egress_lock_ref) begin
      start_count  <= '0;
      divider_hold <= 1'b1;
      edge_hold    <= 1'b1;
    end else begin
      if (!start_count[4])
        start_count <= start_count + 5'd1;
      if (start_count == 5'd3)
        divider_hold <= 1'b0;
      if (start_count == 5'd7)
        edge_hold <= 1'b0;
    end
  end

  assign divider_reset   = divider_hold;
  assign edge_stop       = edge_hold;
  assign tx_clocks_ready = start_count[4];

  // REGISTER RESET
  // The clk_reg request is cleared by the reset it causes, so its rising
  // edge starts a hold of REGISTER_HOLD ref_clk cycles here. The hold is a
  // register, so the asynchronous request of rst_reg does not glitch.
  localparam int REGISTER_HOLD = 128;    // 5.12 us

  logic                             register_request_ref, register_request_before, register_hold;
  logic [$clog2(REGISTER_HOLD)-1:0] register_count;

  cdc_sync register_request_sync (.clk(ref_clk), .d(register_reset), .q(register_request_ref));

  always_ff @(posedge ref_clk) begin
    register_request_before <= register_request_ref;
    if (!egress_lock_ref) begin
      register_count <= '0;
      register_hold  <= 1'b0;
    end else if (register_request_ref && !register_request_before) begin
      register_count <= '1;
      register_hold  <= 1'b1;
    end else begin
      if (register_count != '0)
        register_count <= register_count - 1'b1;
      register_hold <= register_count != '0;
    end
  end

  // RESET REQUESTS
  // The board reset or any PLL out of lock resets every domain. clk_sram and
  // clk_core reset each other and every data-path domain, the ingress clock
  // monitor holds clk_rx, and clk_reg follows the board reset, the locks and
  // its own stretched request.
  logic any_unlocked, reg_request, core_request, rx_request, tx_request;

  assign any_unlocked = !(core_lock && sram_lock && egress_lock);
  assign reg_request  = !reset_n || any_unlocked || register_hold;
  assign core_request = !reset_n || any_unlocked || soft_reset[1] || soft_reset[2];
  assign rx_request   = core_request || soft_reset[0] || rx_hold;
  assign tx_request   = core_request || soft_reset[3] || !tx_clocks_ready;

  // SYNCHRONIZERS
  // clk_sram has a synchronizer per SRAM controller, so that each sits next
  // to its own controller; SRAM B's pins lie on three edges. The SRAM pin
  // registers take the request itself, which sets them at once and is not
  // timed against clk_sram. Their controller leaves reset three cycles after
  // the request falls, so the pin registers already hold their reset values
  // when the request releases them.
  assign sram_pin_reset = core_request;

  logic       core_synced;
  logic [1:0] tx_synced;

  reset_sync reg_reset  (.clk(clk_reg),  .arst(reg_request),              .rst(rst_reg));
  reset_sync core_reset (.clk(clk_core), .arst(core_request),             .rst(core_synced));
  reset_sync sram_reset (.clk(clk_sram), .arst(core_request),             .rst(rst_sram));
  reset_sync sram_b_reset (.clk(clk_sram), .arst(core_request),           .rst(rst_sram_b));
  // Each link transmitter has its own clk_tx synchronizer among its
  // registers. Shared, it cost 5.2 ns of routing to the far link.
  reset_sync tx_reset_0 (.clk(clk_tx),   .arst(tx_request),               .rst(tx_synced[0]));
  reset_sync tx_reset_1 (.clk(clk_tx),   .arst(tx_request),               .rst(tx_synced[1]));
  reset_sync rx_reset   (.clk(clk_rx),   .arst(rx_request),               .rst(rst_rx));

  // The FLOW_CMD read tag is cleared by the board reset and the PLL locks
  // but not by CONTROL bit 4, so it has a clk_reg synchronizer of its own.
  reset_sync reg_board_reset (.clk(clk_reg), .arst(!reset_n || any_unlocked), .rst(rst_reg_board));

  // REGISTERED COPIES
  // Every clk_core unit takes its reset from a register of its own, which
  // the placer puts among the unit's registers, and so does each link's
  // clk_tx logic. The synchronizer then drives a few copies across the die
  // in a whole cycle, and no reset net runs across the die into logic. A
  // copy is set by the request at once, as its synchronizer is, and follows
  // the synchronizer one edge later, so every unit of a domain leaves reset
  // on the fourth edge after the request falls. keep stops synthesis from
  // merging the copies.
  // The SRAM controllers' crossing FIFOs and the link serializers also take
  // their copy as an asynchronous set or reset, so a copy is used both ways
  // on purpose.
  for (genvar u = 0; u < CORE_UNITS; u++) begin : core_copy
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    logic copy = 1'b1;
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk_core or posedge core_request)
      if (core_request)
        copy <= 1'b1;
      else
        copy <= core_synced;

    assign rst_core[u] = copy;
  end

  for (genvar k = 0; k < 2; k++) begin : tx_copy
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    logic copy = 1'b1;
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk_tx or posedge tx_request)
      if (tx_request)
        copy <= 1'b1;
      else
        copy <= tx_synced[k];

    assign rst_tx[k] = copy;
  end

  // The credit port sits by the ingress core, across the die from the
  // receiver, so it takes the clk_rx reset from a synchronizer of its own.
  // Shared, the synchronizer was placed by the credit port and rst_rx took
  // 4.1 ns of routing into the receiver.
  reset_sync rx_credit_reset (.clk(clk_rx), .arst(rx_request), .rst(rst_rx_credit));

  // The receiver's parser and crossing FIFOs sit away from its pins, and a
  // shared rst_rx took 5.8 to 6.6 ns of routing into the descriptor FIFO,
  // so they have a synchronizer of their own. It asserts without a clock,
  // as the FIFOs need at a loss of rx_clk.
  reset_sync rx_fifo_reset (.clk(clk_rx), .arst(rx_request), .rst(rst_rx_fifo));

endmodule
