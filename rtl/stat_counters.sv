// Statistics counters in block RAM, fed by pulse vectors from other domains.
module stat_counters #(
  parameter int SOURCES  = 3,
  parameter int COUNTERS = 29,
  parameter int WIDTH    = 7,          // accumulator bits in a source domain
  parameter int INDEX_W  = $clog2(COUNTERS),
  parameter int AMOUNT_INDEX  = 26,     // counter that also adds source_amount
  parameter int AMOUNT_SOURCE = 0,      // domain of source_amount
  parameter int AMOUNT_W      = 12,
  parameter int AMOUNT_SUM_W  = 18      // accumulator bits of the amount
) (
  input  logic                clk,     // clk_reg
  // rst also requests the reset of every source domain through its own
  // synchronizer, so it is used both ways on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [SOURCES-1:0]  source_clk,
  input  logic [COUNTERS-1:0] source_pulse [SOURCES],
  input  logic [AMOUNT_W-1:0] source_amount,  // added to counter AMOUNT_INDEX every cycle
  input  logic [COUNTERS-1:0] local_pulse,    // clk_reg

  input  logic                read_enable,
  input  logic [INDEX_W-1:0]  read_index,
  output logic [31:0]         read_data       // two cycles after read_enable
);

  localparam int SLOTS = SOURCES + 1;       // the last one is the local count

  // SOURCE DOMAINS
  // Each domain counts its pulses in free-running accumulators. When the
  // register side has taken the last snapshot, the accumulators are copied
  // to hold registers and the request toggles. The register side adds the
  // difference to the value it saw last time, which the RAM keeps next to
  // the counter, and toggles the acknowledge once it has visited every
  // counter. A snapshot is therefore taken at most 2 + 1 + COUNTERS + 4
  // clk_reg cycles and 3 source cycles after the one before, 0.72 us for 29
  // counters, plus one cycle for each host read in between. Host reads come
  // at most once per QSPI transaction (1.4 us), so at 150 MHz at most 114
  // pulses fall between two snapshots, fewer than the 128 that a WIDTH of 7
  // tells apart.
  logic [SOURCES-1:0] request, ack, request_seen;
  logic [WIDTH-1:0]   selected [SLOTS];
  logic [INDEX_W-1:0] read_address, fetched_index;
  logic [AMOUNT_SUM_W-1:0] amount_hold;

  for (genvar d = 0; d < SOURCES; d++) begin : source
    logic             source_rst, ack_seen, snapshot;
    logic [WIDTH-1:0] accumulator [COUNTERS];
    logic [WIDTH-1:0] hold [COUNTERS];

    reset_sync source_reset (.clk(source_clk[d]), .arst(rst), .rst(source_rst));
    cdc_sync   ack_sync (.clk(source_clk[d]), .d(ack[d]), .q(ack_seen));

    assign snapshot = request[d] == ack_seen;

    always_ff @(posedge source_clk[d]) begin
      if (source_rst) begin
        request[d] <= 1'b0;
        for (int i = 0; i < COUNTERS; i++) begin
          accumulator[i] <= '0;
          hold[i]        <= '0;
        end
      end else begin
        if (snapshot)
          request[d] <= !request[d];
        for (int i = 0; i < COUNTERS; i++) begin
          accumulator[i] <= accumulator[i] + WIDTH'(source_pulse[d][i]);
          if (snapshot)
            hold[i] <= accumulator[i];
        end
      end
    end

    // The amount has an accumulator of its own. Between two snapshots the
    // links finish at most the 2 x 32 windows in their records and what
    // they send in 0.76 us, about 130,000 bytes, so 18 bits tell every
    // step apart.
    if (d == AMOUNT_SOURCE) begin : amount
      logic [AMOUNT_SUM_W-1:0] amount_accumulator;

      always_ff @(posedge source_clk[d]) begin
        if (source_rst) begin
          amount_accumulator <= '0;
          amount_hold        <= '0;
        end else begin
          amount_accumulator <= amount_accumulator + AMOUNT_SUM_W'(source_amount);
          if (snapshot)
            amount_hold <= amount_accumulator;
        end
      end
    end

    cdc_sync request_sync (.clk(clk), .d(request[d]), .q(request_seen[d]));

    // Taken in clk_reg while the snapshot stands still.
    always_ff @(posedge clk)
      selected[d] <= hold[fetched_index];
  end

  // LOCAL COUNTS
  // clk_reg pulses are counted the same way and read directly.
  logic [WIDTH-1:0] local_count [COUNTERS];

  always_ff @(posedge clk)
    for (int i = 0; i < COUNTERS; i++)
      if (rst)
        local_count[i] <= '0;
      else
        local_count[i] <= local_count[i] + WIDTH'(local_pulse[i]);

  always_ff @(posedge clk)
    selected[SOURCES] <= local_count[fetched_index];

  // WALK
  // The walk visits the counters in turn, one per cycle unless a host read
  // takes the RAM. A domain with a new snapshot joins at the counter being
  // visited and leaves when the walk comes back to it.
  logic [INDEX_W-1:0] index, write_index, issued_index;
  logic [SOURCES-1:0] active, enter, leave, members, issued_members;
  logic [INDEX_W-1:0] start [SOURCES];
  logic               clearing, host_read, issue, issued, write;
  logic [31:0]        write_count;
  logic [WIDTH-1:0]   write_last [SLOTS];

  assign host_read = read_enable && !clearing;
  assign issue     = !clearing && !host_read;

  always_comb
    for (int d = 0; d < SOURCES; d++) begin
      enter[d]    = issue && !active[d] && request_seen[d] != ack[d];
      leave[d]   = issue && active[d] && index == start[d];
      members[d] = enter[d] || (active[d] && !leave[d]);
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      index    <= '0;
      active   <= '0;
      ack      <= request_seen;
    end else begin
      if (clearing || issue)
        index <= (32'(index) == COUNTERS - 1) ? '0 : index + 1'b1;
      if (clearing && 32'(index) == COUNTERS - 1)
        clearing <= 1'b0;
      for (int d = 0; d < SOURCES; d++) begin
        if (enter[d]) begin
          active[d] <= 1'b1;
          start[d]  <= index;
        end else if (leave[d]) begin
          active[d] <= 1'b0;
          ack[d]    <= !ack[d];
        end
      end
    end
  end

  // PIPELINE
  // The RAM word holds the counter and the last value seen of every slot.
  // The RAM output is registered, so a word is read in two cycles and
  // written in the third; the walk comes back to a word only after
  // COUNTERS cycles. The hold selection runs in the middle cycle.
  localparam int WORD = 32 + SLOTS * WIDTH;

  logic [WORD-1:0]    ram_latch, ram_word;
  logic [SOURCES-1:0] fetched_members;
  logic               fetched;

  always_ff @(posedge clk) begin
    fetched         <= issue && !rst;
    fetched_index   <= read_address;
    fetched_members <= members;
    issued          <= fetched && !rst;
    issued_index    <= fetched_index;
    issued_members  <= fetched_members;
  end

  // The amount's step is taken in the middle cycle, against the last value
  // seen, which is kept in a register because only one counter has it. The
  // amount's counter takes that step in place of the pulse steps, so its
  // pulse bits must be zero, and the step only selects the adder's input.
  logic [AMOUNT_SUM_W-1:0] amount_last, amount_selected, amount_step;
  logic                    amount_issued;

  always_ff @(posedge clk) begin
    amount_selected <= amount_hold;
    amount_step     <= amount_hold - amount_last;
    amount_issued   <= fetched && !rst && 32'(fetched_index) == AMOUNT_INDEX && fetched_members[AMOUNT_SOURCE];
  end

  always_ff @(posedge clk)
    if (rst)
      amount_last <= '0;
    else if (amount_issued)
      amount_last <= amount_selected;

  // The steps of all slots are summed first, so only one adder is 32 bits.
  logic [WIDTH+1:0] delta;

  always_comb begin
    delta = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic [WIDTH-1:0] last, step;
      last = ram_word[32 + s * WIDTH +: WIDTH];
      step = selected[s] - last;                 // modulo 2 ** WIDTH
      if (s == SOURCES || issued_members[s]) begin
        delta        += (WIDTH+2)'(step);
        write_last[s] = selected[s];
      end else
        write_last[s] = last;
    end
    write_count = ram_word[31:0] + (amount_issued ? 32'(amount_step) : 32'(delta));
  end

  assign write       = clearing || issued;
  assign write_index = clearing ? index : issued_index;

  // RAM
  (* ram_style = "block" *) logic [WORD-1:0] counters [2 ** INDEX_W];
  logic [WORD-1:0]    write_word;
  logic               collide;
  logic [31:0]        collide_value;

  always_comb begin
    write_word = '0;
    if (!clearing) begin
      write_word[31:0] = write_count;
      for (int s = 0; s < SLOTS; s++)
        write_word[32 + s * WIDTH +: WIDTH] = write_last[s];
    end
  end

  assign read_address = host_read ? read_index : index;

  always_ff @(posedge clk) begin
    if (write)
      counters[write_index] <= write_word;
    ram_latch <= counters[read_address];
    ram_word  <= ram_latch;
  end

  // A host read of a word while it is being written returns the new value;
  // one written while the read is in flight is seen on the next read.
  always_ff @(posedge clk) begin
    if (host_read) begin
      collide       <= write && read_index == write_index;
      collide_value <= write_word[31:0];
    end
  end

  // The clear after a reset keeps the RAM port for COUNTERS cycles, while
  // the register port already runs. A read in that time returns 0, which
  // every counter holds once the clear has passed it, because no count
  // enters the RAM before the clear ends.
  logic blank;

  always_ff @(posedge clk)
    if (read_enable)
      blank <= clearing;

  assign read_data = blank ? '0 : collide ? collide_value : ram_word[31:0];

endmodule
