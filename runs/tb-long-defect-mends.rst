Full-length kinds on the defect mends
=====================================

Every full-length kind of ``make tb-long-all`` ran on the RTL of commit
0955d69, which carries the mends of design review rows D1 to D11, as
``make tb-long-all TB_LONG_JOBS=8`` from a clean clone on a shared machine,
beside place and route. The 24 parts took 2 h 3 min. Commit e19c872 then
changed the RTL once more for timing (run record "Full-size routing of the
defect mends"): the receiver's parser and FIFOs take their clk_rx reset from
a synchronizer of their own, the scheduler copies a window record for its
latency sample in every cycle that none is loaded, and the transmitter
resets its CRC positions past any window. One part of each kind was run
again on that RTL (table at the end).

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
     - 7,828 ns
     - pass
   * - ``STORM``, errors on one lane between windows
     - 2
     - 3.48 to 3.51 Gb/s of window cells, 7.00 Gb/s of all cells
     - 3,470 ns
     - pass

Every window of every part matched the reference model byte for byte, none
was lost and none took more than 10 us. The figures are within a few tens of
nanoseconds of those of the bypass RTL (run record "Full-length kinds on the
bypass and storm RTL"), except bimodal, whose worst window fell from 6,960
to 6,538 ns. ``HALF`` stays at 6.94 Gb/s for the reason given there: the
testbench's host pauses about 3 us around each of its 40 ``FLOW_CMD``
writes.

No full-length kind contains a link loss, a clk_tx reset or a header error
burst, so the clean-up hold and the host's units rule of the mends are not
exercised at full length; the pin-level cases cover them.

One part of each kind on commit e19c872
---------------------------------------

The first part of each kind ran again from a clean clone of commit af524fc
(RTL of e19c872) as eleven make targets side by side (``make -j11
tb-long-part-512-101 ...``), in 45 min. Every part passed, and its cell
payload over the middle 80 % and its worst latency equal those of the same
part on 0955d69 to the nanosecond:

.. list-table::
   :header-rows: 1

   * - Part
     - Cell payload, middle 80 %
     - Worst latency
   * - 512 B, 101
     - 7.000 Gb/s
     - 5,307 ns
   * - 2,016 B, 201
     - 6.998 Gb/s
     - 2,735 ns
   * - aligned, 501
     - 6.987 Gb/s
     - 2,772 ns
   * - bimodal, 301
     - 6.999 Gb/s
     - 6,538 ns
   * - mixed, 701
     - 7.000 Gb/s
     - 7,833 ns
   * - round robin, 401
     - 6.999 Gb/s
     - 8,011 ns
   * - 44 B, 601
     - 1.760 Gb/s
     - 8,153 ns
   * - ``BYPASS``, 801
     - 7.000 Gb/s
     - 4,533 ns
   * - ``HALF``, 811
     - 6.938 Gb/s
     - 5,650 ns
   * - ``MODE44``, 821
     - 1.730 Gb/s
     - 7,828 ns
   * - ``STORM``, 831
     - 3.510 Gb/s of window cells, 7.00 Gb/s of all cells
     - 3,470 ns

The other 13 parts were not run again on e19c872.
