Full-length kinds on the bypass and storm RTL
=============================================

Every full-length kind of ``make tb-long-all``, the 17 parts of release 1.0
and the seven parts of the four new kinds, ran on the RTL of commit 2b91c87
(the bypass mode, flow reads, marks in R and the reset copies), from a clean
clone of that commit on a shared machine. The old kinds ran as ``make
tb-long-all TB_LONG_JOBS=8`` and the new kinds beside them as ``make
tb-long-all TB_LONG_KINDS="BYPASS HALF MODE44 STORM" TB_LONG_JOBS=7`` in a
build folder of their own, so that they finished in time. Once the first
make had started every old part, it was stopped so that it would not run
the new kinds a second time. Its running parts went on and wrote their
outputs, but not their status files, so their results below are read from
each part's ``PASS`` line (simulation and compare exit 0) instead.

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
     - 6,101 ns
     - pass
   * - 2,016 B
     - 4
     - 6.993 to 7.004 Gb/s
     - 2,732 ns
     - pass
   * - aligned window ends
     - 4
     - 6.986 to 6.987 Gb/s
     - 2,819 ns
     - pass
   * - bimodal
     - 1
     - 6.999 Gb/s
     - 6,960 ns
     - pass
   * - mixed
     - 1
     - 7.000 Gb/s
     - 7,652 ns
     - pass
   * - 32 channels in round robin
     - 1
     - 6.999 Gb/s
     - 8,025 ns
     - pass
   * - 44 B, throttled
     - 1
     - 1.761 Gb/s
     - 8,187 ns
     - pass
   * - ``BYPASS``, every flow in bypass, 512 B
     - 2
     - 7.000 Gb/s, no window with a tail
     - 5,038 ns
     - pass
   * - ``HALF``, half of the flows in bypass, 40 mode writes per part
     - 2
     - 6.938 Gb/s
     - 5,643 ns
     - pass, rate below 7.00 (see below)
   * - ``MODE44``, 44 B with ``FLOW_CMD`` at the full rate
     - 1
     - 1.729 Gb/s, throttled
     - 7,806 ns
     - pass
   * - ``STORM``, errors on one lane between windows
     - 2
     - 3.48 to 3.51 Gb/s of window cells, 7.00 Gb/s of all cells
     - 3,456 ns
     - pass

Every window of every part matched the reference model byte for byte, none
was lost and none took more than 10 us. The figures of the old kinds are
within a few tens of nanoseconds of release 1.0's (run record "Release
1.0").

``HALF`` offered 6.400 Gb/s of window payload and reached 6.34, so its
cell payload over the middle 80 % is 6.94 Gb/s, not 7.00. The testbench's
host stops sending cells for about 3 us around each ``FLOW_CMD`` write
while it waits for busy to clear, and 40 writes in a part of 12.9 ms take
about 1 % of it. The device's own rate with mode writes is therefore not
separated from the host's pauses in this run.
