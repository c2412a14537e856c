// Behavioural model of the ECP5 ECLKBRIDGECS edge clock bridge and select.
module ECLKBRIDGECS (
  input  wire  CLK0,
  input  wire  CLK1,
  input  wire  SEL,
  output logic ECSOUT
);

  // A change of SEL takes effect at once; glitches while switching are not
  // modelled.
  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
