// Register file behind the QSPI port, with statistics, event log and interrupt.
module reg_block #(
  parameter int          EVENT_SOURCES = 2,      // ingress_core, flow-state engine
  parameter logic [31:0] RELEASE       = 32'h0000_0101
) (
  input  logic        clk_reg,
  // rst_reg also requests the resets of the statistics and event log sides
  // in other domains through their own synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_reg,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_reg_board,      // reset_n or a PLL out of lock, not CONTROL bit 4
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_rx,
  input  logic        clk_tx,

  // QSPI PADS
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_enable,
  output logic        irq_n,

  // FLOW COMMANDS, clk_core
  output logic        flow_cmd_valid,
  input  logic        flow_cmd_ready,
  output logic [16:0] flow_cmd_flow,
  output logic [1:0]  flow_cmd_op,
  output logic [normalizer_pkg::READ_TAG_W-1:0] flow_cmd_tag,

  // FLOW READ ANSWERS, clk_core
  input  normalizer_pkg::read_answer_t read_answer [normalizer_pkg::LANES],
  input  logic        read_answer_valid [normalizer_pkg::LANES],

  // EVENTS, clk_core
  input  logic        event_valid [EVENT_SOURCES],
  input  logic [31:0] event_word [EVENT_SOURCES],

  // STATISTICS
  // Bits without a counter in the register map are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] stat_core,          // clk_core
  input  logic [31:0] stat_rx,            // clk_rx
  input  logic [31:0] stat_tx,            // clk_tx
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] stat_core_bytes,    // clk_core, payload bytes of bypass windows sent
  input  logic        latency_valid [2],  // clk_core, one sample per link
  input  logic [15:0] latency [2],

  // CONTROL
  output logic [3:0]  soft_reset,         // clk_reg: rx, core, sram, tx
  output logic        register_reset,     // clk_reg, cleared by the reset it requests
  output logic [1:0]  link_enable,        // clk_core

  // STATUS
  input  logic        rx_trained,         // clk_rx
  input  logic        rx_ready,           // clk_core
  input  logic        clear_done,         // clk_core
  input  logic [1:0]  link_in_service,    // clk_core
  input  logic [2:0]  pll_lock,           // asynchronous: core, sram, egress

  // INTERRUPT CAUSES, clk_core pulses
  // ingress loss, link 0 loss, link 1 loss, then the three recoveries
  input  logic [5:0]  irq_cause
);

  import normalizer_pkg::FLOW_W;
  import normalizer_pkg::LANES;
  import normalizer_pkg::READ_TAG_W;
  import normalizer_pkg::CMD_READ;
  import normalizer_pkg::read_answer_t;

  // REGISTER MAP
  localparam logic [15:0] ID              = 16'h0000;
  localparam logic [15:0] VERSION         = 16'h0001;
  localparam logic [15:0] CONTROL         = 16'h0002;
  localparam logic [15:0] STATUS          = 16'h0003;
  localparam logic [15:0] IRQ_STATUS      = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE      = 16'h0005;
  localparam logic [15:0] FLOW_CMD        = 16'h0010;
  localparam logic [15:0] FLOW_CMD_STATUS = 16'h0011;
  localparam logic [15:0] FLOW_READ_FLOW  = 16'h0012;
  localparam logic [15:0] FLOW_READ_STATE = 16'h0013;
  localparam logic [15:0] FLOW_READ_WSEQ  = 16'h0014;
  localparam logic [15:0] FLOW_READ_WINDOWS = 16'h0015;
  localparam logic [15:0] FLOW_READ_BYTES_LOW  = 16'h0016;
  localparam logic [15:0] FLOW_READ_BYTES_HIGH = 16'h0017;
  localparam logic [15:0] EVENT_COUNT     = 16'h0020;
  localparam logic [15:0] EVENT_POP       = 16'h0021;
  localparam logic [15:0] EVENT_LOST      = 16'h0022;
  localparam logic [15:0] STATISTICS      = 16'h0100;   // to 0x011F
  localparam logic [15:0] LATENCY_MAX     = 16'h0116;

  localparam logic [31:0] ID_VALUE        = 32'h4E52_4D31;
  localparam int          IGNORED_CMD     = 'h15;       // statistics index
  localparam int          COUNTERS        = 'h1D;       // RAM words for 0x0100 to 0x011C
  localparam int          LOST_INDEX      = 'h16;       // hidden word under LATENCY_MAX
  localparam int          UNDERRUN_INDEX  = 'h17;       // two counters, clk_tx only
  localparam int          BYPASS_INDEX    = 'h19;       // first of four, clk_core only
  localparam int          BYPASS_BYTES    = 'h1A;       // adds stat_core_bytes

  // QSPI PORT
  logic [15:0] address;
  logic        write_valid, read_start, read_commit, read_data_valid;
  logic [31:0] read_data;
  // Bits above the widest register field are ignored on writes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  qspi_slave port (
    .clk(clk_reg), .rst(rst_reg),
    .sck(qspi_sck), .cs_n(qspi_cs_n), .io_in(qspi_io_in), .io_out(qspi_io_out), .io_enable(qspi_io_enable),
    .address, .write_valid, .write_data, .read_start, .read_data_valid, .read_data, .read_commit
  );

  // STATUS CROSSINGS
  logic       rx_trained_seen, rx_ready_seen, clear_done_seen;
  logic [1:0] in_service_seen;
  logic [2:0] lock_seen;

  cdc_sync #(.WIDTH(8)) status_sync (
    .clk(clk_reg),
    .d({rx_trained, rx_ready, clear_done, link_in_service, pll_lock}),
    .q({rx_trained_seen, rx_ready_seen, clear_done_seen, in_service_seen, lock_seen})
  );

  // CONTROL
  // A write with bit 4 set requests a clk_reg reset and changes nothing else,
  // because the reset returns every field to its reset value a few cycles
  // later. The clock and reset unit stretches the request, which this reset
  // clears again.
  logic [1:0] link_enable_reg;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      soft_reset      <= '0;
      register_reset  <= 1'b0;
      link_enable_reg <= 2'b11;
    end else if (write_valid && address == CONTROL) begin
      if (write_data[4])
        register_reset <= 1'b1;
      else begin
        soft_reset      <= write_data[3:0];
        link_enable_reg <= write_data[9:8];
      end
    end
  end

  cdc_sync #(.WIDTH(2)) link_enable_sync (.clk(clk_core), .d(link_enable_reg), .q(link_enable));

  // EVENT LOG
  logic [9:0]  event_count;
  logic [31:0] event_head;
  logic        event_lost, event_pop, overflow;

  event_log #(.SOURCES(EVENT_SOURCES)) log (
    .clk_core, .clk_reg, .rst_reg,
    .event_valid, .event_word, .lost(event_lost),
    .count(event_count), .head(event_head), .pop(event_pop)
  );

  // The clk_core side of these crossings follows rst_reg, like the event log.
  // It also sets the reset request of the latency FIFO asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_reg_core;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync reg_reset_core (.clk(clk_core), .arst(rst_reg), .rst(rst_reg_core));

  // Causes close together merge into one interrupt, so busy is not needed.
  logic [5:0] cause_seen;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_pulse overflow_pulse (
    .src_clk(clk_core), .src_rst(rst_reg_core), .src_pulse(event_lost), .src_busy(),
    .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_pulse(overflow)
  );

  for (genvar i = 0; i < 6; i++) begin : cause
    cdc_pulse crossing (
      .src_clk(clk_core), .src_rst(rst_reg_core), .src_pulse(irq_cause[i]), .src_busy(),
      .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_pulse(cause_seen[i])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // STATISTICS
  // Register 0x0116 reads the latency maximum, so its RAM word counts lost
  // events instead. EVENT_LOST reads that word less the count at the last
  // completed read, so a read clears it without a write to the RAM. Vector
  // bits 0x16, 0x1A and from 0x1D up have no pulse counter. Counter 0x011A
  // adds the byte counts of clk_core instead.
  logic [COUNTERS-1:0] source_pulse [3];
  logic [COUNTERS-1:0] local_pulse;
  logic                stat_read, ignored;
  logic [4:0]          stat_index;
  logic [31:0]         stat_data;

  assign source_pulse[0] = {stat_core[COUNTERS-1:BYPASS_BYTES+1], 1'b0, stat_core[BYPASS_INDEX],
                            2'b00, event_lost, stat_core[LOST_INDEX-1:0]};
  assign source_pulse[1] = {7'd0, stat_rx[LOST_INDEX-1:0]};
  assign source_pulse[2] = {4'd0, stat_tx[UNDERRUN_INDEX+1:UNDERRUN_INDEX], 1'b0, stat_tx[LOST_INDEX-1:0]};
  assign local_pulse     = COUNTERS'(ignored) << IGNORED_CMD;

  stat_counters #(
    .SOURCES(3), .COUNTERS(COUNTERS), .WIDTH(7),
    .AMOUNT_INDEX(BYPASS_BYTES), .AMOUNT_SOURCE(0), .AMOUNT_W(12), .AMOUNT_SUM_W(18)
  ) statistics (
    .clk(clk_reg), .rst(rst_reg),
    .source_clk({clk_tx, clk_rx, clk_core}), .source_pulse, .source_amount(stat_core_bytes), .local_pulse,
    .read_enable(stat_read), .read_index(stat_index), .read_data(stat_data)
  );

  // LATENCY MAXIMUM
  // The larger of the two links' samples is registered first. clk_core
  // keeps the largest sample not yet sent and sends it when the crossing
  // has room. clk_reg keeps the largest seen and, for a read in progress,
  // the largest seen since that read began, which becomes the value once
  // the read completes.
  logic [15:0] sample_core, pending_max, crossed, latency_max, since_read;
  logic        sample_valid, pending, push, crossed_valid, latency_ready;

  assign push = pending;

  always_ff @(posedge clk_core) begin
    if (rst_reg_core)
      sample_valid <= 1'b0;
    else
      sample_valid <= latency_valid[0] || latency_valid[1];
    if (latency_valid[0] && (!latency_valid[1] || latency[0] > latency[1]))
      sample_core <= latency[0];
    else
      sample_core <= latency[1];
  end

  always_ff @(posedge clk_core) begin
    if (rst_reg_core)
      pending <= 1'b0;
    else if (push && latency_ready) begin
      pending     <= sample_valid;
      pending_max <= sample_core;
    end else if (sample_valid) begin
      pending     <= 1'b1;
      pending_max <= (pending && pending_max > sample_core) ? pending_max : sample_core;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) latency_fifo (
    .wr_clk(clk_core), .wr_rst(rst_reg_core), .wr_data(pending_max), .wr_valid(push), .wr_ready(latency_ready),
    .rd_clk(clk_reg), .rd_rst(rst_reg), .rd_data(crossed), .rd_valid(crossed_valid), .rd_ready(1'b1),
    .rd_stamp_now(1'b0), .rd_stamp(), .rd_visible(), .rd_index()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FLOW COMMAND CROSSING
  // Four-phase handshake. clk_core copies the command, which stands still
  // while the request is high, and offers it until ingress_core takes it. A
  // clk_core reset in mid-handshake can offer an invalidation or a mode
  // write again, which repeats it without harm. A read is withdrawn by the
  // abort below instead.
  logic                  command_request, command_ack, command_ack_seen, command_request_seen, command_busy;
  logic [FLOW_W-1:0]     command_flow;
  logic [1:0]            command_op;
  logic [READ_TAG_W-1:0] read_tag;          // tag of the last read accepted
  logic                  flow_busy, accept, read_in_flight;

  assign command_busy   = command_request || command_ack_seen;
  assign read_in_flight = command_busy && command_op == CMD_READ;

  cdc_sync command_ack_sync     (.clk(clk_reg),  .d(command_ack),     .q(command_ack_seen));
  cdc_sync command_request_sync (.clk(clk_core), .d(command_request), .q(command_request_seen));

  // FLOW READS
  // A read stays busy until its answer is filed. The lanes answer in
  // clk_core, and the answer crosses with a pulse while its register stands
  // still. Only the answer that carries the tag of the read in progress is
  // filed, so an answer on its way across a clk_reg reset is dropped. The
  // tag count survives the CONTROL resets of clk_reg and clk_core.
  logic         read_waiting, read_done, read_aborted;
  logic         core_reset_seen, core_reset_before, core_reset_began;
  logic         answer_arrived, answer_filed;
  read_answer_t answer_core, answer;

  assign flow_busy        = command_busy || read_waiting;
  assign accept           = write_valid && address == FLOW_CMD && !flow_busy;
  assign core_reset_began = core_reset_seen && !core_reset_before;
  assign answer_filed     = answer_arrived && read_waiting && answer_core.tag == read_tag;

  cdc_sync core_reset_sync (.clk(clk_reg), .d(rst_core), .q(core_reset_seen));

  always_ff @(posedge clk_reg)
    if (rst_reg_board)
      read_tag <= '0;
    else if (accept && write_data[19:18] == CMD_READ)
      read_tag <= read_tag + 1'b1;

  // A clk_core reset that begins while a read waits ends it as aborted. A
  // read accepted while the reset is already seen waits for clk_core instead.
  always_ff @(posedge clk_reg) begin
    ignored           <= 1'b0;
    core_reset_before <= core_reset_seen;
    if (rst_reg) begin
      command_request   <= 1'b0;
      read_waiting      <= 1'b0;
      read_done         <= 1'b0;
      read_aborted      <= 1'b0;
      core_reset_before <= 1'b1;
    end else begin
      if (command_ack_seen)
        command_request <= 1'b0;

      if (write_valid && address == FLOW_CMD) begin
        if (flow_busy)
          ignored <= 1'b1;
        else begin
          command_request <= 1'b1;
          command_flow    <= write_data[16:0];
          command_op      <= write_data[19:18];
        end
      end

      if (accept && write_data[19:18] == CMD_READ) begin
        read_waiting <= 1'b1;
        read_done    <= 1'b0;
        read_aborted <= 1'b0;
      end

      if (answer_filed) begin
        read_waiting <= 1'b0;
        read_done    <= 1'b1;
      end else if (read_waiting && core_reset_began) begin
        read_waiting <= 1'b0;
        read_done    <= 1'b1;
        read_aborted <= 1'b1;
        // The clk_core side is in reset now, so the request can fall
        // without a handshake. Offered again afterwards, the read would
        // answer a second time behind a later read.
        if (command_op == CMD_READ)
          command_request <= 1'b0;
      end
    end
  end

  // The answer registers load only when an answer is filed. An abort loads
  // the flow and tag alone and blanks the other registers until the next
  // answer, so most of the 160 bits need no input multiplexer.
  logic answer_blank;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      answer       <= '0;
      answer_blank <= 1'b0;
    end else if (answer_filed) begin
      answer       <= answer_core;
      answer_blank <= 1'b0;
    end else if (read_waiting && core_reset_began) begin
      answer.flow  <= command_flow;
      answer.tag   <= read_tag;
      answer_blank <= 1'b1;
    end
  end

  // clk_core SIDE
  // A read is offered only while the answer crossing is idle, and only the
  // answer with the tag of the last read offered is taken, so the answer
  // register stands still while it crosses. A read left in a lane by a
  // clk_reg reset answers with an older tag, so its answer is never taken
  // while another crosses, and two lanes never answer with the taken tag
  // in one cycle. The next read does not wait for it and takes its place
  // in the order at once.
  logic [READ_TAG_W-1:0] expected_tag;
  logic [LANES-1:0]      answer_match;
  logic                  answer_loaded, answer_busy, offer;
  read_answer_t          answer_selected;

  assign offer = command_request_seen && !flow_cmd_valid && !command_ack
                 && !(command_op == CMD_READ && (answer_loaded || answer_busy));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      flow_cmd_valid <= 1'b0;
      command_ack    <= 1'b0;
    end else if (flow_cmd_valid) begin
      if (flow_cmd_ready) begin
        flow_cmd_valid <= 1'b0;
        command_ack    <= 1'b1;
      end
    end else if (command_ack) begin
      if (!command_request_seen)
        command_ack <= 1'b0;
    end else if (offer) begin
      flow_cmd_valid <= 1'b1;
      flow_cmd_flow  <= command_flow;
      flow_cmd_op    <= command_op;
      flow_cmd_tag   <= command_op == CMD_READ ? read_tag : '0;
    end
  end

  always_ff @(posedge clk_core)
    if (rst_core)
      expected_tag <= '0;
    else if (offer && command_op == CMD_READ)
      expected_tag <= read_tag;

  always_comb begin
    answer_selected = '0;
    for (int l = 0; l < LANES; l++) begin
      read_answer_t candidate;
      candidate       = read_answer[l];
      answer_match[l] = read_answer_valid[l] && candidate.tag == expected_tag;
      if (answer_match[l])
        answer_selected |= candidate;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      answer_loaded <= 1'b0;
    else
      answer_loaded <= answer_match != '0;
    if (answer_match != '0)
      answer_core <= answer_selected;
  end

  cdc_pulse answer_crossing (
    .src_clk(clk_core), .src_rst(rst_core), .src_pulse(answer_loaded), .src_busy(answer_busy),
    .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_pulse(answer_arrived)
  );

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk_core)
    if (!rst_core)
      assert (!(answer_match != '0 && (answer_busy || answer_loaded)) && $countones(answer_match) <= 1)
        else $fatal(1, "reg_block: flow read answer taken while another crosses");
`endif

  // INTERRUPTS
  // Bits: 0 log not empty, 1 log overflow, 2 ingress loss, 3 and 4 link loss,
  // 5 ingress recovered, 6 and 7 link recovered.
  logic [7:0] irq_status, irq_enable, irq_set;

  assign irq_set = {cause_seen, overflow, event_count != '0};

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_n      <= 1'b1;
    end else begin
      irq_status <= (irq_status & ~((write_valid && address == IRQ_STATUS) ? write_data[7:0] : 8'h00)) | irq_set;
      if (write_valid && address == IRQ_ENABLE)
        irq_enable <= write_data[7:0];
      irq_n <= (irq_status & irq_enable) == '0;
    end
  end

  // READS
  // Every read answers three cycles after its address, when a statistics
  // word has come through the RAM. Reads with side effects act only when the
  // host has taken the whole word.
  logic [15:0] read_address;
  logic [31:0] register_value, held_value, lost_base, lost_total;
  logic [1:0]  read_stage;
  logic        from_statistics, pop_armed;

  assign stat_read  = read_start && ((address[15:5] == STATISTICS[15:5] && 32'(address[4:0]) < COUNTERS
                                      && address != LATENCY_MAX) || address == EVENT_LOST);
  assign stat_index = address == EVENT_LOST ? 5'(LOST_INDEX) : address[4:0];

  always_comb begin
    case (address)
      ID:              register_value = ID_VALUE;
      VERSION:         register_value = RELEASE;
      CONTROL:         register_value = {22'd0, link_enable_reg, 3'd0, register_reset, soft_reset};
      STATUS:          register_value = {20'd0, 1'b0, lock_seen, 2'd0, in_service_seen, 1'b0,
                                         clear_done_seen, rx_ready_seen, rx_trained_seen};
      IRQ_STATUS:      register_value = {24'd0, irq_status};
      IRQ_ENABLE:      register_value = {24'd0, irq_enable};
      FLOW_CMD_STATUS: register_value = {24'd0, read_tag, 1'b0, read_aborted && !read_in_flight,
                                         read_done && !read_in_flight, flow_busy};
      FLOW_READ_FLOW:  register_value = {8'd0, answer.tag, 3'd0, answer.flow};
      FLOW_READ_STATE: register_value = answer_blank ? '0 : {18'd0, answer.mode, 2'd0, answer.disc,
                                                         answer.tail_valid, 1'b0, answer.tail_len};
      FLOW_READ_WSEQ:  register_value = answer_blank ? '0 : answer.wseq;
      FLOW_READ_WINDOWS: register_value = answer_blank ? '0 : answer.windows;
      FLOW_READ_BYTES_LOW:  register_value = answer_blank ? '0 : answer.bytes[31:0];
      FLOW_READ_BYTES_HIGH: register_value = answer_blank ? '0 : answer.bytes[63:32];
      EVENT_COUNT:     register_value = {22'd0, event_count};
      EVENT_POP:       register_value = event_head;
      LATENCY_MAX:     register_value = {16'd0, latency_max};
      default:         register_value = '0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    read_stage      <= {read_stage[0], read_start};
    read_data_valid <= read_stage[1];
    if (read_start) begin
      read_address    <= address;
      held_value      <= register_value;
      from_statistics <= stat_read;
      pop_armed       <= address == EVENT_POP && event_count != '0;
    end
    if (read_stage[1]) begin
      if (!from_statistics)
        read_data <= held_value;
      else if (read_address == EVENT_LOST)
        read_data <= stat_data - lost_base;
      else
        read_data <= stat_data;
      lost_total <= stat_data;
    end
  end

  assign event_pop = read_commit && read_address == EVENT_POP && pop_armed;

  always_ff @(posedge clk_reg)
    if (rst_reg)
      lost_base <= '0;
    else if (read_commit && read_address == EVENT_LOST)
      lost_base <= lost_total;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      latency_max <= '0;
      since_read  <= '0;
    end else begin
      logic [15:0] sample;
      sample = crossed_valid ? crossed : 16'd0;
      if (read_commit && read_address == LATENCY_MAX)
        latency_max <= since_read > sample ? since_read : sample;
      else if (sample > latency_max)
        latency_max <= sample;
      if (read_start && address == LATENCY_MAX)
        since_read <= sample;
      else if (sample > since_read)
        since_read <= sample;
    end
  end

endmodule
