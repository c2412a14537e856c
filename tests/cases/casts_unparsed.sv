// Bad input of the cast index check: a module that does not parse, which must stop the check.
module casts_unparsed (
  input  logic [3:0] ready,
  input  logic [1:0] turn,
  output logic       picked
);

  assign picked = ready[2'(turn + 1)]

endmodule
