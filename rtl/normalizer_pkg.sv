// Shared sizes and unit-to-unit records of the normalizer.
package normalizer_pkg;

  // SIZES
  localparam int FLOWS        = 131072;
  localparam int FLOW_W       = 17;
  localparam int CHANNELS     = 64;
  localparam int CHANNEL_W    = 6;
  localparam int LANES        = 4;
  localparam int SLOTS        = 2340;
  localparam int SLOT_W       = 12;
  localparam int HAND_SLOTS   = 32;             // slots the receiver holds, one cell credit each
  localparam int DESC_COUNT_W = $clog2(HAND_SLOTS) + 3;   // descriptor FIFO's entry counts
  localparam int WORDS_PER_SLOT = 7;
  localparam int POOL_PAIRS   = 32;
  localparam int POOL_GROUPS  = 4;
  localparam int PAIRS_PER_GROUP = 8;
  localparam int POOL_ADDR_W  = 9;             // 512 words per pair
  localparam int MAX_CELLS    = 36;
  localparam int CELL_BYTES   = 56;
  localparam int TAIL_BYTES   = 64;
  localparam int HEADER_BYTES = 16;
  localparam int E_UNITS      = 80;
  localparam int MIN_CHARGE   = 4;
  localparam int LINKS        = 2;
  localparam int SRAM_ADDR_W  = 21;

  // CELL DESCRIPTOR, clk_rx TO clk_core
  typedef enum logic [1:0] {
    CELL_GOOD    = 2'd0,   // header parity good, payload stored in its slot
    CELL_HPAR    = 2'd1,   // header parity bad, slot returned
    CELL_FRAMING = 2'd2,   // framing error, slot returned
    CELL_NOSLOT  = 2'd3    // no slot was held, nothing stored
  } cell_kind_t;

  typedef struct packed {
    cell_kind_t            kind;
    logic [SLOT_W-1:0]     slot;
    logic [FLOW_W-1:0]     flow;
    logic [CHANNEL_W-1:0]  channel;
    logic                  sop;
    logic                  eop;
    logic                  abort_cell;
    logic [5:0]            valid;
    logic [15:0]           units;
    logic [7:0]            seq;
    logic                  ppar_ok;
  } cell_desc_t;

  // LANE QUEUE ENTRY, INGRESS TO LANE
  typedef enum logic [1:0] {
    ENTRY_WINDOW     = 2'd0,
    ENTRY_INVALIDATE = 2'd1,
    ENTRY_MODE       = 2'd2,
    ENTRY_READ       = 2'd3    // FLOW_CMD read flow state
  } entry_kind_t;

  localparam int READ_TAG_W = 4;

  // FLOW_CMD COMMANDS
  localparam logic [1:0] CMD_READ       = 2'd0;
  localparam logic [1:0] CMD_INVALIDATE = 2'd1;
  localparam logic [1:0] CMD_NORMAL     = 2'd2;
  localparam logic [1:0] CMD_BYPASS     = 2'd3;

  // FLOW MODES, STATE WORD 1 BITS 13:12
  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_BYPASS = 2'd1;

  // A window's slots follow its entry on the lane's slot stream, in order.
  typedef struct packed {
    entry_kind_t           kind;
    logic [FLOW_W-1:0]     flow;
    logic [CHANNEL_W-1:0]  channel;
    logic [5:0]            cells;        // 1 to 36
    logic [10:0]           payload_len;  // 1 to 2016
    logic                  cont;
    logic                  last;         // packet ends in this window
    logic [5:0]            charge;       // window units spent by the host
    logic [1:0]            mode;         // ENTRY_MODE only
    logic [READ_TAG_W-1:0] tag;          // ENTRY_READ only
    logic [31:0]           arrival;      // cycle count at the closing cell, ENTRY_WINDOW only
  } lane_entry_t;

  // FLOW STATE WORD 1
  typedef struct packed {
    logic [17:0] zero_high;
    logic [1:0]  mode;
    logic [1:0]  zero_low;     // bits 11:10
    logic        disc;
    logic        tail_valid;
    logic        zero_bit;
    logic [6:0]  tail_len;
  } state_word1_t;

  // FLOW STATE WORDS 0 TO 4 AS CARRIED BETWEEN LANES AND ENGINE
  // Word 0 is in bits 159:128. Words 5 to 7 are zero and are not carried.
  localparam int STATE_W = 160;

  // FLOW READ ANSWER, LANE TO REGISTER BLOCK
  typedef struct packed {
    logic [FLOW_W-1:0]     flow;
    logic [READ_TAG_W-1:0] tag;
    logic [1:0]            mode;
    logic                  tail_valid;
    logic [6:0]            tail_len;
    logic                  disc;
    logic [31:0]           wseq;
    logic [31:0]           windows;
    logic [63:0]           bytes;
  } read_answer_t;

  // WINDOW READY AT A LANE HEAD, LANE TO EGRESS
  typedef struct packed {
    logic [FLOW_W-1:0]     flow;
    logic [11:0]           bytes;        // 16 + tail + payload + 4, at most 2100
    logic [5:0]            charge;
    logic [31:0]           stamp;        // cycle count at the closing cell's arrival
    logic                  bypass;       // header flag BYPASS
  } ready_window_t;

  // SRAM COMMAND, clk_core TO clk_sram
  // Data moves as pairs of SRAM words (72 bits), so count is in pairs.
  typedef struct packed {
    logic                  write;
    logic [SRAM_ADDR_W-1:0] addr;        // first word, even
    logic [3:0]            pairs;        // 1 to 8
  } sram_cmd_t;

  // LANE HASH
  function automatic logic [1:0] lane_of(input logic [FLOW_W-1:0] flow);
    logic [1:0] h;
    h = 2'b00;
    for (int i = 0; i < FLOW_W - 1; i += 2)
      h ^= flow[i +: 2];
    h[0] ^= flow[FLOW_W-1];
    return h;
  endfunction

  // WINDOW CHARGE
  function automatic logic [5:0] charge_of(input logic [10:0] payload_len);
    logic [12:0] units;
    units = (13'(payload_len) + 13'd84 + 13'd63) >> 6;
    return (units < 13'(MIN_CHARGE)) ? 6'(MIN_CHARGE) : 6'(units);
  endfunction

  // EVEN BYTE PARITY OF A 32-BIT WORD
  function automatic logic [3:0] byte_parity(input logic [31:0] word);
    for (int i = 0; i < 4; i++)
      byte_parity[i] = ^word[8*i +: 8];
  endfunction

endpackage
