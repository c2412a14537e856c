// Testbench of the asynchronous FIFO under random clock ratios, stalls and resets.
module top_cdc_fifo_tb #(
  parameter int DEPTH_LOG2 = 3
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 44;   // the top byte is left constant

  // DATA WORD
  // Every word carries its sequence number and a check field, and the writer
  // notes the reset epoch in which each word was accepted, so loss of order,
  // repeats and stale or garbled words are all visible at the reader.
  function automatic logic [WIDTH-1:0] pack_word(input int unsigned number);
    logic [23:0] seq = number[23:0];
    return {8'h00, seq ^ 24'hA5C3E1, seq[11:0]};
  endfunction

  int unsigned accept_epoch [int unsigned];

  logic             wr_clk = 0, rd_clk = 0;
  logic             wr_rst = 1, rd_rst = 1;
  logic [WIDTH-1:0] wr_data, rd_data;
  logic             wr_valid = 0, wr_ready, rd_valid, rd_ready = 0;
  logic             fault_mode;
  logic             rd_stamp_now = 1'b0, rd_stamp;
  logic [DEPTH_LOG2+1:0] rd_visible, rd_index;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // CLOCKS
  realtime wr_half = 5.0, rd_half = 5.0;
  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  // RESULTS
  int passed = 0, failed = 0, errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // WRITER
  int unsigned write_count = 0, epoch = 0, write_load = 100;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready && !wr_rst) begin
      write_count <= write_count + 1;
      accept_epoch[write_count] = epoch;
    end
    if (!wr_valid || wr_ready || wr_rst) begin
      wr_valid <= ($urandom_range(99) < write_load);
      wr_data  <= pack_word(write_count + ((wr_valid && wr_ready && !wr_rst) ? 1 : 0));
    end
  end

  // READER
  // Each entry read carries its place among the entries seen since the
  // read side's last reset: one more than the entry before, or zero after
  // a reset, and never more than the depth and the output stage behind
  // the count of entries seen.
  int unsigned read_count = 0, last_sequence = 0, read_load = 100;
  int unsigned epoch_seen = 0;
  bit          first_read = 1, closed_since_read = 0;
  logic [DEPTH_LOG2+1:0] last_index;

  always @(posedge rd_clk)
    if (dut.rd_closed)
      closed_since_read = 1;

  always @(posedge rd_clk) begin
    rd_ready <= ($urandom_range(99) < read_load);
    if (rd_valid && rd_ready) begin
      logic [23:0] number;
      number = rd_data[35:12] ^ 24'hA5C3E1;
      read_count <= read_count + 1;
      if (rd_rst) begin
        errors++;
        $display("ERROR read accepted in reset at %t", $realtime);
      end
      if (rd_data[11:0] != number[11:0]) begin
        errors++;
        $display("ERROR garbled word %h at %t", rd_data, $realtime);
      end
      if (!first_read && number <= last_sequence[23:0]) begin
        errors++;
        $display("ERROR number %0d after %0d at %t", number, last_sequence, $realtime);
      end
      if (!accept_epoch.exists(32'(number)) || accept_epoch[32'(number)] < epoch_seen) begin
        errors++;
        $display("ERROR word %0d read after reset of epoch %0d", number, epoch_seen);
      end
      if (!first_read && rd_index != last_index + 1'b1 && !(closed_since_read && rd_index == '0)) begin
        errors++;
        $display("ERROR place %0d read after place %0d at %t", rd_index, last_index, $realtime);
      end
      if ((DEPTH_LOG2+2)'(rd_visible - rd_index) == '0
          || (DEPTH_LOG2+2)'(rd_visible - rd_index) > (DEPTH_LOG2+2)'(2**DEPTH_LOG2 + 2)) begin
        errors++;
        $display("ERROR place %0d with %0d entries seen at %t", rd_index, rd_visible, $realtime);
      end
      last_sequence <= 32'(number);
      last_index        <= rd_index;
      closed_since_read  = 0;
      first_read        <= 0;
    end
  end

  always @(posedge wr_clk)
    if (wr_valid && wr_ready && wr_rst) begin
      errors++;
      $display("ERROR write accepted in reset at %t", $realtime);
    end

  // FAULT INJECTION
  // Flips one bit of a word at the read port to show that the checks fire.
  initial begin
    fault_mode = $test$plusargs("fault");
    if (fault_mode) begin
      #20us;
      @(negedge rd_clk iff (rd_valid && rd_ready));
      force rd_data[5] = !dut.rd_data[5];
      @(negedge rd_clk);
      release rd_data[5];
    end
  end

  // RESET EITHER SIDE
  // A reset raises the epoch at once, and the reader starts to reject older
  // words a few read cycles later, after the side that was not reset has
  // learned of it through its synchronizer.
  task automatic pulse_reset(input bit write_side, input int cycles);
    if (write_side) begin
      @(negedge wr_clk) wr_rst = 1;
      epoch++;
      repeat (cycles) @(negedge wr_clk);
      wr_rst = 0;
    end else begin
      @(negedge rd_clk) rd_rst = 1;
      epoch++;
      repeat (cycles) @(negedge rd_clk);
      rd_rst = 0;
    end
  endtask

  always @(epoch) begin
    automatic int unsigned target = epoch;
    repeat (4) @(posedge rd_clk);
    if (target > epoch_seen)
      epoch_seen = target;
  end

  task automatic drain_and_compare(input string name);
    write_load = 0;
    repeat (200) @(posedge wr_clk);
    repeat (200) @(posedge rd_clk);
    check(read_count == write_count && errors == 0, name);
  endtask

  initial begin
    int trials;
    trials = 100;
    repeat (4) @(negedge wr_clk);
    wr_rst = 0;
    repeat (4) @(negedge rd_clk);
    rd_rst = 0;

    // RANDOM RATIOS WITHOUT RESETS
    for (int trial = 0; trial < trials; trial++) begin
      wr_half    = real'($urandom_range(1500, 10000)) / 1000.0;
      rd_half    = real'($urandom_range(1500, 10000)) / 1000.0;
      write_load = $urandom_range(30, 100);
      read_load  = $urandom_range(30, 100);
      errors     = 0;
      #(2us);
      drain_and_compare($sformatf("ratio %0.3f stalls %0d/%0d", wr_half / rd_half, write_load, read_load));
      check(!rd_valid, "empty after drain");
    end

    // RESETS OF EITHER SIDE IN MID-TRAFFIC
    for (int trial = 0; trial < trials; trial++) begin
      wr_half    = real'($urandom_range(1500, 10000)) / 1000.0;
      rd_half    = real'($urandom_range(1500, 10000)) / 1000.0;
      write_load = 100;
      read_load  = $urandom_range(20, 100);
      errors     = 0;
      #(1us);
      pulse_reset(trial % 2 == 0, $urandom_range(1, 6));
      #(1us);
      write_load = 0;
      repeat (200) @(posedge wr_clk);
      repeat (200) @(posedge rd_clk);
      check(errors == 0 && !rd_valid, $sformatf("reset of %s side, ratio %0.3f",
                                                trial % 2 == 0 ? "write" : "read", wr_half / rd_half));
    end

    // FIRST CYCLE AFTER RESET
    errors = 0;
    write_load = 100;
    read_load  = 100;
    wr_half = 3.3;
    rd_half = 7.1;
    pulse_reset(1, 1);
    #(1us);
    check(errors == 0 && rd_valid, "traffic resumes after a one-cycle write reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_cdc_fifo_tb failed");
    $finish;
  end

endmodule
