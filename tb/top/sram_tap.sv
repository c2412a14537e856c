// Taps into the DQ pin registers and DQ inputs of one SRAM controller of the design.
module sram_tap #(
  parameter bit BANK_B = 1'b0
) (
  output logic        fpga_enable,
  output logic [35:0] fpga_value,
  output logic        checks_on,
  input  logic [35:0] pad
);

  // The pad model replaces what the I/O cells read from the pins, so the
  // FPGA sees its own drive only once it has reached the pad. The force is
  // repeated on every change, because a force from a port is evaluated
  // only once in this simulator.
  if (!BANK_B) begin : g_t
    for (genvar i = 0; i < 36; i++) begin : g_bit
      assign fpga_value[i] = tb_top.dut.sram_t.phy.g_dq[i].drive;
    end
    assign fpga_enable = !tb_top.dut.sram_t.phy.g_dq[0].hold_n;
    always @(pad) force tb_top.dut.sram_t.phy.pad_in = pad;
  end else begin : g_b
    for (genvar i = 0; i < 36; i++) begin : g_bit
      assign fpga_value[i] = tb_top.dut.sram_b.phy.g_dq[i].drive;
    end
    assign fpga_enable = !tb_top.dut.sram_b.phy.g_dq[0].hold_n;
    always @(pad) force tb_top.dut.sram_b.phy.pad_in = pad;
  end

  assign checks_on = !tb_top.dut.rst_sram;

endmodule
