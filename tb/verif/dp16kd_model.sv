// Behavioural model of the ECP5 DP16KD block RAM in the modes the image's netlist uses.
module DP16KD #(
  parameter int DATA_WIDTH_A        = 18,
  parameter int DATA_WIDTH_B        = 18,
  // The modes are untyped, because Icarus 13 aborts on a compare of string
  // parameters of two lengths.
  parameter     REGMODE_A           = "NOREG",
  parameter     REGMODE_B           = "NOREG",
  parameter     RESETMODE           = "SYNC",
  parameter     ASYNC_RESET_RELEASE = "SYNC",
  parameter     CSDECODE_A          = "0b000",
  parameter     CSDECODE_B          = "0b000",
  parameter     WRITEMODE_A         = "NORMAL",
  parameter     WRITEMODE_B         = "NORMAL",
  parameter     CLKAMUX             = "CLKA",
  parameter     CLKBMUX             = "CLKB",
  parameter     GSR                 = "ENABLED",
  parameter        INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter        INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter        INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter        INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter        INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter        INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter        INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter        INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter        INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter        INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter        INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter        INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter        INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter        INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter        INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter        INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  wire CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  wire CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // Both ports have one width. Width 36 is the pseudo dual-port mode: port A
  // writes with the byte enables on ADA3 to ADA0, port B reads, and the
  // word's upper half travels on the B data pins.
  localparam int WIDTH = DATA_WIDTH_A;
  localparam int WORDS = WIDTH == 36 ? 512 : WIDTH == 18 ? 1024 : WIDTH == 9 ? 2048 : 16384 / WIDTH;
  localparam int SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;

  // UNSUPPORTED SETTINGS
  // The model stops rather than simulate a mode it does not describe.
  localparam bit INIT_ZERO =
    {INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
     INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
     INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
     INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
     INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
     INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
     INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
     INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F} == '0;

  localparam bit MIXED = DATA_WIDTH_A != DATA_WIDTH_B;

  // Written without inside, which Icarus does not take
  function automatic bit port_width(int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
  endfunction

  initial begin
    if (MIXED ? !port_width(DATA_WIDTH_A) || !port_width(DATA_WIDTH_B) : !port_width(WIDTH) && WIDTH != 36)
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD %m: output register mode %s, %s is not modelled", REGMODE_A, REGMODE_B);
    if (WIDTH == 36 && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG"))
      $fatal(1, "DP16KD %m: the output register of the 36-bit mode is not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip-select decoding is not modelled");
    if (!INIT_ZERO)
      $fatal(1, "DP16KD %m: initial contents other than zero are not modelled");
  end

  // PINS
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clka = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clkb = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire        chip_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        chip_b = {CSB2, CSB1, CSB0} == 3'b000;

  logic [17:0] doa = '0, dob = '0;                 // read latches
  logic [17:0] doa_register = '0, dob_register = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? doa_register : doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? dob_register : dob;

  // OUTPUT REGISTERS
  // Each takes its read latch on every edge of its port's clock with OCE
  // high, and the port's reset clears it as it clears the latch.
  wire output_reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  wire output_reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

  always @(posedge clka or posedge output_reset_a)
    if (RSTA)
      doa_register <= '0;
    else if (OCEA)
      doa_register <= doa;

  always @(posedge clkb or posedge output_reset_b)
    if (RSTB)
      dob_register <= '0;
    else if (OCEB)
      dob_register <= dob;

  // ARRAY
  logic [WIDTH-1:0] memory [WORDS];

  initial
    for (int i = 0; i < WORDS; i++)
      memory[i] = '0;

  // Bytes of nine bits that a write changes: ADA3 to ADA0 at width 36,
  // AD1 and AD0 at width 18, the whole word otherwise.
  function automatic logic [WIDTH-1:0] merged(logic [WIDTH-1:0] old_word, logic [WIDTH-1:0] new_word,
                                               logic [3:0] enables);
    logic [WIDTH-1:0] word;
    word = old_word;
    if (WIDTH == 36 || WIDTH == 18) begin
      for (int b = 0; b < WIDTH / 9; b++)
        if (enables[b])
          word[9*b +: 9] = new_word[9*b +: 9];
    end else
      word = new_word;
    return word;
  endfunction

  if (WIDTH == 36) begin : g_pseudo
    wire [35:0] write_word = {dib, dia};

    always @(posedge clka)
      if (CEA && WEA && chip_a)
        memory[ada[13:5]] <= merged(memory[ada[13:5]], write_word, ada[3:0]);

    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge clkb or posedge RSTB)
        if (RSTB)
          {dob, doa} <= '0;
        else if (CEB && chip_b)
          {dob, doa} <= memory[adb[13:5]];
    end else begin : g_sync
      always @(posedge clkb)
        if (RSTB)
          {dob, doa} <= '0;
        else if (CEB && chip_b)
          {dob, doa} <= memory[adb[13:5]];
    end

  end else if (MIXED) begin : g_mixed
    // Ports of two widths share 16,384 data bits and 2,048 ninth bits. At
    // widths 1, 2 and 4 a port sees only the data bits. At widths 9 and 18
    // each byte is eight data bits and its ninth bit, and bit 8 or 17 of
    // the port is the ninth bit, the way synthesis connects DI and DO.
    logic data_bits [16384];
    logic ninth_bits [2048];

    initial begin
      for (int i = 0; i < 16384; i++)
        data_bits[i] = 1'b0;
      for (int i = 0; i < 2048; i++)
        ninth_bits[i] = 1'b0;
    end

    function automatic int shift_of(int width);
      return width == 18 ? 4 : width == 9 ? 3 : width == 4 ? 2 : width == 2 ? 1 : 0;
    endfunction

    function automatic logic [17:0] read_word(int width, logic [13:0] address);
      logic [17:0] word;
      int          index;
      word  = '0;
      index = int'(address >> shift_of(width));
      if (width >= 9) begin
        for (int b = 0; b < width / 9; b++) begin
          for (int j = 0; j < 8; j++)
            word[9 * b + j] = data_bits[(width / 9) * 8 * index + 8 * b + j];
          word[9 * b + 8] = ninth_bits[(width / 9) * index + b];
        end
      end else
        for (int j = 0; j < width; j++)
          word[j] = data_bits[width * index + j];
      return word;
    endfunction

    // At width 18 address bits 1 and 0 enable the two bytes.
    task automatic write_word(int width, logic [13:0] address, logic [17:0] word);
      int index;
      index = int'(address >> shift_of(width));
      if (width >= 9) begin
        for (int b = 0; b < width / 9; b++)
          if (width == 9 || address[b]) begin
            for (int j = 0; j < 8; j++)
              data_bits[(width / 9) * 8 * index + 8 * b + j] = word[9 * b + j];
            ninth_bits[(width / 9) * index + b] = word[9 * b + 8];
          end
      end else
        for (int j = 0; j < width; j++)
          data_bits[width * index + j] = word[j];
    endtask

    wire reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;   // asynchronous reset only
    wire reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

    always @(posedge clka or posedge reset_a)
      if (RSTA)
        doa <= '0;
      else if (CEA && chip_a) begin
        if (WEA) begin
          if (WRITEMODE_A == "READBEFOREWRITE")
            doa <= read_word(DATA_WIDTH_A, ada);
          write_word(DATA_WIDTH_A, ada, dia);
          if (WRITEMODE_A == "WRITETHROUGH")
            doa <= read_word(DATA_WIDTH_A, ada);
        end else
          doa <= read_word(DATA_WIDTH_A, ada);
      end

    always @(posedge clkb or posedge reset_b)
      if (RSTB)
        dob <= '0;
      else if (CEB && chip_b) begin
        if (WEB) begin
          if (WRITEMODE_B == "READBEFOREWRITE")
            dob <= read_word(DATA_WIDTH_B, adb);
          write_word(DATA_WIDTH_B, adb, dib);
          if (WRITEMODE_B == "WRITETHROUGH")
            dob <= read_word(DATA_WIDTH_B, adb);
        end else
          dob <= read_word(DATA_WIDTH_B, adb);
      end

  end else begin : g_true
    // One process per port; a write and a read of one address on the two
    // ports in the same instant are left to the order of the processes, as
    // the device leaves them undefined.
    wire [13-SHIFT:0] address_a = ada[13:SHIFT];
    wire [13-SHIFT:0] address_b = adb[13:SHIFT];
    wire              reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;   // asynchronous reset only
    wire              reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;
    wire [3:0]       enables_a = WIDTH == 18 ? {2'b00, ada[1:0]} : 4'b1111;
    wire [3:0]       enables_b = WIDTH == 18 ? {2'b00, adb[1:0]} : 4'b1111;

    always @(posedge clka or posedge reset_a)
      if (RSTA)
        doa <= '0;
      else if (CEA && chip_a) begin
        if (WEA) begin
          memory[address_a] <= merged(memory[address_a], dia[WIDTH-1:0], enables_a);
          if (WRITEMODE_A == "WRITETHROUGH")
            doa[WIDTH-1:0] <= merged(memory[address_a], dia[WIDTH-1:0], enables_a);
          else if (WRITEMODE_A == "READBEFOREWRITE")
            doa[WIDTH-1:0] <= memory[address_a];
        end else
          doa[WIDTH-1:0] <= memory[address_a];
      end

    always @(posedge clkb or posedge reset_b)
      if (RSTB)
        dob <= '0;
      else if (CEB && chip_b) begin
        if (WEB) begin
          memory[address_b] <= merged(memory[address_b], dib[WIDTH-1:0], enables_b);
          if (WRITEMODE_B == "WRITETHROUGH")
            dob[WIDTH-1:0] <= merged(memory[address_b], dib[WIDTH-1:0], enables_b);
          else if (WRITEMODE_B == "READBEFOREWRITE")
            dob[WIDTH-1:0] <= memory[address_b];
        end else
          dob[WIDTH-1:0] <= memory[address_b];
      end
  end

endmodule
