// Behavioural ingress deserializer with per-pair phase and bit training.
module ingress_deser (
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [15:0] rx_data,

  output logic        trained,
  output logic        word_strobe,    // toggles once per recovered word
  output logic [3:0]  word_frame,
  output logic [63:0] word_data
);

  localparam int DEPTH = 64;          // samples kept per pair
  localparam int DELAY = 8;           // UIs between sampling and word assembly

  logic [16:0] pins;
  assign pins = {rx_frame, rx_data};

  real         ui = 2.0;
  realtime     last_edge = 0.0;
  bit          clock_seen = 0;
  int unsigned edge_count = 0;
  real         phase [17];
  bit          history [17][DEPTH];
  int          lag [17];              // pair p's bit of frame UI v is sample v + lag[p]
  int          training_uis = 0;
  logic [7:0]  frame_history = '0;
  bit          aligned = 0;
  int          ui_position = 0;
  logic [3:0]  frame_bits;
  logic [63:0] data_bits;

  bit swap_pairs = 0;                // bad input for the cell check

  initial begin
    swap_pairs  = $test$plusargs("swap_pairs");
    trained     = 0;
    word_strobe = 0;
    word_frame  = '0;
    word_data   = '0;
    foreach (phase[p]) begin
      phase[p] = 0.0;
      lag[p]   = 0;
    end
  end

  // SAMPLING
  localparam int RING = 16;
  real sample_time [17][RING];

  for (genvar p = 0; p < 17; p++) begin : pair
    always @(pins[p]) begin
      automatic real offset = $realtime - last_edge;
      if (clock_seen) begin
        while (offset >= ui) offset -= ui;
        phase[p] = offset;
      end
    end

    initial begin
      automatic int unsigned k = 1;
      forever begin
        wait (edge_count >= k);
        if (sample_time[p][k % RING] > $realtime)
          #(sample_time[p][k % RING] - $realtime);
        history[p][k % DEPTH] = pins[p];
        k++;
      end
    end
  end

  always @(rx_clk) begin
    automatic realtime now = $realtime;
    if (clock_seen && now - last_edge > 0.5 * ui && now - last_edge < 1.5 * ui)
      ui = 0.9 * ui + 0.1 * (now - last_edge);
    clock_seen = 1;
    last_edge = now;
    edge_count++;
    for (int p = 0; p < 17; p++) begin
      automatic real offset = phase[p] + 0.5 * ui;
      while (offset >= ui) offset -= ui;
      sample_time[p][edge_count % RING] = now + offset;
    end
    if (edge_count > 2 * DEPTH)
      assemble(edge_count - DELAY);
  end

  function automatic bit sample(int p, int unsigned index);
    return history[p][index % DEPTH];
  endfunction

  // TRAINING AND WORDS
  // On the training pattern every pair repeats 11110000, so a pair's lag
  // against the frame pair is the shift, within three UIs, that matches it.
  function automatic void assemble(int unsigned v);
    bit f = sample(16, v);

    if (!trained) begin
      bit all_match = 1;
      training_uis++;
      if (training_uis >= 32) begin
        for (int p = 0; p < 16; p++) begin
          bit found = 0;
          for (int d = -3; d <= 3 && !found; d++) begin
            bit good = 1;
            for (int i = 0; i < 24; i++)
              if (sample(p, v - i + d) != sample(16, v - i)) good = 0;
            if (good) begin
              lag[p] = d;
              found = 1;
            end
          end
          if (!found) all_match = 0;
        end
        for (int i = 0; i < 12; i++)
          if (sample(16, v - i) == sample(16, v - i - 4)) all_match = 0;
        if (all_match) trained = 1;
      end
    end

    frame_history = {frame_history[6:0], f};
    frame_bits = {frame_bits[2:0], f};
    for (int p = 0; p < 16; p++)
      data_bits[16 * (3 - ui_position) + p] = sample(p, v + lag[p]);
    if (swap_pairs)
      {data_bits[16 * (3 - ui_position) + 12], data_bits[16 * (3 - ui_position) + 13]} =
        {data_bits[16 * (3 - ui_position) + 13], data_bits[16 * (3 - ui_position) + 12]};

    if (!aligned) begin
      if (frame_history == 8'b0000_1111) begin
        aligned = 1;
        ui_position = 0;
      end
    end else if (ui_position == 3) begin
      ui_position = 0;
      word_frame  = frame_bits;
      word_data   = data_bits;
      word_strobe = ~word_strobe;
    end else
      ui_position++;
  endfunction

endmodule
