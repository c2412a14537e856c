// Four-state check of the register block and the clock and reset unit: no unknown control output after reset.
module reg_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET UNIT
  logic       ref_clk = 0, reset_n = 0, clk_rx = 0, rx_hold = 0;
  logic [3:0] soft_reset;
  logic       register_reset;
  logic       clk_core, clk_sram, clk_reg, clk_tx, eclk_tx;
  logic       rst_rx, rst_rx_credit, rst_rx_fifo, rst_sram, rst_sram_b, sram_pin_reset, rst_reg, rst_reg_board;
  logic [13:0] rst_core;                 // one per clk_core unit
  logic [1:0] rst_tx;                    // one per link
  logic [2:0] pll_lock;

  always #20 ref_clk = !ref_clk;
  always #4  clk_rx  = !clk_rx;

  clock_reset clocks (.*);

  // REGISTER BLOCK
  // Inputs from other units are held at their reset values.
  logic [3:0]  qspi_io_out;
  logic        qspi_io_enable, irq_n, flow_cmd_valid;
  logic [16:0] flow_cmd_flow;
  logic [1:0]  flow_cmd_op, link_enable;
  logic [3:0]  flow_cmd_tag;
  normalizer_pkg::read_answer_t read_answer [4];
  logic        read_answer_valid [4];
  logic        event_valid [2];
  logic [31:0] event_word [2];
  logic        latency_valid [2];
  logic [15:0] latency [2];

  initial
    for (int s = 0; s < 2; s++) begin
      event_valid[s]   = 1'b0;
      event_word[s]    = 32'd0;
      latency_valid[s] = 1'b0;
      latency[s]       = 16'd0;
    end

  initial
    for (int l = 0; l < 4; l++) begin
      read_answer[l]       = '0;
      read_answer_valid[l] = 1'b0;
    end

  reg_block registers (
    .clk_reg, .rst_reg, .rst_reg_board, .clk_core, .rst_core(rst_core[7]), .clk_rx, .clk_tx,
    .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io_in(4'hF), .qspi_io_out, .qspi_io_enable, .irq_n,
    .flow_cmd_valid, .flow_cmd_ready(1'b0), .flow_cmd_flow, .flow_cmd_op, .flow_cmd_tag,
    .read_answer, .read_answer_valid,
    .event_valid, .event_word, .stat_core(32'd0), .stat_rx(32'd0), .stat_tx(32'd0), .stat_core_bytes(12'd0),
    .latency_valid, .latency, .soft_reset, .register_reset, .link_enable,
    .rx_trained(1'b0), .rx_ready(1'b0), .clear_done(1'b0), .link_in_service(2'b00), .pll_lock,
    .irq_cause(6'd0)
  );

  int passed = 0, failed = 0;

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    if ($test$plusargs("fault"))
      force registers.irq_n = 1'bx;
    #300;
    check(rst_core === '1 && rst_reg === 1'b1 && rst_reg_board === 1'b1 && rst_tx === 2'b11 && rst_sram === 1'b1,
          "every reset asserted while reset_n is low");
    reset_n = 1;
    wait (pll_lock === 3'b111);
    #4000;
    check({rst_rx, rst_core, rst_sram, rst_tx, rst_reg, rst_reg_board} === '0, "every reset released and known");
    check(soft_reset === 4'b0000 && register_reset === 1'b0 && link_enable === 2'b11, "control outputs known");
    check(irq_n === 1'b1 && qspi_io_enable === 1'b0, "interrupt and QSPI outputs known");
    check(flow_cmd_valid === 1'b0, "flow command valid known");
    check(registers.flow_busy === 1'b0 && registers.read_tag === 4'd0, "flow command status known");
    check(known(clk_core) && known(clk_sram) && known(clk_reg) && known(clk_tx) && known(eclk_tx), "clocks known");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reg_xcheck_tb failed");
    $finish;
  end

endmodule
