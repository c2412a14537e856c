SRAM bus turnaround
===================

The SRAM timing budget left the write-then-read hand-over on DQ open: the
FPGA let go of the write data 3.75 ns after the SRAM edge while the SRAM could
drive the next read from 1.5 ns. The pin checker only measured overlaps, so
we made it fail on them, at the SRAM pins and at the FPGA pads, with the
budget's 0.7 ns of skew as the least gap. Run that way on the controller as
it was, it also failed on read-then-write at the FPGA pads, where the write
data leaves the FPGA one flight time before it reaches the SRAM and meets the
last read data still on its way back. The budget had checked that hand-over
at the SRAM only.

The fix is in the controller's issue stage: one idle cycle, with the SRAM
deselected, between a write and a following read (``WRITE_READ_IDLE``) and
between a read and a following write (``READ_WRITE_IDLE``). The pin and
return stages are unchanged. Commit c274204, with the unit testbench's end of
traffic polled from commit a920621.

Lines from the unit testbench without the idle cycle after a write (``make
egress-test-sram-turnaround-fault``)::

   2599 words written, 91 writes and 91 reads followed by the other kind, at least 0 and 1 idle cycles
   418 driver hand-overs, smallest gap 8.25 ns at the SRAM and 6.25 ns at the FPGA, largest overlap 2.25 and 0.25 ns
   1054 passed, 1 failed

and with both idle cycles (``make egress-test-sram``)::

   14585 words written, 758 writes and 757 reads followed by the other kind, at least 1 and 1 idle cycles
   5694 driver hand-overs, smallest gap 5.25 ns at the SRAM and 6.25 ns at the FPGA, largest overlap 0.00 and 0.00 ns
   7061 passed, 0 failed

The pin-level case ``smoke`` on a build with both parameters at 0 (not a make
target)::

   FAIL timing errors at the SRAM device pins: 1 on SRAM T, 6 on SRAM B
   tb: SRAM driver hand-overs 69 (T) and 50 (B), smallest gap at the device 0.75 ns and 0.75 ns, at the FPGA pads 6.65 ns and 0.15 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Without idle cycles
     - With them
   * - unit testbench, largest overlap at the SRAM (no idle cycle after a
       write) and at the FPGA pads (none after a read)
     - 2.25 and 1.25 ns
     - none, smallest gaps 5.25 and 6.25 ns
   * - pin-level cases, smallest gaps at the SRAM (T, B) and at the FPGA pads (T, B)
     - ``smoke`` and ``random`` fail with overlaps
     - 5.25, 5.25, 6.65 and 5.85 ns over 21 cases, 4,282 hand-overs on SRAM T and 3,882 on SRAM B
   * - pin-level case ``random``, latency from closing cell to first header bit
     - max 3,589 ns, mean 1,508 ns
     - max 3,589 ns, mean 1,509 ns
   * - ``sram_ctrl`` alone, synthesis (B, T)
     - 195 and 224 LUT4, 1,156 and 1,182 FF
     - 197 and 227 LUT4, 1,158 and 1,184 FF
   * - ``sram_ctrl`` with the clear, out of context, clk_sram
     - 181.06 MHz
     - 179.24 MHz (target 178.03)
   * - share of SRAM B and SRAM T raw cycles at 1.71 M windows/s
     - 41.0 and 20.5 %
     - 43.6 and 23.1 %

The out-of-context critical path of clk_sram now runs from the write-data
FIFO through the turnaround counters into the command FIFO's read pointer,
with one placement each, so the 1.8 MHz between the two runs is not yet a
measured trend. Both meet the clock a third above 133.33 MHz.

Not run: the full-length runs, the credit-loop model with 34 cycles per
context, the whole-image place and route, and the 44-byte stream of design
review row 3, which each turnaround makes up to 15 ns longer per window.
