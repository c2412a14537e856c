Full-length kinds on the command order mends
============================================

Every full-length kind of ``make tb-long-all`` ran on the RTL of commit
98e09b3 (design review rows D12 and D13), as ``make tb-long-all
TB_LONG_JOBS=6`` from a clean clone on a shared machine, beside place and
route of six seeds and CI. The 24 parts took 2 h 39 min.

.. list-table::
   :header-rows: 1

   * - Kind
     - Parts
     - Cell payload, middle 80 %
     - Worst latency
     - Result
   * - 512 B (100,000 windows)
     - 5
     - 6.999 to 7.001 Gb/s
     - 6,114 ns
     - pass
   * - 2,016 B
     - 4
     - 6.993 to 7.004 Gb/s
     - 2,741 ns
     - pass
   * - aligned window ends
     - 4
     - 6.986 to 6.987 Gb/s
     - 2,826 ns
     - pass
   * - bimodal
     - 1
     - 6.999 Gb/s
     - 6,538 ns
     - pass
   * - mixed
     - 1
     - 7.000 Gb/s
     - 7,833 ns
     - pass
   * - 32 channels in round robin
     - 1
     - 6.999 Gb/s
     - 8,011 ns
     - pass
   * - 44 B, throttled
     - 1
     - 1.760 Gb/s
     - 8,153 ns
     - pass
   * - ``BYPASS``, every flow in bypass, 512 B
     - 2
     - 7.000 Gb/s
     - 4,987 ns
     - pass
   * - ``HALF``, half of the flows in bypass, 40 mode writes per part
     - 2
     - 6.938 Gb/s
     - 5,650 ns
     - pass, rate below 7.00
   * - ``MODE44``, 44 B with ``FLOW_CMD`` at the full rate
     - 1
     - 1.730 Gb/s, throttled
     - 7,798 ns
     - pass
   * - ``STORM``, errors on one lane between windows
     - 2
     - 3.48 to 3.51 Gb/s of window cells, 7.00 Gb/s of all cells
     - 3,470 ns
     - pass

Every window of every part matched the reference model byte for byte, none
was lost and none took more than 10 us. The kinds without ``FLOW_CMD``
writes or errors give the same rates and worst latencies as on commit
0955d69 (run record "Full-length kinds on the defect mends"), to the
nanosecond. ``STORM``'s second part moved from 3,422 to 3,435 ns at its
worst, its error invalidations now entering the lane's R as the one before
leaves. The kinds with writes move a little, because a command now waits
for the cells that reached clk_core before it: ``MODE44``'s worst window fell from 7,828
to 7,798 ns, and ``HALF``'s parts gave the same rate and worst windows
(5,650 and 5,033 ns) as before. ``HALF`` stays at 6.94 Gb/s for the reason
given in the run record "Full-length kinds on the bypass and storm RTL":
the testbench's host pauses about 3 us around each of its ``FLOW_CMD``
writes.

No full-length kind contains a link loss, a clk_tx reset or a header error
burst, so the clean-up hold is not exercised at full length; the pin-level
cases ``cleanup_latency`` and ``cleanup_latency_lane`` cover it (run record
"Command order and clean-up latency").
