// Bad input of the top-level lint check: a signal that nothing reads.
module top_lint_bad (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic spare;

  always_ff @(posedge clk) begin
    q     <= d;
    spare <= !d;
  end

endmodule
