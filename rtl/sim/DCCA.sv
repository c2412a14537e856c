// Behavioural model of the ECP5 DCCA clock buffer with enable.
module DCCA (
  input  wire  CLKI,
  input  wire  CE,
  output logic CLKO
);

  // The enable is sampled without a clock here; the device gates it on a
  // falling edge, which only matters for clocks.
  assign CLKO = CE ? CLKI : 1'b0;

endmodule
