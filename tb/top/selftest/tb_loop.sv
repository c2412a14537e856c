// Loopback of the testbench's own link models, run without the design.
module tb_loop;
  import tb_pkg::*;
  import loop_pkg::*;

  logic        rx_clk, rx_frame;
  logic [15:0] rx_data;
  logic        crd_clk, crd_cell, crd_win, rx_ready;
  logic        word_tick;
  logic [3:0]  next_frame;
  logic [63:0] next_data;
  logic        clock_hold = 0;

  logic        trained, word_strobe;
  logic [3:0]  word_frame;
  logic [63:0] word_data;

  logic        tx0_clk, tx0_frame, tx1_clk, tx1_frame;
  logic [7:0]  tx0_data, tx1_data;
  logic [1:0]  eng_status;

  // INGRESS SIDE
  ingress_lvds ingress (
    .rx_clk, .rx_frame, .rx_data, .next_frame, .next_data, .clock_hold, .word_tick
  );

  host_model host (
    .crd_clk, .crd_cell, .crd_win, .rx_ready, .word_tick, .next_frame, .next_data
  );

  ingress_deser deser (
    .rx_clk, .rx_frame, .rx_data, .trained, .word_strobe, .word_frame, .word_data
  );

  toy_device device (
    .trained, .word_strobe, .word_frame, .word_data, .crd_clk, .crd_cell, .crd_win, .rx_ready
  );

  // EGRESS SIDE
  egress_ser #(.LINK(0)) serializer0 (.tx_clk(tx0_clk), .tx_frame(tx0_frame), .tx_data(tx0_data), .status(eng_status[0]));
  egress_ser #(.LINK(1)) serializer1 (.tx_clk(tx1_clk), .tx_frame(tx1_frame), .tx_data(tx1_data), .status(eng_status[1]));
  engine_rx  #(.LINK(0)) engine0 (.tx_clk(tx0_clk), .tx_frame(tx0_frame), .tx_data(tx0_data), .status(eng_status[0]));
  engine_rx  #(.LINK(1)) engine1 (.tx_clk(tx1_clk), .tx_frame(tx1_frame), .tx_data(tx1_data), .status(eng_status[1]));

  // SEQUENCE
  initial begin
    string stimulus_path, windows_path, path;
    int    file;
    string line;
    automatic int    expected_windows = 0;
    automatic int    balance_points = 0;
    automatic int    end_cells = -1;
    automatic int    end_units = -1;
    realtime deadline;

    host.pin_delay = ingress.last_bit_delay;
    void'($value$plusargs("wrong_byte=%d", wrong_byte_window));
    void'($value$plusargs("end_cells=%d", end_cells));
    void'($value$plusargs("end_units=%d", end_units));
    void'($value$plusargs("bad_crc=%d", bad_crc_window));
    if ($value$plusargs("sent=%s", path)) sent_file = $fopen(path, "w");
    if ($value$plusargs("raw=%s", path)) raw_file = $fopen(path, "w");

    if ($value$plusargs("windows=%s", windows_path)) begin
      file = $fopen(windows_path, "r");
      if (file == 0) $fatal(1, "cannot open %s", windows_path);
      while ($fgets(line, file) > 0) begin
        automatic string keyword = first_word(line);
        if (keyword == "WINDOW") begin
          int    flow, wseq, flags, tail, payload;
          string hex;
          void'($sscanf(line, "WINDOW %d %d %d %d %d %s", flow, wseq, flags, tail, payload, hex));
          window_queue.push_back(hex);
          expected_windows++;
        end
      end
      $fclose(file);
    end

    if (!$value$plusargs("stim=%s", stimulus_path)) $fatal(1, "no +stim file");
    file = $fopen(stimulus_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", stimulus_path);
    wait (rx_ready);
    while ($fgets(line, file) > 0) begin
      automatic string keyword = first_word(line);
      cell_t item;
      if (keyword == "" || keyword.substr(0, 0) == "#") continue;
      if (keyword == "CELL") begin
        if (!parse_cell(line, item)) $fatal(1, "bad line: %s", line);
        host.push_cell(item);
        wait (host.planned < READ_AHEAD);
      end else if (keyword == "IDLE") begin
        int words;
        void'($sscanf(line, "IDLE %d", words));
        wait (!host.busy());
        sent_line($sformatf("IDLE %0d", words));
        host.send_idle(words);
      end else if (keyword == "DRAIN") begin
        wait (!host.busy());
        sent_line("DRAIN");
        settle();
        balance_points++;
        $fdisplay(raw_file, "BALANCE drain%0d %0d %0d", balance_points, host.cell_credits(), host.unit_credits());
      end else
        fail($sformatf("the loopback cannot run '%s'", keyword));
    end
    $fclose(file);

    wait (!host.busy());
    deadline = $realtime + 200000.0;
    while (window_count < expected_windows && $realtime < deadline) #1000.0;
    if (window_count != expected_windows)
      fail($sformatf("%0d windows sent, %0d received", expected_windows, window_count));
    settle();
    $fdisplay(raw_file, "BALANCE end %0d %0d", host.cell_credits(), host.unit_credits());
    if (end_cells < 0 || end_units < 0)
      fail("idle credit balance not checked, the model gave none (+end_cells, +end_units)");
    else if (host.cell_credits() != end_cells || host.unit_credits() != end_units)
      fail($sformatf("idle credit balance %0d cells, %0d units, the model gives %0d and %0d",
                     host.cell_credits(), host.unit_credits(), end_cells, end_units));

    $display("loopback: %0d cells sent, %0d received; %0d windows received, %0d training words seen",
             host.cells_sent, device.cells_seen, window_count, engine0.training_seen + engine1.training_seen);
    if (device.cells_seen != host.cells_sent)
      fail("cells sent and received differ");
    if (sent_file != 0) $fclose(sent_file);
    if (raw_file != 0) $fclose(raw_file);
    if (errors != 0) $fatal(1, "loopback: %0d checks failed", errors);
    $display("loopback: all checks passed");
    $finish;
  end

  // Credit returns stop changing for 10 us.
  task automatic settle();
    int last_cells, last_units;
    do begin
      last_cells = host.cell_credits();
      last_units = host.unit_credits();
      #10000.0;
    end while (last_cells != host.cell_credits() || last_units != host.unit_credits());
  endtask

endmodule
