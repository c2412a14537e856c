// Shared figures and helpers of the top-level testbench.
package tb_pkg;

  // SIZES
  localparam int HOST_CELL_CREDITS = 32;   // slots the receiver holds, one cell credit each
  localparam int E_UNITS      = 80;
  localparam int MAX_CELLS    = 36;
  localparam int CELL_BYTES   = 56;
  localparam int TAIL_BYTES   = 64;
  localparam int HEADER_BYTES = 16;
  localparam int MAX_WINDOW   = 2100;

  // The host model plans this many cells ahead of sending. A host holds the
  // packets of all its channels, and with 64 aligned window ends the cells
  // of the channels that may send lie thousands of cells behind the closing
  // cells that wait for units.
  localparam int READ_AHEAD   = 65536;

  // CELL AS THE HOST PLANS IT
  typedef struct {
    int unsigned     flow;
    int unsigned     channel;
    bit              sop;
    bit              eop;
    bit              abort_cell;
    int unsigned     valid;          // 1 to 56 as sent, may be out of range
    int              seq;            // -1 for the host's own count
    int              units;          // -1 for the host's own count
    string           fault;          // "-", FRAME, HPAR or PPARk as the stimulus names it
    bit [7:0]        payload [56];
  } cell_t;

  // CHECK RESULTS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.0f ps FAIL %s", $realtime * 1000.0, message);
  endfunction

  // CLOSING CELLS AT THE PINS
  typedef struct {
    int unsigned channel;
    int unsigned payload;
    realtime     at;
    int unsigned epoch;
  } close_stamp_t;

  // Loss and reset epochs, so a window held up by one is kept out of the latency limit.
  // +latency_through_loss holds every window to the limit across the loss
  // of one engine link while the other link stays in service.
  int unsigned disturbance_epoch = 0;
  bit          disturbed = 0;
  bit          latency_through_loss = 0;

  close_stamp_t closes [int unsigned][$];

  // WINDOWS SEEN AT THE ENGINES
  typedef struct {
    int          link;
    realtime     start;
    realtime     finish;
    int unsigned flow;
    int unsigned wseq;
    int unsigned flags;
    int unsigned channel;
    int unsigned tail;
    int unsigned payload;
    int unsigned lseq;
    string       hex;
  } seen_t;

  // SCOREBOARD
  int          raw_file = 0;
  real         latency_limit = 10000.0;
  real         latency_max = 0.0;
  real         latency_sum = 0.0;
  int unsigned latency_count = 0;
  int unsigned latency_exempt = 0;
  int unsigned unmatched = 0;
  int unsigned skipped_closes = 0;
  realtime     first_window_start = 0.0;
  realtime     last_window_end = 0.0;
  longint unsigned window_count = 0;
  longint unsigned payload_total = 0;

  // Start and latency of every matched window, for the latency register
  typedef struct {
    realtime start;
    real     latency;
  } timed_t;

  timed_t      window_times [$];

  // Every window of each link in start order, -1 where no closing cell
  // matched, for the per-window latency samples
  real         link_latencies [2][$];

  function automatic void window_seen(seen_t record);
    real latency = -1.0;
    bit  found = 0;

    // Windows of a flow start in order but can end out of order on the two
    // links, so the stamp is searched for, and those ahead of it stay.
    for (int i = 0; closes.exists(record.flow) && i < closes[record.flow].size() && !found; i++) begin
      close_stamp_t stamp = closes[record.flow][i];
      if (stamp.channel == record.channel && stamp.payload == record.payload) begin
        closes[record.flow].delete(i);
        found = 1;
        latency = record.start - stamp.at;
        if ((stamp.epoch != disturbance_epoch || disturbed) && !latency_through_loss)
          latency_exempt++;
        else begin
          latency_count++;
          latency_sum += latency;
          if (latency > latency_max) latency_max = latency;
          if (latency > latency_limit)
            fail($sformatf("flow %0d WSEQ %0d: %0.0f ns from closing cell to first header bit",
                           record.flow, record.wseq, latency));
        end
      end else
        skipped_closes++;
    end
    if (!found) unmatched++;
    else window_times.push_back('{record.start, latency});
    link_latencies[record.link].push_back(latency);

    if (window_count == 0) first_window_start = record.start;
    window_count++;
    payload_total += record.payload;
    if (record.finish > last_window_end) last_window_end = record.finish;
    if (raw_file != 0)
      $fdisplay(raw_file, "W %0d %0.0f %0.0f %0.0f %s", record.link, record.start * 1000.0,
                record.finish * 1000.0, latency * 1000.0, record.hex);
  endfunction

  // STIMULUS AS SENT
  int sent_file = 0;

  function automatic void sent_line(string text);
    if (sent_file != 0)
      $fdisplay(sent_file, "%s", text);
  endfunction

  // FLOW_CMD WRITES AND TAKES
  // Every FLOW_CMD write is listed before it starts, and every command that
  // clk_core takes is matched in order with the earliest listed write of the
  // same flow and command. Writes passed over were ignored as busy or, for a
  // read, ended by a reset before clk_core took it. A write of the full-rate
  // writer goes into the stream as it ran at the moment it is taken, because
  // its flows carry no windows.
  localparam int SOURCE_STREAM    = 0;
  localparam int SOURCE_FULL_RATE = 1;
  localparam int SOURCE_BUSY      = 2;

  typedef struct {
    int unsigned flow;
    int unsigned command;
    int          source;
    bit          taken;
    bit          passed;
  } command_write_t;

  command_write_t command_writes [$];
  int             command_matched = 0;
  int             commands_passed = 0;     // writes of the full-rate writer and the busy test passed over
  int             full_rate_taken = 0;

  function automatic int command_listed(int unsigned flow, int unsigned command, int source);
    command_writes.push_back('{flow, command, source, 1'b0, 1'b0});
    return command_writes.size() - 1;
  endfunction

  function automatic void command_taken(int unsigned flow, int unsigned command);
    int found = -1;
    for (int i = command_matched; i < command_writes.size() && found < 0; i++)
      if (command_writes[i].flow == flow && command_writes[i].command == command) found = i;
    if (found < 0) begin
      fail($sformatf("FLOW_CMD: command %0d of flow %0d taken by clk_core, never written", command, flow));
      return;
    end
    for (int i = command_matched; i < found; i++) pass_over(i);
    command_writes[found].taken = 1;
    if (command_writes[found].source == SOURCE_FULL_RATE) begin
      full_rate_taken++;
      sent_line($sformatf("# at %0.0f ps", $realtime * 1000.0));
      sent_line($sformatf("FLOW_CMD %0d %0d", flow, command));
    end
    command_matched = found + 1;
  endfunction

  // Writes still open at the end of a run were never taken.
  function automatic void commands_closed();
    for (int i = command_matched; i < command_writes.size(); i++) pass_over(i);
    command_matched = command_writes.size();
  endfunction

  function automatic void pass_over(int index);
    command_writes[index].passed = 1;
    if (command_writes[index].source != SOURCE_STREAM) begin
      commands_passed++;
      sent_line($sformatf("# FLOW_CMD %0d %0d ignored as busy", command_writes[index].flow,
                          command_writes[index].command));
    end
  endfunction

  // STIMULUS LINES
  function automatic string first_word(string line);
    string word = "";
    void'($sscanf(line, "%s", word));
    return word;
  endfunction

  function automatic bit parse_cell(string line, output cell_t item);
    int    flow, channel, sop, eop, abort_cell, valid, units, seq;
    string keyword, fault, hex;
    if ($sscanf(line, "%s %d %d %d %d %d %d %d %d %s %s", keyword, flow, channel, sop, eop,
                abort_cell, valid, units, seq, fault, hex) != 11 || hex.len() != 2 * CELL_BYTES)
      return 0;
    item.flow       = flow;
    item.channel    = channel;
    item.sop        = sop[0];
    item.eop        = eop[0];
    item.abort_cell = abort_cell[0];
    item.valid      = valid;
    item.units      = units;
    item.seq        = seq;
    item.fault      = fault;
    for (int b = 0; b < CELL_BYTES; b++)
      item.payload[b] = 8'(hex.substr(2 * b, 2 * b + 1).atohex());
    return 1;
  endfunction

  // WINDOW CHARGE
  function automatic int unsigned charge_of(int unsigned payload_len);
    int unsigned units;
    units = (HEADER_BYTES + TAIL_BYTES + payload_len + 4 + 63) / 64;
    return (units < 4) ? 4 : units;
  endfunction

  // LANE HASH
  function automatic int unsigned lane_of(int unsigned flow);
    int unsigned h = 0;
    for (int i = 0; i < 17; i += 2)
      h ^= (flow >> i) & 3;
    return h;
  endfunction

  // CRC-32, REFLECTED
  function automatic bit [31:0] crc32_step(bit [31:0] crc, bit [7:0] data);
    crc ^= {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // CELL HEADER
  function automatic bit [63:0] header_word(cell_t item, int unsigned seq, int unsigned units);
    bit [63:0] header;
    header[63:47] = 17'(item.flow);
    header[46:41] = 6'(item.channel);
    header[40]    = item.sop;
    header[39]    = item.eop;
    header[38]    = item.abort_cell;
    header[37:32] = 6'(item.valid);
    header[31:16] = 16'(units);
    header[15:8]  = 8'(seq);
    for (int k = 0; k < 7; k++) begin
      bit parity = 0;
      for (int b = 0; b < 8; b++)
        parity ^= ^item.payload[8 * k + b];
      header[1 + k] = parity ^ (item.fault == $sformatf("PPAR%0d", k));
    end
    header[0] = 1'b0;
    header[0] = (^header) ^ (item.fault == "HPAR");
    return header;
  endfunction

  function automatic bit [63:0] payload_word(cell_t item, int k);
    bit [63:0] word;
    for (int b = 0; b < 8; b++)
      word[63 - 8 * b -: 8] = item.payload[8 * k + b];
    return word;
  endfunction

endpackage
