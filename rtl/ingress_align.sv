// Ingress training: per-pair delay search, bit and word alignment to the frame pair, word lock.
module ingress_align #(
  parameter int   PAIRS    = 17,      // data pairs 0 to 15, frame pair last
  parameter logic DELAY_UP = 1'b0,    // DIRECTION value that adds delay
  parameter int   MIN_EYE  = 3        // coarse steps of one clean capture, at least
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       nibble[PAIRS],   // bit 3 arrived first
  output logic [PAIRS-1:0] delay_load_n,
  output logic [PAIRS-1:0] delay_move,
  output logic [PAIRS-1:0] delay_direction,
  output logic [63:0]      word,
  output logic [3:0]       frame,
  output logic             trained
);

  localparam int FRAME_PAIR = PAIRS - 1;
  localparam int STEPS      = 32;     // coarse steps of four taps cover all 128 taps
  localparam int STEP_TAPS  = 4;
  localparam int SAMPLES    = 16;     // words compared per step
  localparam int SETTLE     = 6;
  localparam int INDEX_W    = $clog2(PAIRS);

  typedef enum logic [3:0] {
    T_LOAD,
    T_MOVE,
    T_SETTLE,
    T_SAMPLE,
    T_UPDATE,
    T_TARGET,
    T_SET_LOAD,
    T_SET_MOVE,
    T_SET_SETTLE,
    T_SLIP,
    T_WORD,
    T_VERIFY,
    T_RUN
  } train_state_t;

  train_state_t state;

  logic [4:0]         step;
  logic [7:0]         count;
  logic               pulse;
  logic [INDEX_W-1:0] index;

  // CAPTURE
  logic [3:0] raw[PAIRS], raw_last[PAIRS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      raw[p]      <= nibble[p];
      raw_last[p] <= raw[p];
    end
  end

  // SAMPLES OF ONE DELAY STEP
  // A clean capture of the training pattern is the complement of the word
  // before it, and its first-arrived bit tells which of the four possible
  // rotations it is (code 0 to 3 for 1111, 1110, 1100, 1000). The results
  // then rotate past the tracker with the pair states.
  logic [PAIRS-1:0] stable;
  logic [1:0]       code[PAIRS];

  function automatic logic [2:0] code_of(input logic [3:0] value);
    logic [3:0] rotation;
    rotation = value[3] ? value : ~value;
    case (rotation)
      4'b1111: return 3'b100;
      4'b1110: return 3'b101;
      4'b1100: return 3'b110;
      4'b1000: return 3'b111;
      default: return 3'b000;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (state == T_SETTLE) begin
        stable[p] <= code_of(raw[p])[2];
        code[p]   <= code_of(raw[p])[1:0];
      end else if (state == T_SAMPLE) begin
        if (raw[p] != ~raw_last[p] || code_of(raw[p]) != {1'b1, code[p]})
          stable[p] <= 1'b0;
      end else if (state == T_UPDATE) begin
        stable[p] <= stable[(p + 1) % PAIRS];
        code[p]   <= code[(p + 1) % PAIRS];
      end
    end
  end

  // EYE TRACKER
  // One tracker serves all pairs: after each step their states rotate past
  // it once. Each state keeps the current run of clean steps with the same
  // rotation and the longest run so far. A last rotation turns the longest
  // run into the tap at its middle.
  typedef struct packed {
    logic [4:0] run_start;
    logic [5:0] run_length;
    logic [1:0] run_code;
    logic [4:0] best_start;
    logic [5:0] best_length;
    logic [6:0] target;
    logic       eye_ok;
  } eye_t;

  eye_t chain[PAIRS];
  eye_t tracked;

  always_comb begin
    tracked = chain[0];
    if (state == T_TARGET) begin
      tracked.target = 7'({chain[0].best_start, 2'b00}) + 7'({chain[0].best_length - 6'd1, 1'b0});
      tracked.eye_ok = chain[0].best_length >= 6'(MIN_EYE);
    end else begin
      // The longest run is never shorter than the current one, so a run
      // overtakes it exactly when it grows from equal length, or when the
      // first clean step starts it.
      if (!stable[0]) begin
        tracked.run_length = '0;
      end else if (chain[0].run_length != '0 && code[0] == chain[0].run_code) begin
        tracked.run_length = chain[0].run_length + 6'd1;
        if (chain[0].run_length == chain[0].best_length) begin
          tracked.best_start  = chain[0].run_start;
          tracked.best_length = tracked.run_length;
        end
      end else begin
        tracked.run_start  = step;
        tracked.run_length = 6'd1;
        tracked.run_code   = code[0];
        if (chain[0].best_length == '0) begin
          tracked.best_start  = step;
          tracked.best_length = 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == T_LOAD) begin
      for (int p = 0; p < PAIRS; p++)
        chain[p] <= '0;
    end else if (state == T_UPDATE || state == T_TARGET) begin
      for (int p = 0; p < PAIRS - 1; p++)
        chain[p] <= chain[p + 1];
      chain[PAIRS - 1] <= tracked;
    end
  end

  // DELAY CONTROL
  // MOVE pulses last one cycle with one cycle low between them, DIRECTION
  // never changes, and LOADN returns every delay to tap zero. When the delay
  // is set, pair p takes pulses until its pulse count equals its target.
  logic [PAIRS-1:0] delay_done;
  logic [6:0]       pulse_count;

  assign pulse_count = count[7:1];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      delay_direction[p] <= DELAY_UP;
      delay_load_n[p]    <= !(state == T_LOAD || state == T_SET_LOAD);
      if (state == T_SET_LOAD)
        delay_done[p] <= 1'b0;
      else if (state == T_SET_MOVE && pulse && pulse_count == chain[p].target)
        delay_done[p] <= 1'b1;
      delay_move[p] <= pulse && ((state == T_MOVE && step != '0)
                                 || (state == T_SET_MOVE && !delay_done[p]
                                     && pulse_count != chain[p].target));
    end
  end

  // BIT SLIP AND WORD DELAY
  // Pair p is delayed by slip[p] bits and then word_delay[p] nibbles; the
  // frame pair always by one nibble. A window of eight bits either side of
  // the frame pair's boundary (four earlier, three later) is covered.
  logic [1:0] slip[PAIRS];
  logic [1:0] word_delay[PAIRS];
  logic [3:0] slipped[PAIRS], slipped_1[PAIRS], slipped_2[PAIRS], aligned[PAIRS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      slipped[p]   <= 4'({raw_last[p], raw[p]} >> slip[p]);
      slipped_1[p] <= slipped[p];
      slipped_2[p] <= slipped_1[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      case (word_delay[p])
        2'd0:    aligned[p] = slipped[p];
        2'd1:    aligned[p] = slipped_1[p];
        default: aligned[p] = slipped_2[p];
      endcase
    end
  end

  // SEQUENCER
  logic [PAIRS-1:0] uniform, matched, verified;
  logic [3:0]       frame_last;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      uniform[p] = slipped[p] == 4'b0000 || slipped[p] == 4'b1111;
      matched[p] = aligned[p] == aligned[FRAME_PAIR];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= T_LOAD;
      step     <= '0;
      count    <= '0;
      pulse    <= 1'b0;
      index    <= '0;
      trained  <= 1'b0;
      verified <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        slip[p]       <= '0;
        word_delay[p] <= 2'd1;
      end
    end else begin
      count <= count + 8'd1;
      pulse <= !pulse;
      case (state)
        // Delay scan
        T_LOAD: begin
          trained <= 1'b0;
          step    <= '0;
          count   <= '0;
          pulse   <= 1'b1;
          state   <= T_MOVE;
          for (int p = 0; p < PAIRS; p++) begin
            slip[p]       <= '0;
            word_delay[p] <= 2'd1;
          end
        end

        T_MOVE: begin
          if (count == 8'(2 * STEP_TAPS - 1)) begin
            count <= '0;
            state <= T_SETTLE;
          end
        end

        T_SETTLE: begin
          if (count == 8'(SETTLE - 1)) begin
            count <= '0;
            state <= T_SAMPLE;
          end
        end

        T_SAMPLE: begin
          index <= '0;
          if (count == 8'(SAMPLES - 2)) begin
            count <= '0;
            state <= T_UPDATE;
          end
        end

        T_UPDATE: begin
          index <= index + 1'b1;
          count <= '0;
          pulse <= 1'b1;
          if (index == INDEX_W'(PAIRS - 1)) begin
            index <= '0;
            step  <= step + 5'd1;
            state <= step == 5'(STEPS - 1) ? T_TARGET : T_MOVE;
          end
        end

        T_TARGET: begin
          index <= index + 1'b1;
          if (index == INDEX_W'(PAIRS - 1))
            state <= T_SET_LOAD;
        end

        // Delay set to the middle of the longest clean run
        T_SET_LOAD: begin
          count <= '0;
          pulse <= 1'b1;
          state <= T_SET_MOVE;
          for (int p = 0; p < PAIRS; p++)
            if (!chain[p].eye_ok)
              state <= T_LOAD;
        end

        T_SET_MOVE: begin
          if (count == 8'd255) begin
            count <= '0;
            state <= T_SET_SETTLE;
          end
        end

        T_SET_SETTLE: begin
          if (count == 8'(SETTLE - 1)) begin
            count <= '0;
            state <= T_SLIP;
          end
        end

        // Each pair slips until its window holds one uniform nibble of the
        // pattern; a new slip shows after two cycles
        T_SLIP: begin
          if (count[1:0] == 2'd3) begin
            for (int p = 0; p < PAIRS; p++)
              if (!uniform[p])
                slip[p] <= slip[p] + 2'd1;
          end
          if (count == 8'd15) begin
            count <= '0;
            state <= &uniform ? T_WORD : T_LOAD;
          end
        end

        // Word delay of one nibble if the pair matches the frame pair there,
        // otherwise the neighbour within the window
        T_WORD: begin
          for (int p = 0; p < FRAME_PAIR; p++) begin
            if (slipped_1[p] == slipped_1[FRAME_PAIR])
              word_delay[p] <= 2'd1;
            else if (slip[p] > slip[FRAME_PAIR])
              word_delay[p] <= 2'd0;
            else
              word_delay[p] <= 2'd2;
          end
          verified <= '1;
          count    <= '0;
          state    <= T_VERIFY;
        end

        // Word lock: every pair agrees with the frame pair, which alternates
        T_VERIFY: begin
          if (count != '0) begin
            for (int p = 0; p < PAIRS; p++)
              if (!matched[p])
                verified[p] <= 1'b0;
            if (aligned[FRAME_PAIR] != 4'b0000 && aligned[FRAME_PAIR] != 4'b1111)
              verified[FRAME_PAIR] <= 1'b0;
            if (aligned[FRAME_PAIR] == frame_last)
              verified[FRAME_PAIR] <= 1'b0;
          end
          if (count == 8'(SAMPLES)) begin
            count <= '0;
            state <= &verified ? T_RUN : T_LOAD;
          end
        end

        T_RUN: trained <= 1'b1;

        default: state <= T_LOAD;
      endcase
    end
  end

  always_ff @(posedge clk)
    frame_last <= aligned[FRAME_PAIR];

  // WORD
  // Unit interval t of data pair p carries word bit 16 * (3 - t) + p.
  always_ff @(posedge clk) begin
    for (int p = 0; p < FRAME_PAIR; p++) begin
      for (int t = 0; t < 4; t++)
        word[16 * (3 - t) + p] <= aligned[p][3 - t];
    end
    frame <= aligned[FRAME_PAIR];
  end

endmodule
