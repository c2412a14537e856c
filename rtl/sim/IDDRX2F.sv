// Behavioural model of the ECP5 IDDRX2F 4:1 input gearbox.
/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
  parameter string GSR = "ENABLED"     // global set and reset are not modelled
) (
  input  wire  D,
  input  wire  SCLK,
  input  wire  ECLK,
  input  wire  RST,
  input  wire  ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);
/* verilator lint_on UNUSEDPARAM */

  // D is sampled on both edges of ECLK. The history is taken at every falling
  // edge, half an ECLK period before the SCLK edge that presents it, so the
  // order in which the two clocks of one time step are evaluated never
  // matters. Q0 is the earliest bit of the word. Every rising edge of ALIGNWD
  // seen by SCLK moves the word boundary one bit later (slip 0 to 3).
  logic [5:0] history;
  logic [6:0] snapshot;
  logic [1:0] slip;
  logic       align_seen;

  // Registers start at zero, as after the device's global reset.
  initial begin
    history    = '0;
    snapshot   = '0;
    slip       = '0;
    align_seen = 1'b0;
    {Q0, Q1, Q2, Q3} = '0;
  end

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST)
      history <= '0;
    else
      history <= {history[4:0], D};
  end

  always @(negedge ECLK or posedge RST) begin
    if (RST)
      snapshot <= '0;
    else
      snapshot <= {history, D};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= '0;
      slip             <= '0;
      align_seen       <= 1'b0;
    end else begin
      Q0         <= snapshot[3'(slip) + 3'd3];
      Q1         <= snapshot[3'(slip) + 3'd2];
      Q2         <= snapshot[3'(slip) + 3'd1];
      Q3         <= snapshot[3'(slip)];
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen)
        slip <= slip + 2'd1;
    end
  end

endmodule
