// Unit testbench of page_pool: clk_rx writes, four lanes reading in rotation.
`timescale 1ns / 1ps

module page_pool_tb;
  import normalizer_pkg::*;

  localparam int LATENCY = 4;

  // RUN OPTIONS
  // +fault=1 checks each read one cycle early, so the checker can be seen
  // to fail.
  int fault = 0;
  int seed  = 1;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // CLOCKS
  logic clk_rx = 1'b0, clk_core = 1'b0, rst_core = 1'b1;

  always #4.0 clk_rx = !clk_rx;
  always #5.555 clk_core = !clk_core;

  // DUT
  logic                   wr_en = 1'b0;
  logic [13:0]            wr_word = '0;
  logic [71:0]            wr_data = '0;
  logic [1:0]             phase;
  logic [7:0]             rd_en[LANES];
  logic [POOL_ADDR_W-1:0] rd_addr[LANES][PAIRS_PER_GROUP];
  logic [71:0]            rd_data[LANES][PAIRS_PER_GROUP];
  logic [7:0]             rd_valid[LANES];

  page_pool #(.POOL_READ_LATENCY(LATENCY)) dut (.*);

  // MODEL
  logic [71:0] model[16384];
  bit          written[16384];

  function automatic logic [71:0] word_with_parity(logic [63:0] data);
    logic [71:0] value;
    value[63:0] = data;
    for (int i = 0; i < 8; i++)
      value[64 + i] = ^data[8 * i +: 8];
    return value;
  endfunction

  // Seven words of one slot, back to back as the parser writes them
  // Words become readable a few cycles after the last write, as the slot's
  // descriptor does in the design.
  task automatic write_slot(input int s);
    for (int k = 0; k < WORDS_PER_SLOT; k++) begin
      int w = 7 * s + k;
      logic [63:0] data = {$urandom, $urandom};
      @(posedge clk_rx);
      wr_en   <= 1'b1;
      wr_word <= 14'(w);
      wr_data <= word_with_parity(data);
      model[w] = word_with_parity(data);
    end
    @(posedge clk_rx);
    wr_en <= 1'b0;
    repeat (4) @(posedge clk_rx);
    for (int k = 0; k < WORDS_PER_SLOT; k++) begin
      int w = 7 * s + k;
      written[w] = 1'b1;
      by_pair[w % POOL_PAIRS].push_back(w);
    end
  endtask

  function automatic int fresh_slot();
    int s;
    do s = $urandom_range(0, SLOTS - 1); while (written[7 * s]);
    return s;
  endfunction

  // READERS
  // Each lane reads random written words of the group it owns in every
  // cycle. The expectation is queued with the cycle and checked exactly
  // LATENCY cycles later.
  typedef struct {
    bit          valid;
    logic [71:0] data;
    int          word;
  } expect_t;

  // An expectation is stored at the edge that drives its address and moves
  // one place per edge after its check, so the check at place LATENCY falls
  // on the edge that samples the data of cycle LATENCY.
  localparam int AGE = LATENCY;

  expect_t    pending[AGE + 1][LANES][PAIRS_PER_GROUP];
  logic [7:0] pending_en[AGE + 1][LANES];
  bit         reading = 1'b0;
  int         reads = 0;
  int         by_pair[POOL_PAIRS][$];

  always @(posedge clk_core) begin
    if (!rst_core) begin
      // Check the reads issued LATENCY cycles ago
      for (int l = 0; l < LANES; l++) begin
        int age;
        age = fault == 1 ? AGE - 1 : AGE;
        check(rd_valid[l] == pending_en[age][l],
              $sformatf("lane %0d valid %b, expected %b", l, rd_valid[l], pending_en[age][l]));
        for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
          if (pending[age][l][j].valid) begin
            check(rd_data[l][j] === pending[age][l][j].data,
                  $sformatf("lane %0d index %0d data %018h, expected %018h", l, j, rd_data[l][j],
                            pending[age][l][j].data));
            reads++;
          end
        end
      end

      for (int a = AGE; a > 0; a--) begin
        pending[a]    = pending[a - 1];
        pending_en[a] = pending_en[a - 1];
      end

      // New reads for the group each lane owns in the coming cycle, whose
      // phase is one on from the value sampled at this edge
      for (int l = 0; l < LANES; l++) begin
        int group;
        group = (l + int'(phase) + 1) % POOL_GROUPS;
        for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
          int pair, address, w;
          pair = PAIRS_PER_GROUP * group + j;
          address = $urandom_range(0, 511);
          w = address * POOL_PAIRS + pair;
          if (by_pair[pair].size() != 0 && $urandom_range(0, 7) != 0) begin
            w = by_pair[pair][$urandom_range(0, by_pair[pair].size() - 1)];
            address = w / POOL_PAIRS;
          end
          rd_addr[l][j] <= POOL_ADDR_W'(address);
          rd_en[l][j]   <= reading && written[w];
          pending[0][l][j].valid = reading && written[w];
          pending[0][l][j].data  = model[w];
          pending[0][l][j].word  = w;
          pending_en[0][l][j]    = reading && written[w];
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int a = 0; a <= AGE; a++)
      for (int l = 0; l < LANES; l++) begin
        pending_en[a][l] = '0;
        for (int j = 0; j < PAIRS_PER_GROUP; j++)
          pending[a][l][j].valid = 1'b0;
      end
    for (int l = 0; l < LANES; l++) begin
      rd_en[l] = '0;
      for (int j = 0; j < PAIRS_PER_GROUP; j++)
        rd_addr[l][j] = '0;
    end

    repeat (5) @(posedge clk_core);
    rst_core <= 1'b0;

    // Slots across the whole pool, including the last one
    write_slot(SLOTS - 1);
    write_slot(0);
    for (int i = 0; i < 300; i++)
      write_slot(fresh_slot());
    repeat (10) @(posedge clk_core);

    // Reads while writes continue into other slots
    reading = 1'b1;
    fork
      repeat (3000) @(posedge clk_core);
      for (int i = 0; i < 100; i++)
        write_slot(fresh_slot());
    join
    reading = 1'b0;
    repeat (10) @(posedge clk_core);

    check(reads > 20000, $sformatf("%0d words read", reads));
    $display("%0d words read", reads);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "page_pool_tb failed");
    $finish;
  end

endmodule
