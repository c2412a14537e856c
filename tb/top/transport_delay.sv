// Transport delay of a bus, for the board models.
module transport_delay #(
  parameter int  WIDTH = 1,
  parameter real DELAY = 1.0           // ns
) (
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] z
);

  timeunit 1ns;
  timeprecision 1ps;

  // Every change is queued with its due time, so pulses shorter than the
  // delay pass. An intra-assignment delay would do under Icarus, but the
  // simulator here (Verilator 5) takes its value when the delay ends. It
  // can also run the block below without a change of a, hence the compare.
  realtime          due [$];
  logic [WIDTH-1:0] level [$];
  logic [WIDTH-1:0] seen;
  int               pushed = 0, applied = 0;

  always @(a) begin
    if (a !== seen) begin
      seen = a;
      due.push_back($realtime + DELAY);
      level.push_back(a);
      pushed++;
    end
  end

  /* verilator lint_off ZERODLY */
  initial forever begin
    wait (pushed != applied);
    if (due[0] > $realtime)
      #(due[0] - $realtime);
    z = level.pop_front();
    void'(due.pop_front());
    applied++;
  end
  /* verilator lint_on ZERODLY */

endmodule
