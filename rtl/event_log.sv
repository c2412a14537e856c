// Event log: 512 entries in block RAM, written in clk_core and read in clk_reg.
module event_log #(
  parameter int SOURCES = 2
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  // rst_reg also requests the reset of the clk_core side through its own
  // synchronizer, so it is used both ways on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_reg,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        event_valid [SOURCES],   // clk_core
  input  logic [31:0] event_word [SOURCES],
  output logic        lost,                    // clk_core, one event lost

  output logic [9:0]  count,                   // clk_reg, 0 to 512
  output logic [31:0] head,                    // oldest entry, zero if empty
  input  logic        pop
);

  localparam int DEPTH = 512;
  localparam int SW    = SOURCES > 1 ? $clog2(SOURCES) : 1;

  // RESETS
  // Both sides are reset from rst_reg, which reaches the clk_core side at
  // once and leaves it at least three clk_core cycles after the clk_reg
  // side. Both pointers are therefore zero, and seen as zero by the other
  // side, before the write side starts again.
  logic rst_core;

  reset_sync core_reset (.clk(clk_core), .arst(rst_reg), .rst(rst_core));

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // MERGE
  // One event is written per cycle: the held event first, then the sources
  // in round-robin order. One event that cannot be written is held, but only
  // when the log keeps a free word for it after this cycle, so it is written
  // in the next cycle and the log never takes more than 512 events. Any
  // other event is lost and counted. Losses of several sources in one cycle
  // wait in a backlog that sends one lost pulse per cycle.
  logic [31:0]        held_word, write_word;
  logic               held, hold_next, full, write;
  logic [31:0]        hold_word_next;
  logic [$clog2(SOURCES+1)-1:0] lost_now;
  logic [7:0]         backlog;
  logic [8:0]         owed;
  logic [SW-1:0]      turn;
  logic               fits_now, fits_one;   // free words left: at least one, more than one

  always_comb begin
    write          = held && !full;
    write_word     = held_word;
    hold_next      = 1'b0;
    hold_word_next = held_word;
    lost_now       = '0;
    for (int k = 0; k < SOURCES; k++) begin
      logic [SW:0] s;
      s = (SW+1)'(turn) + (SW+1)'(k);
      if (s >= (SW+1)'(SOURCES))
        s -= (SW+1)'(SOURCES);
      if (event_valid[s[SW-1:0]]) begin
        if (!write && !full) begin
          write      = 1'b1;
          write_word = event_word[s[SW-1:0]];
        end else if (!hold_next && (!held || write) && (write ? fits_one : fits_now)) begin
          hold_next      = 1'b1;
          hold_word_next = event_word[s[SW-1:0]];
        end else
          lost_now += 1'b1;
      end
    end
    owed       = {1'b0, backlog} + 9'(lost_now);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      turn    <= '0;
      backlog <= '0;
      lost    <= 1'b0;
      held    <= 1'b0;
    end else begin
      turn <= (32'(turn) == SOURCES - 1) ? '0 : turn + 1'b1;
      if (hold_next || (held && write)) begin
        held      <= hold_next;
        held_word <= hold_word_next;
      end

      // The backlog saturates at 255 losses in one burst of several sources.
      lost <= owed != '0;
      if (owed > 9'h100)
        backlog <= 8'hFF;
      else if (owed != '0)
        backlog <= 8'(owed - 9'd1);
    end
  end

  // WRITE POINTER
  // The read pointer seen here is registered once more after its
  // synchronizer. It only ever trails, so the room left may show too little
  // but never too much, and the compares start from registers.
  logic [9:0] wr_binary, wr_gray, rd_gray_seen, rd_gray, limit;

  cdc_sync #(.WIDTH(10)) rd_gray_sync (.clk(clk_core), .d(rd_gray), .q(rd_gray_seen));

  assign full     = !fits_now;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      limit     <= 10'h200;
      fits_now  <= 1'b1;
      fits_one  <= 1'b1;
    end else begin
      logic [9:0] next, room;
      next      = wr_binary + 10'(write);
      wr_binary <= next;
      wr_gray   <= next ^ (next >> 1);
      limit     <= from_gray(rd_gray_seen) + 10'h200;
      room      = limit - next;
      fits_now  <= room != 10'd0;
      fits_one  <= room > 10'd1;
    end
  end

  // RAM
  (* ram_style = "block" *) logic [31:0] entries [DEPTH];
  logic [31:0] read_word;
  logic [9:0]  rd_binary, rd_next;

  always_ff @(posedge clk_core)
    if (write)
      entries[wr_binary[8:0]] <= write_word;

  always_ff @(posedge clk_reg)
    read_word <= entries[rd_next[8:0]];

  // READ SIDE
  // The RAM reads the oldest entry in every cycle, at the pointer that
  // follows a pop, so the head is ready in the cycle in which the count shows
  // it. The count trails the write by the synchronizer.
  logic [9:0] wr_gray_seen, wr_seen;

  cdc_sync #(.WIDTH(10)) wr_gray_sync (.clk(clk_reg), .d(wr_gray), .q(wr_gray_seen));


  assign wr_seen = from_gray(wr_gray_seen);

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      count     <= '0;
    end else begin
      rd_binary <= rd_next;
      rd_gray   <= rd_next ^ (rd_next >> 1);
      count     <= wr_seen - rd_next;
    end
  end

  assign rd_next = rst_reg ? '0 : rd_binary + 10'(pop && count != '0);
  assign head    = count != '0 ? read_word : 32'd0;

endmodule
