// Simulation map of the bidirectional I/O cell onto a tristate buffer.
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";

  // Only the bidirectional cell is mapped, so any other kind stays and
  // fails the simulator's elaboration.
  wire _TECHMAP_FAIL_ = DIR != "BIDIR";

  \$tribuf #(.WIDTH(1)) buffer (.A(I), .EN(~T), .Y(B));

  // The pin is read back through a LUT that passes A, so that the net the
  // cell drove stays apart from the pin when aliases are merged, because
  // the pin-level testbench forces it with the board's pad value.
  LUT4 #(.INIT(16'hAAAA)) read_back (.A(B), .B(1'b0), .C(1'b0), .D(1'b0), .Z(O));
endmodule
