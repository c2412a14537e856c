// Egress link transmitter with its clk_core to clk_tx window FIFO.
module link_tx #(
  parameter int START_ENTRIES = 2      // entries of a window held before it starts, at most 2
) (
  // CORE SIDE
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic [127:0] fifo_data,       // 16 window bytes, byte 0 in [127:120]
  input  logic         fifo_last,       // last entry of a window
  input  logic [3:0]   fifo_bytes_m1,   // valid bytes - 1 in the last entry
  input  logic         fifo_write,
  output logic         fifo_ready,
  output logic [9:0]   fifo_wr_ptr,     // entries written
  output logic [9:0]   fifo_done_ptr,   // entries sent or dropped, seen in clk_core
  output logic [9:0]   fifo_done_next,  // fifo_done_ptr of the next cycle
  input  logic         in_service,
  output logic         tx_ready,        // clk_tx out of reset, seen in clk_core
  output logic         tx_restart,      // pulse: clk_tx has just left a reset
  output logic         tx_serving,      // the link sends windows, seen in clk_core
  output logic [5:0]   windows_started, // windows begun while serving, seen in clk_core
  output logic [5:0]   windows_sent,    // windows whose last word reached the pins

  // LINK SIDE
  input  logic         clk_tx,
  input  logic         rst_tx,
  output logic [31:0]  tx_word,         // byte 0 of the word in [31:24]
  output logic         tx_frame,
  output logic         stat_window,     // pulse per window sent
  output logic         stat_unit,       // pulse per 64 bytes sent
  output logic         stat_underrun    // pulse per gap inside a window
);

  localparam int DEPTH_LOG2 = 9;
  localparam int PTR_W      = DEPTH_LOG2 + 1;
  localparam int DELAY      = 6;        // words between selection and the CRC patch
  localparam int COUNT_W    = 6;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is a reduction of its own. Written as a running XOR, synthesis
  // kept the ripple, nine LUTs deep into wr_tx on clk_tx.
  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] binary;
    for (int i = 0; i < PTR_W; i++)
      binary[i] = ^(value >> i);
    return binary;
  endfunction

  // Reflected CRC-32 register advanced over zero bytes.
  function automatic logic [31:0] crc_zero_bytes(input logic [31:0] state, input int bytes);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8 * bytes; i++)
      next = (next >> 1) ^ (next[0] ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // Columns of the zero-byte advances, one mask of state bits per output
  // bit, so each output is a single XOR tree. Mask i is bits 32i+31:32i
  // (16i+15:16i for the 16-bit inputs).
  function automatic logic [1023:0] quad_masks();
    logic [1023:0] masks;
    logic [31:0]   column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_zero_bytes(32'd1 << j, 4);
      for (int i = 0; i < 32; i++)
        masks[32 * i + j] = column[i];
    end
    return masks;
  endfunction

  function automatic logic [511:0] single_masks(input int bytes);
    logic [511:0] masks;
    logic [31:0]  column;
    masks = '0;
    for (int j = 0; j < 16; j++) begin
      column = crc_zero_bytes(32'd1 << j, bytes);
      for (int i = 0; i < 32; i++)
        masks[16 * i + j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [1023:0] QUAD     = quad_masks();
  localparam logic [511:0]  SINGLE_1 = single_masks(1);
  localparam logic [511:0]  SINGLE_2 = single_masks(2);
  localparam logic [511:0]  SINGLE_3 = single_masks(3);

  function automatic logic [31:0] crc_quad(input logic [31:0] state);
    for (int i = 0; i < 32; i++)
      crc_quad[i] = ^(state & QUAD[32 * i +: 32]);
  endfunction

  // WINDOW MEMORY
  // 512 entries of 16 bytes in eight DP16KD of 1,024 x 18, half of each
  // used; the spare bits carry the window end marker, so the CRC check word
  // carries the protection of the data. Both ports are 18 bits wide because
  // in the 36-bit mode Yosys and nextpnr's PDPW16KD lowering put the low
  // half-word on different output pins. Port B alone returns the word, on
  // DOB, and is timed wholly on clk_tx.
  logic [143:0] memory_q2;

  // WRITE SIDE, clk_core
  logic [PTR_W-1:0] wr_ptr, wr_ptr_next, wr_gray, done_gray_seen, done_core;
  logic [PTR_W-1:0] done_gray;         // read side, below

  assign wr_ptr_next = wr_ptr + PTR_W'(fifo_write);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      wr_ptr     <= '0;
      wr_gray    <= '0;
      fifo_ready <= 1'b0;
    end else begin
      wr_ptr     <= wr_ptr_next;
      wr_gray    <= to_gray(wr_ptr_next);
      fifo_ready <= PTR_W'(wr_ptr_next - done_core) < PTR_W'(2**DEPTH_LOG2);
    end
  end


  cdc_sync #(.WIDTH(PTR_W)) done_sync (.clk(clk_core), .d(done_gray), .q(done_gray_seen));

  assign fifo_done_next = from_gray(done_gray_seen);

  always_ff @(posedge clk_core)
    done_core <= fifo_done_next;

  assign fifo_wr_ptr   = wr_ptr;
  assign fifo_done_ptr = done_core;

  // SERVICE AND RESET STATUS
  // After its own reset the link waits until it has seen the link out of
  // service, because clk_core may not yet have learned of the reset.
  logic in_service_tx, armed, serving, tx_alive, tx_alive_last;
  logic caught_up;                     // every written entry sent or dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic restart_busy;                  // one pulse per reset, never early enough to merge
  /* verilator lint_on UNUSEDSIGNAL */

  cdc_sync service_sync (.clk(clk_tx), .d(in_service), .q(in_service_tx));

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      armed         <= 1'b0;
      serving       <= 1'b0;
      tx_alive      <= 1'b0;
      tx_alive_last <= 1'b0;
    end else begin
      if (!in_service_tx)
        armed <= 1'b1;
      serving       <= armed && in_service_tx && (serving || caught_up);
      tx_alive      <= 1'b1;
      tx_alive_last <= tx_alive;
    end
  end

  cdc_sync alive_sync (.clk(clk_core), .d(tx_alive), .q(tx_ready));

  cdc_pulse restart_pulse (
    .src_clk  (clk_tx),
    .src_rst  (rst_tx),
    .src_pulse(tx_alive && !tx_alive_last),
    .src_busy (restart_busy),
    .dst_clk  (clk_core),
    .dst_rst  (rst_core),
    .dst_pulse(tx_restart)
  );

  // READ SIDE, clk_tx
  logic [PTR_W-1:0] wr_gray_seen, wr_tx, rd_ptr, rd_next, done_ptr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PTR_W-1:0] available;         // low bits unused when START_ENTRIES is 2
  /* verilator lint_on UNUSEDSIGNAL */
  logic             fetch, fetched, fetched2;

  cdc_sync #(.WIDTH(PTR_W)) wr_sync (.clk(clk_tx), .d(wr_gray), .q(wr_gray_seen));

  always_ff @(posedge clk_tx)
    wr_tx <= from_gray(wr_gray_seen);

  assign available = wr_tx - done_ptr;
  assign caught_up = done_ptr == wr_tx;

  // The read data is registered twice. Synthesis cannot place the second
  // register in the block RAM, whose clock to output without it (4.3 ns)
  // takes most of a clk_tx cycle, so the RAM is instantiated there with its
  // output register (0.7 ns) and the inferred form is kept for simulation.
  logic [143:0] write_word;

  assign write_word = {11'd0, fifo_last, fifo_bytes_m1, fifo_data};

`ifdef SYNTHESIS
  for (genvar b = 0; b < 8; b++) begin : g_ram
    logic [17:0] in, out;

    assign in                    = write_word[18*b +: 18];
    assign memory_q2[18*b +: 18] = out;

    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A   ("NOREG"),
      .REGMODE_B   ("OUTREG"),
      .RESETMODE   ("SYNC"),
      .WRITEMODE_A ("NORMAL"),
      .WRITEMODE_B ("NORMAL")
    ) ram (
      .CLKA(clk_core), .CEA(fifo_write), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
      .ADA4(wr_ptr[0]), .ADA5(wr_ptr[1]), .ADA6(wr_ptr[2]), .ADA7(wr_ptr[3]), .ADA8(wr_ptr[4]),
      .ADA9(wr_ptr[5]), .ADA10(wr_ptr[6]), .ADA11(wr_ptr[7]), .ADA12(wr_ptr[8]), .ADA13(1'b0),
      .DIA0(in[0]), .DIA1(in[1]), .DIA2(in[2]), .DIA3(in[3]), .DIA4(in[4]), .DIA5(in[5]),
      .DIA6(in[6]), .DIA7(in[7]), .DIA8(in[8]), .DIA9(in[9]), .DIA10(in[10]), .DIA11(in[11]),
      .DIA12(in[12]), .DIA13(in[13]), .DIA14(in[14]), .DIA15(in[15]), .DIA16(in[16]), .DIA17(in[17]),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
      .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .CLKB(clk_tx), .CEB(fetch), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
      .ADB4(rd_ptr[0]), .ADB5(rd_ptr[1]), .ADB6(rd_ptr[2]), .ADB7(rd_ptr[3]), .ADB8(rd_ptr[4]),
      .ADB9(rd_ptr[5]), .ADB10(rd_ptr[6]), .ADB11(rd_ptr[7]), .ADB12(rd_ptr[8]), .ADB13(1'b0),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
      .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
      .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .DOB0(out[0]), .DOB1(out[1]), .DOB2(out[2]), .DOB3(out[3]), .DOB4(out[4]), .DOB5(out[5]),
      .DOB6(out[6]), .DOB7(out[7]), .DOB8(out[8]), .DOB9(out[9]), .DOB10(out[10]), .DOB11(out[11]),
      .DOB12(out[12]), .DOB13(out[13]), .DOB14(out[14]), .DOB15(out[15]), .DOB16(out[16]), .DOB17(out[17])
    );
  end
`else
  logic [143:0] memory [2**DEPTH_LOG2];
  logic [143:0] memory_q;

  always_ff @(posedge clk_core) begin
    if (fifo_write)
      memory[wr_ptr[DEPTH_LOG2-1:0]] <= write_word;
  end

  always_ff @(posedge clk_tx) begin
    if (fetch)
      memory_q <= memory[rd_ptr[DEPTH_LOG2-1:0]];
    memory_q2 <= memory_q;
  end
`endif

  // ENTRY BUFFERS
  // Two slots used in turn hold the entries ahead of the word selection, so
  // taking an entry only moves the read slot. A read is decided a cycle
  // before it is issued, so held counts the full slots, the two entries on
  // their way out of the memory and the one about to be read. The read
  // looks ahead only to the pop of a full entry (full_pop), which leaves
  // the window's end test off its path; the short last entry of a window
  // is followed by the gap between windows. The slots are tracked as the
  // head and the one behind it, so the head's state is a register.
  (* ram_style = "logic" *)
  logic [143:0] slot [2];
  logic         read_slot, write_slot;
  logic         head_valid, behind_valid; // the head slot and the slot after it are full
  logic [1:0]   word;                  // word of the head entry to send next
  logic         pop, full_pop;
  logic [1:0]   held;
  logic         held_low, held_two, more;
  logic [PTR_W-1:0] done_plus, unread;

  assign held       = 2'(head_valid) + 2'(behind_valid) + 2'(fetched) + 2'(fetched2) + 2'(fetch);
  assign held_low   = held < 2'd2;
  assign held_two   = held == 2'd2;
  assign done_plus  = done_ptr + 1'b1;
  assign rd_next    = rd_ptr + PTR_W'(fetch);
  assign more       = fetch ? unread > PTR_W'(1) : unread != '0;

  // Entries written and not yet read, as of the last cycle's write pointer
  always_ff @(posedge clk_tx)
    unread <= wr_tx - rd_next;

  always_ff @(posedge clk_tx) begin
    if (rst_tx || !serving) begin
      head_valid   <= 1'b0;
      behind_valid <= 1'b0;
      read_slot    <= 1'b0;
      write_slot   <= 1'b0;
      fetched      <= 1'b0;
      fetched2     <= 1'b0;
      fetch        <= 1'b0;
    end else begin
      fetched  <= fetch;
      fetched2 <= fetched;
      fetch   <= (held_low || (held_two && full_pop)) && more;

      // An entry from the memory fills the head slot when it is empty and
      // the slot behind it otherwise.
      head_valid   <= fetched2 || (pop ? behind_valid : head_valid);
      behind_valid <= pop ? fetched2 && behind_valid : behind_valid || (fetched2 && head_valid);
      if (pop)
        read_slot <= !read_slot;
      if (fetched2)
        write_slot <= !write_slot;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (fetched2)
      slot[write_slot] <= memory_q2;
  end

  // Out of service every entry is dropped, one every second cycle, so the
  // Gray code of the done pointer changes one bit at a time on its way to
  // clk_core. The pointer test is registered in the first cycle and used in
  // the second, which keeps it off the pointer's own carry chain; the write
  // pointer only grows in between, so no entry is dropped that was not
  // written. The link starts serving again only once it has caught up.
  logic drop_phase, behind;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      rd_ptr     <= '0;
      done_ptr   <= '0;
      done_gray  <= '0;
      drop_phase <= 1'b0;
      behind     <= 1'b0;
    end else begin
      if (!serving) begin
        drop_phase <= !drop_phase;
        if (!drop_phase) begin
          rd_ptr <= done_ptr;
          behind <= !caught_up;
        end else if (behind) begin
          rd_ptr   <= done_plus;
          done_ptr <= done_plus;
        end
      end else begin
        drop_phase <= 1'b0;
        rd_ptr     <= rd_next;
        done_ptr   <= pop ? done_plus : done_ptr;
      end
      done_gray <= to_gray(done_ptr);
    end
  end

  // WORD SELECTION
  logic [127:0] head_data;
  logic         head_last;
  logic [3:0]   head_bytes_m1;
  logic [31:0]  head_word;
  logic         end_word;             // last word of the window in the head entry
  logic         in_window, may_start;
  logic         sel_window, sel_end;
  logic [11:0]  word_index;
  logic [15:0]  lseq;

  assign head_data     = slot[read_slot][127:0];
  assign head_bytes_m1 = slot[read_slot][131:128];
  assign head_last     = slot[read_slot][132];
  assign head_word     = head_data[127 - 32 * word -: 32];
  assign end_word      = head_last && word == head_bytes_m1[3:2];

  // A window starts once START_ENTRIES of it are in the FIFO, since the
  // FIFO fills at least twice as fast as the link drains it. Every window
  // has at least two entries (21 bytes), so none waits for more than it has.
  // The count is tested by its high bits, which holds for 1 and 2 only.
  // The gap after the previous window and the start test are kept in one
  // register (may_start), so the selection is one gate from registers.
  if (START_ENTRIES < 1 || START_ENTRIES > 2) begin : g_start_check
    $error("link_tx supports START_ENTRIES of 1 or 2 only");
  end

  logic changed, settled;

  assign changed = pop || (fetched2 && !head_valid);

  always_ff @(posedge clk_tx) begin
    if (rst_tx || !serving) begin
      settled   <= 1'b0;
      may_start <= 1'b0;
    end else begin
      settled   <= head_valid && !changed;
      may_start <= !sel_window && settled && !changed && !in_window
                   && available[PTR_W-1:$clog2(START_ENTRIES)] != '0;
    end
  end

  // SELECTED WORD
  // The word index is used only with sel_window, so it does not wait for
  // the selection. The head word enters the delay line whether selected or
  // not. LSEQ, the zero bytes past a window's end and the zero words
  // between windows go into it on its way from the first delay stage to the
  // second. The index tests that pick the header fields are registers
  // (at_first for index 0, at_fourth for index 3), moved on with the index.
  logic [11:0] sel_index;
  logic [1:0]  sel_last_bytes;        // valid bytes - 1 in the window's last word
  logic        at_first, at_second, at_third, at_fourth;

  assign sel_index      = in_window ? word_index : 12'd0;
  assign sel_window     = serving && head_valid && (in_window || may_start);
  assign sel_end        = sel_window && end_word;
  assign sel_last_bytes = head_bytes_m1[1:0];
  assign pop            = sel_window && (end_word || word == 2'd3);
  assign full_pop       = sel_window && word == 2'd3;

  always_ff @(posedge clk_tx) begin
    if (rst_tx || !serving) begin
      in_window  <= 1'b0;
      word       <= '0;
      word_index <= '0;
      lseq       <= '0;
      at_first   <= 1'b1;
      at_second  <= 1'b0;
      at_third   <= 1'b0;
      at_fourth  <= 1'b0;
    end else begin
      if (sel_window) begin
        in_window  <= !sel_end;
        word       <= pop ? 2'd0 : word + 1'b1;
        word_index <= sel_index + 1'b1;
        at_first   <= sel_end || sel_index == 12'hfff;
        at_second  <= !sel_end && at_first;
        at_third   <= !sel_end && at_second;
        at_fourth  <= !sel_end && at_third;
        if (sel_end)
          lseq <= lseq + 1'b1;
      end
    end
  end

  // UNDERRUN
  // The link allows no gap inside a window, yet a window whose next entry
  // is late still drops its frame until the entry arrives. Each such gap is
  // counted, because the engine sees a broken window.
  logic dry, dry_last;

  assign dry = serving && in_window && !head_valid;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      dry_last      <= 1'b0;
      stat_underrun <= 1'b0;
    end else begin
      dry_last      <= dry;
      stat_underrun <= dry && !dry_last;
    end
  end

  // CRC CHECK WORD
  // The lane's CRC covers the header as the lane wrote it, so the sent CRC
  // is corrected by the CRC of the change made to LSEQ: that difference in
  // bytes 14 and 15 advanced over the TAIL_LEN + PAYLOAD_LEN bytes behind
  // them. A window damaged in the FIFO still arrives with a bad CRC.
  logic [10:0] payload_len;           // 1 to 2016
  logic [1:0]  single_bytes;          // TAIL_LEN + PAYLOAD_LEN + 2, modulo 4
  logic [15:0] lseq_change;           // the lane's LSEQ field against the link's
  logic [7:0]  tail_len;
  logic        load_delta;
  logic [31:0] crc_state;
  logic [63:0] patch;                 // the CRC change at its byte offset
  logic [9:0]  quad_left;
  logic        running;
  logic [11:0] crc_at;                // byte index of the first CRC byte
  logic [11:0] crc_word, crc_after;   // the CRC's first word and the word after it
  logic [9:0]  quad_bytes;

  assign quad_bytes = 10'((12'(tail_len) + 12'(payload_len) + 12'd2) >> 2);

  always_ff @(posedge clk_tx) begin
    if (sel_window && at_first)
      payload_len <= head_word[10:0];
    if (sel_window && at_fourth) begin
      tail_len     <= head_word[31:24];
      lseq_change  <= head_word[15:0] ^ lseq;
      single_bytes <= head_word[25:24] + payload_len[1:0] + 2'd2;
    end
  end

  // The zero bytes are taken as one to three single bytes, applied to the
  // difference before it is loaded, and groups of four, one per cycle.
  logic [31:0] start_state;
  logic [15:0] change_le;             // byte 14 of the change in the low byte

  assign change_le = {lseq_change[7:0], lseq_change[15:8]};

  always_comb begin
    for (int i = 0; i < 32; i++)
      case (single_bytes)
        2'd1:    start_state[i] = ^(change_le & SINGLE_1[16 * i +: 16]);
        2'd2:    start_state[i] = ^(change_le & SINGLE_2[16 * i +: 16]);
        2'd3:    start_state[i] = ^(change_le & SINGLE_3[16 * i +: 16]);
        default: start_state[i] = (i < 16) ? change_le[i % 16] : 1'b0;
      endcase
  end

  logic        load_state;
  logic [31:0] start_q;
  logic        quad_more;              // quad_left != 0, registered
  logic        advance;

  // The state register is enabled rather than fed back through a mux, and
  // the count test is registered, so each state bit is its XOR tree and
  // one load select.
  assign advance = running && quad_more;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      load_delta <= 1'b0;
      load_state <= 1'b0;
      running    <= 1'b0;
      // The first window's words 0 to 3 pass the marking before its own CRC
      // position is loaded. Positions past any window leave them unmarked,
      // as the old position does after a later reset.
      patch      <= '0;
      crc_at     <= 12'hFFC;
      crc_after  <= 12'hFFF;
    end else begin
      load_delta <= serving && sel_window && at_fourth;
      load_state <= load_delta;
      if (load_delta) begin
        start_q   <= start_state;
        quad_left <= quad_bytes;
        quad_more <= tail_len != 8'd0 || payload_len[10:1] != 10'd0;   // quad_bytes != 0
        crc_at    <= 12'd16 + 12'(tail_len) + 12'(payload_len);
      end
      if (load_state) begin
        running   <= 1'b1;
        crc_after <= crc_word + 12'd1;
      end else if (running) begin
        if (quad_more) begin
          quad_left <= quad_left - 1'b1;
          quad_more <= quad_left != 10'd1;
        end else begin
          patch   <= {crc_state[7:0], crc_state[15:8], crc_state[23:16], crc_state[31:24], 32'd0}
                     >> (8 * crc_at[1:0]);
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_tx)
    if (load_state || advance)
      crc_state <= load_state ? start_q : crc_quad(crc_state);

  // DELAY LINE
  // The CRC words are marked as they leave the first stage, once crc_at
  // of their window is known. crc_after is loaded a cycle after crc_at and
  // is still in time, because the word it marks is word 5 at the earliest.
  typedef struct packed {
    logic [31:0] word;
    logic        frame;
    logic        window;
    logic        last;
    logic [1:0]  last_bytes;
    logic        crc_first;           // holds the first CRC byte
    logic        crc_second;          // holds the rest of a CRC that straddles
  } stage_t;

  stage_t      stage [DELAY];
  stage_t      first, marked;
  logic [11:0] first_index;           // window word index of stage[0]
  logic        first_fourth;          // first_index is 3

  assign crc_word = {2'd0, crc_at[11:2]};
  assign first    = stage[0];

  always_comb begin
    marked            = first;
    marked.crc_first  = first.window && first_index == crc_word;
    marked.crc_second = first.window && first_index == crc_after;
    // A window ends at its sixth word at the earliest, so LSEQ has not yet
    // moved on since its fourth word was selected.
    if (first.window && first_fourth)
      marked.word[15:0] = lseq;
    if (first.window && first.last) begin
      case (first.last_bytes)
        2'd0:    marked.word[23:0] = 24'd0;
        2'd1:    marked.word[15:0] = 16'd0;
        2'd2:    marked.word[7:0]  = 8'd0;
        default: ;
      endcase
    end
    if (!first.window)
      marked.word = 32'd0;
  end

  always_ff @(posedge clk_tx) begin
    stage[0]     <= {head_word, sel_window, sel_window, sel_end, sel_last_bytes, 2'b00};
    first_index  <= sel_index;
    first_fourth <= at_fourth;
    stage[1]     <= marked;
    for (int i = 2; i < DELAY; i++)
      stage[i] <= stage[i-1];
  end

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk_tx)
    if (!rst_tx) begin
      if (at_first != (sel_index == 12'd0) || at_fourth != (sel_index == 12'd3)
          || first_fourth != (first_index == 12'd3))
        $fatal(1, "link_tx: index flags out of step with the word index");
      // Until the first CRC is loaded, crc_at and crc_after may mark words 0
      // to 3 differently. The patch is still zero then, so neither changes a
      // word, and the check starts at word 4.
      if (first.window && first_index >= 12'd4
          && (first_index == crc_after) != (first_index == crc_word + 12'd1))
        $fatal(1, "link_tx: CRC word after the first marked from a stale index");
    end
`endif

  // CRC PATCH AND OUTPUT
  stage_t      out_stage;
  logic [31:0] patched;
  logic        training;
  logic        window_out;            // last word of a window into the pin register

  assign out_stage   = stage[DELAY-1];
  assign window_out  = serving && out_stage.window && out_stage.last;

  always_comb begin
    patched = out_stage.word;
    if (out_stage.crc_first)
      patched = out_stage.word ^ patch[63:32];
    else if (out_stage.crc_second)
      patched = out_stage.word ^ patch[31:0];
  end

  logic [5:0] byte_count;
  logic [6:0] byte_sum;

  assign byte_sum = 7'(byte_count) + ((out_stage.window && out_stage.last) ? 7'(out_stage.last_bytes) + 7'd1
                                      : out_stage.window ? 7'd4 : 7'd0);

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      training    <= 1'b0;
      tx_word     <= 32'd0;
      tx_frame    <= 1'b0;
      stat_unit   <= 1'b0;
      byte_count  <= '0;
    end else if (!serving) begin
      // Words of 1111 and 0000 in turn on every pair.
      training    <= !training;
      tx_word     <= {32{!training}};
      tx_frame    <= !training;
      stat_unit   <= 1'b0;
    end else begin
      tx_word     <= patched;
      tx_frame    <= out_stage.frame;
      stat_unit   <= byte_sum[6];
      byte_count  <= byte_sum[5:0];
    end
  end

  // A clk_tx reset also clears the serializers, which send a word during
  // the second cycle after it enters the pin register. A window therefore
  // counts as sent on the third edge after its last word entered the pin
  // register, and only if no reset came in between. A loss alone stops no
  // word that is already in the pin register.
  logic [2:0] out_delay;
  logic       window_sent;

  assign window_sent = out_delay[2];

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      out_delay   <= '0;
      stat_window <= 1'b0;
    end else begin
      out_delay   <= {out_delay[1:0], window_out};
      stat_window <= window_sent;
    end
  end

  // WINDOW COUNTS
  // Each window's fate is decided here once: it is sent if its last word
  // enters the pin register while the link serves, and discarded otherwise.
  // The scheduler takes its record pops, unit returns and counts from these
  // counts and from the serving flag. A clk_tx reset leaves the counts
  // alone, because a jump would read as windows sent; they power up at zero,
  // and the scheduler starts from their present value after its own reset.
  // A count steps at most once per six words, so its Gray code crosses one
  // bit at a time.
  /* verilator lint_off PROCASSINIT */
  logic [COUNT_W-1:0] started_count = '0, started_gray = '0;
  logic [COUNT_W-1:0] sent_count = '0, sent_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [COUNT_W-1:0] started_next, sent_next;
  logic               window_started;

  assign window_started = sel_window && at_first;
  assign started_next   = started_count + 1'b1;
  assign sent_next      = sent_count + 1'b1;

  always_ff @(posedge clk_tx) begin
    if (!rst_tx && window_started) begin
      started_count <= started_next;
      started_gray  <= started_next ^ (started_next >> 1);
    end
    if (!rst_tx && window_sent) begin
      sent_count <= sent_next;
      sent_gray  <= sent_next ^ (sent_next >> 1);
    end
  end

  logic [COUNT_W-1:0] started_seen, sent_seen;

  cdc_sync #(.WIDTH(COUNT_W)) started_sync (.clk(clk_core), .d(started_gray), .q(started_seen));
  cdc_sync #(.WIDTH(COUNT_W)) sent_sync (.clk(clk_core), .d(sent_gray), .q(sent_seen));
  cdc_sync serving_sync (.clk(clk_core), .d(serving), .q(tx_serving));

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < COUNT_W; i++) begin
      windows_started[i] <= ^(started_seen >> i);
      windows_sent[i]    <= ^(sent_seen >> i);
    end
  end

endmodule
