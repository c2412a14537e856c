// Behavioural model of the ECP5 EHXPLLL phase-locked loop.

// Every parameter of the device is accepted so that any instance elaborates,
// but only the dividers, static phases, enables and feedback path are modelled.
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  wire  CLKI,
  input  wire  CLKFB,
  input  wire  PHASESEL1,
  input  wire  PHASESEL0,
  input  wire  PHASEDIR,
  input  wire  PHASESTEP,
  input  wire  PHASELOADREG,
  input  wire  STDBY,
  input  wire  PLLWAKESYNC,
  input  wire  RST,
  input  wire  ENCLKOP,
  input  wire  ENCLKOS,
  input  wire  ENCLKOS2,
  input  wire  ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
/* verilator lint_on UNUSEDPARAM */

  timeunit 1ns;
  timeprecision 1ps;

  // Delays are computed at run time and may be zero at the first edge.
  /* verilator lint_off ZERODLY */

  // The feedback input is taken to be wired to the output that FEEDBK_PATH
  // names, so the model derives the VCO from the parameters alone. Dynamic
  // phase steps, standby and wake-up are not modelled.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                  PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};
  /* verilator lint_on UNUSEDSIGNAL */

  // LOCK
  // The model locks after LOCK_EDGES reference periods within 1 % of each
  // other. This is far shorter than the device's lock time and is an
  // assumption of the model, chosen to keep simulations short.
  localparam int  LOCK_EDGES = 64;
  localparam real TOLERANCE  = 0.01;

  realtime last_edge, period, locked_period, anchor;   // zero at time 0
  int      stable, lock_epoch;
  bit      locked;

  function automatic int feedback_divider();
    case (FEEDBK_PATH)
      "CLKOP", "INT_OP":   return CLKOP_DIV;
      "CLKOS", "INT_OS":   return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default:             return -1;
    endcase
  endfunction

  function automatic int feedback_phase();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return 8 * CLKOS_CPHASE + CLKOS_FPHASE;
      "CLKOS2", "INT_OS2": return 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
      "CLKOS3", "INT_OS3": return 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
      default:             return 8 * CLKOP_CPHASE + CLKOP_FPHASE;
    endcase
  endfunction

  function automatic realtime vco_period();
    return locked_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
  endfunction

  initial begin
    if (feedback_divider() < 0)
      $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE == "ENABLED")
      $fatal(1, "EHXPLLL %m: dynamic phase shift is not modelled");
  end

  function automatic void drop_lock();
    if (locked)
      lock_epoch++;
    locked = 0;
    stable = 0;
  endfunction

  // Bookkeeping variables are updated in place, which is intended here.
  /* verilator lint_off BLKSEQ */
  always @(posedge CLKI or posedge RST or posedge STDBY) begin
    if (RST || STDBY) begin
      drop_lock();
      last_edge = 0;
    end else begin
      if (last_edge > 0) begin
        realtime measured;
        measured = $realtime - last_edge;
        if (period > 0 && (measured > period * (1.0 + TOLERANCE) || measured < period * (1.0 - TOLERANCE)))
          drop_lock();
        else if (!locked)
          stable++;
        if (!locked && stable >= LOCK_EDGES) begin
          locked_period = measured;
          anchor        = $realtime;
          locked        = 1;
          check_ranges();
        end
        period = measured;
      end
      last_edge = $realtime;
    end
  end
  /* verilator lint_on BLKSEQ */

  // A reference that stops for four periods loses the lock.
  initial forever begin
    #(period > 1.0 ? 4 * period : 100.0);
    if (locked && $realtime - last_edge > 4 * period)
      drop_lock();
  end

  // A frequency out of range stops the simulation, because a device would
  // not lock there and every later result of the run would mean nothing.
  function automatic void check_ranges();
    real pfd, vco;
    pfd = 1000.0 / (locked_period * CLKI_DIV);
    vco = 1000.0 / vco_period();
    if (pfd < 3.125 || pfd > 400.0)
      $fatal(1, "EHXPLLL %m: phase detector at %0.3f MHz is out of range", pfd);
    if (vco < 399.99 || vco > 800.01)
      $fatal(1, "EHXPLLL %m: VCO at %0.3f MHz is out of range", vco);
  endfunction

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // OUTPUTS
  // Every output is phase-locked to the anchor edge of the reference. Its
  // phase against the feedback output is (8 CPHASE + FPHASE) in eighths of a
  // VCO period, relative to the same figure of the feedback output.
  function automatic int divider_of(input int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int phase_of(input int index);
    case (index)
      0:       return 8 * CLKOP_CPHASE + CLKOP_FPHASE;
      1:       return 8 * CLKOS_CPHASE + CLKOS_FPHASE;
      2:       return 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
      default: return 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
    endcase
  endfunction

  function automatic bit enabled(input int index);
    case (index)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  for (genvar i = 0; i < 4; i++) begin : outputs
    logic clock;

    if (enabled(i)) begin : running
      initial forever begin
        realtime out_period, first;
        int      epoch;
        clock = 1'b0;
        wait (locked);
        epoch      = lock_epoch;
        out_period = vco_period() * divider_of(i);
        first      = anchor + vco_period() * (phase_of(i) - feedback_phase()) / 8.0;
        while (first > anchor)
          first -= out_period;
        while (first < $realtime)
          first += out_period;
        for (longint k = 0; locked && epoch == lock_epoch; k++) begin
          #(first + k * out_period - $realtime);
          if (!locked || epoch != lock_epoch)
            break;
          clock = 1'b1;
          #(first + (k + 0.5) * out_period - $realtime);
          clock = 1'b0;
        end
      end
    end else begin : stopped
      initial clock = 1'b0;
    end
  end

  assign CLKOP  = outputs[0].clock;
  assign CLKOS  = outputs[1].clock;
  assign CLKOS2 = outputs[2].clock;
  assign CLKOS3 = outputs[3].clock;

  /* verilator lint_on ZERODLY */

endmodule
