// Ingress receiver in clk_rx: primitives, training, parser, and the crossings to clk_core.
module ingress_rx
  import normalizer_pkg::*;
#(
  parameter logic DELAY_UP = 1'b0
) (
  // INGRESS LINK PADS
  input  logic              rx_clk,
  input  logic              rx_frame,
  input  logic [15:0]       rx_data,

  // clk_rx DOMAIN
  output logic              clk_rx,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_rx,
  input  logic              rst_rx_fifo,  // parser and FIFOs; the FIFOs take it asynchronously by design
  /* verilator lint_on SYNCASYNCNET */
  output logic              rx_trained,
  output logic              rx_toggle,
  output logic [31:0]       stat_rx,
  output logic              pool_wr_en,
  output logic [13:0]       pool_wr_word,
  output logic [71:0]       pool_wr_data,

  // clk_core SIDE OF THE CROSSINGS
  input  logic              clk_core,
  input  logic              core_fifo_rst,
  input  logic [31:0]       cycle_count,
  output cell_desc_t        desc,
  output logic [31:0]       desc_arrival,  // cycle_count when the descriptor reached clk_core
  output logic [DESC_COUNT_W-1:0] desc_visible, // descriptors seen in clk_core since the FIFO's reset
  output logic [DESC_COUNT_W-1:0] desc_index,   // descriptors before desc in that count
  output logic              desc_valid,
  input  logic              desc_ready,
  input  logic [SLOT_W-1:0] hand_slot,
  input  logic              hand_valid,
  output logic              hand_ready
);

  localparam int PAIRS = 17;

  // PRIMITIVES
  logic [3:0]       nibble[PAIRS];
  logic [PAIRS-1:0] delay_load_n, delay_move, delay_direction;

  ingress_phy #(.PAIRS(PAIRS)) phy (
    .rx_clk          (rx_clk),
    .pad             ({rx_frame, rx_data}),
    .clk_rx          (clk_rx),
    .nibble          (nibble),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction)
  );

  // TRAINING
  logic [63:0] word;
  logic [3:0]  frame;

  ingress_align #(.PAIRS(PAIRS), .DELAY_UP(DELAY_UP)) align (
    .clk             (clk_rx),
    .rst             (rst_rx),
    .nibble          (nibble),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .word            (word),
    .frame           (frame),
    .trained         (rx_trained)
  );

  // PARSER
  cell_desc_t        cell_desc;
  logic              cell_desc_valid, cell_desc_room;
  logic [SLOT_W-1:0] free_slot;
  logic              free_valid, free_take;

  ingress_parser parser (
    .clk          (clk_rx),
    .rst          (rst_rx_fifo),
    .trained      (rx_trained),
    .word         (word),
    .frame        (frame),
    .free_slot    (free_slot),
    .free_valid   (free_valid),
    .free_take    (free_take),
    .desc         (cell_desc),
    .desc_valid   (cell_desc_valid),
    .desc_room    (cell_desc_room),
    .pool_wr_en   (pool_wr_en),
    .pool_wr_word (pool_wr_word),
    .pool_wr_data (pool_wr_data),
    .stat_rx      (stat_rx)
  );

  // DESCRIPTOR HOLD
  // The page pool writes a cell's last word two edges after the parser
  // gives it, and the FIFO publishes an entry two edges after its write
  // request. Holding the descriptor here for one edge puts both on the same
  // edge, so a descriptor never reaches clk_core without its last word,
  // even when rx_clk stops between two edges.
  cell_desc_t held_desc;
  logic       held_desc_valid;

  always_ff @(posedge clk_rx) begin
    held_desc       <= cell_desc;
    held_desc_valid <= cell_desc_valid && !rst_rx_fifo;
  end

  // CROSSINGS
  // Either side's reset empties both FIFOs, so clk_core resets its side
  // whenever it holds clk_rx in reset. The parser checks for room at a
  // cell's header word, while the previous cell's descriptor can still be
  // in the parser's output or in the hold, so the descriptor FIFO keeps one
  // spare entry for that cell. Two cells cannot be in flight that way,
  // because a cell spans at least two words. The FIFO holds twice the slots
  // handed to clk_rx, so a cell sent with credit always finds room. Its
  // output stage keeps the LUT RAM read out of the descriptor decode in
  // clk_core.
  cdc_fifo #(.WIDTH($bits(cell_desc_t)), .DEPTH_LOG2($clog2(HAND_SLOTS) + 1), .SPARE(1), .OUT_STAGE(1'b1),
             .STAMPED(1'b1), .STAMP_W(32)) desc_fifo (
    .wr_clk   (clk_rx),
    .wr_rst   (rst_rx_fifo),
    .wr_data  (held_desc),
    .wr_valid (held_desc_valid),
    .wr_ready (cell_desc_room),
    .rd_clk   (clk_core),
    .rd_rst   (core_fifo_rst),
    .rd_data  (desc),
    .rd_valid (desc_valid),
    .rd_ready (desc_ready),
    .rd_stamp_now (cycle_count),
    .rd_stamp     (desc_arrival),
    .rd_visible   (desc_visible),
    .rd_index     (desc_index)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(SLOT_W), .DEPTH_LOG2($clog2(HAND_SLOTS))) free_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (core_fifo_rst),
    .wr_data  (hand_slot),
    .wr_valid (hand_valid),
    .wr_ready (hand_ready),
    .rd_clk   (clk_rx),
    .rd_rst   (rst_rx_fifo),
    .rd_data  (free_slot),
    .rd_valid (free_valid),
    .rd_ready (free_take),
    .rd_stamp_now (1'b0),
    .rd_stamp     (),
    .rd_visible   (),
    .rd_index     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CLOCK MONITOR TOGGLE
  // Not reset: clk_core must see it run while it holds clk_rx in reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] toggle_count = '0;   // power-up values stand in for a reset
  logic       toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_rx) begin
    toggle_count <= toggle_count + 4'd1;
    if (toggle_count == 4'd15)
      toggle <= !toggle;
  end

  assign rx_toggle = toggle;

endmodule
