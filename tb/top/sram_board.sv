// Board between the SRAM pins of one bank and its ZBT device.
module sram_board #(
  parameter real TCO         = 3.75,   // FPGA pin register clock to pad, ns, assumed
  parameter real FLIGHT      = 1.0,    // pad to pad, each way, ns, assumed
  parameter bit  RANDOM_INIT = 1'b1,
  parameter int  SEED        = 1
) (
  input  logic        pin_clk,
  input  logic        pin_ce_n,
  input  logic        pin_we_n,
  input  logic        pin_adv,
  input  logic [20:0] pin_addr,
  input  logic        fpga_enable,       // DQ drive at the pin registers
  input  logic [35:0] fpga_value,
  input  logic        checks_on,         // pin checks, off while the bank is in reset
  output logic [35:0] pad                // DQ at the FPGA pads
);

  timeunit 1ns;
  timeprecision 1ps;

  // The I/O cell models have no delay, so every pin register output reaches
  // its pad TCO after the clock and the device FLIGHT later. The device
  // drive reaches the FPGA pads FLIGHT after it leaves the device. The pad
  // holds a marker pattern while nobody drives it or while both drivers meet.
  localparam logic [35:0] FLOATING  = 36'h5_a5a5_a5a5;
  localparam logic [35:0] CONTENDED = 36'ha_5a5a_5a5a;

  logic        dev_clk, dev_ce_n, dev_we_n, dev_adv;
  logic [20:0] dev_addr;
  wire  [35:0] dev_dq;
  logic        fpga_en_pad, fpga_en_dev, dev_en_pad;
  logic [35:0] fpga_at_pad, fpga_at_dev, dev_at_pad;

  // ADDRESS, CONTROL AND CLOCK
  transport_delay #(.WIDTH(25), .DELAY(TCO + FLIGHT)) to_device (
    .a({pin_clk, pin_ce_n, pin_we_n, pin_adv, pin_addr}), .z({dev_clk, dev_ce_n, dev_we_n, dev_adv, dev_addr})
  );

  // DATA
  transport_delay #(.WIDTH(37), .DELAY(TCO)) fpga_to_pad (
    .a({fpga_enable, fpga_value}), .z({fpga_en_pad, fpga_at_pad})
  );

  transport_delay #(.WIDTH(37), .DELAY(TCO + FLIGHT)) fpga_to_device (
    .a({fpga_enable, fpga_value}), .z({fpga_en_dev, fpga_at_dev})
  );

  transport_delay #(.WIDTH(37), .DELAY(FLIGHT)) device_to_pad (
    .a({device.driving, device.out_data}), .z({dev_en_pad, dev_at_pad})
  );

  always_comb begin
    if (fpga_en_pad && dev_en_pad)
      pad = CONTENDED;
    else if (fpga_en_pad)
      pad = fpga_at_pad;
    else if (dev_en_pad)
      pad = dev_at_pad;
    else
      pad = FLOATING;
  end

  assign dev_dq = fpga_en_dev ? fpga_at_dev : 36'bz;

  zbt_sram #(.RANDOM_INIT(RANDOM_INIT), .SEED(SEED)) device (
    .clk(dev_clk), .ce_n(dev_ce_n), .we_n(dev_we_n), .adv(dev_adv), .addr(dev_addr), .dq(dev_dq)
  );

  // DEVICE PIN CHECKS
  // Each driver is checked at both ends of the trace: the SRAM against the
  // FPGA drive as it arrives, and the FPGA against the SRAM drive as it
  // arrives.
  sram_pins_tb pins (
    .clk(dev_clk), .ce_n(dev_ce_n), .we_n(dev_we_n), .adv(dev_adv), .addr(dev_addr), .dq(dev_dq),
    .device_drive(device.driving), .fpga_at_device(fpga_en_dev), .fpga_drive(fpga_en_pad),
    .device_at_fpga(dev_en_pad), .enable(checks_on)
  );

endmodule
