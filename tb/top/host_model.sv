// Network processor model: sends planned cells within both credit kinds.
module host_model (
  input  logic        crd_clk,
  input  logic        crd_cell,
  input  logic        crd_win,
  input  logic        rx_ready,

  input  logic        word_tick,
  output logic [3:0]  next_frame,
  output logic [63:0] next_data
);
  import tb_pkg::*;

  typedef struct {
    cell_t           item;
    bit              closes;
    int unsigned     window_bytes;
    int unsigned     charge;
    longint unsigned order;          // place in the stimulus
  } planned_t;

  // PLAN, IN STIMULUS ORDER
  // Each channel keeps its own queue, so the first sendable cell is found
  // however far behind the heads of blocked channels it lies.
  planned_t        queued [64][$];
  int              planned = 0;
  longint unsigned next_order = 0;
  int unsigned plan_cells [64];
  int unsigned plan_bytes [64];
  int unsigned plan_seq [64];
  int unsigned plan_units = 0;

  // CREDITS
  int          granted_cells = 0;
  int          granted_units = 0;
  int          spent_cells = 0;
  int          spent_units = 0;
  int unsigned units_sent = 0;        // UNITS field, modulo 65,536
  int unsigned seq_sent [64];
  bit          ready_seen = 0;
  bit          expect_ready_low = 0;   // set by the sequencer around losses and resets
  bit          cut_expected = 0;       // the sequencer stops the clock inside a cell

  // UNITS OWED FOR DROPPED CLOSING CELLS
  localparam realtime UNITS_WAIT = 11000.0;  // quiet time before an abort cell

  bit          packet_open [64];       // as sent
  realtime     units_quiet_from = 0.0; // last cell sent, unit returned or rx_ready low
  int unsigned units_aborts = 0;

  // WORD STATE
  localparam int WORDS_LONG_AGO = 1_000_000;   // counts of words stop here

  bit [63:0]   cell_words [8];
  bit [3:0]    cell_frames [8];
  int          word_index = 8;         // 8 when no cell is in progress
  int          idle_after_ready = 0;
  int          idle_requested = 0;
  int          stall_words = 0;
  bit          training_phase = 0;
  bit          stamp_pending = 0;
  close_stamp_t stamp;
  int unsigned stamp_flow;
  bit          closing_cell = 0;
  bit          stall_done = 0;
  string       cell_line;              // written once the last word is on the pins
  bit          line_pending = 0;
  bit          line_starts = 0;        // a SOP cell that no channel state refuses
  int          idle_run = 0;           // idle words since the last cell
  int          cell_idle_before = 0;   // idle words ahead of the cell in progress
  int          words_after_cell = WORDS_LONG_AGO;  // whole words on the pins since the last word of a cell
  int          words_after_previous = WORDS_LONG_AGO;  // the same for the cell before that one
  int          words_after_lead = -1;  // the same since a cell that followed at least 16 idle words
  bit          lead_cell = 0;          // the cell in progress followed at least 16 idle words
  bit          last_word_out = 0;      // the word latched next is the last of a cell
  real         pin_delay = 0.0;        // word latch to its last bit at the pins, set by the testbench

  // STALL SETTINGS
  int unsigned stall_percent = 0;
  int unsigned stall_max = 16;
  int unsigned stall_state = 7;

  // COUNTS FOR THE REPORT
  longint unsigned cells_sent = 0;
  longint unsigned cells_done = 0;     // cells whose last word has been sent
  realtime         cell_done_time = 0.0;
  longint unsigned starts_done = 0;    // of them SOP cells without a fault, which every state accepts
  realtime         start_done_time = 0.0;
  int unsigned     last_flow = 0;
  longint unsigned busy_words = 0;
  longint unsigned credit_waits = 0;
  realtime         first_cell_time = 0.0;
  realtime         last_cell_time = 0.0;

  initial begin
    automatic int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("stall_max=%d", stall_max));
    stall_state = seed * 747796405 + 2891336453;
    if (stall_state == 0) stall_state = 7;
    foreach (seq_sent[c]) seq_sent[c] = 0;
    foreach (packet_open[c]) packet_open[c] = 0;
    clear_plan();
    next_frame = 4'b0000;
    next_data  = '0;
  end

  function automatic int unsigned next_random();
    stall_state ^= stall_state << 13;
    stall_state ^= stall_state >> 17;
    stall_state ^= stall_state << 5;
    return stall_state;
  endfunction

  // PLANNING
  // The host counts the cells of each window in stimulus order, exactly as the
  // device does, so a cell's charge is known when it is queued.
  // SEQ and UNITS in the stimulus that differ from the host's own count in
  // stimulus order are overrides and go out as written. The others are filled
  // in when the cell is sent, because the host may send cells out of order.
  function automatic void clear_plan();
    foreach (plan_cells[c]) begin
      plan_cells[c] = 0;
      plan_bytes[c] = 0;
      plan_seq[c] = 0;
    end
    plan_units = 0;
  endfunction

  function automatic void push_cell(cell_t item);
    planned_t entry;
    entry.item = item;
    entry.closes = 0;
    entry.window_bytes = 0;
    entry.charge = 0;
    if (item.abort_cell) begin
      plan_cells[item.channel] = 0;
      plan_bytes[item.channel] = 0;
    end else begin
      if (item.sop) begin
        plan_cells[item.channel] = 0;
        plan_bytes[item.channel] = 0;
      end
      plan_cells[item.channel]++;
      plan_bytes[item.channel] += item.valid;
      if (item.eop || plan_cells[item.channel] == MAX_CELLS) begin
        entry.closes = 1;
        entry.window_bytes = plan_bytes[item.channel];
        entry.charge = charge_of(plan_bytes[item.channel]);
        plan_cells[item.channel] = 0;
        plan_bytes[item.channel] = 0;
        plan_units = (plan_units + entry.charge) & 16'hFFFF;
      end
    end

    if (item.seq == int'(plan_seq[item.channel])) entry.item.seq = -1;
    plan_seq[item.channel] = (item.seq + 1) & 8'hFF;
    if (item.units == int'(plan_units)) entry.item.units = -1;
    entry.order = next_order++;
    queued[item.channel].push_back(entry);
    planned++;
  endfunction

  // A cell counts until its line is written, one word after its last word.
  function automatic bit busy();
    return planned != 0 || word_index != 8 || idle_requested != 0 || line_pending;
  endfunction

  function automatic int cell_credits();
    return granted_cells - spent_cells;
  endfunction

  function automatic int unit_credits();
    return granted_units - spent_units;
  endfunction

  task automatic send_idle(int words);
    idle_requested = words;
    wait (idle_requested == 0);
  endtask

  // CREDIT RETURNS
  // The lines are taken as they stood just before the rising edge, as a
  // register of the host takes them.
  always @(posedge crd_clk) begin
    if ($sampled(crd_cell) || $sampled(crd_win)) begin
      if (!$sampled(rx_ready))
        fail("credit pulse while rx_ready is low");
      else begin
        if ($sampled(crd_cell)) granted_cells++;
        if ($sampled(crd_win)) begin
          granted_units++;
          units_quiet_from = $realtime;
        end
        if (cell_credits() > HOST_CELL_CREDITS)
          fail($sformatf("host holds %0d cell credits, more than the %0d slots the receiver holds",
                         cell_credits(), HOST_CELL_CREDITS));
        if (unit_credits() > E_UNITS)
          fail($sformatf("host holds %0d window units, more than E = %0d", unit_credits(), E_UNITS));
      end
    end
  end

  // CELL CHOICE
  // The first sendable cell in stimulus order goes, so a closing cell that
  // waits for units never holds back cells of other channels. Returns its
  // channel, or -1.
  // A NOCREDIT cell waits until the host holds no cell credit at all.
  function automatic int choose();
    int              pick = -1;
    longint unsigned first = 0;
    for (int c = 0; c < 64; c++) begin
      if (queued[c].size() != 0) begin
        bit sendable;
        if (queued[c][0].item.fault == "NOCREDIT")
          sendable = cell_credits() == 0;
        else
          sendable = cell_credits() > 0
                     && (!queued[c][0].closes || unit_credits() >= int'(queued[c][0].charge));
        if (sendable && (pick < 0 || queued[c][0].order < first)) begin
          pick  = c;
          first = queued[c][0].order;
        end
      end
    end
    return pick;
  endfunction

  // ABORT CELL FOR OWED UNITS
  // A closing cell that the device dropped before the UNITS compare leaves
  // its charge owed until a later cell runs the compare. When the host may
  // send nothing else, it sends an abort cell on a channel with no packet
  // open, preferring one with nothing queued.
  function automatic bit units_short();
    for (int c = 0; c < 64; c++)
      if (queued[c].size() != 0 && queued[c][0].closes && unit_credits() < int'(queued[c][0].charge))
        return 1;
    return 0;
  endfunction

  function automatic int abort_channel();
    for (int c = 0; c < 64; c++)
      if (!packet_open[c] && queued[c].size() == 0)
        return c;
    for (int c = 0; c < 64; c++)
      if (!packet_open[c] && queued[c][0].item.sop && !queued[c][0].item.abort_cell && queued[c][0].item.seq < 0)
        return c;
    return -1;
  endfunction

  function automatic void start_abort(int channel);
    planned_t entry;
    entry.item.flow       = 0;
    entry.item.channel    = channel;
    entry.item.sop        = 0;
    entry.item.eop        = 0;
    entry.item.abort_cell = 1;
    entry.item.valid      = CELL_BYTES;
    entry.item.seq        = -1;
    entry.item.units      = -1;
    entry.item.fault      = "-";
    foreach (entry.item.payload[b]) entry.item.payload[b] = 8'h00;
    entry.closes       = 0;
    entry.window_bytes = 0;
    entry.charge       = 0;
    entry.order        = 0;
    units_aborts++;
    $display("tb: abort cell on channel %0d at %0.0f ps for units owed, host holds %0d units", channel,
             $realtime * 1000.0, unit_credits());
    send_entry(entry);
  endfunction

  function automatic string payload_hex(cell_t item);
    string text = "";
    for (int b = 0; b < CELL_BYTES; b++)
      text = {text, $sformatf("%02x", item.payload[b])};
    return text;
  endfunction

  function automatic void start_cell(int channel);
    planned_t entry = queued[channel].pop_front();
    planned--;
    send_entry(entry);
  endfunction

  function automatic void send_entry(planned_t entry);
    cell_t       item = entry.item;
    int unsigned seq;
    int unsigned units;

    units_quiet_from = $realtime;
    if (item.abort_cell)
      packet_open[item.channel] = 0;
    else if (item.sop || item.eop)
      packet_open[item.channel] = item.sop && !item.eop;

    if (item.fault != "NOCREDIT")
      spent_cells++;
    if (entry.closes) begin
      spent_units += entry.charge;
      units_sent = (units_sent + entry.charge) & 16'hFFFF;
    end
    seq = (item.seq >= 0) ? item.seq : seq_sent[item.channel];
    seq_sent[item.channel] = (seq + 1) & 8'hFF;
    units = (item.units >= 0) ? item.units : units_sent;

    cell_words[0]  = header_word(item, seq, units);
    cell_frames[0] = 4'b1111;
    for (int k = 1; k < 8; k++) begin
      cell_words[k]  = payload_word(item, k - 1);
      cell_frames[k] = 4'b0000;
    end
    if (item.fault == "FRAME")
      cell_frames[7] = 4'b0110;
    word_index = 0;

    // The line is written when the last word goes out, so that a cell cut
    // short by a clock loss never reaches the stream as it ran.
    cell_line = $sformatf("CELL %0d %0d %0d %0d %0d %0d %0d %0d %s %s", item.flow, item.channel,
                          item.sop, item.eop, item.abort_cell, item.valid, units, seq, item.fault,
                          payload_hex(item));
    line_pending = 1;
    line_starts = item.sop && !item.abort_cell && item.fault == "-" && item.seq < 0 && item.units < 0
                  && (item.eop ? item.valid >= 1 && item.valid <= CELL_BYTES : item.valid == CELL_BYTES);
    // The tick that starts a cell has counted itself as idle, so a cell
    // right behind another finds idle_run at 1.
    cell_idle_before = idle_run;
    lead_cell = idle_run >= 16;
    idle_run = 0;
    last_flow = item.flow;
    if (cells_sent == 0) first_cell_time = $realtime;
    cells_sent++;

    if (entry.closes) begin
      stamp.channel = item.channel;
      stamp.payload = entry.window_bytes;
      stamp_flow    = item.flow;
    end
    closing_cell = entry.closes;
  endfunction

  // WORD STREAM
  // Runs when the serializer has latched a word and prepares the one after it.
  always @(word_tick) begin
    // WORDS SINCE A CELL ENDED
    if (words_after_cell < WORDS_LONG_AGO) words_after_cell++;
    if (words_after_previous < WORDS_LONG_AGO) words_after_previous++;
    if (words_after_lead >= 0 && words_after_lead < WORDS_LONG_AGO) words_after_lead++;
    if (last_word_out) begin
      words_after_previous = words_after_cell;
      words_after_cell = 0;
      if (lead_cell) words_after_lead = 0;
    end
    last_word_out = 0;

    if (stamp_pending) begin
      stamp.at = $realtime + pin_delay;
      stamp.epoch = disturbance_epoch;
      closes[stamp_flow].push_back(stamp);
      stamp_pending = 0;
      last_cell_time = $realtime;
    end
    if (line_pending && word_index == 8 && (rx_ready || !ready_seen)) begin
      sent_line(cell_line);
      line_pending = 0;
      cells_done++;
      cell_done_time = $realtime + pin_delay;
      if (line_starts) begin
        starts_done++;
        start_done_time = cell_done_time;
      end
    end

    if (!rx_ready) begin
      if (ready_seen) begin
        if (!expect_ready_low)
          fail("rx_ready fell with no loss or reset under way");
        if (line_pending && !cut_expected)
          fail("rx_ready fell in the middle of a cell");
        if (line_pending) begin
          sent_line({"# cut by the clock loss: ", cell_line});
          line_pending = 0;
        end
        cut_expected = 0;
        foreach (packet_open[c]) packet_open[c] = 0;
        granted_cells = 0;
        granted_units = 0;
        spent_cells = 0;
        spent_units = 0;
        units_sent = 0;
        foreach (seq_sent[c]) seq_sent[c] = 0;
        ready_seen = 0;
      end
      word_index = 8;
      idle_after_ready = 0;
      units_quiet_from = $realtime;
      training_phase = ~training_phase;
      next_frame = training_phase ? 4'b1111 : 4'b0000;
      next_data  = training_phase ? '1 : '0;
    end else begin
      ready_seen = 1;
      next_frame = 4'b0000;
      next_data  = '0;

      if (word_index == 8) begin
        idle_run++;
        if (idle_after_ready < 8)
          idle_after_ready++;
        else if (idle_requested > 0)
          idle_requested--;
        else if (stall_words > 0)
          stall_words--;
        else if (planned != 0) begin
          automatic int index = choose();
          if (index < 0) begin
            credit_waits++;
            if (cell_credits() > 0 && $realtime - units_quiet_from >= UNITS_WAIT && units_short()
                && abort_channel() >= 0)
              start_abort(abort_channel());
          end else if (stall_percent != 0 && !stall_done && next_random() % 100 < stall_percent) begin
            stall_words = 1 + next_random() % stall_max;
            stall_done = 1;
          end else begin
            stall_done = 0;
            start_cell(index);
          end
        end
      end

      if (word_index != 8) begin
        next_frame = cell_frames[word_index];
        next_data  = cell_words[word_index];
        busy_words++;
        if (word_index == 7 && closing_cell)
          stamp_pending = 1;
        last_word_out = word_index == 7;
        word_index = (word_index == 7) ? 8 : word_index + 1;
      end
    end
  end

endmodule
