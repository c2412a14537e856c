// Asynchronous FIFO with gray-coded pointers in LUT RAM.
module cdc_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter int SPARE      = 0,       // entries a writer may still send after wr_ready falls
  parameter bit OUT_STAGE  = 1'b0,    // read data, valid and ready through a skid buffer
  parameter bit STAMPED    = 1'b0,    // rd_stamp in use
  parameter int STAMP_W    = 1
) (
  input  logic             wr_clk,
  // Each reset also sets its side's request flop asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             wr_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,

  input  logic             rd_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rd_rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  input  logic             rd_ready,

  // ARRIVAL STAMPS, rd_clk
  input  logic [STAMP_W-1:0] rd_stamp_now,
  output logic [STAMP_W-1:0] rd_stamp,    // rd_stamp_now when the entry became visible

  // ENTRY COUNTS, rd_clk, from zero at each reset
  output logic [DEPTH_LOG2+1:0] rd_visible,  // entries the read side has seen
  output logic [DEPTH_LOG2+1:0] rd_index     // entries before the one in rd_data
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;
  localparam logic [PW-1:0] FULL_AT = PW'(1) << DEPTH_LOG2;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] binary;
    binary[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];
  logic [PW-1:0]    wr_binary, wr_gray, rd_gray_seen, rd_seen;
  logic [PW-1:0]    rd_binary, rd_gray, wr_gray_seen, wr_seen;
  logic             full, write, read;

  // RESET HANDSHAKE
  // A reset of either side empties the FIFO. Each side raises a request that
  // the other side acknowledges with its pointers at zero, and both ports
  // stay closed until both requests and acknowledges have fallen, so neither
  // side ever compares against a pointer of the other from before the reset.
  // The request is set asynchronously so that the partner learns of the
  // reset even while this side's clock is stopped.
  logic wr_ack_seen, rd_request_seen, wr_closed;
  logic rd_ack_seen, wr_request_seen, rd_closed;

  // Start values as the device's configuration leaves them, a request set
  // and an acknowledge clear. Without them a simulation that begins in
  // reset carries an unknown around the handshake into the pointers.
  /* verilator lint_off PROCASSINIT */
  logic wr_request = 1'b1, rd_request = 1'b1;
  logic wr_ack = 1'b0, rd_ack = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst)
      wr_request <= 1'b1;
    else if (rd_ack_seen)
      wr_request <= 1'b0;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)
      rd_request <= 1'b1;
    else if (wr_ack_seen)
      rd_request <= 1'b0;
  end

  cdc_sync wr_request_sync (.clk(rd_clk), .d(wr_request), .q(wr_request_seen));
  cdc_sync rd_request_sync (.clk(wr_clk), .d(rd_request), .q(rd_request_seen));
  cdc_sync rd_ack_sync     (.clk(wr_clk), .d(rd_ack),     .q(rd_ack_seen));
  cdc_sync wr_ack_sync     (.clk(rd_clk), .d(wr_ack),     .q(wr_ack_seen));

  cdc_sync #(.WIDTH(PW)) rd_gray_sync (.clk(wr_clk), .d(rd_gray), .q(rd_gray_seen));
  cdc_sync #(.WIDTH(PW)) wr_gray_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_seen));

  always_ff @(posedge wr_clk)
    wr_ack <= rd_request_seen;

  always_ff @(posedge rd_clk)
    rd_ack <= wr_request_seen;

  // The closed flags are registered, and the reset of a side closes its own
  // port at once.
  always_ff @(posedge wr_clk)
    wr_closed <= wr_rst || wr_request || rd_ack_seen || rd_request_seen || wr_ack;

  logic rd_closing;

  assign rd_closing = rd_rst || rd_request || wr_ack_seen || wr_request_seen || rd_ack;

  always_ff @(posedge rd_clk)
    rd_closed <= rd_closing;

  // POINTERS
  // Each side sends its gray pointer a cycle after its binary one and takes
  // the other side's pointer a cycle after its synchronizer, as binary. Both
  // delays only make the FIFO look fuller or emptier than it is, and they
  // keep the full and empty compares down to registers and one multiplexer.

  // WRITE SIDE
  // With SPARE set, wr_ready falls while fewer than SPARE + 1 entries are
  // free, and a write is still taken until the FIFO is full. A writer whose
  // ready reaches it through registers sends at most SPARE entries after
  // ready falls.
  logic low;

  assign wr_ready = !low && !wr_closed && !wr_rst;
  assign write    = wr_valid && !full && !wr_closed && !wr_rst;

  if (SPARE == 0) begin : g_no_spare
    assign low = full;
  end else begin : g_spare
    logic [PW-1:0] used_next;

    assign used_next = wr_binary + PW'(write) - rd_seen;

    always_ff @(posedge wr_clk) begin
      if (wr_closed)
        low <= 1'b0;
      else
        low <= used_next >= PW'(DEPTH - SPARE);
    end

`ifndef SYNTHESIS
    // CHECKS
    always @(posedge wr_clk)
      if (wr_valid && full && !wr_closed && !wr_rst)
        $fatal(1, "cdc_fifo: write to a full FIFO, more than SPARE entries sent after ready fell");
`endif
  end

  always_ff @(posedge wr_clk) begin
    if (wr_closed) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      rd_seen   <= '0;
      full      <= 1'b0;
    end else begin
      if (write)
        wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary);
      rd_seen   <= from_gray(rd_gray_seen);
      full      <= write ? (wr_binary + PW'(1)) == (rd_seen ^ FULL_AT) : wr_binary == (rd_seen ^ FULL_AT);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write)
      memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // READ SIDE
  // The output stage leaves the memory read off the reader's paths. It
  // empties with the FIFO, so no entry from before a reset of either side
  // is delivered after it. The pointers advance by their enable rather than
  // by a carry input, and filled is the registered open and not-empty state,
  // so the reader's valid is one gate from registers.
  logic             fifo_valid, fifo_ready, filled, empty_next;
  logic [WIDTH-1:0] fifo_data;
  logic [PW-1:0]    wr_seen_next;

  assign fifo_valid   = filled && !rd_rst;
  assign read         = fifo_valid && fifo_ready;
  assign fifo_data    = memory[rd_binary[DEPTH_LOG2-1:0]];
  assign wr_seen_next = from_gray(wr_gray_seen);

  // An entry's stamp is written in the cycle in which the read side first
  // sees it, which is no later than the cycle before it can be read. The
  // writer adds at most one entry per read cycle, which the check below
  // covers.
  logic [STAMP_W-1:0] stamp_memory [DEPTH];
  logic [STAMP_W-1:0] fifo_stamp;

  always_ff @(posedge rd_clk) begin
    if (STAMPED && !rd_closed && wr_seen_next != wr_seen)
      stamp_memory[wr_seen[DEPTH_LOG2-1:0]] <= rd_stamp_now;
  end

  assign fifo_stamp = stamp_memory[rd_binary[DEPTH_LOG2-1:0]];

  // The counts run one bit wider than the pointers, so that an entry held
  // in the output stage still compares in order with every visible one.
  // The step is taken at the pointers' width, where it wraps with them.
  logic [PW:0]   read_count;
  logic [PW-1:0] seen_step;

  assign seen_step = wr_seen_next - wr_seen;

  always_ff @(posedge rd_clk) begin
    if (rd_closed) begin
      rd_visible <= '0;
      read_count <= '0;
    end else begin
      rd_visible <= rd_visible + (PW+1)'(seen_step);
      if (read)
        read_count <= read_count + 1'b1;
    end
  end

  if (OUT_STAGE) begin : g_out_stage
    logic stage_valid;

    skid_buffer #(.WIDTH(WIDTH + STAMP_W + PW + 1)) stage (
      .clk       (rd_clk),
      .clear     (rd_closed || rd_rst),
      .in_data   ({read_count, fifo_stamp, fifo_data}),
      .in_valid  (fifo_valid),
      .in_ready  (fifo_ready),
      .out_data  ({rd_index, rd_stamp, rd_data}),
      .out_valid (stage_valid),
      .out_ready (rd_ready)
    );

    assign rd_valid = stage_valid && !rd_closed && !rd_rst;
  end else begin : g_direct
    assign rd_valid   = fifo_valid;
    assign rd_data    = fifo_data;
    assign rd_stamp   = fifo_stamp;
    assign rd_index   = read_count;
    assign fifo_ready = rd_ready;
  end

  assign empty_next = read ? (rd_binary + PW'(1)) == wr_seen : rd_binary == wr_seen;

  always_ff @(posedge rd_clk) begin
    if (rd_closed) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      wr_seen   <= '0;
      filled    <= 1'b0;
    end else begin
      if (read)
        rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary);
      wr_seen   <= wr_seen_next;
      filled    <= !empty_next && !rd_closing;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // A reset of the write side can reach the read side as a pointer jump in
  // the cycle in which rd_closing is already high. The read side closes in
  // the next cycle and drops what it saw, so that cycle is left out.
  always_ff @(posedge rd_clk) begin
    if (STAMPED && !rd_closed && !rd_closing)
      assert (PW'(wr_seen_next - wr_seen) <= PW'(1))
        else $error("cdc_fifo: %0d entries seen in one read cycle, one stamp written",
                    PW'(wr_seen_next - wr_seen));
    if (!rd_closed)
      assert ((PW+1)'(rd_visible - read_count) <= (PW+1)'(DEPTH))
        else $error("cdc_fifo: %0d entries seen and %0d read, more than the depth apart",
                    rd_visible, read_count);
  end
`endif

endmodule
