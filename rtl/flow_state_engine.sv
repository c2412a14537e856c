// Flow-state engine: context fetches and write-backs of the four lanes against SRAM T and SRAM B.
module flow_state_engine
  import normalizer_pkg::*;
#(
  parameter int PENDING_LOG2 = 2
) (
  input  logic               clk_core,
  input  logic               rst_core,

  // LANES
  output logic [15:0]        stamp_now,
  input  logic               request_valid  [LANES],
  output logic               request_ready  [LANES],
  input  logic               request_write  [LANES],
  input  logic               request_state_only [LANES],
  input  logic [FLOW_W-1:0]  request_flow   [LANES],
  input  logic [15:0]        request_stamp  [LANES],
  input  logic [1:0]         request_tag    [LANES],
  input  logic [STATE_W-1:0] request_state  [LANES],
  input  logic               wb_data_valid  [LANES],
  input  logic [127:0]       wb_data        [LANES],
  output logic               response_valid [LANES],
  output logic [1:0]         response_tag   [LANES],
  output logic [1:0]         response_beat  [LANES],
  output logic [127:0]       response_data  [LANES],
  output logic [STATE_W-1:0] response_state [LANES],
  input  logic               response_drops_tail [LANES],  // the item taking the answer drops its tail

  // EVENTS
  output logic               event_valid,
  output logic [31:0]        event_word,

  // SRAM T
  output sram_cmd_t          t_cmd,
  output logic               t_cmd_valid,
  input  logic               t_cmd_ready,
  output logic [71:0]        t_wdata,
  output logic               t_wdata_valid,
  input  logic               t_wdata_ready,
  input  logic [71:0]        t_rdata,
  input  logic               t_rdata_valid,

  // SRAM B
  output sram_cmd_t          b_cmd,
  output logic               b_cmd_valid,
  input  logic               b_cmd_ready,
  output logic [71:0]        b_wdata,
  output logic               b_wdata_valid,
  input  logic               b_wdata_ready,
  input  logic [71:0]        b_rdata,
  input  logic               b_rdata_valid
);

  localparam int PENDING   = 2 ** PENDING_LOG2;
  localparam int RING_LOG2 = 3;             // fetches waiting for SRAM data
  localparam int RING      = 2 ** RING_LOG2;
  localparam int LANE_W    = $clog2(LANES);

  localparam logic [3:0] CAUSE_TAIL_PARITY  = 4'd8;
  localparam logic [3:0] CAUSE_STATE_PARITY = 4'd9;

  // STAMP
  always_ff @(posedge clk_core) begin
    if (rst_core)
      stamp_now <= '0;
    else
      stamp_now <= stamp_now + 16'd1;
  end

  // PENDING-WRITE TABLE
  // An entry is in the table from the write-back until its block writes
  // (SRAM T alone for a state-only write) have been handed to the
  // controllers, whose command streams are in order, so every later read of
  // the flow sees them. It is held longer while fetch answers still read its
  // data.
  logic              pend_listed [PENDING];
  logic              pend_filled [PENDING];      // tail beats all written
  logic [3:0]        pend_readers[PENDING];
  logic [FLOW_W-1:0] pend_flow   [PENDING];
  logic [STATE_W-1:0] pend_state [PENDING];
  logic              pend_state_only [PENDING];  // SRAM T alone, tail invalid
  logic [PENDING-1:0] pend_free, pend_listed_vector;

  always_comb begin
    for (int h = 0; h < PENDING; h++) begin
      pend_free[h]          = !pend_listed[h] && pend_readers[h] == '0;
      pend_listed_vector[h] = pend_listed[h];
    end
  end

  // REQUEST SELECTION
  // One request per cycle: a write-back when the table takes it, else the
  // fetch of the oldest window across the lanes.
  typedef enum logic [1:0] {
    WRITE_IDLE    = 2'd0,
    WRITE_COLLECT = 2'd1,
    WRITE_ISSUE   = 2'd2
  } write_state_t;

  write_state_t       write_state;
  logic [LANES-1:0]   wb_eligible, fetch_eligible;
  logic               fetch_room;
  logic               take_wb, take_fetch;
  logic [LANE_W-1:0]  fetch_lane_pick;
  logic [LANES-1:0]   fetch_pick;

  // Free table entry, registered. An entry is taken only by a write-back,
  // after which the write path is busy for several cycles, so the
  // registered view is never behind on a taken entry.
  logic [PENDING_LOG2-1:0] free_pick;
  logic                    free_any;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      free_any  <= 1'b0;
      free_pick <= '0;
    end else begin
      free_any  <= pend_free != '0;
      for (int h = PENDING - 1; h >= 0; h--)
        if (pend_free[h])
          free_pick <= PENDING_LOG2'(h);
    end
  end

  // The table compare and the stamp order are registered. A request is
  // taken only once it has been at the head of its lane for a cycle, so no
  // decision rests on the compare of the request before it; a new table
  // entry blocks every write-back anyway until the write path is idle.
  logic [LANES-1:0]   steady, listed_q;
  logic [PENDING-1:0] match_q [LANES];
  logic               older_q [LANES][LANES];

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < PENDING; h++)
        match_q[l][h] <= pend_listed[h] && pend_flow[h] == request_flow[l];
      for (int j = 0; j < LANES; j++) begin
        logic [15:0] age;
        age = request_stamp[j] - request_stamp[l];
        older_q[j][l] <= age[15] || (age == '0 && j < l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++)
      listed_q[l] = match_q[l] != '0;
  end

  // A request that was waiting in the last cycle is still there, because
  // valid holds until ready, so the picks below start from registers only
  // and nothing runs from a lane through the picks back to the lanes in
  // one cycle. The lanes sit apart on the die.
  logic [LANES-1:0] steady_write;

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_core)
        steady[l] <= 1'b0;
      else
        steady[l] <= request_valid[l] && !request_ready[l];
      steady_write[l] <= request_write[l];
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk_core)
    if (!rst_core)
      for (int l = 0; l < LANES; l++)
        if (steady[l] && !(request_valid[l] && request_write[l] == steady_write[l]))
          $fatal(1, "flow_state_engine: lane %0d dropped or changed a waiting request", l);
