// Unit testbench of egress_sched with both link_tx, link monitors and the link 0 serializers.
`timescale 1ps/1ps
module egress_links_tb;
  import normalizer_pkg::*;

  // CLOCKS
  localparam int CORE_HALF = 5556;      // 90 MHz
  localparam int ECLK_HALF = 1667;      // 300 MHz, clk_tx is half of it
  localparam int UI        = 1667;

  logic clk_core = 1'b0, eclk_tx = 1'b0, clk_tx = 1'b0;
  logic rst_core, rst_tx;

  initial begin
    rst_core = 1'b1;
    rst_tx   = 1'b1;
  end

  always #(CORE_HALF) clk_core = !clk_core;
  always #(ECLK_HALF) eclk_tx = !eclk_tx;
  always @(posedge eclk_tx) clk_tx <= !clk_tx;

  // WINDOWS
  // Every window a lane stand-in will offer, byte for byte.
  localparam int PER_LANE  = 90;
  localparam int WINDOWS   = LANES * PER_LANE;
  localparam int MAX_BYTES = 2100;
  localparam int FLOWS_PER_LANE = 5;

  logic [7:0]        win_byte [WINDOWS][MAX_BYTES];
  int                win_len [WINDOWS];
  logic [FLOW_W-1:0] win_flow [WINDOWS];
  int                win_wseq [WINDOWS];
  int                win_charge [WINDOWS];
  bit                win_bypass [WINDOWS];   // bypass mode: no tail, header flag BYPASS
  int                win_link [WINDOWS];      // -1 until granted
  realtime           win_granted_at [WINDOWS];
  bit                win_idle_grant [WINDOWS];  // granted to a link with an empty FIFO
  realtime           latency_max = 0;
  bit                win_received [WINDOWS];
  int                wseq_next [LANES][FLOWS_PER_LANE];
  logic [FLOW_W-1:0] lane_flow [LANES][FLOWS_PER_LANE];

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ (next[0] ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  function automatic int pick_payload();
    int r;
    r = $urandom % 100;
    if (r < 45) return 1 + $urandom % 100;
    if (r < 90) return 100 + $urandom % 600;
    return 700 + $urandom % 1317;
  endfunction

  task automatic make_window(input int id, input int lane);
    int          f, tail, payload, length;
    logic [31:0] crc;
    f       = $urandom % FLOWS_PER_LANE;
    tail    = ($urandom % 4 == 0) ? 0 : int'($urandom % 65);
    payload = pick_payload();
    if (id % 9 == 0) begin
      // Shortest windows, several in a row on some lanes
      tail    = 0;
      payload = 1 + id % 4;
    end
    win_bypass[id] = id % 3 == 1;
    if (win_bypass[id])
      tail = 0;
    length  = 16 + tail + payload + 4;
    win_flow[id]   = lane_flow[lane][f];
    win_wseq[id]   = wseq_next[lane][f];
    wseq_next[lane][f]++;
    win_len[id]    = length;
    win_charge[id] = int'(charge_of(11'(payload)));
    win_link[id]   = -1;
    win_received[id] = 1'b0;
    win_byte[id][0]  = 8'($urandom % 16) & 8'hFD | (win_bypass[id] ? 8'h02 : 8'h00);
    win_byte[id][1]  = 8'($urandom % 64);
    win_byte[id][2]  = 8'(payload >> 8);
    win_byte[id][3]  = 8'(payload);
    win_byte[id][4]  = 8'(32'(win_flow[id]) >> 24);
    win_byte[id][5]  = 8'(32'(win_flow[id]) >> 16);
    win_byte[id][6]  = 8'(32'(win_flow[id]) >> 8);
    win_byte[id][7]  = 8'(win_flow[id]);
    win_byte[id][8]  = 8'(win_wseq[id] >> 24);
    win_byte[id][9]  = 8'(win_wseq[id] >> 16);
    win_byte[id][10] = 8'(win_wseq[id] >> 8);
    win_byte[id][11] = 8'(win_wseq[id]);
    win_byte[id][12] = 8'(tail);
    win_byte[id][13] = 8'd0;
    win_byte[id][14] = 8'($urandom);            // the lane's LSEQ field, replaced by the link
    win_byte[id][15] = 8'($urandom);
    for (int i = 16; i < length - 4; i++)
      win_byte[id][i] = 8'($urandom);
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++)
      crc = crc_byte(crc, win_byte[id][i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      win_byte[id][length - 4 + i] = crc[8*i +: 8];
  endtask

  // DEVICE UNDER TEST
  ready_window_t     head [LANES];
  logic              head_valid [LANES];
  logic              grant [LANES];
  logic [127:0]      beat_data [LANES];
  logic              beat_valid [LANES];
  logic              beat_last [LANES];
  logic [3:0]        beat_bytes_m1 [LANES];
  logic              beat_ready [LANES];
  logic              in_service [LINKS];
  logic              loss [LINKS];
  logic              leaving [LINKS];
  logic              tx_serving [LINKS];
  logic [5:0]        windows_started [LINKS];
  logic [5:0]        windows_sent [LINKS];
  logic              cleanup_hold;
  logic              recovery [LINKS];
  logic [127:0]      fifo_data [LINKS];
  logic              fifo_last [LINKS];
  logic [3:0]        fifo_bytes_m1 [LINKS];
  logic              fifo_write [LINKS];
  logic              fifo_ready [LINKS];
  logic [9:0]        fifo_wr_ptr [LINKS];
  logic [9:0]        fifo_done_ptr [LINKS];
  logic [9:0]        fifo_done_next [LINKS];
  logic              tx_ready [LINKS];
  logic              tx_restart [LINKS];
  logic [31:0]       tx_word [LINKS];
  logic              tx_frame [LINKS];
  logic              stat_window [LINKS];
  logic              stat_unit [LINKS];
  logic              stat_underrun [LINKS];
  logic              stat_discard [LINKS];
  logic              stat_bypass [LINKS];
  logic [10:0]       stat_bypass_bytes [LINKS];
  logic [1:0]        unit_return_count;
  logic              flush_req;
  logic              log_inval_valid;
  logic [FLOW_W-1:0] log_inval_flow;
  logic              log_inval_ready = 1'b1;
  logic              status [LINKS];
  logic              pad_clk, pad_frame;
  logic [7:0]        pad_data;

  egress_sched dut (
    .clk_core(clk_core), .rst_core(rst_core),
    .head(head), .head_valid(head_valid), .grant(grant),
    .beat_data(beat_data), .beat_valid(beat_valid), .beat_last(beat_last),
    .beat_bytes_m1(beat_bytes_m1), .beat_ready(beat_ready),
    .in_service(in_service), .link_enable('{1'b1, 1'b1}), .leaving(leaving), .tx_serving(tx_serving),
    .windows_started(windows_started), .windows_sent(windows_sent),
    .fifo_data(fifo_data), .fifo_last(fifo_last), .fifo_bytes_m1(fifo_bytes_m1),
    .fifo_write(fifo_write), .fifo_ready(fifo_ready), .fifo_wr_ptr(fifo_wr_ptr),
    .fifo_done_ptr(fifo_done_ptr), .fifo_done_next(fifo_done_next),
    .unit_return_count(unit_return_count), .stat_discard(stat_discard),
    .stat_bypass(stat_bypass), .stat_bypass_bytes(stat_bypass_bytes),
    .flush_req(flush_req), .cleanup_hold(cleanup_hold), .log_inval_valid(log_inval_valid),
    .log_inval_flow(log_inval_flow), .log_inval_ready(log_inval_ready)
  );

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    link_tx link (
      .clk_core(clk_core), .rst_core(rst_core),
      .fifo_data(fifo_data[k]), .fifo_last(fifo_last[k]), .fifo_bytes_m1(fifo_bytes_m1[k]),
      .fifo_write(fifo_write[k]), .fifo_ready(fifo_ready[k]), .fifo_wr_ptr(fifo_wr_ptr[k]),
      .fifo_done_ptr(fifo_done_ptr[k]), .fifo_done_next(fifo_done_next[k]), .in_service(in_service[k]),
      .tx_ready(tx_ready[k]), .tx_restart(tx_restart[k]), .tx_serving(tx_serving[k]),
      .windows_started(windows_started[k]), .windows_sent(windows_sent[k]),
      .clk_tx(clk_tx), .rst_tx(rst_tx), .tx_word(tx_word[k]), .tx_frame(tx_frame[k]),
      .stat_window(stat_window[k]), .stat_unit(stat_unit[k]), .stat_underrun(stat_underrun[k])
    );

    link_monitor monitor (
      .clk_core(clk_core), .rst_core(rst_core), .status(status[k]),
      .tx_ready(tx_ready[k]), .tx_restart(tx_restart[k]),
      .in_service(in_service[k]), .loss(loss[k]), .leaving(leaving[k]), .recovery(recovery[k])
    );
  end

  link_phy phy (
    .clk_tx(clk_tx), .eclk_tx(eclk_tx), .rst_phy(rst_tx), .tx_word(tx_word[0]), .tx_frame(tx_frame[0]),
    .pad_clk(pad_clk), .pad_frame(pad_frame), .pad_data(pad_data)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 40)
        $display("%0t FAIL %s", $time, what);
    end
  endtask

  // ENGINE STATUS
  bit status_on [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : g_status
    initial begin
      status[k]    = 1'b0;
      status_on[k] = 1'b0;
      forever begin
        #(487_000 + 26_000 * k);
        if (status_on[k])
          status[k] = !status[k];
      end
    end
  end

  // LANE STAND-INS
  bit fault = $test$plusargs("fault");
  int lane_next [LANES];                 // next window of the lane to offer
  int lane_current [LANES];              // window being streamed, -1 if none
  int windows_granted = 0;
  int charges_granted = 0;
  int link_grants [LINKS];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    int beat;
    int id;
    int gap;
    ready_window_t offered;

    initial begin
      head_valid[l]   = 1'b0;
      beat_valid[l]   = 1'b0;
      beat_last[l]    = 1'b0;
      lane_next[l]    = 0;
      lane_current[l] = -1;
      @(negedge rst_core);
      forever begin
        @(posedge clk_core);
        if (lane_current[l] < 0 && !head_valid[l] && lane_next[l] < PER_LANE) begin
          id = l * PER_LANE + lane_next[l];
          offered.flow   = win_flow[id];
          offered.bytes  = 12'(win_len[id]);
          offered.charge = 6'(win_charge[id]);
          offered.stamp  = 32'd0;
          offered.bypass = win_bypass[id];
          head[l]        <= offered;
          head_valid[l]  <= 1'b1;
        end
        if (grant[l]) begin
          check(head_valid[l] === 1'b1, $sformatf("grant to lane %0d with a head", l));
          id = l * PER_LANE + lane_next[l];
          lane_current[l] = id;
          lane_next[l]++;
          win_link[id] = dut.grant_link;
          win_granted_at[id] = $realtime;
          win_idle_grant[id] = dut.used[dut.grant_link] == 10'd0;
          link_grants[dut.grant_link]++;
          windows_granted++;
          charges_granted += win_charge[id];
          head_valid[l] <= 1'b0;
          beat = 0;
        end
      end
    end

    // Beats of the granted window, with random gaps
    always @(posedge clk_core) begin
      if (beat_valid[l] && beat_ready[l]) begin
        beat++;
        if (beat_last[l]) begin
          lane_current[l] = -1;
          beat_valid[l] <= 1'b0;
          beat_last[l]  <= 1'b0;
        end
      end
      if (lane_current[l] >= 0 && !(beat_valid[l] && beat_ready[l] && beat_last[l])) begin
        if (!beat_valid[l] || beat_ready[l]) begin
          int b;
          b = (beat_valid[l] && beat_ready[l]) ? beat : beat;
          if ($urandom % 8 != 0 && 16 * b < win_len[lane_current[l]]) begin
            for (int i = 0; i < 16; i++)
              beat_data[l][127 - 8 * i -: 8] <= (16 * b + i < win_len[lane_current[l]])
                                                ? win_byte[lane_current[l]][16 * b + i] : 8'($urandom);
            // Fault test: one byte of one window is damaged on its way in
            if (fault && lane_current[l] == 5 && b == 1)
              beat_data[l][127 - 8 * 4 -: 8] <= ~win_byte[5][20];
            beat_valid[l]    <= 1'b1;
            beat_last[l]     <= 16 * (b + 1) >= win_len[lane_current[l]];
            beat_bytes_m1[l] <= 4'((win_len[lane_current[l]] - 16 * b - 1 > 15) ? 15
                                   : win_len[lane_current[l]] - 16 * b - 1);
          end else begin
            beat_valid[l] <= 1'b0;
          end
        end
      end
    end
  end

  // The FIFO must never run dry inside a window.
  int underruns = 0;
  int underrun_pulses = 0;
  int discard_pulses = 0;
  int bypass_pulses = 0;
  int bypass_bytes_alone = 0;
  longint bypass_byte_count = 0;

  for (genvar k = 0; k < LINKS; k++) begin : g_underrun
    always @(posedge clk_tx) begin
      if (g_link[k].link.serving && g_link[k].link.in_window && !g_link[k].link.head_valid)
        underruns++;
      if (stat_underrun[k] === 1'b1)
        underrun_pulses++;
    end

    always @(posedge clk_core) begin
      if (stat_discard[k] === 1'b1)
        discard_pulses++;
      if (stat_bypass[k] === 1'b1) begin
        bypass_pulses++;
        bypass_byte_count += longint'(stat_bypass_bytes[k]);
      end else if (!rst_core && stat_bypass_bytes[k] !== 11'd0)
        bypass_bytes_alone++;
    end
  end

  // UNITS
  int units_returned = 0;

  always @(posedge clk_core) begin
    if (!rst_core)
      units_returned += unit_return_count;
    check(units_returned <= charges_granted, "units never returned ahead of their charges");
  end

  // FLUSH AND INVALIDATIONS
  // Each clean-up must invalidate exactly the flows of the windows that
  // its link started since its previous clean-up, the latest 128 of them,
  // and of the windows granted to it that never started. The hold must be
  // up in the cycle of every loss and while any invalidation is offered.
  int flushes = 0;
  int invalidated = 0;
  int cleanups = 0;
  int hold_misses = 0;
  int inval_count [LINKS][2 ** FLOW_W];   // flows invalidated by the running clean-up
  int started_ids [LINKS][WINDOWS];       // windows started since the link's last clean-up
  int started_n [LINKS] = '{0, 0};
  int expected [2 ** FLOW_W];
  bit win_started [WINDOWS];
  bit win_covered [WINDOWS];              // named by a clean-up
  bit hold_last = 1'b0;

  always @(posedge clk_core) begin
    if (flush_req)
      flushes++;
    if ((loss[0] || loss[1] || log_inval_valid) && !cleanup_hold)
      hold_misses++;
    if (log_inval_valid && log_inval_ready) begin
      invalidated++;
      inval_count[dut.inval_link][log_inval_flow]++;
    end
    log_inval_ready <= ($urandom % 3 != 0);
    if (dut.inval_start)
      $display("%0t walk of link %0d: %0d logged, %0d records not started (%0d records)", $time,
               dut.inval_start_link, dut.log_count[dut.inval_start_link], dut.unstarted[dut.inval_start_link],
               dut.rec_count[dut.inval_start_link]);
    if (hold_last && !cleanup_hold)
      for (int k = 0; k < LINKS; k++)
        if (!in_service[k] && (started_n[k] != 0 || link_granted_unstarted(k)))
          close_cleanup(k);
    hold_last = cleanup_hold;
  end

  function automatic bit link_granted_unstarted(input int k);
    for (int w = 0; w < WINDOWS; w++)
      if (win_link[w] == k && !win_started[w] && !win_covered[w])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic close_cleanup(input int k);
    int first, wrong;
    foreach (expected[f])
      expected[f] = 0;
    first = started_n[k] > 128 ? started_n[k] - 128 : 0;
    for (int i = first; i < started_n[k]; i++) begin
      expected[win_flow[started_ids[k][i]]]++;
      win_covered[started_ids[k][i]] = 1'b1;
    end
    for (int w = 0; w < WINDOWS; w++)
      if (win_link[w] == k && !win_started[w] && !win_covered[w]) begin
        expected[win_flow[w]]++;
        win_covered[w] = 1'b1;
      end
    wrong = 0;
    foreach (expected[f]) begin
      if (expected[f] != inval_count[k][f]) begin
        wrong++;
        if (wrong < 6)
          $display("  flow %0d: expected %0d, invalidated %0d", f, expected[f], inval_count[k][f]);
      end
      inval_count[k][f] = 0;
    end
    check(wrong == 0, $sformatf("link %0d clean-up: %0d flows invalidated a wrong number of times", k, wrong));
    $display("%0t link %0d clean-up: %0d started windows logged, %0d started since the last", $time, k,
             started_n[k] - first, started_n[k]);
    started_n[k] = 0;
    cleanups++;
  endtask

  // LINK RECEIVERS
  // Each link's words are deframed and every window is checked against the
  // window its lane offered: bytes, CRC, LSEQ and per-flow order.
  int received [LINKS];
  int bypass_received = 0;
  longint bypass_payload = 0;
  int lseq_expected [LINKS];
  int stat_windows [LINKS];
  int stat_units [LINKS];
  int units_base [LINKS] = '{0, 0};       // units of the bytes sent before a clk_tx reset
  longint bytes_sent [LINKS];
  int flow_last_started [2 ** FLOW_W];  // -1 before a flow's first start

  initial
    for (int f = 0; f < 2 ** FLOW_W; f++)
      flow_last_started[f] = -1;

  for (genvar k = 0; k < LINKS; k++) begin : g_rx
    logic [7:0] bytes [$];
    bit         collecting;
    bit         serving_last;
    bit         training_phase;
    realtime    window_start;

    initial begin
      received[k]      = 0;
      lseq_expected[k] = 0;
      stat_windows[k]  = 0;
      stat_units[k]    = 0;
      bytes_sent[k]    = 0;
      collecting       = 1'b0;
      serving_last     = 1'b0;
      training_phase   = 1'b0;
    end

    always @(posedge clk_tx) begin
      if (stat_window[k] === 1'b1) stat_windows[k]++;
      if (stat_unit[k] === 1'b1)   stat_units[k]++;
    end

    // The word on tx_word left the link's logic one cycle earlier, so it is
    // read against the service state of that cycle. A clk_tx reset clears
    // the word, so a window on the wire arrives cut.
    bit serving_word = 1'b0;
    bit reset_word = 1'b0;
    bit reset_last = 1'b0;
    int done_id = -1;                  // window ended on tx_word in the last two edges
    int done_age = 0;
    int done_payload = 0;

    always @(posedge clk_tx) begin
      bit serving;
      // A clk_tx reset also clears the serializer, which still sends the
      // last word in the two cycles after it, so such a window arrives cut.
      done_age++;
      if (rst_tx && done_id >= 0 && done_age <= 1) begin
        win_received[done_id] = 1'b0;
        received[k]--;
        if (win_bypass[done_id]) begin
          bypass_received--;
          bypass_payload -= done_payload;
        end
        $display("%0t link %0d window %0d cut in the serializer", $time, k, done_id);
        done_id = -1;
      end
      serving      = serving_word && !reset_word;
      serving_word = g_link[k].link.serving;
      if (serving && !serving_last)
        lseq_expected[k] = 0;
      if (serving && !serving_last)
        collecting = 1'b0;
      serving_last = serving;

      if (!serving) begin
        // Training pattern: all ones and all zeros in turn, frame with them
        if (!rst_tx && !reset_word && $time > 1_000_000) begin
          check(tx_word[k] === {32{tx_frame[k]}}, "training word matches its frame");
          check(tx_frame[k] !== training_phase, "training words alternate");
        end
        training_phase = tx_frame[k];
        reset_word     = rst_tx;
        collecting     = 1'b0;
        bytes.delete();
      end else if (tx_frame[k] === 1'b1) begin
        reset_word = rst_tx;
        if (!collecting) begin
          collecting   = 1'b1;
          window_start = $realtime;
          bytes.delete();
        end
        for (int i = 0; i < 4; i++)
          bytes.push_back(tx_word[k][31 - 8 * i -: 8]);
        bytes_sent[k] += 4;
      end else if (collecting) begin
        reset_word = rst_tx;
        collecting = 1'b0;
        check_window(k);
      end else begin
        reset_word = rst_tx;
        check(tx_word[k] === 32'd0, "idle word is zero");
      end

      // The first reset edge clears the link's byte count after the word
      // read above, so the units of the bytes so far are closed there.
      if (rst_tx && !reset_last) begin
        units_base[k] += int'(bytes_sent[k] / 64);
        bytes_sent[k] = 0;
      end
      reset_last = rst_tx;
    end

    // Windows of one flow start in order. A start is the header word
    // leaving the link FIFO.
    always @(posedge clk_tx) begin
      if (g_link[k].link.serving && g_link[k].link.sel_window && g_link[k].link.sel_index == 12'd0) begin
        logic [FLOW_W-1:0] flow;
        int wseq;
        flow = FLOW_W'(g_link[k].link.head_data[95:64]);
        wseq = int'(g_link[k].link.head_data[63:32]);
        if (flow_last_started[flow] >= 0)
          check(wseq > flow_last_started[flow],
                $sformatf("flow %0d starts wseq %0d after %0d", flow, wseq, flow_last_started[flow]));
        flow_last_started[flow] = wseq;
        if (!rst_tx)
          for (int w = 0; w < WINDOWS; w++)
            if (win_flow[w] == flow && win_wseq[w] == wseq) begin
              win_started[w] = 1'b1;
              started_ids[k][started_n[k]] = w;
              started_n[k]++;
            end
      end
    end

    task automatic check_window(input int link);
      int          length, tail, payload, id, wseq;
      logic [FLOW_W-1:0] flow;
      logic [31:0] crc, sent_crc;
      payload = {bytes[2], bytes[3]};
      tail    = bytes[12];
      flow    = FLOW_W'({bytes[4], bytes[5], bytes[6], bytes[7]});
      wseq    = {bytes[8], bytes[9], bytes[10], bytes[11]};
      length  = 16 + tail + payload + 4;
      check(bytes.size() == ((length + 3) / 4) * 4,
            $sformatf("link %0d window of %0d bytes in %0d words", link, length, bytes.size() / 4));
      for (int i = length; i < bytes.size(); i++)
        check(bytes[i] == 8'd0, "padding bytes are zero");
      check({bytes[14], bytes[15]} == 16'(lseq_expected[link]),
            $sformatf("link %0d LSEQ %0d, expected %0d", link, {bytes[14], bytes[15]}, lseq_expected[link]));
      lseq_expected[link]++;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < length - 4; i++)
        crc = crc_byte(crc, bytes[i]);
      crc = ~crc;
      sent_crc = {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]};
      check(sent_crc == crc, $sformatf("link %0d CRC of flow %0d window %0d", link, flow, wseq));

      // Find the offered window
      id = -1;
      for (int w = 0; w < WINDOWS; w++)
        if (win_flow[w] == flow && win_wseq[w] == wseq && win_len[w] == length)
          id = w;
      check(id >= 0, $sformatf("link %0d window of flow %0d wseq %0d was offered", link, flow, wseq));
      if (id >= 0) begin
        int bad;
        bad = 0;
        for (int i = 0; i < length - 4; i++)
          if (i != 14 && i != 15 && bytes[i] != win_byte[id][i])
            bad++;
        check(bad == 0, $sformatf("link %0d flow %0d wseq %0d: %0d bytes differ", link, flow, wseq, bad));
        check(win_link[id] == link, "window arrives on the link it was granted to");
        check(!win_received[id], "window received once");
        win_received[id] = 1'b1;
        done_id      = id;
        done_age     = 0;
        done_payload = payload;
        if (win_bypass[id]) begin
          bypass_received++;
          bypass_payload += payload;
        end
        if (win_idle_grant[id] && window_start - win_granted_at[id] > latency_max)
          latency_max = window_start - win_granted_at[id];
      end
      received[link]++;
      bytes_sent[link] -= bytes.size() - length;
    endtask
  end

  // SERIALIZER CHECK
  // Link 0's pads are sampled in the middle of every UI; regrouped in fours
  // at the right phase and delay they must repeat the word stream.
  logic [7:0]  ui_data [$];
  logic [31:0] word_log [$];
  bit          phy_capture = 1'b0;
  int          clock_bad = 0;
  logic        clock_last;

  always @(posedge clk_tx)
    if (phy_capture)
      word_log.push_back(tx_word[0]);

  initial forever begin
    @(posedge eclk_tx or negedge eclk_tx);
    #(UI / 2);
    if (phy_capture) begin
      ui_data.push_back(pad_data);
      if (ui_data.size() > 1 && pad_clk === clock_last)
        clock_bad++;
      clock_last = pad_clk;
    end
  end

  task automatic check_serializer();
    int first, found;
    first = 0;
    while (first < word_log.size() && word_log[first] == 32'd0)
      first++;
    found = 0;
    for (int phase = 0; phase < 4 && !found; phase++)
      for (int delay = 0; delay < 12 && !found; delay++) begin
        int match;
        match = 1;
        for (int i = 0; i < 300 && match; i++) begin
          logic [31:0] word;
          logic [7:0]  ui;
          for (int t = 0; t < 4; t++) begin
            ui = ui_data[phase + 4 * (first + i + delay) + t];
            word[8 * (3 - t) +: 8] = ui;
          end
          if (word !== word_log[first + i])
            match = 0;
        end
        found = match;
      end
    check(first < word_log.size() && found, "serialized pads repeat the link 0 word stream");
    check(clock_bad == 0, $sformatf("forwarded clock toggles every UI (%0d misses)", clock_bad));
  endtask

  // SEQUENCE
  string bad = "";
  int reset_edges = $urandom % 5;

  initial begin
    int discarded, discarded_bypass;

    void'($value$plusargs("bad=%s", bad));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    discarded_bypass = 0;

    // Flows: a few per lane, each hashing to its lane
    for (int l = 0; l < LANES; l++)
      for (int f = 0; f < FLOWS_PER_LANE; f++) begin
        logic [FLOW_W-1:0] flow;
        flow = FLOW_W'($urandom);
        flow[1:0] = flow[1:0] ^ lane_of(flow) ^ 2'(l);
        lane_flow[l][f] = flow;
        wseq_next[l][f] = 0;
      end
    for (int l = 0; l < LANES; l++)
      for (int n = 0; n < PER_LANE; n++)
        make_window(l * PER_LANE + n, l);
    for (int k = 0; k < LINKS; k++)
      link_grants[k] = 0;

    repeat (20) @(posedge clk_core);
    rst_core = 1'b0;
    rst_tx   = 1'b0;

    // Both engines lock; the links enter service 20 us later
    status_on[0] = 1'b1;
    status_on[1] = 1'b1;
    wait (in_service[0] === 1'b1 && in_service[1] === 1'b1);
    phy_capture = 1'b1;

    // Traffic on both links, then link 1 is lost in mid-traffic
    wait (windows_granted > WINDOWS / 3);
    status_on[1] = 1'b0;
    wait (in_service[1] === 1'b0);
    $display("%0t link 1 lost after %0d windows", $time, windows_granted);
    repeat (400) @(posedge clk_core);
    check(flushes == 1, "one flush request per loss");

    // Back after 20 us of status edges
    status_on[1] = 1'b1;
    wait (in_service[1] === 1'b1);
    $display("%0t link 1 back", $time);

    // A clk_tx reset in mid-traffic takes both links out of service at once
    // and cuts the windows on the wire: one flush, one clean-up per link.
    // The reset lands +reset_edges clk_tx edges after a window's last word
    // entered link 0's pin register, where sent and cut lie close together.
    wait (windows_granted > 2 * WINDOWS / 3);
    wait (g_link[0].link.in_window && g_link[1].link.in_window);
    do
      @(posedge clk_tx);
    while (g_link[0].link.window_out !== 1'b1);
    repeat (reset_edges) @(posedge clk_tx);
    #(100);
    phy_capture = 1'b0;
    rst_tx = 1'b1;
    $display("%0t clk_tx reset after %0d windows", $time, windows_granted);
    #(1_000_000);
    rst_tx = 1'b0;
    wait (in_service[0] === 1'b0 && in_service[1] === 1'b0);
    repeat (2000) @(posedge clk_core);
    check(flushes == 2, $sformatf("one flush request for the clk_tx reset, %0d in all", flushes));
    wait (in_service[0] === 1'b1 && in_service[1] === 1'b1);
    $display("%0t both links back", $time);

    // Everything offered leaves or is discarded; units settle
    wait (windows_granted == WINDOWS);
    #(40_000_000);
    check_serializer();

    discarded = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (!win_received[w]) begin
        discarded++;
        discarded_bypass += int'(win_bypass[w]);
        check(win_covered[w], $sformatf("discarded window %0d of flow %0d named by a clean-up", w, win_flow[w]));
      end
    end
    check(cleanups == 3, $sformatf("%0d link clean-ups, 3 expected", cleanups));
    check(hold_misses == 0, $sformatf("%0d cycles of a loss or an invalidation without the hold", hold_misses));
    check(underruns == 0, $sformatf("%0d cycles with a window waiting for its FIFO", underruns));
    check(underrun_pulses == 0, $sformatf("%0d underrun pulses", underrun_pulses));
    check(discard_pulses == discarded, $sformatf("%0d discard pulses, %0d windows discarded", discard_pulses, discarded));
    begin
      int     expected_windows;
      longint expected_bytes;
      expected_windows = bypass_received + (bad == "bypass" ? 1 : 0);
      expected_bytes   = bypass_payload + (bad == "bypass_bytes" ? 1 : 0);
      check(bypass_pulses == expected_windows,
            $sformatf("%0d bypass window pulses, %0d bypass windows received whole", bypass_pulses, expected_windows));
      check(bypass_byte_count == expected_bytes,
            $sformatf("bypass payload bytes counted %0d, received %0d", bypass_byte_count, expected_bytes));
      check(bypass_bytes_alone == 0, $sformatf("%0d cycles with bypass bytes and no pulse", bypass_bytes_alone));
      check(discarded_bypass > 0, "a bypass window discarded by the link loss, so the split is tested");
    end
    check(units_returned == charges_granted,
          $sformatf("units returned %0d, charges %0d", units_returned, charges_granted));
    for (int k = 0; k < LINKS; k++) begin
      check(stat_windows[k] == received[k], $sformatf("link %0d window count %0d", k, stat_windows[k]));
      check(stat_units[k] == units_base[k] + int'(bytes_sent[k] / 64),
            $sformatf("link %0d byte count %0d, expected %0d", k, stat_units[k],
                      units_base[k] + int'(bytes_sent[k] / 64)));
    end

    $display("windows: %0d offered, %0d on link 0, %0d on link 1, %0d discarded, %0d flows invalidated",
             WINDOWS, received[0], received[1], discarded, invalidated);
    $display("bypass windows: %0d received whole with %0d payload bytes, %0d discarded", bypass_received,
             bypass_payload, discarded_bypass);
    $display("units: %0d charged, %0d returned", charges_granted, units_returned);
    $display("largest time from a grant to an idle link to its first word at the serializer: %0.1f ns",
             latency_max / 1000.0);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "egress_links_tb failed");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL time-out with %0d of %0d windows granted", windows_granted, WINDOWS);
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1, "egress_links_tb timed out");
  end

endmodule
