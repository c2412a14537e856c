// Ingress clock monitor: watches a divided clk_rx toggle from clk_core.
module ingress_monitor #(
  parameter int CORE_KHZ   = 90000,
  parameter int RX_KHZ     = 125000,
  parameter int TOGGLE_DIV = 16        // clk_rx cycles per toggle edge
) (
  input  logic clk,
  input  logic rst,
  input  logic toggle,                 // clk_rx domain
  output logic lost,                   // no edge for 1 us
  output logic good                    // edges at the expected rate for 10 us
);

  // RATE WINDOW
  // Sixteen edges must take the nominal number of clk_core cycles within
  // 2 %, and enough windows in a row must pass to cover 10 us.
  localparam int BLOCK_EDGES  = 16;
  localparam int LOSS_CYCLES  = CORE_KHZ / 1000;
  localparam int NOMINAL_X100 = BLOCK_EDGES * TOGGLE_DIV * (CORE_KHZ / 10) / (RX_KHZ / 1000);
  localparam int BLOCK_MIN    = (NOMINAL_X100 * 98 + 9999) / 10000;
  localparam int BLOCK_MAX    = NOMINAL_X100 * 102 / 10000;
  localparam int GOOD_BLOCKS  = (10 * RX_KHZ / 1000 + BLOCK_EDGES * TOGGLE_DIV - 1) / (BLOCK_EDGES * TOGGLE_DIV);

  localparam int GAP_W   = $clog2(LOSS_CYCLES + 1);
  localparam int BLOCK_W = $clog2(BLOCK_MAX + 2);

  logic toggle_sync, toggle_last, edge_seen;

  cdc_sync toggle_cross (.clk(clk), .d(toggle), .q(toggle_sync));

  always_ff @(posedge clk)
    toggle_last <= toggle_sync;

  assign edge_seen = toggle_sync != toggle_last;

  // LOSS
  logic [GAP_W-1:0] gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap  <= '0;
      lost <= 1'b1;
    end else if (edge_seen) begin
      gap  <= '0;
      lost <= 1'b0;
    end else if (gap == GAP_W'(LOSS_CYCLES)) begin
      lost <= 1'b1;
    end else begin
      gap <= gap + 1'b1;
    end
  end

  // RATE
  logic [BLOCK_W-1:0] block_cycles;
  logic [3:0]         block_edges;
  logic [3:0]         good_blocks;
  logic               block_slow;

  assign block_slow = block_cycles > BLOCK_W'(BLOCK_MAX);

  always_ff @(posedge clk) begin
    if (rst || lost) begin
      block_cycles <= '0;
      block_edges  <= '0;
      good_blocks  <= '0;
    end else begin
      if (!block_slow)
        block_cycles <= block_cycles + 1'b1;

      if (edge_seen) begin
        block_edges <= block_edges + 4'd1;
        if (block_edges == 4'(BLOCK_EDGES - 1)) begin
          block_cycles <= BLOCK_W'(1);
          if (block_slow || block_cycles < BLOCK_W'(BLOCK_MIN))
            good_blocks <= '0;
          else if (good_blocks != 4'(GOOD_BLOCKS))
            good_blocks <= good_blocks + 4'd1;
        end
      end else if (block_slow) begin
        good_blocks <= '0;
      end
    end
  end

  assign good = good_blocks == 4'(GOOD_BLOCKS) && !lost;

endmodule
