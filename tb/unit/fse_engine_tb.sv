// Unit testbench of the flow-state engine's state fetches, state-only writes, their pending-table answers and a reset in a write.
`timescale 1ns/1ps
module fse_engine_tb;
  import normalizer_pkg::*;

  localparam int LANE = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5.555 clk = !clk;

  always @(posedge clk)
    cycle++;

  int passed = 0;
  int failed = 0;
  int fault_mode = 0;       // 1: expect the tail valid bit of a state-only write kept, 2: expect its SRAM B write

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // ENGINE
  logic               request_valid [LANES];
  logic               request_ready [LANES];
  logic               request_write [LANES];
  logic               request_state_only [LANES];
  logic [FLOW_W-1:0]  request_flow [LANES];
  logic [15:0]        request_stamp [LANES];
  logic [1:0]         request_tag [LANES];
  logic [STATE_W-1:0] request_state [LANES];
  logic               wb_data_valid [LANES];
  logic [127:0]       wb_data [LANES];
  logic               response_valid [LANES];
  logic [1:0]         response_tag [LANES];
  logic [1:0]         response_beat [LANES];
  logic [127:0]       response_data [LANES];
  logic [STATE_W-1:0] response_state [LANES];
  logic               response_drops_tail [LANES] = '{default: 1'b0};
  logic [15:0]        stamp_now;
  logic               event_valid;
  logic [31:0]        event_word;

  sram_cmd_t   t_cmd, b_cmd;
  logic        t_cmd_valid, t_cmd_ready, b_cmd_valid, b_cmd_ready;
  logic [71:0] t_wdata, b_wdata, t_rdata, b_rdata;
  logic        t_wdata_valid, t_wdata_ready, b_wdata_valid, b_wdata_ready;
  logic        t_rdata_valid, b_rdata_valid;

  // One lane drives the engine, the others stay idle.
  logic               drive_valid = 1'b0, drive_write = 1'b0, drive_state_only = 1'b0;
  logic [FLOW_W-1:0]  drive_flow = '0;
  logic [1:0]         drive_tag = '0;
  logic [STATE_W-1:0] drive_state = '0;
  logic               drive_beat_valid = 1'b0;
  logic [127:0]       drive_beat = '0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request_valid[l]      = l == LANE && drive_valid;
      request_write[l]      = l == LANE && drive_write;
      request_state_only[l] = l == LANE && drive_state_only;
      request_flow[l]       = l == LANE ? drive_flow : '0;
      request_stamp[l]      = l == LANE ? stamp_now : '0;
      request_tag[l]        = l == LANE ? drive_tag : '0;
      request_state[l]      = l == LANE ? drive_state : '0;
      wb_data_valid[l]      = l == LANE && drive_beat_valid;
      wb_data[l]            = l == LANE ? drive_beat : '0;
    end
  end

  flow_state_engine engine (
    .clk_core(clk), .rst_core(rst), .stamp_now(stamp_now),
    .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
    .request_state_only(request_state_only),
    .request_flow(request_flow), .request_stamp(request_stamp), .request_tag(request_tag),
    .request_state(request_state), .wb_data_valid(wb_data_valid), .wb_data(wb_data),
    .response_valid(response_valid), .response_tag(response_tag), .response_beat(response_beat),
    .response_data(response_data), .response_state(response_state),
    .response_drops_tail(response_drops_tail),
    .event_valid(event_valid), .event_word(event_word),
    .t_cmd(t_cmd), .t_cmd_valid(t_cmd_valid), .t_cmd_ready(t_cmd_ready),
    .t_wdata(t_wdata), .t_wdata_valid(t_wdata_valid), .t_wdata_ready(t_wdata_ready),
    .t_rdata(t_rdata), .t_rdata_valid(t_rdata_valid),
    .b_cmd(b_cmd), .b_cmd_valid(b_cmd_valid), .b_cmd_ready(b_cmd_ready),
    .b_wdata(b_wdata), .b_wdata_valid(b_wdata_valid), .b_wdata_ready(b_wdata_ready),
    .b_rdata(b_rdata), .b_rdata_valid(b_rdata_valid)
  );

  sram_model model_t (
    .clk(clk), .rst(rst), .cmd(t_cmd), .cmd_valid(t_cmd_valid), .cmd_ready(t_cmd_ready),
    .wdata(t_wdata), .wdata_valid(t_wdata_valid), .wdata_ready(t_wdata_ready),
    .rdata(t_rdata), .rdata_valid(t_rdata_valid)
  );

  sram_model model_b (
    .clk(clk), .rst(rst), .cmd(b_cmd), .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready),
    .wdata(b_wdata), .wdata_valid(b_wdata_valid), .wdata_ready(b_wdata_ready),
    .rdata(b_rdata), .rdata_valid(b_rdata_valid)
  );

  // BANK COMMANDS
  int t_reads = 0, t_writes = 0, b_reads = 0, b_writes = 0;

  always @(posedge clk) begin
    if (!rst && t_cmd_valid && t_cmd_ready) begin
      if (t_cmd.write)
        t_writes++;
      else
        t_reads++;
    end
    if (!rst && b_cmd_valid && b_cmd_ready) begin
      if (b_cmd.write)
        b_writes++;
      else
        b_reads++;
    end
  end

  // ANSWERS
  logic [STATE_W-1:0] answer_state [4];
  logic [511:0]       answer_tail [4];
  bit                 answered [4];

  always @(posedge clk) begin
    if (!rst && response_valid[LANE]) begin
      answer_tail[response_tag[LANE]][511 - 128*int'(response_beat[LANE]) -: 128] = response_data[LANE];
      if (response_beat[LANE] == 2'd3) begin
        answer_state[response_tag[LANE]] = response_state[LANE];
        answered[response_tag[LANE]]     = 1'b1;
      end
    end
  end

  // REQUESTS
  task automatic wait_take();
    bit taken;
    do begin
      #1;
      taken = request_ready[LANE];
      @(negedge clk);
    end while (!taken);
  endtask

  task automatic fetch(input int flow, input bit state_only, input int tag);
    answered[tag]    = 1'b0;
    drive_valid      = 1'b1;
    drive_write      = 1'b0;
    drive_state_only = state_only;
    drive_flow       = FLOW_W'(flow);
    drive_tag        = 2'(tag);
    wait_take();
    drive_valid = 1'b0;
  endtask

  task automatic write_back(input int flow, input bit state_only, input logic [STATE_W-1:0] state,
                            input logic [511:0] tail);
    drive_valid      = 1'b1;
    drive_write      = 1'b1;
    drive_state_only = state_only;
    drive_flow       = FLOW_W'(flow);
    drive_state      = state;
    wait_take();
    drive_valid = 1'b0;
    if (!state_only) begin
      for (int b = 0; b < 4; b++) begin
        drive_beat_valid = 1'b1;
        drive_beat       = tail[511 - 128*b -: 128];
        @(negedge clk);
      end
      drive_beat_valid = 1'b0;
    end
  endtask

  task automatic wait_answer(input int tag);
    int guard;
    guard = 0;
    while (!answered[tag] && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    check(answered[tag], $sformatf("fetch of tag %0d answered", tag));
  endtask

  function automatic logic [STATE_W-1:0] make_state(input int wseq, input bit tail_valid, input int tail_len,
                                                    input bit [1:0] mode, input longint bytes);
    state_word1_t w1;
    w1            = '0;
    w1.tail_len   = 7'(tail_len);
    w1.tail_valid = tail_valid;
    w1.mode       = mode;
    return {32'(wseq), 32'(w1), 32'(wseq), bytes[31:0], bytes[63:32]};
  endfunction

  function automatic logic [STATE_W-1:0] without_tail(input logic [STATE_W-1:0] state);
    state_word1_t w1;
    w1 = state[127:96];
    w1.tail_valid = 1'b0;
    return {state[159:128], 32'(w1), state[95:0]};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit table_empty();
    for (int h = 0; h < 4; h++)
      if (engine.pend_listed[h])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    logic [STATE_W-1:0] full_state, only_state;
    logic [511:0]       tail;
    int                 b_reads_before, b_writes_before, t_writes_before, guard;
    if ($value$plusargs("fault=%d", fault_mode))
      $display("fault mode %0d", fault_mode);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // FULL WRITE, FULL FETCH AND STATE FETCH
    for (int i = 0; i < 16; i++)
      tail[511 - 32*i -: 32] = $urandom;
    full_state = make_state(7, 1'b1, 60, MODE_NORMAL, 64'h1_0000_0123);
    write_back(1000, 1'b0, full_state, tail);
    idle(100);
    check(table_empty(), "the full write left the table");
    fetch(1000, 1'b0, 0);
    wait_answer(0);
    check(answer_state[0] == full_state && answer_tail[0] == tail, "full fetch returns state and tail");
    b_reads_before = b_reads;
    fetch(1000, 1'b1, 1);
    wait_answer(1);
    check(answer_state[1] == full_state && answer_tail[1] == '0, "state fetch returns the state and tail beats of zero");
    check(b_reads == b_reads_before, "state fetch does not read SRAM B");

    // STATE-ONLY WRITE
    // Its tail valid bit is set on purpose, which a lane never does, to see
    // the table answer clear it. SRAM B is held, so the entry can only
    // leave on its SRAM T write.
    only_state = make_state(8, 1'b1, 60, MODE_BYPASS, 64'h1_0000_0200);
    model_t.hold = 1'b1;
    model_b.hold = 1'b1;
    b_writes_before = b_writes;
    t_writes_before = t_writes;
    write_back(1000, 1'b1, only_state, '0);
    idle(4);
    fetch(1000, 1'b0, 2);
    wait_answer(2);
    check(answer_state[2] == (fault_mode == 1 ? only_state : without_tail(only_state)),
          "fetch that meets a state-only write gets its state with tail valid 0");
    check(answer_tail[2] == '0, "and tail beats of zero");
    model_t.hold = 1'b0;
    guard = 0;
    while (!table_empty() && guard < 500) begin
      @(negedge clk);
      guard++;
    end
    check(table_empty(), "the state-only write left the table on its SRAM T write, SRAM B held");
    check(t_writes == t_writes_before + 1, "the state-only write wrote SRAM T");
    check(b_writes == b_writes_before + (fault_mode == 2 ? 1 : 0), "the state-only write did not write SRAM B");
    b_reads_before = b_reads;
    fetch(1000, 1'b1, 3);
    wait_answer(3);
    check(answer_state[3] == without_tail(only_state) && b_reads == b_reads_before,
          "state fetch from SRAM T while SRAM B is held");
    model_b.hold = 1'b0;

    // A full fetch now reads the new state and the old tail words
    fetch(1000, 1'b0, 0);
    wait_answer(0);
    check(answer_state[0] == without_tail(only_state), "full fetch after the state-only write");

    // A state fetch that meets a full write in the table
    model_t.hold = 1'b1;
    write_back(2000, 1'b0, full_state, tail);
    idle(10);
    fetch(2000, 1'b1, 1);
    wait_answer(1);
    check(answer_state[1] == full_state && answer_tail[1] == '0, "state fetch that meets a full write");
    model_t.hold = 1'b0;
    idle(200);
    check(table_empty(), "the table is empty at the end");

    // RESET IN THE WRITE ISSUE
    // A reset lands after a bank has taken the write and before it has
    // handed over every pair. A full fetch then needs both banks again.
    for (int bank = 0; bank < 2; bank++) begin
      bit seen;
      write_back(3000 + bank, 1'b0, full_state, tail);
      guard = 0;
      seen  = 1'b0;
      while (!seen && guard < 200) begin
        seen = bank == 0 ? engine.t_write_sent && !engine.t_write_end
                         : engine.b_write_sent && !engine.b_write_end;
        if (!seen)
          @(negedge clk);
        guard++;
      end
      check(seen, $sformatf("reset placed in the hand-over of bank %s", bank == 0 ? "T" : "B"));
      rst = 1'b1;
      idle(3);
      rst = 1'b0;
      idle(5);
      fetch(3000 + bank, 1'b0, bank);
      wait_answer(bank);
      check(answered[bank], $sformatf("full fetch after a reset in the write of bank %s", bank == 0 ? "T" : "B"));
      fetch(1000, 1'b0, 2);
      wait_answer(2);
      idle(50);
      check(table_empty(), "the table is empty after the reset");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "flow-state engine test failed");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "time-out");
  end

endmodule
