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

  // CONSTANT MATRICES
  // The register update is linear in the state and the data, so each output
  // bit is the parity of a constant selection of state bits and data bits.
  function automatic logic [31:0] step_bits(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] s;
    s = state;
    for (int t = 0; t < 16; t++) begin
      s[7:0] = s[7:0] ^ data[127 - 8*t -: 8];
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

  // Register value after the first beat when the beat starts with pad zero
  // bytes: the initial value is chosen so that the pad leaves 0xFFFFFFFF.
  function automatic logic [31:0] first_state(input int pad);
    logic [31:0] s;
    s = 32'hFFFFFFFF;
    for (int i = 0; i < pad; i++)
      s = unstep_zero_byte(s);
    return step_bits(s, 128'd0);
  endfunction

  // Matrices are flat vectors, row j of the state matrix in bits
  // [32 j +: 32] and of the data matrix in bits [128 j +: 128].
  function automatic logic [32*32-1:0] state_matrix();
    logic [32*32-1:0] m;
    logic [31:0]      column;
    m = '0;
    for (int i = 0; i < 32; i++) begin
      column = step_bits(32'd1 << i, 128'd0);
      for (int j = 0; j < 32; j++)
        m[32*j + i] = column[j];
    end
    return m;
  endfunction

  function automatic logic [32*128-1:0] data_matrix();
    logic [32*128-1:0] m;
    logic [31:0]       column;
    m = '0;
    for (int i = 0; i < 128; i++) begin
      column = step_bits(32'd0, 128'd1 << i);
      for (int j = 0; j < 32; j++)
        m[128*j + i] = column[j];
    end
    return m;
  endfunction

  function automatic logic [16*32-1:0] first_table();
    logic [16*32-1:0] t;
    for (int p = 0; p < 16; p++)
      t[32*p +: 32] = first_state(p);
    return t;
  endfunction

  localparam logic [32*32-1:0]  STATE_MATRIX = state_matrix();
  localparam logic [32*128-1:0] DATA_MATRIX  = data_matrix();
  localparam logic [16*32-1:0]  FIRST_STATE  = first_table();

  // DATA PRODUCT
  // The whole beat's share is summed here, so the state loop only adds it.
  logic [31:0] partial;
  logic [31:0] first_value;
  logic        part_valid, part_first, part_last;

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 32; j++)
      partial[j] <= ^(DATA_MATRIX[128*j +: 128] & beat_data);
    first_value <= FIRST_STATE[32*beat_pad +: 32];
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
  logic [31:0] state, state_next, carried;

  always_comb begin
    for (int j = 0; j < 32; j++)
      carried[j] = ^(STATE_MATRIX[32*j +: 32] & state);
    state_next = (part_first ? first_value : carried) ^ partial;
  end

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
