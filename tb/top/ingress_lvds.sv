// Bit-level source of the ingress link with per-pair skew and a drifting forwarded clock.
module ingress_lvds (
  output logic        rx_clk,
  output wire         rx_frame,
  output wire  [15:0] rx_data,

  input  logic [3:0]  next_frame,
  input  logic [63:0] next_data,
  input  logic        clock_hold,
  output logic        word_tick
);

  localparam real UI = 2.0;

  real     skew [17];                 // launch delay after the bit boundary, ns
  real     ppm_offset;
  real     ppm_swing;
  real     drift_period;
  real     drift_phase;
  real     edge_time;
  real     last_bit_delay;            // word latch to the start of its last bit on the latest pair
  realtime word_time;                 // latch time of the word now on the pins
  int unsigned seed;

  function automatic real uniform(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return real'(state) / 4294967296.0;
  endfunction

  function automatic real ppm_at(real time_ns);
    return ppm_offset + ppm_swing * $sin(6.283185307179586 * time_ns / drift_period + drift_phase);
  endfunction

  // RUN SETTINGS
  initial begin
    real most;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 2654435761 + 12345;
    if (seed == 0) seed = 1;
    ppm_offset   = 40.0 * (2.0 * uniform(seed) - 1.0);
    ppm_swing    = 60.0 * uniform(seed);
    drift_period = 40000.0 + 160000.0 * uniform(seed);
    drift_phase  = 6.283185307179586 * uniform(seed);
    void'($value$plusargs("rx_ppm_offset=%f", ppm_offset));
    void'($value$plusargs("rx_ppm_swing=%f", ppm_swing));

    // Skew is drawn within one UI either way of a common launch delay of one UI.
    most = 0.0;
    for (int p = 0; p < 17; p++) begin
      skew[p] = UI + UI * (2.0 * uniform(seed) - 1.0);
      if ($test$plusargs("no_skew")) skew[p] = UI;
      if (skew[p] > most) most = skew[p];
    end
    last_bit_delay = 3.0 * UI + most;
    $display("ingress: rx_clk %0.1f ppm offset, %0.1f ppm swing over %0.0f us, latest pair %0.3f ns",
             ppm_offset, ppm_swing, drift_period / 1000.0, most - UI);
  end

  // SERIALIZER
  // One process runs the clock and every pair. A pair's change is queued at
  // its bit boundary plus its skew and applied in time order, and a bit equal
  // to the one before costs nothing, which keeps the model fast.
  typedef struct {
    real at;
    int  pair;
    bit  value;
  } change_t;

  change_t     changes [$];
  logic [16:0] pins = '0;
  logic [16:0] queued = '0;

  assign rx_data  = pins[15:0];
  assign rx_frame = pins[16];

  function automatic void queue_change(real at, int pair, bit value);
    change_t change;
    int      index = changes.size();
    change.at = at;
    change.pair = pair;
    change.value = value;
    while (index > 0 && changes[index - 1].at > at) index--;
    changes.insert(index, change);
  endfunction

  task automatic apply_until(real limit);
    while (changes.size() != 0 && changes[0].at < limit) begin
      if (changes[0].at > $realtime) #(changes[0].at - $realtime);
      pins[changes[0].pair] = changes[0].value;
      void'(changes.pop_front());
    end
  endtask

  initial begin
    logic [3:0]  frame;
    logic [63:0] data;
    logic [16:0] bits;
    rx_clk    = 1'b0;
    word_tick = 1'b0;
    #1;

    // With +rx_divider_phase one clock period runs before the first word, so
    // the receiver's divider takes the other of its two phases to the words.
    if ($test$plusargs("rx_divider_phase")) begin
      rx_clk = 1'b1;
      #(UI);
      rx_clk = 1'b0;
      #(UI);
    end
    edge_time = $realtime;

    forever begin
      if (clock_hold) begin
        apply_until(1.0e30);
        wait (!clock_hold);
        edge_time = $realtime;
      end

      frame     = next_frame;
      data      = next_data;
      word_time = $realtime;
      word_tick = ~word_tick;

      for (int t = 0; t < 4; t++) begin
        real next_edge;
        for (int p = 0; p < 16; p++)
          bits[p] = data[16 * (3 - t) + p];
        bits[16] = frame[3 - t];
        for (int p = 0; p < 17; p++)
          if (bits[p] != queued[p]) begin
            queue_change(edge_time + skew[p], p, bits[p]);
            queued[p] = bits[p];
          end
        rx_clk = ~rx_clk;
        next_edge = edge_time + UI * (1.0 + 1.0e-6 * ppm_at(edge_time));
        apply_until(next_edge);
        edge_time = next_edge;
        #(edge_time - $realtime);
      end
    end
  end

endmodule
