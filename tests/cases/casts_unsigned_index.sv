// Fixed forms of the cast index check's bad input, none of which may be reported.
module casts_unsigned_index #(
  parameter int LANES = 4,
  parameter int LANE_W = 2
) (
  input  logic              clk,
  input  logic [LANES-1:0]  walk_ready,
  input  logic [1:0]        walk_turn,
  input  logic signed [3:0] offset,
  input  logic [15:0]       data,
  output logic [LANES-1:0]  walk_grant,
  output logic [LANES-1:0]  next_ready,
  output logic [3:0]        window,
  output logic [5:0]        picked
);

  // SLOT WALKER LANE PICK
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      walk_grant[l] = walk_ready[l];
      for (int j = 1; j < LANES; j++)
        if (walk_ready[(l + LANES - j) % LANES] && 2'(l - j - walk_turn) < 2'(l - walk_turn))
          walk_grant[l] = 1'b0;
    end
  end

  // PARAMETER WIDTH AND GENVAR
  for (genvar k = 0; k < LANES; k++) begin : g_next
    assign next_ready[k] = walk_ready[LANE_W'(unsigned'(k + 1))];
  end

  // UNSIGNED FORMS
  always_ff @(posedge clk) begin
    window    <= data[unsigned'(4'(offset)) +: 4];
    picked[0] <= data[$unsigned(LANE_W'(offset - 1)) + 8];
    picked[1] <= data[2'($unsigned(offset))];
    picked[2] <= walk_ready[2'(walk_turn + 2'(1))];
    picked[3] <= data[{2'(offset), 2'b00}];
    picked[4] <= data[15 - 4 * int'(walk_turn)];
    picked[5] <= walk_ready[2'(walk_turn) - 2'(1)];
  end

endmodule
