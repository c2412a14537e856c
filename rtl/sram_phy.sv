// Pin registers and I/O cells of one ZBT SRAM bank.
module sram_phy #(
  parameter int DATA_TAPS   = 106,   // input delay of DQ[31:0], DELAYF taps
  parameter int PARITY_TAPS = 106,   // input delay of DQ[35:32]
  // Pin groups, two bits per pin, one group per edge of the die that the
  // bank's pins reach. Each group has its own reset synchronizer. The
  // address registers have no reset.
  parameter logic [71:0] DQ_GROUP      = '0,
  parameter logic [1:0]  CONTROL_GROUP = '0
) (
  input  logic        clk_sram,
  input  logic        rst_pins,      // request, sets the pin registers at once

  // CONTROLLER SIDE, clk_sram
  input  logic        select_n,      // pin levels of the next cycle
  input  logic        write_n,
  input  logic [20:0] addr,
  input  logic [35:0] wdata,         // pin order, two cycles after its command
  input  logic [35:0] hold,          // pin not driven, pin order
  output logic [35:0] rdata,         // pin order, retimed to the rising edge

  // PINS
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv,
  output logic [20:0] sram_addr,
  inout  wire  [35:0] sram_dq
);

  // SRAM CLOCK
  // Forwarded inverted, so the SRAM samples address, control and write data
  // half a cycle after they leave their pin registers.
  ODDRX1F clock_out (
    .SCLK(clk_sram),
    .RST (1'b0),
    .D0  (1'b0),
    .D1  (1'b1),
    .Q   (sram_clk)
  );

  // PIN RESETS
  // The request sets the pin registers at once through each group's
  // synchronizer, and the group leaves reset on clk_sram, so the release is a
  // short timed path from a synchronizer placed by its own pins. The
  // controller behind these registers leaves reset on a synchronizer of the
  // same length and then needs PIN_STAGES + 1 cycles to bring an access here,
  // so no access arrives while a group is still held; the release check below
  // asserts this. The chains take their power-up value from the device's
  // global set, not from an initial value, so that simulation sees the
  // request's first edge.
  logic [3:0] group_reset;
  logic [3:0] group_leaving;          // request gone, group still held

  for (genvar g = 0; g < 4; g++) begin : g_group
    (* async_reg = "true" *) logic [2:0] release_chain;

    (* keep *)
    always_ff @(posedge clk_sram or posedge rst_pins) begin
      if (rst_pins)
        release_chain <= '1;
      else
        release_chain <= {release_chain[1:0], 1'b0};
    end

    assign group_reset[g]   = release_chain[2];
    assign group_leaving[g] = release_chain[2] && !release_chain[0];
  end

  // ADDRESS AND CONTROL
  // Select and write enable are set at once by the reset, without a clock
  // edge, so the SRAM is never selected while this bank is in reset.
  (* syn_useioff *) logic        ce_n_q;
  (* syn_useioff *) logic        we_n_q;
  (* syn_useioff *) logic [20:0] addr_q;
  logic                          control_reset;

  assign control_reset = group_reset[CONTROL_GROUP];

  (* keep *)
  always_ff @(posedge clk_sram or posedge control_reset) begin
    if (control_reset) begin
      ce_n_q <= 1'b1;
      we_n_q <= 1'b1;
    end else begin
      ce_n_q <= select_n;
      we_n_q <= write_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk_sram)
    addr_q <= addr;

  assign sram_ce_n = ce_n_q;
  assign sram_we_n = we_n_q;
  assign sram_addr = addr_q;
  assign sram_adv  = 1'b0;           // every access loads its own address

  // DATA PINS
  // The registers of one I/O cell share its clock and reset, so the read
  // data is captured on the falling edge of clk_sram behind a fixed input
  // delay rather than on a clock of its own phase. One enable register per
  // pin keeps each in its I/O cell.
  logic [35:0] pad_in, delayed, capture;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] delay_end;            // the delays are fixed, so their range flag is not needed
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 36; i++) begin : g_dq
    (* syn_useioff *) logic hold_n;     // high: pin not driven
    (* syn_useioff *) logic drive;
    (* syn_useioff *) logic sample;
    logic                   pin_reset;

    assign pin_reset = group_reset[DQ_GROUP[2*i +: 2]];

    (* keep *)
    always_ff @(posedge clk_sram or posedge pin_reset) begin
      if (pin_reset) begin
        hold_n <= 1'b1;
        drive  <= 1'b0;
      end else begin
        hold_n <= hold[i];
        drive  <= wdata[i];
      end
    end

    // The capture register shares its I/O cell's reset with the drive
    // registers, because the cell has one reset input.
    (* keep *)
    always_ff @(negedge clk_sram or posedge pin_reset) begin
      if (pin_reset)
        sample <= 1'b0;
      else
        sample <= delayed[i];
    end

    BB pad (
      .I(drive),
      .T(hold_n),
      .O(pad_in[i]),
      .B(sram_dq[i])
    );

    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(i < 32 ? DATA_TAPS : PARITY_TAPS)
    ) capture_delay (
      .A        (pad_in[i]),
      .LOADN    (1'b1),
      .MOVE     (1'b0),
      .DIRECTION(1'b0),
      .Z        (delayed[i]),
      .CFLAG    (delay_end[i])
    );

    assign capture[i] = sample;
  end

  // RETIME
  always_ff @(posedge clk_sram)
    rdata <= capture;

`ifndef SYNTHESIS
  // RELEASE CHECK
  // Once the request has fallen and until its group is released, every pin
  // register must be offered its reset value.
  always_ff @(posedge clk_sram) begin
    if (group_leaving[CONTROL_GROUP])
      assert (select_n && write_n) else $error("sram_phy: access offered while the control pins are held");
    for (int i = 0; i < 36; i++)
      if (group_leaving[DQ_GROUP[2*i +: 2]])
        assert (hold[i]) else $error("sram_phy: DQ[%0d] driven while its pin is held", i);
  end
`endif

endmodule
