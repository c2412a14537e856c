// Unit testbench of the engine's SRAM bank port: block commands, write pairs and parity against a controller model.
`timescale 1ns/1ps
module fse_bank_tb;
  import normalizer_pkg::*;

  localparam int WORDS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = !clk;

  int passed = 0;
  int failed = 0;
  int fault_mode = 0;       // 1: the stored flip also fixes the parity, so only the data check can see it

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // DEVICE UNDER TEST
  logic                request_valid = 1'b0, request_ready, request_write;
  logic [FLOW_W-1:0]   request_flow;
  logic [32*WORDS-1:0] request_data;
  logic                idle;
  sram_cmd_t           cmd;
  logic                cmd_valid, cmd_ready;
  logic [71:0]         wdata, rdata;
  logic                wdata_valid, wdata_ready, rdata_valid;

  fse_bank #(.WORDS(WORDS)) dut (
    .clk_core(clk), .rst_core(rst),
    .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
    .request_flow(request_flow), .request_data(request_data), .load_valid(1'b0), .load_data('0),
    .idle(idle),
    .cmd(cmd), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .wdata(wdata), .wdata_valid(wdata_valid), .wdata_ready(wdata_ready)
  );

  // CONTROLLER MODEL
  // Commands run in order. A write takes its pairs from the data stream;
  // a read returns its pairs after a random delay, in command order.
  logic [35:0] memory [logic [SRAM_ADDR_W-1:0]];
  logic [71:0] read_queue[$];
  int          read_due[$];
  int          now = 0;
  sram_cmd_t   active;
  int          active_left = 0;
  logic [SRAM_ADDR_W-1:0] active_addr;

  // The model changes its outputs just after the rising edge, so they are
  // settled when the requester looks at the falling edge.
  always @(posedge clk) begin
    #1;
    now++;
    cmd_ready   = active_left == 0 && $urandom_range(0, 3) != 0;
    wdata_ready = active_left != 0 && active.write && $urandom_range(0, 2) != 0;
  end

  function automatic logic [35:0] read_word(input logic [SRAM_ADDR_W-1:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return 36'd0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      active_left = 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        active      = cmd;
        active_addr = cmd.addr;
        active_left = int'(cmd.pairs);
      end else if (active_left != 0 && active.write && wdata_valid && wdata_ready) begin
        memory[active_addr]     = wdata[71:36];
        memory[active_addr + 1] = wdata[35:0];
        active_addr += 2;
        active_left--;
      end else if (active_left != 0 && !active.write) begin
        logic [35:0] high, low;
        high = read_word(active_addr);
        low  = read_word(active_addr + 1);
        // Word 2 of flow 5 reads back with data bit 31 flipped
        if (active_addr == SRAM_ADDR_W'(5 * WORDS + 2)) begin
          high[35] = !high[35];
          if (fault_mode == 1)
            high[3] = !high[3];
        end
        read_queue.push_back({high, low});
        read_due.push_back(now + $urandom_range(3, 12));
        active_addr += 2;
        active_left--;
      end
    end
  end

  always @(posedge clk) begin
    #1;
    rdata_valid = 1'b0;
    if (read_queue.size() != 0 && read_due[0] <= now) begin
      rdata       = read_queue.pop_front();
      void'(read_due.pop_front());
      rdata_valid = 1'b1;
    end
  end

  // REFERENCE
  logic [32*WORDS-1:0] written [int];
  int                  expected_flows[$];
  logic [32*WORDS-1:0] expected_data[$];

  task automatic wait_ready();
    bit now_ready;
    do begin
      now_ready = request_ready;
      @(negedge clk);
    end while (!now_ready);
  endtask

  task automatic request(input bit write, input int flow, input logic [32*WORDS-1:0] data);
    request_valid = 1'b1;
    request_write = write;
    request_flow  = FLOW_W'(flow);
    request_data  = data;
    wait_ready();
    request_valid = 1'b0;
  endtask

  // Read pairs are assembled here, as the engine does, and checked with
  // the parity rule of the engine.
  logic [32*WORDS-1:0] result_data;
  logic [4*WORDS-1:0]  result_byte_ok;
  int                  result_pair = 0;

  always @(posedge clk) begin
    if (!rst && rdata_valid) begin
      for (int h = 0; h < 2; h++) begin
        logic [35:0] word;
        word = rdata[71 - 36*h -: 36];
        result_data[32*WORDS - 64*result_pair - 32*h - 1 -: 32] = word[35:4];
        for (int b = 0; b < 4; b++)
          result_byte_ok[4*WORDS - 8*result_pair - 4*h - 4 + b] = ^{word[4 + 8*b +: 8], word[b]} == 1'b0;
      end
      result_pair++;
      if (result_pair == WORDS / 2) begin
        result_pair = 0;
        check_result();
      end
    end
  end

  task automatic check_result();
    begin
      int flow;
      logic [32*WORDS-1:0] want;
      flow = expected_flows.pop_front();
      want = expected_data.pop_front();
      if (flow == 5) begin
        want[32*WORDS - 64 - 1] = !want[32*WORDS - 64 - 1];
        check(result_data == want, "read of flow 5 with a flipped bit");
        check(result_byte_ok == ~(64'd1 << (4*WORDS - 8 - 1)), "parity error of that byte alone");
      end else begin
        check(result_data == want && result_byte_ok == '1, $sformatf("read of flow %0d", flow));
      end
    end
  endtask

  initial begin
    int flows[$];
    if ($value$plusargs("fault=%d", fault_mode))
      $display("fault mode %0d", fault_mode);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    flows = {0, 1, 5, 1000, FLOWS - 1, 77, 131000};
    for (int i = 0; i < 400; i++) begin
      int flow;
      flow = flows[$urandom_range(0, flows.size() - 1)];
      if ($urandom_range(0, 1) == 0) begin
        logic [32*WORDS-1:0] data;
        for (int w = 0; w < WORDS; w++)
          data[32*w +: 32] = $urandom;
        written[flow] = data;
        request(1'b1, flow, data);
      end else begin
        expected_flows.push_back(flow);
        expected_data.push_back(written.exists(flow) ? written[flow] : '0);
        request(1'b0, flow, '0);
      end
    end
    repeat (200) @(negedge clk);
    check(expected_flows.size() == 0, "every read answered");
    check(idle, "port idle at the end");
    // Every stored word carries even byte parity
    foreach (memory[a])
      check(memory[a][3:0] == byte_parity(memory[a][35:4]), $sformatf("parity of word %0d", a));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fse_bank test failed");
    $finish;
  end

endmodule
