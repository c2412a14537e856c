// Stand-in for the normalizer top level that puts a real buffer on every pin.
module normalizer_top (
  // INGRESS LINK
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [15:0] rx_data,

  // CREDIT PORT
  output logic        crd_clk,
  output logic        crd_cell,
  output logic        crd_win,
  output logic        rx_ready,

  // QSPI
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  // EGRESS LINKS
  output logic        tx0_clk,
  output logic        tx0_frame,
  output logic [7:0]  tx0_data,
  output logic        tx1_clk,
  output logic        tx1_frame,
  output logic [7:0]  tx1_data,
  input  logic [1:0]  eng_status,

  // REFERENCE, RESET, INTERRUPT
  input  logic        ref_clk,
  input  logic        reset_n,
  output logic        irq_n,

  // SRAM T
  output logic        sramt_clk,
  output logic        sramt_ce_n,
  output logic        sramt_we_n,
  output logic        sramt_adv,
  output logic [20:0] sramt_addr,
  inout  wire  [35:0] sramt_dq,

  // SRAM B
  output logic        sramb_clk,
  output logic        sramb_ce_n,
  output logic        sramb_we_n,
  output logic        sramb_adv,
  output logic [20:0] sramb_addr,
  inout  wire  [35:0] sramb_dq
);

  localparam int INPUTS = 99;
  localparam int DRIVERS = 154;

  logic [INPUTS-1:0]  sampled;
  logic [DRIVERS-1:0] state;

  // SAMPLE EVERY INPUT
  always_ff @(posedge ref_clk) begin
    sampled <= {rx_clk, rx_frame, rx_data, qspi_sck, qspi_cs_n, qspi_io, eng_status, reset_n,
                sramt_dq, sramb_dq};
    state   <= {state[DRIVERS-2:0], state[DRIVERS-1]} ^ DRIVERS'(sampled);
  end

  // DRIVE EVERY OUTPUT
  logic qspi_enable, sramt_enable, sramb_enable;
  logic [3:0]  qspi_out;
  logic [35:0] sramt_out, sramb_out;

  assign {crd_clk, crd_cell, crd_win, rx_ready,
          tx0_clk, tx0_frame, tx0_data, tx1_clk, tx1_frame, tx1_data, irq_n,
          sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv, sramt_addr,
          sramb_clk, sramb_ce_n, sramb_we_n, sramb_adv, sramb_addr,
          qspi_enable, qspi_out, sramt_enable, sramt_out, sramb_enable, sramb_out} = state;

  assign qspi_io  = qspi_enable  ? qspi_out  : 'z;
  assign sramt_dq = sramt_enable ? sramt_out : 'z;
  assign sramb_dq = sramb_enable ? sramb_out : 'z;

endmodule
