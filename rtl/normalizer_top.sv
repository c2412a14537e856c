// Stream normalizer image top level.
module normalizer_top #(
  // Words of SRAM T cleared after reset. Only simulation shortens it, and
  // the design then starts with a flow state only for the flows it cleared.
  parameter int CLEAR_WORDS_LOG2 = 20
) (
  // INGRESS LINK
  input  logic        rx_clk,         // forwarded 250 MHz DDR clock
  input  logic        rx_frame,
  input  logic [15:0] rx_data,

  // CREDIT PORT
  output logic        crd_clk,
  output logic        crd_cell,
  output logic        crd_win,
  output logic        rx_ready,

  // QSPI
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  // EGRESS LINKS
  output logic        tx0_clk,
  output logic        tx0_frame,
  output logic [7:0]  tx0_data,
  output logic        tx1_clk,
  output logic        tx1_frame,
  output logic [7:0]  tx1_data,
  input  logic [1:0]  eng_status,

  // REFERENCE, RESET, INTERRUPT
  input  logic        ref_clk,        // 25 MHz
  input  logic        reset_n,
  output logic        irq_n,

  // SRAM T
  output logic        sramt_clk,
  output logic        sramt_ce_n,
  output logic        sramt_we_n,
  output logic        sramt_adv,
  output logic [20:0] sramt_addr,
  inout  wire  [35:0] sramt_dq,

  // SRAM B
  output logic        sramb_clk,
  output logic        sramb_ce_n,
  output logic        sramb_we_n,
  output logic        sramb_adv,
  output logic [20:0] sramb_addr,
  inout  wire  [35:0] sramb_dq
);

  import normalizer_pkg::*;

  // CLOCKS AND RESETS
  // Every clk_core unit has a registered copy of the core reset, and every
  // copy leaves reset in the same cycle.
  localparam int RESET_INGRESS   = 0;    // with the cycle count and the near skid buffers
  localparam int RESET_POOL      = 1;
  localparam int RESET_ENGINE    = 2;
  localparam int RESET_SRAM_T    = 3;
  localparam int RESET_SRAM_B    = 4;
  localparam int RESET_SCHEDULER = 5;    // with the statistics queues
  localparam int RESET_CREDIT    = 6;
  localparam int RESET_REGISTERS = 7;
  localparam int RESET_LINK      = 8;    // two, each link's clk_core side and monitor
  localparam int RESET_LANE      = 10;   // four, each with its far skid buffer
  localparam int CORE_UNITS      = 14;

  logic                  clk_core, clk_sram, clk_reg, clk_tx, eclk_tx, clk_rx;
  logic                  rst_rx, rst_rx_credit, rst_rx_fifo, rst_sram, rst_sram_b, sram_pin_reset, rst_reg, rst_reg_board;
  logic [CORE_UNITS-1:0] rst_core_unit;
  logic [1:0]            rst_tx;         // one per link
  logic [2:0]            pll_lock;
  logic [3:0]            soft_reset;
  logic                  register_reset, rx_hold;

  clock_reset #(.CORE_UNITS(CORE_UNITS)) clocks (
    .ref_clk, .reset_n, .clk_rx, .rx_hold, .soft_reset, .register_reset,
    .clk_core, .clk_sram, .clk_reg, .clk_tx, .eclk_tx,
    .rst_rx, .rst_rx_credit, .rst_rx_fifo, .rst_core(rst_core_unit), .rst_sram, .rst_sram_b, .sram_pin_reset, .rst_tx,
    .rst_reg, .rst_reg_board, .pll_lock
  );

  // The ingress copy also serves the cycle count and stands for the whole
  // domain where a single clk_core reset is named.
  logic rst_core;

  assign rst_core = rst_core_unit[RESET_INGRESS];

  // CYCLE COUNT
  // Window latency runs from the closing cell's arrival in clk_core, so the
  // count is wide enough never to wrap within a wait that matters.
  logic [31:0] cycle_count;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  // INGRESS RECEIVER
  cell_desc_t        desc;
  logic [31:0]       desc_arrival;
  logic [DESC_COUNT_W-1:0] desc_visible, desc_index;
  logic              desc_valid, desc_ready;
  logic [SLOT_W-1:0] hand_slot;
  logic              hand_valid, hand_ready, rx_fifo_rst;
  logic              rx_trained, rx_toggle;
  logic [31:0]       stat_rx;
  logic              pool_wr_en;
  logic [13:0]       pool_wr_word;
  logic [71:0]       pool_wr_data;

  ingress_rx receiver (
    .rx_clk, .rx_frame, .rx_data,
    .clk_rx, .rst_rx, .rst_rx_fifo, .rx_trained, .rx_toggle, .stat_rx, .pool_wr_en, .pool_wr_word, .pool_wr_data,
    .clk_core, .core_fifo_rst(rx_fifo_rst), .cycle_count, .desc, .desc_arrival, .desc_visible, .desc_index,
    .desc_valid, .desc_ready, .hand_slot, .hand_valid, .hand_ready
  );

  // INGRESS CORE
  lane_entry_t       entry           [LANES];
  logic              entry_valid     [LANES];
  logic              entry_ready     [LANES];
  logic [SLOT_W-1:0] slot            [LANES];
  logic              slot_valid      [LANES];
  logic              slot_ready      [LANES];
  logic              slot_free_valid [LANES];
  logic [SLOT_W-1:0] slot_free       [LANES];
  logic              slot_free_ready [LANES];
  logic [1:0]        cell_return_count, unit_return_count;
  logic [5:0]        unit_orphan_count, charge;
  logic              charge_valid, rx_ready_core;
  logic [11:0]       free_slots;
  logic              flush_req, cleanup_hold, log_inval_valid, log_inval_ready;
  logic [FLOW_W-1:0] log_inval_flow;
  logic              flow_cmd_valid, flow_cmd_ready;
  logic [FLOW_W-1:0] flow_cmd_flow;
  logic [1:0]        flow_cmd_op;
  logic [READ_TAG_W-1:0] flow_cmd_tag;
  logic              event_valid [2];
  logic [31:0]       event_word  [2];
  logic [31:0]       stat_ingress;
  logic              irq_rx_loss, irq_rx_recovered;

  ingress_core ingress (
    .clk_core, .rst_core(rst_core_unit[RESET_INGRESS]),
    .desc, .desc_arrival, .desc_visible, .desc_index, .desc_valid, .desc_ready, .hand_slot, .hand_valid, .hand_ready, .rx_fifo_rst,
    .rx_toggle, .rx_trained, .rx_hold,
    .entry, .entry_valid, .entry_ready, .slot, .slot_valid, .slot_ready,
    .slot_free_valid, .slot_free, .slot_free_ready,
    .cell_return_count, .unit_orphan_count, .charge_valid, .charge, .free_slots, .rx_ready_core,
    .flush_req, .cleanup_hold, .log_inval_valid, .log_inval_flow, .log_inval_ready,
    .flow_cmd_valid, .flow_cmd_ready, .flow_cmd_flow, .flow_cmd_op, .flow_cmd_tag,
    .event_valid(event_valid[0]), .event_word(event_word[0]), .stat_core(stat_ingress),
    .irq_rx_loss, .irq_rx_recovered
  );

  // PAGE POOL
  logic [1:0]             pool_phase;
  logic [7:0]             rd_en    [LANES];
  logic [POOL_ADDR_W-1:0] rd_addr  [LANES][PAIRS_PER_GROUP];
  logic [71:0]            rd_data  [LANES][PAIRS_PER_GROUP];
  logic [7:0]             rd_valid [LANES];

  page_pool pool (
    .clk_rx, .wr_en(pool_wr_en), .wr_word(pool_wr_word), .wr_data(pool_wr_data),
    .clk_core, .rst_core(rst_core_unit[RESET_POOL]), .phase(pool_phase), .rd_en, .rd_addr, .rd_data, .rd_valid
  );

  // LANES
  // The lanes reach the flow-state engine through per-lane request, write
  // back and response ports, all in clk_core.
  ready_window_t     head           [LANES];
  logic              head_valid     [LANES];
  logic              grant          [LANES];
  logic [127:0]      beat_data      [LANES];
  logic              beat_valid     [LANES];
  logic              beat_last      [LANES];
  logic [3:0]        beat_bytes_m1  [LANES];
  logic              beat_ready     [LANES];
  logic [15:0]       stamp_now;
  logic              request_valid  [LANES];
  logic              request_ready  [LANES];
  logic              request_write  [LANES];
  logic [FLOW_W-1:0] request_flow   [LANES];
  logic [15:0]       request_stamp  [LANES];
  logic [1:0]        request_tag    [LANES];
  logic [STATE_W-1:0] request_state [LANES];
  logic              request_state_only [LANES];
  logic              wb_data_valid  [LANES];
  logic [127:0]      wb_data        [LANES];
  logic              response_valid [LANES];
  logic [1:0]        response_tag   [LANES];
  logic [1:0]        response_beat  [LANES];
  logic [127:0]      response_data  [LANES];
  logic [STATE_W-1:0] response_state [LANES];
  logic              response_drops_tail [LANES];
  logic [LANES-1:0]  bits_cleared;
  read_answer_t      read_answer       [LANES];
  logic              read_answer_valid [LANES];
  logic              stat_mode_write    [LANES];
  logic              stat_reserved_mode [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lanes
    // Queue entries cross the die through a skid buffer at each end, so
    // valid, data and ready leave and arrive in registers.
    lane_entry_t entry_near, entry_far;
    logic        entry_near_valid, entry_near_ready, entry_far_valid, entry_far_ready;

    skid_buffer #(.WIDTH($bits(lane_entry_t))) entry_out (
      .clk(clk_core), .clear(rst_core_unit[RESET_INGRESS]),
      .in_data(entry[l]), .in_valid(entry_valid[l]), .in_ready(entry_ready[l]),
      .out_data(entry_near), .out_valid(entry_near_valid), .out_ready(entry_near_ready)
    );

    skid_buffer #(.WIDTH($bits(lane_entry_t))) entry_in (
      .clk(clk_core), .clear(rst_core_unit[RESET_LANE + l]),
      .in_data(entry_near), .in_valid(entry_near_valid), .in_ready(entry_near_ready),
      .out_data(entry_far), .out_valid(entry_far_valid), .out_ready(entry_far_ready)
    );

    lane #(.LANE(l)) merger (
      .clk_core, .rst_core(rst_core_unit[RESET_LANE + l]), .clear_done(bits_cleared[l]),
      .entry(entry_far), .entry_valid(entry_far_valid), .entry_ready(entry_far_ready),
      .slot(slot[l]), .slot_valid(slot_valid[l]), .slot_ready(slot_ready[l]),
      .slot_free_valid(slot_free_valid[l]), .slot_free(slot_free[l]), .slot_free_ready(slot_free_ready[l]),
      .pool_phase, .rd_en(rd_en[l]), .rd_addr(rd_addr[l]), .rd_data(rd_data[l]), .rd_valid(rd_valid[l]),
      .head(head[l]), .head_valid(head_valid[l]), .grant(grant[l]),
      .beat_data(beat_data[l]), .beat_valid(beat_valid[l]), .beat_last(beat_last[l]),
      .beat_bytes_m1(beat_bytes_m1[l]), .beat_ready(beat_ready[l]),
      .stamp_now, .request_valid(request_valid[l]), .request_ready(request_ready[l]),
      .request_write(request_write[l]), .request_flow(request_flow[l]), .request_stamp(request_stamp[l]),
      .request_tag(request_tag[l]), .request_state(request_state[l]),
      .request_state_only(request_state_only[l]),
      .wb_data_valid(wb_data_valid[l]), .wb_data(wb_data[l]),
      .response_valid(response_valid[l]), .response_tag(response_tag[l]), .response_beat(response_beat[l]),
      .response_data(response_data[l]), .response_state(response_state[l]),
      .response_drops_tail(response_drops_tail[l]),
      .read_answer(read_answer[l]), .read_answer_valid(read_answer_valid[l]),
      .stat_mode_write(stat_mode_write[l]), .stat_reserved_mode(stat_reserved_mode[l])
    );
  end

  // FLOW-STATE ENGINE AND SRAM CONTROLLERS
  // SRAM T holds the flow state and is cleared after reset, SRAM B the tails.
  sram_cmd_t   t_cmd, b_cmd;
  logic        t_cmd_valid, t_cmd_ready, b_cmd_valid, b_cmd_ready;
  logic [71:0] t_wdata, b_wdata, t_rdata, b_rdata;
  logic        t_wdata_valid, t_wdata_ready, b_wdata_valid, b_wdata_ready;
  logic        t_rdata_valid, b_rdata_valid;
  logic        clear_done;

  flow_state_engine engine (
    .clk_core, .rst_core(rst_core_unit[RESET_ENGINE]),
    .stamp_now, .request_valid, .request_ready, .request_write, .request_flow, .request_stamp,
    .request_tag, .request_state, .request_state_only, .wb_data_valid, .wb_data,
    .response_valid, .response_tag, .response_beat, .response_data, .response_state, .response_drops_tail,
    .event_valid(event_valid[1]), .event_word(event_word[1]),
    .t_cmd, .t_cmd_valid, .t_cmd_ready, .t_wdata, .t_wdata_valid, .t_wdata_ready, .t_rdata, .t_rdata_valid,
    .b_cmd, .b_cmd_valid, .b_cmd_ready, .b_wdata, .b_wdata_valid, .b_wdata_ready, .b_rdata, .b_rdata_valid
  );

  sram_ctrl #(.CLEAR(1'b1), .CLEAR_WORDS_LOG2(CLEAR_WORDS_LOG2)) sram_t (
    .clk_core, .rst_core(rst_core_unit[RESET_SRAM_T]), .clk_sram, .rst_sram, .rst_pins(sram_pin_reset),
    .cmd(t_cmd), .cmd_valid(t_cmd_valid), .cmd_ready(t_cmd_ready),
    .wdata(t_wdata), .wdata_valid(t_wdata_valid), .wdata_ready(t_wdata_ready),
    .rdata(t_rdata), .rdata_valid(t_rdata_valid), .clear_done,
    .sram_clk(sramt_clk), .sram_ce_n(sramt_ce_n), .sram_we_n(sramt_we_n), .sram_adv(sramt_adv),
    .sram_addr(sramt_addr), .sram_dq(sramt_dq)
  );

  // The flow state is cleared once SRAM T and the lanes' invalidation bits
  // are. rx_ready waits for both. The flag is registered because the lanes
  // sit across the die from the credit port, and a cycle more before
  // rx_ready rises changes nothing.
  logic flow_clear_done;

  always_ff @(posedge clk_core)
    flow_clear_done <= clear_done && &bits_cleared;

  // SRAM B is never cleared, so its clear_done only follows its reset. Its
  // pins reach three edges: DQ[31:0] on the left, DQ[35:32] at the top left
  // and the control pins at the bottom left, each with its own pin reset.
  /* verilator lint_off PINCONNECTEMPTY */
  sram_ctrl #(
    .CLEAR        (1'b0),
    .DQ_GROUP     ({8'b01010101, 64'd0}),
    .CONTROL_GROUP(2'd2)
  ) sram_b (
    .clk_core, .rst_core(rst_core_unit[RESET_SRAM_B]), .clk_sram, .rst_sram(rst_sram_b), .rst_pins(sram_pin_reset),
    .cmd(b_cmd), .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready),
    .wdata(b_wdata), .wdata_valid(b_wdata_valid), .wdata_ready(b_wdata_ready),
    .rdata(b_rdata), .rdata_valid(b_rdata_valid), .clear_done(),
    .sram_clk(sramb_clk), .sram_ce_n(sramb_ce_n), .sram_we_n(sramb_we_n), .sram_adv(sramb_adv),
    .sram_addr(sramb_addr), .sram_dq(sramb_dq)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // EGRESS
  logic         in_service    [LINKS];
  logic         link_loss     [LINKS];
  logic         link_recovery [LINKS];
  logic         link_leaving  [LINKS];
  logic         tx_serving    [LINKS];
  logic [5:0]   windows_started [LINKS];
  logic [5:0]   windows_sent  [LINKS];
  logic [127:0] fifo_data     [LINKS];
  logic         fifo_last     [LINKS];
  logic [3:0]   fifo_bytes_m1 [LINKS];
  logic         fifo_write    [LINKS];
  logic         fifo_ready    [LINKS];
  logic [9:0]   fifo_wr_ptr   [LINKS];
  logic [9:0]   fifo_done_ptr [LINKS];
  logic [9:0]   fifo_done_next [LINKS];
  logic         stat_window   [LINKS];
  logic         stat_unit     [LINKS];
  logic         stat_underrun [LINKS];
  logic         stat_discard  [LINKS];
  logic         stat_bypass   [LINKS];
  logic [10:0]  stat_bypass_bytes [LINKS];
  logic         latency_valid [LINKS];
  logic [15:0]  latency       [LINKS];
  logic [1:0]   link_enable;
  logic         link_enable_core [LINKS];

  assign link_enable_core[0] = link_enable[0];
  assign link_enable_core[1] = link_enable[1];

  egress_sched scheduler (
    .clk_core, .rst_core(rst_core_unit[RESET_SCHEDULER]),
    .head, .head_valid, .grant, .beat_data, .beat_valid, .beat_last, .beat_bytes_m1, .beat_ready,
    .in_service, .link_enable(link_enable_core), .leaving(link_leaving), .tx_serving, .windows_started,
    .windows_sent, .fifo_data, .fifo_last, .fifo_bytes_m1,
    .fifo_write, .fifo_ready, .fifo_wr_ptr, .fifo_done_ptr, .fifo_done_next,
    .unit_return_count, .stat_discard, .stat_bypass, .stat_bypass_bytes, .stamp_now(cycle_count),
    .latency_valid, .latency,
    .flush_req, .cleanup_hold, .log_inval_valid, .log_inval_flow, .log_inval_ready
  );

  logic [31:0] tx_word  [LINKS];
  logic        tx_frame [LINKS];
  logic        pad_clk  [LINKS];
  logic        pad_frame[LINKS];
  logic [7:0]  pad_data [LINKS];

  logic monitor_loss [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : links
    logic tx_ready, tx_restart, held;

    link_tx transmitter (
      .clk_core, .rst_core(rst_core_unit[RESET_LINK + k]),
      .fifo_data(fifo_data[k]), .fifo_last(fifo_last[k]), .fifo_bytes_m1(fifo_bytes_m1[k]),
      .fifo_write(fifo_write[k]), .fifo_ready(fifo_ready[k]),
      .fifo_wr_ptr(fifo_wr_ptr[k]), .fifo_done_ptr(fifo_done_ptr[k]), .fifo_done_next(fifo_done_next[k]),
      .in_service(in_service[k]), .tx_ready, .tx_restart, .tx_serving(tx_serving[k]),
      .windows_started(windows_started[k]), .windows_sent(windows_sent[k]),
      .clk_tx, .rst_tx(rst_tx[k]), .tx_word(tx_word[k]), .tx_frame(tx_frame[k]),
      .stat_window(stat_window[k]), .stat_unit(stat_unit[k]), .stat_underrun(stat_underrun[k])
    );

    link_phy serializer (
      .clk_tx, .eclk_tx, .rst_phy(rst_tx[k]), .tx_word(tx_word[k]), .tx_frame(tx_frame[k]),
      .pad_clk(pad_clk[k]), .pad_frame(pad_frame[k]), .pad_data(pad_data[k])
    );

    link_monitor monitor (
      .clk_core, .rst_core(rst_core_unit[RESET_LINK + k]), .status(eng_status[k]),
      .tx_ready, .tx_restart,
      .in_service(in_service[k]), .loss(link_loss[k]), .leaving(link_leaving[k]),
      .recovery(link_recovery[k])
    );

    // The monitor also takes the link out of service for a clk_tx reset.
    // Only a silent status pair counts as a loss. The enable bit only stops
    // new windows, in the scheduler.
    always_ff @(posedge clk_core)
      held <= !tx_ready || tx_restart;

    assign monitor_loss[k] = link_loss[k] && !held;
  end

  assign tx0_clk   = pad_clk[0];
  assign tx0_frame = pad_frame[0];
  assign tx0_data  = pad_data[0];
  assign tx1_clk   = pad_clk[1];
  assign tx1_frame = pad_frame[1];
  assign tx1_data  = pad_data[1];

  // CREDIT PORT
  logic rx_ready_status;

  credit_port credits (
    .clk_core, .rst_core(rst_core_unit[RESET_CREDIT]), .rst_rx(rst_rx_credit),
    .unit_return_count, .cell_return_count, .unit_orphan_count, .charge_valid, .charge,
    .free_slots, .rx_ready_core, .clear_done(flow_clear_done),
    .crd_clk, .crd_cell, .crd_win, .rx_ready, .ready(rx_ready_status)
  );

  // STATISTICS
  // Every producer in a domain drives its own bits of the domain's vector:
  // parity errors 0x0111, link losses 0x0113 and 0x0114, windows sent 0x010B
  // and 0x010C, bytes sent 0x010D and 0x010E, link underruns 0x0117 and
  // 0x0118. ingress_core counts 0x010F. Every engine event is a tail or
  // state parity error. The payload bytes of bypass windows (0x011A) go
  // beside the vector as a sum.
  logic [31:0] stat_core, stat_tx;
  logic [11:0] stat_bytes;

  // Windows discarded come from ingress_core and from both link FIFOs, up
  // to three in a cycle, so they are queued and counted one per cycle. At
  // most 64 open windows and 2 x 32 FIFO windows are discarded in a burst.
  // Bypass windows sent (two links), mode writes and reserved modes (four
  // lanes) are queued the same way.
  localparam int QUEUED = 4;            // discards, bypass windows, mode writes, reserved modes

  logic [LANES-1:0] queue_in   [QUEUED];
  logic [7:0]       queue_wait [QUEUED], queue_sum [QUEUED];
  logic [QUEUED-1:0] queue_out;

  always_comb begin
    queue_in[0] = {1'b0, stat_ingress['h0A], stat_discard[1], stat_discard[0]};
    queue_in[1] = {2'b00, stat_bypass[1], stat_bypass[0]};
    for (int l = 0; l < LANES; l++) begin
      queue_in[2][l] = stat_mode_write[l];
      queue_in[3][l] = stat_reserved_mode[l];
    end
  end

  for (genvar q = 0; q < QUEUED; q++) begin : queue
    always_comb begin
      queue_sum[q] = queue_wait[q];
      for (int l = 0; l < LANES; l++)
        queue_sum[q] += 8'(queue_in[q][l]);
    end

    assign queue_out[q] = queue_sum[q] != '0;

    always_ff @(posedge clk_core) begin
      if (rst_core_unit[RESET_SCHEDULER])
        queue_wait[q] <= '0;
      else
        queue_wait[q] <= queue_sum[q] - 8'(queue_out[q]);
    end
  end

  assign stat_core = (stat_ingress & ~(32'd1 << 'h0A)) | (32'(queue_out[0]) << 'h0A)
                   | (32'(event_valid[1]) << 'h11)
                   | (32'(monitor_loss[0]) << 'h13) | (32'(monitor_loss[1]) << 'h14)
                   | (32'(queue_out[1]) << 'h19) | (32'(queue_out[2]) << 'h1B) | (32'(queue_out[3]) << 'h1C);
  assign stat_bytes = 12'(stat_bypass_bytes[0]) + 12'(stat_bypass_bytes[1]);
  assign stat_tx   = (32'(stat_window[0]) << 'h0B) | (32'(stat_window[1]) << 'h0C)
                   | (32'(stat_unit[0]) << 'h0D) | (32'(stat_unit[1]) << 'h0E)
                   | (32'(stat_underrun[0]) << 'h17) | (32'(stat_underrun[1]) << 'h18);

  // STATISTICS STAGE
  // Counts and events of clk_core reach the register block two cycles late
  // through two registers, and those of clk_tx one cycle late, because
  // their sources lie across the die from it. The registers have no reset
  // and power up cleared, so a domain reset loses no pulse that is already
  // on its way.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] stat_core_p = '0, stat_core_q = '0;
  logic [11:0] stat_bytes_p = '0, stat_bytes_q = '0;
  logic [31:0] stat_tx_q = '0;
  logic        event_valid_p [2] = '{1'b0, 1'b0};
  logic        event_valid_q [2] = '{1'b0, 1'b0};
  logic        latency_valid_p [LINKS] = '{1'b0, 1'b0};
  logic        latency_valid_q [LINKS] = '{1'b0, 1'b0};
  /* verilator lint_on PROCASSINIT */
  logic [31:0] event_word_p [2], event_word_q [2];
  logic [15:0] latency_p [LINKS], latency_q [LINKS];

  always_ff @(posedge clk_core) begin
    stat_core_p     <= stat_core;
    stat_bytes_p    <= stat_bytes;
    event_valid_p   <= event_valid;
    event_word_p    <= event_word;
    latency_valid_p <= latency_valid;
    latency_p       <= latency;

    stat_core_q     <= stat_core_p;
    stat_bytes_q    <= stat_bytes_p;
    event_valid_q   <= event_valid_p;
    event_word_q    <= event_word_p;
    latency_valid_q <= latency_valid_p;
    latency_q       <= latency_p;
  end

  always_ff @(posedge clk_tx)
    stat_tx_q <= stat_tx;

  // REGISTERS
  logic [3:0] qspi_io_in, qspi_io_out;
  logic       qspi_io_enable;

  reg_block registers (
    .clk_reg, .rst_reg, .rst_reg_board, .clk_core, .rst_core(rst_core_unit[RESET_REGISTERS]), .clk_rx, .clk_tx,
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_enable, .irq_n,
    .flow_cmd_valid, .flow_cmd_ready, .flow_cmd_flow, .flow_cmd_op, .flow_cmd_tag,
    .read_answer, .read_answer_valid,
    .event_valid(event_valid_q), .event_word(event_word_q),
    .stat_core(stat_core_q), .stat_rx, .stat_tx(stat_tx_q), .stat_core_bytes(stat_bytes_q),
    .latency_valid(latency_valid_q), .latency(latency_q),
    .soft_reset, .register_reset, .link_enable,
    .rx_trained, .rx_ready(rx_ready_status), .clear_done(flow_clear_done),
    .link_in_service({in_service[1], in_service[0]}), .pll_lock,
    .irq_cause({link_recovery[1], link_recovery[0], irq_rx_recovered, link_loss[1], link_loss[0], irq_rx_loss})
  );

  for (genvar i = 0; i < 4; i++) begin : qspi_pads
    BB pad (.I(qspi_io_out[i]), .T(!qspi_io_enable), .O(qspi_io_in[i]), .B(qspi_io[i]));
  end

endmodule
