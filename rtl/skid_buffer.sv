// Two-entry buffer that leaves valid, data and ready in registers on both sides.
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  // The spare register takes the entry that arrives while the output waits,
  // so the upstream ready is a register and never sees out_ready.
  logic [WIDTH-1:0] spare_data;
  logic             spare_valid, out_move;

  assign in_ready = !spare_valid;
  assign out_move = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_move) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_move)
      out_data <= spare_valid ? spare_data : in_data;
    if (!spare_valid)
      spare_data <= in_data;
  end

endmodule
