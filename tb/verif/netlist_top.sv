// Synthesized netlist of the image under the name of the RTL top level.
module normalizer_top #(
  parameter int CLEAR_WORDS_LOG2 = 20   // must match the synthesized value
) (
  // INGRESS LINK
  input  logic        rx_clk,         // forwarded 250 MHz DDR clock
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
  input  logic        ref_clk,        // 25 MHz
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

  // The netlist was synthesized with one value of the SRAM T clear, so the
  // testbench must ask for that value.
  initial
    if (CLEAR_WORDS_LOG2 != `NETLIST_CLEAR_WORDS_LOG2)
      $fatal(1, "netlist: synthesized with CLEAR_WORDS_LOG2 %0d, testbench asks for %0d",
             `NETLIST_CLEAR_WORDS_LOG2, CLEAR_WORDS_LOG2);

  normalizer_top_netlist netlist (.*);

endmodule
