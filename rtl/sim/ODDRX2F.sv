// Behavioural model of the ECP5 ODDRX2F 4:1 output gearbox.
/* verilator lint_off UNUSEDPARAM */
module ODDRX2F #(
  parameter string GSR = "ENABLED"     // global set and reset are not modelled
) (
  input  wire  SCLK,
  input  wire  ECLK,
  input  wire  RST,
  input  wire  D3,
  input  wire  D2,
  input  wire  D1,
  input  wire  D0,
  output logic Q
);
/* verilator lint_on UNUSEDPARAM */

  // The word is taken on the SCLK edge and moved to the serializer at the
  // next falling ECLK edge, while SCLK is still high, so the two clocks of one
  // time step never race. D0 leaves first, one ECLK period after its SCLK
  // edge, and each bit lasts half an ECLK period.
  logic [3:0] held, word;
  logic [1:0] index;

  // Registers start at zero, as after the device's global reset.
  initial begin
    held  = '0;
    word  = '0;
    index = '0;
    Q     = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      held <= '0;
    else
      held <= {D3, D2, D1, D0};
  end

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      word  <= '0;
      index <= '0;
      Q     <= 1'b0;
    end else if (!ECLK && SCLK) begin
      Q     <= word[3];
      word  <= held;
      index <= '0;
    end else begin
      Q     <= word[index];
      index <= index + 2'd1;
    end
  end

endmodule
