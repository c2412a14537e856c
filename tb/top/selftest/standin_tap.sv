// The stand-in has no SRAM controller, so its SRAM pins are never driven.
module sram_tap #(
  parameter bit BANK_B = 1'b0
) (
  output logic        fpga_enable,
  output logic [35:0] fpga_value,
  output logic        checks_on,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] pad
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign fpga_enable = 1'b0;
  assign fpga_value  = '0;
  assign checks_on   = 1'b0;

endmodule
