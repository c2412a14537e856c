// Unit testbench of ingress_core against a model of the cell outcome table.
`timescale 1ns / 1ps

module ingress_core_tb;
  import normalizer_pkg::*;

  localparam int HAND_DEPTH = HAND_SLOTS;
  localparam logic [SLOT_W-1:0] NO_SLOT = '1;

  // CLOCKS
  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  logic rx_toggle = 1'b0;
  bit   rx_clock_running = 1'b1;

  always #5.555 clk_core = !clk_core;

  // clk_rx divided by 16, one edge every 128 ns at the nominal rate
  realtime toggle_period = 128.0;

  always begin
    #(toggle_period);
    if (rx_clock_running)
      rx_toggle = !rx_toggle;
  end

  // DUT
  cell_desc_t        desc;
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

  ingress_core #(.HAND_DEPTH(HAND_DEPTH)) dut (.*);

  // RUN OPTIONS
  // +fault=N plants a fault so that the checker can be seen to fail: 1 swaps
  // an expected event cause, 2 drops one expected credit, 3 holds a second
  // lane's slot stream in the starvation test, 4 leaves out every expected
  // invalidation that repeats its flow's latest entry, as a list of recent
  // invalidations once did, 5 expects a credit for every slot a lane frees,
  // 6 lets the host send 8 cells beyond its credits while the cell path
  // waits, 7 opens the lane queues for 300 cycles of that wait, 8
  // expects one slot more than the receiver holds at the rise of
  // rx_ready_core, 9 takes the grant as every free slot of the pool, 10
  // expects commands 0 and 3 to be dropped as in release 1.0, 11 expects
  // each read one tag further on, and 12 leaves the queued descriptors out
  // of desc_visible, so that a command goes ahead of the cells that wait.
  int fault = 0;
  int seed  = 1;
  bit debug = 1'b0;

  // RESULTS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // SLOT STATES
  typedef enum int {SL_FREE, SL_HANDED, SL_USED, SL_LANE} slot_state_t;
  slot_state_t slot_state[SLOTS];

  // RECEIVER STAND-IN
  // Slots handed over queue up as in the crossing FIFO. Descriptors wait
  // in a queue and go to the DUT one at a time.
  int          handed_q[$];
  cell_desc_t  desc_q[$];
  int          integrity_errors = 0;
  int          hand_overs = 0;

  bit hand_stall = 1'b0;

  assign hand_ready = !rx_fifo_rst && handed_q.size() < HAND_DEPTH && !hand_stall;

  always @(posedge clk_core)
    hand_stall <= $urandom_range(0, 9) == 0;

  always @(posedge clk_core) begin
    if (rx_fifo_rst) begin
      handed_q.delete();
      desc_q.delete();
    end else if (hand_valid && hand_ready) begin
      if (slot_state[hand_slot] != SL_FREE) begin
        integrity_errors++;
        $display("FAIL %0t: slot %0d handed over while in state %0d", $time, hand_slot,
                 slot_state[hand_slot]);
      end
      slot_state[hand_slot] = SL_HANDED;
      handed_q.push_back(int'(hand_slot));
      hand_overs++;
      expect_credits++;
    end
  end

  // Slots that the receiver holds, those of cells not yet taken included
  function automatic int receiver_holds();
    int held = handed_q.size();
    foreach (desc_q[i])
      if (desc_q[i].kind != CELL_NOSLOT && desc_q[i].slot != NO_SLOT)
        held++;
    return held;
  endfunction

  // A queued descriptor counts as seen by clk_core, as in the FIFO's counts
  int unsigned desc_taken = 0;

  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      void'(desc_q.pop_front());
      desc_taken++;
    end
    if (rx_fifo_rst)
      desc_taken = 0;
    desc_valid   <= desc_q.size() != 0 && !rx_fifo_rst;
    desc_index   <= DESC_COUNT_W'(desc_taken);
    desc_visible <= DESC_COUNT_W'(desc_taken + (rx_fifo_rst || fault == 12 ? 0 : desc_q.size()));
    if (desc_q.size() != 0)
      desc <= desc_q[0];
  end

  // Receiver trains 60 cycles after it leaves reset
  int trained_delay = 0;
  bit force_untrained = 1'b0;

  always @(posedge clk_core) begin
    if (rx_hold || force_untrained) begin
      trained_delay = 0;
      rx_trained <= 1'b0;
    end else if (trained_delay < 60) begin
      trained_delay++;
    end else begin
      rx_trained <= 1'b1;
    end
  end

  // LANE STAND-INS
  int lane_ready_percent = 90;
  int free_q[LANES][$];
  bit slot_hold[LANES] = '{default: 1'b0};
  bit entry_hold[LANES] = '{default: 1'b0};
  bit free_hold = 1'b0;                     // lanes keep the slots they have read
  int lane_frees = 0;

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      entry_ready[l] <= !entry_hold[l] && $urandom_range(0, 99) < lane_ready_percent;
      slot_ready[l]  <= !slot_hold[l] && $urandom_range(0, 99) < lane_ready_percent;
    end
  end

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (slot_free_valid[l] && slot_free_ready[l]) begin
        slot_state[slot_free[l]] = SL_FREE;
        lane_frees++;
        if (fault == 5)
          expect_credits++;
        void'(free_q[l].pop_front());
      end
    end
    for (int l = 0; l < LANES; l++) begin
      slot_free_valid[l] <= free_q[l].size() != 0 && !free_hold && $urandom_range(0, 3) == 0;
      if (free_q[l].size() != 0)
        slot_free[l] <= SLOT_W'(free_q[l][0]);
    end
  end

  // MODEL
  // Channel state of the outcome table, kept from the descriptors the DUT
  // accepts, in the order it accepts them.
  class channel_model;
    bit open, drop;
    int seq, flow, cells, length;
    bit cont;
    int slots[$];
  endclass

  channel_model model_channel[CHANNELS];
  lane_entry_t  expect_entry[LANES][$];
  bit           invalidated[int];           // the flow's latest entry is an invalidation
  int           expect_slot[LANES][$];
  logic [31:0]  expect_event[$];
  int           expect_stat[32];
  int           expect_credits = 0, expect_orphans = 0, expect_charge = 0;
  int           windows_closed[LANES] = '{default: 0};
  int           device_units = 0;

  function automatic logic [31:0] event_of(int cause, int channel, bit known, int flow);
    return {1'b1, 4'(cause), 6'(channel), known, 3'b000, known ? 17'(flow) : 17'd0};
  endfunction

  function automatic lane_entry_t invalidation_of(int flow, int channel);
    lane_entry_t value = '0;
    value.kind    = ENTRY_INVALIDATE;
    value.flow    = FLOW_W'(flow);
    value.channel = CHANNEL_W'(channel);
    return value;
  endfunction

  function automatic string entry_text(lane_entry_t e);
    return $sformatf("{kind %0d flow %0d channel %0d cells %0d length %0d cont %0d last %0d charge %0d mode %0d tag %0d}",
                     e.kind, e.flow, e.channel, e.cells, e.payload_len, e.cont, e.last, e.charge, e.mode, e.tag);
  endfunction

  // Every ingress error of an open window loads its own invalidation, even
  // one that repeats the flow's latest entry.
  function automatic void expect_push(lane_entry_t e, bit from_cell);
    int  flow = int'(e.flow);
    bit  repeated = e.kind == ENTRY_INVALIDATE && invalidated.exists(flow) && invalidated[flow];
    if (!(fault == 4 && from_cell && repeated))
      expect_entry[lane_of(e.flow)].push_back(e);
    invalidated[flow] = e.kind == ENTRY_INVALIDATE;
  endfunction

  function automatic void model_release(int slot_number);
    slot_state[slot_number] = SL_FREE;
  endfunction

  function automatic void model_discard(int c, int cause);
    channel_model m = model_channel[c];
    expect_event.push_back(event_of(cause, c, 1'b1, m.flow));
    expect_push(invalidation_of(m.flow, c), cause != 10);
    expect_stat[10]++;
    expect_stat[15]++;
    foreach (m.slots[i])
      model_release(m.slots[i]);
    m.slots.delete();
    m.open   = 1'b0;
    m.cells  = 0;
    m.length = 0;
  endfunction

  function automatic void model_cell(cell_desc_t d);
    channel_model m;
    int           c, charge_now, difference;
    bit           error;

    if (d.kind != CELL_NOSLOT && d.slot != NO_SLOT)
      slot_state[d.slot] = SL_USED;
    if (d.kind == CELL_NOSLOT)
      return;
    if (d.kind != CELL_GOOD) begin
      if (d.slot != NO_SLOT)
        model_release(int'(d.slot));
      return;
    end

    c = int'(d.channel);
    m = model_channel[c];

    // SEQ gap
    if (int'(d.seq) != m.seq) begin
      expect_stat[4]++;
      if (m.open)
        model_discard(c, 2);
      else
        expect_event.push_back(event_of(2, c, 1'b0, 0));
      m.drop = 1'b1;
    end
    m.seq = (int'(d.seq) + 1) % 256;

    charge_now = 0;
    if (d.abort_cell) begin
      expect_stat[5]++;
      if (m.open)
        model_discard(c, 3);
      m.drop = 1'b1;
      model_release(int'(d.slot));
    end else if (!d.sop && !m.open) begin
      expect_stat[7]++;
      if (!m.drop)
        expect_event.push_back(event_of(5, c, 1'b1, int'(d.flow)));
      m.drop = 1'b1;
      model_release(int'(d.slot));
    end else begin
      if (d.sop && m.open) begin
        expect_stat[6]++;
        model_discard(c, 4);
      end
      if (d.sop) begin
        m.open   = 1'b1;
        m.drop   = 1'b0;
        m.flow   = int'(d.flow);
        m.cells  = 0;
        m.length = 0;
        m.cont   = 1'b0;
      end
      error = !d.ppar_ok || d.valid == 0 || d.valid > 56 || (d.valid != 56 && !d.eop);
      m.slots.push_back(int'(d.slot));
      if (error) begin
        expect_stat[8]++;
        model_discard(c, d.ppar_ok ? 6 : 1);
        m.drop = 1'b1;
      end else begin
        expect_stat[0]++;
        m.cells++;
        m.length += int'(d.valid);
        if (d.eop || m.cells == MAX_CELLS) begin
          lane_entry_t e = '0;
          int lane = lane_of(FLOW_W'(m.flow));
          e.kind        = ENTRY_WINDOW;
          e.flow        = FLOW_W'(m.flow);
          e.channel     = CHANNEL_W'(c);
          e.cells       = 6'(m.cells);
          e.payload_len = 11'(m.length);
          e.cont        = m.cont;
          e.last        = d.eop;
          e.charge      = charge_of(11'(m.length));
          expect_push(e, 1'b0);
          windows_closed[lane]++;
          foreach (m.slots[i])
            expect_slot[lane].push_back(m.slots[i]);
          m.slots.delete();
          charge_now = int'(e.charge);
          expect_charge += charge_now;
          device_units = (device_units + charge_now) % 65536;
          expect_stat[9]++;
          m.cells  = 0;
          m.length = 0;
          if (d.eop)
            m.open = 1'b0;
          else
            m.cont = 1'b1;
        end
      end
    end

    // UNITS compare
    difference = (int'(d.units) - device_units + 65536) % 65536;
    if (difference != 0 && difference < 32768) begin
      expect_orphans += difference;
      expect_stat[16] += difference;
    end else if (difference != 0) begin
      expect_event.push_back(event_of(7, c, 1'b0, 0));
    end
    device_units = int'(d.units);
  endfunction

  function automatic void model_flush(bit rx);
    for (int c = 0; c < CHANNELS; c++) begin
      if (model_channel[c].open) begin
        model_discard(c, 10);
        model_channel[c].drop = 1'b1;
      end
    end
    if (rx) begin
      foreach (handed_q[i])
        slot_state[handed_q[i]] = SL_FREE;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[s] == SL_HANDED)
          slot_state[s] = SL_FREE;
      end
      for (int c = 0; c < CHANNELS; c++)
        model_channel[c].seq = 0;
      device_units = 0;
    end
  endfunction

  // Every command loads one entry, and only its kind's fields are set
  function automatic void model_command(int flow, int op, int tag, bit from_log);
    lane_entry_t e = invalidation_of(flow, 0);
    case (2'(op))
      CMD_READ: begin
        e.kind = ENTRY_READ;
        e.tag  = READ_TAG_W'(fault == 11 ? tag + 1 : tag);
      end
      CMD_NORMAL: begin
        e.kind = ENTRY_MODE;
        e.mode = MODE_NORMAL;
      end
      CMD_BYPASS: begin
        e.kind = ENTRY_MODE;
        e.mode = MODE_BYPASS;
      end
      default: expect_stat[15]++;
    endcase
    if (!(fault == 10 && (2'(op) == CMD_READ || 2'(op) == CMD_BYPASS)))
      expect_push(e, 1'b0);
    if (from_log)
      expect_event.push_back(event_of(11, 0, 1'b1, flow));
  endfunction

  // Model updates follow the DUT's acceptance order
  always @(posedge clk_core) begin
    if (!rst_core) begin
      if (dut.take_flush)
        model_flush(dut.rx_flush_request && !dut.rx_flush_done);
      if (desc_valid && desc_ready)
        model_cell(desc);
      if (flow_cmd_valid && flow_cmd_ready)
        model_command(int'(flow_cmd_flow), int'(flow_cmd_op), int'(flow_cmd_tag), 1'b0);
      if (log_inval_valid && log_inval_ready)
        model_command(int'(log_inval_flow), 1, 0, 1'b1);
    end
  end

  // OUTPUT CHECKS
  int seen_credits = 0, seen_orphans = 0, seen_charge = 0;
  int seen_stat[32];
  int entry_errors = 0, slot_errors = 0, event_errors = 0;
  int invalidations_seen = 0;

  always @(posedge clk_core) begin
    if (!rst_core) begin
      for (int l = 0; l < LANES; l++) begin
        if (entry_valid[l] && entry_ready[l]) begin
          if (entry[l].kind == ENTRY_INVALIDATE)
            invalidations_seen++;
          if (expect_entry[l].size() == 0) begin
            entry_errors++;
            $display("FAIL %0t: lane %0d unexpected entry %s", $time, l, entry_text(entry[l]));
          end else begin
            lane_entry_t e;
            e = expect_entry[l].pop_front();
            if (e !== entry[l]) begin
              entry_errors++;
              $display("FAIL %0t: lane %0d entry %s, expected %s", $time, l, entry_text(entry[l]),
                     entry_text(e));
            end
          end
        end
        if (slot_valid[l] && slot_ready[l]) begin
          if (expect_slot[l].size() == 0 || expect_slot[l][0] != int'(slot[l])) begin
            slot_errors++;
            $display("FAIL %0t: lane %0d slot %0d, expected %0d", $time, l, slot[l],
                     expect_slot[l].size() != 0 ? expect_slot[l][0] : -1);
          end
          if (expect_slot[l].size() != 0)
            void'(expect_slot[l].pop_front());
          slot_state[slot[l]] = SL_LANE;
          free_q[l].push_back(int'(slot[l]));
        end
      end
      if (event_valid) begin
        logic [31:0] e;
        e = expect_event.size() != 0 ? expect_event.pop_front() : 32'hDEAD_DEAD;
        if (fault == 1 && e[30:27] == 4'd2)
          e[30:27] = 4'd3;
        if (e !== event_word) begin
          event_errors++;
          $display("FAIL %0t: event %08h, expected %08h", $time, event_word, e);
        end
      end
      seen_credits += int'(cell_return_count);
      seen_orphans += int'(unit_orphan_count);
      if (charge_valid)
        seen_charge += int'(charge);
      for (int i = 0; i < 32; i++)
        seen_stat[i] += int'(stat_core[i]);
    end
  end

  // COMMAND PLACE
  // The limit is the count of the cycle before a command is offered. While
  // the command waits it holds, unless a FIFO reset leaves the count behind
  // it, and then it follows the count.
  logic [DESC_COUNT_W-1:0] place_limit = '0, limit_lead;
  int place_errors = 0;

  function automatic bit below_limit(input logic [DESC_COUNT_W-1:0] place);
    logic [DESC_COUNT_W-1:0] lead = place - place_limit;
    return lead[DESC_COUNT_W-1];
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core && flow_cmd_valid) begin
      if (desc_valid && desc_ready && !below_limit(desc_index)) begin
        place_errors++;
        $display("FAIL %0t: descriptor %0d taken ahead of a command, limit %0d", $time, desc_index, place_limit);
      end
      if (flow_cmd_ready && desc_valid && below_limit(desc_index)) begin
        place_errors++;
        $display("FAIL %0t: command taken ahead of descriptor %0d, limit %0d", $time, desc_index, place_limit);
      end
    end
    limit_lead = desc_visible - place_limit;
    if (rst_core || !flow_cmd_valid || limit_lead[DESC_COUNT_W-1])
      place_limit = desc_visible;
  end

  // HOST CREDITS
  // The grant is free_slots in the cycle that rx_ready_core rises, and the
  // returns from that cycle on add to it, as the credit port counts them.
  int host_credits = 0, host_credits_most = 0;
  bit ready_last = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core || !rx_ready_core) begin
      host_credits = 0;
    end else begin
      if (!ready_last)
        host_credits = fault == 9 ? int'(dut.free_count) : int'(free_slots);
      host_credits += int'(cell_return_count);
      if (host_credits > host_credits_most)
        host_credits_most = host_credits;
    end
    ready_last = rx_ready_core && !rst_core;
  end

  // A cell sent takes the receiver's oldest slot and spends one credit
  function automatic logic [SLOT_W-1:0] take_slot();
    host_credits--;
    return SLOT_W'(handed_q.pop_front());
  endfunction

  // HOST
  // Each channel keeps its SEQ, and the host keeps its UNITS count from the
  // cells it sends, as the interface note asks of it.
  int host_seq[CHANNELS];
  int host_cells[CHANNELS];
  int host_length[CHANNELS];
  int host_units = 0;

  typedef enum int {F_NONE, F_FRAMING, F_NOSLOT, F_HPAR, F_PPAR, F_GAP, F_UNITS_BEHIND} fault_t;

  task automatic send(input int channel, input int flow, input bit sop, input bit eop,
                      input int valid = 56, input bit abort_cell = 1'b0, input fault_t kind = F_NONE);
    cell_desc_t d = '0;
    bit closes;

    // A gap loses the previous SEQ value
    if (kind == F_GAP)
      host_seq[channel] = (host_seq[channel] + 1) % 256;

    if (sop) begin
      host_cells[channel]  = 0;
      host_length[channel] = 0;
    end
    closes = 1'b0;
    if (!abort_cell) begin
      host_cells[channel]++;
      host_length[channel] += valid;
      closes = eop || host_cells[channel] == MAX_CELLS;
      if (closes) begin
        host_units = (host_units + int'(charge_of(11'(host_length[channel])))) % 65536;
        host_cells[channel]  = 0;
        host_length[channel] = 0;
      end
    end

    d.kind       = CELL_GOOD;
    d.flow       = FLOW_W'(flow);
    d.channel    = CHANNEL_W'(channel);
    d.sop        = sop;
    d.eop        = eop;
    d.abort_cell = abort_cell;
    d.valid      = 6'(valid);
    d.units      = kind == F_UNITS_BEHIND ? 16'(host_units - 5) : 16'(host_units);
    d.seq        = 8'(host_seq[channel]);
    d.ppar_ok    = kind != F_PPAR;
    host_seq[channel] = (host_seq[channel] + 1) % 256;

    // The receiver takes a slot at the header
    while (kind != F_NOSLOT && handed_q.size() == 0)
      @(posedge clk_core);
    if (kind == F_NOSLOT) begin
      d.kind = CELL_NOSLOT;
      d.slot = NO_SLOT;
    end else begin
      d.slot = take_slot();
    end
    if (kind == F_FRAMING)
      d.kind = CELL_FRAMING;
    if (kind == F_HPAR)
      d.kind = CELL_HPAR;
    desc_q.push_back(d);
    repeat ($urandom_range(3, 7)) @(posedge clk_core);
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      if (desc_q.size() == 0 && !desc_valid && dut.state.name() == "S_IDLE" && !flow_cmd_valid
          && !log_inval_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic wait_idle(input string point);
    int timeout = 0;
    wait_quiet();
    while ((dut.free_count != 12'(SLOTS) || free_slots != 12'(HAND_SLOTS) || dut.credit_pending != 0
            || dut.orphan_pending != 0
            || free_q[0].size() + free_q[1].size() + free_q[2].size() + free_q[3].size() != 0)
           && timeout < 20000) begin
      @(posedge clk_core);
      timeout++;
    end
    repeat (20) @(posedge clk_core);
    check(dut.free_count == 12'(SLOTS), $sformatf("%s: %0d slots free at idle", point, dut.free_count));
    check(free_slots == 12'(HAND_SLOTS) && handed_q.size() == HAND_SLOTS,
          $sformatf("%s: %0d slots held by the receiver at idle, %0d counted for the grant", point,
                    handed_q.size(), free_slots));
    check(!rx_ready_core || host_credits == held_expected(),
          $sformatf("%s: host holds %0d cell credits at idle, the receiver %0d slots", point, host_credits,
                    held_expected()));
    if (dut.free_count != 12'(SLOTS)) begin
      int states[4] = '{0, 0, 0, 0};
      foreach (slot_state[i])
        states[slot_state[i]]++;
      $display("  handed %0d, model states free %0d handed %0d used %0d lane %0d, handed queue %0d",
               dut.handed, states[0], states[1], states[2], states[3], handed_q.size());
      foreach (slot_state[i])
        if (slot_state[i] != SL_FREE && slot_state[i] != SL_HANDED)
          $display("  slot %0d state %0d", i, slot_state[i]);
    end
    for (int l = 0; l < LANES; l++) begin
      check(expect_entry[l].size() == 0, $sformatf("%s: lane %0d %0d entries missing", point, l,
                                                   expect_entry[l].size()));
      check(expect_slot[l].size() == 0, $sformatf("%s: lane %0d %0d slots missing", point, l,
                                                  expect_slot[l].size()));
    end
    check(expect_event.size() == 0, $sformatf("%s: %0d events missing", point, expect_event.size()));
    check(seen_credits == expect_credits - (fault == 2 ? 1 : 0),
          $sformatf("%s: %0d cell credits, expected %0d", point, seen_credits,
                    expect_credits - (fault == 2 ? 1 : 0)));
    check(host_credits_most <= HAND_SLOTS,
          $sformatf("%s: host held %0d cell credits, more than the %0d slots of the receiver", point,
                    host_credits_most, HAND_SLOTS));
    check(seen_orphans == expect_orphans,
          $sformatf("%s: %0d orphan units, expected %0d", point, seen_orphans, expect_orphans));
    check(seen_charge == expect_charge,
          $sformatf("%s: charges %0d, expected %0d", point, seen_charge, expect_charge));
    check(entry_errors == 0 && slot_errors == 0 && event_errors == 0 && integrity_errors == 0,
          $sformatf("%s: %0d entry, %0d slot, %0d event, %0d integrity errors", point,
                    entry_errors, slot_errors, event_errors, integrity_errors));
    check(place_errors == 0, $sformatf("%s: %0d takes out of place around a command", point, place_errors));
    foreach (expect_stat[i])
      check(seen_stat[i] == expect_stat[i], $sformatf("%s: statistic %0d is %0d, expected %0d",
                                                       point, i, seen_stat[i], expect_stat[i]));
    entry_errors = 0;
    slot_errors = 0;
    event_errors = 0;
    integrity_errors = 0;
    place_errors = 0;
  endtask

  task automatic wait_ready(input string point);
    int timeout = 0;
    while (!rx_ready_core && timeout < 40000) begin
      @(posedge clk_core);
      timeout++;
      if (debug && timeout % 2000 == 0)
        $display("%0t rx_state %0d good %0d lost %0d init %0d trained %0d handed %0d free %0d credits %0d",
                 $time, dut.rx_state, dut.clock_good, dut.clock_lost, dut.init_done, dut.trained,
                 dut.handed, free_slots, dut.credit_pending);
    end
    check(rx_ready_core, $sformatf("%s: rx_ready_core rises", point));
    repeat (40) @(posedge clk_core);
    check_grant(point);
  endtask

  // With no cell sent since the rise, the host holds exactly the slots that
  // the receiver holds.
  function automatic int held_expected();
    return handed_q.size() + (fault == 8 ? 1 : 0);
  endfunction

  task automatic check_grant(input string point);
    int held = held_expected();
    check(host_credits == held && desc_q.size() == 0,
          $sformatf("%s: grant at the rise of rx_ready_core %0d credits, the receiver holds %0d", point,
                    host_credits, held));
  endtask

  task automatic host_restart();
    for (int c = 0; c < CHANNELS; c++) begin
      host_seq[c]    = 0;
      host_cells[c]  = 0;
      host_length[c] = 0;
    end
    host_units = 0;
  endtask

  // TESTS
  task automatic test_windows();
    // One-cell packets of every length class
    send(0, 100, 1, 1, 56);
    send(1, 101, 1, 1, 1);
    send(2, 102, 1, 1, 44);
    // Interleaved packets of several cells
    send(3, 200, 1, 0);
    send(4, 201, 1, 0);
    send(3, 200, 0, 0);
    send(4, 201, 0, 1, 30);
    send(3, 200, 0, 1, 12);
    // A packet of 80 cells: two windows of 36 and one of 8
    send(5, 300, 1, 0);
    for (int i = 1; i < 79; i++)
      send(5, 300, 0, 0);
    send(5, 300, 0, 1, 20);
    // A packet of exactly 36 cells closes once, at its EOP
    send(6, 301, 1, 0);
    for (int i = 1; i < 35; i++)
      send(6, 301, 0, 0);
    send(6, 301, 0, 1, 56);
    wait_idle("windows");
  endtask

  task automatic test_receiver_outcomes();
    // Framing error with a slot, without one, and a cell without credit
    send(7, 400, 1, 0, 56, 1'b0, F_FRAMING);
    send(7, 400, 1, 1, 56);
    begin
      cell_desc_t d = '0;
      d.kind = CELL_FRAMING;
      d.slot = NO_SLOT;
      desc_q.push_back(d);
    end
    send(8, 401, 1, 1, 56, 1'b0, F_NOSLOT);
    // Header parity error on a closing cell leaves the host's charge behind,
    // found by the UNITS compare of the next cell
    send(9, 402, 1, 0);
    send(9, 402, 0, 1, 56, 1'b0, F_HPAR);
    send(9, 403, 1, 1, 56);
    wait_idle("receiver outcomes");
  endtask

  task automatic test_channel_outcomes();
    // SEQ gap with an open window, then silent drops until SOP
    send(10, 500, 1, 0);
    send(10, 500, 0, 0, 56, 1'b0, F_GAP);
    send(10, 500, 0, 1, 56);
    send(10, 501, 1, 1, 56);
    // SEQ gap with no open window
    send(11, 502, 1, 1, 56, 1'b0, F_GAP);
    // SEQ gap on a SOP cell closes the old window and opens a new one
    send(12, 503, 1, 0);
    send(12, 504, 1, 1, 20, 1'b0, F_GAP);
    // Abort with and without an open window
    send(13, 505, 1, 0);
    send(13, 505, 0, 0, 56, 1'b1);
    send(13, 505, 0, 1, 56);
    send(14, 506, 0, 0, 56, 1'b1);
    send(14, 507, 1, 1, 56);
    // SOP on an open channel
    send(15, 508, 1, 0);
    send(15, 508, 0, 0);
    send(15, 509, 1, 1, 10);
    // Cells without SOP: one event, then silence
    send(16, 510, 0, 0);
    send(16, 510, 0, 0);
    send(16, 510, 0, 1, 3);
    // Payload parity in mid-window, on a SOP cell, and after a split
    send(17, 511, 1, 0);
    send(17, 511, 0, 0, 56, 1'b0, F_PPAR);
    send(17, 511, 0, 1, 56);
    send(18, 512, 1, 0, 56, 1'b0, F_PPAR);
    send(19, 513, 1, 0);
    for (int i = 1; i < 36; i++)
      send(19, 513, 0, 0);
    send(19, 513, 0, 0, 56, 1'b0, F_PPAR);
    // Bad lengths
    send(20, 514, 1, 1, 0);
    send(21, 515, 1, 1, 57);
    send(22, 516, 1, 0, 40);
    send(23, 517, 1, 0);
    send(23, 517, 0, 0, 55);
    // SOP after a PPAR error starts cleanly
    send(18, 518, 1, 1, 7);
    // SOP_OPEN whose new cell then fails parity
    send(24, 519, 1, 0);
    send(24, 520, 1, 0, 56, 1'b0, F_PPAR);
    wait_idle("channel outcomes");
  endtask

  task automatic test_units();
    // UNITS behind the device's count is a protocol error
    send(25, 600, 1, 1, 56, 1'b0, F_UNITS_BEHIND);
    // Charges lost with discarded windows come back with the next cell
    send(26, 601, 1, 0);
    send(26, 601, 0, 1, 56, 1'b0, F_PPAR);
    send(27, 602, 1, 1, 5);
    wait_idle("units");
  endtask

  task automatic test_commands();
    fork
      // Requests change and ready is looked at between clock edges, so the
      // handshake seen here is the one the DUT takes at the next edge.
      begin
        for (int i = 0; i < 12; i++) begin
          @(negedge clk_core);
          flow_cmd_valid = 1'b1;
          flow_cmd_flow  = FLOW_W'(700 + i * 977);
          flow_cmd_op    = 2'(i % 4);
          flow_cmd_tag   = READ_TAG_W'(i + 3);
          while (!flow_cmd_ready)
            @(negedge clk_core);
          @(negedge clk_core);
          flow_cmd_valid = 1'b0;
          repeat ($urandom_range(0, 6)) @(negedge clk_core);
        end
      end
      begin
        for (int i = 0; i < 10; i++) begin
          @(negedge clk_core);
          log_inval_valid = 1'b1;
          log_inval_flow  = FLOW_W'(900 + i * 1311);
          while (!log_inval_ready)
            @(negedge clk_core);
          @(negedge clk_core);
          log_inval_valid = 1'b0;
          repeat ($urandom_range(0, 4)) @(negedge clk_core);
        end
      end
      begin
        for (int i = 0; i < 12; i++)
          send(28 + i % 4, 800 + i, 1, 1, 56);
      end
    join
    wait_idle("commands");
  endtask

  // FLOW COMMANDS IN A FLOW'S ORDER
  // Reads and mode writes of one flow, between its windows, reach its lane
  // queue in the order they were taken, with their kind, mode and tag. A
  // command waits for its lane's entry register like an invalidation, and
  // the next command is not taken before it.
  int          order_flow = -1;
  lane_entry_t order_seen[$];
  int          commands_taken = 0;

  always @(posedge clk_core) begin
    if (!rst_core) begin
      for (int l = 0; l < LANES; l++)
        if (entry_valid[l] && entry_ready[l] && int'(entry[l].flow) == order_flow)
          order_seen.push_back(entry[l]);
      if (flow_cmd_valid && flow_cmd_ready)
        commands_taken++;
    end
  end

  // Ready is looked at 1 ns after the request changes, once it has settled,
  // so that each command is taken exactly once.
  task automatic flow_command(input int flow, input logic [1:0] op, input int tag);
    @(negedge clk_core);
    flow_cmd_valid = 1'b1;
    flow_cmd_flow  = FLOW_W'(flow);
    flow_cmd_op    = op;
    flow_cmd_tag   = READ_TAG_W'(tag);
    #1;
    while (!flow_cmd_ready) begin
      @(negedge clk_core);
      #1;
    end
    @(negedge clk_core);
    flow_cmd_valid = 1'b0;
  endtask

  function automatic lane_entry_t command_expected(input int flow, input logic [1:0] op, input int tag);
    lane_entry_t e = '0;
    e.flow = FLOW_W'(flow);
    case (op)
      CMD_READ:   begin e.kind = ENTRY_READ; e.tag = READ_TAG_W'(tag); end
      CMD_NORMAL: begin e.kind = ENTRY_MODE; e.mode = MODE_NORMAL; end
      CMD_BYPASS: begin e.kind = ENTRY_MODE; e.mode = MODE_BYPASS; end
      default:    e.kind = ENTRY_INVALIDATE;
    endcase
    return e;
  endfunction

  task automatic test_flow_commands();
    int          flow = flow_on_lane(2, 12000);
    int          channel = 33;
    int          invalidations_before, taken_before, taken_closed;
    lane_entry_t expected[$];
    lane_entry_t window = '0;
    window.kind = ENTRY_WINDOW;

    wait_idle("flow commands start");
    order_flow = flow;
    order_seen.delete();
    invalidations_before = seen_stat[15];

    send_window(channel, flow, 2);
    wait_quiet();
    expected.push_back(window);
    flow_command(flow, CMD_READ, 5);
    expected.push_back(command_expected(flow, CMD_READ, 5));
    flow_command(flow, CMD_BYPASS, 7);
    expected.push_back(command_expected(flow, CMD_BYPASS, 7));
    send_window(channel, flow, 1);
    wait_quiet();
    expected.push_back(window);
    flow_command(flow, CMD_READ, 9);
    expected.push_back(command_expected(flow, CMD_READ, 9));
    flow_command(flow, CMD_NORMAL, 12);
    expected.push_back(command_expected(flow, CMD_NORMAL, 12));
    flow_command(flow, CMD_INVALIDATE, 14);
    expected.push_back(command_expected(flow, CMD_INVALIDATE, 14));

    // Lanes closed behind a window: the read is taken and waits, the mode
    // write behind it is not taken until the lane opens
    wait_quiet();
    lane_ready_percent = 0;
    send_window(channel, flow, 1);
    wait_quiet();
    expected.push_back(window);
    taken_before = commands_taken;
    fork
      begin
        flow_command(flow, CMD_READ, 15);
        flow_command(flow, CMD_BYPASS, 2);
      end
      begin
        repeat (300) @(posedge clk_core);
        taken_closed = commands_taken - taken_before;
        check(taken_closed == 1 && dut.state.name() == "S_COMMAND",
              $sformatf("flow commands: %0d commands taken while the lane was closed, state %s", taken_closed,
                        dut.state.name()));
        lane_ready_percent = 90;
      end
    join
    expected.push_back(command_expected(flow, CMD_READ, 15));
    expected.push_back(command_expected(flow, CMD_BYPASS, 2));
    send(channel, flow, 1, 1, 40);
    expected.push_back(window);
    wait_idle("flow commands");

    check(order_seen.size() == expected.size(),
          $sformatf("flow commands: %0d entries of flow %0d, expected %0d", order_seen.size(), flow,
                    expected.size()));
    foreach (expected[i]) begin
      if (i < order_seen.size()) begin
        bit same = expected[i].kind == ENTRY_WINDOW ? order_seen[i].kind == ENTRY_WINDOW
                                                    : order_seen[i] === expected[i];
        check(same, $sformatf("flow commands: entry %0d is %s, expected %s", i, entry_text(order_seen[i]),
                              entry_text(expected[i])));
      end
    end
    check(seen_stat[15] - invalidations_before == 1,
          $sformatf("flow commands: %0d invalidations counted for one", seen_stat[15] - invalidations_before));
    order_flow = -1;
  endtask

  // ORDER OF TAKES AND ENTRIES
  // Each flow of an order test has a rank. Descriptors and commands are
  // logged in the order that the cell path takes them, entries in the order
  // that each lane takes them, and every log must keep its ranks in order.
  int rank_of[int];
  int take_ranks[$];
  int entry_ranks[LANES][$];

  always @(posedge clk_core) begin
    if (!rst_core && rank_of.size() != 0) begin
      if (desc_valid && desc_ready && desc.kind == CELL_GOOD && rank_of.exists(int'(desc.flow)))
        take_ranks.push_back(rank_of[int'(desc.flow)]);
      if (flow_cmd_valid && flow_cmd_ready && rank_of.exists(int'(flow_cmd_flow)))
        take_ranks.push_back(rank_of[int'(flow_cmd_flow)]);
      for (int l = 0; l < LANES; l++)
        if (entry_valid[l] && entry_ready[l] && rank_of.exists(int'(entry[l].flow)))
          entry_ranks[l].push_back(rank_of[int'(entry[l].flow)]);
    end
  end

  function automatic void ranks_clear();
    rank_of.delete();
    take_ranks.delete();
    for (int l = 0; l < LANES; l++)
      entry_ranks[l].delete();
  endfunction

  function automatic bit ranks_in_order(input int ranks[$]);
    for (int i = 1; i < ranks.size(); i++)
      if (ranks[i] < ranks[i-1])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string ranks_text(input int ranks[$]);
    string text = "";
    foreach (ranks[i])
      text = {text, $sformatf(" %0d", ranks[i])};
    return text;
  endfunction

  task automatic check_ranks(input string point, input int takes, input int entries);
    int seen = 0;
    check(take_ranks.size() == takes && ranks_in_order(take_ranks),
          $sformatf("%s: ranks taken in the order%s, %0d expected in rising order", point, ranks_text(take_ranks),
                    takes));
    for (int l = 0; l < LANES; l++) begin
      seen += entry_ranks[l].size();
      check(ranks_in_order(entry_ranks[l]),
            $sformatf("%s: lane %0d took ranks in the order%s", point, l, ranks_text(entry_ranks[l])));
    end
    check(seen == entries, $sformatf("%s: %0d ranked entries, expected %0d", point, seen, entries));
    ranks_clear();
  endtask

  // COMMAND ORDER BEHIND A CLOSED LANE
  // Lane 3 is closed with one window in its entry register and a second
  // one in the cell path. Cells queued before the command is offered must
  // go ahead of it and later ones behind it. The command goes to the closed
  // lane first and then to an open one, which must not let it go earlier.
  task automatic command_order_case(input int command_lane, input int base);
    int    busy = 3;
    int    ahead_lanes[3]  = '{busy, 1, busy};
    int    behind_lanes[3] = '{busy, 2, busy};
    string point = $sformatf("command order, lane %0d closed, command to lane %0d", busy, command_lane);
    int    command_flow = flow_on_lane(command_lane, base);
    int    stuck[2], ahead[3], behind[3];
    int    taken_before;
    wait_idle({point, " start"});

    // Flows and ranks
    ranks_clear();
    foreach (stuck[i]) begin
      stuck[i] = flow_on_lane(busy, base + 100 + 16 * i);
      rank_of[stuck[i]] = i;
    end
    foreach (ahead[i]) begin
      ahead[i] = flow_on_lane(ahead_lanes[i], base + 200 + 16 * i);
      rank_of[ahead[i]] = 10 + i;
    end
    rank_of[command_flow] = 20;
    foreach (behind[i]) begin
      behind[i] = flow_on_lane(behind_lanes[i], base + 300 + 16 * i);
      rank_of[behind[i]] = 30 + i;
    end

    // Cells, command, cells
    entry_hold[busy] = 1'b1;
    foreach (stuck[i])
      send(34 + i, stuck[i], 1, 1, 56);
    foreach (ahead[i])
      send(36 + i, ahead[i], 1, 1, 48);
    repeat (4) @(posedge clk_core);
    taken_before = commands_taken;
    fork
      flow_command(command_flow, CMD_BYPASS, 0);
      begin
        repeat (6) @(posedge clk_core);
        foreach (behind[i])
          send(39 + i, behind[i], 1, 1, 48);
        repeat (40) @(posedge clk_core);
        check(commands_taken == taken_before && desc_q.size() >= 6,
              $sformatf("%s: %0d commands taken and %0d cells queued while the lane is closed", point,
                        commands_taken - taken_before, desc_q.size()));
        @(negedge clk_core);
        entry_hold[busy] = 1'b0;
      end
    join
    wait_idle(point);
    check_ranks(point, 9, 9);
  endtask

  task automatic test_command_order();
    command_order_case(3, 14000);
    command_order_case(0, 15000);
  endtask

  // LINK CLEAN-UP HOLD
  // The flush request and the hold arrive in the cycle of the loss, with
  // four windows open. During the hold come two cells, a FLOW_CMD, two more
  // cells and then six link-log invalidations. The flush goes first, then
  // the invalidations, then cells and command in the order in which they
  // reached clk_core. Every flow is on lane 1, so its queue shows the whole
  // order, and no cell may be taken while the hold is up.
  int hold_takes = 0, hold_logs = 0;
  bit hold_flushed = 1'b0, hold_cells_ahead = 1'b0, hold_cells_queued = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core && cleanup_hold) begin
      if (desc_valid && desc_ready)
        hold_takes++;
      if (dut.take_flush)
        hold_flushed = 1'b1;
      if (log_inval_valid && log_inval_ready)
        hold_logs++;
    end
  end

  task automatic test_cleanup_hold();
    int lane = 1;
    int command_flow = flow_on_lane(lane, 16000);
    int open[4], logged[6], ahead[2], behind[2];
    foreach (open[i])
      open[i] = flow_on_lane(lane, 16100 + 16 * i);
    foreach (logged[i])
      logged[i] = flow_on_lane(lane, 16200 + 16 * i);
    foreach (ahead[i])
      ahead[i] = flow_on_lane(lane, 16300 + 16 * i);
    foreach (behind[i])
      behind[i] = flow_on_lane(lane, 16400 + 16 * i);

    foreach (open[i])
      send(20 + i, open[i], 1, 0);
    wait_quiet();

    // Ranks
    ranks_clear();
    foreach (open[i])
      rank_of[open[i]] = 0;
    foreach (logged[i])
      rank_of[logged[i]] = 1 + i;
    foreach (ahead[i])
      rank_of[ahead[i]] = 10 + i;
    rank_of[command_flow] = 20;
    foreach (behind[i])
      rank_of[behind[i]] = 30 + i;
    hold_flushed      = 1'b0;
    hold_cells_ahead  = 1'b0;
    hold_cells_queued = 1'b0;
    hold_takes        = 0;
    hold_logs         = 0;

    fork
      // Loss, flush and walk
      begin
        @(negedge clk_core);
        flush_req    = 1'b1;
        cleanup_hold = 1'b1;
        @(negedge clk_core);
        flush_req    = 1'b0;
        wait (hold_cells_queued);
        repeat (10) @(negedge clk_core);
        foreach (logged[i]) begin
          log_inval_valid = 1'b1;
          log_inval_flow  = FLOW_W'(logged[i]);
          while (!log_inval_ready)
            @(negedge clk_core);
          @(negedge clk_core);
        end
        log_inval_valid = 1'b0;
        cleanup_hold    = 1'b0;
      end

      // Cells, command, cells
      begin
        repeat (2) @(negedge clk_core);
        foreach (ahead[i])
          send(20 + i, ahead[i], 1, 1, 40);
        hold_cells_ahead = 1'b1;
      end
      begin
        wait (hold_cells_ahead);
        repeat (4) @(posedge clk_core);
        flow_command(command_flow, CMD_INVALIDATE, 0);
      end
      begin
        wait (hold_cells_ahead);
        repeat (10) @(posedge clk_core);
        foreach (behind[i])
          send(22 + i, behind[i], 1, 1, 40);
        hold_cells_queued = 1'b1;
      end
    join
    wait_idle("cleanup hold");
    check(hold_flushed, "cleanup hold: the flush was taken while held");
    check(hold_logs == 6, $sformatf("cleanup hold: %0d of 6 invalidations taken while held", hold_logs));
    check(hold_takes == 0, $sformatf("cleanup hold: %0d descriptors taken while held", hold_takes));
    check_ranks("cleanup hold", 5, 15);
  endtask

  // COMMAND ORDER ACROSS A FIFO RESET
  // A command waits behind a clean-up hold with four cells queued ahead of
  // it. An ingress loss then resets the descriptor FIFO, which drops those
  // cells and restarts the count at zero, below the command's limit. Cells
  // sent after the recovery must still go behind the command. Their places
  // are below the old limit only while it is small, so this test must
  // follow a receiver reset closely.
  task automatic test_command_order_reset();
    string point = "command order, FIFO reset";
    int    lane = 2;
    int    command_flow = flow_on_lane(lane, 17000);
    int    ahead[4], behind[3];
    int    taken_before, waiting, limit;
    wait_idle({point, " start"});

    // Flows and ranks
    ranks_clear();
    foreach (ahead[i]) begin
      ahead[i] = flow_on_lane(lane, 17100 + 16 * i);
      rank_of[ahead[i]] = 10 + i;
    end
    rank_of[command_flow] = 20;
    foreach (behind[i]) begin
      behind[i] = flow_on_lane(lane, 17200 + 16 * i);
      rank_of[behind[i]] = 30 + i;
    end
    hold_takes = 0;

    @(negedge clk_core);
    flush_req    = 1'b1;
    cleanup_hold = 1'b1;
    @(negedge clk_core);
    flush_req    = 1'b0;
    foreach (ahead[i])
      send(40 + i, ahead[i], 1, 1, 56);
    repeat (4) @(posedge clk_core);
    taken_before = commands_taken;
    fork
      flow_command(command_flow, CMD_READ, 6);
      begin
        repeat (10) @(posedge clk_core);
        waiting = desc_q.size();
        limit   = int'(place_limit);

        // Ingress loss
        rx_clock_running = 1'b0;
        expect_stat[18]++;
        repeat (300) @(posedge clk_core);
        check(rx_fifo_rst && waiting == 4 && desc_q.size() == 0,
              $sformatf("%s: %0d of 4 cells waited, %0d left after the reset", point, waiting, desc_q.size()));
        rx_clock_running = 1'b1;
        wait_ready(point);
        host_restart();

        // Cells after the recovery
        foreach (behind[i])
          send(40 + i, behind[i], 1, 1, 56);
        repeat (20) @(posedge clk_core);
        $display("%s: limit %0d at the offer, count %0d after the recovery", point, limit, desc_visible);
        check(limit > 3 && limit < 64, $sformatf("%s: limit %0d at the offer, above places 0 to 2", point, limit));
        check(commands_taken == taken_before && hold_takes == 0,
              $sformatf("%s: %0d commands and %0d cells taken during the hold", point, commands_taken - taken_before,
                        hold_takes));
        @(negedge clk_core);
        cleanup_hold = 1'b0;
      end
    join
    wait_idle(point);
    check_ranks(point, 4, 4);
  endtask

  task automatic test_engine_flush();
    // Open windows on many channels, one empty after a split
    for (int c = 30; c < 62; c++)
      send(c, 1000 + c, 1, 0);
    send(40, 1040, 0, 0);
    send(62, 1062, 1, 0);
    for (int i = 1; i < 36; i++)
      send(62, 1062, 0, 0);
    wait_quiet();
    @(posedge clk_core);
    flush_req <= 1'b1;
    @(posedge clk_core);
    flush_req <= 1'b0;
    // Cells continue: dropped until SOP, SEQ continues
    send(30, 1030, 0, 1, 56);
    send(31, 1131, 1, 1, 56);
    send(62, 1062, 0, 1, 56);
    wait_idle("engine flush");
  endtask

  task automatic test_ingress_loss(input bit by_reset);
    for (int c = 0; c < 8; c++)
      send(c, 2000 + c, 1, 0);
    send(0, 2000, 0, 0);
    wait_quiet();
    if (by_reset) begin
      force_untrained = 1'b1;
      repeat (200) @(posedge clk_core);
      force_untrained = 1'b0;
    end else begin
      rx_clock_running = 1'b0;
      expect_stat[18]++;
      repeat (300) @(posedge clk_core);
      check(rx_hold && !rx_ready_core, "loss holds the receiver");
      rx_clock_running = 1'b1;
    end
    wait_ready(by_reset ? "receiver reset" : "ingress loss");
    host_restart();
    wait_idle(by_reset ? "receiver reset flush" : "ingress loss flush");
    // Traffic restarts with SEQ and UNITS from zero
    send(0, 2100, 1, 1, 56);
    send(1, 2101, 1, 0);
    send(1, 2101, 0, 1, 9);
    wait_idle(by_reset ? "after receiver reset" : "after ingress loss");
  endtask

  // After a loss the clock counts as back only at its rate within 2 %: 3.5 %
  // slow keeps the receiver held, 1 % fast lets it train.
  task automatic test_clock_rate();
    rx_clock_running = 1'b0;
    expect_stat[18]++;
    repeat (300) @(posedge clk_core);
    toggle_period = 128.0 * 1.035;
    rx_clock_running = 1'b1;
    repeat (4000) @(posedge clk_core);
    check(rx_hold && !rx_ready_core, "clock 3.5 % slow is not taken back");
    toggle_period = 128.0 / 1.01;
    wait_ready("clock 1 % fast");
    toggle_period = 128.0;
    host_restart();
    send(3, 2200, 1, 1, 56);
    wait_idle("clock rate");
  endtask

  // Back-to-back one-cell windows, the heaviest load per cell, must be taken
  // faster than the link delivers cells: 64 ns, 5.76 cycles at 90 MHz.
  int rate_accepts = 0, rate_first = 0, rate_last = 0, core_cycle = 0;
  bit rate_on = 1'b0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (rate_on && desc_valid && desc_ready) begin
      if (rate_accepts == 0)
        rate_first = core_cycle;
      rate_last = core_cycle;
      rate_accepts++;
    end
  end

  task automatic test_rate();
    int first, last, taken;
    lane_ready_percent = 100;
    rate_on = 1'b1;
    repeat (200) begin
      cell_desc_t d = '0;
      int c = $urandom_range(0, CHANNELS - 1);
      while (handed_q.size() == 0)
        @(posedge clk_core);
      d.kind    = CELL_GOOD;
      d.flow    = FLOW_W'($urandom_range(0, FLOWS - 1));
      d.channel = CHANNEL_W'(c);
      d.sop     = 1'b1;
      d.eop     = 1'b1;
      d.valid   = 6'd56;
      d.seq     = 8'(host_seq[c]);
      host_seq[c] = (host_seq[c] + 1) % 256;
      host_units  = (host_units + int'(charge_of(11'd56))) % 65536;
      d.units   = 16'(host_units);
      d.ppar_ok = 1'b1;
      d.slot    = take_slot();
      desc_q.push_back(d);
    end
    wait_quiet();
    taken = rate_accepts;
    first = rate_first;
    last  = rate_last;
    rate_on = 1'b0;
    $display("rate: %0d cells in %0d cycles", taken, last - first);
    check(taken == 200 && (last - first) * 100 <= 199 * 500,
          $sformatf("rate: %0d cycles for 199 cells, at most 5 each", last - first));
    lane_ready_percent = 90;
    wait_idle("rate");
  endtask

  // CLEAN-UP INVALIDATION RATE
  // Walk invalidations load the lane's entry register in the cycle they are
  // taken, so with the lanes ready one lane takes one every two cycles and
  // the four lanes together one per cycle. A walk of 48 thus spans at most
  // 94 cycles from its first entry to its last on one lane, and 47 over the
  // four lanes. Four cycles more are allowed for the start.
  int walk_flows[int];
  int walk_seen = 0, walk_first = 0, walk_last = 0;

  always @(posedge clk_core) begin
    if (!rst_core)
      for (int l = 0; l < LANES; l++)
        if (entry_valid[l] && entry_ready[l] && entry[l].kind == ENTRY_INVALIDATE
            && walk_flows.exists(int'(entry[l].flow))) begin
          if (walk_seen == 0)
            walk_first = core_cycle;
          walk_last = core_cycle;
          walk_seen++;
        end
  end

  // The next flow is offered in the cycle after each handshake
  task automatic log_walk(input int flows[$]);
    int next = 0;
    @(negedge clk_core);
    while (next < flows.size()) begin
      log_inval_valid = 1'b1;
      log_inval_flow  = FLOW_W'(flows[next]);
      #1;
      if (log_inval_ready)
        next++;
      @(negedge clk_core);
    end
    log_inval_valid = 1'b0;
  endtask

  task automatic cleanup_walk(input string point, input bit spread, input int cycles_each);
    int flows[$];
    int flow = spread ? 25000 : 21000;
    int span, bound, waited = 0;
    for (int i = 0; i < 48; i++) begin
      flow = flow_on_lane(spread ? i % LANES : 2, flow + 1);
      flows.push_back(flow);
    end
    lane_ready_percent = 100;
    wait_idle({point, " start"});
    foreach (flows[i])
      walk_flows[flows[i]] = 1;
    walk_seen = 0;

    // The flush reads the 64 channels in about 72 cycles before the walk
    @(negedge clk_core);
    flush_req    = 1'b1;
    cleanup_hold = 1'b1;
    @(negedge clk_core);
    flush_req    = 1'b0;
    repeat (100) @(negedge clk_core);
    log_walk(flows);
    while (walk_seen < flows.size() && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    cleanup_hold = 1'b0;
    walk_flows.delete();

    span  = walk_last - walk_first;
    bound = cycles_each * (flows.size() - 1) + 4;
    $display("%s: %0d invalidations in %0d cycles", point, walk_seen, span);
    check(walk_seen == flows.size() && span <= bound,
          $sformatf("%s: %0d of %0d invalidations in %0d cycles, at most %0d", point, walk_seen, flows.size(),
                    span, bound));
    lane_ready_percent = 90;
    wait_idle(point);
  endtask

  task automatic test_cleanup_rate();
    cleanup_walk("clean-up rate, one lane", 1'b0, 1);
    cleanup_walk("clean-up rate, four lanes", 1'b1, 1);
  endtask

  // ERROR STORMS
  // An SOP on an open window on every cell of one channel. Each one loads
  // an invalidation into its lane's queue, in order, also when the flow's
  // latest entry is already one. With every lane closed for 2,000 cycles
  // the cell path must wait for the queues, lose no cell and leave out no
  // invalidation. With the lanes open and a new flow on every cell it must
  // keep up with the link's full cell rate, one cell every 5.76 cycles.
  int lanes_closed_for = 0;
  int cells_taken = 0;

  always @(posedge clk_core) begin
    if (lanes_closed_for == 1)
      lane_ready_percent = 100;
    if (lanes_closed_for != 0)
      lanes_closed_for--;
    if (desc_valid && desc_ready)
      cells_taken++;
  end

  task automatic storm_cells(input int channel, input int count, input int flows[]);
    for (int i = 0; i < count; i++) begin
      cell_desc_t d = '0;
      while (handed_q.size() == 0)
        @(posedge clk_core);
      d.kind    = CELL_GOOD;
      d.flow    = FLOW_W'(flows.size() != 0 ? flows[$urandom_range(0, flows.size() - 1)]
                                            : $urandom_range(0, FLOWS - 1));
      d.channel = CHANNEL_W'(channel);
      d.sop     = 1'b1;
      d.valid   = 6'd56;
      d.seq     = 8'(host_seq[channel]);
      d.units   = 16'(host_units);
      d.ppar_ok = 1'b1;
      d.slot    = take_slot();
      host_seq[channel] = (host_seq[channel] + 1) % 256;
      desc_q.push_back(d);
    end
  endtask

  task automatic test_error_storm();
    int span, taken_closed, taken_before, seen_before, counted_before, waiting;
    int flows[] = new[LANES];
    int no_flows[];
    int channel = 60;
    for (int l = 0; l < LANES; l++)
      flows[l] = flow_on_lane(l, 6000 + 50 * l);

    // Lanes closed
    wait_idle("error storm start");
    seen_before    = invalidations_seen;
    counted_before = expect_stat[15];
    taken_before   = cells_taken;
    lane_ready_percent = 0;
    lanes_closed_for = 2000;
    fork
      storm_cells(channel, 200, flows);
      begin
        while (lanes_closed_for > 1)
          @(posedge clk_core);
        taken_closed = cells_taken - taken_before;
        waiting = desc_q.size();
      end
    join
    $display("error storm, lanes closed: %0d of 200 cells taken in 2,000 cycles, %0d waiting", taken_closed,
             waiting);
    check(taken_closed < 200 && waiting != 0,
          $sformatf("error storm: %0d of 200 cells taken while every lane was closed", taken_closed));
    wait_quiet();
    check(cells_taken - taken_before == 200,
          $sformatf("error storm: %0d of 200 cells taken after the lanes opened", cells_taken - taken_before));
    check(invalidations_seen - seen_before == 199 && expect_stat[15] - counted_before == 199,
          $sformatf("error storm: %0d invalidations loaded and %0d expected for 199 discarded windows",
                    invalidations_seen - seen_before, expect_stat[15] - counted_before));
    lane_ready_percent = 90;

    // Lanes open, a new flow on every cell
    lane_ready_percent = 100;
    seen_before = invalidations_seen;
    rate_accepts = 0;
    rate_on = 1'b1;
    storm_cells(channel, 200, no_flows);
    wait_quiet();
    span = rate_last - rate_first;
    rate_on = 1'b0;
    $display("error storm, lanes open: %0d cells in %0d cycles", rate_accepts, span);
    check(rate_accepts == 200 && span * 100 <= 199 * 576,
          $sformatf("error storm: %0d cycles for 199 cells with the lanes open, at most 5.76 each", span));
    check(invalidations_seen - seen_before == 200,
          $sformatf("error storm: %0d invalidations loaded for 200 discarded windows", invalidations_seen - seen_before));
    lane_ready_percent = 90;

    // A window of the flow between two errors
    send(channel, flows[0], 1, 1, 56);
    send(channel, flows[0], 1, 0, 56);
    send(channel, flows[1], 1, 1, 56);
    send(channel, flows[1], 1, 0, 56);
    send(channel, flows[1], 1, 1, 56);
    wait_idle("error storm");
  endtask

  // SLOT STREAMS
  // First and last delivery of each lane's slots while a measurement runs
  int  slot_first[LANES], slot_last[LANES], slot_seen[LANES];
  bit  slot_timing = 1'b0;
  int  spare_cycles = 0;

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (dut.slots.spare_valid[l])
        spare_cycles++;
      if (slot_timing && slot_valid[l] && slot_ready[l]) begin
        if (slot_seen[l] == 0)
          slot_first[l] = core_cycle;
        slot_last[l] = core_cycle;
        slot_seen[l]++;
      end
    end
  end

  function automatic int flow_on_lane(input int lane, input int from);
    int flow = from;
    while (int'(lane_of(FLOW_W'(flow))) != lane)
      flow++;
    return flow;
  endfunction

  task automatic send_window(input int channel, input int flow, input int cells);
    for (int i = 0; i < cells; i++)
      send(channel, flow, i == 0, i == cells - 1, i == cells - 1 ? 21 : 56);
  endtask

  // A lane whose slot stream is held for a long time must not hold back the
  // slots of the other lanes' windows.
  task automatic test_slot_starvation();
    int held = 2;
    int waited = 0;
    int job_room = (1 << dut.slots.JOB_DEPTH_LOG2) + 2;
    int windows_before = windows_closed[held];
    int taken;
    bit others_done = 1'b0;
    lane_ready_percent = 100;
    slot_hold[held] = 1'b1;
    slot_hold[0]    = fault == 3;
    for (int w = 0; w < 3; w++)
      send_window(40 + w, flow_on_lane(held, 3000 + 100 * w), 4);
    for (int w = 0; w < 2; w++)
      for (int l = 0; l < LANES; l++)
        if (l != held)
          send_window(44 + l, flow_on_lane(l, 4000 + 100 * w + 10 * l), 6);
    wait_quiet();
    while (!others_done && waited < 2000) begin
      @(posedge clk_core);
      waited++;
      others_done = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (l != held && expect_slot[l].size() != 0)
          others_done = 1'b0;
    end
    for (int l = 0; l < LANES; l++)
      if (l != held)
        check(expect_slot[l].size() == 0,
              $sformatf("starvation: lane %0d has %0d slots left while lane %0d is held", l,
                        expect_slot[l].size(), held));
    check(expect_slot[held].size() >= 10,
          $sformatf("starvation: lane %0d holds %0d slots back", held, expect_slot[held].size()));
    // More windows than the held lane's job queue takes, its FIFO and its
    // two-entry output register: the cell path waits for job room, and no
    // job is lost.
    for (int w = 0; w < job_room + 6; w++)
      send(48 + w % 2, flow_on_lane(held, 3500 + 10 * w), 1, 1, 56);
    repeat (300) @(posedge clk_core);
    taken = windows_closed[held] - windows_before;
    $display("starvation: lane %0d took %0d windows with its slot stream held, job room %0d", held, taken,
             job_room);
    check(taken >= job_room && desc_q.size() != 0 && !dut.job_ready[held],
          $sformatf("starvation: lane %0d took %0d windows of %0d sent, job room %0d, %0d cells wait", held,
                    taken, job_room + 9, job_room, desc_q.size()));
    slot_hold[held] = 1'b0;
    slot_hold[0]    = 1'b0;
    lane_ready_percent = 90;
    wait_idle("slot starvation");
  endtask

  // Two 35-cell windows of two lanes close a few cycles apart. Both lanes
  // must get their slots at one every two cycles at the same time. The margin
  // covers the gap between the closing cells and reads taken by the hand-over.
  task automatic test_slot_rate();
    int flow_a = flow_on_lane(0, 5000), flow_b = flow_on_lane(1, 5000);
    int span;
    lane_ready_percent = 100;
    wait_idle("slot rate start");
    for (int l = 0; l < LANES; l++)
      slot_seen[l] = 0;
    slot_timing = 1'b1;
    for (int i = 0; i < 35; i++) begin
      send(50, flow_a, i == 0, i == 34, i == 34 ? 9 : 56);
      send(51, flow_b, i == 0, i == 34, i == 34 ? 9 : 56);
    end
    wait_quiet();
    for (int waited = 0; waited < 1000 && expect_slot[0].size() + expect_slot[1].size() != 0; waited++)
      @(posedge clk_core);
    slot_timing = 1'b0;
    span = (slot_last[0] > slot_last[1] ? slot_last[0] : slot_last[1])
         - (slot_first[0] < slot_first[1] ? slot_first[0] : slot_first[1]);
    $display("slot rate: lanes 0 and 1, %0d and %0d slots in %0d cycles", slot_seen[0], slot_seen[1], span);
    check(slot_seen[0] == 35 && slot_seen[1] == 35 && span <= 2 * 34 + 16,
          $sformatf("slot rate: %0d cycles for %0d and %0d slots", span, slot_seen[0], slot_seen[1]));
    lane_ready_percent = 90;
    wait_idle("slot rate");
  endtask

  // CELL CREDITS
  // One credit returns per slot handed to the receiver, and none for the
  // slots that the lanes free afterwards while the receiver is full.
  task automatic test_credit_per_hand_over();
    int credits_before, hand_overs_before, frees_before, expected;
    lane_ready_percent = 100;
    wait_idle("credit per hand-over start");
    free_hold = 1'b1;
    credits_before    = seen_credits;
    hand_overs_before = hand_overs;
    for (int i = 0; i < 40; i++)
      send(i % 8, flow_on_lane(i % LANES, 7000 + 40 * i), 1, 1, 56);
    wait_quiet();
    repeat (50) @(posedge clk_core);
    check(hand_overs - hand_overs_before == 40 && seen_credits - credits_before == 40,
          $sformatf("credit per hand-over: %0d hand-overs and %0d credits for 40 cells taken",
                    hand_overs - hand_overs_before, seen_credits - credits_before));

    credits_before    = seen_credits;
    hand_overs_before = hand_overs;
    frees_before      = lane_frees;
    free_hold = 1'b0;
    for (int waited = 0; waited < 2000 && free_q[0].size() + free_q[1].size() + free_q[2].size()
         + free_q[3].size() != 0; waited++)
      @(posedge clk_core);
    repeat (50) @(posedge clk_core);
    expected = hand_overs - hand_overs_before + (fault == 5 ? lane_frees - frees_before : 0);
    check(lane_frees - frees_before == 40 && seen_credits - credits_before == expected,
          $sformatf("credit per hand-over: %0d credits returned, %0d expected, for %0d slots freed by the lanes",
                    seen_credits - credits_before, expected, lane_frees - frees_before));
    lane_ready_percent = 90;
    wait_idle("credit per hand-over");
  endtask

  // Every lane queue held full: the cell path waits, no credit returns, and
  // the host stops with the receiver's slots used and no cell without one.
  task automatic test_credit_wait();
    int sent = 0, taken_before, no_slot = 0, idle_cycles = 0, waiting, credits_before, extra = 0;
    lane_ready_percent = 100;
    wait_idle("credit wait start");
    taken_before = cells_taken;
    lane_ready_percent = 0;
    while (idle_cycles < 500) begin
      if (host_credits > 0 || (fault == 6 && idle_cycles > 100 && extra < 8)) begin
        int c = sent % 16;
        cell_desc_t d = '0;
        if (host_credits <= 0)
          extra++;
        d.kind    = CELL_GOOD;
        d.flow    = FLOW_W'(flow_on_lane(1, 8000 + 64 * sent));
        d.channel = CHANNEL_W'(c);
        d.sop     = 1'b1;
        d.eop     = 1'b1;
        d.valid   = 6'd56;
        d.seq     = 8'(host_seq[c]);
        host_seq[c] = (host_seq[c] + 1) % 256;
        host_units  = (host_units + int'(charge_of(11'd56))) % 65536;
        d.units   = 16'(host_units);
        d.ppar_ok = 1'b1;
        if (handed_q.size() == 0) begin
          no_slot++;
          host_credits--;
          d.kind = CELL_NOSLOT;
          d.slot = NO_SLOT;
        end else begin
          d.slot = take_slot();
        end
        desc_q.push_back(d);
        sent++;
        idle_cycles = 0;
        repeat (6) @(posedge clk_core);
      end else begin
        idle_cycles++;
        @(posedge clk_core);
      end
    end

    // The wait itself
    credits_before = seen_credits;
    for (int n = 0; n < 2000; n++) begin
      if (fault == 7)
        lane_ready_percent = (n >= 1000 && n < 1300) ? 100 : 0;
      @(posedge clk_core);
    end
    waiting = sent - (cells_taken - taken_before);
    $display("credit wait: %0d cells sent, %0d taken, %0d wait, %0d found no slot, %0d credits in 2,000 cycles",
             sent, cells_taken - taken_before, waiting, no_slot, seen_credits - credits_before);
    check(seen_credits - credits_before == 0,
          $sformatf("credit wait: %0d credits returned while the cell path waits", seen_credits - credits_before));
    check(no_slot == 0 && host_credits == 0 && waiting == HAND_SLOTS && receiver_holds() == HAND_SLOTS,
          $sformatf("credit wait: %0d cells found no slot, host stopped with %0d credits and %0d cells waiting",
                    no_slot, host_credits, waiting));

    lane_ready_percent = 90;
    wait_quiet();
    check(cells_taken - taken_before == sent,
          $sformatf("credit wait: %0d of %0d cells taken after the lanes opened", cells_taken - taken_before, sent));
    wait_idle("credit wait");
  endtask

  // Lanes keep the slots of closed windows until the pool has fewer free
  // than the receiver can hold. A receiver reset then shows that the grant
  // at the rise is the slots handed over, fewer than HAND_SLOTS.
  task automatic test_grant_short_pool();
    int windows = SLOTS - 20;
    lane_ready_percent = 100;
    wait_idle("short pool start");
    free_hold = 1'b1;
    for (int i = 0; i < windows; i++)
      send(i % 32, flow_on_lane(i % LANES, 9000 + 8 * i), 1, 1, 56);
    wait_quiet();
    repeat (100) @(posedge clk_core);
    check(handed_q.size() == 20, $sformatf("short pool: the receiver holds %0d slots, 20 are free",
                                           handed_q.size()));
    check(host_credits == 20, $sformatf("short pool: host holds %0d cell credits before the reset, 20 slots free",
                                        host_credits));
    force_untrained = 1'b1;
    repeat (200) @(posedge clk_core);
    force_untrained = 1'b0;
    wait_ready("short pool");
    $display("short pool: grant of %0d credits at the rise, the receiver holds %0d slots", host_credits,
             handed_q.size());
    check(host_credits == 20, $sformatf("short pool: grant of %0d credits with 20 slots free", host_credits));
    host_restart();
    free_hold = 1'b0;
    lane_ready_percent = 90;
    wait_idle("short pool");
  endtask

  task automatic test_random(input int cells);
    int flows[CHANNELS];
    int left[CHANNELS];
    lane_ready_percent = 60;
    for (int c = 0; c < CHANNELS; c++) begin
      flows[c] = $urandom_range(0, FLOWS - 1);
      left[c]  = 0;
    end
    for (int i = 0; i < cells; i++) begin
      int c = $urandom_range(0, CHANNELS - 1);
      int r = $urandom_range(0, 99);
      fault_t kind = F_NONE;
      if (r < 2) kind = F_PPAR;
      else if (r < 3) kind = F_GAP;
      else if (r < 4) kind = F_HPAR;
      else if (r < 5) kind = F_FRAMING;
      if (left[c] == 0) begin
        flows[c] = $urandom_range(0, FLOWS - 1);
        left[c]  = $urandom_range(1, 90);
        send(c, flows[c], 1, left[c] == 1, left[c] == 1 ? $urandom_range(1, 56) : 56, 1'b0, kind);
      end else begin
        bit last = left[c] == 1;
        send(c, flows[c], 0, last, last ? $urandom_range(1, 56) : 56, r == 99, kind);
      end
      left[c]--;
      if (i % 400 == 399) begin
        flush_req <= 1'b1;
        @(posedge clk_core);
        flush_req <= 1'b0;
      end
    end
    // Finish every packet, then flush what errors left open
    for (int c = 0; c < CHANNELS; c++) begin
      while (left[c] > 0) begin
        send(c, flows[c], 0, left[c] == 1, left[c] == 1 ? 33 : 56);
        left[c]--;
      end
    end
    wait_quiet();
    flush_req <= 1'b1;
    @(posedge clk_core);
    flush_req <= 1'b0;
    lane_ready_percent = 90;
    wait_idle("random");
    check(spare_cycles != 0, "random: a lane's spare slot register was used");
  endtask

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    for (int c = 0; c < CHANNELS; c++) begin
      model_channel[c] = new();
      host_seq[c] = 0;
    end
    foreach (slot_state[s])
      slot_state[s] = SL_FREE;
    for (int l = 0; l < LANES; l++)
      slot_free_valid[l] = 1'b0;

    repeat (20) @(posedge clk_core);
    rst_core <= 1'b0;
    wait_ready("start");
    check(dut.free_count == 12'(SLOTS) && free_slots == 12'(HAND_SLOTS),
          $sformatf("after reset: %0d slots free, %0d counted for the grant", dut.free_count, free_slots));

    test_windows();
    test_receiver_outcomes();
    test_channel_outcomes();
    test_units();
    test_commands();
    test_flow_commands();
    test_command_order();
    test_engine_flush();
    test_cleanup_hold();
    test_ingress_loss(1'b0);
    test_ingress_loss(1'b1);
    test_clock_rate();
    test_command_order_reset();
    test_cleanup_rate();
    test_rate();
    test_error_storm();
    test_slot_starvation();
    test_slot_rate();
    test_credit_per_hand_over();
    test_credit_wait();
    test_grant_short_pool();
    test_random(3000);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ingress_core_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ingress_core_tb timed out");
  end

endmodule
