Full-size routing of the bypass and storm RTL
=============================================

This run is the first place and route of the RTL with the bypass mode, the
flow reads, the invalidation marks in R and the registered reset copies,
with the pool RAM floorplan (run record "Full-size routing with the pool
floorplan"). It decides the growth against the release 1.0 baseline and
shows where the image stands for closure. It is not a release run.

``make pnr-seeds SEEDS="5 1 2 3 4 6" PNR_LIMIT=120m`` ran from a clean clone
of commit f206e1f on a shared machine, beside the full-length kinds, a CI
run and the Murphi models (load average 15 to 22 on 15 cores). The netlist
was synthesized at commit c99d4a4, whose RTL is that of f206e1f (the
commits between change the floorplan script and documents only). Static
placer, router1, no allow-fail option.

Growth
------

``make unit-utilization growth-check SEED=5`` on the routed seed 5 against
the frozen baseline ``runs/unit-utilization-release.csv``. The CSV of this
run is ``runs/unit-utilization-bypass-rtl.csv``.

.. list-table::
   :header-rows: 1

   * - Group
     - Column
     - Release 1.0
     - This run
     - Growth
     - Limit
   * - flow-state engine
     - TRELLIS_COMB
     - 3,891
     - 4,013
     - +3.1 %
     - 4,280
   * - flow-state engine
     - TRELLIS_FF
     - 2,631
     - 2,754
     - +4.7 %
     - 2,894
   * - flow-state engine
     - TRELLIS_RAMW
     - 144
     - 121
     - -16.0 %
     - 158
   * - flow-state engine
     - DP16KD
     - 2
     - 2
     - 0
     - 2
   * - four lanes
     - TRELLIS_COMB
     - 32,861
     - 33,685
     - +2.5 %
     - 36,147
   * - four lanes
     - TRELLIS_FF
     - 23,242
     - 24,186
     - +4.1 %
     - 25,566
   * - four lanes
     - TRELLIS_RAMW
     - 1,240
     - 1,244
     - +0.3 %
     - 1,364
   * - four lanes
     - DP16KD
     - 24
     - 24
     - 0
     - 26

Every column is within a tenth. The whole image has 57,276 TRELLIS_COMB
(55,129 in release 1.0), 42,936 TRELLIS_FF, 1,711 TRELLIS_RAMW and 115
DP16KD. The split of the growth between the bypass mode and the marks was
not measured, because the RTL has no switch that holds the bypass mode off
and the two changes were not synthesized apart.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Seed
     - Router1
     - clk_core
     - clk_sram
     - clk_rx
     - clk_tx
     - clk_reg
     - Hold
   * - 5 (committed)
     - 2,050 s
     - 87.55 miss
     - 164.53
     - 122.99 miss
     - 167.62
     - 76.73
     - 0
   * - 6
     - 2,010 s
     - 89.07 miss
     - 177.97
     - 118.43 miss
     - 188.25
     - 81.02
     - 0
   * - 3
     - 2,511 s
     - 82.97 miss
     - 189.07
     - 125.23
     - 188.89
     - 76.66
     - 0
   * - 1
     - 2,869 s
     - 89.67 miss
     - 184.40
     - 128.62
     - 183.15
     - 78.47
     - 0
   * - 2
     - 2,947 s
     - 89.06 miss
     - 174.73
     - 130.80
     - 163.93
     - 77.88
     - 0
   * - 4
     - 3,029 s
     - 96.18
     - 183.35
     - 125.36
     - 184.33
     - 79.56
     - 0

Every seed finished routing within the limit, where seeds 3 and 4 of
release 1.0 did not, and no seed misses clk_tx, where seed 1 of release 1.0
missed it on a clk_tx reset net (137.38 MHz). Seed 4 meets every clock
with no hold violation, and the other five miss clk_core, so the bar of the
release (the committed seed and four of six) is far from met.
The worst clk_core paths of seeds 5, 3 and 6 all run through a lane's
merger and its output buffer (``merge.beat`` or ``buffer.read_pending``
through ``buffer.reserve`` or ``read_issue`` into ``merge.active`` or
``fetch_left``), with 9.8 to 10.7 ns of routing. With the pool's 64 RAMs
bound to the middle 32 sites of rows 46 and 70, the lanes' output buffer
RAMs are placed at the ends of the rows or in rows 22 and 82, up to 40
tiles from the lane's merger (for example x 14 against x 35 to 83 for lane
0 of seed 5). The clk_rx misses of seeds 5 and 6 start at the clk_rx reset
register, placed at (77, 86) for seed 5, 2.6 ns from the descriptor FIFO
of the receiver at the left edge, because the reset also serves the pool's
write side, which the floorplan moved to the middle.

Next steps, not tried here: bind each lane's output buffer RAMs next to
its lane as the pool's are bound, or leave the pool unbound (``POOL_FLOORPLAN=0``)
on this RTL, which was not run; and give the receiver a registered copy of
the clk_rx reset as the core units have. ``scripts/flow/crossings.py`` on the six
seeds passes every bounded crossing (60 lines). The link FIFO read
clock check, the bitstream and the I/O budget were not run on these seeds.

.. image:: pnr-bypass-rtl-seed5.png
