// Bad input of the cast index check: every line marked "signed" must be reported.
module casts_signed_index #(
  parameter int LANES = 4,
  parameter int LANE_W = 2
) (
  input  logic              clk,
  input  logic [LANES-1:0]  walk_ready,
  input  logic [1:0]        walk_turn,
  input  logic signed [3:0] offset,
  input  logic [1:0]        slot,
  input  logic [15:0]       data,
  output logic [LANES-1:0]  walk_grant,
  output logic [LANES-1:0]  next_ready,
  output logic [3:0]        window,
  output logic [2:0]        picked
);

  // SLOT WALKER LANE PICK
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      walk_grant[l] = walk_ready[l];
      for (int j = 1; j < LANES; j++)
        if (walk_ready[2'(l - j)] && 2'(l - j - walk_turn) < 2'(l - walk_turn))  // signed
          walk_grant[l] = 1'b0;
    end
  end

  // PARAMETER WIDTH AND GENVAR
  for (genvar k = 0; k < LANES; k++) begin : g_next
    assign next_ready[k] = walk_ready[LANE_W'(k + 1)];  // signed
  end

  // INDEX ARITHMETIC
  always_ff @(posedge clk) begin
    window    <= data[4'(offset) +: 4];  // signed
    picked[0] <= data[LANE_W'(offset - 1) + 8];  // signed
    picked[1] <= data[signed'(slot)];  // signed
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    picked[2] <= walk_ready[2'(3)];  // signed
`endif

endmodule
