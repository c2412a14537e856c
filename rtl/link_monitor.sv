// Engine status watch that puts one egress link in and out of service.
module link_monitor #(
  parameter int LOSS_CYCLES    = 180,    // 2 us at 90 MHz without a status edge
  parameter int QUALIFY_CYCLES = 1800    // 20 us of status edges before service
) (
  input  logic clk_core,
  input  logic rst_core,
  input  logic status,           // engine status pair, asynchronous
  input  logic tx_ready,         // clk_tx out of reset, seen in clk_core
  input  logic tx_restart,       // pulse: clk_tx has just left a reset
  output logic in_service,
  output logic loss,             // pulse as the link leaves service
  output logic leaving,          // loss of the next cycle
  output logic recovery          // pulse as the link enters service
);

  localparam int GAP_W = $clog2(LOSS_CYCLES + 1);
  localparam int RUN_W = $clog2(QUALIFY_CYCLES + 1);

  // STATUS EDGES
  logic status_seen, status_last, status_edge;

  cdc_sync status_sync (.clk(clk_core), .d(status), .q(status_seen));

  always_ff @(posedge clk_core)
    status_last <= status_seen;

  assign status_edge = status_seen != status_last;

  // GAP SINCE THE LAST EDGE
  logic [GAP_W-1:0] gap;
  logic             silent;

  assign silent = gap == GAP_W'(LOSS_CYCLES);

  always_ff @(posedge clk_core) begin
    if (rst_core)
      gap <= GAP_W'(LOSS_CYCLES);
    else if (status_edge)
      gap <= '0;
    else if (!silent)
      gap <= gap + 1'b1;
  end

  // QUALIFICATION RUN
  // The run starts at an edge after silence and is void whenever the link
  // is held out of service, so every return to service, however it was
  // lost, takes a full run.
  logic [RUN_W-1:0] run;
  logic             run_live, qualified, held, drop;

  assign held      = !tx_ready || tx_restart;
  assign qualified = run == RUN_W'(QUALIFY_CYCLES);
  assign drop      = (silent && !status_edge) || held;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      run_live <= 1'b0;
      run      <= '0;
    end else if (drop || in_service) begin
      run_live <= 1'b0;
      run      <= '0;
    end else if (status_edge && !run_live) begin
      run_live <= 1'b1;
      run      <= '0;
    end else if (run_live && !qualified) begin
      run <= run + 1'b1;
    end
  end

  // SERVICE
  assign leaving = in_service && drop && !rst_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      in_service <= 1'b0;
      loss       <= 1'b0;
      recovery   <= 1'b0;
    end else begin
      loss     <= leaving;
      recovery <= !in_service && !drop && run_live && qualified;
      if (drop)
        in_service <= 1'b0;
      else if (run_live && qualified)
        in_service <= 1'b1;
    end
  end

endmodule
