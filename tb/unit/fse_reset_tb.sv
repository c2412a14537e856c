// Unit testbench of the flow-state engine across a clk_core reset that lands while a write-back is at its banks.
`timescale 1ns/1ps
module fse_reset_tb;
  import normalizer_pkg::*;

  localparam int LANE = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5.555 clk = !clk;

  always @(posedge clk)
    cycle++;

  int passed = 0;
  int failed = 0;
  int fault_mode = 0;       // 1: SRAM T takes no command after the first reset, so no fetch can be answered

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
  logic [15:0]        stamp_now;
  logic               event_valid;
  logic [31:0]        event_word;

  sram_cmd_t   t_cmd, b_cmd;
  logic        t_cmd_valid, t_cmd_ready, b_cmd_valid, b_cmd_ready;
  logic [71:0] t_wdata, b_wdata, t_rdata, b_rdata;
  logic        t_wdata_valid, t_wdata_ready, b_wdata_valid, b_wdata_ready;
  logic        t_rdata_valid, b_rdata_valid;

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
    .event_valid(event_valid), .event_word(event_word),
    .t_cmd(t_cmd), .t_cmd_valid(t_cmd_valid), .t_cmd_ready(t_cmd_ready),
    .t_wdata(t_wdata), .t_wdata_valid(t_wdata_valid), .t_wdata_ready(t_wdata_ready),
    .t_rdata(t_rdata), .t_rdata_valid(t_rdata_valid),
    .b_cmd(b_cmd), .b_cmd_valid(b_cmd_valid), .b_cmd_ready(b_cmd_ready),
    .b_wdata(b_wdata), .b_wdata_valid(b_wdata_valid), .b_wdata_ready(b_wdata_ready),
    .b_rdata(b_rdata), .b_rdata_valid(b_rdata_valid)
  );

  // The SRAM controllers share the reset, as clk_core and clk_sram reset
  // each other in the device.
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
  // A request that the engine does not take within 2,000 cycles fails and
  // is withdrawn.
  task automatic wait_take(output bit taken);
    int guard;
    guard = 0;
    do begin
      #1;
      taken = request_ready[LANE];
      @(negedge clk);
      guard++;
    end while (!taken && guard < 2000);
  endtask

  task automatic fetch(input int flow, input bit state_only, input int tag, input string what);
    bit taken;
    answered[tag]    = 1'b0;
    drive_valid      = 1'b1;
    drive_write      = 1'b0;
    drive_state_only = state_only;
    drive_flow       = FLOW_W'(flow);
    drive_tag        = 2'(tag);
    wait_take(taken);
    drive_valid = 1'b0;
    check(taken, $sformatf("%s: fetch of flow %0d taken", what, flow));
  endtask

  task automatic write_back(input int flow, input bit state_only, input logic [STATE_W-1:0] state,
                            input logic [511:0] tail, input string what);
    bit taken;
    drive_valid      = 1'b1;
    drive_write      = 1'b1;
    drive_state_only = state_only;
    drive_flow       = FLOW_W'(flow);
    drive_state      = state;
    wait_take(taken);
    drive_valid = 1'b0;
    check(taken, $sformatf("%s: write-back of flow %0d taken", what, flow));
    if (taken && !state_only) begin
      for (int b = 0; b < 4; b++) begin
        drive_beat_valid = 1'b1;
        drive_beat       = tail[511 - 128*b -: 128];
        @(negedge clk);
      end
      drive_beat_valid = 1'b0;
    end
  endtask

  task automatic wait_answer(input int tag, input string what);
    int guard;
    guard = 0;
    while (!answered[tag] && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    check(answered[tag], $sformatf("%s: fetch of tag %0d answered", what, tag));
  endtask

  function automatic logic [STATE_W-1:0] make_state(input int wseq, input int tail_len, input longint bytes);
    state_word1_t w1;
    w1            = '0;
    w1.tail_len   = 7'(tail_len);
    w1.tail_valid = tail_len != 0;
    w1.mode       = MODE_NORMAL;
    return {32'(wseq), 32'(w1), 32'(wseq), bytes[31:0], bytes[63:32]};
  endfunction

  function automatic logic [511:0] random_tail();
    logic [511:0] tail;
    for (int i = 0; i < 16; i++)
      tail[511 - 32*i -: 32] = $urandom;
    return tail;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // RESET AT A BANK WRITE
  // The reset is asserted in the cycle after the bank takes the write's
  // command, while its pairs are still on their way, and held for four
  // cycles as a CONTROL reset holds clk_core for at least that.
  bit      reset_landed;
  int      write_pairs_left;

  task automatic reset_at_write(input bit bank_b, input int cycles_after);
    int guard;
    reset_landed = 1'b0;
    guard = 0;
    while (guard < 2000) begin
      @(posedge clk);
      guard++;
      if (!bank_b && t_cmd_valid && t_cmd_ready && t_cmd.write) break;
      if (bank_b && b_cmd_valid && b_cmd_ready && b_cmd.write) break;
    end
    if (guard >= 2000) return;
    repeat (cycles_after) @(negedge clk);
    @(negedge clk);
    rst = 1'b1;
    reset_landed = 1'b1;
    idle(4);
    if (fault_mode == 1)
      model_t.hold = 1'b1;
    rst = 1'b0;
  endtask

  // One write-back cut by a reset, then fetches and a new write-back that
  // must each be served as after any reset.
  task automatic scenario(input string what, input bit state_only, input bit bank_b, input int cycles_after,
                          input int flow);
    logic [STATE_W-1:0] state;
    logic [511:0]       tail;
    state = make_state(3, state_only ? 0 : 64, 64'h2000 + flow);
    tail  = state_only ? '0 : random_tail();
    fork
      reset_at_write(bank_b, cycles_after);
      write_back(flow, state_only, state, tail, what);
    join
    check(reset_landed, $sformatf("%s: reset landed after the %s write command", what, bank_b ? "SRAM B" : "SRAM T"));
    idle(10);

    // Fetches of another flow, both banks and SRAM T alone
    fetch(flow + 1, 1'b0, 0, what);
    wait_answer(0, $sformatf("%s, full fetch after the reset", what));
    fetch(flow + 1, 1'b1, 1, what);
    wait_answer(1, $sformatf("%s, state fetch after the reset", what));

    // A new write-back and its fetch round trip
    state = make_state(9, 64, 64'h9000 + flow);
    tail  = random_tail();
    write_back(flow + 2, 1'b0, state, tail, $sformatf("%s, write-back after the reset", what));
    idle(200);
    fetch(flow + 2, 1'b0, 2, what);
    wait_answer(2, $sformatf("%s, fetch of the new write-back", what));
    check(answered[2] && answer_state[2] == state && answer_tail[2] == tail,
          $sformatf("%s: the new write-back reads back", what));
  endtask

  initial begin
    if ($value$plusargs("fault=%d", fault_mode))
      $display("fault mode %0d", fault_mode);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Resets one to three cycles after each bank's write command
    for (int after = 0; after < 3; after++) begin
      scenario($sformatf("state-only write, reset %0d cycles after SRAM T", after), 1'b1, 1'b0, after,
               100 + 10 * after);
      scenario($sformatf("full write, reset %0d cycles after SRAM T", after), 1'b0, 1'b0, after, 200 + 10 * after);
      scenario($sformatf("full write, reset %0d cycles after SRAM B", after), 1'b0, 1'b1, after, 300 + 10 * after);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "flow-state engine reset test failed");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "time-out");
  end

endmodule
