// Behavioural model of the ECP5 IDDRX1F 2:1 input register.
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter string GSR = "ENABLED"     // global set and reset are not modelled
) (
  input  wire  D,
  input  wire  SCLK,
  input  wire  RST,
  output logic Q0,
  output logic Q1
);
/* verilator lint_on UNUSEDPARAM */

  // Q0 is the bit sampled on a rising edge and Q1 the bit sampled on the
  // falling edge after it, both presented on the next rising edge.
  logic rising, falling;

  // Registers start at zero, as after the device's global reset.
  initial begin
    rising  = 1'b0;
    falling = 1'b0;
    Q0      = 1'b0;
    Q1      = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rising <= 1'b0;
      Q0     <= 1'b0;
      Q1     <= 1'b0;
    end else begin
      rising <= D;
      Q0     <= rising;
      Q1     <= falling;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      falling <= 1'b0;
    else
      falling <= D;
  end

endmodule
