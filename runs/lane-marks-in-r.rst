Invalidation marks in Q0 and in R
=================================

Release 1.0 missed the 10 us limit behind an error storm on the flows of
one lane, because an invalidation that met an older item of its flow in W
or C took a write-back of its own (design review table, row 27). The first
fix kept the invalidation's place in Q0 and let it mark C's or W's item
instead. It still missed, so we moved the invalidation to R.

Both runs are the pin-level cases ``lane_fill`` and ``storm_lane`` of
``tb/top/run_cases.py``, on the same testbench build settings (SRAM T clear
shortened, Verilator 5.046). ``lane_fill`` sends one-cell windows of four
flows of lane 3 with ``SOP_OPEN`` errors of the same flows. ``storm_lane``
sends a one-cell window of eight flows of lane 2 in every fifth cell and
errors of the same flows in the others, with ``FLOW_CMD`` mode writes at
the register port's full rate on 64 other flows of that lane.

.. list-table::
   :header-rows: 1

   * - Case
     - Marks handled in
     - Windows over 10 us
     - Worst latency
     - Mean latency
     - Cell path waited
     - Lane queue full
   * - ``lane_fill``
     - Q0 (commit 6d5f4f9)
     - 17 of 604
     - 10,523 ns
     - 6,334 ns
     - 4,173 cycles
     - 3,290 cycles
   * - ``lane_fill``
     - R (commit 7f37fc9)
     - 0 of 604
     - 6,443 ns
     - 5,681 ns
     - 2,220 cycles
     - 1,266 cycles
   * - ``storm_lane``
     - Q0 (commit 6d5f4f9)
     - 383 of 409
     - 12,781 ns
     - 10,976 ns
     - 31,402 cycles
     - 25,456 cycles
   * - ``storm_lane``
     - R (commit 7f37fc9)
     - 0 of 409
     - 7,209 ns
     - 5,276 ns
     - 12,292 cycles
     - 6,661 cycles

Cause
-----

With the invalidation in Q0, the two prefetch places held an invalidation
most of the time. A window behind it fetched only once it reached Q1, and
with four errors between two windows it reached Q1 about eight cycles after
the window ahead had started. Its fetch, about 0.6 us from request to last
beat, was then no longer hidden behind the window ahead. The windows of
``storm_lane`` left the lane about every 0.75 us, against one window per
0.32 us sent, so the lane queue filled, the cell path waited, and the
credits let 20 windows queue at about 0.6 us each. ``storm_lane`` passed
without the mode writes, which add their own state fetch in the lane.

Fix
---

The invalidation is now decided in R, where it has match bits to every
older position. It marks the newest older item of its flow in Q1, Q0, C or
W, the mark moving with that item, or sets the flow's bit, and it never
enters Q1. The two prefetch places hold only items that fetch, and two
fetches of windows overlap whatever the errors between them. The lane
assertions stop a simulation in which an invalidation moves past R or
holds it for more than three cycles. The specification's sections Marks and
Error storms and flow commands describe the rule, and both lane protocol
models were brought to it afterwards.

Not checked here: the worst case is bounded by argument and by these
cases, and the full-length storm kind measures it over 20,000 windows.
