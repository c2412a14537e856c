Full-size routing with the SRAM floorplan
=========================================

This series places and routes the whole image with nextpnr-ecp5 0.11.1
(``--85k --package CABGA554 --speed 8``, static placer, every clock
constrained, no allow-fail or allow-unconstrained option). Its aim was the
clk_sram miss of run L (92.88 MHz against 133.33), whose cause was SRAM B's
controller split across the die, and a first look at clk_core with the
lanes' ``head_valid`` registered. Figures marked routed come from the
routed timing report, the others from the placer.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and floorplan
     - Outcome
   * - A
     - commit 60e1209 (RTL of 3bcad8c), no floorplan, router1, seed 1
     - routed in about 2 h 15 min on a loaded machine. clk_core 91.80, clk_rx
       146.46, clk_tx 165.62, clk_reg 81.18 MHz pass; clk_sram 95.63 MHz
       fail. No hold violation reported.
   * - B
     - commit 60e1209, region constraints for both SRAM controllers
     - the static placer's strict legaliser ran for 28 minutes on 55,664
       cells without result; stopped
   * - B2
     - commit 60e1209, controller flip-flops fixed by binding, clustered ones
       included
     - nextpnr stopped at the start of its annealing refinement
       (``Assertion failure: slot == nullptr``): a flip-flop fed through DI
       moves with its LUT's cluster and cannot be fixed alone
   * - C
     - RTL of commit 8c587d6 (pin stages carrying pin levels, pin reset
       groups), routing-fed flip-flops fixed only, router1, seed 1
     - routed in 3 h 17 min. clk_sram 161.24 MHz pass, clk_rx 167.20 and
       clk_reg 81.89 MHz pass; clk_core 81.04 and clk_tx 148.63 MHz fail.
       No hold violation.
   * - D1, D2, D3
     - lanes squeezed into strips from the placement of run C (every fourth
       or every routing-fed flip-flop fixed; D1 with the scheduler in the
       middle)
     - placement only. The lanes' own long paths left the listing, but lane
       1 then sat 110 to 124 tiles from the scheduler with five to eight LUT
       levels between them. Stopped to free the machine for run E.
   * - E, seeds 1 to 4
     - release RTL (commit 88c3df6, floorplan of commit 35f0eb0), router1
     - seed 2 routed in about 2 h: clk_sram 147.58, clk_tx 171.61, clk_rx
       154.75 and clk_reg 82.95 MHz pass; clk_core 88.30 MHz fail. No hold
       violation. Seed 3 failed the post-placement validity check. Seeds 1
       and 4 were still routing when the session ended.
   * - E5
     - release RTL with the lane strips and the scheduler in the middle
     - router1 made no progress after 78,000 arcs for 40 minutes; stopped
   * - E6
     - release RTL, placement of E seed 1, router2 on four threads
     - 28,603 overused wires after four iterations in 35 minutes; stopped
       to leave the machine to the router1 runs

Cause
-----

The controller of SRAM B sat in two places. Its DQ pins are on the left
edge, but the static placer put its command FIFO and command register by
the flow-state engine on the right, so the issue decision crossed the die
twice in one clk_sram cycle (run A, 10.46 ns):

::

   sram_b.act_write (103,50) -> 3.22 ns -> sram_b.issue (27,50)
     -> 3.19 ns -> sram_b.cmd_fifo.empty (104,50) -> rd_binary carry chain

The pin stages of SRAM B's far address bits were also placed at the ends of
their chains rather than along them (160 tiles in one hop in run K).

Fix
---

* ``scripts/flow/floorplan.py`` (run through ``--pre-place``) fixes each
  controller's routing-fed flip-flops, one to a slice in name order, in a
  small area by the pins of its data (SRAM B at tiles x 2 to 15, y 20 to
  36; SRAM T at x 58 to 79, y 1 to 8). The placer pulls the logic between
  them into the same tiles.
* It traces every pin-stage chain back from its I/O cell and fixes each
  stage on the straight line from the controller to the pin, at one third
  and two thirds of the way, and the retime and return registers of the
  read data likewise, the retime register by its pin. The longest chain,
  to SRAM B's address pins at the bottom right, has three hops of under 70
  tiles.
* The pin stages carry the pin levels, so no LUT sits in front of a pin
  register, and each group of pins has its own reset synchronizer, placed
  among its pins (commit 8c587d6).

Region constraints would have been the plain way to do this, but they
stalled the legaliser (run B), and binding a clustered flip-flop crashed
the placer (run B2), so only flip-flops fed from routing are fixed.

