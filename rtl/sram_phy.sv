// Pin registers and I/O cells of one ZBT SRAM bank.
module sram_phy #(
  parameter int DATA_TAPS   = 106,   // input delay of DQ[31:0], DELAYF taps
  parameter int PARITY_TAPS = 106    // input delay of DQ[35:32]
) (
  input  logic        clk_sram,
  input  logic        rst_pins,      // sets the pin registers without a clock

  // CONTROLLER SIDE, clk_sram
  input  logic        access,        // select the SRAM in the next cycle
  input  logic        write,
  input  logic [20:0] addr,
  input  logic [35:0] wdata,         // pin order, two cycles after its command
  input  logic [35:0] wdrive,        // one enable per pin, pin order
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

  // ADDRESS AND CONTROL
  // Select and write enable are set at once by the reset, without a clock
  // edge, so the SRAM is never selected while this bank is in reset.
  (* syn_useioff *) logic        ce_n_q;
  (* syn_useioff *) logic        we_n_q;
  (* syn_useioff *) logic [20:0] addr_q;

  (* keep *)
  always_ff @(posedge clk_sram or posedge rst_pins) begin
    if (rst_pins) begin
      ce_n_q <= 1'b1;
      we_n_q <= 1'b1;
    end else begin
      ce_n_q <= !access;
      we_n_q <= !(access && write);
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

    (* keep *)
    always_ff @(posedge clk_sram or posedge rst_pins) begin
      if (rst_pins) begin
        hold_n <= 1'b1;
        drive  <= 1'b0;
      end else begin
        hold_n <= !wdrive[i];
        drive  <= wdata[i];
      end
    end

    // The capture register shares its I/O cell's reset with the drive
    // registers, because the cell has one reset input.
    (* keep *)
    always_ff @(negedge clk_sram or posedge rst_pins) begin
      if (rst_pins)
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

endmodule
