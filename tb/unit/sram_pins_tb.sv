// Timing and parity checks at the pins of a pipelined ZBT SRAM, for the unit testbenches.
`timescale 1ps/1ps
module sram_pins_tb #(
  parameter int T_S = 1500,        // setup of address, control and data, assumed
  parameter int T_H = 500          // hold of address, control and data, assumed
) (
  input  logic        clk,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv,
  input  logic [20:0] addr,
  input  wire  [35:0] dq,
  input  logic        enable       // checks off while the controller is in reset
);

  int errors = 0;
  int writes = 0;

  realtime control_change = 0;
  realtime data_change    = 0;
  realtime last_edge      = -1.0e9;

  // These blocks can run under Verilator without a change of their inputs, so a
  // change is found by comparing with the last value seen.
  logic [23:0] control_seen = 'x;
  logic [35:0] data_seen    = 'x;

  // ADDRESS AND CONTROL
  always @(ce_n or we_n or adv or addr) begin
    if ({ce_n, we_n, adv, addr} !== control_seen) begin
      control_seen   = {ce_n, we_n, adv, addr};
      control_change = $realtime;
      if (enable && $realtime - last_edge < T_H && $realtime > T_H) begin
        errors++;
        $display("%0t SRAM pins: address or control changed %0t ps after the clock", $time,
                 $realtime - last_edge);
      end
    end
  end

  // WRITE DATA
  // A write taken at edge n has its data latched at edge n + 2.
  logic write_1 = 1'b0, write_2 = 1'b0, hold_check = 1'b0;
  logic [35:0] written;

  always @(dq) begin
    if (dq !== data_seen) begin
      data_seen   = dq;
      data_change = $realtime;
      if (enable && hold_check && $realtime - last_edge < T_H) begin
        errors++;
        $display("%0t SRAM pins: write data changed %0t ps after the clock", $time, $realtime - last_edge);
      end
    end
  end

  always @(posedge clk) begin
    last_edge = $realtime;

    if (enable && ce_n == 1'b0 && adv != 1'b0) begin
      errors++;
      $display("%0t SRAM pins: burst access", $time);
    end
    if (enable && ce_n == 1'b0 && $realtime - control_change < T_S) begin
      errors++;
      $display("%0t SRAM pins: address or control setup %0t ps", $time, $realtime - control_change);
    end

    hold_check = write_2;
    if (enable && write_2) begin
      written = dq;
      writes++;
      if ($realtime - data_change < T_S) begin
        errors++;
        $display("%0t SRAM pins: write data setup %0t ps", $time, $realtime - data_change);
      end
      for (int i = 0; i < 4; i++)
        if (written[32 + i] != ^written[8*i +: 8]) begin
          errors++;
          $display("%0t SRAM pins: parity bit %0d wrong in written word %h", $time, i, written);
        end
    end

    write_2 = write_1;
    write_1 = enable && ce_n == 1'b0 && we_n == 1'b0;
  end

endmodule
