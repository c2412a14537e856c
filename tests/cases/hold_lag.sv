// Planted hold violation: the launch register runs on a LUT copy of the capture register's clock.
module hold_lag (
  input  logic clk,
  input  logic clk_enable,
  input  logic d,
  output logic q
);

  // The copy is routed on fabric wires and reaches its register well before
  // the clock reaches the capture register through the global network, so
  // the capture clock lags the launch clock by more than the data path.
  logic clk_copy;
  logic launch;

  assign clk_copy = clk && clk_enable;

  always_ff @(posedge clk_copy)
    launch <= d;

  always_ff @(posedge clk)
    q <= launch;

endmodule
