// Context fetch time from the lane ports through the flow-state engine, both SRAM controllers and the board.
`timescale 1ns/1ps
module fetch_time_tb;
  import normalizer_pkg::*;

  // BOARD DELAYS, ASSUMED
  // The figures of the pin-level testbench: middle of the SRAM timing
  // budget's range for the pin, the two ends of the flight time range.
  localparam real SRAM_TCO     = 3.75;
  localparam real SRAMT_FLIGHT = 0.8;
  localparam real SRAMB_FLIGHT = 1.2;

  localparam real SRAM_PERIOD   = 7.5;
  localparam real TAIL_WORDS_NS = 16 * SRAM_PERIOD;   // the 16 SRAM B words of a fetch

  localparam int CLEAR_WORDS_LOG2 = 12;                // SRAM T clear shortened as in the CI cases
  localparam int POOL_FLOWS       = 512;               // flows per lane with known contents
  localparam int WINDOW_FLOWS     = 256;               // of those, the flows of the full-rate windows
  localparam int PHASES           = 27;                // clk_core cycles until both clocks align again
  localparam int SPACING          = 8 * PHASES + 1;    // between lone fetches, one phase step each
  localparam int STREAM_CYCLES    = 8;                 // a 44-byte window: header, tail and payload beats
  localparam int CONTEXTS         = 3;                 // C, Q0 and Q1
  localparam int ANSWER_LIMIT     = 2000;              // clk_core cycles from a take to its last beat

  // CLOCKS
  // The two PLL models of the design, on the board's 25 MHz reference, so
  // clk_core and clk_sram keep the phase relation they have in the device.
  logic ref_clk = 1'b0;
  logic clk_core, clk_sram, core_lock, sram_lock;

  always #20.0 ref_clk = !ref_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0), .FEEDBK_PATH("CLKOP")
  ) core_pll (
    .CLKI(ref_clk), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .CLKOP_DIV(5), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .FEEDBK_PATH("CLKOP")
  ) sram_pll (
    .CLKI(ref_clk), .CLKFB(clk_sram), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sram), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(sram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RESETS
  // As in the clock unit: the request sets the SRAM pin registers at once,
  // and each domain leaves reset through its own synchronizer.
  logic board_reset = 1'b1;
  logic reset_request, rst_core, rst_sram, rst_sram_b;

  assign reset_request = board_reset || !(core_lock && sram_lock);

  reset_sync core_reset   (.clk(clk_core), .arst(reset_request), .rst(rst_core));
  reset_sync sram_reset   (.clk(clk_sram), .arst(reset_request), .rst(rst_sram));
  reset_sync sram_b_reset (.clk(clk_sram), .arst(reset_request), .rst(rst_sram_b));

  // ENGINE
  logic [15:0]        stamp_now;
  logic               request_valid  [LANES];
  logic               request_ready  [LANES];
  logic               request_write  [LANES];
  logic               request_state_only [LANES];
  logic [FLOW_W-1:0]  request_flow   [LANES];
  logic [15:0]        request_stamp  [LANES];
  logic [1:0]         request_tag    [LANES];
  logic [STATE_W-1:0] request_state  [LANES];
  logic               wb_data_valid  [LANES];
  logic [127:0]       wb_data        [LANES];
  logic               response_valid [LANES];
  logic [1:0]         response_tag   [LANES];
  logic [1:0]         response_beat  [LANES];
  logic [127:0]       response_data  [LANES];
  logic [STATE_W-1:0] response_state [LANES];
  logic               response_drops_tail [LANES] = '{default: 1'b0};
  logic               event_valid;
  logic [31:0]        event_word;

  sram_cmd_t   t_cmd, b_cmd;
  logic        t_cmd_valid, t_cmd_ready, b_cmd_valid, b_cmd_ready;
  logic [71:0] t_wdata, b_wdata, t_rdata, b_rdata;
  logic        t_wdata_valid, t_wdata_ready, b_wdata_valid, b_wdata_ready;
  logic        t_rdata_valid, b_rdata_valid;
  logic        clear_done;

  flow_state_engine engine (
    .clk_core, .rst_core,
    .stamp_now, .request_valid, .request_ready, .request_write, .request_flow, .request_stamp,
    .request_tag, .request_state, .request_state_only, .wb_data_valid, .wb_data,
    .response_valid, .response_tag, .response_beat, .response_data, .response_state, .response_drops_tail,
    .event_valid, .event_word,
    .t_cmd, .t_cmd_valid, .t_cmd_ready, .t_wdata, .t_wdata_valid, .t_wdata_ready, .t_rdata, .t_rdata_valid,
    .b_cmd, .b_cmd_valid, .b_cmd_ready, .b_wdata, .b_wdata_valid, .b_wdata_ready, .b_rdata, .b_rdata_valid
  );

  // SRAM CONTROLLERS
  // Parameters as the top level sets them
  logic        sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv;
  logic [20:0] sramt_addr;
  wire  [35:0] sramt_dq;
  logic        sramb_clk, sramb_ce_n, sramb_we_n, sramb_adv;
  logic [20:0] sramb_addr;
  wire  [35:0] sramb_dq;

  sram_ctrl #(.CLEAR(1'b1), .CLEAR_WORDS_LOG2(CLEAR_WORDS_LOG2)) sram_t (
    .clk_core, .rst_core, .clk_sram, .rst_sram, .rst_pins(reset_request),
    .cmd(t_cmd), .cmd_valid(t_cmd_valid), .cmd_ready(t_cmd_ready),
    .wdata(t_wdata), .wdata_valid(t_wdata_valid), .wdata_ready(t_wdata_ready),
    .rdata(t_rdata), .rdata_valid(t_rdata_valid), .clear_done,
    .sram_clk(sramt_clk), .sram_ce_n(sramt_ce_n), .sram_we_n(sramt_we_n), .sram_adv(sramt_adv),
    .sram_addr(sramt_addr), .sram_dq(sramt_dq)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sram_ctrl #(
    .CLEAR        (1'b0),
    .DQ_GROUP     ({8'b01010101, 64'd0}),
    .CONTROL_GROUP(2'd2)
  ) sram_b (
    .clk_core, .rst_core, .clk_sram, .rst_sram(rst_sram_b), .rst_pins(reset_request),
    .cmd(b_cmd), .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready),
    .wdata(b_wdata), .wdata_valid(b_wdata_valid), .wdata_ready(b_wdata_ready),
    .rdata(b_rdata), .rdata_valid(b_rdata_valid), .clear_done(),
    .sram_clk(sramb_clk), .sram_ce_n(sramb_ce_n), .sram_we_n(sramb_we_n), .sram_adv(sramb_adv),
    .sram_addr(sramb_addr), .sram_dq(sramb_dq)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SRAM BOARDS
  // The pad models replace what the I/O cells read from the pins, as in the
  // pin-level testbench. The force is repeated on every change because a
  // force from a port is evaluated only once in this simulator.
  logic        sramt_drive, sramb_drive;
  logic [35:0] sramt_value, sramb_value, sramt_pad, sramb_pad;

  for (genvar i = 0; i < 36; i++) begin : g_tap
    assign sramt_value[i] = sram_t.phy.g_dq[i].drive;
    assign sramb_value[i] = sram_b.phy.g_dq[i].drive;
  end

  assign sramt_drive = !sram_t.phy.g_dq[0].hold_n;
  assign sramb_drive = !sram_b.phy.g_dq[0].hold_n;

  always @(sramt_pad) force sram_t.phy.pad_in = sramt_pad;
  always @(sramb_pad) force sram_b.phy.pad_in = sramb_pad;

  sram_board #(.TCO(SRAM_TCO), .FLIGHT(SRAMT_FLIGHT), .RANDOM_INIT(1'b1), .SEED(11)) sramt (
    .pin_clk(sramt_clk), .pin_ce_n(sramt_ce_n), .pin_we_n(sramt_we_n), .pin_adv(sramt_adv),
    .pin_addr(sramt_addr), .fpga_enable(sramt_drive), .fpga_value(sramt_value), .checks_on(!rst_sram),
    .pad(sramt_pad)
  );

  sram_board #(.TCO(SRAM_TCO), .FLIGHT(SRAMB_FLIGHT), .RANDOM_INIT(1'b1), .SEED(23)) sramb (
    .pin_clk(sramb_clk), .pin_ce_n(sramb_ce_n), .pin_we_n(sramb_we_n), .pin_adv(sramb_adv),
    .pin_addr(sramb_addr), .fpga_enable(sramb_drive), .fpga_value(sramb_value), .checks_on(!rst_sram_b),
    .pad(sramb_pad)
  );

  // CHECKS
  int    passed = 0, failed = 0;
  string plant = "";

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("%0.1f ns FAIL %s", $realtime, what);
    end
  endtask

  // STATE AND TAILS
  // Every flow in use has a known state (tail valid, 64 bytes) and tail,
  // written through the SRAM backdoor with good parity. A write-back taken
  // by the engine replaces them.
  logic [STATE_W-1:0] shadow_state [int];
  logic [511:0]       shadow_tail  [int];
  int                 pool [LANES][POOL_FLOWS];

  function automatic logic [35:0] pin_word(input logic [31:0] value);
    return {byte_parity(value), value};
  endfunction

  function automatic logic [STATE_W-1:0] make_state(input logic [31:0] wseq, input logic [31:0] windows,
                                                    input logic [63:0] bytes);
    state_word1_t word1;
    word1            = '0;
    word1.tail_valid = 1'b1;
    word1.tail_len   = 7'(TAIL_BYTES);
    return {wseq, 32'(word1), windows, bytes[31:0], bytes[63:32]};
  endfunction

  function automatic logic [511:0] random_tail();
    logic [511:0] tail;
    for (int w = 0; w < 16; w++)
      tail[511 - 32*w -: 32] = $urandom;
    return tail;
  endfunction

  // State words 5 to 7 are zero.
  task automatic preload(input int flow);
    logic [255:0] words;
    shadow_state[flow] = make_state($urandom, $urandom, {$urandom, $urandom});
    shadow_tail[flow]  = random_tail();
    words = {shadow_state[flow], 96'd0};
    for (int w = 0; w < 8; w++)
      sramt.device.poke(21'(8 * flow + w), pin_word(words[255 - 32*w -: 32]));
    for (int w = 0; w < 16; w++)
      sramb.device.poke(21'(16 * flow + w), pin_word(shadow_tail[flow][511 - 32*w -: 32]));
  endtask

  // Next window of a flow: WSEQ and windows advance, 44 payload bytes
  function automatic logic [STATE_W-1:0] next_state(input logic [STATE_W-1:0] state);
    logic [63:0] bytes;
    bytes = {state[31:0], state[63:32]} + 64'd44;
    return make_state(state[159:128] + 32'd1, state[95:64] + 32'd1, bytes);
  endfunction

  // FETCH RECORDS
  typedef enum int {LONE = 0, SAME_LANE = 1, OTHER_LANE = 2, FULL_RATE = 3} kind_t;

  typedef struct {
    kind_t              kind;
    int                 lane;
    int                 flow;
    int                 tag;
    logic [15:0]        stamp;
    bit                 measured;
    longint             raise_cycle, take_cycle, answer_cycle;
    realtime            take_time, answer_time, first_word, last_word;
    realtime            raise_time;
    realtime            write_take;        // take of the last write-back before it
    bit                 read_seen;
    int                 turn_idle;         // idle SRAM B cycles after the write before the first word, -1 none
    int                 beats;
    bit                 done;
    logic [STATE_W-1:0] want_state;
    logic [511:0]       want_tail;
  } fetch_t;

  fetch_t fetches [$];
  int     tag_fetch [LANES][4];
  int     reading [int];                  // flow to its fetch in SRAM B
  int     outstanding = 0;

  typedef struct {
    bit                 write;
    int                 flow;
    logic [15:0]        stamp;
    int                 tag;
    int                 fetch;            // record of a fetch
    logic [STATE_W-1:0] state;
    logic [511:0]       tail;
  } request_t;

  request_t queue [LANES][$];
  int       transfer [LANES];             // write-back beat to send next, 1 to 4, or 0
  logic [511:0] transfer_tail [LANES];
  // A fetch for another lane, sent follow_delay cycles after lane 0's
  // write-back is taken
  bit       follow_on = 1'b0, follow_armed = 1'b0;
  int       follow_lane, follow_delay, follow_wait;
  request_t follow;

  longint  core_cycle = 0;
  realtime last_write_take = 0.0;

  function automatic int new_fetch(input kind_t kind, input int lane, input int flow, input int tag,
                                   input logic [15:0] stamp);
    fetch_t record;
    record.kind        = kind;
    record.lane        = lane;
    record.flow        = flow;
    record.tag         = tag;
    record.stamp       = stamp;
    record.measured    = 1'b1;
    record.raise_cycle = -1;
    record.raise_time  = 0.0;
    record.write_take  = 0.0;
    record.read_seen   = 1'b0;
    record.turn_idle   = -1;
    record.beats       = 0;
    record.done        = 1'b0;
    fetches.push_back(record);
    return fetches.size() - 1;
  endfunction

  function automatic request_t fetch_request(input int id);
    request_t request;
    request.write = 1'b0;
    request.flow  = fetches[id].flow;
    request.stamp = fetches[id].stamp;
    request.tag   = fetches[id].tag;
    request.fetch = id;
    request.state = '0;
    request.tail  = '0;
    return request;
  endfunction

  function automatic request_t write_request(input int flow, input logic [15:0] stamp,
                                             input logic [STATE_W-1:0] state, input logic [511:0] tail);
    request_t request;
    request.write = 1'b1;
    request.flow  = flow;
    request.stamp = stamp;
    request.tag   = 0;
    request.fetch = -1;
    request.state = state;
    request.tail  = tail;
    return request;
  endfunction

  // FULL-RATE LANES
  // Each lane holds at most three contexts (C, Q0 and Q1), streams a window
  // for STREAM_CYCLES once its answer is in, ends it into W when W is free,
  // and sends W's write-back ahead of any fetch. Requests go through a
  // two-entry queue, one push per cycle and never a fetch in two cycles in
  // a row, as in the lane.
  bit     windows_on = 1'b0;
  int     windows_made = 0, windows_ended = 0;
  int     window_target = 0, window_first = 0, window_last = 0;
  realtime window_start = 0.0, window_end = 0.0;
  int     q_items [LANES][$];
  int     c_item [LANES];
  int     c_left [LANES];
  bit     w_full [LANES];
  request_t w_request [LANES];
  bit     fetch_pushed [LANES];
  int     busy_flow [int];
  int     recent [LANES][$];

  function automatic int pick_flow(input int lane);
    int flow;
    bit recently;
    do begin
      flow = pool[lane][$urandom_range(WINDOW_FLOWS - 1)];
      recently = 1'b0;
      foreach (recent[lane][i])
        if (recent[lane][i] == flow)
          recently = 1'b1;
    end while (busy_flow.exists(flow) || recently);
    return flow;
  endfunction

  function automatic int free_tag(input int lane);
    for (int t = 0; t < 4; t++)
      if (tag_fetch[lane][t] < 0)
        return t;
    return -1;
  endfunction

  task automatic lane_step(input int l, input bit room);
    bit sent, ended;
    sent  = 1'b0;
    ended = 1'b0;

    // Streaming
    if (c_item[l] >= 0) begin
      if (c_left[l] > 0) begin
        c_left[l]--;
      end else if (!w_full[l]) begin
        int id;
        id = c_item[l];
        w_request[l] = write_request(fetches[id].flow, fetches[id].stamp, next_state(fetches[id].want_state),
                                     random_tail());
        w_full[l] = 1'b1;
        c_item[l] = -1;
        ended     = 1'b1;
        windows_ended++;
        if (windows_ended == window_first)
          window_start = $realtime;
        if (windows_ended == window_last)
          window_end = $realtime;
      end
    end

    // Write-back first
    if (w_full[l] && room) begin
      queue[l].push_back(w_request[l]);
      w_full[l] = 1'b0;
      sent      = 1'b1;
    end

    // Prefetch
    if (!sent && room && !fetch_pushed[l] && windows_on && windows_made < window_target
        && q_items[l].size() + (c_item[l] >= 0 ? 1 : 0) < CONTEXTS) begin
      int flow, tag, id;
      flow = pick_flow(l);
      tag  = free_tag(l);
      id   = new_fetch(FULL_RATE, l, flow, tag, stamp_now);
      fetches[id].measured = windows_made >= window_first && windows_made < window_last;
      windows_made++;
      tag_fetch[l][tag] = id;
      busy_flow[flow]   = 1;
      q_items[l].push_back(id);
      queue[l].push_back(fetch_request(id));
      fetch_pushed[l] = 1'b1;
    end else begin
      fetch_pushed[l] = 1'b0;
    end

    // Start
    if (c_item[l] < 0 && !ended && q_items[l].size() != 0 && fetches[q_items[l][0]].done) begin
      c_item[l] = q_items[l].pop_front();
      c_left[l] = STREAM_CYCLES;
      tag_fetch[l][fetches[c_item[l]].tag] = -1;
    end
  endtask

  // LANE PORTS
  // Requests are taken at the edge where valid and ready are both high. A
  // write-back with a tail sends its four beats after the four edges that
  // follow, and the lane holds its next request until the last of them, as
  // the lane's transfer does.
  logic     drive_valid [LANES];
  logic     drive_write [LANES];
  request_t driven [LANES];

  initial
    for (int l = 0; l < LANES; l++) begin
      drive_valid[l]   = 1'b0;
      drive_write[l]   = 1'b0;
      transfer[l]      = 0;
      c_item[l]        = -1;
      c_left[l]        = 0;
      w_full[l]        = 1'b0;
      fetch_pushed[l]  = 1'b0;
      wb_data_valid[l] = 1'b0;
      wb_data[l]       = '0;
      for (int t = 0; t < 4; t++)
        tag_fetch[l][t] = -1;
    end

  always_comb
    for (int l = 0; l < LANES; l++) begin
      request_valid[l]      = drive_valid[l];
      request_write[l]      = drive_write[l];
      request_state_only[l] = 1'b0;
      request_flow[l]       = FLOW_W'(driven[l].flow);
      request_stamp[l]      = driven[l].stamp;
      request_tag[l]        = 2'(driven[l].tag);
      request_state[l]      = driven[l].state;
    end

  always @(posedge clk_core) begin
    bit room [LANES];
    core_cycle++;

    for (int l = 0; l < LANES; l++) begin
      room[l] = queue[l].size() < 2;

      // Write-back beats
      if (transfer[l] != 0) begin
        wb_data_valid[l] <= 1'b1;
        wb_data[l]       <= transfer_tail[l][511 - 128*(transfer[l] - 1) -: 128];
        transfer[l]       = transfer[l] == 4 ? 0 : transfer[l] + 1;
      end else begin
        wb_data_valid[l] <= 1'b0;
      end

      // Takes
      if (!rst_core && drive_valid[l] && request_ready[l]) begin
        request_t taken;
        taken = queue[l].pop_front();
        if (taken.write) begin
          shadow_state[taken.flow] = taken.state;
          shadow_tail[taken.flow]  = taken.tail;
          transfer[l]      = 1;
          transfer_tail[l] = taken.tail;
          busy_flow.delete(taken.flow);
          recent[l].push_back(taken.flow);
          if (recent[l].size() > 8)
            void'(recent[l].pop_front());
          last_write_take = $realtime;
          if (follow_on && l == 0) begin
            follow_armed = 1'b1;
            follow_wait  = follow_delay;
          end
        end else begin
          int id;
          id = taken.fetch;
          fetches[id].take_cycle = core_cycle;
          fetches[id].take_time  = $realtime;
          fetches[id].write_take = last_write_take;
          fetches[id].want_state = shadow_state[taken.flow];
          fetches[id].want_tail  = shadow_tail[taken.flow];
          reading[taken.flow]    = id;
          outstanding++;
        end
      end

      // Answers
      if (!rst_core && response_valid[l]) begin
        int id;
        id = tag_fetch[l][response_tag[l]];
        if (id < 0) begin
          check(1'b0, $sformatf("lane %0d: answer beat for tag %0d, which has no fetch", l, response_tag[l]));
        end else begin
          int beat;
          beat = fetches[id].beats;
          check(int'(response_beat[l]) == beat,
                $sformatf("fetch %0d of flow %0d: beat %0d arrived as beat %0d", id, fetches[id].flow, beat,
                          response_beat[l]));
          check(response_data[l] == fetches[id].want_tail[511 - 128*beat -: 128],
                $sformatf("fetch %0d of flow %0d: tail beat %0d is %h, expected %h", id, fetches[id].flow, beat,
                          response_data[l], fetches[id].want_tail[511 - 128*beat -: 128]));
          fetches[id].beats++;
          if (beat == 3) begin
            check(response_state[l] == fetches[id].want_state,
                  $sformatf("fetch %0d of flow %0d: state %h, expected %h", id, fetches[id].flow,
                            response_state[l], fetches[id].want_state));
            fetches[id].answer_cycle = core_cycle;
            fetches[id].answer_time  = $realtime;
            fetches[id].done         = 1'b1;
            reading.delete(fetches[id].flow);
            outstanding--;
            if (fetches[id].kind != FULL_RATE)
              tag_fetch[l][response_tag[l]] = -1;
          end
        end
      end

      if (!rst_core)
        lane_step(l, room[l]);

      if (follow_armed && l == follow_lane) begin
        if (follow_wait == 0) begin
          follow.stamp = stamp_now;
          fetches[follow.fetch].stamp = stamp_now;
          queue[l].push_back(follow);
          follow_armed = 1'b0;
          follow_on    = 1'b0;
        end else begin
          follow_wait--;
        end
      end

      // Request for the next cycle
      if (transfer[l] == 0 && queue[l].size() != 0) begin
        if (queue[l][0].fetch >= 0 && fetches[queue[l][0].fetch].raise_cycle < 0) begin
          fetches[queue[l][0].fetch].raise_cycle = core_cycle;
          fetches[queue[l][0].fetch].raise_time  = $realtime;
        end
        drive_valid[l] <= 1'b1;
        drive_write[l] <= queue[l][0].write;
        driven[l]      <= queue[l][0];
      end else begin
        drive_valid[l] <= 1'b0;
      end
    end
  end

  // ANSWER TIME-OUT
  always @(posedge clk_core)
    for (int l = 0; l < LANES; l++)
      for (int t = 0; t < 4; t++) begin
        int id;
        id = tag_fetch[l][t];
        if (id >= 0 && fetches[id].raise_cycle >= 0 && !fetches[id].done
            && core_cycle - fetches[id].raise_cycle == ANSWER_LIMIT) begin
          $display("%0.1f ns FAIL fetch %0d of flow %0d on lane %0d: no answer %0d cycles after its request",
                   $realtime, id, fetches[id].flow, l, ANSWER_LIMIT);
          failed++;
          finish_run();
        end
      end

  // SRAM B ISSUE STAGE
  // Accesses as they leave the controller's issue stage, stamped with the
  // clk_sram edge that loaded them. The idle cycles ahead of each command
  // of the full-rate windows are counted by the directions they join
  // (read or write before, read or write after), up to 9.
  realtime sram_edge = 0.0;
  realtime last_word = -1.0e9;
  bit      last_write = 1'b0;
  int      read_words = 0, write_words = 0;
  int      joins [2][2][10];

  always @(posedge clk_sram)
    sram_edge = $realtime;

  always @(negedge clk_sram) begin
    if (!rst_sram_b && sram_b.op_access) begin
      int flow, word, idle;
      bit write;
      flow  = int'(sram_b.op_addr[20:4]);
      word  = int'(sram_b.op_addr[3:0]);
      write = sram_b.op_write;
      idle  = $rtoi((sram_edge - last_word) / SRAM_PERIOD + 0.5) - 1;
      if (word == 0 && windows_on && idle >= 0)
        joins[last_write][write][idle > 9 ? 9 : idle]++;
      if (!write && reading.exists(flow)) begin
        if (word == 0) begin
          fetches[reading[flow]].first_word = sram_edge;
          fetches[reading[flow]].read_seen  = 1'b1;
          if (last_write && idle < 50)
            fetches[reading[flow]].turn_idle = idle;
        end
        if (word == 15)
          fetches[reading[flow]].last_word = sram_edge;
      end
      if (write)
        write_words++;
      else
        read_words++;
      last_word  = sram_edge;
      last_write = write;
    end
  end

  // PLANTED FAULTS
  // +plant=drop holds back the last beat of the first lone fetch's answer
  // at the engine's output register; +plant=corrupt flips one data bit of
  // that fetch's tail in SRAM B, with its parity mended.
  bit dropped = 1'b0;

  always @(negedge clk_core) begin
    if (plant == "drop" && !dropped && engine.out_valid && engine.out_beat == 2'd3) begin
      force engine.out_valid = 1'b0;
      dropped = 1'b1;
      @(negedge clk_core);
      release engine.out_valid;
    end
  end

  // SEQUENCES
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_quiet(input string what);
    int guard;
    guard = 0;
    while ((outstanding != 0 || engine.pend_listed_vector != '0 || !engine.bank_b.idle || !engine.bank_t.idle
            || follow_on || queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() != 0)
           && guard < 20 * ANSWER_LIMIT) begin
      @(negedge clk_core);
      guard++;
    end
    if (guard >= 20 * ANSWER_LIMIT) begin
      $display("%0.1f ns FAIL %s: the engine did not come to rest", $realtime, what);
      failed++;
      finish_run();
    end
  endtask

  // Waits for the cycle count to reach a multiple of SPACING, so that
  // successive runs start one clk_core cycle later in the clocks' pattern.
  task automatic wait_slot();
    wait_cycles(int'(SPACING - core_cycle % SPACING));
  endtask

  task automatic lone_fetches();
    for (int k = 0; k < PHASES; k++) begin
      int lane, id;
      wait_quiet("lone fetch");
      wait_slot();
      lane = k % LANES;
      id   = new_fetch(LONE, lane, pool[lane][WINDOW_FLOWS + k], k % 4, stamp_now);
      tag_fetch[lane][k % 4] = id;
      queue[lane].push_back(fetch_request(id));
    end
    wait_quiet("lone fetch");
  endtask

  // A write-back of one flow, then a fetch of another through the same
  // bank: behind it in the lane's own queue, or from another lane 0 to 8
  // cycles after the write-back is taken (9 runs at each offset).
  localparam int OFFSETS = 9;

  int offset_of [int];

  task automatic fetches_behind_writes(input kind_t kind);
    int runs;
    runs = kind == SAME_LANE ? PHASES : OFFSETS * 9;
    for (int k = 0; k < runs; k++) begin
      int write_flow, fetch_flow, fetch_lane, id, base;
      wait_quiet("fetch behind a write-back");
      wait_slot();
      base       = WINDOW_FLOWS + PHASES + (kind == OTHER_LANE ? 2 * PHASES : 0) + 2 * k;
      write_flow = pool[0][base];
      fetch_lane = kind == SAME_LANE ? 0 : 1 + k % 3;
      fetch_flow = pool[fetch_lane][base + 1];
      id = new_fetch(kind, fetch_lane, fetch_flow, k % 4, stamp_now);
      tag_fetch[fetch_lane][k % 4] = id;
      queue[0].push_back(write_request(write_flow, stamp_now, next_state(shadow_state[write_flow]),
                                       random_tail()));
      if (kind == SAME_LANE) begin
        queue[0].push_back(fetch_request(id));
      end else begin
        follow       = fetch_request(id);
        follow_lane  = fetch_lane;
        follow_delay = k / 9;
        follow_on    = 1'b1;
        offset_of[id] = k / 9;
      end
    end
    wait_quiet("fetch behind a write-back");
  endtask

  function automatic string offset_row();
    string line;
    line = "fetch-time: other lane by offset (cycles after the write-back's take: take to last beat, min-max cycles):";
    for (int d = 0; d < OFFSETS; d++) begin
      longint low, high;
      low  = 1 << 30;
      high = 0;
      foreach (offset_of[id])
        if (offset_of[id] == d && fetches[id].done) begin
          longint cycles;
          cycles = fetches[id].answer_cycle - fetches[id].take_cycle;
          if (cycles < low) low = cycles;
          if (cycles > high) high = cycles;
        end
      line = {line, $sformatf(" %0d: %0d-%0d", d, low, high)};
    end
    return line;
  endfunction

  task automatic full_rate(input int windows, input int margin);
    window_target = windows;
    window_first  = margin;
    window_last   = windows - margin;
    windows_on    = 1'b1;
    while (windows_ended < windows)
      @(negedge clk_core);
    windows_on = 1'b0;
    wait_quiet("full-rate windows");
  endtask

  // FIGURES
  typedef struct {
    real low, high, sum;
    int  count;
  } spread_t;

  function automatic spread_t spread_new();
    spread_t spread;
    spread.low   = 1.0e12;
    spread.high  = -1.0e12;
    spread.sum   = 0.0;
    spread.count = 0;
    return spread;
  endfunction

  function automatic void spread_add(ref spread_t spread, input real value);
    if (value < spread.low) spread.low = value;
    if (value > spread.high) spread.high = value;
    spread.sum += value;
    spread.count++;
  endfunction

  // Minimum, mean and maximum; whole cycle counts keep no decimals at the ends.
  function automatic string spread_text(input spread_t spread, input bit whole = 1'b0);
    if (whole)
      return $sformatf("%0.0f / %0.1f / %0.0f", spread.low, spread.sum / spread.count, spread.high);
    return $sformatf("%0.1f / %0.1f / %0.1f", spread.low, spread.sum / spread.count, spread.high);
  endfunction

  function automatic string row(input kind_t kind, input string name);
    spread_t cycles, total, beyond, front, back, waiting, raised, behind;
    string   line;
    cycles  = spread_new();
    total   = spread_new();
    beyond  = spread_new();
    front   = spread_new();
    back    = spread_new();
    waiting = spread_new();
    raised  = spread_new();
    behind  = spread_new();
    foreach (fetches[i])
      if (fetches[i].kind == kind && fetches[i].measured && fetches[i].done) begin
        spread_add(cycles, real'(fetches[i].answer_cycle - fetches[i].take_cycle));
        spread_add(total, fetches[i].answer_time - fetches[i].take_time);
        spread_add(beyond, fetches[i].answer_time - fetches[i].take_time - TAIL_WORDS_NS);
        spread_add(waiting, real'(fetches[i].take_cycle - fetches[i].raise_cycle));
        spread_add(raised, fetches[i].answer_time - fetches[i].raise_time);
        spread_add(behind, fetches[i].answer_time - fetches[i].write_take);
        if (fetches[i].read_seen) begin
          spread_add(front, fetches[i].first_word - fetches[i].take_time);
          spread_add(back, fetches[i].answer_time - fetches[i].last_word);
        end
      end
    if (total.count == 0)
      return $sformatf("fetch-time: %-10s no fetches", name);
    line = {$sformatf("fetch-time: %-10s %0d fetches (%0d from SRAM B), take to last beat %s cycles, %s ns, ",
                      name, total.count, front.count, spread_text(cycles, 1'b1), spread_text(total)),
            $sformatf("beyond 16 words %s ns\n", spread_text(beyond)),
            $sformatf("fetch-time: %-10s take to first word %s ns, last word to last beat %s ns, ",
                      name, spread_text(front), spread_text(back)),
            $sformatf("request to take %s cycles\n", spread_text(waiting, 1'b1)),
            $sformatf("fetch-time: %-10s request to last beat %s ns", name, spread_text(raised))};
    if (kind == SAME_LANE || kind == OTHER_LANE)
      line = {line, $sformatf(", write-back take to last beat %s ns", spread_text(behind))};
    return line;
  endfunction

  function automatic string turn_row(input kind_t kind, input string name);
    int idle_min, idle_max, seen;
    idle_min = 1000;
    idle_max = -1;
    seen     = 0;
    foreach (fetches[i])
      if (fetches[i].kind == kind && fetches[i].turn_idle >= 0) begin
        seen++;
        if (fetches[i].turn_idle < idle_min) idle_min = fetches[i].turn_idle;
        if (fetches[i].turn_idle > idle_max) idle_max = fetches[i].turn_idle;
      end
    return $sformatf("fetch-time: %-10s %0d fetches follow a write word on SRAM B, %0d to %0d idle cycles between",
                     name, seen, idle_min, idle_max);
  endfunction

  // The SRAM contents must match every write-back taken.
  task automatic final_sweep();
    int flows;
    flows = 0;
    foreach (shadow_state[flow]) begin
      logic [255:0] words;
      words = {shadow_state[flow], 96'd0};
      for (int w = 0; w < 8; w++)
        check(sramt.device.peek(21'(8 * flow + w)) == pin_word(words[255 - 32*w -: 32]),
              $sformatf("SRAM T word %0d of flow %0d", w, flow));
      for (int w = 0; w < 16; w++)
        check(sramb.device.peek(21'(16 * flow + w)) == pin_word(shadow_tail[flow][511 - 32*w -: 32]),
              $sformatf("SRAM B word %0d of flow %0d", w, flow));
      flows++;
    end
    $display("fetch-time: SRAM contents of %0d flows checked", flows);
  endtask

  task automatic finish_run();
    int pin_errors;
    $display("%s", row(LONE, "lone"));
    $display("%s", row(SAME_LANE, "same lane"));
    $display("%s", turn_row(SAME_LANE, "same lane"));
    $display("%s", row(OTHER_LANE, "other lane"));
    $display("%s", turn_row(OTHER_LANE, "other lane"));
    $display("%s", offset_row());
    $display("%s", row(FULL_RATE, "full rate"));
    if (window_end > window_start)
      $display("fetch-time: full rate   %0d windows in %0.2f us, %0.1f ns per window, %0.1f SRAM B cycles",
               window_last - window_first, (window_end - window_start) / 1000.0,
               (window_end - window_start) / (window_last - window_first),
               (window_end - window_start) / (window_last - window_first) / SRAM_PERIOD);
    $display("fetch-time: SRAM B %0d read and %0d write words", read_words, write_words);
    for (int earlier = 0; earlier < 2; earlier++)
      for (int later = 0; later < 2; later++) begin
        string counts;
        counts = "";
        for (int idle = 0; idle < 10; idle++)
          counts = {counts, $sformatf(" %0d", joins[earlier][later][idle])};
        $display("fetch-time: full rate   %s to %s, commands after 0 to 9 idle cycles:%s",
                 earlier ? "write" : "read", later ? "write" : "read", counts);
      end
    pin_errors = sramt.pins.errors + sramb.pins.errors;
    check(pin_errors == 0, $sformatf("%0d SRAM pin check errors", pin_errors));
    check(!event_valid, "no parity event");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fetch-time: failed");
    $finish;
  endtask

  // Parity events must never appear, because every word has good parity.
  always @(posedge clk_core)
    if (!rst_core && event_valid)
      check(1'b0, $sformatf("parity event %h", event_word));

  initial begin
    int windows;
    windows = 2000;
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("windows=%d", windows));
    if (plant != "" && plant != "drop" && plant != "corrupt")
      $fatal(1, "fetch-time: unknown plant %s", plant);
    if (plant != "")
      $display("fetch-time: planted fault %s", plant);

    for (int l = 0; l < LANES; l++) begin
      int count;
      count = 0;
      for (int flow = 4096; count < POOL_FLOWS; flow++)
        if (lane_of(FLOW_W'(flow)) == 2'(l)) begin
          pool[l][count] = flow;
          count++;
        end
    end

    // Reset, held for a while on running clocks, then the SRAM T clear
    wait (core_lock && sram_lock);
    #1000;
    board_reset = 1'b0;
    wait (!rst_core && !rst_sram && !rst_sram_b);
    while (!clear_done)
      @(negedge clk_core);
    wait_cycles(20);
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < POOL_FLOWS; i++)
        preload(pool[l][i]);
    if (plant == "corrupt") begin
      logic [35:0] word;
      word = sramb.device.peek(21'(16 * pool[0][WINDOW_FLOWS] + 5));
      sramb.device.poke(21'(16 * pool[0][WINDOW_FLOWS] + 5), pin_word(word[31:0] ^ 32'h0000_0100));
    end
    $display("fetch-time: clocks locked, SRAM T cleared and %0d flows loaded at %0.1f us",
             LANES * POOL_FLOWS, $realtime / 1000.0);

    // A sequence that failed ends the run, because its figures are void.
    lone_fetches();
    if (failed != 0) finish_run();
    fetches_behind_writes(SAME_LANE);
    if (failed != 0) finish_run();
    fetches_behind_writes(OTHER_LANE);
    if (failed != 0) finish_run();
    full_rate(windows, windows / 10);
    check(outstanding == 0, "every fetch answered");
    wait_cycles(200);
    final_sweep();
    finish_run();
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    failed++;
    finish_run();
  end

endmodule
