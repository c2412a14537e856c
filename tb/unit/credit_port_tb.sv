// Unit testbench of credit_port: pulse counts, the grant at rx_ready rise, the 32-credit rule and the reset rules.
`timescale 1ps/1ps
module credit_port_tb;
  import normalizer_pkg::*;

  localparam int CORE_HALF = 5556;      // 90 MHz

  logic clk_core = 1'b0;
  logic rst_core, rst_rx = 1'b0;
  logic [1:0]  unit_return_count = '0, cell_return_count = '0;
  logic [5:0]  unit_orphan_count = '0;
  logic        charge_valid = 1'b0;
  logic [5:0]  charge = '0;
  logic [11:0] free_slots = '0;
  logic        rx_ready_core = 1'b0, clear_done = 1'b0;
  logic        crd_clk, crd_cell, crd_win, rx_ready, ready;

  initial rst_core = 1'b1;
  always #(CORE_HALF) clk_core = !clk_core;

  credit_port dut (
    .clk_core(clk_core), .rst_core(rst_core), .rst_rx(rst_rx),
    .unit_return_count(unit_return_count), .cell_return_count(cell_return_count),
    .unit_orphan_count(unit_orphan_count), .charge_valid(charge_valid), .charge(charge),
    .free_slots(free_slots), .rx_ready_core(rx_ready_core), .clear_done(clear_done),
    .crd_clk(crd_clk), .crd_cell(crd_cell), .crd_win(crd_win), .rx_ready(rx_ready), .ready(ready)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%0t FAIL %s", $time, what);
    end
  endtask

  // HOST
  // Samples on the rising edge of crd_clk and counts only while rx_ready is
  // high; a pulse seen while rx_ready is low is an error. Its outstanding
  // count is the credits in hand and the cells on their way, which the
  // receiver must have free slots for, so it must never exceed HAND_SLOTS.
  int cells_seen = 0, units_seen = 0, pulses_low = 0, clock_edges = 0;
  realtime last_fall = 0, last_rise = 0;
  bit host_fault = 1'b0;
  bit host_sending = 1'b0;
  int host_credits = 0, host_most = 0, cells_sent = 0, send_gap = 0;
  longint cycles = 0;
  longint cell_arrivals[$];             // clk_core cycle at which each cell reaches the receiver

  localparam int CELL_CYCLES = 33;      // link and receiver pipeline, about 364 ns

  always @(posedge crd_clk) begin
    clock_edges++;
    if (last_rise > 0)
      check($realtime - last_rise > 22_000 && $realtime - last_rise < 22_500, "crd_clk at 45 MHz");
    last_rise = $realtime;
    send_gap++;
    if (rx_ready === 1'b1) begin
      cells_seen += crd_cell;
      units_seen += crd_win;
      host_credits += crd_cell;
      if (host_credits + cell_arrivals.size() > host_most)
        host_most = host_credits + cell_arrivals.size();
      if (crd_cell === 1'b1)
        check(host_credits + cell_arrivals.size() <= HAND_SLOTS,
              $sformatf("host outstanding %0d cell credits, more than %0d",
                        host_credits + cell_arrivals.size(), HAND_SLOTS));

      // One cell per three crd_clk cycles at most, about the link's 64 ns
      if (host_sending && host_credits > 0 && send_gap >= 3 && $urandom % 2 == 0) begin
        host_credits--;
        cells_sent++;
        send_gap = 0;
        cell_arrivals.push_back(cycles + CELL_CYCLES);
      end
    end else begin
      if (crd_cell === 1'b1 || crd_win === 1'b1)
        pulses_low++;
      host_credits = 0;
    end
  end

  always @(negedge crd_clk)
    last_fall = $realtime;

  // Every output changes with a falling edge of crd_clk
  always @(crd_cell or crd_win or rx_ready) begin
    if (!rst_core && $realtime > 0)
      check($realtime == last_fall, "outputs change where crd_clk falls");
  end

  // RECEIVER STAND-IN
  // Drives free_slots and cell_return_count as the ingress core does. A slot
  // is handed to clk_rx in a cycle in which it holds fewer than HAND_SLOTS
  // and the pool has one it does not hold, and each one handed over queues
  // one credit. The queue returns up to three a cycle, and free_slots is the
  // slots held less the credits still queued. A cell fills a held slot, and
  // its descriptor is taken in some cycles later, which frees the hold.
  localparam int REPORT_CYCLES = 12;

  int hold_limit = HAND_SLOTS;
  int pool_slots = SLOTS;
  int held = 0, filled = 0, credit_queue = 0;
  longint reports[$];
  bit primed = 1'b0;                    // as the ingress core's, with no cell on its way

  always @(posedge clk_core) begin
    int returned;
    cycles++;

    if (rst_core || rst_rx) begin
      held = 0;
      filled = 0;
      reports.delete();
      cell_arrivals.delete();
      if (rst_core)
        credit_queue = 0;
    end else begin
      while (cell_arrivals.size() != 0 && cell_arrivals[0] <= cycles) begin
        void'(cell_arrivals.pop_front());
        check(filled < held, "cell finds a free slot in the receiver");
        if (filled < held) begin
          filled++;
          reports.push_back(cycles + REPORT_CYCLES);
        end
      end
      while (reports.size() != 0 && reports[0] <= cycles) begin
        void'(reports.pop_front());
        filled--;
        held--;
      end
    end

    returned = credit_queue > 3 ? 3 : credit_queue;
    cell_return_count <= 2'(returned);
    free_slots        <= held > credit_queue ? 12'(held - credit_queue) : '0;
    credit_queue -= returned;
    if (!rst_core && !rst_rx && held < hold_limit && held < pool_slots) begin
      held++;
      credit_queue++;
    end
    primed = (held == hold_limit || held == pool_slots) && credit_queue == 0 && filled == 0
          && cell_arrivals.size() == 0;
  end

  // DEVICE SIDE
  int outstanding = 0;                  // charges less unit returns, as the device counts them

  task automatic cycle();
    @(posedge clk_core);
    unit_return_count <= '0;
    unit_orphan_count <= '0;
    charge_valid      <= 1'b0;
  endtask

  task automatic close_window(input int units);
    charge_valid <= 1'b1;
    charge       <= 6'(units);
    outstanding += units;
    cycle();
  endtask

  // Random unit returns for a number of cycles, counted as expected pulses
  // only while the port is ready
  int units_due = 0;

  task automatic returns(input int cycles, input bit units = 1'b1);
    for (int n = 0; n < cycles; n++) begin
      int u, o;
      u = (units && $urandom % 3 == 0) ? int'($urandom % 4) : 0;
      if (u > outstanding)
        u = outstanding;
      o = ($urandom % 50 == 0) ? int'($urandom % 64) : 0;
      unit_return_count <= 2'(u);
      unit_orphan_count <= 6'(o);
      outstanding -= u;
      if (ready)
        units_due += u + o;
      @(posedge clk_core);
    end
    unit_return_count <= '0;
    unit_orphan_count <= '0;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) cycle();
  endtask

  // One epoch: rx_ready rises once the receiver holds its slots, the host
  // holds its cells through the grant, then sends while units return, and
  // stops for the drain. At the end the host must hold exactly the slots that
  // the receiver holds.
  localparam int GRANT_CYCLES = 2 * HAND_SLOTS + 40;

  task automatic epoch(input int traffic);
    int cells_start, units_start, sent_start, granted, slots_at_rise;
    wait (primed);
    @(posedge clk_core);
    rx_ready_core <= 1'b1;
    slots_at_rise = held;
    cells_start = cells_seen;
    units_start = units_seen;
    sent_start  = cells_sent;
    units_due   = (outstanding >= E_UNITS) ? 0 : E_UNITS - outstanding;
    wait (ready === 1'b1);
    quiet(GRANT_CYCLES);
    granted = cells_seen - cells_start;
    check(granted == slots_at_rise && granted <= HAND_SLOTS,
          $sformatf("cell grant %0d at rx_ready rise, receiver holds %0d, at most %0d",
                    granted, slots_at_rise, HAND_SLOTS));

    host_sending = 1'b1;
    returns(traffic);
    host_sending = 1'b0;
    quiet(2 * (HAND_SLOTS + 3 * traffic + 64 * traffic / 50 + E_UNITS) + CELL_CYCLES + REPORT_CYCLES + 100);
    check(primed, "receiver holds its slots after the drain");
    check(cells_seen - cells_start == cells_sent - sent_start + held,
          $sformatf("cell pulses %0d, expected %0d (%0d cells sent, %0d slots held)",
                    cells_seen - cells_start, cells_sent - sent_start + held,
                    cells_sent - sent_start, held));
    check(host_credits == held,
          $sformatf("host holds %0d cell credits at idle, receiver holds %0d slots", host_credits, held));
    check(units_seen - units_start == units_due + (host_fault ? 1 : 0),
          $sformatf("unit pulses %0d, expected %0d", units_seen - units_start, units_due));
  endtask

  // SEQUENCE
  initial begin
    int edges;

    // crd_clk runs in reset, with no pulses and rx_ready low
    repeat (40) @(posedge clk_core);
    check(clock_edges >= 18, "crd_clk runs in reset");
    check(rx_ready === 1'b0 && crd_cell === 1'b0 && crd_win === 1'b0, "quiet in reset");
    host_fault = $test$plusargs("fault");

    // The planted stand-in holds one slot more than the receiver can.
    if ($test$plusargs("over_grant")) begin
      hold_limit = HAND_SLOTS + 1;
      $display("receiver stand-in holds %0d slots", hold_limit);
    end
    rst_core = 1'b0;

    // Not ready until the clear is done
    rx_ready_core <= 1'b1;
    quiet(100);
    check(rx_ready === 1'b0, "rx_ready low before the clear is done");
    rx_ready_core <= 1'b0;
    clear_done    <= 1'b1;
    quiet(10);

    // Full grant from empty
    epoch(2000);

    // Windows close, some units return, rx_ready falls with units out
    close_window(25);
    close_window(33);
    close_window(4);
    returns(10);
    rx_ready_core <= 1'b0;
    wait (ready === 1'b0);
    quiet(5);

    // Returns while rx_ready is low are dropped
    returns(200, 1'b0);
    check(outstanding > 0, "units outstanding at the grant");
    quiet(20);
    check(pulses_low == 0, "no pulse while rx_ready is low");

    // The grant counts the held slots and E less the units still outstanding
    $display("outstanding at the grant: %0d", outstanding);
    epoch(1000);

    // A clk_rx reset takes rx_ready down and the held slots back. The pool
    // then has 7 free slots, so the next grant is 7.
    rst_rx = 1'b1;
    pool_slots = 7;
    quiet(10);
    check(rx_ready === 1'b0, "rx_ready low while clk_rx is in reset");
    rst_rx = 1'b0;
    rx_ready_core <= 1'b0;
    quiet(10);
    epoch(200);

    // A clk_core reset in mid-grant: quiet at once, crd_clk keeps running
    rx_ready_core <= 1'b0;
    rst_rx = 1'b1;
    pool_slots = SLOTS;
    quiet(10);
    rst_rx = 1'b0;
    wait (primed);
    rx_ready_core <= 1'b1;
    wait (ready === 1'b1);
    quiet(30);
    rst_core = 1'b1;
    edges = clock_edges;
    // The levels drop at the next falling edge of crd_clk and reach the pins
    // one cycle later.
    repeat (4) @(posedge clk_core);
    check(rx_ready === 1'b0 && crd_cell === 1'b0 && crd_win === 1'b0, "quiet in a clk_core reset");
    repeat (40) @(posedge clk_core);
    check(clock_edges - edges >= 18, "crd_clk runs in a clk_core reset");
    check(rx_ready === 1'b0 && crd_cell === 1'b0 && crd_win === 1'b0, "still quiet in the reset");
    rx_ready_core <= 1'b0;
    outstanding = 0;
    rst_core = 1'b0;
    quiet(10);
    epoch(400);

    check(pulses_low == 0, $sformatf("%0d pulses while rx_ready was low", pulses_low));
    $display("%0d cell and %0d unit pulses counted, %0d cells sent, host outstanding at most %0d",
             cells_seen, units_seen, cells_sent, host_most);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "credit_port_tb failed");
    $finish;
  end

endmodule