`endif

  // Write-backs go oldest window first, like fetches, because a lane whose
  // write-back waits cannot end its item; taken in turn, a lane holding most
  // of the short windows fell behind. The lane is picked a cycle ahead and
  // taken in the next cycle, so the table write and the lane select start
  // from registers. A picked request stays at its lane head, since only its
  // own take moves it.
  logic [LANES-1:0]  wb_pick;
  logic [LANE_W-1:0] wb_lane;
  logic              wb_picked;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      wb_eligible[l] = steady[l] && steady_write[l] && !listed_q[l];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      wb_picked <= 1'b0;
    end else begin
      wb_picked <= 1'b0;
      if (write_state == WRITE_IDLE && !take_wb && free_any && wb_eligible != '0)
        wb_picked <= 1'b1;
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      logic oldest;
      oldest = wb_eligible[l];
      for (int j = 0; j < LANES; j++)
        if (j != l && wb_eligible[j] && older_q[j][l])
          oldest = 1'b0;
      if (oldest) begin
        wb_lane <= LANE_W'(l);
        wb_pick <= LANES'(1) << l;
      end
    end
  end

  assign take_wb = wb_picked && write_state == WRITE_IDLE;

  // Oldest stamp first; the stamps are close together, so the sign of the
  // difference orders them across the wrap.
  always_comb begin
    for (int l = 0; l < LANES; l++)
      fetch_eligible[l] = steady[l] && !steady_write[l] && fetch_room;
  end

  always_comb begin
    take_fetch      = 1'b0;
    fetch_lane_pick = '0;
    fetch_pick      = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      logic oldest;
      oldest = fetch_eligible[i];
      for (int j = 0; j < LANES; j++)
        if (j != i && fetch_eligible[j] && older_q[j][i])
          oldest = 1'b0;
      if (oldest) begin
        take_fetch      = !take_wb;
        fetch_lane_pick = LANE_W'(i);
        fetch_pick      = LANES'(1) << i;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++)
      request_ready[l] = (take_wb && wb_pick[l]) || (take_fetch && fetch_pick[l]);
  end

  // Selected request fields, one-hot selects
  logic [FLOW_W-1:0]  wb_flow, fetch_flow;
  logic [STATE_W-1:0] wb_state;
  logic               wb_state_only, fetch_state_only;
  logic [1:0]         fetch_tag;
  logic [PENDING-1:0] fetch_match;

  always_comb begin
    wb_flow          = '0;
    wb_state         = '0;
    wb_state_only    = 1'b0;
    fetch_flow       = '0;
    fetch_tag        = '0;
    fetch_match      = '0;
    fetch_state_only = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      wb_flow          = wb_flow | (wb_pick[l] ? request_flow[l] : '0);
      wb_state         = wb_state | (wb_pick[l] ? request_state[l] : '0);
      wb_state_only    = wb_state_only | (wb_pick[l] && request_state_only[l]);
      fetch_flow       = fetch_flow | (fetch_pick[l] ? request_flow[l] : '0);
      fetch_tag        = fetch_tag | (fetch_pick[l] ? request_tag[l] : '0);
      fetch_match      = fetch_match | (fetch_pick[l] ? match_q[l] : '0);
      fetch_state_only = fetch_state_only | (fetch_pick[l] && request_state_only[l]);
    end
  end

  // A state-only write carries no tail beats, and a fetch that meets it
  // in the table is answered with tail valid 0.
  state_word1_t wb_word1;

  always_comb begin
    wb_word1 = wb_state[127:96];
    if (wb_state_only)
      wb_word1.tail_valid = 1'b0;
  end

  // WRITE PATH
  logic [PENDING_LOG2-1:0] write_entry;
  logic [LANE_W-1:0]       write_lane;
  logic [1:0]              write_beat;
  logic [511:0]            write_tail;
  logic                    t_write_sent, b_write_sent, t_write_req, b_write_req;
  logic                    t_write_end, b_write_end;     // every pair handed over
  logic                    t_idle, b_idle, t_ready, b_ready;
  logic                    write_done;

  // Tail data of the table, read by fetch answers
  logic [127:0] pend_tail [PENDING * 4];
  logic [PENDING_LOG2+1:0] pend_tail_read;
  logic [127:0] pend_tail_ram, pend_tail_data;

  always_ff @(posedge clk_core) begin
    if (write_state == WRITE_COLLECT && wb_data_valid[write_lane])
      pend_tail[{write_entry, write_beat}] <= wb_data[write_lane];
    pend_tail_ram  <= pend_tail[pend_tail_read];
    pend_tail_data <= pend_tail_ram;
  end

  assign t_write_req = write_state == WRITE_ISSUE && !t_write_sent;
  assign b_write_req = write_state == WRITE_ISSUE && !b_write_sent;
  assign write_done  = write_state == WRITE_ISSUE && t_write_end && b_write_end;

  // The hand-over flags are reset with the write state. A reset between a
  // bank's hand-over and its end would otherwise hold that bank's reads
  // until the next write-back, which cannot come without a fetch.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_state  <= WRITE_IDLE;
      t_write_sent <= 1'b0;
      b_write_sent <= 1'b0;
      t_write_end  <= 1'b1;
      b_write_end  <= 1'b1;
      for (int h = 0; h < PENDING; h++) begin
        pend_listed[h] <= 1'b0;
        pend_filled[h] <= 1'b0;
      end
    end else begin
      case (write_state)
        WRITE_IDLE:
          if (take_wb) begin
            write_state            <= wb_state_only ? WRITE_ISSUE : WRITE_COLLECT;
            pend_listed[free_pick] <= 1'b1;
            pend_filled[free_pick] <= wb_state_only;
          end
        WRITE_COLLECT:
          if (wb_data_valid[write_lane] && write_beat == 2'd3) begin
            write_state              <= WRITE_ISSUE;
            pend_filled[write_entry] <= 1'b1;
          end
        default:
          if (write_done) begin
            write_state              <= WRITE_IDLE;
            pend_listed[write_entry] <= 1'b0;
          end
      endcase

      if (write_state == WRITE_IDLE && take_wb) begin
        t_write_sent <= 1'b0;
        b_write_sent <= wb_state_only;
        t_write_end  <= 1'b0;
        b_write_end  <= wb_state_only;
      end
      if (t_write_req && t_ready)
        t_write_sent <= 1'b1;
      if (b_write_req && b_ready)
        b_write_sent <= 1'b1;
      if (write_state == WRITE_ISSUE && t_write_sent && t_idle)
        t_write_end <= 1'b1;
      if (write_state == WRITE_ISSUE && b_write_sent && b_idle)
        b_write_end <= 1'b1;
    end

    if (write_state == WRITE_IDLE && take_wb) begin
      write_entry            <= free_pick;
      write_lane             <= wb_lane;
      write_beat             <= '0;
      pend_flow[free_pick]   <= wb_flow;
      pend_state[free_pick]  <= {wb_state[159:128], wb_word1, wb_state[95:0]};
      pend_state_only[free_pick] <= wb_state_only;
    end
    if (write_state == WRITE_COLLECT && wb_data_valid[write_lane]) begin
      write_beat <= write_beat + 2'd1;
      write_tail[511 - 128*int'(write_beat) -: 128] <= wb_data[write_lane];
    end
  end

  // FETCH PATH
  // A fetch is answered from the table when its flow is listed there, else
  // it reads both banks, or SRAM T alone for a state fetch. Answers leave
  // in the order the fetches came.
  typedef struct packed {
    logic                    hit;
    logic [PENDING_LOG2-1:0] entry;
    logic [LANE_W-1:0]       lane;
    logic [1:0]              tag;
    logic [FLOW_W-1:0]       flow;
    logic                    state_only;
    logic                    zero_tail;  // answered with tail beats of zero
  } job_t;

  localparam int JOBS_LOG2 = 3;

  logic              f1_valid;
  logic [LANE_W-1:0] f1_lane;
  logic [1:0]        f1_tag;
  logic [FLOW_W-1:0] f1_flow;
  logic              f1_hit, f1_state_only;
  logic [PENDING_LOG2-1:0] f1_entry;
  logic [PENDING-1:0] f1_match, f1_hits;

  job_t                 jobs [2**JOBS_LOG2];
  logic [JOBS_LOG2:0]   job_in, job_out;
  logic [FLOW_W-1:0]    ring_flow [RING];
  logic                 ring_state_only [RING];
  logic [RING_LOG2:0]   ring_in, ring_out, t_issue, b_issue, t_done, b_done, b_out;
  logic                 hit_release;
  logic [PENDING_LOG2-1:0] release_entry;

  // Room for one more fetch, registered. The fetch in the first stage is
  // counted as a bank read even when it turns out a table hit.
  always_ff @(posedge clk_core) begin
    if (rst_core)
      fetch_room <= 1'b0;
    else
      fetch_room <= (job_in + (JOBS_LOG2+1)'(f1_valid) - job_out) < (JOBS_LOG2+1)'(2**JOBS_LOG2 - 1)
                    && (ring_in + (RING_LOG2+1)'(f1_valid) - ring_out) < (RING_LOG2+1)'(RING - 1);
  end

  // The table compare was made for the lane head before the take. An entry
  // that left the table since then is dropped here; no entry of the flow
  // can have joined, because the lane's own write-backs are behind the
  // fetch and a write-back takes a table entry only at its take.
  always_comb begin
    f1_hits  = f1_match & pend_listed_vector;
    f1_hit   = f1_hits != '0;
    f1_entry = '0;
    for (int h = 0; h < PENDING; h++)
      if (f1_hits[h])
        f1_entry = PENDING_LOG2'(h);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      f1_valid <= 1'b0;
      job_in   <= '0;
      ring_in  <= '0;
      for (int h = 0; h < PENDING; h++)
        pend_readers[h] <= '0;
    end else begin
      f1_valid <= take_fetch;
      if (f1_valid) begin
        job_in <= job_in + 1'b1;
        if (!f1_hit)
          ring_in <= ring_in + 1'b1;
      end
      for (int h = 0; h < PENDING; h++)
        pend_readers[h] <= pend_readers[h]
                           + 4'(f1_valid && f1_hits[h])
                           - 4'(hit_release && release_entry == PENDING_LOG2'(h));
    end
    if (take_fetch) begin
      f1_lane <= fetch_lane_pick;
      f1_tag   <= fetch_tag;
      f1_flow  <= fetch_flow;
      f1_match <= fetch_match;
      f1_state_only <= fetch_state_only;
    end
    if (f1_valid) begin
      jobs[job_in[JOBS_LOG2-1:0]] <= '{hit: f1_hit, entry: f1_entry, lane: f1_lane, tag: f1_tag, flow: f1_flow,
                                       state_only: f1_state_only,
                                       zero_tail: f1_state_only || (f1_hit && pend_state_only[f1_entry])};
      if (!f1_hit) begin
        ring_flow[ring_in[RING_LOG2-1:0]]       <= f1_flow;
        ring_state_only[ring_in[RING_LOG2-1:0]] <= f1_state_only;
      end
    end
  end

  // BANK PORTS
  // A bank takes its pending write first; reads go out in fetch order, and
  // none while a write of the table is still on its way to the controller.
  // SRAM B passes over state fetches.
  logic t_read, b_read, b_skip;

  assign t_read = !t_write_req && !(t_write_sent && !t_write_end) && t_issue != ring_in;
  assign b_skip = b_issue != ring_in && ring_state_only[b_issue[RING_LOG2-1:0]];
  assign b_read = !b_write_req && !(b_write_sent && !b_write_end) && b_issue != ring_in && !b_skip;

  // The state of a write goes to the bank when the write is taken, so the
  // table's state RAM needs no second read port. The bank is idle then,
  // because the write path takes a write only after the last one is out.
  fse_bank #(.WORDS(8), .LOADED(1'b1)) bank_t (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .request_valid(t_write_req || t_read),
    .request_ready(t_ready),
    .request_write(t_write_req),
    .request_flow (t_write_req ? pend_flow[write_entry] : ring_flow[t_issue[RING_LOG2-1:0]]),
    .request_data ('0),
    .load_valid   (take_wb),
    .load_data    ({wb_state[159:128], wb_word1, wb_state[95:0], 96'd0}),
    .idle         (t_idle),
    .cmd          (t_cmd),
    .cmd_valid    (t_cmd_valid),
    .cmd_ready    (t_cmd_ready),
    .wdata        (t_wdata),
    .wdata_valid  (t_wdata_valid),
    .wdata_ready  (t_wdata_ready)
  );

  fse_bank #(.WORDS(16)) bank_b (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .request_valid(b_write_req || b_read),
    .request_ready(b_ready),
    .request_write(b_write_req),
    .request_flow (b_write_req ? pend_flow[write_entry] : ring_flow[b_issue[RING_LOG2-1:0]]),
    .request_data (write_tail),
    .load_valid   (1'b0),
    .load_data    ('0),
    .idle         (b_idle),
    .cmd          (b_cmd),
    .cmd_valid    (b_cmd_valid),
    .cmd_ready    (b_cmd_ready),
    .wdata        (b_wdata),
    .wdata_valid  (b_wdata_valid),
    .wdata_ready  (b_wdata_ready)
  );

  // READ DATA
  // Pairs come back in command order; a fetch is complete in a bank with
  // its last pair.
  logic [71:0]            t_buffer [RING * 4];
  logic [71:0]            b_buffer [RING * 8];
  logic [RING_LOG2+1:0]   t_pair;
  logic [RING_LOG2+2:0]   b_pair;
  logic [RING_LOG2+1:0]   t_read_addr;
  logic [RING_LOG2+2:0]   b_read_addr;
  logic [71:0]            t_ram_data, b_ram_data;
  logic [63:0]            t_read_data, b_read_data;              // data bits of the pair
  logic [7:0]             t_read_errors, b_read_errors;   // bytes with bad parity

  // A pair is two words {data, parity}; byte b of a word's data (b = 0 the
  // least significant) has parity bit b. Bit 7 is the first byte of the
  // pair, bit 0 the last.
  function automatic logic [7:0] pair_errors(input logic [71:0] pair);
    logic [7:0] e;
    for (int h = 0; h < 2; h++)
      for (int b = 0; b < 4; b++)
        e[4 * (1 - h) + b] = ^{pair[(h == 0 ? 40 : 4) + 8*b +: 8], pair[(h == 0 ? 36 : 0) + b]};
    return e;
  endfunction

  always_ff @(posedge clk_core) begin
    if (t_rdata_valid)
      t_buffer[t_pair] <= t_rdata;
    if (b_rdata_valid)
      b_buffer[b_pair] <= b_rdata;
    t_ram_data    <= t_buffer[t_read_addr];
    b_ram_data    <= b_buffer[b_read_addr];
    t_read_data   <= {t_ram_data[71:40], t_ram_data[35:4]};
    b_read_data   <= {b_ram_data[71:40], b_ram_data[35:4]};
    t_read_errors <= pair_errors(t_ram_data);
    b_read_errors <= pair_errors(b_ram_data);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      t_issue <= '0;
      b_issue <= '0;
      t_pair  <= '0;
      b_pair  <= '0;
      t_done  <= '0;
      b_done  <= '0;
    end else begin
      if (t_read && t_ready)
        t_issue <= t_issue + 1'b1;
      if ((b_read && b_ready) || b_skip)
        b_issue <= b_issue + 1'b1;
      if (t_rdata_valid) begin
        t_pair <= t_pair + 1'b1;
        if (t_pair[1:0] == 2'd3)
          t_done <= t_done + 1'b1;
      end
      if (b_rdata_valid) begin
        b_pair <= b_pair + 1'b1;
        if (b_pair[2:0] == 3'd7)
          b_done <= b_done + 1'b1;
      end
    end
  end

  // ANSWERS
  // A table answer sends the four tail beats of the entry. A bank answer
  // reads the four state pairs, then the eight tail pairs, two per beat,
  // checking byte parity: all state bytes, and the tail bytes in use. A
  // state fetch, or a fetch that meets a state-only write, is answered with
  // tail beats of zero in the same steps.
  //
  // A tail with bad parity writes no TAIL_PARITY event when the lane drops
  // it anyway because its item keeps an invalidation bit. The lane
  // registers that flag at every beat it takes. Beat k is registered at
  // tail pair 2k + 1, so beat 2 is at the lane in the cycle of pair 6, and
  // its flag is read in the cycle of pair 7, where the event is decided.
  // out_lane still holds the job's lane then.
  typedef enum logic [1:0] {
    ANSWER_IDLE  = 2'd0,
    ANSWER_TABLE = 2'd1,
    ANSWER_STATE = 2'd2,
    ANSWER_TAIL  = 2'd3
  } answer_state_t;

  answer_state_t answer_state;
  job_t          job;
  logic [3:0]    step;                 // read address step
  // RAM data comes two cycles after its address: the RAM register and one
  // more, because the block RAM output is slow.
  logic          issued, data_due;
  logic [2:0]    step_1, data_step;
  logic [STATE_W-1:0] state_words;
  logic          state_bad, tail_bad;
  logic [63:0]   tail_even;            // first pair of the beat being built
  logic [127:0]  out_data;
  logic [STATE_W-1:0] out_state;
  logic          out_valid;
  logic [1:0]    out_beat;
  logic [LANE_W-1:0] out_lane;
  logic [1:0]    out_tag;
  logic          out_event;

  assign job = jobs[job_out[JOBS_LOG2-1:0]];

  // State of a table answer, read ahead; the job does not change while it
  // is answered, and its entry is held by its reader count.
  logic [STATE_W-1:0] table_state;

  always_ff @(posedge clk_core)
    table_state <= pend_state[job.entry];

  function automatic logic pair_bad(input logic [7:0] errors, input logic [7:0] use_mask);
    return (errors & use_mask) != '0;
  endfunction

  // Tail bytes in use, for tail pair q: byte 8 q + i
  /* verilator lint_off UNUSEDSIGNAL */
  state_word1_t answer_word1;             // only the tail fields are read here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   tail_use;

  assign answer_word1 = state_words[127:96];

  always_comb begin
    for (int i = 0; i < 8; i++)
      tail_use[7 - i] = answer_word1.tail_valid && 7'(8 * int'(data_step[2:0]) + i) < answer_word1.tail_len;
  end

  assign t_read_addr    = {ring_out[RING_LOG2-1:0], step[1:0]};
  assign b_read_addr    = {b_out[RING_LOG2-1:0], step[2:0]};
  assign pend_tail_read = {job.entry, step[1:0]};

  assign hit_release = answer_state == ANSWER_TABLE && data_due && data_step[1:0] == 2'd3;
  assign release_entry = job.entry;

  state_word1_t fixed_word1;
  logic         tail_error;              // a tail byte in use has bad parity

  assign tail_error = !job.state_only && data_due && pair_bad(b_read_errors, tail_use);

  always_comb begin
    fixed_word1 = state_words[127:96];
    if (tail_bad || tail_error) begin
      fixed_word1.tail_valid = 1'b0;
      fixed_word1.disc       = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      answer_state <= ANSWER_IDLE;
      job_out      <= '0;
      ring_out     <= '0;
      b_out        <= '0;
      issued       <= 1'b0;
      out_valid    <= 1'b0;
      out_event    <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_event <= 1'b0;
      issued    <= 1'b0;
      case (answer_state)
        ANSWER_IDLE: begin
          step <= '0;
          if (job_in != job_out) begin
            if (job.hit && pend_filled[job.entry])
              answer_state <= ANSWER_TABLE;
            else if (!job.hit && t_done != ring_out && (job.state_only || b_done != b_out))
              answer_state <= ANSWER_STATE;
          end
        end
        ANSWER_TABLE: begin
          if (step != 4'd4) begin
            step     <= step + 4'd1;
            issued   <= 1'b1;
          end
          if (data_due) begin
            out_valid <= 1'b1;
            out_beat  <= data_step[1:0];
            out_data  <= job.zero_tail ? 128'd0 : pend_tail_data;
            out_state <= table_state;
            if (data_step[1:0] == 2'd3) begin
              answer_state <= ANSWER_IDLE;
              job_out      <= job_out + 1'b1;
            end
          end
        end
        ANSWER_STATE: begin
          if (step != 4'd4) begin
            step     <= step + 4'd1;
            issued   <= 1'b1;
          end
          if (data_due) begin
            // Pairs 0 to 2 hold words 0 to 5; every pair is checked.
            if (data_step[1:0] == 2'd0) begin
              state_words[159:96] <= t_read_data;
              state_bad           <= pair_bad(t_read_errors, 8'hFF);
              tail_bad            <= 1'b0;
            end else begin
              if (data_step[1:0] == 2'd1)
                state_words[95:32] <= t_read_data;
              if (data_step[1:0] == 2'd2)
                state_words[31:0] <= t_read_data[63:32];
              if (pair_bad(t_read_errors, 8'hFF))
                state_bad <= 1'b1;
            end
            if (data_step[1:0] == 2'd3) begin
              answer_state <= ANSWER_TAIL;
              step         <= '0;
            end
          end
        end
        default: begin
          if (step != 4'd8) begin
            step     <= step + 4'd1;
            issued   <= 1'b1;
          end
          if (data_due) begin
            if (tail_error)
              tail_bad <= 1'b1;
            if (!data_step[0]) begin
              tail_even <= b_read_data;
            end else begin
              out_valid <= 1'b1;
              out_beat  <= data_step[2:1];
              out_data  <= job.zero_tail ? 128'd0 : {tail_even, b_read_data};
              out_state <= state_bad ? '0 : {state_words[159:128], fixed_word1, state_words[95:0]};
            end
            if (data_step[2:0] == 3'd7) begin
              answer_state <= ANSWER_IDLE;
              job_out      <= job_out + 1'b1;
              ring_out     <= ring_out + 1'b1;
              if (!job.state_only)
                b_out <= b_out + 1'b1;
              out_event    <= state_bad || ((tail_bad || tail_error) && !response_drops_tail[out_lane]);
            end
          end
        end
      endcase
    end
    step_1    <= step[2:0];
    data_step <= step_1;
    event_word <= {1'b1, state_bad ? CAUSE_STATE_PARITY : CAUSE_TAIL_PARITY, 6'd0, 1'b1, 3'd0, job.flow};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      data_due <= 1'b0;
    else
      data_due <= issued;
  end

  assign event_valid = out_event;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      response_valid[l] = out_valid && out_lane == LANE_W'(l);
      response_tag[l]   = out_tag;
      response_beat[l]  = out_beat;
      response_data[l]  = out_data;
      response_state[l] = out_state;
    end
  end

  always_ff @(posedge clk_core) begin
    out_lane <= job.lane;
    out_tag  <= job.tag;
  end

endmodule
