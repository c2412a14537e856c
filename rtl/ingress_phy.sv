// Bank 6 ingress primitives: per-pair delay and 4:1 deserializer, edge clock and divider.
module ingress_phy #(
  parameter int PAIRS = 17                 // 16 data pairs, then the frame pair
) (
  input  logic             rx_clk,         // forwarded 250 MHz clock, PCLKT6_0
  input  logic [PAIRS-1:0] pad,
  output logic             clk_rx,
  output logic [3:0]       nibble[PAIRS],  // bit 3 arrived first
  input  logic [PAIRS-1:0] delay_load_n,
  input  logic [PAIRS-1:0] delay_move,
  input  logic [PAIRS-1:0] delay_direction
);

  logic eclk;

  // EDGE CLOCK AND DIVIDER
  ECLKSYNCB edge_sync (
    .ECLKI (rx_clk),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_rx)
  );

  // PAIRS
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (pad[p]),
      .LOADN     (delay_load_n[p]),
      .MOVE      (delay_move[p]),
      .DIRECTION (delay_direction[p]),
      .Z         (delayed),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()   // unused: training never steps past either end of the range
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX2F deserializer (
      .D       (delayed),
      .SCLK    (clk_rx),
      .ECLK    (eclk),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (nibble[p][3]),
      .Q1      (nibble[p][2]),
      .Q2      (nibble[p][1]),
      .Q3      (nibble[p][0])
    );
  end

endmodule
