// Bad input for ingress_core: a descriptor that returns a slot out of hand-over order.
`timescale 1ns / 1ps

module verif_assert_core;
  import normalizer_pkg::*;

  localparam logic [SLOT_W-1:0] NO_SLOT = '1;

  // CLOCKS
  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  logic rx_toggle = 1'b0;

  always #5.555 clk_core = !clk_core;
  always #128.0 rx_toggle = !rx_toggle;

  // DUT
  cell_desc_t        desc = '0;
  logic              desc_valid = 1'b0, desc_ready;
  logic [SLOT_W-1:0] hand_slot;
  logic              hand_valid, hand_ready, rx_fifo_rst;
  logic              rx_trained = 1'b0, rx_hold;
  lane_entry_t       entry[LANES];
  logic              entry_valid[LANES], entry_ready[LANES];
  logic [SLOT_W-1:0] slot[LANES];
  logic              slot_valid[LANES], slot_ready[LANES];
  logic              slot_free_valid[LANES], slot_free_ready[LANES];
  logic [SLOT_W-1:0] slot_free[LANES];
  logic [1:0]        cell_return_count;
  logic [5:0]        unit_orphan_count, charge;
  logic              charge_valid, rx_ready_core;
  logic [11:0]       free_slots;
  logic              flush_req = 1'b0;
  logic              cleanup_hold = 1'b0;
  logic              log_inval_valid = 1'b0, log_inval_ready;
  logic [FLOW_W-1:0] log_inval_flow = '0;
  logic              flow_cmd_valid = 1'b0, flow_cmd_ready;
  logic [FLOW_W-1:0] flow_cmd_flow = '0;
  logic [1:0]        flow_cmd_op = '0;
  logic [READ_TAG_W-1:0] flow_cmd_tag = '0;
  logic              event_valid;
  logic [31:0]       event_word, stat_core;
  logic              irq_rx_loss, irq_rx_recovered;
  logic [31:0]       desc_arrival = '0;
  logic [DESC_COUNT_W-1:0] desc_visible = '0, desc_index = '0;

  ingress_core dut (.*);

  // RECEIVER AND LANE STAND-INS
  int handed[$];
  int trained_delay = 0;

  assign hand_ready = !rx_fifo_rst && handed.size() < HAND_SLOTS;

  always @(posedge clk_core) begin
    if (hand_valid && hand_ready)
      handed.push_back(int'(hand_slot));
    if (rx_hold) begin
      trained_delay = 0;
      rx_trained <= 1'b0;
    end else if (trained_delay < 60)
      trained_delay++;
    else
      rx_trained <= 1'b1;
  end

  always_comb
    for (int l = 0; l < LANES; l++) begin
      entry_ready[l]     = 1'b1;
      slot_ready[l]      = 1'b1;
      slot_free_valid[l] = 1'b0;
      slot_free[l]       = '0;
    end

  // SEQUENCE
  // The first cell names the second slot handed over instead of the first,
  // which the receiver never does, so the RTL's assertion must stop the run.
  initial begin
    repeat (20) @(posedge clk_core);
    rst_core <= 1'b0;
    wait (rx_ready_core && handed.size() >= 2);
    @(posedge clk_core);
    desc.kind    <= CELL_GOOD;
    desc.slot    <= SLOT_W'(handed[1]);
    desc.flow    <= FLOW_W'(7);
    desc.sop     <= 1'b1;
    desc.eop     <= 1'b1;
    desc.valid   <= 6'd56;
    desc.ppar_ok <= 1'b1;
    desc_valid   <= 1'b1;
    $display("verif_assert_core: cell on slot %0d while slot %0d was handed first", handed[1], handed[0]);
    do @(posedge clk_core); while (!desc_ready);
    desc_valid <= 1'b0;
    repeat (200) @(posedge clk_core);
    $display("verif_assert_core: no assertion fired");
    $finish;
  end

  initial begin
    #2ms;
    $display("verif_assert_core: rx_ready_core never rose");
    $finish;
  end

endmodule
