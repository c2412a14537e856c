// Ingress receiver alone, driven at its pins by the testbench's host.
module tb_ingress;
  import tb_pkg::*;
  import normalizer_pkg::*;

  logic        rx_clk, rx_frame;
  logic [15:0] rx_data;
  logic        crd_clk = 0, crd_cell = 0, crd_win = 0, rx_ready = 0;
  logic        word_tick;
  logic [3:0]  next_frame;
  logic [63:0] next_data;
  logic        clock_hold = 0;

  logic        clk_core = 0;
  logic        rst_rx = 1, rst_core = 1;
  logic        clk_rx, rx_trained, rx_toggle;
  logic [31:0] stat_rx;
  logic        pool_wr_en;
  logic [13:0] pool_wr_word;
  logic [71:0] pool_wr_data;
  cell_desc_t  desc;
  logic        desc_valid;
  logic [SLOT_W-1:0] hand_slot = '0;
  logic        hand_ready;

  ingress_lvds ingress (
    .rx_clk, .rx_frame, .rx_data, .next_frame, .next_data, .clock_hold, .word_tick
  );

  host_model host (
    .crd_clk, .crd_cell, .crd_win, .rx_ready, .word_tick, .next_frame, .next_data
  );

  ingress_rx dut (
    .rx_clk, .rx_frame, .rx_data, .clk_rx, .rst_rx, .rx_trained, .rx_toggle, .stat_rx,
    .pool_wr_en, .pool_wr_word, .pool_wr_data, .clk_core, .core_fifo_rst(rst_core),
    .desc, .desc_valid, .desc_ready(1'b1), .hand_slot, .hand_valid(1'b1), .hand_ready
  );

  // CLOCKS AND RESETS
  always #(500.0 / 90.0) clk_core = ~clk_core;
  always #(500.0 / 45.0) crd_clk = ~crd_clk;

  initial begin
    #2000.0;
    @(posedge clk_core) rst_core = 0;
  end

  initial begin
    #1500.0;
    wait (clk_rx === 1'b0 || clk_rx === 1'b1);
    @(posedge clk_rx) rst_rx = 0;
  end

  // SLOT HAND-OUT
  always @(posedge clk_core)
    if (hand_ready && !rst_core) hand_slot <= (hand_slot == SLOTS - 1) ? '0 : hand_slot + 1'b1;

  // POOL
  logic [63:0] pool [16384];

  always @(posedge clk_rx)
    if (pool_wr_en) pool[pool_wr_word] <= pool_wr_data[63:0];

  // CREDITS
  int          cells_due = 0;
  int          units_due = 0;
  int unsigned window_cells [64];
  int unsigned window_bytes [64];

  initial begin
    foreach (window_cells[c]) begin
      window_cells[c] = 0;
      window_bytes[c] = 0;
    end
    wait (rx_trained);
    #2000.0;
    rx_ready = 1;
    cells_due = HOST_CELL_CREDITS;
    units_due = E_UNITS;
  end

  always @(negedge crd_clk) begin
    crd_cell <= cells_due > 0;
    crd_win  <= units_due > 0;
    if (cells_due > 0) cells_due--;
    if (units_due > 0) units_due--;
  end

  // DESCRIPTORS
  int desc_file;
  int descriptors = 0;

  always @(posedge clk_core) begin
    if (desc_valid && !rst_core) begin
      string text;
      descriptors++;
      text = $sformatf("D %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", desc.kind, desc.slot, desc.flow,
                       desc.channel, desc.sop, desc.eop, desc.abort_cell, desc.valid, desc.units, desc.seq,
                       desc.ppar_ok);
      for (int k = 0; k < 7; k++)
        text = {text, $sformatf(" %016x", pool[7 * desc.slot + k])};
      $fdisplay(desc_file, "%s", text);
      cells_due++;
      if (!desc.abort_cell) begin
        if (desc.sop) begin
          window_cells[desc.channel] = 0;
          window_bytes[desc.channel] = 0;
        end
        window_cells[desc.channel]++;
        window_bytes[desc.channel] += desc.valid;
        if (desc.eop || window_cells[desc.channel] == MAX_CELLS) begin
          units_due += charge_of(window_bytes[desc.channel]);
          window_cells[desc.channel] = 0;
          window_bytes[desc.channel] = 0;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    string   stimulus_path, path, line;
    int      file;
    realtime deadline;

    host.pin_delay = ingress.last_bit_delay;
    if ($value$plusargs("sent=%s", path)) sent_file = $fopen(path, "w");
    if (!$value$plusargs("raw=%s", path)) $fatal(1, "no +raw file");
    desc_file = $fopen(path, "w");
    if (!$value$plusargs("stim=%s", stimulus_path)) $fatal(1, "no +stim file");
    file = $fopen(stimulus_path, "r");

    fork
      wait (rx_ready);
      #200000.0;
    join_any
    disable fork;
    if (!rx_ready) begin
      fail("ingress receiver not trained after 200 us");
      $fatal(1, "ingress: %0d checks failed", errors);
    end
    $display("%0.0f ps ingress trained", $realtime * 1000.0);

    while ($fgets(line, file) > 0) begin
      automatic string keyword = first_word(line);
      cell_t item;
      if (keyword == "CELL") begin
        if (!parse_cell(line, item)) $fatal(1, "bad line: %s", line);
        host.push_cell(item);
      end
    end
    wait (!host.busy());
    deadline = $realtime + 20000.0;
    while (descriptors < host.cells_sent && $realtime < deadline) #1000.0;
    $display("ingress: %0d cells sent, %0d descriptors, stat_rx %08x", host.cells_sent, descriptors, stat_rx);
    if (descriptors != host.cells_sent) fail("cells sent and descriptors differ");
    $fclose(desc_file);
    if (sent_file != 0) $fclose(sent_file);
    if (errors != 0) $fatal(1, "ingress: %0d checks failed", errors);
    $finish;
  end

endmodule
