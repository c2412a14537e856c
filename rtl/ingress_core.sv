// Ingress cell outcomes, open-window table, lane queue writer and loss flushes in clk_core.
module ingress_core
  import normalizer_pkg::*;
#(
  parameter int CORE_KHZ   = 90000,
  parameter int RX_KHZ     = 125000,
  parameter int HAND_DEPTH = HAND_SLOTS
) (
  input  logic              clk_core,
  input  logic              rst_core,

  // RECEIVER, clk_core SIDE OF THE CROSSING FIFOS
  input  cell_desc_t        desc,
  input  logic [31:0]       desc_arrival,
  input  logic [DESC_COUNT_W-1:0] desc_visible,
  input  logic [DESC_COUNT_W-1:0] desc_index,
  input  logic              desc_valid,
  output logic              desc_ready,
  output logic [SLOT_W-1:0] hand_slot,
  output logic              hand_valid,
  input  logic              hand_ready,
  output logic              rx_fifo_rst,

  // RECEIVER STATUS, clk_rx LEVELS
  input  logic              rx_toggle,
  input  logic              rx_trained,
  output logic              rx_hold,

  // LANE QUEUES
  output lane_entry_t       entry      [LANES],
  output logic              entry_valid[LANES],
  input  logic              entry_ready[LANES],
  output logic [SLOT_W-1:0] slot       [LANES],
  output logic              slot_valid [LANES],
  input  logic              slot_ready [LANES],
  input  logic              slot_free_valid[LANES],
  input  logic [SLOT_W-1:0] slot_free      [LANES],
  output logic              slot_free_ready[LANES],

  // CREDIT PORT
  output logic [1:0]        cell_return_count,
  output logic [5:0]        unit_orphan_count,
  output logic              charge_valid,
  output logic [5:0]        charge,
  output logic [11:0]       free_slots,
  output logic              rx_ready_core,

  // EGRESS
  input  logic              flush_req,
  input  logic              cleanup_hold,     // a link clean-up: take no descriptor
  input  logic              log_inval_valid,
  input  logic [FLOW_W-1:0] log_inval_flow,
  output logic              log_inval_ready,

  // REGISTERS
  input  logic              flow_cmd_valid,
  output logic              flow_cmd_ready,
  input  logic [FLOW_W-1:0] flow_cmd_flow,
  input  logic [1:0]        flow_cmd_op,
  input  logic [READ_TAG_W-1:0] flow_cmd_tag,
  output logic              event_valid,
  output logic [31:0]       event_word,
  output logic [31:0]       stat_core,
  output logic              irq_rx_loss,
  output logic              irq_rx_recovered
);

  localparam logic [1:0] OP_APPEND = 2'd0;
  localparam logic [1:0] OP_PUSH   = 2'd1;
  localparam logic [1:0] OP_SPLICE = 2'd2;

  localparam logic [SLOT_W-1:0] NO_SLOT = '1;

  // EVENT CAUSES
  localparam logic [3:0] EV_PAYLOAD_PARITY = 4'd1;
  localparam logic [3:0] EV_SEQ_GAP        = 4'd2;
  localparam logic [3:0] EV_ABORT          = 4'd3;
  localparam logic [3:0] EV_SOP_OPEN       = 4'd4;
  localparam logic [3:0] EV_NO_SOP         = 4'd5;
  localparam logic [3:0] EV_BAD_LENGTH     = 4'd6;
  localparam logic [3:0] EV_UNITS          = 4'd7;
  localparam logic [3:0] EV_FLUSH          = 4'd10;
  localparam logic [3:0] EV_LINK_LOG       = 4'd11;

  // STATISTICS BITS
  localparam int ST_ACCEPTED   = 0;
  localparam int ST_SEQ_GAP    = 4;
  localparam int ST_ABORT      = 5;
  localparam int ST_SOP_OPEN   = 6;
  localparam int ST_NO_SOP     = 7;
  localparam int ST_PAYLOAD    = 8;
  localparam int ST_CLOSED     = 9;
  localparam int ST_DISCARDED  = 10;
  localparam int ST_INVALIDATE = 15;
  localparam int ST_UNITS      = 16;
  localparam int ST_RX_LOSS    = 18;

  // OPEN-WINDOW TABLE ENTRY
  typedef struct packed {
    logic              open;     // a packet is open
    logic              drop;     // dropping cells until SOP
    logic [FLOW_W-1:0] flow;
    logic [7:0]        seq;      // expected SEQ
    logic [5:0]        cells;    // cells in the window, 0 to 35
    logic [10:0]       length;   // payload bytes in the window
    logic [SLOT_W-1:0] head;
    logic [SLOT_W-1:0] tail;
    logic              cont;     // window continues a split packet
  } channel_t;

  typedef enum logic [1:0] {
    CELL_DROP,
    CELL_ERROR,
    CELL_ACCEPT
  } cell_action_t;

  typedef enum logic [3:0] {
    S_CLEAR,
    S_IDLE,
    S_LOAD,
    S_EVAL,
    S_OLD,
    S_CELL,
    S_DISCARD,
    S_COMMAND,
    S_FLUSH_WAIT,
    S_FLUSH_RUN,
    S_FLUSH_END
  } state_t;

  state_t state;

  function automatic logic [31:0] event_of(input logic [3:0] cause, input logic [CHANNEL_W-1:0] channel,
                                           input logic known, input logic [FLOW_W-1:0] flow);
    return {1'b1, cause, channel, known, 3'b000, known ? flow : 17'd0};
  endfunction

  function automatic lane_entry_t invalidation_of(input logic [FLOW_W-1:0] flow,
                                                  input logic [CHANNEL_W-1:0] channel);
    lane_entry_t value;
    value         = '0;
    value.kind    = ENTRY_INVALIDATE;
    value.flow    = flow;
    value.channel = channel;
    return value;
  endfunction

  // CLOCK MONITOR AND RECEIVER STATUS
  logic clock_lost, clock_good, trained, trained_last;

  ingress_monitor #(.CORE_KHZ(CORE_KHZ), .RX_KHZ(RX_KHZ)) monitor (
    .clk    (clk_core),
    .rst    (rst_core),
    .toggle (rx_toggle),
    .lost   (clock_lost),
    .good   (clock_good)
  );

  cdc_sync trained_cross (.clk(clk_core), .d(rx_trained), .q(trained));

  always_ff @(posedge clk_core)
    trained_last <= trained;

  // SLOT MANAGER
  logic              op_valid;
  logic [1:0]        op_kind;
  logic [SLOT_W-1:0] op_first, op_last;
  logic [5:0]        op_count;
  logic              report, unhand, hand_enable, init_done;
  logic [SLOT_W-1:0] oldest_handed;
  logic [6:0]        handed;
  logic [11:0]       free_count;
  logic              credit_add;
  logic              job_valid;
  logic              job_ready[LANES];
  logic [SLOT_W-1:0] job_head;
  logic [5:0]        job_count;
  logic [1:0]        job_lane;

  ingress_slots #(.HAND_DEPTH(HAND_DEPTH)) slots (
    .clk             (clk_core),
    .rst             (rst_core),
    .init_done       (init_done),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_count        (op_count),
    .report          (report),
    .unhand          (unhand),
    .hand_enable     (hand_enable),
    .hand_slot       (hand_slot),
    .hand_valid      (hand_valid),
    .hand_ready      (hand_ready),
    .oldest_handed   (oldest_handed),
    .handed          (handed),
    .free_count      (free_count),
    .credit_add      (credit_add),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .slot_free_ready (slot_free_ready),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_head        (job_head),
    .job_count       (job_count),
    .job_lane        (job_lane),
    .slot            (slot),
    .slot_valid      (slot_valid),
    .slot_ready      (slot_ready)
  );

  // RECEIVER STATE
  // Down: clk_rx held in reset until its clock has been good for 10 us.
  // Train: released, slots handed over once trained. Up: rx_ready_core.
  // Loss: held again while the cell path flushes.
  typedef enum logic [1:0] {RX_DOWN, RX_TRAIN, RX_UP, RX_LOSS} rx_state_t;

  rx_state_t rx_state;
  logic      rx_flush_request, rx_flush_done, was_lost, loss_seen, trained_fell, rx_loss_event;
  logic      hand_primed;
  logic [11:0] credit_pending;
  logic [16:0] orphan_pending;

  assign trained_fell  = trained_last && !trained;
  assign loss_seen     = clock_lost || trained_fell;
  assign rx_loss_event = rx_state == RX_UP && clock_lost;
  assign hand_primed   = handed == 7'(HAND_DEPTH) || free_count == 12'(handed);

  // A clk_rx reset alone shows as rx_trained falling. It is flushed like a
  // loss of the clock but is not counted as one.
  always_ff @(posedge clk_core) begin
    irq_rx_loss      <= 1'b0;
    irq_rx_recovered <= 1'b0;
    if (rst_core) begin
      rx_state         <= RX_DOWN;
      rx_flush_request <= 1'b0;
      was_lost         <= 1'b0;
    end else begin
      case (rx_state)
        RX_DOWN: begin
          if (clock_good && init_done)
            rx_state <= RX_TRAIN;
        end
        RX_TRAIN, RX_UP: begin
          if (loss_seen) begin
            rx_state         <= RX_LOSS;
            rx_flush_request <= 1'b1;
            if (rx_loss_event) begin
              was_lost    <= 1'b1;
              irq_rx_loss <= 1'b1;
            end
          end else if (rx_state == RX_TRAIN && trained && hand_primed && credit_pending == '0
                       && orphan_pending == '0) begin
            rx_state         <= RX_UP;
            irq_rx_recovered <= was_lost;
            was_lost         <= 1'b0;
          end
        end
        RX_LOSS: begin
          if (rx_flush_done) begin
            rx_flush_request <= 1'b0;
            rx_state         <= RX_DOWN;
          end
        end
        default: rx_state <= RX_DOWN;
      endcase
    end
  end

  assign rx_hold       = rx_state == RX_DOWN || rx_state == RX_LOSS;
  assign rx_fifo_rst   = rst_core || rx_hold;
  assign rx_ready_core = rx_state == RX_UP;
  assign hand_enable   = (rx_state == RX_TRAIN || rx_state == RX_UP) && trained && !loss_seen;

  // CHANNEL TABLE
  // One entry per channel in block RAM, cleared after reset by S_CLEAR.
  channel_t             table_ram [CHANNELS];
  channel_t             table_q, table_write_data;
  logic                 table_read, table_write;
  logic [CHANNEL_W-1:0] table_read_address, table_write_address;

  always_ff @(posedge clk_core) begin
    if (table_write)
      table_ram[table_write_address] <= table_write_data;
  end

  always_ff @(posedge clk_core) begin
    if (table_read)
      table_q <= table_ram[table_read_address];
  end

  // The cell path and the flush both take the entry from this copy, because
  // the RAM's clock to output (4.1 ns) leaves too little of the cycle for
  // the lane hash behind it. The copy holds while a flush stalls.
  channel_t table_r;
  logic     flush_stall;

  always_ff @(posedge clk_core) begin
    if (!flush_stall)
      table_r <= table_q;
  end

  // REQUEST LATCHES
  logic flush_pending;
  logic [FLOW_W-1:0]     command_flow;
  logic [1:0]            command_op;
  logic [READ_TAG_W-1:0] command_tag;

  // LANE ENTRY REGISTERS
  logic        entry_load;
  logic [1:0]  entry_lane;
  lane_entry_t entry_data;
  logic        lane_free[LANES];

  // A lane takes a new entry once its register is empty, and an entry staged
  // in entry_data reaches the register one cycle later, so the lane counts
  // as busy until then. Leaving entry_ready out costs a cycle per entry and
  // keeps the lane's handshake off the sequencer's paths. lane_free is
  // registered from the next values of entry_load, entry_lane and
  // entry_valid, so the sequencer's fire starts from a register; a check
  // below compares it with the direct form in every cycle.
  logic       load_next;
  logic [1:0] load_lane;
  logic       entry_valid_next[LANES];

  // Invalidations of a flush or a link clean-up skip the staging register
  // and load the lane's register in the cycle they are taken. A clean-up
  // can bring about 200 of them into one lane, and the cell path waits for
  // the last, so they also load a register that the lane's skid buffer
  // takes in the same cycle, which gives one per cycle into a lane.
  logic                 direct_load;
  logic                 lane_room[LANES];

  always_comb
    for (int l = 0; l < LANES; l++)
      lane_room[l] = !entry_valid[l] || entry_ready[l];

  logic [1:0]           direct_lane;
  logic [FLOW_W-1:0]    direct_flow;
  logic [CHANNEL_W-1:0] direct_channel;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      entry_valid_next[l] = (entry_load && entry_lane == 2'(l)) || (direct_load && direct_lane == 2'(l))
                            || (entry_valid[l] && !entry_ready[l]);
  end

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_core)
        lane_free[l] <= 1'b1;
      else
        lane_free[l] <= !entry_valid_next[l] && !(load_next && load_lane == 2'(l));
    end
  end

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_core) begin
        entry_valid[l] <= 1'b0;
        entry[l]       <= '0;
      end else if (entry_load && entry_lane == 2'(l)) begin
        entry_valid[l] <= 1'b1;
        entry[l]       <= entry_data;
      end else if (direct_load && direct_lane == 2'(l)) begin
        entry_valid[l] <= 1'b1;
        entry[l]       <= invalidation_of(direct_flow, direct_channel);
      end else if (entry_ready[l]) begin
        entry_valid[l] <= 1'b0;
      end
    end
  end

  // UNITS PIPELINE
  // D becomes UNITS after every cell with a good header. The difference is
  // checked two cycles later, off the cell path.
  logic [15:0] device_units, units_ahead, units_diff;
  logic        units_stage1, units_stage2, units_event_now;
  logic [5:0]  units_charge;
  logic [CHANNEL_W-1:0] units_channel;

  assign units_event_now = units_stage2 && units_diff[15];

  // DESCRIPTOR REGISTERS
  cell_desc_t   cell_q;
  logic [31:0]  cell_arrival;
  logic         gap, old_discard, nosop_event, starting, closes, error_is_length;
  logic [3:0]   old_cause;
  cell_action_t action;
  logic [5:0]   new_cells;
  logic         joining;       // the window already holds cells
  logic [10:0]  new_length;
  logic [1:0]   old_lane, new_lane, target_lane;
  logic [FLOW_W-1:0] new_flow;
  logic         has_slot;

  // FLUSH PIPELINE
  // A flush reads every channel in turn, one per cycle: pick, RAM, copy,
  // act. The act stage stalls the pipe while the lane it needs is busy.
  logic                 flush_is_rx, flush_pick, flush_act, flush_picking;
  logic [1:0]           flush_wait;
  logic [CHANNEL_W-1:0] flush_pick_channel, flush_read_channel, flush_copy_channel, flush_act_channel;
  logic                 flush_read_valid, flush_copy_valid, flush_act_valid;
  channel_t             flush_entry;
  logic [1:0]           flush_lane;

  assign flush_act   = flush_act_valid && (!flush_entry.open || (lane_room[flush_lane] && !units_event_now));
  assign flush_stall = flush_act_valid && !flush_act;
  assign flush_pick  = state == S_FLUSH_RUN && flush_picking && !flush_stall;

  // LINK-LOG INVALIDATIONS
  // Taken through registers on both sides, with the lane worked out here.
  // An invalidation still in this buffer keeps the cell path held after
  // the scheduler has dropped its hold.
  logic              log_valid, take_log;
  logic [FLOW_W-1:0] log_flow;
  logic [1:0]        log_lane;

  skid_buffer #(.WIDTH(FLOW_W + 2)) log_stage (
    .clk       (clk_core),
    .clear     (rst_core),
    .in_data   ({lane_of(log_inval_flow), log_inval_flow}),
    .in_valid  (log_inval_valid),
    .in_ready  (log_inval_ready),
    .out_data  ({log_lane, log_flow}),
    .out_valid (log_valid),
    .out_ready (take_log)
  );

  // COMMAND PLACE
  // A FLOW_CMD goes behind every descriptor that had reached clk_core when
  // the command was offered, and ahead of every later one, whatever the
  // cell path is waiting on. The limit follows the FIFO's count until the
  // command is offered and then holds. The count restarts at zero when the
  // FIFO is reset, which the limit sees as a count behind it and follows.
  logic [DESC_COUNT_W-1:0] command_limit, limit_lead, head_lead;
  logic                    desc_first;

  assign limit_lead = desc_visible - command_limit;
  assign head_lead  = desc_index - command_limit;
  assign desc_first = desc_valid && head_lead[DESC_COUNT_W-1];

  always_ff @(posedge clk_core) begin
    if (rst_core || !flow_cmd_valid || limit_lead[DESC_COUNT_W-1])
      command_limit <= desc_visible;
  end

  // ARBITRATION
  // A link clean-up holds the cell path from the cycle of the loss, whose
  // flush request arrives in that cycle, until its last invalidation has
  // been taken. The flush goes first, then the invalidations, one per cycle
  // when their lanes are free, and then commands and cells in the order in
  // which they reached clk_core. Invalidations come only while the hold is
  // up. A staged entry load of the cycle keeps the invalidation back, so
  // that the two never meet in one cycle.
  logic take_desc, take_command, take_flush;

  always_comb begin
    take_flush   = 1'b0;
    take_desc    = 1'b0;
    take_command = 1'b0;
    take_log     = 1'b0;
    if (state == S_IDLE && init_done) begin
      if (rx_flush_request && !rx_flush_done || flush_pending)
        take_flush = 1'b1;
      else if (log_valid)
        take_log = lane_room[log_lane] && !units_event_now && !entry_load;
      else if (!cleanup_hold) begin
        if (flow_cmd_valid && !desc_first)
          take_command = 1'b1;
        else if (desc_valid)
          take_desc = 1'b1;
      end
    end
  end

  assign desc_ready      = take_desc;
  assign flow_cmd_ready  = take_command;
  assign has_slot        = desc.kind != CELL_NOSLOT && desc.slot != NO_SLOT;
  assign report          = take_desc && has_slot;

  // TABLE READ PORT
  always_comb begin
    table_read         = take_desc || flush_pick;
    table_read_address = take_desc ? desc.channel : flush_pick_channel;
  end

  // CELL PATH DECISIONS
  logic [7:0]  expected_seq;
  logic        error_now, length_bad, continuing;
  logic [5:0]  cells_before;
  logic [10:0] length_before;

  always_comb begin
    expected_seq  = table_r.seq;
    gap           = cell_q.seq != expected_seq;
    continuing    = table_r.open && !(gap || cell_q.abort_cell || cell_q.sop);
    cells_before  = cell_q.sop ? 6'd0 : table_r.cells;
    length_before = cell_q.sop ? 11'd0 : table_r.length;
    length_bad    = cell_q.valid == 6'd0 || cell_q.valid > 6'd56 || (cell_q.valid != 6'd56 && !cell_q.eop);
    error_now     = !cell_q.ppar_ok || length_bad;
  end

  // LANE OF THE STATE
  // One register holds the lane that the current state loads its entry into,
  // so the lane's readiness is a single selection. Flushes keep their own.
  logic target_free;

  assign target_free = lane_free[target_lane];

  // JOB ROOM OF THE CELL'S LANE
  // Taken from the lane's registered job room a cycle ahead, to keep the
  // walker's queues off the cell path. The value is two cycles old and still
  // counts the job of the previous closing cell, because closing cells fire
  // at least four cycles apart.
  logic [1:0] eval_lane;
  logic       new_job_ready;

  assign eval_lane = lane_of(cell_q.sop ? cell_q.flow : table_r.flow);

  always_ff @(posedge clk_core)
    new_job_ready <= job_ready[state == S_EVAL ? eval_lane : new_lane];

  // ACTION PLAN
  // Each state below completes when every resource it needs is free: the
  // target lane's entry register, the walker's job queue, and the event
  // register, which belongs to the UNITS compare in the cycles it reports.
  logic        fire, event_load, table_write_fire, nosop_now;
  logic [31:0] event_next, stat_next;
  logic [1:0]  command_lane;
  lane_entry_t window_entry, command_entry;

  assign nosop_now    = action == CELL_DROP && !cell_q.abort_cell && nosop_event;

  always_comb begin
    window_entry             = '0;
    window_entry.kind        = ENTRY_WINDOW;
    window_entry.flow        = new_flow;
    window_entry.channel     = cell_q.channel;
    window_entry.cells       = new_cells;
    window_entry.payload_len = new_length;
    window_entry.cont        = !starting && table_r.cont;
    window_entry.last        = cell_q.eop;
    window_entry.charge      = charge_of(new_length);
    window_entry.arrival     = cell_arrival;

    command_entry = invalidation_of(command_flow, '0);
    case (command_op)
      CMD_READ: begin
        command_entry.kind = ENTRY_READ;
        command_entry.tag  = command_tag;
      end
      CMD_NORMAL: begin
        command_entry.kind = ENTRY_MODE;
        command_entry.mode = MODE_NORMAL;
      end
      CMD_BYPASS: begin
        command_entry.kind = ENTRY_MODE;
        command_entry.mode = MODE_BYPASS;
      end
      default: ;
    endcase
  end

  always_comb begin
    fire             = 1'b0;
    event_load       = 1'b0;
    event_next       = '0;
    stat_next        = '0;
    table_write_fire = 1'b0;

    case (state)
      S_IDLE: begin
        event_load = take_log;
        event_next = event_of(EV_LINK_LOG, '0, 1'b1, log_flow);
      end

      S_EVAL: begin
        stat_next[ST_SEQ_GAP] = cell_q.seq != expected_seq;
      end

      S_OLD: begin
        fire       = !units_event_now && (!old_discard || target_free);
        event_load = fire;
        event_next = old_discard ? event_of(old_cause, cell_q.channel, 1'b1, table_r.flow)
                                 : event_of(EV_SEQ_GAP, cell_q.channel, 1'b0, '0);
        stat_next[ST_DISCARDED] = fire && old_discard;
        stat_next[ST_SOP_OPEN]  = fire && old_discard && old_cause == EV_SOP_OPEN;
      end

      S_CELL: begin
        case (action)
          CELL_DROP:   fire = !nosop_now || !units_event_now;
          CELL_ERROR:  fire = joining || (target_free && !units_event_now);
          default:     fire = !closes || (target_free && new_job_ready);
        endcase
        table_write_fire = fire;
        if (action == CELL_DROP) begin
          stat_next[ST_ABORT]  = fire && cell_q.abort_cell;
          stat_next[ST_NO_SOP] = fire && !cell_q.abort_cell;
          event_load = fire && nosop_now;
          event_next = event_of(EV_NO_SOP, cell_q.channel, 1'b1, cell_q.flow);
        end else if (action == CELL_ERROR) begin
          event_load = fire && !joining;
          event_next = event_of(error_is_length ? EV_BAD_LENGTH : EV_PAYLOAD_PARITY,
                                cell_q.channel, 1'b1, new_flow);
          stat_next[ST_PAYLOAD]   = event_load;
          stat_next[ST_DISCARDED] = event_load;
        end else begin
          stat_next[ST_ACCEPTED] = fire;
          stat_next[ST_CLOSED]   = fire && closes;
        end
      end

      S_DISCARD: begin
        fire       = target_free && !units_event_now;
        event_load = fire;
        event_next = event_of(error_is_length ? EV_BAD_LENGTH : EV_PAYLOAD_PARITY,
                              cell_q.channel, 1'b1, new_flow);
        stat_next[ST_PAYLOAD]   = fire;
        stat_next[ST_DISCARDED] = fire;
      end

      S_COMMAND: begin
        fire = target_free && !units_event_now;
      end

      S_FLUSH_RUN: begin
        event_load = flush_act && flush_entry.open;
        event_next = event_of(EV_FLUSH, flush_act_channel, 1'b1, flush_entry.flow);
        stat_next[ST_DISCARDED] = flush_act && flush_entry.open;
      end

      default: ;
    endcase

    stat_next[ST_UNITS]      = orphan_pending != '0;
    stat_next[ST_RX_LOSS]    = rx_loss_event;
    stat_next[ST_INVALIDATE] = (entry_load && entry_data.kind == ENTRY_INVALIDATE) || direct_load;
  end

  always_comb begin
    direct_load    = take_log || (state == S_FLUSH_RUN && flush_act && flush_entry.open);
    direct_lane    = take_log ? log_lane : flush_lane;
    direct_flow    = take_log ? log_flow : flush_entry.flow;
    direct_channel = take_log ? '0 : flush_act_channel;
  end

  // Entry load of this cycle, as the sequencer below stages it. Every
  // state loads into its target lane.
  always_comb begin
    load_next = 1'b0;
    load_lane = target_lane;
    case (state)
      S_OLD:     load_next = fire && old_discard;
      S_CELL:    load_next = fire && (action == CELL_ERROR ? !joining : action != CELL_DROP && closes);
      S_DISCARD: load_next = fire;
      S_COMMAND: load_next = fire;
      default: ;
    endcase
  end

  // TABLE WRITE PORT
  // The cell path writes in the cycle its cell completes, so the next
  // descriptor's read (one cycle later at the earliest) sees it. A flush
  // writes each channel it visits, and S_CLEAR empties the table.
  logic [CHANNEL_W-1:0] clear_channel;

  always_comb begin
    table_write         = table_write_fire;
    table_write_address = cell_q.channel;
    table_write_data        = table_r;
    table_write_data.flow   = new_flow;
    table_write_data.seq    = cell_q.seq + 8'd1;
    table_write_data.cells  = (action != CELL_ACCEPT || closes) ? 6'd0 : new_cells;
    table_write_data.length = (action != CELL_ACCEPT || closes) ? 11'd0 : new_length;
    table_write_data.head   = joining ? table_r.head : cell_q.slot;
    table_write_data.tail   = cell_q.slot;
    table_write_data.cont   = (action == CELL_ACCEPT && closes) ? !cell_q.eop
                            : (!starting && table_r.cont);
    table_write_data.open   = action == CELL_ACCEPT && !(closes && cell_q.eop);
    table_write_data.drop   = action != CELL_ACCEPT;

    if (state == S_FLUSH_RUN) begin
      table_write         = flush_act && (flush_entry.open || flush_is_rx);
      table_write_address = flush_act_channel;
      table_write_data    = flush_entry;
      table_write_data.open = 1'b0;
      table_write_data.drop = flush_entry.drop || flush_entry.open;
      if (flush_is_rx)
        table_write_data.seq = '0;
    end else if (state == S_CLEAR) begin
      table_write         = 1'b1;
      table_write_address = clear_channel;
      table_write_data    = '0;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk_core) begin
    op_valid     <= 1'b0;
    entry_load   <= 1'b0;
    job_valid    <= 1'b0;
    charge_valid <= 1'b0;
    unhand       <= 1'b0;
    units_stage1 <= 1'b0;

    if (rst_core) begin
      state            <= S_CLEAR;
      clear_channel    <= '0;
      flush_pending    <= 1'b0;
      device_units     <= '0;
      rx_flush_done    <= 1'b0;
      flush_is_rx      <= 1'b0;
      flush_read_valid <= 1'b0;
      flush_copy_valid <= 1'b0;
      flush_act_valid  <= 1'b0;
      charge           <= '0;
    end else begin
      if (flush_req)
        flush_pending <= 1'b1;
      if (!rx_flush_request)
        rx_flush_done <= 1'b0;

      case (state)

        S_CLEAR: begin
          clear_channel <= clear_channel + 1'b1;
          if (clear_channel == CHANNEL_W'(CHANNELS - 1))
            state <= S_IDLE;
        end

        // REQUEST SELECTION
        S_IDLE: begin
          if (take_flush) begin
            flush_is_rx <= rx_flush_request && !rx_flush_done;
            if (!(rx_flush_request && !rx_flush_done))
              flush_pending <= 1'b0;
            flush_wait <= 2'd2;
            state      <= S_FLUSH_WAIT;
          end else if (take_command) begin
            command_flow <= flow_cmd_flow;
            command_lane <= lane_of(flow_cmd_flow);
            target_lane  <= lane_of(flow_cmd_flow);
            command_op   <= flow_cmd_op;
            command_tag  <= flow_cmd_tag;
            state        <= S_COMMAND;
          end else if (take_desc) begin
            cell_q       <= desc;
            cell_arrival <= desc_arrival;
            if (desc.kind == CELL_GOOD) begin
              state <= S_LOAD;
            end else if (has_slot) begin
              // Header parity or framing error: the slot goes straight back
              op_valid <= 1'b1;
              op_kind  <= OP_PUSH;
              op_first <= desc.slot;
            end
          end
        end

        // TABLE READ
        S_LOAD: state <= S_EVAL;

        // OUTCOME
        S_EVAL: begin
          old_discard     <= table_r.open && (gap || cell_q.abort_cell || cell_q.sop);
          old_cause       <= gap ? EV_SEQ_GAP : cell_q.abort_cell ? EV_ABORT : EV_SOP_OPEN;
          old_lane        <= lane_of(table_r.flow);
          starting        <= cell_q.sop;
          new_flow        <= cell_q.sop ? cell_q.flow : table_r.flow;
          new_lane        <= eval_lane;
          joining         <= cells_before != '0;
          new_cells       <= cells_before + 6'd1;
          new_length      <= length_before + 11'(cell_q.valid);
          closes          <= cell_q.eop || cells_before == 6'(MAX_CELLS - 1);
          nosop_event     <= !(table_r.drop || gap);
          error_is_length <= cell_q.ppar_ok;
          units_ahead     <= cell_q.units - device_units;
          if (cell_q.abort_cell || (!cell_q.sop && !continuing))
            action <= CELL_DROP;
          else if (error_now)
            action <= CELL_ERROR;
          else
            action <= CELL_ACCEPT;
          if (gap || (table_r.open && (cell_q.abort_cell || cell_q.sop))) begin
            state       <= S_OLD;
            target_lane <= lane_of(table_r.flow);
          end else begin
            state       <= S_CELL;
            target_lane <= eval_lane;
          end
        end

        // WINDOW BEFORE THE CELL
        // A SEQ gap, an abort or a SOP ends the open window. A gap with no
        // open window still writes its event, without a flow.
        S_OLD: begin
          op_kind    <= OP_SPLICE;
          op_first   <= table_r.head;
          op_last    <= table_r.tail;
          op_count   <= table_r.cells;
          entry_lane <= old_lane;
          entry_data <= invalidation_of(table_r.flow, cell_q.channel);
          if (fire) begin
            op_valid    <= old_discard && table_r.cells != '0;
            entry_load  <= old_discard;
            target_lane <= new_lane;
            state       <= S_CELL;
          end
        end

        // THE CELL
        S_CELL: begin
          case (action)
            CELL_DROP: begin
              op_kind  <= OP_PUSH;
              op_first <= cell_q.slot;
            end
            CELL_ERROR: begin
              op_kind    <= joining ? OP_APPEND : OP_PUSH;
              op_first   <= joining ? table_r.tail : cell_q.slot;
              op_last    <= cell_q.slot;
              entry_lane <= new_lane;
              entry_data <= invalidation_of(new_flow, cell_q.channel);
            end
            default: begin
              op_kind    <= OP_APPEND;
              op_first   <= table_r.tail;
              op_last    <= cell_q.slot;
              entry_lane <= new_lane;
              entry_data <= window_entry;
              job_head   <= joining ? table_r.head : cell_q.slot;
              job_count  <= new_cells;
              job_lane   <= new_lane;
              charge     <= window_entry.charge;
            end
          endcase

          if (fire) begin
            device_units  <= cell_q.units;
            units_charge  <= '0;
            units_channel <= cell_q.channel;
            units_stage1  <= 1'b1;
            state         <= S_IDLE;

            case (action)
              CELL_DROP: op_valid <= 1'b1;

              // With a window open, the cell is linked to it and the whole
              // chain dropped in S_DISCARD.
              CELL_ERROR: begin
                op_valid   <= 1'b1;
                entry_load <= !joining;
                if (joining) begin
                  units_stage1 <= 1'b0;
                  state        <= S_DISCARD;
                end
              end

              default: begin
                op_valid     <= joining;
                entry_load   <= closes;
                job_valid    <= closes;
                charge_valid <= closes;
                if (closes)
                  units_charge <= window_entry.charge;
              end
            endcase
          end
        end

        // WINDOW WITH A BAD CELL
        S_DISCARD: begin
          op_kind    <= OP_SPLICE;
          op_first   <= table_r.head;
          op_last    <= cell_q.slot;
          op_count   <= new_cells;
          entry_lane <= new_lane;
          entry_data <= invalidation_of(new_flow, cell_q.channel);
          if (fire) begin
            op_valid     <= 1'b1;
            entry_load   <= 1'b1;
            units_stage1 <= 1'b1;
            state        <= S_IDLE;
          end
        end

        // HOST COMMANDS
        S_COMMAND: begin
          entry_lane <= command_lane;
          entry_data <= command_entry;
          if (fire) begin
            entry_load <= 1'b1;
            state      <= S_IDLE;
          end
        end

        // FLUSH
        // The hand-over has been stopped for two cycles before the slots
        // held by the receiver are returned.
        S_FLUSH_WAIT: begin
          flush_wait         <= flush_wait - 2'd1;
          flush_pick_channel <= '0;
          flush_picking      <= 1'b1;
          if (flush_wait == 2'd0) begin
            unhand <= flush_is_rx;
            state  <= S_FLUSH_RUN;
          end
        end

        S_FLUSH_RUN: begin
          if (!flush_stall) begin
            flush_read_valid   <= flush_pick;
            flush_read_channel <= flush_pick_channel;
            flush_copy_valid   <= flush_read_valid;
            flush_copy_channel <= flush_read_channel;
            flush_act_valid    <= flush_copy_valid;
            flush_act_channel  <= flush_copy_channel;
            if (flush_copy_valid) begin
              flush_entry <= table_r;
              flush_lane  <= lane_of(table_r.flow);
            end
            if (flush_pick) begin
              flush_pick_channel <= flush_pick_channel + 1'b1;
              if (flush_pick_channel == CHANNEL_W'(CHANNELS - 1))
                flush_picking <= 1'b0;
            end
          end
          op_kind    <= OP_SPLICE;
          op_first   <= flush_entry.head;
          op_last    <= flush_entry.tail;
          op_count   <= flush_entry.cells;
          if (flush_act && flush_entry.open)
            op_valid <= flush_entry.cells != '0;
          if (!flush_picking && !flush_read_valid && !flush_copy_valid && !flush_stall)
            state <= S_FLUSH_END;
        end

        S_FLUSH_END: begin
          flush_act_valid <= 1'b0;
          if (flush_is_rx) begin
            // The host clears UNITS and every SEQ when rx_ready falls
            device_units  <= '0;
            rx_flush_done <= 1'b1;
          end
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // EVENTS AND STATISTICS
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stat_core   <= '0;
      event_valid <= 1'b0;
      event_word  <= '0;
    end else begin
      stat_core   <= stat_next;
      event_valid <= event_load || units_event_now;
      event_word  <= units_event_now ? event_of(EV_UNITS, units_channel, 1'b0, '0) : event_next;
    end
  end

  // UNITS COMPARE AND RETURNS
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      units_stage2   <= 1'b0;
      units_diff     <= '0;
      orphan_pending <= '0;
    end else begin
      units_stage2 <= units_stage1;
      units_diff   <= units_ahead - 16'(units_charge);
      orphan_pending <= orphan_pending
                        + ((units_stage2 && !units_diff[15]) ? 17'(units_diff) : 17'd0)
                        - 17'(orphan_pending != '0);
    end
  end

  assign unit_orphan_count = 6'(orphan_pending != '0);

  // CELL CREDITS
  // The grant at the rise of rx_ready counts the slots clk_rx holds less
  // the credits still queued here, which go out as returns of their own.
  assign free_slots = 12'(handed) > credit_pending ? 12'(handed) - credit_pending : '0;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      credit_pending <= '0;
    else
      credit_pending <= credit_pending + 12'(credit_add) - 12'(cell_return_count);
  end

  assign cell_return_count = credit_pending > 12'd3 ? 2'd3 : credit_pending[1:0];

`ifndef SYNTHESIS
  // CHECKS
  logic       load_next_last;
  logic [1:0] load_lane_last;

  always_ff @(posedge clk_core) begin
    load_next_last <= load_next && !rst_core;
    load_lane_last <= load_lane;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core) begin
      assert (!(report && desc.slot != oldest_handed))
        else $error("ingress_core: descriptor slot %0d is not the oldest handed slot %0d",
                    desc.slot, oldest_handed);
      assert (!(state == S_EVAL && cell_q.kind != CELL_GOOD))
        else $error("ingress_core: bad descriptor kind in the cell path");
      assert (!(event_load && units_event_now))
        else $error("ingress_core: two events in one cycle");
      for (int l = 0; l < LANES; l++)
        assert (lane_free[l] == (!entry_valid[l] && !(entry_load && entry_lane == 2'(l))))
          else $error("ingress_core: lane %0d free flag out of step", l);
      assert (!(entry_load && entry_lane != load_lane_last))
        else $error("ingress_core: entry loaded into lane %0d, staged for lane %0d", entry_lane, load_lane_last);
      assert (entry_load == load_next_last)
        else $error("ingress_core: entry load not staged");
      assert (!(entry_load && direct_load))
        else $error("ingress_core: staged and direct entry loads in one cycle");
      assert (!(direct_load && !lane_room[direct_lane]))
        else $error("ingress_core: direct entry load into busy lane %0d", direct_lane);
      assert (!(take_desc && flow_cmd_valid && !cleanup_hold && !desc_first))
        else $error("ingress_core: descriptor taken ahead of an older command");
    end
  end
`endif

endmodule
