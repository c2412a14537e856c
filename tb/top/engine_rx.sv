// Pattern engine receiver model for one egress link.
module engine_rx #(
  parameter int LINK = 0
) (
  input  logic       tx_clk,
  input  logic       tx_frame,
  input  logic [7:0] tx_data,
  output logic       status
);
  import tb_pkg::*;

  localparam int LOCK_WORDS = 64;      // training words before the engine counts as locked

  // SAMPLING PHASE
  real         ui = 1.6667;
  real         transition_phase = 0.0;
  realtime     last_edge = 0.0;
  int unsigned edge_count = 0;
  int unsigned sample_index = 0;
  bit          clock_seen = 0;

  // DEFRAMER
  logic [7:0]  frame_history = '0;
  bit          aligned = 0;
  int          ui_position = 0;
  logic [3:0]  word_frame;
  logic [31:0] word_data;
  realtime     word_start;
  bit [31:0]   run_words [$];
  realtime     run_start;
  int          training_words = 0;
  int unsigned expected_lseq = 0;
  bit          lseq_known = 0;

  // ENGINE STATE
  bit          engine_locked = 0;
  bit          restarting = 0;
  int          tolerate = 0;           // bad words allowed while the testbench disturbs the link

  // COUNTS
  int unsigned windows = 0;
  int unsigned training_seen = 0;
  longint unsigned payload_bytes = 0;
  realtime     last_window_end = 0.0;
  realtime     last_window_start = 0.0;
  realtime     window_starts [$];
  realtime     last_training = 0.0;      // end of the latest training word
  realtime     training_began = -1.0;    // start of the first training word after a window
  realtime     unlock_time = 0.0;

  // WINDOW UNDER WAY
  // Start and length of the latest window once its first four words are in,
  // so that the testbench can time a loss or a reset against its end.
  realtime     begun_at = -1.0;
  int unsigned begun_words = 0;
  int unsigned begun_payload = 0;
  int unsigned begun_flow = 0;
  int unsigned begun_count = 0;
  realtime     last_status_edge = 0.0;

  // CLOCK EDGES
  localparam int RING = 16;
  real         sample_time [RING];

  always @(tx_clk) begin
    automatic realtime now = $realtime;
    real     offset;
    if (clock_seen) begin
      automatic real period = now - last_edge;
      if (period > 0.8 * ui && period < 1.25 * ui)
        ui = 0.875 * ui + 0.125 * period;
    end
    clock_seen = 1;
    last_edge = now;
    offset = transition_phase + 0.5 * ui;
    while (offset >= ui) offset -= ui;
    sample_time[edge_count % RING] = now + offset;
    edge_count++;
  end

  // DATA TRANSITIONS
  // The eye centre is placed half a UI after the latest data transition, so
  // the model works whether the link launches data on or between clock edges.
  always @(tx_data or tx_frame) begin
    automatic real phase = $realtime - last_edge;
    if (clock_seen) begin
      while (phase >= ui) phase -= ui;
      if (phase > ui - 0.01) phase = 0.0;
      transition_phase = phase;
    end
  end

  initial forever begin
    wait (edge_count > sample_index);
    if (sample_time[sample_index % RING] > $realtime)
      #(sample_time[sample_index % RING] - $realtime);
    sample_index++;
    take_sample();
  end

  // SAMPLES
  function automatic void take_sample();
    bit f = tx_frame;
    logic [7:0] d = tx_data;
    frame_history = {frame_history[6:0], f};

    if (ui_position == 0) word_start = $realtime - 0.5 * ui;
    word_frame = {word_frame[2:0], f};
    word_data  = {word_data[23:0], d};

    if (!aligned) begin
      if (frame_history == 8'b0000_1111) begin
        aligned = 1;
        ui_position = 0;
      end
    end else if (ui_position == 3) begin
      ui_position = 0;
      take_word(word_frame, word_data, word_start);
    end else
      ui_position++;
  endfunction

  // While a loss or reset is under way a link may cut a window short, so its
  // format errors are only reported then.
  function automatic void complain(string message);
    if (disturbed || tolerate != 0)
      $display("%0.0f ps note %s (loss or reset under way)", $realtime * 1000.0, message);
    else
      fail(message);
  endfunction

  // WORDS
  function automatic void take_word(logic [3:0] frame, logic [31:0] data, realtime start);
    if ($isunknown({frame, data})) begin
      if (engine_locked)
        complain($sformatf("link %0d: unknown value on the pins", LINK));
      lose_alignment();
      return;
    end
    if (frame == 4'b1111) begin
      if (run_words.size() == 0) run_start = start;
      run_words.push_back(data);
      if (run_words.size() == 4) window_begun();
      if (run_words.size() > 600) begin
        complain($sformatf("link %0d: window longer than 2,100 bytes", LINK));
        run_words.delete();
        lose_alignment();
      end
    end else if (frame == 4'b0000) begin
      if (data != 0 && engine_locked)
        complain($sformatf("link %0d: idle word with data %08x", LINK, data));
      if (run_words.size() != 0) end_run();
    end else begin
      if (engine_locked)
        complain($sformatf("link %0d: frame bits %04b", LINK, frame));
      lose_alignment();
    end
  endfunction

  function automatic void window_begun();
    begun_payload = run_words[0][15:0];
    begun_flow = run_words[1];
    begun_words = (HEADER_BYTES + run_words[3][31:24] + begun_payload + 4 + 3) / 4;
    begun_at = run_start;
    begun_count++;
  endfunction

  function automatic void lose_alignment();
    aligned = 0;
    training_words = 0;
    run_words.delete();
  endfunction

  function automatic void end_run();
    if (run_words.size() == 1 && run_words[0] == 32'hFFFF_FFFF) begin
      if (training_words == 0) training_began = run_start;
      training_words++;
      training_seen++;
      last_training = $realtime;
      lseq_known = 1;
      expected_lseq = 0;
      if (!engine_locked && !restarting && training_words >= LOCK_WORDS) begin
        engine_locked = 1;
        $display("%0.0f ps link %0d: engine locked", $realtime * 1000.0, LINK);
      end
    end else begin
      training_words = 0;
      if (run_words[0] == 32'hFFFF_FFFF && training_seen != 0 && !fits_header()) begin
        complain($sformatf("link %0d: window at %0.0f ps follows a training word with no idle word",
                       LINK, run_start * 1000.0));
        void'(run_words.pop_front());
        run_start += 4.0 * ui;
      end
      take_window();
    end
    run_words.delete();
  endfunction

  function automatic bit fits_header();
    int unsigned payload = run_words[0][15:0];
    int unsigned tail = run_words.size() > 3 ? run_words[3][31:24] : 0;
    return (HEADER_BYTES + tail + payload + 4 + 3) / 4 == run_words.size();
  endfunction

  // WINDOW CHECKS
  function automatic void take_window();
    bit [7:0]    bytes [$];
    int unsigned payload;
    int unsigned tail;
    int unsigned length;
    int unsigned lseq;
    bit [31:0]   crc = 32'hFFFF_FFFF;
    bit [31:0]   sent_crc;
    string       hex = "";
    string       where;
    seen_t       record;

    foreach (run_words[i])
      for (int b = 0; b < 4; b++)
        bytes.push_back(run_words[i][31 - 8 * b -: 8]);
    where = $sformatf("link %0d window at %0.0f ps", LINK, run_start * 1000.0);

    if (bytes.size() < 24) begin
      complain($sformatf("%s: %0d bytes, shorter than any window", where, bytes.size()));
      record_cut(bytes);
      return;
    end
    payload = {bytes[2], bytes[3]};
    tail    = bytes[12];
    length  = HEADER_BYTES + tail + payload + 4;
    if (payload < 1 || payload > 2016 || tail > TAIL_BYTES) begin
      complain($sformatf("%s: payload length %0d, tail length %0d", where, payload, tail));
      return;
    end
    // A loss lets the training pattern follow a window's last word with no
    // idle word between, and its first word has frame bits 1111 too, so the
    // window then ends where its header says.
    if ((length + 3) / 4 < run_words.size() && (disturbed || tolerate != 0)) begin
      complain($sformatf("%s: header gives %0d bytes, link sent %0d words, the rest taken as training",
                         where, length, run_words.size()));
      bytes = bytes[0 : 4 * ((length + 3) / 4) - 1];
    end else if ((length + 3) / 4 != run_words.size()) begin
      complain($sformatf("%s: header gives %0d bytes, link sent %0d words", where, length, run_words.size()));
      record_cut(bytes);
      return;
    end
    for (int i = length; i < bytes.size(); i++)
      if (bytes[i] != 0)
        complain($sformatf("%s: padding byte %0d is %02x", where, i - length, bytes[i]));
    if (bytes[0][7:4] != 0 || bytes[13] != 0)
      complain($sformatf("%s: flags %02x, reserved byte %02x", where, bytes[0], bytes[13]));
    if (bytes[0][1] && bytes[12] != 0)
      complain($sformatf("%s: BYPASS window with a tail of %0d bytes", where, bytes[12]));

    for (int i = 0; i < length - 4; i++)
      crc = crc32_step(crc, bytes[i]);
    crc = ~crc;
    sent_crc = {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]};
    // During a loss or a reset a training word can take the place of the
    // CRC word, so such a window is cut, not received.
    if (crc != sent_crc) begin
      complain($sformatf("%s: CRC %08x, computed %08x", where, sent_crc, crc));
      if (disturbed || tolerate != 0) begin
        record_cut(bytes);
        return;
      end
    end

    lseq = {bytes[14], bytes[15]};
    if (lseq_known && lseq != expected_lseq)
      complain($sformatf("%s: LSEQ %0d, expected %0d", where, lseq, expected_lseq));
    expected_lseq = (lseq + 1) & 16'hFFFF;
    lseq_known = 1;

    for (int i = 0; i < length; i++)
      hex = {hex, $sformatf("%02x", bytes[i])};
    record.link    = LINK;
    record.start   = run_start;
    record.finish  = $realtime;
    record.flags   = bytes[0];
    record.channel = bytes[1];
    record.payload = payload;
    record.flow    = {bytes[4], bytes[5], bytes[6], bytes[7]};
    record.wseq    = {bytes[8], bytes[9], bytes[10], bytes[11]};
    record.tail    = tail;
    record.lseq    = lseq;
    record.hex     = hex;
    window_seen(record);

    windows++;
    payload_bytes += payload;
    last_window_start = run_start;
    window_starts.push_back(run_start);
    last_window_end = $realtime;
  endfunction

  // A window cut short by a loss or a reset started on the link, so its
  // flow and WSEQ go into the raw file for the link log checks.
  function automatic void record_cut(bit [7:0] bytes [$]);
    if (bytes.size() < 12 || raw_file == 0) return;
    $fdisplay(raw_file, "CUT %0d %0.0f %0d %0d %0d", LINK, run_start * 1000.0,
              {bytes[4], bytes[5], bytes[6], bytes[7]}, {bytes[8], bytes[9], bytes[10], bytes[11]}, bytes.size());
  endfunction

  function automatic realtime first_start_after(realtime moment);
    foreach (window_starts[i])
      if (window_starts[i] > moment) return window_starts[i];
    return -1.0;
  endfunction

  // STATUS PAIR
  initial begin
    status = 1'b0;
    forever begin
      #500.0;
      if (engine_locked) begin
        status = ~status;
        last_status_edge = $realtime;
      end
    end
  end

  // ENGINE RESTART
  // The engine drops lock and holds its status still until released, then
  // locks again only on fresh training.
  function automatic void hold();
    engine_locked = 0;
    restarting = 1;
    unlock_time = $realtime;
  endfunction

  // One edge at a moment that the testbench picks, then silence, so that
  // the loss is found at a known time. No edge is added within 30 ns of one
  // of the square wave, because the receiver could not tell the two apart.
  function automatic void edge_and_hold();
    if ($realtime - last_status_edge > 30.0) begin
      status = ~status;
      last_status_edge = $realtime;
    end
    hold();
  endfunction

  function automatic void release_hold();
    training_words = 0;
    restarting = 0;
  endfunction

endmodule
