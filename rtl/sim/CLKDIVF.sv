// Behavioural model of the ECP5 CLKDIVF edge clock divider.
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter string GSR = "DISABLED",   // global set and reset are not modelled
  parameter string DIV = "2.0"
) (
  input  wire  CLKI,
  input  wire  RST,
  input  wire  ALIGNWD,
  output logic CDIVX
);
/* verilator lint_on UNUSEDPARAM */

  // Only division by two is modelled. The output rises on a rising input
  // edge, RST holds it low, and every rising edge of ALIGNWD holds it for one
  // extra input period, which moves it one input period later.
  initial
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF %m: DIV %s is not modelled", DIV);

  logic align_seen;

  // The divider starts at zero, as after the device's global reset.
  initial begin
    align_seen = 1'b0;
    CDIVX      = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX      <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen))
        CDIVX <= !CDIVX;
    end
  end

endmodule
