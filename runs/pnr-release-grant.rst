Full-size routing with the registered grant
===========================================

Run F places and routes the whole image at the RTL of commit 4d5007f (the
registered egress grant, the lane pool reader's registered slot-stream
ready and the floorplan that leaves every bound tile valid), with
nextpnr-ecp5 0.11.1, ``--85k --package CABGA554 --speed 8``, static placer,
router1, seeds 1 to 4 side by side (``make pnr-seeds``). Every clock is
constrained and no allow-fail or allow-unconstrained option is used.

Run E seed 3 also needs a correction here. Its log showed every clock
passing after routing (clk_core 95.00, clk_sram 149.63, clk_tx 161.21,
clk_rx 152.46, clk_reg 83.53 MHz, no hold violation), and it failed only
on nextpnr's post-placement validity error at ``X58/Y2``, where the
floorplan had bound clk_sram and clk_core flip-flops into slices that share
clock lines. The earlier record said only that it failed. The floorplan now
checks every bind against the tile's rules and unbinds what is invalid
(commit 5564f67), and no seed of run F reported a validity error. The log of
run E seed 3 was not kept, apart from the crossing excerpt in the tests.

Clocks
------

Routed Fmax in MHz from ``scripts/flow/timing_summary.py``. "Hold" is 0
when the log reached the end of routing and nextpnr printed no hold
section.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Run E seed 2
     - F seed 1
     - F seed 3
     - F seed 4
   * - clk_core
     - 90
     - 88.30 (fail)
     - 88.10 (fail)
     - 88.93 (fail)
     - 83.12 (fail)
   * - clk_sram
     - 133.33
     - 147.58
     - 147.67
     - 149.81
     - 124.52 (fail)
   * - clk_rx
     - 125
     - 154.75
     - 145.84
     - 159.57
     - 143.62
   * - clk_tx
     - 150
     - 171.61
     - 172.74
     - 156.79
     - 161.32
   * - clk_reg
     - 50
     - 82.95
     - 83.03
     - 88.46
     - 83.64
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0

Seeds 1 and 4 routed in about 80 minutes, seed 3 in about 5 h 40 min.
Seed 2 still had about 18,500 overused wires after 4 h 50 min of routing
and was stopped. No seed met clk_core, so no bitstream was packed.

Worst clk_core paths
--------------------

The scheduler's grant and the slot hand-over of run E are gone from the
worst paths. What is left differs with each seed, and each is a
register-to-register path of 8 to 12 LUT levels that crosses 40 tiles or
more:

::

   seed 1 (11.35 ns): receiver.desc_fifo.rd_binary (30,88) -> LUT RAM read (74,87)
     -> descriptor decode -> 1.94 ns -> (29,90) -> carry -> ingress.slots.handed
   seed 3 (11.24 ns): ingress.trained -> ingress.loss_seen 1.83 ns
     -> slots.walk_emit 1.07 ns -> ... -> ingress.slots.chain DOB0 register
   seed 4 (12.03 ns): stat_core_q (74,21) -> 4.04 ns -> event_valid_q (95,84)
     -> registers.log.fits_one -> lost -> carry -> registers.log.backlog (CE)

``scripts/flow/path_estimate.py`` on the four placements names the same
groups and two more: the lane pool reader's end-of-window decision
(``a_left`` through ``a_take`` into the window-size FIFO pointer, 8 levels,
estimated 11.2 to 11.3 ns) and the slot walker's chain RAM inputs (up to 12
levels).

Fix, not yet routed
-------------------

Commit 1006a38 puts a register stage on four of these paths: a skid buffer
at the output of the descriptor FIFO, a skid buffer between a lane's
window-size FIFO and its pool reader, registered end, two-word and one-word
flags in the reader, and a second register on the statistics and event
path to the register block. Each adds one clk_core cycle to its path only.
At that commit ``make lint`` is clean and ``make lane-test ingress-test
top-unit egress-test tb-short`` pass (47 pin-level cases). It has not been
placed or routed, and the full-length runs have not been repeated on it.

Crossings
---------

``scripts/flow/crossings.py`` on seeds 1 and 3: every bounded crossing
passes. The largest bounded delays are 6.29 ns of FLOW_CMD (bound 22.22 ns)
and 4.08 ns of events into clk_reg (bound 20.00 ns). clk_reg to clk_sram
(9.23 ns) is a reset request into LSR and has no bound.

Placement
---------

``pnr-release-grant-seed3.png`` is the placement of seed 3, one colour per
unit.

Not run or not checked
----------------------

* No seed met clk_core, so the release criterion of the committed seed and
  one other is not shown and no bitstream was packed.
* Seed 2 did not finish routing.
* Utilization by unit was not read from the packer of this run; the unit
  table figures of ``scripts/flow/unit_utilization.py`` are from the
  synthesis of commit 1dcc31d (same RTL).
