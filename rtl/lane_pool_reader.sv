// Lane pool reader: cell look-ahead in the owned group, word reorder and slot frees.
module lane_pool_reader
  import normalizer_pkg::*;
#(
  parameter int LANE              = 0,
  parameter int POOL_READ_LATENCY = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_core,

  // SLOT STREAM
  input  logic [SLOT_W-1:0]      slot,
  input  logic                   slot_valid,
  output logic                   slot_ready,

  // SLOT FREES
  output logic                   slot_free_valid,
  output logic [SLOT_W-1:0]      slot_free,
  input  logic                   slot_free_ready,

  // POOL READ
  input  logic [1:0]             pool_phase,
  output logic [7:0]             rd_en,
  output logic [POOL_ADDR_W-1:0] rd_addr [PAIRS_PER_GROUP],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]            rd_data [PAIRS_PER_GROUP],   // parity bits are not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]             rd_valid,

  // WINDOWS IN LANE ORDER
  input  logic                   window_valid,
  output logic                   window_ready,
  input  logic [10:0]            window_payload_len,

  // PAYLOAD BEATS
  output logic [127:0]           payload_data,
  output logic                   payload_valid,
  input  logic                   payload_ready
);

  localparam int RING_LOG2 = 3;
  localparam int RING      = 2 ** RING_LOG2;
  localparam int AHEAD     = 2;           // cells read at once
  localparam int PTR_W     = RING_LOG2 + 1;

  typedef logic [PTR_W-1:0]     ptr_t;
  typedef logic [RING_LOG2-1:0] index_t;

  // CELL RING
  logic [SLOT_W-1:0] ring_slot [RING];
  logic [13:0]       ring_word [RING];    // pool word of the cell's first word, 7 s
  logic [2:0]        ring_bank [RING];    // reorder bank of the cell's first word
  logic [RING-1:0]   arrived;
  ptr_t              alloc_ptr, issue_ptr, free_ptr, cons_ptr;
  logic              slot_take;

  // slot_ready is a register, because the slot walker sits across the die.
  // It is worked out on the ring's state after this cycle's take, leaving
  // out this cycle's frees, which it sees a cycle later.
  ptr_t alloc_next;

  assign slot_take  = slot_valid && slot_ready;
  assign alloc_next = alloc_ptr + ptr_t'(slot_take);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      alloc_ptr  <= '0;
      slot_ready <= 1'b0;
    end else begin
      alloc_ptr  <= alloc_next;
      slot_ready <= ptr_t'(alloc_next - free_ptr) != ptr_t'(RING)
                    && ptr_t'(alloc_next - cons_ptr) != ptr_t'(RING);
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_take) begin
      ring_slot[alloc_ptr[RING_LOG2-1:0]] <= slot;
      ring_word[alloc_ptr[RING_LOG2-1:0]] <= 14'({slot, 3'd0} - {3'd0, slot});
      ring_bank[alloc_ptr[RING_LOG2-1:0]] <= 3'd0 - slot[2:0];
    end
  end

  // GROUP
  // The address leaves a register in the next cycle, when the phase has
  // moved on by one. Masks below are kept relative to the group of the
  // cycle: bits [8 g +: 8] belong to group (group + g) mod 4, so every mask
  // rotates by one byte per cycle.
  logic [1:0] group;

  always_ff @(posedge clk_core)
    group <= 2'(LANE) + pool_phase + 2'd2;

`ifndef SYNTHESIS
  always @(posedge clk_core)
    if (!rst_core && slot_take && (ptr_t'(alloc_ptr - free_ptr) == ptr_t'(RING)
                                   || ptr_t'(alloc_ptr - cons_ptr) == ptr_t'(RING)))
      $fatal(1, "lane_pool_reader: slot taken into a full ring");

  logic settled;

  always_ff @(posedge clk_core) begin
    settled <= !rst_core;
    if (settled && !rst_core && group != 2'(LANE) + pool_phase + 2'd1)
      $error("lane_pool_reader: local group out of step with the pool phase");
  end
`endif

  function automatic logic [31:0] next_group(input logic [31:0] mask);
    return {mask[7:0], mask[31:8]};
  endfunction

  // LOOK-AHEAD FILL
  // Two register stages turn a ring entry into its pair mask before it
  // joins the look-ahead. A cell whose first word is in pair 26 or above
  // runs past pair 31, and its words in group 0 are one address higher.
  logic        prep_valid, mask_valid, mask_take, prep_move;
  index_t      prep_index, mask_index;
  logic [13:0] prep_word;
  logic [4:0]  prep_base;
  logic [31:0] mask_pending;
  logic        mask_wraps;
  logic [8:0]  mask_high, mask_high_next;
  logic [63:0] span;                      // pairs base to base + 6, those past 31 in the upper half

  assign prep_move = !mask_valid || mask_take;
  assign prep_base = prep_word[4:0] - {group + 2'd1, 3'd0};
  assign span      = 64'h7F << prep_base;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      prep_valid <= 1'b0;
      mask_valid <= 1'b0;
      issue_ptr  <= '0;
    end else begin
      if (!prep_valid || prep_move) begin
        prep_valid <= issue_ptr != alloc_ptr;
        if (issue_ptr != alloc_ptr)
          issue_ptr <= issue_ptr + 1'b1;
      end
      if (prep_move)
        mask_valid <= prep_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!prep_valid || prep_move) begin
      prep_index <= issue_ptr[RING_LOG2-1:0];
      prep_word  <= ring_word[issue_ptr[RING_LOG2-1:0]];
    end
    if (prep_move) begin
      mask_index     <= prep_index;
      mask_high      <= prep_word[13:5];
      mask_high_next <= prep_word[13:5] + 9'd1;
      mask_wraps     <= prep_word[4:0] > 5'(POOL_PAIRS - 7);
      mask_pending   <= span[31:0] | span[63:32];
    end else begin
      mask_pending <= next_group(mask_pending);
    end
  end

  // LOOK-AHEAD AND ISSUE
  logic        ahead_valid     [AHEAD];
  index_t      ahead_index     [AHEAD];
  logic [31:0] ahead_pending   [AHEAD];
  logic        ahead_wraps     [AHEAD];
  logic [8:0]  ahead_high      [AHEAD];
  logic [8:0]  ahead_high_next [AHEAD];

  logic [31:0] pending_after [AHEAD];
  logic [8:0]  ahead_addr    [AHEAD];    // address of the cell's words in this cycle's group
  logic [7:0]  issue_en;
  logic [8:0]  issue_addr  [PAIRS_PER_GROUP];
  index_t      issue_index [PAIRS_PER_GROUP];
  logic [RING-1:0] issued_done;
  logic        shift, taken;
  logic [2:0]  count, count_after;

  always_comb begin
    for (int i = 0; i < AHEAD; i++)
      ahead_addr[i] = ahead_wraps[i] && group == 2'd0 ? ahead_high_next[i] : ahead_high[i];
  end

  // The oldest cell with a word in a pair reads it.
  always_comb begin
    issued_done = '0;
    for (int i = 0; i < AHEAD; i++)
      pending_after[i] = ahead_pending[i];
    for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
      issue_en[j]    = 1'b0;
      issue_addr[j]  = '0;
      issue_index[j] = '0;
      taken          = 1'b0;
      for (int i = 0; i < AHEAD; i++) begin
        if (!taken && ahead_valid[i] && ahead_pending[i][j]) begin
          issue_en[j]         = 1'b1;
          issue_addr[j]       = ahead_addr[i];
          issue_index[j]      = ahead_index[i];
          pending_after[i][j] = 1'b0;
          taken               = 1'b1;
        end
      end
    end
    for (int i = 0; i < AHEAD; i++)
      if (ahead_valid[i] && ahead_pending[i] != '0 && pending_after[i] == '0)
        issued_done[ahead_index[i]] = 1'b1;
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < AHEAD; i++)
      count = count + 3'(ahead_valid[i]);
  end

  assign shift       = ahead_valid[0] && pending_after[0] == '0;
  assign count_after = count - 3'(shift);
  assign mask_take   = mask_valid && count_after != 3'(AHEAD);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int i = 0; i < AHEAD; i++)
        ahead_valid[i] <= 1'b0;
    end else begin
      for (int i = 0; i < AHEAD; i++) begin
        if (shift && i < AHEAD - 1)
          ahead_valid[i] <= ahead_valid[i + 1];
        else if (shift)
          ahead_valid[i] <= 1'b0;
        if (mask_take && count_after == 3'(i))
          ahead_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < AHEAD; i++) begin
      if (shift && i < AHEAD - 1) begin
        ahead_index[i]     <= ahead_index[i + 1];
        ahead_pending[i]   <= next_group(pending_after[i + 1]);
        ahead_wraps[i]     <= ahead_wraps[i + 1];
        ahead_high[i]      <= ahead_high[i + 1];
        ahead_high_next[i] <= ahead_high_next[i + 1];
      end else begin
        ahead_pending[i] <= next_group(pending_after[i]);
      end
      if (mask_take && count_after == 3'(i)) begin
        ahead_index[i]     <= mask_index;
        ahead_pending[i]   <= next_group(mask_pending);
        ahead_wraps[i]     <= mask_wraps;
        ahead_high[i]      <= mask_high;
        ahead_high_next[i] <= mask_high_next;
      end
    end
  end

  // POOL REQUESTS
  always_ff @(posedge clk_core) begin
    if (rst_core)
      rd_en <= '0;
    else
      rd_en <= issue_en;
    for (int j = 0; j < PAIRS_PER_GROUP; j++)
      rd_addr[j] <= issue_addr[j];
  end

  // RETURNS
  // Tags and completions are delayed by the pool latency; a cell's words
  // are all in the reorder banks one cycle after its completion shows.
  index_t          tag_pipe  [POOL_READ_LATENCY+1][PAIRS_PER_GROUP];
  logic [RING-1:0] done_pipe [POOL_READ_LATENCY+1];

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < PAIRS_PER_GROUP; j++)
      tag_pipe[0][j] <= issue_index[j];
    for (int d = 1; d <= POOL_READ_LATENCY; d++)
      tag_pipe[d] <= tag_pipe[d - 1];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int d = 0; d <= POOL_READ_LATENCY; d++)
        done_pipe[d] <= '0;
    end else begin
      done_pipe[0] <= issued_done;
      for (int d = 1; d <= POOL_READ_LATENCY; d++)
        done_pipe[d] <= done_pipe[d - 1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      arrived <= '0;
    end else begin
      arrived <= arrived | done_pipe[POOL_READ_LATENCY];
      if (slot_take)
        arrived[alloc_ptr[RING_LOG2-1:0]] <= 1'b0;
    end
  end

  // REORDER BANKS
  // Bank j holds the words that came from pair 8 g + j, at the ring index
  // of their cell, so every bank takes at most one word per cycle.
  logic [63:0] bank_word [PAIRS_PER_GROUP];
  index_t      bank_addr [PAIRS_PER_GROUP];

  for (genvar j = 0; j < PAIRS_PER_GROUP; j++) begin : g_bank
    logic [63:0] words [RING];

    always_ff @(posedge clk_core) begin
      if (rd_valid[j])
        words[tag_pipe[POOL_READ_LATENCY][j]] <= rd_data[j][63:0];
    end

    assign bank_word[j] = words[bank_addr[j]];
  end

  // SLOT FREES
  logic free_move;

  assign free_move = free_ptr != alloc_ptr && arrived[free_ptr[RING_LOG2-1:0]]
                     && (!slot_free_valid || slot_free_ready);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      free_ptr        <= '0;
      slot_free_valid <= 1'b0;
    end else begin
      if (slot_free_valid && slot_free_ready)
        slot_free_valid <= 1'b0;
      if (free_move) begin
        slot_free_valid <= 1'b1;
        free_ptr        <= free_ptr + 1'b1;
      end
    end
    if (free_move)
      slot_free <= ring_slot[free_ptr[RING_LOG2-1:0]];
  end

  // BEAT POSITIONS
  // Stage A walks the payload words of each window, two per beat; the rest
  // of a window's last cell is skipped.
  logic       a_window;
  ptr_t       a_cell;
  logic [2:0] a_word;
  logic [7:0] a_left;                    // words of the window not yet planned
  logic       a_take;
  ptr_t       a_cell_b;
  logic [2:0] a_word_b;
  logic       a_end, a_two, a_one;       // a_left at most 2, at least 2, exactly 1
  logic [7:0] load_left;

  assign a_cell_b = a_word == 3'd6 ? a_cell + 1'b1 : a_cell;
  assign a_word_b = a_word == 3'd6 ? 3'd0 : a_word + 3'd1;
  assign load_left = 8'((12'(window_payload_len) + 12'd7) >> 3);

  assign window_ready = !a_window || (a_take && a_end);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      a_window <= 1'b0;
      a_cell   <= '0;
      a_word   <= '0;
      a_left   <= '0;
      a_end    <= 1'b0;
      a_two    <= 1'b0;
      a_one    <= 1'b0;
    end else begin
      // The flags of the next count are taken from the present one, so
      // no compare follows the take decision.
      if (a_take) begin
        a_left <= a_left - 8'd2;
        a_end  <= a_left <= 8'd4;
        a_two  <= a_left >= 8'd4;
        a_one  <= a_left == 8'd3;
        if (a_end) begin
          a_window <= 1'b0;
          a_word   <= 3'd0;
          if (a_one)
            a_cell <= a_cell + 1'b1;
          else
            a_cell <= a_cell_b + 1'b1;
        end else if (a_word >= 3'd5) begin
          a_cell <= a_cell + 1'b1;
          a_word <= a_word - 3'd5;
        end else begin
          a_word <= a_word + 3'd2;
        end
      end
      if (window_valid && window_ready) begin
        a_window <= 1'b1;
        a_left   <= load_left;
        a_end    <= load_left <= 8'd2;
        a_two    <= load_left >= 8'd2;
        a_one    <= load_left == 8'd1;
      end
    end
  end

  // BANKS
  // Stage B holds the banks of the beat's words, with the read address of
  // every bank and one-hot word selects ready in registers. Two words in
  // one bank are read in two cycles, the high word first.
  typedef struct packed {
    ptr_t                              cell_a, cell_b;
    logic [2:0]                        bank_b;
    logic                              two, conflict;
    logic [PAIRS_PER_GROUP-1:0]        select_a, select_b;
    index_t [PAIRS_PER_GROUP-1:0]      address;         // read address of every bank
  } plan_t;

  logic       b_valid, b_two, b_half, b_take, b_done, b_move;
  ptr_t       b_cell_a, b_cell_b;
  logic [2:0] b_bank_b;
  logic [7:0] b_select_a, b_select_b;
  logic       b_conflict;
  logic [2:0] bank_a, bank_b;
  plan_t      a_plan, spare_plan, b_plan;
  logic       spare_valid;

  // The banks come from the ring, so the cells of the beat must be
  // allocated before the plan moves on.
  logic a_allocated;

  assign a_allocated = a_cell != alloc_ptr
                       && (a_cell_b == a_cell || !a_two || ptr_t'(alloc_ptr - a_cell) >= ptr_t'(2));
  assign bank_a      = ring_bank[a_cell[RING_LOG2-1:0]] + a_word;
  assign bank_b      = ring_bank[a_cell_b[RING_LOG2-1:0]] + a_word_b;

  always_comb begin
    a_plan.cell_a   = a_cell;
    a_plan.cell_b   = a_cell_b;
    a_plan.bank_b   = bank_b;
    a_plan.two      = a_two;
    a_plan.conflict = a_two && bank_a == bank_b;
    for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
      a_plan.select_a[j] = bank_a == 3'(j);
      a_plan.select_b[j] = a_two && bank_b == 3'(j);
      a_plan.address[j]  = bank_a == 3'(j) ? a_cell[RING_LOG2-1:0] : a_cell_b[RING_LOG2-1:0];
    end
  end

  // A plan that stage B cannot take waits in the spare register, and stage
  // A stops while the spare is full. The take decision then sees only
  // registers of its own side, not the read of stage B, and a plan still
  // goes straight into stage B whenever it is free or done.
  assign a_take = a_window && a_allocated && !spare_valid;
  assign b_move = !b_valid || b_done;
  assign b_plan = spare_valid ? spare_plan : a_plan;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      b_valid     <= 1'b0;
      b_half      <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (b_move)
        b_valid <= spare_valid || a_take;
      if (b_move)
        spare_valid <= 1'b0;
      else if (a_take)
        spare_valid <= 1'b1;
      if (b_take)
        b_half <= b_conflict && !b_half;
    end
    if (!spare_valid)
      spare_plan <= a_plan;
    if (b_move) begin
      b_cell_a   <= b_plan.cell_a;
      b_cell_b   <= b_plan.cell_b;
      b_bank_b   <= b_plan.bank_b;
      b_two      <= b_plan.two;
      b_conflict <= b_plan.conflict;
      b_select_a <= b_plan.select_a;
      b_select_b <= b_plan.select_b;
      for (int j = 0; j < PAIRS_PER_GROUP; j++)
        bank_addr[j] <= b_plan.address[j];
    end else if (b_take && b_conflict && !b_half) begin
      // Second cycle of a split beat: the shared bank moves to the second cell
      bank_addr[b_bank_b] <= b_cell_b[RING_LOG2-1:0];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_core)
    if (!rst_core && spare_valid && !b_valid)
      $fatal(1, "lane_pool_reader: spare plan held while stage B is empty");
`endif

  // The oldest cell still needed by the reader. A plan in the spare is
  // younger than the one in stage B.
  assign cons_ptr = b_valid ? b_cell_a : a_cell;

  // READ
  logic        ready_a, ready_b, out_free;
  logic [63:0] word_a, word_b;

  assign ready_a  = b_cell_a != alloc_ptr && arrived[b_cell_a[RING_LOG2-1:0]];
  assign ready_b  = !b_two || b_cell_b == b_cell_a
                    || (ptr_t'(alloc_ptr - b_cell_a) >= ptr_t'(2) && arrived[b_cell_b[RING_LOG2-1:0]]);

  // Beats leave through a two-entry queue, so the merger's ready does not
  // reach back into the read plan. The halves are written on their own, so
  // a split beat needs no holding register.
  logic [1:0][63:0] queue_high, queue_low;
  logic [1:0]       beat_count;
  logic             beat_in, beat_out;

  assign out_free = beat_count != 2'd2;
  assign b_take   = b_valid && ready_a && ready_b && out_free;
  assign b_done   = b_take && !(b_conflict && !b_half);

  always_comb begin
    word_a = '0;
    word_b = '0;
    for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
      word_a = word_a | (b_select_a[j] ? bank_word[j] : 64'd0);
      word_b = word_b | (b_select_b[j] ? bank_word[j] : 64'd0);
    end
  end

  assign payload_valid = beat_count != 2'd0;
  assign payload_data  = {queue_high[beat_out], queue_low[beat_out]};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      beat_count <= '0;
      beat_in    <= 1'b0;
      beat_out   <= 1'b0;
    end else begin
      beat_count <= beat_count + 2'(b_done) - 2'(payload_valid && payload_ready);
      if (b_done)
        beat_in <= !beat_in;
      if (payload_valid && payload_ready)
        beat_out <= !beat_out;
    end
    if (b_take && !b_half)
      queue_high[beat_in] <= word_a;
    if (b_done)
      queue_low[beat_in] <= word_b;
  end

endmodule
