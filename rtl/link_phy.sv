// Four-to-one output serializers of one egress link.
module link_phy (
  input  logic        clk_tx,
  input  logic        eclk_tx,         // 300 MHz edge clock of the link's bank
  input  logic        rst_phy,
  input  logic [31:0] tx_word,         // byte 0 in [31:24], first on the wire
  input  logic        tx_frame,
  output logic        pad_clk,
  output logic        pad_frame,
  output logic [7:0]  pad_data
);

  // DATA PAIRS
  // In UI t pair p carries bit 8 * (3 - t) + p of the word, and D0 leaves
  // first.
  for (genvar p = 0; p < 8; p++) begin : g_data
    ODDRX2F serializer (
      .SCLK(clk_tx),
      .ECLK(eclk_tx),
      .RST (rst_phy),
      .D0  (tx_word[24 + p]),
      .D1  (tx_word[16 + p]),
      .D2  (tx_word[8 + p]),
      .D3  (tx_word[p]),
      .Q   (pad_data[p])
    );
  end

  // FRAME PAIR
  ODDRX2F frame_serializer (
    .SCLK(clk_tx),
    .ECLK(eclk_tx),
    .RST (rst_phy),
    .D0  (tx_frame),
    .D1  (tx_frame),
    .D2  (tx_frame),
    .D3  (tx_frame),
    .Q   (pad_frame)
  );

  // FORWARDED CLOCK
  // A 300 MHz clock with an edge at every bit boundary.
  ODDRX2F clock_serializer (
    .SCLK(clk_tx),
    .ECLK(eclk_tx),
    .RST (rst_phy),
    .D0  (1'b1),
    .D1  (1'b0),
    .D2  (1'b1),
    .D3  (1'b0),
    .Q   (pad_clk)
  );

endmodule
