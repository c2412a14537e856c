Full-size routing: congestion and long paths
============================================

This records the second series of whole-image runs through nextpnr-ecp5
(``--85k --package CABGA554 --speed 8``, every clock constrained, no
allow-fail or allow-unconstrained option). Router2 stalled on every run.
Router1 finished routing the image of commit 21457be in 56 minutes (run L),
the first routed full-size image of the project: clk_rx, clk_tx and clk_reg
meet their targets, clk_core reaches 85.29 MHz against 90 and clk_sram
92.88 MHz against 133.33. Figures of the other runs are nextpnr's estimates
after placement. Each fix below went into the next run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placer and router
     - Outcome
   * - F
     - commit 68e1801 (placement of run D, seed 1)
     - static, router2 on four threads, congestion heatmaps
     - overused wires fell from 68,495 (iteration 1) to 2,674 (iteration
       21), then rose to 2,916 by iteration 25, and the run was stopped
       after about 65 minutes of routing
   * - G, seeds 1 and 2
     - commit 32a90a2
     - static, router2
     - seed 1 fell to 2,516 overused wires (iteration 17) and rose to 3,136
       by iteration 26; seed 2 stood at 3,953 at iteration 19. Both stopped.
   * - H
     - commit a6e637a
     - static, router2
     - 8,822 overused wires at iteration 12, nearly flat since iteration 8,
       stopped
   * - I
     - commit a6e637a
     - heap (``--placer-heap-beta 0.7``), router2
     - 53,170 overused wires after two iterations of about 35 minutes each,
       stopped
   * - K, seeds 1 and 2
     - commit 21457be
     - static, router2 with heatmaps (``make pnr-seeds SEEDS="1 2"``)
     - overused wires fell to 8,670 (seed 1, iteration 13) and 8,727 (seed
       2, iteration 11) and rose to 11,039 and 10,815 by iteration 18; both
       stopped
   * - L
     - commit 21457be (placement of run K, seed 1)
     - static, router1, same placement as run K seed 1
     - routing complete after 3,381 s. clk_core 85.29 MHz (fail), clk_sram
       92.88 MHz (fail), clk_rx 149.95, clk_tx 167.53 and clk_reg 85.35 MHz
       (pass). nextpnr printed no hold count.
   * - M
     - commit 21457be
     - heap with the region floorplan of ``scripts/flow/floorplan.py``,
       router2
     - stopped in placement: no legal place for a carry chain after 10,001
       attempts
   * - N, seeds 1 and 2
     - commit 3916061 (word selects of the pool readers kept four times)
     - static, router2 with heatmaps; then router1 on seed 1
     - worse than run K: seed 2 stood at 12,079 overused wires at iteration
       10 (seed 1 at 21,415 at iteration 5) and both were stopped. Router1
       on the same netlist had routed 96,000 of about 380,000 arcs after 35
       minutes, against 116,000 after 4 minutes in run L, and was stopped.
       The select copies made routing worse and were taken out again
       (commit 3bcad8c).

Two further runs of commits 32a90a2 and a6e637a with ``--no-route --debug``
were made to get a path report after placement. nextpnr printed none, so
the paths below come from our own analysis of the placement.

Utilization
-----------

From synthesis and the packer, against the unit table of the specification.

.. list-table::
   :header-rows: 1

   * - Resource
     - Run D (first series)
     - Run H
     - Run K
     - Budget
   * - LUT4 after synthesis
     - 39,579
     - 37,034
     - 37,086
     -
   * - CCU2C / DPR16X4 after synthesis
     - 2,197 / 1,685
     - 1,757 / 1,572
     - 1,769 / 1,576
     -
   * - TRELLIS_COMB after packing
     - 56,291
     - 51,472
     - 51,497
     - 49,200
   * - TRELLIS_FF after packing
     - 32,399
     - 36,883
     - 36,979
     -
   * - DP16KD
     - 98
     - 98
     - 98
     - 120
   * - EHXPLLL, DCCA
     - 3, 6
     - 3, 7
     - 3, 7
     - 3, -

The lanes went from 6,249 to 5,402 LUT4, 298 to 167 CCU2C and 326 to 294
DPR16X4 each (commit 9f73a70). The flip-flops grew with the register stages
below.

Clocks after placement
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Run D seed 1
     - Run G seed 1
     - Run H
     - Run I
     - Run K seeds 1 / 2
   * - clk_core
     - 90
     - 51.8
     - 47.1
     - 70.6
     - 61.5
     - 65.9 / 71.4
   * - clk_sram
     - 133.33
     - 53.5
     - 51.4
     - 54.0
     - 65.8
     - 62.1 / 63.8
   * - clk_rx
     - 125
     - 116.3
     - 104.3
     - 99.6
     - 107.2
     - 104.3 / 108.5
   * - clk_tx
     - 150
     - 159.9
     - 140.5
     - 139.4
     - 104.7
     - 172.0 / 164.9
   * - clk_reg
     - 50
     - 85.5
     - 84.3
     - 89.8
     - 89.3
     - 91.4 / 88.4

Routed paths
------------

Run L is the only routed run, so its report (``report.json`` and the log's
critical path sections) is the first with real paths. The worst path of
each failing clock:

::

   clk_core 11.72 ns (5.08 logic, 6.64 routing), 11 LUT levels:
     lanes[2].merger.buffer.headers -> buffer.sending -> scheduler.room[0]
     -> scheduler.grant_valid -> g_link[0].granted -> scheduler.grant_lane
     -> lanes[2].merger.buffer.grant -> scheduler.last_pending[2] (LSR)

   clk_sram 10.77 ns (1.85 logic, 8.91 routing):
     sram_b.act_write (102,50) -> 3.67 ns -> sram_b.issue (13,50)
     -> 3.65 ns -> sram_b.cmd_fifo.read (103,53) -> rd_binary carry chain

