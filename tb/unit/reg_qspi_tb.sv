// Testbench of the QSPI port and register block, driven by a QSPI host model.
module reg_qspi_tb;
  import normalizer_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EVENT_SOURCES = 2;

  // CLOCKS
  logic clk_reg = 0, clk_core = 0, clk_rx = 0, clk_tx = 0;
  always #10.0   clk_reg  = !clk_reg;
  always #5.5556 clk_core = !clk_core;
  always #4.0    clk_rx   = !clk_rx;
  always #3.3333 clk_tx   = !clk_tx;

  // DUT
  logic        rst_reg = 1, rst_reg_board = 1, rst_core = 1;
  logic        qspi_sck = 0, qspi_cs_n = 1;
  logic [3:0]  qspi_io_in, qspi_io_out;
  logic        qspi_io_enable, irq_n;
  logic        flow_cmd_valid, flow_cmd_ready = 0;
  logic [16:0] flow_cmd_flow;
  logic [1:0]  flow_cmd_op;
  logic [READ_TAG_W-1:0] flow_cmd_tag;
  read_answer_t read_answer [LANES];
  logic        read_answer_valid [LANES] = '{0, 0, 0, 0};
  logic [11:0] stat_core_bytes = 0;
  logic        event_valid [EVENT_SOURCES];
  logic [31:0] event_word [EVENT_SOURCES];
  logic [31:0] stat_core = 0, stat_rx = 0, stat_tx = 0;
  logic        latency_valid [2] = '{0, 0};
  logic [15:0] latency [2] = '{0, 0};
  logic [3:0]  soft_reset;
  logic        register_reset;
  logic [1:0]  link_enable;
  logic        rx_trained = 0, rx_ready = 0, clear_done = 0;
  logic [1:0]  link_in_service = 0;
  logic [2:0]  pll_lock = 3'b111;
  logic [5:0]  irq_cause = 0;

  task automatic pulse_causes(input logic [5:0] causes);
    @(negedge clk_core) irq_cause = causes;
    @(negedge clk_core) irq_cause = 0;
  endtask

  reg_block #(.EVENT_SOURCES(EVENT_SOURCES)) dut (.*);

  // PAD
  // The bus is resolved here, and both ends driving at once is an error.
  logic [3:0] host_io;
  logic       host_drive = 0;
  int         contention = 0;

  assign qspi_io_in = host_drive ? host_io : (qspi_io_enable ? qspi_io_out : 4'hF);

  always @(posedge clk_reg)
    if (host_drive && qspi_io_enable)
      contention++;

  // RESULTS
  // +fault holds a data line low during one read. +bad=NAME gives the
  // named check a wrong expected value, so that check alone must fail.
  int    passed = 0, failed = 0;
  bit    fault_mode;
  string bad = "";

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s at %t", name, $realtime);
    end
  endtask

  // QSPI HOST
  // Mode 0 at 12.5 MHz by default. The host changes its nibbles on the
  // falling edge and samples on the rising edge. During the data phase of a
  // read it checks that the device changed the lines at most 70 ns after the
  // rising edge that took the previous nibble.
  real     sck_half = 40.0;
  realtime last_change = 0, last_rise = 0, slowest = 0;
  int      late_changes = 0;

  always @(qspi_io_out or qspi_io_enable) begin
    last_change = $realtime;
    if (qspi_io_enable && $realtime - last_rise > slowest)
      slowest = $realtime - last_rise;
  end

  always @(posedge qspi_sck)
    last_rise = $realtime;

  task automatic sck_cycle();
    #(sck_half) qspi_sck = 1;
    #(sck_half) qspi_sck = 0;
  endtask

  task automatic send_nibbles(input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      host_io = value[4 * i +: 4];
      sck_cycle();
    end
  endtask

  // CS# high for at least 100 ns, started at a random phase of clk_reg. With
  // at_once the transaction starts without the gap.
  bit at_once = 0;

  task automatic begin_transaction();
    if (!at_once)
      #(120.0 + real'($urandom_range(0, 1999)) / 100.0);
    at_once    = 0;
    qspi_cs_n  = 0;
    host_drive = 1;
  endtask

  task automatic end_transaction();
    #(sck_half);
    host_drive = 0;
    qspi_cs_n  = 1;
  endtask

  task automatic qspi_write(input logic [15:0] address, input logic [31:0] value, input int stop_after = 14);
    begin_transaction();
    send_nibbles({24'd0, 8'h02}, stop_after < 2 ? stop_after : 2);
    if (stop_after > 2)
      send_nibbles({16'd0, address}, stop_after < 6 ? stop_after - 2 : 4);
    if (stop_after > 6)
      send_nibbles(value >> (4 * (14 - (stop_after < 14 ? stop_after : 14))), (stop_after < 14 ? stop_after : 14) - 6);
    end_transaction();
  endtask

  task automatic qspi_read(input logic [15:0] address, output logic [31:0] value, input int stop_after = 8);
    begin_transaction();
    send_nibbles({24'd0, 8'h0B}, 2);
    send_nibbles({16'd0, address}, 4);
    host_drive = 0;
    repeat (4) sck_cycle();
    value = '0;
    for (int i = 0; i < stop_after; i++) begin
      #(sck_half);
      if (!qspi_io_enable || $realtime - last_change < 10.0)
        late_changes++;
      value   = {value[27:0], qspi_io_in};
      qspi_sck = 1;
      #(sck_half) qspi_sck = 0;
    end
    end_transaction();
  endtask

  // A read that must return an exact value. A check with a tag expects a
  // wrong value when +bad names that tag.
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name,
                             input string tag = "");
    logic [31:0] value;
    if (tag != "" && bad == tag)
      expected ^= 32'd1;
    qspi_read(address, value);
    check(value === expected, $sformatf("%s: read %h, expected %h", name, value, expected));
  endtask

  // FLOW COMMAND SINK
  // ingress_core accepts after a random delay and the commands are logged.
  int unsigned accepted_flows [$];
  int unsigned accepted_ops [$];
  int unsigned accepted_tags [$];
  int          ready_delay = 3;

  always @(posedge clk_core) begin
    if (flow_cmd_valid && flow_cmd_ready) begin
      accepted_flows.push_back(32'(flow_cmd_flow));
      accepted_ops.push_back(32'(flow_cmd_op));
      accepted_tags.push_back(32'(flow_cmd_tag));
    end
  end

  // STATUS STEPS
  // Where a read's busy clears, done must show in the same clk_reg cycle,
  // unless a clk_reg reset cleared the read. Each sample holds the values
  // of the cycle before the edge.
  int status_steps = 0, status_bad = 0;
  bit busy_before = 0;

  always @(posedge clk_reg) begin
    if (busy_before && !dut.flow_busy && dut.command_op == CMD_READ && !rst_reg) begin
      status_steps++;
      if (dut.read_done == (bad == "step"))
        status_bad++;
    end
    busy_before = dut.flow_busy && !rst_reg;
  end

  // LANE STAND-INS
  // A lane answers a read with a one-cycle pulse. The answer's fields are
  // made from its flow and tag, so every register shows a different value.
  initial
    for (int l = 0; l < LANES; l++)
      read_answer[l] = '0;

  function automatic read_answer_t answer_of(input int unsigned flow, input int unsigned tag);
    read_answer_t a;
    a.flow       = FLOW_W'(flow);
    a.tag        = READ_TAG_W'(tag);
    a.mode       = 2'(flow);
    a.tail_valid = flow[2];
    a.tail_len   = 7'(flow * 3 + tag);
    a.disc       = flow[3];
    a.wseq       = 32'h5100_0000 | 32'(flow);
    a.windows    = 32'h5200_0000 | 32'(flow << 4) | 32'(tag);
    a.bytes      = {32'h5300_0000 | 32'(flow), 32'h5400_0000 | 32'(tag)};
    return a;
  endfunction

  task automatic answer_read(input int lane, input int unsigned flow, input int unsigned tag);
    @(negedge clk_core);
    read_answer[lane]       = answer_of(flow, tag);
    read_answer_valid[lane] = 1;
    @(negedge clk_core);
    read_answer_valid[lane] = 0;
  endtask

  // Two lanes answer in one cycle.
  task automatic answer_two(input int lane_a, input int unsigned tag_a, input int lane_b, input int unsigned flow_b,
                            input int unsigned tag_b);
    @(negedge clk_core);
    read_answer[lane_a]       = answer_of(flow_b + 1, tag_a);
    read_answer[lane_b]       = answer_of(flow_b, tag_b);
    read_answer_valid[lane_a] = 1;
    read_answer_valid[lane_b] = 1;
    @(negedge clk_core);
    read_answer_valid[lane_a] = 0;
    read_answer_valid[lane_b] = 0;
  endtask

  task automatic wait_delivered(input int count);
    realtime deadline;
    deadline = $realtime + 20000.0;
    while (accepted_flows.size() < count && $realtime < deadline)
      @(posedge clk_core);
  endtask

  // The answer registers of a filed read, and of an aborted one (flow and
  // tag only). A tag that +bad names expects wrong values.
  task automatic expect_answer(input int unsigned flow, input int unsigned tag, input bit aborted,
                               input string name, input string plant = "");
    read_answer_t a;
    logic [31:0]  flipped;
    a = aborted ? '0 : answer_of(flow, tag);
    if (aborted) begin
      a.flow = FLOW_W'(flow);
      a.tag  = READ_TAG_W'(tag);
    end
    flipped = (plant != "" && bad == plant) ? 32'd1 : 32'd0;
    expect_read(16'h0012, {8'd0, a.tag, 3'd0, a.flow} ^ flipped, {name, ", FLOW_READ_FLOW"});
    expect_read(16'h0013, {18'd0, a.mode, 2'd0, a.disc, a.tail_valid, 1'b0, a.tail_len},
                {name, ", FLOW_READ_STATE"});
    expect_read(16'h0014, a.wseq, {name, ", FLOW_READ_WSEQ"});
    expect_read(16'h0015, a.windows, {name, ", FLOW_READ_WINDOWS"});
    expect_read(16'h0016, a.bytes[31:0], {name, ", FLOW_READ_BYTES low"});
    expect_read(16'h0017, a.bytes[63:32] ^ flipped, {name, ", FLOW_READ_BYTES high"});
  endtask

  function automatic logic [31:0] status_of(input int unsigned tag, input bit aborted, input bit done,
                                            input bit busy);
    return {24'd0, 4'(tag), 1'b0, aborted, done, busy};
  endfunction

  initial forever begin
    @(posedge clk_core);
    if (flow_cmd_valid && !flow_cmd_ready) begin
      repeat (ready_delay) @(posedge clk_core);
      #0.5 flow_cmd_ready = 1;
      @(posedge clk_core);
      #0.5 flow_cmd_ready = 0;
    end
  end

  // STATISTICS STIMULUS
  // Each domain pulses every bit at random with a set density; 100 puts a
  // pulse on every bit in every cycle. Only the bits with a counter are
  // counted here: 0 to 21 from every domain, the link underruns 0x17 and
  // 0x18 from clk_tx, and 0x19, 0x1B and 0x1C from clk_core. Word 0x16 holds
  // the lost events and is read through EVENT_LOST. Counter 0x1A adds the
  // byte counts of clk_core, at most 2,016 in a cycle here, which is more
  // than both links can send.
  localparam int COUNTERS = 'h1D;
  localparam logic [31:0] COUNTED_COMMON = 32'h003F_FFFF;
  localparam logic [31:0] COUNTED_CORE   = 32'h1A3F_FFFF;
  localparam logic [31:0] COUNTED_TX     = 32'h01BF_FFFF;

  int unsigned expected_count [COUNTERS];
  int          density [3] = '{0, 0, 0};

  task automatic count_pulses(input logic [31:0] pulses, input logic [31:0] counted);
    for (int i = 0; i < COUNTERS; i++)
      if (pulses[i] && counted[i])
        expected_count[i]++;
  endtask

  function automatic logic [31:0] random_pulses(input int percent);
    logic [31:0] value;
    for (int i = 0; i < 32; i++)
      value[i] = $urandom_range(99) < percent;
    return value;
  endfunction

  always @(posedge clk_core) begin
    stat_core <= random_pulses(density[0]);
    count_pulses(stat_core, COUNTED_CORE);
    stat_core_bytes <= $urandom_range(99) < density[0] ? 12'($urandom_range(0, 2016)) : 12'd0;
    expected_count['h1A] += 32'(stat_core_bytes);
  end
  always @(posedge clk_rx) begin
    stat_rx <= random_pulses(density[1]);
    count_pulses(stat_rx, COUNTED_COMMON);
  end
  always @(posedge clk_tx) begin
    stat_tx <= random_pulses(density[2]);
    count_pulses(stat_tx, COUNTED_TX);
  end

  // The first counter read takes its value about 2 us after the last pulse,
  // the bound that the interface note gives for a counter to show an event.
  task automatic stop_pulses_and_settle();
    density = '{0, 0, 0};
    #1400;
  endtask

  // The underrun counters and the bypass counters are checked apart, so a
  // planted error in their expected values fails that check alone.
  task automatic check_counters(input string name);
    int wrong, wrong_underruns, wrong_bypass;
    wrong = 0;
    wrong_underruns = 0;
    wrong_bypass = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] value, expected;
      if (i == 'h16)
        continue;
      expected = expected_count[i];
      if (i >= 'h17 && i < 'h19 && bad == "underrun")
        expected++;
      if (i >= 'h19 && bad == "bypass")
        expected++;
      qspi_read(16'h0100 + 16'(i), value);
      if (value != expected) begin
        if (i >= 'h19)
          wrong_bypass++;
        else if (i >= 'h17)
          wrong_underruns++;
        else
          wrong++;
        $display("counter 0x%h read %0d, expected %0d", 16'h0100 + 16'(i), value, expected);
      end
    end
    check(wrong == 0, name);
    check(wrong_underruns == 0, {name, ", link underruns 0x0117 and 0x0118"});
    check(wrong_bypass == 0, {name, ", bypass and mode counters 0x0119 to 0x011C"});
  endtask

  // EVENTS
  int unsigned event_sent [EVENT_SOURCES];

  initial
    for (int s = 0; s < EVENT_SOURCES; s++) begin
      event_valid[s] = 0;
      event_word[s]  = 0;
    end

  // Sends count events on source s, one every gap cycles.
  task automatic send_events(input int s, input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      event_valid[s] = 1;
      event_word[s]  = {1'b1, 4'(s + 1), 27'(event_sent[s])};
      event_sent[s]++;
      @(negedge clk_core);
      event_valid[s] = 0;
      repeat (gap - 1) @(negedge clk_core);
    end
  endtask

  task automatic reset_register_domain();
    @(negedge clk_reg) rst_reg = 1;
    repeat (5) @(negedge clk_reg);
    rst_reg = 0;
    clear_counts();
  endtask

  task automatic clear_counts();
    for (int i = 0; i < COUNTERS; i++)
      expected_count[i] = 0;
    for (int s = 0; s < EVENT_SOURCES; s++)
      event_sent[s] = 0;
  endtask

  // FAULT INJECTION
  // Holds one data line of the device low during one read.
  task automatic inject_fault();
    force dut.qspi_io_out[1] = 1'b0;
  endtask

  initial begin
    logic [31:0] value;

    fault_mode = $test$plusargs("fault");
    void'($value$plusargs("bad=%s", bad));

    // RESET
    // A transaction that starts while clk_reg is in reset is ignored, also
    // after the reset ends.
    #100;
    fork
      qspi_write(16'h0005, 32'hFF);
      begin
        #300;
        @(negedge clk_reg);
        rst_reg = 0;
        rst_reg_board = 0;
      end
    join
    @(negedge clk_core) rst_core = 0;
    #2000;
    expect_read(16'h0005, 32'h0, "write begun in reset is ignored");

    // IDENTIFICATION AND CONTROL
    expect_read(16'h0000, 32'h4E52_4D31, "ID");
    if (fault_mode) begin
      inject_fault();
      expect_read(16'h0000, 32'h4E52_4D31, "ID with a stuck data line");
      release dut.qspi_io_out[1];
    end
    expect_read(16'h0001, 32'h0000_0101, "VERSION of release 1.1", "version");
    expect_read(16'h0002, 32'h0000_0300, "CONTROL after reset");
    expect_read(16'h0007, 32'h0, "unlisted address reads zero");
    expect_read(16'h011D, 32'h0, "statistics address after the last counter reads zero", "unlisted");
    expect_read(16'h011F, 32'h0, "last statistics address reads zero", "last");
    qspi_write(16'h0002, 32'h0000_0105);
    expect_read(16'h0002, 32'h0000_0105, "CONTROL written");
    check(soft_reset == 4'b0101, "soft reset bits reach their port");
    #200;
    check(link_enable == 2'b01, "link enable reaches clk_core");
    qspi_write(16'h0002, 32'h0000_0300);
    check(soft_reset == 4'b0000, "soft reset bits written back to zero");

    // REGISTER RESET
    // Bit 4 raises the request and leaves the other fields alone. The clock
    // and reset unit is stood in for by a reset that starts 100 ns after the
    // request and lasts 40 cycles.
    qspi_write(16'h0002, 32'h0000_0115);
    check(register_reset && soft_reset == 4'b0000 && link_enable == 2'b11,
          "CONTROL bit 4 requests a clk_reg reset and changes nothing else");
    #100;
    @(negedge clk_reg) rst_reg = 1;
    @(negedge clk_reg);
    check(!register_reset, "the clk_reg reset clears its own request");
    repeat (39) @(negedge clk_reg);
    rst_reg = 0;
    clear_counts();
    at_once = 1;
    expect_read(16'h0000, 32'h4E52_4D31, "ID in the first cycle after a clk_reg reset", "first");
    expect_read(16'h0002, 32'h0000_0300, "CONTROL after the register reset");

    // A transaction whose CS# falls in the last clk_reg cycle of a reset
    // passes the synchronizer after it, and its address phase then ends
    // while the statistics are still being cleared. Every counter holds a
    // count before the reset, so a read of the RAM would not return zero.
    density = '{100, 100, 100};
    #2000;
    stop_pulses_and_settle();
    @(negedge clk_reg) rst_reg = 1;
    repeat (4) @(negedge clk_reg);
    #5;
    clear_counts();
    at_once = 1;
    fork
      @(negedge clk_reg) rst_reg = 0;
      expect_read(16'h0100, 32'h0, "counter read during the clear after a reset returns zero", "blank");
      begin
        realtime deadline;
        deadline = $realtime + 2000.0;
        while (!dut.read_start && $realtime < deadline)
          @(negedge clk_reg);
        check(dut.read_start && dut.statistics.clearing, "counter read started during the clear");
      end
    join
    #2000;
    check_counters("counters clear after a clk_reg reset with a read during the clear");

    // SHORT TRANSACTIONS
    for (int stop = 1; stop < 14; stop++)
      qspi_write(16'h0005, 32'h0000_00AA, stop);
    expect_read(16'h0005, 32'h0, "writes cut short are not applied");
    qspi_write(16'h0005, 32'h0000_00A5);
    expect_read(16'h0005, 32'h0000_00A5, "IRQ_ENABLE written");
    begin
      logic [31:0] partial;
      qspi_read(16'h0005, partial, 3);
      check(partial == 32'h0, "read cut short returns its first nibbles");
    end
    begin_transaction();
    send_nibbles(32'h0000_0003, 2);
    send_nibbles(32'h0000_0005, 4);
    send_nibbles(32'h0, 8);
    end_transaction();
    expect_read(16'h0005, 32'h0000_00A5, "unknown command is ignored");
    qspi_write(16'h0005, 32'h0);

    // SCK ASYNCHRONOUS TO clk_reg, FROM 12.5 MHz DOWN
    for (int i = 0; i < 20; i++) begin
      sck_half = 40.0 + real'($urandom_range(0, 3000)) / 100.0;
      qspi_write(16'h0005, 32'(i * 7 + 1));
      expect_read(16'h0005, 32'(i * 7 + 1), $sformatf("write and read with SCK half period %0.2f ns", sck_half));
    end
    sck_half = 40.0;
    qspi_write(16'h0005, 32'h0);

    // STATUS
    rx_trained = 1; rx_ready = 1; clear_done = 1; link_in_service = 2'b11; pll_lock = 3'b101;
    #200;
    expect_read(16'h0003, 32'h0000_0537, "STATUS");
    pll_lock = 3'b111;

    // INTERRUPTS
    pulse_causes(6'b111000);
    #300;
    expect_read(16'h0004, 32'h0000_00E0, "recoveries set IRQ_STATUS");
    check(irq_n, "irq_n high while nothing is enabled");
    qspi_write(16'h0005, 32'h0000_00FF);
    #100;
    check(!irq_n, "irq_n low for an enabled cause");
    qspi_write(16'h0004, 32'h0000_00E0);
    #100;
    expect_read(16'h0004, 32'h0, "IRQ_STATUS cleared by writing ones");
    check(irq_n, "irq_n released");
    pulse_causes(6'b000101);
    #300;
    expect_read(16'h0004, 32'h0000_0014, "ingress loss and link 1 loss");
    pulse_causes(6'b000010);
    pulse_causes(6'b000010);
    #300;
    expect_read(16'h0004, 32'h0000_001C, "link 0 loss, pulses in a row");
    qspi_write(16'h0004, 32'h0000_00FF);
    qspi_write(16'h0005, 32'h0);

    // FLOW COMMANDS
    ready_delay = 3;
    qspi_write(16'h0010, 32'h0004_1234);      // invalidate flow 0x1234
    qspi_write(16'h0010, 32'h0008_0003);      // mode normal, flow 3
    #1000;
    ready_delay = 400;
    qspi_write(16'h0010, 32'h0005_FFFF);      // invalidate flow 0x1FFFF, slow accept
    qspi_write(16'h0010, 32'h0004_0001);      // while busy: ignored
    expect_read(16'h0011, 32'h1, "FLOW_CMD_STATUS busy");
    #6000;
    expect_read(16'h0011, 32'h0, "FLOW_CMD_STATUS idle");
    ready_delay = 1;
    qspi_write(16'h0010, 32'h000C_0007);      // bypass, flow 7
    #500;
    qspi_write(16'h0010, 32'hFFFE_0009);      // bypass, flow 9, bits 31:20 and 17 ignored
    #500;
    check(accepted_flows.size() == 5 && accepted_flows[0] == 'h1234 && accepted_ops[0] == 1
          && accepted_flows[1] == 3 && accepted_ops[1] == 2 && accepted_flows[2] == 'h1FFFF
          && accepted_ops[2] == 1 && accepted_flows[3] == 7 && accepted_ops[3] == 3
          && accepted_flows[4] == 9 && accepted_ops[4] == (bad == "commands" ? 2 : 3),
          $sformatf("flow commands 1 to 3 delivered in order (%0d)", accepted_flows.size()));
    check(accepted_tags[0] == 0 && accepted_tags[1] == 0 && accepted_tags[4] == 0,
          "commands other than a read carry tag 0");
    expected_count[21] += 1;
    expect_read(16'h0115, 32'd1, "only the write while busy is counted in 0x0115");
    expected_count[21] -= 1;

    // FLOW READS
    // A read is busy until its answer is filed, takes the next tag, and
    // sets bit 1 as busy clears.
    expect_read(16'h0011, status_of(0, 0, 0, 0), "no read accepted since reset_n: tag 0", "tag");
    qspi_write(16'h0010, 32'h0001_ABCD);      // read flow 0x1ABCD
    expect_read(16'h0011, status_of(1, 0, 0, 1), "read accepted: busy and tag 1");
    wait_delivered(6);
    check(accepted_ops[5] == 0 && accepted_flows[5] == 'h1ABCD && accepted_tags[5] == 1,
          "read delivered with its flow and tag 1");
    #3000;
    expect_read(16'h0011, status_of(1, 0, 0, 1), "read still busy while the lane has not answered");
    answer_read(2, 'h1ABCD, 1);
    #500;
    expect_read(16'h0011, status_of(1, 0, 1, 0), "read answered: done, not busy");
    expect_answer('h1ABCD, 1, 0, "answer of read 1", "answer");

    // An answer with another tag crosses and is dropped.
    qspi_write(16'h0010, 32'h0000_0005);      // read flow 5, tag 2
    expect_read(16'h0011, status_of(2, 0, 0, 1), "second read clears done, tag 2");
    wait_delivered(7);
    answer_read(0, 5, 1);
    #500;
    expect_read(16'h0011, status_of(2, 0, 0, 1), "answer with the previous tag is dropped", "stale");
    expect_answer('h1ABCD, 1, 0, "answer registers kept when an answer is dropped", "pick");
    qspi_write(16'h0010, 32'h0004_0005);      // invalidate while the read waits: ignored
    answer_read(3, 5, 2);
    #500;
    expect_read(16'h0011, status_of(2, 0, 1, 0), "second read answered");
    expect_answer(5, 2, 0, "answer of read 2");

    // A write while a read waits is ignored and counted.
    qspi_write(16'h0010, 32'h0000_0006);      // read flow 6, tag 3
    wait_delivered(8);
    answer_read(0, 6, 3);
    #500;
    expect_read(16'h0011, status_of(3, 0, 1, 0), "read 3 answered");
    check(accepted_flows.size() == 8, "invalidation written while a read waits is not delivered");
    expected_count[21] += 2;
    expect_read(16'h0115, 32'd2, "write while a read waits counted in 0x0115", "busy_count");
    expected_count[21] -= 2;

    // CLK_REG RESET
    // The read in progress is cleared and the tag count kept, and the old
    // answer is dropped when it comes. A read begun at once after the reset
    // gets the next tag and takes its place in the order at once. An old
    // answer that crosses before it is offered, or meets its answer in
    // another lane, is dropped, and the read gets its own answer.
    qspi_write(16'h0010, 32'h0000_0100);      // read flow 0x100, tag 4
    wait_delivered(9);
    reset_register_domain();
    at_once = 1;
    expect_read(16'h0011, status_of(4, 0, 0, 0), "clk_reg reset keeps the tag and clears the read", "kept");
    answer_read(1, 'h100, 4);
    #500;
    expect_answer(0, 0, 1, "answer of a read before the clk_reg reset dropped", "drop");
    qspi_write(16'h0010, 32'h0000_0101);      // read flow 0x101, tag 5
    wait_delivered(10);
    reset_register_domain();
    at_once = 1;
    // The new read is answered as soon as it is delivered, which must not
    // be while the old answer still crosses.
    fork
      qspi_write(16'h0010, 32'h0000_0102);    // read flow 0x102 at once, tag 6
      begin
        realtime accepted_at;
        @(posedge clk_reg iff dut.accept);
        accepted_at = $realtime;
        answer_read(2, 'h101, 5);
        wait_delivered(11);
        check(accepted_flows.size() == (bad == "held" ? 12 : 11) && accepted_flows[10] == 'h102
              && accepted_tags[10] == 6 && $realtime - accepted_at < 1000.0,
              "read after a clk_reg reset takes its place at once");
        check(dut.read_waiting == (bad != "old"), "old answer dropped while the new read waits");
        answer_two(1, 5, 3, 'h102, 6);
      end
    join
    #500;
    expect_read(16'h0011, status_of(6, 0, 1, 0), "read after the clk_reg reset answered");
    expect_answer('h102, 6, 0, "answer taken from the lane with the right tag", "lane");

    // CLK_CORE RESET
    // A reset that begins while a read waits ends it as aborted; a late
    // answer is dropped. A read accepted during the reset waits and is
    // answered after it, and a read not yet taken by the ingress is not
    // offered again.
    qspi_write(16'h0010, 32'h0001_1F00);      // read flow 0x11F00, tag 7
    wait_delivered(12);
    @(negedge clk_core) rst_core = 1;
    #400;
    expect_read(16'h0011, status_of(7, 1, 1, 0), "clk_core reset aborts the read", "abort");
    expect_answer('h11F00, 7, 1, "aborted read: flow and tag, other registers zero", "aborted");
    qspi_write(16'h0010, 32'h0000_0077);      // read flow 0x77 during the reset, tag 8
    #2000;
    expect_read(16'h0011, status_of(8, 0, 0, 1), "read accepted during the clk_core reset waits");
    check(accepted_flows.size() == 12, "no command delivered while clk_core is in reset");
    @(negedge clk_core) rst_core = 0;
    wait_delivered(13);
    check(accepted_flows.size() == 13 && accepted_flows[12] == 'h77 && accepted_tags[12] == 8,
          "read accepted during the reset delivered after it");
    answer_read(0, 'h11F00, 7);
    #500;
    expect_read(16'h0011, status_of(8, 0, 0, 1), "late answer of the aborted read dropped");
    answer_read(0, 'h77, 8);
    #500;
    expect_read(16'h0011, status_of(8, 0, 1, 0), "read after the clk_core reset answered");
    expect_answer('h77, 8, 0, "answer of the read accepted during the reset");
    ready_delay = 400;
    qspi_write(16'h0010, 32'h0000_0088);      // read flow 0x88, tag 9, slow accept
    #300;
    @(negedge clk_core) rst_core = 1;
    #400;
    expect_read(16'h0011, status_of(9, 1, 1, 0), "clk_core reset aborts a read not yet taken");
    #2000;
    @(negedge clk_core) rst_core = 0;
    #8000;
    check(accepted_flows.size() == 13, "aborted read not offered again after the reset");
    ready_delay = 1;

    // TAG COUNT
    // The count wraps after 16 reads, and reset_n clears it.
    for (int i = 10; i <= 17; i++) begin
      qspi_write(16'h0010, 32'(i));
      wait_delivered(4 + i);
      answer_read(i % LANES, i, i % 16);
      #300;
    end
    expect_read(16'h0011, status_of(1, 0, 1, 0), "tag wraps after 16 reads", "wrap");
    @(negedge clk_reg);
    rst_reg = 1;
    rst_reg_board = 1;
    rst_core = 1;
    repeat (5) @(negedge clk_reg);
    rst_reg = 0;
    rst_reg_board = 0;
    clear_counts();
    @(negedge clk_core) rst_core = 0;
    #2000;
    qspi_write(16'h0010, 32'h0000_0042);
    wait_delivered(22);
    check(accepted_tags[21] == 1, "first read after reset_n has tag 1");
    answer_read(1, 'h42, 1);
    #500;
    expect_read(16'h0011, status_of(1, 0, 1, 0), "first read after reset_n answered", "board");

    // STATISTICS
    reset_register_domain();
    #2000;
    check_counters("counters clear after a clk_reg reset");
    density = '{20, 35, 50};
    #20000;
    stop_pulses_and_settle();
    check_counters("counters at random densities");
    density = '{100, 100, 100};
    #20000;
    stop_pulses_and_settle();
    check_counters("counters with every bit pulsing every cycle");
    density = '{100, 100, 100};
    fork
      for (int i = 0; i < 6; i++) begin
        qspi_read(16'h0100 + 16'(i), value);
      end
      #30000;
    join
    stop_pulses_and_settle();
    check_counters("counters with host reads during full-rate pulses");

    // LATENCY MAXIMUM
    // Samples come from both links, often in the same cycle.
    begin
      int largest, largest_link0;
      largest = 0;
      largest_link0 = 0;
      for (int i = 0; i < 60; i++) begin
        @(negedge clk_core);
        for (int k = 0; k < 2; k++) begin
          latency_valid[k] = $urandom_range(0, 2) != 0;
          latency[k]       = 16'($urandom_range(100, 4000));
          if (latency_valid[k] && int'(latency[k]) > largest)
            largest = int'(latency[k]);
          if (k == 0 && latency_valid[k] && int'(latency[k]) > largest_link0)
            largest_link0 = int'(latency[k]);
        end
        @(negedge clk_core);
        latency_valid = '{0, 0};
        if (i == 30) begin
          latency_valid = '{1, 1};
          latency       = '{16'd4080, 16'd4090};
          largest       = 4090;
          largest_link0 = largest_link0 > 4080 ? largest_link0 : 4080;
          @(negedge clk_core);
          latency_valid = '{0, 0};
        end
      end
      #1000;
      expect_read(16'h0116, 32'(bad == "latency" ? largest_link0 : largest), "latency maximum of both links");
      expect_read(16'h0116, 32'h0, "latency maximum cleared by the read", "clear");
      @(negedge clk_core);
      latency_valid = '{1, 1};
      latency       = '{16'd60, 16'd77};
      @(negedge clk_core);
      latency_valid = '{0, 0};
      #1000;
      qspi_read(16'h0116, value, 5);
      expect_read(16'h0116, 32'd77, "latency read cut short does not clear", "cut");
      // The read starts 400 ns after the sample, so its address phase ends
      // about 1 us after it.
      @(negedge clk_core);
      latency_valid = '{1, 0};
      latency       = '{16'hFFFF, 16'd5};
      @(negedge clk_core);
      latency_valid = '{0, 0};
      #400;
      expect_read(16'h0116, 32'h0000_FFFF, "latency maximum at full scale, read 1 us after the sample", "full");
    end

    // EVENT LOG
    reset_register_domain();
    #2000;
    expect_read(16'h0020, 32'd0, "event log empty after reset");
    send_events(0, 5, 1);
    send_events(1, 4, 3);
    #500;
    expect_read(16'h0020, 32'd9, "EVENT_COUNT");
    expect_read(16'h0004, 32'h1, "log not empty raises IRQ bit 0");
    qspi_read(16'h0021, value, 6);
    expect_read(16'h0020, 32'd9, "EVENT_POP cut short does not pop");
    for (int i = 0; i < 5; i++)
      expect_read(16'h0021, {1'b1, 4'd1, 27'(i)}, $sformatf("event %0d of source 0", i));
    for (int i = 0; i < 4; i++)
      expect_read(16'h0021, {1'b1, 4'd2, 27'(i)}, $sformatf("event %0d of source 1", i));
    expect_read(16'h0021, 32'h0, "EVENT_POP of an empty log");
    qspi_write(16'h0004, 32'hFF);
    expect_read(16'h0004, 32'h0, "IRQ bit 0 clears once the log is empty");

    // OVERFLOW
    send_events(0, 600, 1);
    #6000;
    expect_read(16'h0020, 32'd512, "log holds 512 entries");
    expect_read(16'h0116, 32'd0, "0x0116 reads no lost events", "lost");
    expect_read(16'h0022, 32'd88, "EVENT_LOST counts the rest");
    expect_read(16'h0022, 32'd0, "EVENT_LOST cleared by the read");
    expect_read(16'h0004, 32'h3, "overflow raises IRQ bit 1");
    for (int i = 0; i < 512; i++) begin
      qspi_read(16'h0021, value);
      if (value != {1'b1, 4'd1, 27'(5 + i)}) begin
        check(0, $sformatf("overflowed log entry %0d reads %h", i, value));
        break;
      end
    end
    expect_read(16'h0020, 32'd0, "overflowed log drained in order");

    // BOTH SOURCES AT FULL RATE
    fork
      send_events(0, 300, 1);
      send_events(1, 300, 1);
    join
    #6000;
    begin
      logic [31:0] stored, lost;
      int          next [EVENT_SOURCES];
      int          disorder;
      qspi_read(16'h0020, stored);
      qspi_read(16'h0022, lost);
      check(stored + lost == 600, $sformatf("stored %0d and lost %0d add up", stored, lost));
      next = '{605, 4};
      disorder = 0;
      for (int i = 0; i < int'(stored); i++) begin
        int s;
        qspi_read(16'h0021, value);
        s = int'(value[30:27]) - 1;
        if (s < 0 || s >= EVENT_SOURCES || int'(value[26:0]) < next[s])
          disorder++;
        else
          next[s] = int'(value[26:0]) + 1;
      end
      check(disorder == 0, "events of each source stay in order");
    end

    check(status_steps >= 10 && status_bad == 0,
          $sformatf("done shows as busy clears, %0d reads, %0d not", status_steps, status_bad));
    check(contention == 0, $sformatf("no bus contention (%0d cycles)", contention));
    check(late_changes == 0, $sformatf("read data valid 10 ns before every sample (%0d late)", late_changes));
    // Three clk_reg periods after the edge at the pin, before any I/O delay.
    $display("slowest change of read data after its SCK edge: %0.1f ns", slowest);
    check(slowest <= 61.0, $sformatf("read data changes at most 61 ns after the edge (%0.1f ns)", slowest));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reg_qspi_tb failed");
    $finish;
  end

endmodule
