// Simulation map of the bidirectional I/O cell onto a tristate buffer.
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";

  // Only the bidirectional cell is mapped, so any other kind stays and
  // fails the simulator's elaboration.
  wire _TECHMAP_FAIL_ = DIR != "BIDIR";

  \$tribuf #(.WIDTH(1)) buffer (.A(I), .EN(~T), .Y(B));
  assign O = B;
endmodule
