// One egress link transmitter alone, read at its pins by the testbench's engine.
module tb_egress;
  import tb_pkg::*;

  logic         clk_core = 0, rst_core = 1, rst_tx = 1;
  logic         eclk_tx = 0, clk_tx;
  logic [127:0] fifo_data = '0;
  logic         fifo_last = 0, fifo_write = 0, fifo_ready;
  logic [3:0]   fifo_bytes_m1 = '0;
  logic [9:0]   fifo_wr_ptr, fifo_done_ptr;
  logic         in_service = 0, tx_ready, tx_restart;
  logic [31:0]  tx_word;
  logic         tx_frame, stat_window, stat_unit, stat_underrun;
  logic         tx0_clk, tx0_frame;
  logic [7:0]   tx0_data;
  logic         status;

  link_tx dut (
    .clk_core, .rst_core, .fifo_data, .fifo_last, .fifo_bytes_m1, .fifo_write, .fifo_ready,
    .fifo_wr_ptr, .fifo_done_ptr, .in_service, .tx_ready, .tx_restart, .clk_tx, .rst_tx,
    .tx_word, .tx_frame, .stat_window, .stat_unit, .stat_underrun
  );

  link_phy phy (
    .clk_tx, .eclk_tx, .rst_phy(rst_tx), .tx_word, .tx_frame,
    .pad_clk(tx0_clk), .pad_frame(tx0_frame), .pad_data(tx0_data)
  );

  engine_rx #(.LINK(0)) engine (.tx_clk(tx0_clk), .tx_frame(tx0_frame), .tx_data(tx0_data), .status);

  // CLOCKS AND RESETS
  always #(500.0 / 90.0) clk_core = ~clk_core;
  always #(10.0 / 6.0) eclk_tx = ~eclk_tx;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk_tx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_tx));

  initial begin
    #200.0;
    @(posedge clk_core) rst_core = 0;
    @(posedge clk_tx) rst_tx = 0;
  end

  // SERVICE
  // The link goes into service after 20 status edges without a gap of 2 us.
  int      status_edges = 0;
  realtime last_edge = 0.0;

  always @(status) begin
    status_edges = ($realtime - last_edge > 2000.0) ? 1 : status_edges + 1;
    last_edge = $realtime;
  end

  always @(posedge clk_core)
    in_service <= status_edges >= 20 && $realtime - last_edge < 2000.0;

  // WINDOWS INTO THE FIFO
  bit [7:0] window [$];
  string    queue [$];
  int       expected = 0;

  // One entry per clk_core cycle, the rate at which a lane fills the FIFO.
  // The inputs change on the falling edge, away from the edge that takes them.
  int entries_written = 0;
  int flip_entry = -1;                 // bad input: one data bit of this entry is inverted

  task automatic write_window(string hex);
    int length = hex.len() / 2;
    for (int start = 0; start < length; start += 16) begin
      @(negedge clk_core);
      fifo_write <= 0;
      while (!fifo_ready) @(negedge clk_core);
      for (int b = 0; b < 16; b++)
        fifo_data[127 - 8 * b -: 8] <= (start + b < length) ? 8'(hex.substr(2 * (start + b), 2 * (start + b) + 1).atohex()) : 8'h00;
      if (entries_written++ == flip_entry) fifo_data[64] <= ~fifo_data[64];
      fifo_last     <= start + 16 >= length;
      fifo_bytes_m1 <= 4'(length - start - 1);
      fifo_write    <= 1;
    end
    @(negedge clk_core);
    fifo_write <= 0;
  endtask

  initial begin
    string path, line;
    int    file;
    void'($value$plusargs("flip_entry=%d", flip_entry));
    if (!$value$plusargs("windows=%s", path)) $fatal(1, "no +windows file");
    file = $fopen(path, "r");
    while ($fgets(line, file) > 0)
      if (first_word(line) == "WINDOW") begin
        int    flow, wseq, flags, tail, payload;
        string hex;
        void'($sscanf(line, "WINDOW %d %d %d %d %d %s", flow, wseq, flags, tail, payload, hex));
        queue.push_back(hex);
      end
    $fclose(file);
    if ($value$plusargs("raw=%s", path)) raw_file = $fopen(path, "w");
    expected = queue.size();

    wait (in_service);
    $display("%0.0f ps link in service", $realtime * 1000.0);
    foreach (queue[i]) write_window(queue[i]);
    fork
      wait (window_count == expected);
      #200000.0;
    join_any
    disable fork;
    #2000.0;
    $display("egress: %0d windows written, %0d received, %0d training words", expected, window_count,
             engine.training_seen);
    if (window_count != expected) fail("windows written and received differ");
    $fclose(raw_file);
    if (errors != 0) $fatal(1, "egress: %0d checks failed", errors);
    $finish;
  end

endmodule
