// Behavioural model of the ECP5 DELAYF adjustable input delay.
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  wire  A,
  input  wire  LOADN,
  input  wire  MOVE,
  input  wire  DIRECTION,
  output logic Z,
  output logic CFLAG
);

  timeunit 1ns;
  timeprecision 1ps;

  // The model assumes 25 ps per tap and 128 taps. The factory modes other
  // than USER_DEFINED start from zero taps. LOADN low reloads the start value,
  // and each falling edge of MOVE steps the delay by one tap, up when
  // DIRECTION is 0 and down when it is 1. CFLAG flags the end of the range in
  // the direction selected.
  localparam real TAP   = 0.025;
  localparam int  START = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  initial
    if (START < 0 || START > 127)
      $fatal(1, "DELAYF %m: DEL_VALUE %0d is out of range", DEL_VALUE);

  int steps;   // taps moved since the last load
  int taps;

  assign taps = START + steps;

  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN)
      steps <= 0;
    else if (!DIRECTION && taps < 127)
      steps <= steps + 1;
    else if (DIRECTION && taps > 0)
      steps <= steps - 1;
  end

  assign CFLAG = DIRECTION ? (taps == 0) : (taps == 127);

  // TRANSPORT DELAY
  // Every edge is queued with its due time, so pulses shorter than the delay
  // pass as they do through a delay line.
  realtime due [$];
  logic    level [$];
  int      pushed, applied;   // counts, because not every simulator waits on a queue's size

  always @(A) begin
    due.push_back($realtime + taps * TAP);
    level.push_back(A);
    pushed++;
  end

  // The wait is zero when a due time has already passed.
  /* verilator lint_off ZERODLY */
  initial forever begin
    wait (pushed != applied);
    if (due[0] > $realtime)
      #(due[0] - $realtime);
    Z = level.pop_front();
    void'(due.pop_front());
    applied++;
  end
  /* verilator lint_on ZERODLY */

endmodule
