// Four-state run of the whole image with traffic and a clk_core reset in it.
// This file is read first, so its time scale also applies to the files after
// it that set none (the written RTL and the QSPI host).
`timescale 1ns / 1ps

module xstate_top;

  localparam real RESET_LOW     = 1000.0;    // reset_n low from power-up
  localparam real CHECK_DELAY   = 5000.0;    // from the release of reset_n to the first check
  localparam real READY_LIMIT   = 80000.0;   // for rx_ready, after reset_n or the clk_core reset
  localparam real TRAFFIC_LIMIT = 40000.0;   // for the windows of a plan, after rx_ready rises
  localparam real RESET_HOLD    = 1000.0;    // CONTROL bit 1 held at 1
  localparam int  RESET_AFTER   = 12;        // windows of the first plan before the clk_core reset

  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_STATUS  = 16'h0003;
  localparam logic [31:0] ID_VALUE    = 32'h4E52_4D31;
  localparam logic [31:0] LINKS_ON    = 32'h0000_0300;
  localparam logic [31:0] RESET_CORE  = 32'h0000_0002;

  // PINS
  wire         rx_clk, rx_frame;
  wire  [15:0] rx_data;
  wire         crd_clk, crd_cell, crd_win, rx_ready;
  wire         qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         tx0_clk, tx0_frame, tx1_clk, tx1_frame;
  wire  [7:0]  tx0_data, tx1_data;
  logic [1:0]  eng_status = 2'b00;
  logic        ref_clk = 0, reset_n = 0;
  wire         irq_n;
  wire         sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv;
  wire  [20:0] sramt_addr;
  wire  [35:0] sramt_dq;
  wire         sramb_clk, sramb_ce_n, sramb_we_n, sramb_adv;
  wire  [20:0] sramb_addr;
  wire  [35:0] sramb_dq;

  // The board pulls the QSPI lines up, so a line that nobody drives reads 1
  // and an unknown value on it comes from a driver.
  pullup qspi_pull [3:0] (qspi_io);

  // DESIGN
  normalizer_top dut (.*);

  // BOARD
  // Trace and pin delays as the pin-level testbench assumes them, because
  // the SRAM controllers capture read data at the round trip of the board.
  // Without them the capture falls in the device's output change and reads
  // an unknown word. Both devices start unknown.
  xstate_sram_board #(.FLIGHT(0.8)) sramt (
    .clk(sramt_clk), .ce_n(sramt_ce_n), .we_n(sramt_we_n), .adv(sramt_adv), .addr(sramt_addr), .dq(sramt_dq)
  );
  xstate_sram_board #(.FLIGHT(1.2)) sramb (
    .clk(sramb_clk), .ce_n(sramb_ce_n), .we_n(sramb_we_n), .adv(sramb_adv), .addr(sramb_addr), .dq(sramb_dq)
  );
  qspi_host qspi (.qspi_sck, .qspi_cs_n, .qspi_io);

  // CLOCKS
  // Both engines count as locked from power-up and toggle their status
  // pairs at 1 MHz.
  always #20.0 ref_clk = ~ref_clk;
  always #500.0 eng_status = ~eng_status;

  // INGRESS LINK
  // Each pair is launched at the forwarded clock edge and reaches the pins
  // after a fixed delay of its own, 0.75 to 1.25 UI, which the receiver's
  // training has to find. The delay is a transport delay because it is
  // longer than a bit.
  localparam real UI = 2.0;

  logic        clock_out = 1'b0;
  logic [16:0] launch = '0;
  logic [16:0] pins;

  assign rx_clk   = clock_out;
  assign rx_data  = pins[15:0];
  assign rx_frame = pins[16];

  for (genvar p = 0; p < 17; p++) begin : pair
    localparam real DELAY = UI * (0.75 + 0.05 * ((7 * p) % 11));
    initial pins[p] = 1'b0;
    always @(launch[p]) pins[p] <= #(DELAY) launch[p];
  end

  logic [3:0]  word_frame;
  logic [63:0] word_data;

  initial begin
    #1.0;
    forever begin
      host_word(word_frame, word_data);
      for (int t = 0; t < 4; t++) begin
        for (int p = 0; p < 16; p++) launch[p] = word_data[16 * (3 - t) + p];
        launch[16] = word_frame[3 - t];
        clock_out = ~clock_out;
        #(UI);
      end
    end
  end

  // TRAFFIC PLANS
  // Each plan is 32 packets on 8 channels, 4 per channel in order, over 12
  // flows of all four lanes, so that flows come back and fetch the state and
  // tail of their previous window. Flows stay below 512, inside the SRAM T
  // words that the shortened clear writes. The first plan runs until the
  // clk_core reset, the second after it.
  localparam int PACKETS  = 32;
  localparam int CHANNELS = 8;
  localparam int CELL_BYTES = 56;

  function automatic int packet_flow(int plan, int index);
    return plan == 0 ? 5 + 37 * (index % 12) : 11 + 41 * (index % 12);
  endfunction

  function automatic int packet_bytes(int plan, int index);
    if (index == 5) return 1500;
    return 20 + (97 * index + 31 * plan) % 380;
  endfunction

  function automatic int charge_of(int bytes);
    int units;
    units = (16 + 64 + bytes + 4 + 63) / 64;
    return units < 4 ? 4 : units;
  endfunction

  // HOST
  // Sends training while rx_ready is low and eight idle words after it rises.
  // A cell goes out with a cell credit, a closing cell also with its charge
  // in window units. When rx_ready falls the host voids its credits and
  // counts and drops the rest of the plan it was sending.
  int          plan = 0;
  int          next_packet [CHANNELS];
  int          packet_offset [CHANNELS];
  int          last_channel = 0;
  int          cell_credits = 0;
  int          unit_credits = 0;
  logic [15:0] units_sent = '0;
  logic [7:0]  seq_sent [64];
  bit          ready_seen = 0;
  bit          training_phase = 0;
  int          idle_after_ready = 0;
  logic [63:0] cell_words [8];
  logic [3:0]  cell_frames [8];
  int          word_index = 8;
  int          cells_sent [2] = '{0, 0};

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      next_packet[c] = c;
      packet_offset[c] = 0;
    end
    for (int c = 0; c < 64; c++) seq_sent[c] = '0;
  end

  always @(posedge crd_clk)
    if (rx_ready === 1'b1) begin
      if (crd_cell === 1'b1) cell_credits++;
      if (crd_win === 1'b1) unit_credits++;
    end

  function automatic int choose();
    int c, index, bytes;
    for (int n = 1; n <= CHANNELS; n++) begin
      c = (last_channel + n) % CHANNELS;
      index = next_packet[c];
      if (index < PACKETS && cell_credits > 0) begin
        bytes = packet_bytes(plan, index);
        if (bytes - packet_offset[c] > CELL_BYTES || unit_credits >= charge_of(bytes)) return c;
      end
    end
    return -1;
  endfunction

  task automatic start_cell(int c);
    int           index, flow, bytes, valid;
    logic         sop, eop;
    logic [447:0] payload;
    logic [63:0]  header;

    index = next_packet[c];
    flow  = packet_flow(plan, index);
    bytes = packet_bytes(plan, index);
    valid = bytes - packet_offset[c];
    if (valid > CELL_BYTES) valid = CELL_BYTES;
    sop = packet_offset[c] == 0;
    eop = packet_offset[c] + valid == bytes;
    payload = '0;
    for (int b = 0; b < valid; b++)
      payload[447 - 8 * b -: 8] = flow + 3 * (packet_offset[c] + b) + index;

    cell_credits--;
    if (eop) begin
      unit_credits -= charge_of(bytes);
      units_sent += charge_of(bytes);
    end

    header = '0;
    header[63:47] = flow;
    header[46:41] = c;
    header[40]    = sop;
    header[39]    = eop;
    header[37:32] = valid;
    header[31:16] = units_sent;
    header[15:8]  = seq_sent[c];
    for (int k = 0; k < 7; k++)
      header[1 + k] = ^payload[447 - 64 * k -: 64];
    header[0] = ^header;
    seq_sent[c] = seq_sent[c] + 8'd1;

    cell_words[0]  = header;
    cell_frames[0] = 4'b1111;
    for (int k = 1; k < 8; k++) begin
      cell_words[k]  = payload[447 - 64 * (k - 1) -: 64];
      cell_frames[k] = 4'b0000;
    end
    word_index = 0;
    cells_sent[plan]++;

    packet_offset[c] += valid;
    if (eop) begin
      next_packet[c] += CHANNELS;
      packet_offset[c] = 0;
    end
    last_channel = c;
  endtask

  task automatic host_word(output logic [3:0] frame, output logic [63:0] data);
    int channel;
    frame = 4'b0000;
    data  = '0;
    if (rx_ready !== 1'b1) begin
      if (ready_seen) begin
        ready_seen = 0;
        cell_credits = 0;
        unit_credits = 0;
        units_sent = '0;
        for (int c = 0; c < 64; c++) seq_sent[c] = '0;
        word_index = 8;
        plan = 1;
        for (int c = 0; c < CHANNELS; c++) begin
          next_packet[c] = c;
          packet_offset[c] = 0;
        end
      end
      idle_after_ready = 0;
      training_phase = ~training_phase;
      frame = training_phase ? 4'b1111 : 4'b0000;
      data  = training_phase ? '1 : '0;
    end else begin
      ready_seen = 1;
      if (word_index == 8) begin
        if (idle_after_ready < 8)
          idle_after_ready++;
        else begin
          channel = choose();
          if (channel >= 0) start_cell(channel);
        end
      end
      if (word_index != 8) begin
        frame = cell_frames[word_index];
        data  = cell_words[word_index];
        word_index++;
      end
    end
  endtask

  // TRAFFIC SEEN AT THE PINS
  // A run of frame longer than two link words is a window, a single word of
  // frame is a training word. SRAM commands are taken as the SRAM models
  // take them.
  int      segment = 0;             // 0 after reset_n, 1 after the clk_core reset
  int      windows [2] = '{0, 0};
  realtime frame_rise [2];
  int      sram_reads [2][2];       // bank T 0, B 1, by segment
  int      sram_writes [2][2];
  int      clear_writes [2] = '{0, 0};   // SRAM T writes while rx_ready is low, by segment

  int      windows_from [2] = '{0, 0};

  function automatic int windows_since();
    return windows[0] + windows[1] - windows_from[0] - windows_from[1];
  endfunction

  function automatic void mark_windows();
    windows_from[0] = windows[0];
    windows_from[1] = windows[1];
  endfunction

  always @(posedge tx0_frame) frame_rise[0] = $realtime;
  always @(posedge tx1_frame) frame_rise[1] = $realtime;
  always @(negedge tx0_frame) if ($realtime - frame_rise[0] > 15.0) windows[0]++;
  always @(negedge tx1_frame) if ($realtime - frame_rise[1] > 15.0) windows[1]++;

  initial
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 2; s++) begin
        sram_reads[b][s] = 0;
        sram_writes[b][s] = 0;
      end

  always @(posedge sramt.device_clk)
    if (sramt.device.adv_in === 1'b0 && sramt.device.ce_n_in === 1'b0)
      if (sramt.device.we_n_in === 1'b1)
        sram_reads[0][segment]++;
      else begin
        sram_writes[0][segment]++;
        if (rx_ready !== 1'b1) clear_writes[segment]++;
      end

  always @(posedge sramb.device_clk)
    if (sramb.device.adv_in === 1'b0 && sramb.device.ce_n_in === 1'b0)
      if (sramb.device.we_n_in === 1'b1)
        sram_reads[1][segment]++;
      else
        sram_writes[1][segment]++;

  // CHECK
  // Every output is a control output except the SRAM DQ buses. They carry
  // memory words both ways, and on a read their value is the SRAM model's,
  // which is unknown wherever neither the clear nor a write-back has written,
  // so their unknown samples are counted and reported only.
  localparam int GROUPS = 22;

  logic    checking = 1'b0;
  int      errors = 0;
  int      samples [2] = '{0, 0};
  int      bad_samples [2] = '{0, 0};
  realtime first_bad [2] = '{-1.0, -1.0};
  int      data_unknown [2] = '{0, 0};
  string   group_name  [GROUPS];
  int      group_errors[GROUPS];
  realtime group_first [GROUPS];
  string   unknown_now;

  initial
    for (int g = 0; g < GROUPS; g++) begin
      group_errors[g] = 0;
      group_first[g] = -1.0;
    end

  task automatic check_group(int index, string name, logic [35:0] value);
    group_name[index] = name;
    if ($isunknown(value)) begin
      if (group_errors[index] == 0) begin
        group_first[index] = $realtime;
        $display("xstate: FAIL %s is %b at %0.1f ns", name, value, $realtime);
      end
      group_errors[index]++;
      errors++;
      unknown_now = {unknown_now, " ", name};
    end
  endtask

  task automatic check_outputs();
    unknown_now = "";
    check_group(0, "crd_clk", crd_clk);
    check_group(1, "crd_cell", crd_cell);
    check_group(2, "crd_win", crd_win);
    check_group(3, "rx_ready", rx_ready);
    check_group(4, "tx0_clk", tx0_clk);
    check_group(5, "tx0_frame", tx0_frame);
    check_group(6, "tx0_data", tx0_data);
    check_group(7, "tx1_clk", tx1_clk);
    check_group(8, "tx1_frame", tx1_frame);
    check_group(9, "tx1_data", tx1_data);
    check_group(10, "sramt_clk", sramt_clk);
    check_group(11, "sramt_ce_n", sramt_ce_n);
    check_group(12, "sramt_we_n", sramt_we_n);
    check_group(13, "sramt_adv", sramt_adv);
    check_group(14, "sramt_addr", sramt_addr);
    check_group(15, "sramb_clk", sramb_clk);
    check_group(16, "sramb_ce_n", sramb_ce_n);
    check_group(17, "sramb_we_n", sramb_we_n);
    check_group(18, "sramb_adv", sramb_adv);
    check_group(19, "sramb_addr", sramb_addr);
    check_group(20, "irq_n", irq_n);
    check_group(21, "qspi_io", qspi_io);
    samples[segment]++;
    if (unknown_now != "") begin
      if (bad_samples[segment] == 0) begin
        first_bad[segment] = $realtime;
        $display("xstate: FAIL first unknown sample %s at %0.1f ns:%s", segment_name(segment), $realtime,
                 unknown_now);
      end
      bad_samples[segment]++;
    end
    if ($isunknown(sramt_dq)) data_unknown[0]++;
    if ($isunknown(sramb_dq)) data_unknown[1]++;
  endtask

  function automatic string segment_name(int index);
    return index == 0 ? "after reset_n" : "after the clk_core reset";
  endfunction

  // The outputs are looked at 1 ps after every change, so a value that two
  // register updates of one time step pass through, in an order the
  // simulator chooses, is not taken for an unknown output.
  always @(crd_clk, crd_cell, crd_win, rx_ready, tx0_clk, tx0_frame, tx0_data, tx1_clk, tx1_frame, tx1_data,
           sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv, sramt_addr, sramb_clk, sramb_ce_n, sramb_we_n,
           sramb_adv, sramb_addr, irq_n, qspi_io, posedge ref_clk)
    if (checking) begin
      #0.001;
      check_outputs();
    end

  // Simulated time every 10 us, on request
  initial
    if ($test$plusargs("progress"))
      forever begin
        #10000.0;
        $display("xstate: %0.0f ns, %0d + %0d windows", $realtime, windows[0], windows[1]);
      end

  // SEQUENCE
  task automatic fail(string message);
    errors++;
    $display("xstate: FAIL %s", message);
  endtask

  task automatic wait_ready(string what);
    realtime start = $realtime;
    while (rx_ready !== 1'b1 && $realtime - start < READY_LIMIT) #100.0;
    if (rx_ready !== 1'b1)
      fail($sformatf("rx_ready still low %0.0f us after %s", READY_LIMIT / 1000.0, what));
    else
      $display("xstate: rx_ready rose at %0.1f ns, %0.1f us after %s", $realtime, ($realtime - start) / 1000.0, what);
  endtask

  task automatic read_known(logic [15:0] address, string name, output logic [31:0] value);
    qspi.read(address, value);
    $display("xstate: %s %h at %0.1f ns", name, value, $realtime);
    if ($isunknown(value)) fail($sformatf("%s has unknown bits", name));
  endtask

  // A plan's traffic must have reached fetches from both banks, write-backs
  // to both and windows on both links.
  task automatic expect_traffic(int index);
    $display("xstate: %s: %0d cells sent, windows %0d on link 0 and %0d on link 1", segment_name(index),
             cells_sent[index], windows[0] - windows_from[0], windows[1] - windows_from[1]);
    $display("xstate: %s: SRAM T %0d clear writes, %0d reads, %0d other writes; SRAM B %0d reads, %0d writes",
             segment_name(index), clear_writes[index], sram_reads[0][index],
             sram_writes[0][index] - clear_writes[index], sram_reads[1][index], sram_writes[1][index]);
    for (int l = 0; l < 2; l++)
      if (windows[l] == windows_from[l]) fail($sformatf("no window on link %0d %s", l, segment_name(index)));
    if (clear_writes[index] == 0)
      fail($sformatf("no SRAM T clear %s", segment_name(index)));
    if (sram_reads[0][index] == 0 || sram_reads[1][index] == 0)
      fail($sformatf("no fetch from both SRAM banks %s", segment_name(index)));
    if (sram_writes[1][index] == 0 || sram_writes[0][index] == clear_writes[index])
      fail($sformatf("no write-back to both SRAM banks %s", segment_name(index)));
  endtask

  // The planted case forces one output to an unknown value, which the check
  // must report.
  logic [31:0] value;
  real         force_at;
  realtime     start;

  initial begin
    if ($value$plusargs("force_x=%f", force_at))
      fork
        begin
          #(RESET_LOW + force_at);
          $display("xstate: forcing irq_n unknown at %0.1f ns", $realtime);
          force irq_n = 1'bx;
        end
      join_none

    #(RESET_LOW);
    reset_n = 1'b1;
    #(CHECK_DELAY);
    checking = 1'b1;
    $display("xstate: checking from %0.1f ns", $realtime);
    qspi.read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));

    // FIRST PLAN
    wait_ready("reset_n");
    mark_windows();
    start = $realtime;
    while (windows_since() < RESET_AFTER && $realtime - start < TRAFFIC_LIMIT) #100.0;
    while (sram_writes[1][0] == 0 && $realtime - start < TRAFFIC_LIMIT) #100.0;
    expect_traffic(0);
    if (cells_sent[0] == 0 || next_packet[0] >= PACKETS && next_packet[CHANNELS - 1] >= PACKETS)
      fail("the first plan was sent whole before the clk_core reset");

    // CLK_CORE RESET IN TRAFFIC
    $display("xstate: clk_core reset at %0.1f ns, %0d cells of the first plan sent", $realtime, cells_sent[0]);
    segment = 1;
    qspi.write(REG_CONTROL, LINKS_ON | RESET_CORE);
    #(RESET_HOLD);
    if (rx_ready !== 1'b0) fail("rx_ready not low in the clk_core reset");
    qspi.write(REG_CONTROL, LINKS_ON);

    // SECOND PLAN
    wait_ready("the clk_core reset");
    mark_windows();
    start = $realtime;
    while (windows_since() < PACKETS && $realtime - start < TRAFFIC_LIMIT) #100.0;
    #2000.0;
    expect_traffic(1);
    if (windows_since() != PACKETS)
      fail($sformatf("%0d windows after the clk_core reset, %0d sent", windows_since(), PACKETS));

    read_known(REG_STATUS, "STATUS", value);

    // REPORT
    for (int s = 0; s < 2; s++)
      if (bad_samples[s] == 0)
        $display("xstate: %0d samples %s, none with an unknown control output", samples[s], segment_name(s));
      else
        $display("xstate: %0d samples %s, %0d with an unknown control output, first at %0.1f ns", samples[s],
                 segment_name(s), bad_samples[s], first_bad[s]);
    $display("xstate: %0d samples of %0d outputs from %0.1f ns to %0.1f ns", samples[0] + samples[1], GROUPS,
             RESET_LOW + CHECK_DELAY, $realtime);
    for (int g = 0; g < GROUPS; g++)
      if (group_errors[g] != 0)
        $display("xstate: FAIL %s unknown in %0d samples, first at %0.1f ns", group_name[g], group_errors[g],
                 group_first[g]);
      else
        $display("xstate: %s known in every sample", group_name[g]);
    $display("xstate: data, not checked: sramt_dq unknown in %0d samples, sramb_dq in %0d", data_unknown[0],
             data_unknown[1]);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $fatal(1, "xstate: %0d failures", errors);
    $finish;
  end

endmodule

// Board between the SRAM pins of one bank and its device.
module xstate_sram_board #(
  parameter real TCO    = 3.75,   // pin register clock to pad, ns, assumed
  parameter real FLIGHT = 1.0     // pad to pad, each way, ns, assumed
) (
  input  wire        clk,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire        adv,
  input  wire [20:0] addr,
  inout  wire [35:0] dq
);

  logic        device_clk = 1'b0, device_ce_n = 1'b1, device_we_n = 1'b1, device_adv = 1'b1;
  logic [20:0] device_addr = '0;
  logic [35:0] to_device = 'z, to_pins = 'z, fpga_drive;
  wire  [35:0] device_dq;

  // ADDRESS, CONTROL AND CLOCK
  always @(clk, ce_n, we_n, adv, addr)
    {device_clk, device_ce_n, device_we_n, device_adv, device_addr} <= #(TCO + FLIGHT) {clk, ce_n, we_n, adv, addr};

  // DATA
  // The FPGA's drive is what the pins show while the device's drive is not
  // on them. Where both meet the pins read unknown.
  assign dq        = to_pins;
  assign device_dq = to_device;

  always @(dq, to_pins) begin
    fpga_drive = to_pins === 36'bz ? dq : 36'bz;
    to_device <= #(TCO + FLIGHT) fpga_drive;
  end

  always @(device.driving, device.out_data)
    to_pins <= #(FLIGHT) device.driving ? device.out_data : 36'bz;

  zbt_sram device (
    .clk(device_clk), .ce_n(device_ce_n), .we_n(device_we_n), .adv(device_adv), .addr(device_addr), .dq(device_dq)
  );

endmodule