After placement of run C the longest clk_sram register pairs were 58 to 68
tiles with no LUT between them, all pin stages:

::

   68 tiles 0 LUTs  sram_b.op_addr [7, 21] -> sram_b.g_pin_stages.addr_q[0] [46, 50]
   61 tiles 0 LUTs  sram_b.g_pin_stages.addr_q[0] [46, 50] -> sram_b.g_pin_stages.addr_q[1] [84, 73]

Clocks
------

Routed Fmax in MHz. "Hold" is the timing summary's reading: 0 means the
log reached the end of routing and nextpnr printed no hold section.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Run A (no floorplan)
     - Run C (SRAM floorplan)
     - Run E seed 2 (release RTL)
   * - clk_core
     - 90
     - 91.80
     - 81.04 (fail)
     - 88.30 (fail)
   * - clk_sram
     - 133.33
     - 95.63 (fail)
     - 161.24
     - 147.58
   * - clk_rx
     - 125
     - 146.46
     - 167.20
     - 154.75
   * - clk_tx
     - 150
     - 165.62
     - 148.63 (fail)
     - 171.61
   * - clk_reg
     - 50
     - 81.18
     - 81.89
     - 82.95
   * - hold violations
     -
     - 0
     - 0
     - 0

The floorplan takes clk_sram from 95.63 to 147.58 and 161.24 MHz. Its worst
path in run C is now local to SRAM B's controller (6.20 ns: ``rst_sram_b``
through the issue decision to the write-data FIFO's read pointer). clk_tx
fails in run C only, whose link transmitter predates the FIFO output
register of commit 0ef4b70.

clk_core is not met, and its worst path moves with the placement. In run C
it is the scheduler's grant, decided and taken back by the lanes in one
cycle (12.34 ns, 3.02 logic and 9.32 routing):

::

   scheduler.started -> lanes[1].buffer.head_valid -> scheduler.grant_lane
     -> ... -> lanes[0].buffer.grant -> grant[3] (95,43) -> (107,61)
     -> scheduler.last_pending[0] (LSR)

That is the path that the registered grant of commit 788b209 cuts, which is
not in the release RTL. In run E seed 2 it is a lane's pool reader handing a
slot request to the ingress slot walker, with lane 3 spread along the
bottom of the die (11.32 ns, 1.65 logic and 9.67 routing):

::

   lanes[3].reader.alloc_ptr (82,81) -> 3.35 ns -> a_take (18,78)
     -> free_move (19,78) -> 1.96 ns -> slot_take (52,83)
     -> 2.10 ns -> slot_valid (89,89) -> ingress.slots.spare_valid[3] (CE)

Both cross much of the die in one clk_core cycle. The next steps are the
registered grant, a register on each side of the slot hand-over between a
lane's reader and the slot walker, and a floorplan that keeps each lane
together (the lane strips of runs D, whose placements removed the lanes'
own long paths, once the lane-to-scheduler paths are registered).

The placement of run E seed 2 (``pnr-sram-floorplan-seed2.png``, one colour
per unit, SRAM B's controller dark blue at the left edge) is in this
folder.

Utilization
-----------

From the packer of run E, against the unit table of the specification.

.. list-table::
   :header-rows: 1

   * - Resource
     - Run A
     - Run E
     - Budget
   * - TRELLIS_COMB
     - 51,584
     - 52,314
     - 49,200
   * - TRELLIS_FF
     - 37,655
     - 37,996
     -
   * - TRELLIS_RAMW
     - 1,576
     - 1,612
     -
   * - DP16KD
     - 98
     - 98
     - 120
   * - EHXPLLL, DCCA
     - 3, 7
     - 3, 7
     - 3, -

Run E is 6.3 % over the unit table's LUT estimate. The growth since run A
is the SRAM turnaround, the largest-latency producer and its counters, and
the register stage in front of the register block.

Not run or not checked
----------------------

* Seeds 1 and 4 of run E had not finished routing when this record was
  written (about 170,000 and 130,000 overused wires after two hours), so
  the release criterion of the committed seed and one other is not shown.
  Seed 3 failed nextpnr's post-placement validity check in a slice of SRAM
  T's fixed area (``X58/Y2/SLICEA.K0``), which the floorplan must avoid
  before the next release run.
* The bitstream was not packed: no seed of the release RTL met every
  clock.
* The clock-crossing delays of the routed image were not compared with
  their bounds.
* Router1 took two to three and a half hours per seed on a machine shared
  with simulations; run L of the previous series took 56 minutes.
