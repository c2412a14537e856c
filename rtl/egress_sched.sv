// Egress scheduler: lane heads to link FIFOs, unit returns and link-loss cleanup.
module egress_sched
  import normalizer_pkg::*;
#(
  parameter int GRANT_LIMIT = 128      // FIFO entries queued on a link that still take a grant
) (
  input  logic                 clk_core,
  input  logic                 rst_core,

  // LANES
  // The scheduler numbers heads itself and takes each window's end from its
  // beats, so head.bytes serves only the statistics of bypass windows.
  input  ready_window_t        head [LANES],
  input  logic                 head_valid [LANES],
  output logic                 grant [LANES],
  input  logic [127:0]         beat_data [LANES],
  input  logic                 beat_valid [LANES],
  input  logic                 beat_last [LANES],
  input  logic [3:0]           beat_bytes_m1 [LANES],
  output logic                 beat_ready [LANES],

  // LINKS
  input  logic                 in_service [LINKS],
  input  logic                 link_enable [LINKS],    // takes new windows
  input  logic                 leaving [LINKS],        // the link leaves service at the next edge
  input  logic                 tx_serving [LINKS],     // the link sends windows, seen in clk_core
  input  logic [5:0]           windows_started [LINKS],
  input  logic [5:0]           windows_sent [LINKS],
  output logic [127:0]         fifo_data [LINKS],
  output logic                 fifo_last [LINKS],
  output logic [3:0]           fifo_bytes_m1 [LINKS],
  output logic                 fifo_write [LINKS],
  input  logic                 fifo_ready [LINKS],
  input  logic [9:0]           fifo_wr_ptr [LINKS],
  input  logic [9:0]           fifo_done_ptr [LINKS],
  input  logic [9:0]           fifo_done_next [LINKS],  // fifo_done_ptr of the next cycle

  // CREDITS AND STATISTICS
  output logic [1:0]           unit_return_count,
  output logic                 stat_discard [LINKS],   // pulse per window discarded from a link FIFO
  output logic                 stat_bypass [LINKS],    // pulse per bypass window sent whole
  output logic [10:0]          stat_bypass_bytes [LINKS],  // its payload bytes, zero without the pulse
  input  logic [31:0]          stamp_now,
  output logic                 latency_valid [LINKS],  // pulse when a window's first entry has left
  output logic [15:0]          latency [LINKS],        // stamp_now less the window's stamp, saturated

  // INGRESS
  output logic                 flush_req,
  output logic                 cleanup_hold,           // no descriptor may be taken
  output logic                 log_inval_valid,
  output logic [FLOW_W-1:0]    log_inval_flow,
  input  logic                 log_inval_ready
);

  localparam int PTR_W     = 10;
  localparam int REC_LOG2  = 5;         // 32 windows queued per link
  localparam int LOG_LOG2  = 7;         // 128 flows logged per link
  localparam int LANE_W    = $clog2(LANES);
  localparam int GROUPS    = 4;         // copies of the data select
  localparam int GROUP_W   = 128 / GROUPS;
  localparam int IN_FLIGHT = 2;         // beats taken and not yet counted by the FIFO
  localparam int COUNT_W   = 6;
  localparam int SETTLE    = 6;         // cycles of a stopped link before its counts are final

  // LANE STATE
  // A lane's head is numbered when it first appears; the age matrix keeps
  // the numbering order, older[i][j] meaning lane i's head came first.
  logic [LANES-1:0] numbered, busy, fresh, candidate;
  logic             older [LANES][LANES];
  logic             last_link [LANES];       // link of the lane's latest grant
  logic [PTR_W-1:0] last_start [LANES];      // its first FIFO entry
  logic             last_pending [LANES];
  logic [LANES-1:0] started;
  logic             grant_valid, grant_link;  // registered together with grant
  logic [LANE_W-1:0] grant_lane;

  // A lane holds head_valid until its grant, so a numbered lane has a head
  // without it. The lane granted this cycle still reads as numbered and is
  // left out.
  for (genvar l = 0; l < LANES; l++) begin : g_fresh
    assign fresh[l]     = head_valid[l] && !numbered[l] && !busy[l];
    assign candidate[l] = numbered[l] && !grant[l];
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < LANES; i++)
      for (int j = 0; j < LANES; j++)
        if (fresh[i] && fresh[j])
          older[i][j] <= i < j;
        else if (fresh[i])
          older[i][j] <= 1'b0;
        else if (fresh[j])
          older[i][j] <= 1'b1;
  end

  // LINK STATE
  logic             copying [LINKS];
  logic             dropping [LINKS];
  logic             drop_now [LINKS];       // beats of the window in copy are discarded
  logic [LANE_W-1:0] source [LINKS];
  logic [LANES-1:0] active [LINKS];         // source as one bit per lane, while copying
  logic             take [LINKS];           // a beat may be taken this cycle
  logic             staged [LINKS];         // a beat is on its way into the FIFO
  logic [PTR_W-1:0] used [LINKS];
  logic             link_free [LINKS];
  logic [REC_LOG2:0] rec_count [LINKS];
  logic             cleanup_wait [LINKS];   // lost, clean-up not yet begun
  logic             cleaned [LINKS];        // unstarted records noted since the link last served
  logic             inval_active;
  logic             inval_link;
  logic             inval_start, inval_start_link;

  // Lanes whose latest window has started on its link, or left it, may send
  // their next window on either link; otherwise only behind it on the same
  // link. Every flow uses one lane, so a flow's windows start in order.
  // started is registered from the done pointer that the link shows in the
  // next cycle, so it is up to date when the choice is made. Its other
  // terms are a cycle late, which only matters just after a grant, while
  // the lane is busy until its window has been copied, and as its link
  // leaves or enters service, when a window out of service has left its
  // link.
  for (genvar l = 0; l < LANES; l++) begin : g_started
    logic [PTR_W-1:0] sent;
    logic             link;

    assign link = last_link[l];
    assign sent = fifo_done_next[link] - last_start[l];

    always_ff @(posedge clk_core) begin
      if (rst_core)
        started[l] <= 1'b1;
      else
        started[l] <= !last_pending[l] || !in_service[link] || (sent != '0 && !sent[PTR_W-1]);
    end
  end

  // Room for a window is registered with the window records below.
  logic room [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : g_free
    assign used[k] = fifo_wr_ptr[k] - fifo_done_ptr[k];

    // The grant is registered, so a link may be chosen while the last beat
    // of its window is still staged; it is granted a cycle later, once that
    // beat is written. The link granted this cycle is not free.
    assign link_free[k] = in_service[k] && link_enable[k] && !copying[k] && !cleanup_wait[k] && !cleaned[k]
                          && !(inval_active && inval_link == 1'(k)) && room[k]
                          && !(grant_valid && grant_link == 1'(k));
  end

  // GRANT
  // One grant per cycle: the emptier free link takes the oldest head that
  // may go to it. The choice is registered, so the lane choice and the
  // lane's grant fall in different cycles and no path runs from a lane
  // through the choice back to a lane. A head that appears in this cycle is
  // younger than every numbered head and is chosen only when none may go to
  // the link; between new heads the lower lane counts as older, as in the
  // numbering. So a head that finds the scheduler idle is granted in the
  // next cycle.
  ready_window_t     granted_head;
  logic [LANES-1:0]  allowed [LINKS];       // numbered heads
  logic [LANES-1:0]  allowed_new [LINKS];   // heads that appear in this cycle
  logic [LANES-1:0]  oldest [LINKS];        // one bit at most, the oldest allowed head
  logic [LANES-1:0]  first_new [LINKS];
  logic              any_allowed [LINKS];
  logic              pick [LINKS];
  logic [LANES-1:0]  choice;
  logic              choice_link;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        allowed[k][l]     = candidate[l] && (started[l] || last_link[l] == 1'(k));
        allowed_new[k][l] = fresh[l] && (started[l] || last_link[l] == 1'(k));
      end
      any_allowed[k] = allowed[k] != '0 || allowed_new[k] != '0;
      for (int i = 0; i < LANES; i++) begin
        oldest[k][i] = allowed[k][i];
        for (int j = 0; j < LANES; j++)
          if (j != i && allowed[k][j] && !older[i][j])
            oldest[k][i] = 1'b0;
      end
      first_new[k] = allowed_new[k] & ~(allowed_new[k] - 1'b1);
      if (allowed[k] == '0)
        oldest[k] = first_new[k];
    end
  end

  // The emptier link is judged a cycle late, which only affects the choice
  // between two free links.
  logic emptier_one;

  always_ff @(posedge clk_core)
    emptier_one <= used[1] < used[0];

  assign pick[1]     = link_free[1] && any_allowed[1]
                       && (!link_free[0] || !any_allowed[0] || emptier_one);
  assign pick[0]     = link_free[0] && any_allowed[0] && !pick[1];
  assign choice      = (pick[0] ? oldest[0] : '0) | (pick[1] ? oldest[1] : '0);
  assign choice_link = pick[1];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      grant_valid <= 1'b0;
      for (int l = 0; l < LANES; l++)
        grant[l] <= 1'b0;
    end else begin
      grant_valid <= pick[0] || pick[1];
      for (int l = 0; l < LANES; l++)
        grant[l] <= choice[l];
    end
    grant_link <= choice_link;
    grant_lane <= '0;
    for (int l = 0; l < LANES; l++)
      if (choice[l])
        grant_lane <= LANE_W'(l);
  end

  assign granted_head = head[grant_lane];

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk_core)
    if (!rst_core)
      for (int l = 0; l < LANES; l++)
        assert (!numbered[l] || head_valid[l])
          else $fatal(1, "egress_sched: lane %0d dropped head_valid before its grant", l);
`endif

  // COPY
  // Beats are registered on their way into the link FIFO, and a lane's
  // ready is made from registers only, because the lanes and the links sit
  // far apart. take is therefore decided a cycle ahead, and it leaves room
  // in the FIFO for the beat being staged and the beat about to be taken.
  logic             lane_done [LANES];
  logic             taken [LINKS];
  logic [LANES-1:0] valid_bits, last_bits;

  for (genvar l = 0; l < LANES; l++) begin : g_beat
    assign valid_bits[l] = beat_valid[l];
    assign last_bits[l]  = beat_last[l];
    assign beat_ready[l] = (active[0][l] && take[0]) || (active[1][l] && take[1]);
    assign lane_done[l]  = beat_valid[l] && beat_last[l] && beat_ready[l];
  end

  for (genvar k = 0; k < LINKS; k++) begin : g_copy
    logic         space;
    logic [127:0] data;

    assign drop_now[k] = dropping[k] || !in_service[k];
    assign taken[k]    = take[k] && (active[k] & valid_bits) != '0;
    assign space       = used[k] < PTR_W'(2**(PTR_W-1) - IN_FLIGHT);

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        take[k]   <= 1'b0;
        staged[k] <= 1'b0;
      end else begin
        take[k]   <= dropping[k] || (fifo_ready[k] && space);
        staged[k] <= taken[k] && !drop_now[k];
      end
    end

    always_ff @(posedge clk_core) begin
      fifo_last[k]     <= beat_last[source[k]];
      fifo_bytes_m1[k] <= beat_bytes_m1[source[k]];
    end

    // One copy of the select per group of data bits. keep stops synthesis
    // from merging the copies back into one register of high fanout.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [LANE_W-1:0]  select;
      logic [GROUP_W-1:0] part;

      (* keep *)
      always_ff @(posedge clk_core)
        if (grant_valid && grant_link == 1'(k))
          select <= grant_lane;

      always_ff @(posedge clk_core)
        part <= beat_data[select][GROUP_W*g +: GROUP_W];

      assign data[GROUP_W*g +: GROUP_W] = part;
    end

    assign fifo_data[k]  = data;
    assign fifo_write[k] = staged[k];

`ifndef SYNTHESIS
    // CHECKS
    always @(posedge clk_core)
      if (!rst_core)
        assert (!(fifo_write[k] && !fifo_ready[k]))
          else $fatal(1, "egress_sched: link %0d FIFO written while full", k);
`endif
  end

  // The lane takes the end of its window in the cycle of its last beat, so
  // its head_valid of the next cycle already belongs to the next window.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      numbered <= '0;
      busy     <= '0;
      for (int l = 0; l < LANES; l++) begin
        last_pending[l] <= 1'b0;
        last_link[l]    <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (grant[l]) begin
          numbered[l]     <= 1'b0;
          busy[l]         <= 1'b1;
          last_pending[l] <= 1'b1;
          last_link[l]    <= grant_link;
          last_start[l]   <= fifo_wr_ptr[grant_link];
        end else if (fresh[l]) begin
          numbered[l] <= 1'b1;
        end
        if (lane_done[l])
          busy[l] <= 1'b0;
        if (last_pending[l] && started[l] && !grant[l] && !busy[l])
          last_pending[l] <= 1'b0;
      end
    end
  end

  // PER-LINK WINDOW RECORDS, UNITS AND LOG
  logic [6:0]         unit_add [LINKS];
  logic [FLOW_W-1:0]  log_read [LINKS];
  logic [FLOW_W-1:0]  record_read [LINKS];
  logic [LOG_LOG2:0]  log_count [LINKS];
  logic [LOG_LOG2-1:0] log_next [LINKS];
  logic [REC_LOG2-1:0] rec_logged [LINKS];   // oldest record not yet started
  logic [REC_LOG2:0]  unstarted [LINKS];     // records from rec_logged on
  logic               start_new [LINKS];     // a start not yet logged
  logic               stopped [LINKS];
  logic               walk_ready [LINKS];
  logic [REC_LOG2-1:0] snap_record [LINKS];  // first record not started, when the link stopped
  logic [REC_LOG2:0]  snap_count [LINKS];     // records from it on
  logic [LOG_LOG2-1:0] inval_index;
  logic               inval_take;
  logic               inval_done [LINKS];

  // Records and log entries of a grant are written in the next cycle.
  logic              recorded_valid, recorded_link;
  logic [FLOW_W-1:0] recorded_flow;
  logic [5:0]        recorded_charge;
  logic              recorded_bypass;
  logic [10:0]       recorded_payload;       // of a bypass window, which has no tail

  always_ff @(posedge clk_core) begin
    if (rst_core)
      recorded_valid <= 1'b0;
    else
      recorded_valid <= grant_valid;
    recorded_link    <= grant_link;
    recorded_flow    <= granted_head.flow;
    recorded_charge  <= granted_head.charge;
    recorded_bypass  <= granted_head.bypass;
    recorded_payload <= 11'(granted_head.bytes - 12'(HEADER_BYTES + 4));
  end

  // STAMPS
  // The stamp counter is copied here because the flow-state engine that
  // counts it sits far from the links.
  logic [31:0] recorded_stamp;
  logic [31:0] stamp_local;

  always_ff @(posedge clk_core)
    recorded_stamp <= granted_head.stamp;

  always_ff @(posedge clk_core)
    stamp_local <= stamp_now;

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic               granted, recorded;
    logic               copy_end;

    assign granted  = grant_valid && grant_link == 1'(k);
    assign recorded = recorded_valid && recorded_link == 1'(k);
    // One term per lane, kept so that synthesis does not fold the lanes'
    // beat flags into deeper shared logic: active is one bit at most, so
    // the last beat of the window in copy is taken when one term is set.
    (* keep *) logic [LANES-1:0] ending;

    assign ending   = active[k] & valid_bits & last_bits;
    assign copy_end = take[k] && ending != '0;

    // Copy control
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        copying[k]  <= 1'b0;
        dropping[k] <= 1'b0;
        source[k]   <= '0;
        active[k]   <= '0;
      end else begin
        if (granted) begin
          copying[k]  <= 1'b1;
          dropping[k] <= !in_service[k];
          source[k]   <= grant_lane;
          active[k]   <= LANES'(1) << grant_lane;
        end else if (copy_end) begin
          copying[k]  <= 1'b0;
          dropping[k] <= 1'b0;
          active[k]   <= '0;
        end else if (copying[k] && drop_now[k]) begin
          dropping[k] <= 1'b1;
        end
      end
    end

    // Window records, oldest first. The head record is copied into
    // registers. A window's end returns the rest of its charge at once, and
    // the record leaves a cycle later (pop_q), which keeps the pointer
    // compares off the record count, so a record leaves at most every third
    // cycle.
    logic [PTR_W-1:0]    rec_start [2**REC_LOG2];
    logic [5:0]          rec_charge [2**REC_LOG2];
    logic [31:0]         rec_stamp [2**REC_LOG2];
    logic [11:0]         rec_bypass [2**REC_LOG2];  // flag and payload bytes
    logic [FLOW_W-1:0]   rec_flow [2**REC_LOG2];
    logic [REC_LOG2-1:0] rec_head, rec_tail;
    logic                head_loaded;
    logic [PTR_W-1:0]    head_start, consumed, written;
    logic [5:0]          head_charge, returned;
    logic                head_bypass, head_logged;
    logic [10:0]         head_payload;
    logic [7:0]          chunks;
    logic                progress_ok, head_unit, pop;
    logic                pop_sent, pop_discard, pop_q, sent_new;
    logic [PTR_W-1:0]    wr_seen;          // the transmitter's write pointer, a cycle old

    always_ff @(posedge clk_core) begin
      if (recorded) begin
        rec_start[rec_tail]  <= fifo_wr_ptr[k];
        rec_charge[rec_tail] <= recorded_charge;
        rec_stamp[rec_tail]  <= recorded_stamp;
        rec_bypass[rec_tail] <= {recorded_bypass, recorded_payload};
        rec_flow[rec_tail]   <= recorded_flow;
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        head_loaded <= 1'b0;
      end else if (pop_q) begin
        head_loaded <= 1'b0;
      end else if (!head_loaded && rec_count[k] != '0) begin
        head_loaded <= 1'b1;
        head_start  <= rec_start[rec_head];
        head_charge <= rec_charge[rec_head];
        {head_bypass, head_payload} <= rec_bypass[rec_head];
      end
    end

    assign consumed      = fifo_done_ptr[k] - head_start;
    assign written       = wr_seen - head_start;
    assign progress_ok   = consumed <= written;
    assign chunks        = consumed[9:2] > 8'd63 ? 8'd63 : consumed[9:2];
    assign head_unit     = progress_ok && chunks > 8'(returned) && returned < head_charge;

    // The write pointer comes from the transmitter across the die and is
    // registered here first. Being a cycle old does not matter, because the
    // done pointer trails every write by the two crossings of the link FIFO,
    // and a record's start is taken in the same cycle as the copy.
    always_ff @(posedge clk_core)
      wr_seen <= fifo_wr_ptr[k];

    // FATE OF EACH WINDOW
    // The transmitter counts the windows it starts and sends. A window is
    // sent once its count arrives, and discarded once the link has been seen
    // stopped for SETTLE cycles, which covers the difference between the
    // crossings of the counts and of the serving flag, so no count can
    // still be on its way. A discard also waits until the log holds every
    // start and the clean-up has noted the records that never started. The
    // FIFO may still be dropping the window's entries.
    logic [COUNT_W-1:0] started_taken, sent_taken;
    logic [2:0]         quiet;

    assign start_new[k] = windows_started[k] != started_taken;
    assign sent_new    = windows_sent[k] != sent_taken;
    assign stopped[k]  = quiet == 3'(SETTLE);
    assign head_logged = rec_logged[k] != rec_head;
    assign unstarted[k] = {1'b0, REC_LOG2'(rec_tail - rec_logged[k])};
    assign pop_sent    = head_loaded && !pop_q && sent_new && head_logged;
    assign pop_discard = head_loaded && !pop_q && !sent_new && !start_new[k] && stopped[k] && cleaned[k];
    assign pop         = pop_sent || pop_discard;

    always_ff @(posedge clk_core) begin
      if (rst_core || tx_serving[k])
        quiet <= '0;
      else if (!stopped[k])
        quiet <= quiet + 1'b1;
    end

    // Once the lost link has stopped, every start is logged and every
    // record is in place (a grant made as the link left service is recorded
    // two cycles after the loss), the records that never started are noted
    // for the clean-up walk, and discards may begin. A clk_tx reset can
    // stop the link before its loss is seen, so discards wait for the note.
    // The link then takes no grant until the transmitter serves again,
    // because it drops every entry written before that.
    always_ff @(posedge clk_core) begin
      if (rst_core || tx_serving[k]) begin
        cleaned[k] <= 1'b0;
      end else if (cleanup_wait[k] && !cleaned[k] && stopped[k] && !start_new[k] && !grant_valid
                   && !recorded_valid) begin
        cleaned[k]     <= 1'b1;
        snap_record[k] <= rec_logged[k];
        snap_count[k]  <= unstarted[k];
      end
    end

    // After its own reset the scheduler starts from the transmitter's
    // present counts, which a reset does not clear.
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        started_taken <= windows_started[k];
        sent_taken    <= windows_sent[k];
      end else begin
        if (start_new[k])
          started_taken <= started_taken + 1'b1;
        if (pop_sent)
          sent_taken <= sent_taken + 1'b1;
      end
    end

    // Room is registered, and the choice comes a cycle ahead of the grant,
    // so room is judged on the counts of the next cycle: the records after
    // this cycle's record and pop, and the FIFO with the staged beat written
    // and one entry more sent. The last can admit one entry over
    // GRANT_LIMIT, a soft limit below the FIFO's space. A link takes no
    // second grant until its copy is over, so room never admits one window
    // too many.
    logic [REC_LOG2+1:0] records_next;

    assign records_next = (REC_LOG2+2)'(rec_count[k]) + (REC_LOG2+2)'(recorded) - (REC_LOG2+2)'(pop_q);

    always_ff @(posedge clk_core)
      room[k] <= records_next < (REC_LOG2+2)'(2**REC_LOG2 - 1)
                 && !used[k][PTR_W-1] && used[k] + PTR_W'(staged[k]) <= PTR_W'(GRANT_LIMIT);

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        pop_q                <= 1'b0;
        stat_discard[k]      <= 1'b0;
        stat_bypass[k]       <= 1'b0;
        stat_bypass_bytes[k] <= '0;
      end else begin
        pop_q                <= pop;
        stat_discard[k]      <= pop_discard;
        stat_bypass[k]       <= pop_sent && head_bypass;
        stat_bypass_bytes[k] <= pop_sent && head_bypass ? head_payload : '0;
      end
    end

`ifndef SYNTHESIS
    // Within one service period every window sent comes before every
    // window discarded, and no window starts on a stopped link.
    logic discarded_since;

    always_ff @(posedge clk_core) begin
      if (rst_core || tx_serving[k])
        discarded_since <= 1'b0;
      else if (pop_discard)
        discarded_since <= 1'b1;
    end

    always @(posedge clk_core)
      if (!rst_core) begin
        assert (!(pop_sent && discarded_since))
          else $fatal(1, "egress_sched: link %0d window sent after a discarded one", k);
        assert (!(start_new[k] && (stopped[k] || unstarted[k] == '0)))
          else $fatal(1, "egress_sched: link %0d start without a record on a stopped link", k);
        assert (!(sent_new && head_loaded && !head_logged))
          else $fatal(1, "egress_sched: link %0d window sent before its start", k);
      end
`endif

    // LATENCY
    // A window's first entry has left once the done pointer passes its
    // start. Windows that the link drops out of service give no sample.
    // The samples follow a record pointer of their own, because a record
    // now stays until its window has reached the pins, and the next
    // window's first entry may leave before that.
    logic [REC_LOG2-1:0] sample_index;
    logic                sample_loaded, first_left, sample_left, sample_skip;
    logic [PTR_W-1:0]    sample_start, sample_consumed;
    logic [31:0]         sample_stamp;

    assign sample_consumed = fifo_done_ptr[k] - sample_start;
    assign sample_left     = sample_loaded && sample_consumed != '0 && sample_consumed <= wr_seen - sample_start;
    assign sample_skip     = pop_q && sample_index == rec_head;
    assign first_left      = sample_left && in_service[k];

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        sample_index  <= '0;
        sample_loaded <= 1'b0;
      end else if (sample_left || sample_skip) begin
        sample_index  <= sample_index + 1'b1;
        sample_loaded <= 1'b0;
      end else if (!sample_loaded && sample_index != rec_tail) begin
        sample_loaded <= 1'b1;
      end
    end

    // The record is copied in every cycle that none is loaded, so the
    // pointer compare behind sample_left stays off these enables.
    always_ff @(posedge clk_core) begin
      if (!sample_loaded) begin
        sample_start <= rec_start[sample_index];
        sample_stamp <= rec_stamp[sample_index];
      end
    end

    // The age is registered before it saturates at 16 bits.
    logic [31:0] age;
    logic        age_valid;

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        age_valid        <= 1'b0;
        latency_valid[k] <= 1'b0;
      end else begin
        age_valid        <= first_left;
        latency_valid[k] <= age_valid;
      end
      age        <= stamp_local - sample_stamp;
      latency[k] <= age[31:16] != '0 ? 16'hFFFF : age[15:0];
    end

    // A discarded or finished window returns the rest of its charge.
    always_ff @(posedge clk_core) begin
      if (rst_core)
        unit_add[k] <= '0;
      else if (pop)
        unit_add[k] <= 7'(head_charge - returned);
      else if (head_loaded && head_unit && !pop_q)
        unit_add[k] <= 7'd1;
      else
        unit_add[k] <= '0;
    end

    // A record that leaves unstarted moves the log's place on with it.
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        rec_head      <= '0;
        rec_tail      <= '0;
        rec_logged[k] <= '0;
        rec_count[k]  <= '0;
        returned      <= '0;
      end else begin
        rec_tail     <= rec_tail + REC_LOG2'(recorded);
        rec_head     <= rec_head + REC_LOG2'(pop_q);
        if (start_new[k] || (pop_q && !head_logged))
          rec_logged[k] <= rec_logged[k] + 1'b1;
        // pop_q only selects the step, which keeps it off the carry chain
        if (recorded && !pop_q)
          rec_count[k] <= rec_count[k] + 1'b1;
        else if (pop_q && !recorded)
          rec_count[k] <= rec_count[k] - 1'b1;
        if (pop_q)
          returned <= '0;
        else if (head_loaded && head_unit && !pop)
          returned <= returned + 1'b1;
      end
    end

    // Flows of the last 128 windows started on the link
    (* ram_style = "distributed" *)
    logic [FLOW_W-1:0] log_flow [2**LOG_LOG2];

    always_ff @(posedge clk_core) begin
      if (start_new[k])
        log_flow[log_next[k]] <= rec_flow[rec_logged[k]];
    end

    assign log_read[k]    = log_flow[inval_index];
    assign record_read[k] = rec_flow[inval_index[REC_LOG2-1:0]];

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        log_next[k]     <= '0;
        log_count[k]    <= '0;
        cleanup_wait[k] <= 1'b0;
      end else begin
        if (start_new[k]) begin
          log_next[k] <= log_next[k] + 1'b1;
          if (!log_count[k][LOG_LOG2])
            log_count[k] <= log_count[k] + 1'b1;
        end
        if (leaving[k])
          cleanup_wait[k] <= 1'b1;
        else if (inval_start && inval_start_link == 1'(k))
          cleanup_wait[k] <= 1'b0;
        if (inval_done[k])
          log_count[k] <= '0;
      end
    end

    assign walk_ready[k] = cleanup_wait[k] && cleaned[k];
  end

  // UNIT RETURNS
  logic [11:0] owed, owed_sum;

  assign owed_sum = owed + 12'(unit_add[0]) + 12'(unit_add[1]);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      owed              <= '0;
      unit_return_count <= '0;
    end else begin
      unit_return_count <= (owed_sum > 12'd3) ? 2'd3 : owed_sum[1:0];
      owed              <= (owed_sum > 12'd3) ? owed_sum - 12'd3 : 12'd0;
    end
  end

  // LOSS CLEANUP
  // A loss asks ingress_core for a flush in its own cycle, and the hold
  // keeps the cell path from taking a descriptor from that cycle until the
  // last invalidation of every clean-up has been taken. A loss that finds
  // the hold already up asks for no second flush, because no cell has been
  // taken since the first. Each link's clean-up walks its log and then the
  // records of the windows that never started, one flow per entry.
  logic              inval_records;          // walking the records
  logic [REC_LOG2-1:0] walk_record;
  logic [REC_LOG2:0] walk_records;
  logic [LOG_LOG2:0] inval_left;
  logic              inval_end, hold_next;

  assign inval_take       = !log_inval_valid || log_inval_ready;
  assign inval_start      = !inval_active && (walk_ready[0] || walk_ready[1]);
  assign inval_start_link = !walk_ready[0];
  assign inval_end        = inval_active && inval_take && inval_left == '0 && inval_records;

  always_comb begin
    for (int k = 0; k < LINKS; k++)
      inval_done[k] = inval_end && inval_link == 1'(k);
    hold_next = leaving[0] || leaving[1] || inval_start || (inval_active && !inval_end);
    for (int k = 0; k < LINKS; k++)
      if (cleanup_wait[k] && !(inval_start && inval_start_link == 1'(k)))
        hold_next = 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      inval_active    <= 1'b0;
      inval_link      <= 1'b0;
      inval_records   <= 1'b0;
      inval_index     <= '0;
      inval_left      <= '0;
      flush_req       <= 1'b0;
      cleanup_hold    <= 1'b0;
      log_inval_valid <= 1'b0;
    end else begin
      flush_req    <= (leaving[0] || leaving[1]) && !cleanup_hold;
      cleanup_hold <= hold_next;
      if (inval_start) begin
        inval_active  <= 1'b1;
        inval_link    <= inval_start_link;
        inval_records <= 1'b0;
        inval_index   <= log_next[inval_start_link] - LOG_LOG2'(log_count[inval_start_link]);
        inval_left    <= log_count[inval_start_link];
        walk_record   <= snap_record[inval_start_link];
        walk_records  <= snap_count[inval_start_link];
      end else if (inval_active && inval_take) begin
        if (inval_left != '0) begin
          log_inval_valid <= 1'b1;
          log_inval_flow  <= inval_records ? record_read[inval_link] : log_read[inval_link];
          inval_index     <= inval_index + 1'b1;
          inval_left      <= inval_left - 1'b1;
        end else if (!inval_records) begin
          log_inval_valid <= 1'b0;
          inval_records   <= 1'b1;
          inval_index     <= LOG_LOG2'(walk_record);
          inval_left      <= (LOG_LOG2+1)'(walk_records);
        end else begin
          log_inval_valid <= 1'b0;
          inval_active    <= 1'b0;
        end
      end
    end
  end

endmodule
