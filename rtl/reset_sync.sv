// Reset synchronizer: asserts at once, releases on the clock.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,   // request, any domain or none
  output logic rst
);

  // The chain powers up asserted, as the device's global reset leaves it, so
  // a domain is in reset before its clock or its request has moved.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  // Kept, so that synchronizers of one clock from one request stay apart
  // and each can sit next to the logic it resets.
  (* keep *)
  always_ff @(posedge clk or posedge arst) begin
    if (arst)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
