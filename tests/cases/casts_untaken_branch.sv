// Bad input of the cast index check: an index in a branch that is not elaborated, which must stop the check.
module casts_untaken_branch #(
  parameter bit WRAP = 1'b0
) (
  input  logic [3:0] ready,
  input  logic [1:0] turn,
  output logic       picked
);

  if (WRAP) begin : g_wrap
    assign picked = ready[2'(turn + 1)];
  end else begin : g_plain
    assign picked = ready[turn];
  end

endmodule
