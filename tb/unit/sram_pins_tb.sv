// Timing and parity checks at the pins of a pipelined ZBT SRAM, for the unit testbenches.
`timescale 1ps/1ps
module sram_pins_tb #(
  parameter int T_S = 1500,        // setup of address, control and data, assumed
  parameter int T_H = 500,         // hold of address, control and data, assumed
  parameter int SKEW = 700         // clock to DQ skew at either end of the trace, assumed
) (
  input  logic        clk,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv,
  input  logic [20:0] addr,
  input  wire  [35:0] dq,
  input  logic        device_drive,      // SRAM output enable
  input  logic        fpga_at_device,    // FPGA drive as it reaches the SRAM pins
  input  logic        fpga_drive,        // FPGA output enable at its pads
  input  logic        device_at_fpga,    // SRAM drive as it reaches the FPGA pads
  input  logic        enable             // checks off while the controller is in reset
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

  // DRIVER HAND-OVER
  // At each end of the trace a driver that turns on must find the other
  // driver's signal gone for at least SKEW, because the board models run at
  // nominal delays. Both at once, or a shorter gap, is an error. End 0 is
  // the SRAM pins, end 1 the FPGA pads.
  realtime overlap_max [2];
  realtime gap_min     [2];
  int      handovers = 0;

  initial begin
    overlap_max = '{0.0, 0.0};
    gap_min     = '{1.0e9, 1.0e9};
  end

  for (genvar e = 0; e < 2; e++) begin : g_end
    logic    own, other, both;
    logic    own_seen = 1'b0, other_seen = 1'b0, both_seen = 1'b0;
    realtime own_off = -1.0e9, other_off = -1.0e9, both_start = 0.0, gap = 0.0;

    assign own   = e == 0 ? device_drive : fpga_drive;
    assign other = e == 0 ? fpga_at_device : device_at_fpga;

    task automatic turn_on(input logic other_on, input realtime off_time, input bit fpga);
      if (other_on) begin
        if (enable) begin
          errors++;
          $display("%0t SRAM pins: drivers overlap at the %s, %s turned on", $time,
                   e == 0 ? "SRAM pins" : "FPGA pads", fpga ? "FPGA" : "SRAM");
        end
      end else if (off_time > -1.0e8) begin
        gap = $realtime - off_time;
        handovers++;
        if (gap < gap_min[e])
          gap_min[e] = gap;
        if (enable && gap < SKEW) begin
          errors++;
          $display("%0t SRAM pins: hand-over gap under the skew at the %s, %s turned on %0t ps after the other let go",
                   $time, e == 0 ? "SRAM pins" : "FPGA pads", fpga ? "FPGA" : "SRAM", gap);
        end
      end
    endtask

    always @(own or other) begin
      if (own !== own_seen) begin
        if (own === 1'b1)
          turn_on(other_seen === 1'b1, other_off, e != 0);
        else
          own_off = $realtime;
        own_seen = own;
      end
      if (other !== other_seen) begin
        if (other === 1'b1)
          turn_on(own_seen === 1'b1, own_off, e == 0);
        else
          other_off = $realtime;
        other_seen = other;
      end

      both = own_seen === 1'b1 && other_seen === 1'b1;
      if (both && !both_seen)
        both_start = $realtime;
      else if (!both && both_seen && $realtime - both_start > overlap_max[e])
        overlap_max[e] = $realtime - both_start;
      both_seen = both;
    end
  end

endmodule
