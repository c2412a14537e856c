// Parallel CRC-32 of a window over 128-bit beats, with leading zero padding.
module lane_crc (
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [3:0]   beat_pad,      // zero bytes ahead of the window in its first beat
  input  logic [127:0] beat_data,     // byte 0 in [127:120]

  output logic         crc_valid,     // one cycle, two cycles after the last beat
  output logic [31:0]  crc            // CRC-32 as sent, least significant byte first
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // REGISTER STEPS
  function automatic logic [31:0] step_bits(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] s;
    s = state;
    for (int k = 0; k < 16; k++) begin
      s[7:0] = s[7:0] ^ data[127 - 8*k -: 8];
      for (int b = 0; b < 8; b++)
        s = s[0] ? (s >> 1) ^ POLY : (s >> 1);
    end
    return s;
  endfunction

  // One zero byte run backwards. A set bit 31 can only come from the
  // polynomial, so it tells which bit was shifted out.
  function automatic logic [31:0] unstep_zero_byte(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    for (int b = 0; b < 8; b++)
      s = s[31] ? {s[30:0] ^ POLY[30:0], 1'b1} : {s[30:0], 1'b0};
    return s;
  endfunction

  // Register value ahead of a first beat that starts with pad zero bytes,
  // chosen so that the pad leaves 0xFFFFFFFF.
  function automatic logic [16*32-1:0] start_table();
    logic [16*32-1:0] t;
    logic [31:0]      s;
    s = 32'hFFFFFFFF;
    for (int p = 0; p < 16; p++) begin
      t[32*p +: 32] = s;
      s = unstep_zero_byte(s);
    end
    return t;
  endfunction

  localparam logic [16*32-1:0] START_STATE = start_table();

  // XOR NETWORK
  // The update is linear, so every new state bit is the parity of a
  // constant choice of terms. Bytes 0 to 3 of a beat are added to the state
  // first, as a table-driven CRC adds a word, which leaves 96 data bits.
  // Terms 0 to 95 are beat bits 0 to 95, terms 96 to 127 the loaded state,
  // and term 128 + k the sum of pair k.
  localparam int INPUTS = 128;
  localparam int PAIRS  = 301;
  localparam int TERMS  = INPUTS + PAIRS;

  // Pairs that several rows add, in the order a greedy search took them:
  // the pair in most rows first, ties to the lowest numbers. The list only
  // sets the XOR count, because the rows are rewritten from it and keep
  // their sums. The list and PAIRS are written by scripts/lane/crc_pairs.py,
  // which prints them, and make lane-crc-check compares them with its output.
  localparam int PAIR_LIST [2*PAIRS] = '{
    31, 89, 51, 88, 52, 84, 53, 59, 0, 87, 1, 72, 14, 24, 26, 85, 40, 62,
    49, 60, 27, 86, 28, 63, 29, 48, 39, 61, 43, 128, 80, 95, 90, 91, 92, 93,
    2, 73, 3, 74, 4, 75, 5, 76, 6, 77, 7, 78, 15, 38, 17, 129, 20, 94,
    23, 131, 65, 130, 8, 64, 10, 66, 11, 67, 19, 54, 30, 42, 33, 83, 50, 141,
    55, 58, 9, 82, 13, 34, 16, 44, 18, 46, 22, 81, 35, 134, 45, 57, 56, 70,
    12, 68, 21, 136, 25, 69, 32, 132, 71, 79, 137, 152, 36, 37, 41, 133, 47, 139,
    72, 167, 135, 138, 140, 151, 142, 159, 144, 153, 148, 157, 150, 156, 41, 147, 48, 188,
    63, 149, 67, 176, 70, 170, 142, 177, 143, 145, 146, 158, 154, 164, 4, 47, 6, 162,
    21, 94, 26, 81, 37, 83, 40, 82, 46, 69, 50, 54, 52, 155, 53, 180, 61, 161,
    66, 178, 68, 133, 87, 179, 135, 171, 145, 185, 147, 160, 163, 165, 169, 195, 172, 183,
    173, 182, 2, 168, 7, 15, 9, 191, 11, 14, 12, 132, 13, 186, 16, 65, 18, 146,
    19, 44, 22, 143, 24, 27, 25, 149, 29, 130, 30, 138, 31, 95, 32, 162, 34, 57,
    35, 216, 36, 39, 36, 60, 38, 196, 43, 71, 45, 151, 49, 161, 55, 174, 56, 181,
    58, 64, 59, 193, 61, 235, 73, 148, 75, 190, 76, 137, 77, 187, 78, 166, 86, 203,
    89, 140, 91, 92, 93, 129, 139, 150, 155, 175, 158, 257, 159, 189, 184, 204, 192, 215,
    197, 214, 198, 201, 0, 163, 1, 85, 3, 85, 5, 8, 10, 34, 15, 64, 16, 210,
    17, 80, 20, 190, 22, 23, 24, 152, 25, 84, 26, 90, 27, 74, 28, 30, 28, 165,
    32, 171, 33, 93, 37, 206, 40, 223, 41, 136, 42, 62, 43, 263, 45, 182, 47, 131,
    50, 194, 51, 156, 51, 174, 52, 134, 53, 137, 54, 74, 55, 136, 57, 87, 58, 230,
    59, 233, 60, 172, 62, 168, 65, 264, 71, 213, 78, 133, 79, 90, 80, 166, 81, 229,
    82, 241, 83, 167, 84, 184, 86, 169, 88, 207, 92, 202, 94, 237, 95, 200, 128, 144,
    128, 205, 132, 139, 141, 278, 143, 179, 146, 297, 153, 199, 154, 155, 154, 262, 157, 279,
    160, 209, 160, 250, 162, 186, 163, 218, 164, 217, 164, 236, 165, 227, 166, 207, 168, 217,
    170, 238, 172, 228, 173, 183, 175, 189, 178, 309, 180, 259, 181, 187, 191, 251, 194, 205,
    196, 273, 197, 247, 200, 211, 202, 258, 208, 243, 219, 242, 220, 269, 221, 304, 225, 254,
    234, 253, 245, 255, 260, 308, 276, 348, 101, 110, 104, 125, 102, 103, 99, 108, 100, 109,
    118, 119, 107, 120, 111, 126, 123, 357, 106, 359, 112, 124, 98, 122, 113, 358, 96, 105,
    121, 360, 97, 116, 114, 115, 117, 361, 362, 366, 104, 364, 127, 369, 363, 368, 102, 365,
    113, 371, 372, 375, 97, 106, 99, 115, 112, 365, 114, 363, 367, 374, 96, 100, 100, 116,
    103, 358, 107, 361, 108, 117, 109, 110, 116, 374, 118, 122, 119, 377, 121, 357, 125, 127,
    126, 370, 126, 373, 359, 370, 376, 385, 96, 366, 98, 101, 98, 380, 99, 399, 103, 378,
    105, 111, 111, 117, 112, 117, 114, 120, 115, 384, 118, 370, 119, 373, 120, 367, 123, 380,
    124, 362, 127, 371, 127, 381, 360, 361, 362, 367, 364, 367, 364, 369, 368, 383, 372, 387,
    376, 379, 382, 398, 392, 401, 393, 425
  };

  typedef logic [TERMS-1:0] row_t;
  typedef row_t             rows_t [64];

  // Rows 0 to 31 give the data share, rows 32 to 63 the state share. Each
  // row holding both terms of a pair takes the pair instead, in list order.
  function automatic rows_t shared_rows();
    rows_t             rows;
    row_t              row;
    logic [32*128-1:0] matrix;           // row j in bits [128 j +: 128]
    logic [31:0]       column;
    int                pairs [2*PAIRS];
    for (int i = 0; i < 128; i++) begin
      column = i < 96 ? step_bits(32'd0, 128'd1 << i) : step_bits(32'd1 << (i - 96), 128'd0);
      for (int j = 0; j < 32; j++)
        matrix[128*j + i] = column[j];
    end
    pairs = PAIR_LIST;
    for (int j = 0; j < 64; j++) begin
      row = '0;
      for (int i = 0; i < 96; i++)
        row[i] = j < 32 ? matrix[128*j + i] : 1'b0;
      for (int i = 96; i < 128; i++)
        row[i] = j < 32 ? 1'b0 : matrix[128*(j - 32) + i];
      for (int k = 0; k < PAIRS; k++) begin
        if (row[pairs[2*k]] && row[pairs[2*k + 1]]) begin
          row[pairs[2*k]]     = 1'b0;
          row[pairs[2*k + 1]] = 1'b0;
          row[INPUTS + k]     = 1'b1;
        end
      end
      rows[j] = row;
    end
    return rows;
  endfunction

  localparam rows_t ROWS = shared_rows();

  logic [TERMS-1:0] term;
  logic [63:0]      sums;
  logic [31:0]      loaded;

  assign term[INPUTS-1:0] = {loaded, beat_data[95:0]};

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    if (PAIR_LIST[2*k] >= INPUTS + k || PAIR_LIST[2*k + 1] >= INPUTS + k) begin : g_order
      $error("lane_crc: pair %0d names a later term", k);
    end
    assign term[INPUTS + k] = term[PAIR_LIST[2*k]] ^ term[PAIR_LIST[2*k + 1]];
  end

  for (genvar j = 0; j < 64; j++) begin : g_row
    assign sums[j] = ^(ROWS[j] & term);
  end

  // DATA SHARE
  // Summed a cycle ahead, so the state loop only adds it.
  logic [31:0] partial, start_value;
  logic [31:0] head;                      // bytes 0 to 3, byte 0 in bits [7:0]
  logic        part_valid, part_first, part_last;

  always_ff @(posedge clk_core) begin
    partial     <= sums[31:0];
    head        <= {beat_data[103:96], beat_data[111:104], beat_data[119:112], beat_data[127:120]};
    start_value <= START_STATE[32*beat_pad +: 32];
    part_first  <= beat_first;
    part_last   <= beat_last;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      part_valid <= 1'b0;
    else
      part_valid <= beat_valid;
  end

  // STATE
  logic [31:0] state, state_next;

  assign loaded     = (part_first ? start_value : state) ^ head;
  assign state_next = sums[63:32] ^ partial;

  always_ff @(posedge clk_core) begin
    if (part_valid)
      state <= state_next;
    if (part_valid && part_last)
      crc <= ~state_next;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      crc_valid <= 1'b0;
    else
      crc_valid <= part_valid && part_last;
  end

endmodule
