// Unit testbench of credit_port: pulse counts, the grant at rx_ready rise and the reset rules.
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
  // high; a pulse seen while rx_ready is low is an error.
  int cells_seen = 0, units_seen = 0, pulses_low = 0, clock_edges = 0;
  realtime last_fall = 0, last_rise = 0;
  bit host_fault = 1'b0;

  always @(posedge crd_clk) begin
    clock_edges++;
    if (last_rise > 0)
      check($realtime - last_rise > 22_000 && $realtime - last_rise < 22_500, "crd_clk at 45 MHz");
    last_rise = $realtime;
    if (rx_ready === 1'b1) begin
      cells_seen += crd_cell;
      units_seen += crd_win;
    end else if (crd_cell === 1'b1 || crd_win === 1'b1) begin
      pulses_low++;
    end
  end

  always @(negedge crd_clk)
    last_fall = $realtime;

  // Every output changes with a falling edge of crd_clk
  always @(crd_cell or crd_win or rx_ready) begin
    if (!rst_core && $realtime > 0)
      check($realtime == last_fall, "outputs change where crd_clk falls");
  end

  // DEVICE SIDE
  int outstanding = 0;                  // charges less unit returns, as the device counts them

  task automatic cycle();
    @(posedge clk_core);
    unit_return_count <= '0;
    cell_return_count <= '0;
    unit_orphan_count <= '0;
    charge_valid      <= 1'b0;
  endtask

  task automatic close_window(input int units);
    charge_valid <= 1'b1;
    charge       <= 6'(units);
    outstanding += units;
    cycle();
  endtask

  // Random returns for a number of cycles; the expected pulses are counted
  // only while the port is ready.
  int cells_due = 0, units_due = 0;

  task automatic returns(input int cycles, input bit units = 1'b1);
    for (int n = 0; n < cycles; n++) begin
      int c, u, o;
      c = $urandom % 4;
      u = (units && $urandom % 3 == 0) ? int'($urandom % 4) : 0;
      if (u > outstanding)
        u = outstanding;
      o = ($urandom % 50 == 0) ? int'($urandom % 64) : 0;
      cell_return_count <= 2'(c);
      unit_return_count <= 2'(u);
      unit_orphan_count <= 6'(o);
      outstanding -= u;
      if (ready) begin
        cells_due += c;
        units_due += u + o;
      end
      @(posedge clk_core);
    end
    cell_return_count <= '0;
    unit_return_count <= '0;
    unit_orphan_count <= '0;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) cycle();
  endtask

  // One epoch: rx_ready rises with a grant, returns flow, then drain
  task automatic epoch(input int slots, input int traffic);
    int cells_start, units_start;
    free_slots    <= 12'(slots);
    rx_ready_core <= 1'b1;
    cells_start = cells_seen;
    units_start = units_seen;
    cells_due   = slots;
    units_due   = (outstanding >= E_UNITS) ? 0 : E_UNITS - outstanding;
    wait (ready === 1'b1);
    @(posedge clk_core);
    returns(traffic);
    quiet(2 * (slots + 3 * traffic + 64 * traffic / 50 + E_UNITS) + 100);
    check(cells_seen - cells_start == cells_due,
          $sformatf("cell pulses %0d, expected %0d", cells_seen - cells_start, cells_due));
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
    rst_core = 1'b0;
    host_fault = $test$plusargs("fault");

    // Not ready until the clear is done
    rx_ready_core <= 1'b1;
    free_slots    <= 12'd2340;
    quiet(50);
    check(rx_ready === 1'b0, "rx_ready low before the clear is done");
    rx_ready_core <= 1'b0;
    clear_done    <= 1'b1;
    quiet(10);

    // Full grant from empty
    epoch(2340, 400);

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

    // The grant counts free slots and E less the units still outstanding
    $display("outstanding at the grant: %0d", outstanding);
    epoch(1500, 300);

    // A clk_rx reset takes rx_ready down
    rst_rx = 1'b1;
    quiet(10);
    check(rx_ready === 1'b0, "rx_ready low while clk_rx is in reset");
    rst_rx = 1'b0;
    rx_ready_core <= 1'b0;
    quiet(10);
    epoch(7, 50);

    // A clk_core reset in mid-pulses: quiet at once, crd_clk keeps running
    free_slots <= 12'd2000;
    rx_ready_core <= 1'b0;
    quiet(10);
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
    epoch(2340, 100);

    check(pulses_low == 0, $sformatf("%0d pulses while rx_ready was low", pulses_low));
    $display("%0d cell and %0d unit pulses counted", cells_seen, units_seen);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "credit_port_tb failed");
    $finish;
  end

endmodule
