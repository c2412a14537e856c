Full-size routing of the command order mends
============================================

The RTL of commit 98e09b3 (design review rows D12 and D13, run record
"Command order and clean-up latency") was laid out once at full size with
``make pnr-seeds PNR_LIMIT=150m`` from a clean clone, seeds 5, 1, 2, 3, 4
and 6 side by side on a shared machine, beside the full-length kinds (load
average about 15 on 15 cores). Static placer, router1, the SRAM and pool RAM
floorplans, no allow-fail option.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_core (90)
     - clk_rx (125)
     - clk_sram (133.33)
     - clk_tx (150)
     - clk_reg (50)
     - Hold
     - Router1
     - Result
   * - 5 (committed)
     - 95.73
     - 148.74
     - 155.47
     - 201.86
     - 79.42
     - 0
     - 107 min
     - meets every clock
   * - 1
     - 92.99
     - 150.99
     - 173.61
     - 191.24
     - 81.01
     - 0
     - 33 min
     - meets every clock
   * - 2
     - 89.58
     - 139.39
     - 165.73
     - 183.82
     - 76.20
     - 0
     - 41 min
     - misses clk_core
   * - 3
     - 89.68
     - 153.99
     - 189.04
     - 184.60
     - 77.54
     - 0
     - 64 min
     - misses clk_core
   * - 4
     - 88.68
     - 133.07
     - 176.09
     - 157.28
     - 79.18
     - 0
     - 36 min
     - misses clk_core
   * - 6
     - 80.39
     - 152.42
     - 189.29
     - 190.77
     - 76.23
     - 0
     - 81 min
     - misses clk_core

From seed 5's log::

  Info: Max frequency for clock                '$glbnet$clk_tx': 201.86 MHz (PASS at 150.01 MHz)
  Info: Max frequency for clock              '$glbnet$clk_sram': 155.47 MHz (PASS at 133.33 MHz)
  Info: Max frequency for clock                '$glbnet$clk_rx': 148.74 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock               '$glbnet$clk_reg': 79.42 MHz (PASS at 50.00 MHz)
  Info: Max frequency for clock              '$glbnet$clk_core': 95.73 MHz (PASS at 90.00 MHz)
  Info: 	          TRELLIS_IO:     175/    365    47%
  Info: 	              DP16KD:     115/    208    55%

Figures in MHz from nextpnr's report of each seed, hold as the timing
summary counts it. clk_rx, clk_sram, clk_tx and clk_reg meet on every
finished seed, and no seed has a hold violation.

The worst clk_core paths of the finished seeds:

.. list-table::
   :header-rows: 1

   * - Seed
     - From, to
     - Logic, routing
   * - 5
     - lane 1's pool reader ``a_two`` to itself (meets)
     - 1.65 ns, 8.79 ns
   * - 1
     - lane 0's output buffer ``read_pending`` to ``fetch_left`` (meets)
     - 1.12 ns, 9.64 ns
   * - 2
     - lane 1's ``merge.beat`` to ``buffer.held``
     - 2.17 ns, 9.00 ns
   * - 3
     - the engine's ``write_lane`` to ``pend_filled`` enables
     - 1.48 ns, 9.68 ns
   * - 4
     - the engine's ``state_words`` to ``out_state``
     - 2.45 ns, 8.83 ns
   * - 6
     - the engine's ``state_words`` to ``out_state``
     - 2.45 ns, 9.99 ns

The committed seed 5 and seed 1 meet every clock, so the bar of release
1.0, the committed seed and at least one of three others, is met. The bar
of release 1.1, the committed seed and at least four of six, is not: seeds
2, 3, 4 and 6 miss clk_core. None of their worst paths runs through the
units that the mends changed (ingress_core, the descriptor FIFO, the lane's
R). The lane path of seed 2 is the one that limited the committed seed on
commit e19c872, and the engine's paths are those of seed 6 there. Each is
routing across the die: the engine's state words feed registers spread
over the top rows (x 22 to 93), and a lane's merger sits in its strip while
the ``held`` count of its output buffer is placed by the buffer's RAMs, up
to 70 columns away. Seed 5 spent 107 min in router1, its overuse stalling
near 144,000 wires for about 40 min before it fell, so it finished inside
the 150 min limit with little to spare.
Not yet tried: a registered copy of the engine's state words per use, the
output buffer's ``held`` count kept beside the merger with the taken beats
sent back through a register, and binding each lane's output buffer RAMs
beside its merger.

Other results on the finished seeds:

- Clock crossings: ``scripts/flow/crossings.py`` on all six seeds, 60
  bounded lines, all pass. clk_reg to clk_core, bounded by one clk_core
  period, is 4.61 to 6.51 ns. ``make fifo-read-clock`` passes on every
  seed (532 cells behind the 16 link FIFO RAMs, all reached from clk_tx
  alone).
- Growth on seed 5 against the release 1.0 baseline (``make
  unit-utilization growth-check``, the same totals on seed 1,
  ``runs/unit-utilization-command-order.csv``): flow-state engine +3.86 %
  TRELLIS_COMB and +4.68 % TRELLIS_FF, the four lanes +2.83 % and +4.08 %,
  RAMW +0.32 %, DP16KD unchanged, every column within a tenth. The whole
  image takes 58,417 TRELLIS_COMB, 43,273 TRELLIS_FF and 115 DP16KD.
- ``make io-budget`` on seeds 5 and 1: every margin positive.
- ``make bitstream`` packs seed 5 into 1,548,099 bytes (SHA-256
  ``e67f88f7...``, not committed) in 4 s.
- ``runs/pnr-command-order-seed5.png`` is the placement of seed 5.

Not run: ``make release-repro`` and ``make release``, since release 1.1's
bar of four seeds of six is not met.
