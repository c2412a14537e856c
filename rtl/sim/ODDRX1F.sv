// Behavioural model of the ECP5 ODDRX1F 2:1 output register.
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter string GSR = "ENABLED"     // global set and reset are not modelled
) (
  input  wire  SCLK,
  input  wire  RST,
  input  wire  D0,
  input  wire  D1,
  output logic Q
);
/* verilator lint_on UNUSEDPARAM */

  // D0 is driven for the high half of SCLK and D1 for the low half, both
  // taken on the rising edge.
  logic second;

  // Registers start at zero, as after the device's global reset.
  initial begin
    second = 1'b0;
    Q      = 1'b0;
  end

  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      Q      <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      Q      <= D0;
      second <= D1;
    end else
      Q <= second;
  end

endmodule
