// Ingress cell framing and header checks, slot writes into the pool, one descriptor per cell.
module ingress_parser
  import normalizer_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              trained,
  input  logic [63:0]       word,
  input  logic [3:0]        frame,

  // FREE SLOTS FROM clk_core
  input  logic [SLOT_W-1:0] free_slot,
  input  logic              free_valid,
  output logic              free_take,

  // DESCRIPTORS TO clk_core
  output cell_desc_t        desc,
  output logic              desc_valid,
  input  logic              desc_room,

  // POOL WRITE PORT
  output logic              pool_wr_en,
  output logic [13:0]       pool_wr_word,
  output logic [71:0]       pool_wr_data,

  output logic [31:0]       stat_rx
);

  localparam logic [SLOT_W-1:0] NO_SLOT = '1;

  localparam int ST_FRAMING  = 1;
  localparam int ST_NOCREDIT = 2;
  localparam int ST_HPAR     = 3;

  // STAGE 1: PARITIES
  logic [63:0] word_q;
  logic [3:0]  frame_q;
  logic        word_parity, word_zero, trained_q;
  logic [7:0]  word_byte_parity;

  always_ff @(posedge clk) begin
    word_q      <= word;
    frame_q     <= frame;
    word_parity <= ^word;
    word_zero   <= word == '0;
    trained_q   <= trained;
    for (int i = 0; i < 8; i++)
      word_byte_parity[i] <= ^word[8 * i +: 8];
  end

  // STAGE 2: FRAMING
  typedef enum logic [1:0] {P_WAIT, P_OUTSIDE, P_INSIDE} parse_state_t;

  parse_state_t state;
  logic [3:0]   idle_count;
  logic [2:0]   payload_index;
  logic         header_ok, payload_ok, slot_held, taking;
  logic [6:0]   payload_parity;
  logic [13:0]  pool_word;
  logic         header_word, payload_word, bad_frame;

  assign header_word  = frame_q == 4'b1111;
  assign payload_word = frame_q == 4'b0000;
  assign bad_frame    = !header_word && !payload_word;
  assign free_take    = state == P_OUTSIDE && header_word && desc_room && free_valid;

  always_ff @(posedge clk) begin
    desc_valid <= 1'b0;
    pool_wr_en <= 1'b0;
    stat_rx    <= '0;

    if (rst || !trained_q) begin
      state      <= P_WAIT;
      idle_count <= '0;
      slot_held  <= 1'b0;
      taking     <= 1'b0;
    end else begin
      case (state)
        // The receiver takes cells only after eight idle words in a row
        P_WAIT: begin
          if (payload_word && word_zero) begin
            idle_count <= idle_count + 4'd1;
            if (idle_count == 4'd7)
              state <= P_OUTSIDE;
          end else begin
            idle_count <= '0;
          end
        end

        P_OUTSIDE: begin
          if (header_word) begin
            // A full descriptor FIFO at the header drops the cell unseen
            taking         <= desc_room;
            slot_held      <= free_take;
            header_ok      <= !word_parity;
            payload_ok     <= 1'b1;
            payload_parity <= word_q[7:1];
            payload_index  <= '0;
            pool_word      <= 14'({free_slot, 3'b000} - {3'b000, free_slot});
            desc.kind       <= CELL_GOOD;
            desc.slot       <= free_take ? free_slot : NO_SLOT;
            desc.flow       <= word_q[63:47];
            desc.channel    <= word_q[46:41];
            desc.sop        <= word_q[40];
            desc.eop        <= word_q[39];
            desc.abort_cell <= word_q[38];
            desc.valid      <= word_q[37:32];
            desc.units      <= word_q[31:16];
            desc.seq        <= word_q[15:8];
            desc.ppar_ok    <= 1'b1;
            state           <= P_INSIDE;
          end else if (bad_frame) begin
            stat_rx[ST_FRAMING] <= 1'b1;
          end
        end

        P_INSIDE: begin
          if (payload_word) begin
            pool_wr_en     <= slot_held;
            pool_wr_word   <= pool_word;
            pool_wr_data   <= {word_byte_parity, word_q};
            pool_word      <= pool_word + 14'd1;
            payload_index  <= payload_index + 3'd1;
            payload_parity <= payload_parity >> 1;
            if (word_parity != payload_parity[0])
              payload_ok <= 1'b0;
            if (payload_index == 3'd6) begin
              desc_valid   <= taking;
              desc.ppar_ok <= payload_ok && word_parity == payload_parity[0];
              if (!slot_held)
                desc.kind <= CELL_NOSLOT;
              else if (!header_ok)
                desc.kind <= CELL_HPAR;
              stat_rx[ST_NOCREDIT] <= !slot_held;
              stat_rx[ST_HPAR]     <= slot_held && !header_ok;
              state <= P_OUTSIDE;
            end
          end else begin
            // A bad frame cuts the cell, and the word itself is dropped too
            desc_valid <= taking;
            desc.kind  <= CELL_FRAMING;
            stat_rx[ST_FRAMING] <= 1'b1;
            state <= P_OUTSIDE;
          end
        end

        default: state <= P_WAIT;
      endcase
    end
  end

endmodule
