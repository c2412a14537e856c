// Stand-in for the device behind the ingress link: checks cells and returns credits.
module toy_device (
  input  logic        trained,
  input  logic        word_strobe,
  input  logic [3:0]  word_frame,
  input  logic [63:0] word_data,

  output logic        crd_clk,
  output logic        crd_cell,
  output logic        crd_win,
  output logic        rx_ready
);
  import tb_pkg::*;

  localparam real CELL_RETURN = 2000.0;
  localparam real UNIT_RETURN = 3000.0;

  realtime     cell_due [$];
  realtime     unit_due [$];
  int          idle_words = 0;
  int          word_index = 8;
  bit [63:0]   words [8];
  int unsigned expected_seq [64];
  int unsigned window_cells [64];
  int unsigned window_bytes [64];
  int unsigned device_units = 0;
  int unsigned cells_seen = 0;
  int unsigned windows_closed = 0;
  int unsigned withhold = 0;          // the cell whose credit is never returned, 0 for none
  int unsigned extra_credits = 0;     // cell credits granted beyond the receiver's slots
  int          cell_file = 0;
  string       cell_path;

  initial begin
    crd_clk  = 0;
    crd_cell = 0;
    crd_win  = 0;
    rx_ready = 0;
    foreach (expected_seq[c]) begin
      expected_seq[c] = 0;
      window_cells[c] = 0;
      window_bytes[c] = 0;
    end
    void'($value$plusargs("withhold_credit=%d", withhold));
    void'($value$plusargs("extra_cell_credits=%d", extra_credits));
    if ($value$plusargs("cells_out=%s", cell_path))
      cell_file = $fopen(cell_path, "w");
    wait (trained);
    #1000.0;
    rx_ready = 1;
    for (int i = 0; i < HOST_CELL_CREDITS + extra_credits; i++) cell_due.push_back($realtime);
    for (int i = 0; i < E_UNITS; i++) unit_due.push_back($realtime);
  end

  // CREDIT PORT
  always #(500.0 / 45.0) crd_clk = ~crd_clk;

  always @(negedge crd_clk) begin
    crd_cell <= 0;
    crd_win  <= 0;
    if (cell_due.size() != 0 && cell_due[0] <= $realtime) begin
      void'(cell_due.pop_front());
      crd_cell <= 1;
    end
    if (unit_due.size() != 0 && unit_due[0] <= $realtime) begin
      void'(unit_due.pop_front());
      crd_win <= 1;
    end
  end

  // CELLS
  always @(word_strobe) begin
    if (rx_ready) begin
      if (word_index == 8) begin
        if (idle_words < 8) begin
          if (word_frame == 4'b0000 && word_data == 0)
            idle_words++;
          else
            idle_words = 0;
        end else if (word_frame == 4'b0000) begin
          if (word_data != 0) fail("toy device: idle word with data");
        end else if (word_frame == 4'b1111) begin
          words[0] = word_data;
          word_index = 1;
        end else
          fail($sformatf("toy device: frame bits %04b between cells", word_frame));
      end else begin
        if (word_frame != 4'b0000) fail($sformatf("toy device: frame bits %04b inside a cell", word_frame));
        words[word_index] = word_data;
        word_index++;
        if (word_index == 8) take_cell();
      end
    end
  end

  function automatic void take_cell();
    bit [63:0]   header = words[0];
    int unsigned channel = header[46:41];
    int unsigned valid = header[37:32];
    int unsigned seq = header[15:8];
    int unsigned units = header[31:16];
    string       text;

    cells_seen++;
    text = $sformatf("%016x", header);
    for (int k = 1; k < 8; k++) text = {text, $sformatf(" %016x", words[k])};
    if (cell_file != 0) $fdisplay(cell_file, "%s", text);

    if (^header) fail($sformatf("toy device: cell %0d header parity", cells_seen));
    for (int k = 0; k < 7; k++)
      if (^words[k + 1] ^ header[k + 1]) fail($sformatf("toy device: cell %0d payload parity %0d", cells_seen, k));
    if (seq != expected_seq[channel])
      fail($sformatf("toy device: channel %0d SEQ %0d, expected %0d", channel, seq, expected_seq[channel]));
    expected_seq[channel] = (seq + 1) & 8'hFF;

    if (!header[38]) begin
      if (header[40]) begin
        window_cells[channel] = 0;
        window_bytes[channel] = 0;
      end
      window_cells[channel]++;
      window_bytes[channel] += valid;
      if (header[39] || window_cells[channel] == MAX_CELLS) begin
        windows_closed++;
        device_units = (device_units + charge_of(window_bytes[channel])) & 16'hFFFF;
        for (int i = 0; i < charge_of(window_bytes[channel]); i++)
          unit_due.push_back($realtime + UNIT_RETURN);
        window_cells[channel] = 0;
        window_bytes[channel] = 0;
      end
    end
    if (units != device_units)
      fail($sformatf("toy device: cell %0d UNITS %0d, device count %0d", cells_seen, units, device_units));

    if (cells_seen != withhold)
      cell_due.push_back($realtime + CELL_RETURN);
  endfunction

endmodule
