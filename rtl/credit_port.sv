// Credit pulses and rx_ready towards the host.
module credit_port
  import normalizer_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_rx,              // clk_rx reset, asynchronous here

  // RETURNS AND CHARGES
  input  logic [1:0]  unit_return_count,   // egress, both links
  input  logic [1:0]  cell_return_count,
  input  logic [5:0]  unit_orphan_count,   // UNITS compare
  input  logic        charge_valid,
  input  logic [5:0]  charge,
  input  logic [11:0] free_slots,          // held by the receiver, less credits still queued
  input  logic        rx_ready_core,
  input  logic        clear_done,

  // PINS
  output logic        crd_clk,
  output logic        crd_cell,
  output logic        crd_win,
  output logic        rx_ready,

  // STATUS
  output logic        ready                // rx_ready as driven
);

  localparam int CELL_W = 13;
  localparam int WIN_W  = 16;

  // CONDITIONS FOR rx_ready
  logic rx_in_reset, ready_now;

  cdc_sync rx_reset_sync (.clk(clk_core), .d(rst_rx), .q(rx_in_reset));

  assign ready_now = rx_ready_core && clear_done && !rx_in_reset;

  // CREDIT CLOCK
  // crd_clk is clk_core divided by two and runs through every reset, so its
  // phase register has an initial value and no reset. Every output of the
  // port changes only where crd_clk falls.
  /* verilator lint_off PROCASSINIT */
  logic phase = 1'b0;                      // free-running, see above
  /* verilator lint_on PROCASSINIT */
  logic falling;

  always_ff @(posedge clk_core)
    phase <= !phase;

  assign falling = phase;

  // OUTSTANDING UNITS
  // Charges of closed windows less the units the links have returned.
  logic [7:0] outstanding, outstanding_next;
  logic [8:0] outstanding_sum;

  assign outstanding_sum  = {1'b0, outstanding} + (charge_valid ? 9'(charge) : 9'd0);
  assign outstanding_next = (outstanding_sum < 9'(unit_return_count)) ? 8'd0
                          : (outstanding_sum - 9'(unit_return_count) > 9'd255) ? 8'd255
                          : 8'(outstanding_sum - 9'(unit_return_count));

  always_ff @(posedge clk_core) begin
    if (rst_core)
      outstanding <= '0;
    else
      outstanding <= outstanding_next;
  end

  // PENDING PULSES
  // The grant is loaded in the cycle after rx_ready rises, from counts that
  // include every return up to the rise. Returns of the rise cycle itself
  // are therefore dropped, and those of the grant cycle are added to it.
  logic              ready_level, granting, cell_level, win_level;
  logic [CELL_W-1:0] cell_pending, cell_base, cell_added;
  logic [WIN_W-1:0]  win_pending, win_base, win_added, room;
  logic [CELL_W:0]   cell_sum;
  logic [WIN_W:0]    win_sum;
  logic              cell_take, win_take;

  assign room      = (outstanding >= 8'(E_UNITS)) ? '0 : WIN_W'(8'(E_UNITS) - outstanding);
  assign cell_take = falling && ready_now && cell_pending != '0;
  assign win_take  = falling && ready_now && win_pending != '0;
  assign cell_base = granting ? CELL_W'(free_slots) : cell_pending;
  assign win_base  = granting ? room : win_pending;

  assign cell_sum   = {1'b0, cell_base} + (CELL_W+1)'(cell_return_count) - (CELL_W+1)'(cell_take);
  assign win_sum    = {1'b0, win_base} + (WIN_W+1)'(unit_return_count) + (WIN_W+1)'(unit_orphan_count)
                    - (WIN_W+1)'(win_take);
  assign cell_added = cell_sum[CELL_W] ? '1 : cell_sum[CELL_W-1:0];
  assign win_added  = win_sum[WIN_W] ? '1 : win_sum[WIN_W-1:0];

  // A reset drops the levels where crd_clk falls, like every other change
  // of these pins, so that rx_ready and a pulse never change at the edge on
  // which the host samples them.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      granting     <= 1'b0;
      cell_pending <= '0;
      win_pending  <= '0;
      if (falling) begin
        ready_level <= 1'b0;
        cell_level  <= 1'b0;
        win_level   <= 1'b0;
      end
    end else if (!ready_level) begin
      // Returns that fall due while rx_ready is low are dropped.
      cell_pending <= '0;
      win_pending  <= '0;
      if (falling && ready_now) begin
        ready_level <= 1'b1;
        granting    <= 1'b1;
      end
    end else if (falling && !ready_now) begin
      ready_level  <= 1'b0;
      cell_level   <= 1'b0;
      win_level    <= 1'b0;
      cell_pending <= '0;
      win_pending  <= '0;
    end else begin
      granting     <= 1'b0;
      cell_pending <= cell_added;
      win_pending  <= win_added;
      if (falling) begin
        cell_level <= cell_take;
        win_level  <= win_take;
      end
    end
  end

  assign ready = ready_level;

  // PIN REGISTERS
  (* syn_useioff *) logic crd_clk_q;
  (* syn_useioff *) logic crd_cell_q;
  (* syn_useioff *) logic crd_win_q;
  (* syn_useioff *) logic rx_ready_q;

  (* keep *)
  always_ff @(posedge clk_core) begin
    crd_clk_q  <= phase;
    crd_cell_q <= cell_level;
    crd_win_q  <= win_level;
    rx_ready_q <= ready_level;
  end

  assign crd_clk  = crd_clk_q;
  assign crd_cell = crd_cell_q;
  assign crd_win  = crd_win_q;
  assign rx_ready = rx_ready_q;

endmodule
