// Four-state check of the primitive and SRAM models: no unknown output after start.
module top_models_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       ref_clk = 0, data = 0;
  logic       fast, reg_clk, lock, bridged, eclk, sclk, serial, delayed, x1_out, x1_q0, x1_q1, pad_o;
  logic [3:0] word;
  wire        pad;
  wire [35:0] dq;
  logic       fault_mode;

  always #20 ref_clk = !ref_clk;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
            .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(1)) pll (
    .CLKI(ref_clk), .CLKFB(fast), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(fast), .CLKOS(reg_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB());
  ECLKBRIDGECS bridge (.CLK0(fast), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(bridged));
  ECLKSYNCB    sync   (.ECLKI(bridged), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF      divide (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  always @(posedge sclk) data <= !data;

  ODDRX2F serializer (.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D0(data), .D1(1'b1), .D2(1'b0), .D3(data), .Q(serial));
  DELAYF #(.DEL_VALUE(12)) delay (.A(serial), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG());
  IDDRX2F deserializer (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                        .Q0(word[0]), .Q1(word[1]), .Q2(word[2]), .Q3(word[3]));
  ODDRX1F x1_serializer (.SCLK(reg_clk), .RST(1'b0), .D0(data), .D1(1'b1), .Q(x1_out));
  IDDRX1F x1_deserializer (.D(x1_out), .SCLK(reg_clk), .RST(1'b0), .Q0(x1_q0), .Q1(x1_q1));
  BB pad_buffer (.I(1'b1), .T(1'b0), .O(pad_o), .B(pad));
  zbt_sram memory (.clk(reg_clk), .ce_n(1'b1), .we_n(1'b1), .adv(1'b0), .addr(21'd0), .dq(dq));

  int passed = 0, failed = 0, unknown = 0, changes = 0;

  always @(word)
    if (lock)
      changes++;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Every output is sampled on the edges of the slowest clock once locked.
  always @(posedge reg_clk)
    if (lock && $realtime > 4000.0) begin
      if ((^{fast, reg_clk, eclk, sclk, serial, delayed, word, x1_out, x1_q0, x1_q1, pad_o}) === 1'bx)
        unknown++;
      if (dq !== 36'bz)
        unknown++;
    end

  initial begin
    fault_mode = $test$plusargs("fault");
    if (fault_mode)
      force memory.driving = 1'bx;
    #500;
    check(lock === 1'b0, "PLL lock known and low before locking");
    wait (lock);
    #10000;
    check(unknown == 0, $sformatf("no unknown output after lock (%0d samples)", unknown));
    check(changes > 100, $sformatf("gearbox output moves (%0d changes)", changes));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_models_tb failed");
    $finish;
  end

endmodule
