Full-size routing with the pool floorplan
=========================================

In the release 1.0 run seeds 3 and 4 did not finish routing (router1),
while seeds 2, 5 and 6 routed and met every clock (run record "Release
1.0"). Router2 heatmaps of the same placements, stopped after 10 to 15
iterations, gave seeds 3 and 4 about 40,000 overused wires at iteration 10
against 26,000 for seed 5, more than half of them in the middle of the die.
By net the pool's read path led, with the RAM outputs (``pool.pair_data``)
at 27 to 28 % of the overuse in seeds 3 and 4 against 18 % in seed 5,
followed by the lanes' pool readers (20 to 26 %).

Every run below places and routes the release netlist from a copy of the
release clone with the release command (``--placer static --router
router1``, no allow-fail option), but with ``--threads 2`` and a limit of
150 min.

Cause
-----

Each word j of the pool is read through a crossbar of its own. Half register
(h, j) takes pair (h, j) or (h + 1 mod 4, j), and output register (l, j)
takes half (l, j) or (l + 2 mod 4, j) for lane l. The placer placed all 64
DP16KD freely. We traced every crossbar connection in the synthesized
netlist and summed its Manhattan length in the placement of each release
seed: from each half register to the RAMs of its two sources, from each
output register to its two halves, and from each output register to the
lane LUT RAM it writes. Lengths are in tiles. The word spread is the width
plus the height of the box around a word's eight RAMs, averaged over the
words.

.. list-table:: Release 1.0 placements
   :header-rows: 1

   * - Seed
     - RAMs in rows 46 / 70 / 82
     - Word spread
     - RAM to half
     - Half to output
     - Output to lane
     - Total
     - Release result
   * - 1
     - 16 / 34 / 14
     - 58
     - 54,268
     - 48,974
     - 21,255
     - 124,497
     - routed, misses clk_core and clk_tx
   * - 2
     - 14 / 30 / 20
     - 59
     - 55,212
     - 47,166
     - 20,304
     - 122,682
     - routed, meets
   * - 3
     - 0 / 51 / 13
     - 90
     - 119,766
     - 35,730
     - 33,144
     - 188,640
     - unfinished
   * - 4
     - 2 / 51 / 11
     - 100
     - 124,120
     - 29,980
     - 39,252
     - 193,352
     - unfinished
   * - 5
     - 13 / 41 / 10
     - 79
     - 69,312
     - 50,692
     - 22,770
     - 142,774
     - routed, meets
   * - 6
     - 20 / 41 / 3
     - 94
     - 88,504
     - 47,152
     - 21,341
     - 156,997
     - routed, meets

No release seed put a pool RAM in row 22. The RAM-to-half length and the
total separate the two unfinished seeds from the rest: 120,000 and 124,000
tiles against at most 89,000, and 189,000 and 193,000 against at most
157,000. In seeds 3 and 4 the placer packed 51 RAMs into row 70 across
x 4 to 120 and pulled the half and output registers together into one
clump, so the half-to-output length is the shortest of all seeds while
the RAM outputs cross most of the row. The word spread alone does not
separate them, because seed 6 spread its words as far and still routed.

Fix
---

The floorplan script binds the pool's DP16KD, eight to a word, in the
middle 32 sites (x 22 to 93) of two block RAM rows, words 0 to 3 in row 46
and words 4 to 7 in row 70. Within a word the groups follow in the order
0, 1, 3, 2, each pair's two DP16KD side by side, so that no half register
lies more than two pairs from either of its sources. The crossbar
registers are left to the placer. ``POOL_FLOORPLAN=0`` turns the binding
off. The layout is given in the floorplan note (Floorplan, Page pool).

We tried rows 22 and 46 first (run A, seeds 3, 4 and 5 side by side), with
the lanes between the two rows. Run B uses rows 46 and 70 and is the
committed version. It ran seeds 3, 4 and 5 side by side, then seeds 1, 2
and 6. The static placer accepted the bound RAMs in every run and took 8 to
11 min, against about 7.7 min in the release run.

Results
-------

Router1 prints the arcs that remain to be routed, including those ripped up
for overuse, every 1,000 routed arcs. This is its trajectory at the same
counts.

.. list-table:: Arcs remaining
   :header-rows: 1

   * - Run, seed
     - 100,000
     - 200,000
     - 300,000
     - 400,000
     - 500,000
     - End
   * - release, 3
     - 217,046
     - 180,638
     - 147,005
     - 116,621
     -
     - 109,099 at 423,000, stopped after 4,923 s
   * - release, 4
     - 220,284
     - 182,328
     - 154,068
     -
     -
     - 137,125 at 376,000, stopped after 4,928 s
   * - release, 5
     - 205,218
     - 166,271
     - 135,505
     - 100,436
     - 65,400
     - routed at 692,814 after 3,218 s
   * - A, 3
     - 200,932
     - 149,908
     - 105,165
     - 58,634
     - 21,185
     - routed at 588,450 after 1,557 s
   * - A, 4
     - 200,901
     - 142,477
     - 91,690
     - 50,168
     - 11,179
     - routed at 543,385 after 1,311 s
   * - A, 5
     - 202,719
     - 154,679
     - 108,146
     - 60,725
     - 18,752
     - routed at 563,042 after 1,333 s
   * - B, 3
     - 195,887
     - 140,870
     - 91,918
     - 40,302
     -
     - routed at 492,049 after 1,314 s
   * - B, 4
     - 201,489
     - 150,702
     - 99,924
     - 52,645
     - 12,970
     - routed at 525,850 after 1,357 s
   * - B, 5
     - 195,867
     - 141,208
     - 92,842
     - 48,481
     - 7,231
     - routed at 524,732 after 1,422 s
   * - B, 1
     - 194,687
     - 143,135
     - 95,378
     - 46,756
     - 5,783
     - routed at 513,723 after 1,218 s
   * - B, 2
     - 202,626
     - 152,306
     - 107,620
     - 60,994
     - 13,151
     - routed at 526,324 after 1,397 s
   * - B, 6
     - 193,340
     - 141,033
     - 92,874
     - 45,470
     - 2,217
     - routed at 504,547 after 1,154 s

Every seed of both runs routed, in 19 to 26 min of router1. The crossbar's
length fell to 97,000 to 106,000 tiles (B seed 5: 27,234 RAM to half, 23,632
half to output, 53,490 output to lane). The output-to-lane part grew from
20,000 to 39,000 tiles to 43,000 to 53,000, because every lane now reads
words in two rows.

.. list-table:: Clocks, MHz, from ``timing_summary.py``
   :header-rows: 1

   * - Run, seed
     - clk_core (90)
     - clk_sram (133.33)
     - clk_rx (125)
     - clk_tx (150)
     - clk_reg (50)
     - Hold
     - Wall time
   * - release, 5
     - 99.10
     - 198.10
     - 141.86
     - 180.18
     - 82.82
     - 0
     - 62 min
   * - A, 3
     - 85.09 (miss)
     - 197.47
     - 169.09
     - 169.58
     - 78.77
     - 0
     - 37 min
   * - A, 4
     - 82.66 (miss)
     - 182.12
     - 160.23
     - 165.92
     - 82.73
     - 0
     - 30 min
   * - A, 5
     - 88.07 (miss)
     - 166.17
     - 170.04
     - 175.47
     - 83.08
     - 0
     - 31 min
   * - B, 3
     - 84.65 (miss)
     - 167.00
     - 148.83
     - 175.16
     - 83.22
     - 0
     - 31 min
   * - B, 4
     - 95.79
     - 160.64
     - 149.90
     - 180.15
     - 84.42
     - 0
     - 34 min
   * - B, 5
     - 94.52
     - 163.69
     - 141.40
     - 176.96
     - 80.02
     - 0
     - 33 min
   * - B, 1
     - 94.78
     - 168.66
     - 130.94
     - 158.20
     - 79.60
     - 0
     - 30 min
   * - B, 2
     - 93.36
     - 186.22
     - 165.62
     - 189.61
     - 83.66
     - 0
     - 32 min
   * - B, 6
     - 86.03 (miss)
     - 166.44
     - 143.80
     - 180.57
     - 79.67
     - 0
     - 28 min

Release seeds 3 and 4 were stopped at 90 min unrouted. Wall times are not
strictly comparable, because the release ran six seeds on four threads each
beside two other streams, while runs A and B shared a machine whose load
fell from about 50 to under 10 during the runs.

Run A misses clk_core on every seed. Rows 22 and 46 drew the flow-state
engine down from the top edge into the pool (the middle 80 % of its cells
spread over y 6 to 53, against y 4 to 24 in the release), and the lanes
wrapped around the pool. The worst paths are lane-internal nets across the
die, for example on seed 3 lane 0's merge ``active`` into its
``start_window`` and payload count:

::

   routing  2.97  Net lanes[0].merger.merge.active (54,44) -> (119,42)
   routing  4.44  Net lanes[0].merger.start_window (116,44) -> (22,54)
   11.75 ns, 1.48 ns logic, 10.28 ns routing

and on seed 5 a lane's free slot through the ingress core's slot handing
into its hand pointer (11.35 ns, 8.98 ns routing).

Run B meets every clock on seeds 1, 2, 4 and 5 with no hold violation, and
every bounded crossing passes on all six seeds (10 lines each,
``crossings.py``). In the release four of six seeds routed and three met
every clock. Seed 3 misses clk_core on the flow-state engine's write-back pick, which runs
across the engine at the top edge:

::

   routing  2.17  Net engine.wb_picked_..._D[1] (95,15) -> (47,15)
   routing  3.46  Net engine.pend_filled[3]_..._A[1] (25,23) -> (92,12)
   11.81 ns, 1.65 ns logic, 10.16 ns routing

The same path is the worst on seed 4, where it meets at 10.44 ns. On seed 5
the worst path is lane 3's read plan (``a_two`` to ``a_take`` and back),
spread along row 70 from x 8 to 83 (10.58 ns, 8.93 ns routing). clk_core
margin is smaller than on the release's seed 5 (94.52 against 99.10 MHz).
Seed 6 misses clk_core on lane 0's merger, whose reserve logic crosses
from x 31 to 86 and back (11.62 ns, ``merge.beat`` to ``buffer.beat_valid``),
where the release's seed 6 met at 95.83 MHz.

The placement of run B seed 5, one colour per unit as in the floorplan
note, with the pool's two rows of RAMs in green:

.. image:: pnr-pool-floorplan-seed5.png

Not run or not checked
----------------------

* Run B was not run with ``make release-pnr`` from a clean clone, and no
  bitstream, ``io-budget`` or FIFO read check was made.
* The misses of B seeds 3 and 6 (the engine's write-back pick and lane 0's
  reserve path) were not worked on.
* The run A and B seeds ran with two router threads on a shared machine,
  the release seeds with four, so only the arc counts compare directly.
* Router2 was not run on the new placements.