The clk_core path lies in one corner of the die (tiles 90 to 99): the
scheduler's grant is decided, sent to a lane and taken back in one cycle,
over eleven LUT levels. The scheduler alone reached 119 MHz out of context,
so in the image it is short by the lanes' own output-buffer logic on both
ends. The clk_sram path crosses the die twice: SRAM B's issue logic sits by
the write-data FIFO at the left edge, its command FIFO and command register
by the engine at the right. The clk_rx path (6.67 ns against 8 ns) runs
from ``rst_rx`` across the parser, and clk_tx has 1.8 ns of slack.

Cause
-----

Congestion. Router2 writes the overuse of every net and every tile at each
iteration. In run F the overuse gathered in the middle of the die (tiles x
63 to 83, y 27 to 58), and the most congested nets at iteration 24 were:

::

   pool_phase[0],47
   pool.data_lane_LUT4_Z_1000_D[0],31
   lanes[2].merger.reader.b_half,29
   pool.word_q[8],20
   lanes[2].merger.reader.b_select_b[4],20
   pool.data_q[31],19

The pool's single rotation phase register drove more than 2,000 muxes over
the whole die, its write register fanned out to all 64 RAMs, and the core
reset reached about 2,700 registers on fabric wires. Commits 32a90a2,
b65639f and 3b439a6 give every RAM pair and every rotation register its own
phase counter, each group of eight RAM pairs its own copy of a two-stage
write bus, and put the core reset on a global line through a DCCA. The
first attempt at copies of the reset and of the SRAM drive enable was
undone by synthesis, which merged registers with the same input (found by
counting the placed cells, one ``rst_core`` register instead of 17).
Copies now survive because the ``always_ff`` that drives them carries
``keep``.

Long paths. A script reads the synthesized netlist and the placement dumped
before routing and lists, per clock, register pairs far apart with the LUT
levels between them. For clk_sram in run H the worst were:

::

   150 tiles, 2 LUTs  clocks.rst_sram [97, 74] -> sram_b.wdata_fifo.rd_closed [10, 11]
   148 tiles, 0 LUTs  clocks.rst_sram [97, 74] -> sram_b.wdata_fifo.rd_request [12, 11]
   130 tiles, 4 LUTs  sram_b.wdata_fifo.rd_closed [10, 11] -> sram_b.cmd_fifo.empty [113, 38]

One clk_sram reset synchronizer served both SRAM controllers and every SRAM
pin register, so it sat between the two banks and reached SRAM B's
controller across the die. Commit 3b439a6 gives each controller its own
synchronizer and sets the pin registers from the reset request itself,
which is not timed against clk_sram. The last line shows SRAM B's
controller stretched between the engine on the right and its pins on the
left, which the floorplan of run M addresses.

For clk_core, the engine's choice among the four lanes' requests fed the
lanes' request queues in the same cycle, so a path ran from a lane through
the engine and back to every lane. Commit a6e637a makes the choice from
the engine's own registers, which raised the clk_core estimate from 47 to
71 MHz together with the other changes of run H. The egress copy path
(commit b65639f) now registers the selected beat and builds each lane's
ready from registers.

In run K the congestion sat in the same place (tiles x 66 to 76, y 23 to
59), now led by the pool readers' word selects of lanes 2 and 3:

::

   lanes[3].merger.reader.b_select_a[1],57
   lanes[3].merger.reader.b_select_b[2],47
   $PACKER_GND_NET,47
   lanes[2].merger.reader.b_select_a[0],46

Each select drives the 64-bit 8:1 read mux of a lane's reorder banks. Run N
kept every select four times, one copy per 16 bits, which made congestion
worse, so the copies were removed again. The listing of run K
for clk_sram shows the next limit after the reset fixes: two pin stages of
one SRAM B address bit placed 160 tiles apart,

::

   160 tiles 0 LUTs  sram_b.g_pin_stages.addr_q[0] [103, 85] -> sram_b.g_pin_stages.addr_q[1] [21, 7]

because SRAM B's address pins lie at the top left and the bottom right of
the die and the static placer does not spread a register chain evenly.

Next
----

* clk_core: commit 08de10c registers each lane's head_valid, which takes
  the lane's header count and sending flag off the front of the path. If
  that is not enough, register the scheduler's grant, so the choice of lane
  and the lane's grant are decided in different cycles.
* clk_sram: put SRAM B's command and write-data FIFOs and the issue logic
  side by side, with a registered FIFO head so the read pointers and the
  issue decision are local, and leave the distance to the pin stages.
* Hold: nextpnr-ecp5 printed no hold count, so hold is not shown met.
* Routing: the pool readers' 8:1 read muxes concentrate about 1,000 select
  loads and 512 bank bits per lane in the middle of the die. The next step
  is to register the bank words before the mux or to split each lane's
  banks into two halves with their own muxes, and to measure the overuse
  after each change on one seed.
* clk_sram: place SRAM B's pin stages with region constraints per pin group
  (top left, left edge, bottom right), which the heap placer accepts for
  small regions, or add a third stage for the address bits that cross the
  die.
* clk_core and clk_rx: once a run routes, read the routed paths; the
  listing gives only distance and LUT levels.
* The region floorplan needs a larger ingress region before the heap placer
  can legalise it.

What was not run: a hold check, the bitstream, a second seed routed with
router1 and the routed clock-crossing delays against their bounds. Run L
wrote no routed netlist (no ``--write`` or ``--textcfg`` was given), so its
result can be repeated with ``make pnr SEED=1``, whose placement matched
run K seed 1 and run L in every post-placement figure.
