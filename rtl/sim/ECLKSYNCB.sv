// Behavioural model of the ECP5 ECLKSYNCB edge clock gate.
module ECLKSYNCB (
  input  wire  ECLKI,
  input  wire  STOP,
  output logic ECLKO
);

  // STOP is taken while the clock is low, so the output never glitches.
  logic stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule
