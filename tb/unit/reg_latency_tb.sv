// Unit testbench of the latency samples and underrun pulses of egress_sched and both link_tx.
`timescale 1ps/1ps
module reg_latency_tb;
  import normalizer_pkg::*;

  // CLOCKS
  // The clk_tx offset is no multiple of 6 ps, the periods' common divisor,
  // so no two edges meet and the phases between the clocks sweep.
  localparam int CORE_HALF = 5556;      // 90 MHz
  localparam int TX_HALF   = 3333;      // 150 MHz
  localparam real CORE_NS  = 2 * CORE_HALF / 1000.0;
  localparam real TX_NS    = 2 * TX_HALF / 1000.0;

  logic clk_core = 1'b0, clk_tx = 1'b0;
  logic rst_core = 1'b1, rst_tx = 1'b1;

  always #(CORE_HALF) clk_core = !clk_core;
  initial begin
    #(1234);
    forever #(TX_HALF) clk_tx = !clk_tx;
  end

  // STAMP
  // A free-running 32-bit count, as the top level counts it. It starts
  // close enough to 2^32 that the windows of the run are stamped on both
  // sides of its wrap. edge_at[s] is the time of the clk_core edge after
  // which stamp_now reads s (kept modulo 2^20, far more than any wait
  // here), so a window whose closing cell arrives at that edge carries
  // stamp s - 1.
  localparam int          EDGE_RING   = 1 << 20;
  localparam int          LEAD        = 260_000;      // cycles counted before the first window
  localparam logic [31:0] STAMP_START = 32'hFFFF_FFFF - 32'(LEAD) - 32'd5_000;

  logic [31:0] stamp_now;
  realtime     edge_at [EDGE_RING];

  always @(posedge clk_core) begin
    if (rst_core)
      stamp_now <= STAMP_START;
    else
      stamp_now <= stamp_now + 32'd1;
  end

  always @(stamp_now)
    edge_at[stamp_now % EDGE_RING] = $realtime;

  function automatic realtime edge_of(logic [31:0] stamp);
    return edge_at[stamp % EDGE_RING];
  endfunction

  // WINDOWS
  localparam int PER_LANE = 60;
  localparam int WINDOWS  = LANES * PER_LANE;

  // Long waits, two per lane: one below the saturation, one just past it
  // where a 16-bit count would wrap to about 100, the others far past it
  localparam int OLD_WAITS [2 * LANES] = '{64_000, 65_636, 66_000, 70_000, 100_000, 131_172, 200_000, 250_000};

  int          win_len [WINDOWS];
  int          win_charge [WINDOWS];
  logic [31:0] win_stamp [WINDOWS];
  int          win_wait [WINDOWS];        // cycles between the stamp and the head's offer
  bit          win_starve [WINDOWS];      // the lane stops after two beats until the link runs dry
  bit          win_seen [WINDOWS];
  int          starved = 0;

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
  logic              leaving [LINKS];
  logic              tx_serving [LINKS];
  logic [5:0]        windows_started [LINKS];
  logic [5:0]        windows_sent [LINKS];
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
  logic              latency_valid [LINKS];
  logic [15:0]       latency [LINKS];
  logic [1:0]        unit_return_count;
  logic              flush_req;
  logic              log_inval_valid;
  logic [FLOW_W-1:0] log_inval_flow;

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
    .stamp_now(stamp_now), .latency_valid(latency_valid), .latency(latency),
    .flush_req(flush_req), .log_inval_valid(log_inval_valid), .log_inval_flow(log_inval_flow),
    .log_inval_ready(1'b1)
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
  end

  // CHECKS
  // +fault moves every expected value by one step: the latency window by
  // one clk_core cycle, each count by one, so every check must fail.
  bit fault = $test$plusargs("fault");
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("%0t FAIL %s", $time, what);
    end
  endtask

  // LANE STAND-INS
  // A window is stamped when it is offered, less a wait that stands for its
  // time from the closing cell to the lane head: random up to 3,000 cycles,
  // or for two windows of each lane one of the long waits below, some past
  // the 65,535 cycles at which the latency saturates. Window bytes are zero
  // except the header's lengths, which the receiver uses to find each
  // window's end.
  int lane_next [LANES];
  int lane_current [LANES];
  int windows_granted = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    int beat, id, pause;

    initial begin
      head_valid[l]   = 1'b0;
      beat_valid[l]   = 1'b0;
      beat_last[l]    = 1'b0;
      lane_next[l]    = 0;
      lane_current[l] = -1;
      pause           = 0;
    end

    always @(posedge clk_core) begin
      if (!rst_core && lane_current[l] < 0 && !head_valid[l] && lane_next[l] < PER_LANE && in_service[0]) begin
        id = l * PER_LANE + lane_next[l];
        win_stamp[id] = stamp_now - 32'(win_wait[id]);
        head[l]       <= {FLOW_W'(id), 12'(win_len[id]), 6'(win_charge[id]), win_stamp[id], 1'b0};
        head_valid[l] <= 1'b1;
      end
      if (grant[l]) begin
        id = l * PER_LANE + lane_next[l];
        lane_current[l] = id;
        lane_next[l]++;
        windows_granted++;
        head_valid[l] <= 1'b0;
        beat = 0;
      end
    end

    always @(posedge clk_core) begin
      if (beat_valid[l] && beat_ready[l]) begin
        beat++;
        if (beat_last[l]) begin
          lane_current[l] = -1;
          beat_valid[l] <= 1'b0;
          beat_last[l]  <= 1'b0;
        end else if (beat == 2 && win_starve[lane_current[l]]) begin
          pause = 2500;
          beat_valid[l] <= 1'b0;
        end
      end
      if (pause > 0)
        pause--;
      else if (lane_current[l] >= 0 && !(beat_valid[l] && beat_ready[l] && beat_last[l])
               && (!beat_valid[l] || beat_ready[l])) begin
        if (16 * beat < win_len[lane_current[l]]) begin
          beat_data[l] <= '0;
          if (beat == 0) begin
            beat_data[l][111:96] <= 16'(win_len[lane_current[l]] - 20);
            beat_data[l][95:64]  <= 32'(lane_current[l]);
          end
          beat_valid[l]    <= 1'b1;
          beat_last[l]     <= 16 * (beat + 1) >= win_len[lane_current[l]];
          beat_bytes_m1[l] <= 4'((win_len[lane_current[l]] - 16 * beat - 1 > 15) ? 15
                                 : win_len[lane_current[l]] - 16 * beat - 1);
        end else
          beat_valid[l] <= 1'b0;
      end
    end
  end

  // LINK RECEIVERS
  // A window starts with a framed word after an idle word and ends after
  // 16 + PAYLOAD_LEN + 4 bytes (no tails here). An idle word before that is
  // an underrun, and a run of idle words counts once. The second word holds
  // the window number. A word is seen here one clk_tx cycle after tx_word
  // took it.
  int      waiting [LINKS];                // starts not yet matched by a sample
  int      starts_exempt [LINKS];          // started around a loss, a sample is optional
  int      gaps [LINKS];
  int      pulses [LINKS];
  int      samples [LINKS];
  int      dropped_starts [LINKS];
  realtime service_fell [LINKS];
  int      discards = 0;

  always @(posedge clk_core)
    discards += int'(stat_discard[0] === 1'b1) + int'(stat_discard[1] === 1'b1);
  real     worst_low = 1.0e9, worst_high = -1.0e9;
  int      saturated = 0, saturated_due = 0, wrapped = 0;

  for (genvar k = 0; k < LINKS; k++) begin : g_rx
    int      left, words;
    bit      in_window, in_gap, exempt, serving_word = 0;
    realtime first_at;
    realtime started [$];
    int      started_id [$];

    initial begin
      left = 0; in_window = 0; in_gap = 0;
      waiting[k] = 0; gaps[k] = 0; pulses[k] = 0; samples[k] = 0; starts_exempt[k] = 0; dropped_starts[k] = 0;
      service_fell[k] = -1.0e12;
    end

    always @(posedge clk_tx) begin
      bit serving;
      serving      = serving_word;
      serving_word = g_link[k].link.serving;
      if (stat_underrun[k] === 1'b1)
        pulses[k]++;
      if (!serving) begin
        in_window = 0;
        in_gap    = 0;
      end else if (tx_frame[k] === 1'b1) begin
        if (!in_window) begin
          in_window = 1;
          words     = 0;
          left      = 16 + int'(tx_word[k][15:0]) + 4;
          first_at  = $realtime;
          exempt    = $realtime - service_fell[k] < 200_000.0;
          if (exempt)
            starts_exempt[k]++;
        end else if (words == 1) begin
          win_seen[int'(tx_word[k])] = 1'b1;
        end
        if (words == 1 && !exempt) begin
          started.push_back(first_at);
          started_id.push_back(int'(tx_word[k]));
          waiting[k]++;
        end
        words++;
        in_gap = 0;
        left  -= 4;
        if (left <= 0)
          in_window = 0;
      end else if (in_window && !in_gap) begin
        in_gap = 1;
        gaps[k]++;
      end
    end

    // Each sample belongs to the oldest started window of its link. The
    // header word's entry leaves the FIFO three clk_tx cycles before the
    // word is seen here, and its done pointer reaches the scheduler two to
    // three clk_core cycles after that, so the sample exceeds the time from
    // the stamp to this point by 2 to 3 clk_core periods less 3 clk_tx
    // periods. A count of 65,535 or more reads 0xFFFF.
    always @(posedge clk_core) begin
      if (!rst_core && latency_valid[k] === 1'b1) begin
        samples[k]++;
        if (started.size() == 0) begin
          if (starts_exempt[k] > 0)
            starts_exempt[k]--;
          else
            check(0, $sformatf("link %0d: sample %0d without a window start", k, latency[k]));
        end else begin
          realtime word_at, entry_at;
          real     span, low, high, least, most, delta;
          int      id;
          bit      in_window;
          word_at  = started.pop_front();
          id       = started_id.pop_front();
          waiting[k]--;
          entry_at = edge_of(win_stamp[id] + 32'd1);
          span     = (word_at - entry_at) / 1000.0;
          low      = 2.0 * CORE_NS - 3.0 * TX_NS + (fault ? CORE_NS : 0.0);
          high     = 3.0 * CORE_NS - 3.0 * TX_NS + (fault ? CORE_NS : 0.0);
          least    = (span + low) / CORE_NS;
          most     = (span + high) / CORE_NS;
          if (stamp_now < win_stamp[id])
            wrapped++;
          if (latency[k] == 16'hFFFF)
            saturated++;
          in_window = real'(latency[k]) > least - 0.001 && real'(latency[k]) <= most + 0.001;
          if (least > 65534.999) begin
            saturated_due++;
            check(latency[k] == (fault ? 16'hFFFE : 16'hFFFF),
                  $sformatf("link %0d: latency %0d cycles for a window %0.0f to %0.0f cycles old, 0xFFFF due",
                            k, latency[k], least, most));
          end else if (most < 65535.0) begin
            delta = real'(latency[k]) * CORE_NS - span;
            if (delta < worst_low) worst_low = delta;
            if (delta > worst_high) worst_high = delta;
            check(in_window, $sformatf("link %0d: latency %0d cycles is %0.2f ns over the word's time, window (%0.2f, %0.2f]",
                                       k, latency[k], delta, low, high));
          end else
            check(in_window || latency[k] == (fault ? 16'hFFFE : 16'hFFFF),
                  $sformatf("link %0d: latency %0d cycles for a window %0.0f to %0.0f cycles old", k, latency[k],
                            least, most));
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      int payload;
      payload       = ($urandom % 3 == 0) ? 1 + $urandom % 8 : 1 + $urandom % 2016;
      win_len[w]    = 16 + payload + 4;
      win_charge[w] = int'(charge_of(11'(payload)));
      win_starve[w] = w % 17 == 5 && win_len[w] > 48;
      win_wait[w]   = $urandom % 3000;
      starved      += int'(win_starve[w]);
    end
    for (int l = 0; l < LANES; l++) begin
      win_wait[l * PER_LANE + 4] = OLD_WAITS[2 * l];
      win_wait[l * PER_LANE + 8] = OLD_WAITS[2 * l + 1];
    end
    for (int k = 0; k < LINKS; k++) begin
      in_service[k] = 1'b0;
      leaving[k]    = 1'b0;
    end

    repeat (20) @(posedge clk_core);
    rst_core = 1'b0;
    rst_tx   = 1'b0;
    // Stamps run ahead of the longest wait before traffic starts.
    wait (stamp_now == STAMP_START + 32'(LEAD));
    in_service[0] <= 1'b1;
    in_service[1] <= 1'b1;

    // Link 1 leaves service with windows in its FIFO and comes back.
    wait (windows_granted > WINDOWS / 2);
    wait (dut.rec_count[1] >= 3);
    @(posedge clk_core);
    leaving[1] <= 1'b1;
    @(posedge clk_core);
    in_service[1] <= 1'b0;
    leaving[1]    <= 1'b0;
    service_fell[1] = $realtime;
    repeat (300) @(posedge clk_core);
    in_service[1] <= 1'b1;

    wait (windows_granted == WINDOWS);
    #(60_000_000);

    for (int k = 0; k < LINKS; k++) begin
      check(waiting[k] == int'(fault),
            $sformatf("link %0d: %0d window starts without a sample", k, waiting[k]));
      check(pulses[k] == gaps[k] + int'(fault),
            $sformatf("link %0d: %0d underrun pulses, %0d gaps seen", k, pulses[k], gaps[k]));
    end
    check(gaps[0] + gaps[1] == starved + int'(fault),
          $sformatf("%0d gaps for %0d starved windows", gaps[0] + gaps[1], starved));
    // Windows dropped before they started are the only ones never seen.
    begin
      int unseen;
      unseen = 0;
      for (int w = 0; w < WINDOWS; w++)
        unseen += int'(!win_seen[w]);
      check((fault ? unseen == 0 : unseen > 0) && unseen <= discards,
            $sformatf("%0d windows never started, %0d dropped out of service", unseen, discards));
    end

    check(saturated == saturated_due + int'(fault) && saturated_due >= 6,
          $sformatf("%0d samples read 0xFFFF, %0d windows 65,535 cycles old or more", saturated, saturated_due));
    check((wrapped != 0) != fault, $sformatf("%0d samples taken across the wrap of the 32-bit count", wrapped));

    $display("windows %0d, samples %0d and %0d, dropped %0d, gaps %0d and %0d, starts around the loss %0d",
             WINDOWS, samples[0], samples[1], discards, gaps[0], gaps[1], starts_exempt[1]);
    $display("samples of 0xFFFF %0d, windows 65,535 cycles old or more %0d, samples across the 32-bit wrap %0d",
             saturated, saturated_due, wrapped);
    $display("latency less the time from the stamp to the first word on tx_word: %0.2f to %0.2f ns",
             worst_low, worst_high);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reg_latency_tb failed");
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $display("FAIL time-out with %0d of %0d windows granted", windows_granted, WINDOWS);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "reg_latency_tb timed out");
  end

endmodule
