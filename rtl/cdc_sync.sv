// Multi-flop synchronizer for levels and gray-coded values.
module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Bits are synchronized independently, so a multi-bit d must change in at
  // most one bit at a time (gray code) or be stable while it is sampled.
  // The chain starts at zero, as the device's flip-flops leave configuration,
  // so a level behind it is known from the first clock edge and a request
  // flag that it clears never holds an unknown in simulation.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] chain = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    chain[0] <= d;
    for (int i = 1; i < STAGES; i++)
      chain[i] <= chain[i-1];
  end

  assign q = chain[STAGES-1];

endmodule
