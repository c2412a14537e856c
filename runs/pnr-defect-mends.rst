Full-size routing of the defect mends
=====================================

The eleven faults found at the pins (design review rows D1 to D11) were
mended in RTL, constraints and flow, and the result was laid out at full
size. ``make pnr-seeds SEEDS="5 1 2 3 4 6" PNR_LIMIT=150m`` ran from clean
clones on a shared machine, beside the full-length kinds and CI runs (load
average 15 to 22 on 15 cores). Static placer, router1, the SRAM and pool
RAM floorplans, no allow-fail option.

First run, commit 0955d69
-------------------------

All six seeds finished routing in about 50 minutes. Seed 4 met every
clock (clk_core 90.03 MHz); the others missed clk_core, clk_rx or both. The
reports named two causes:

- clk_core on seeds 1, 2, 5 and 6 (85.22 to 89.41 MHz): the scheduler's
  new latency-sample pointer. The done pointer from the transmitter went
  through the compare's carry chains into the enables of the 42 registers
  that copy a window record (2.91 ns of logic, 8.27 to 8.82 ns of routing).
- clk_rx on seeds 1, 2, 3 and 6 (110.10 to 120.70 MHz): ``rst_rx`` from
  its synchronizer into the descriptor FIFO's logic (2.54 ns of logic, 5.75
  to 6.55 ns of routing), the same path that had missed on the bypass RTL.

The same run also found, in CI's ``egress_links_tb``, that resetting the
transmitter's CRC positions to words 0 and 1 (added for the four-state run)
let a short first window meet its own patch on word 1.

Commit e19c872 copies the window record in every cycle that none is loaded,
so the compare drives only the sample flags, gives the receiver's parser
and crossing FIFOs a clk_rx reset synchronizer of their own, and resets the
CRC positions past any window. The run below is of that RTL (the commit of
the clone, af524fc, changes only testbench files after it).

Second run, commit e19c872
--------------------------

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_core (90)
     - clk_rx (125)
     - clk_sram (133.33)
     - clk_tx (150)
     - clk_reg (50)
     - Hold
     - Result
   * - 5 (committed)
     - 89.04
     - 159.62
     - 156.67
     - 179.57
     - 79.43
     - 0
     - misses clk_core
   * - 1
     - 91.79
     - 149.16
     - 181.36
     - 184.09
     - 78.14
     - 0
     - meets every clock
   * - 2
     - 90.42
     - 146.33
     - 172.12
     - 179.63
     - 76.65
     - 0
     - meets every clock
   * - 6
     - 88.50
     - 126.98
     - 169.46
     - 178.00
     - 77.29
     - 0
     - misses clk_core
   * - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - routing stopped after 38 min, 146,635 wires still overused
   * - 4
     - 
     - 
     - 
     - 
     - 
     - 
     - routing stopped after 38 min, 67,732 wires still overused

Figures in MHz, from nextpnr's report of each seed. Router1 took 31 to
33 minutes on the four seeds that finished. Seeds 3 and 4 were stopped by
hand after 38 minutes of routing, to free their cores for the full-length
runs: seed 3's overuse had not fallen in the last 20 minutes, and seed 4's
had fallen from 80,571 to 67,732 in that time. They are reported as
unfinished.

The clk_rx misses are gone on every finished seed. The committed seed's
worst clk_core path now runs from lane 2's merger into its output buffer
(``merge.beat`` to ``buffer.held``, 2.17 ns of logic and 9.06 ns of
routing), the path that limited the bypass RTL, and seed 6's from the
engine's state words to its answer register (8.90 ns of routing). The
requirements' bar, the committed seed and at least one of three others, is
not met: seeds 1 and 2 meet every clock, the committed seed 5 misses
clk_core by 0.96 MHz.

Other results on the finished seeds:

- Clock crossings: ``scripts/flow/crossings.py`` on seeds 5, 1, 2 and 6,
  40 bounded lines, all pass. clk_reg to clk_core, now bounded by one
  clk_core period, is 5.38 to 6.47 ns; clk_tx to clk_core (done pointer
  and the new window counts) 1.38 to 1.72 ns.
- Growth on seed 5 against the release 1.0 baseline (``make
  unit-utilization growth-check``, ``runs/unit-utilization-defect-mends.csv``):
  flow-state engine +3.37 % TRELLIS_COMB and +4.68 % TRELLIS_FF, the four
  lanes +2.56 % and +4.08 %, RAMW and DP16KD unchanged or smaller, every
  column within a tenth. The whole image takes 57,876 TRELLIS_COMB, 43,197
  TRELLIS_FF and 115 DP16KD.
- ``make io-budget`` on seed 5: every margin positive.
- ``runs/pnr-defect-mends-seed5.png`` is the placement of seed 5.

Not run: the bitstream and ``make release-repro``, since the committed seed
does not meet its clocks.
