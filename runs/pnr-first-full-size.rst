First full-size place and route
===============================

This records the first runs of the whole image through nextpnr-ecp5
(``--85k --package CABGA554 --speed 8 --placer static``, every clock
constrained from the LPF and the PLLs, no allow-fail or allow-unconstrained
option). None of them finished routing, so no clock is shown met. The Fmax
figures below are nextpnr's estimates after placement, not routed figures.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placement
     - Outcome
   * - A, seeds 1 to 4
     - commit ef16b6b
     - floorplan with all four lanes in one region
     - the first region held 57,211 lane cells in room for about 35,000 LUTs
       and was stopped after 10 minutes at 37 % overlap. With the region
       widened (commit 5afaec9) each seed sat in strict legalisation for 50
       to 85 minutes and was stopped.
   * - B, seed 1
     - commit ef16b6b
     - no floorplan
     - placed in about 25 minutes (legalisation under 10). Routing ran for
       36 minutes with about 124,000 overused wires left and no longer
       falling, and was stopped.
   * - C, seeds 1 to 4
     - commit 68e1801 (lane and engine timing fixes)
     - floorplan with only the SRAM, ingress and egress units in regions
     - each seed stalled in strict legalisation for over 25 minutes and was
       stopped
   * - D, seeds 1 to 4
     - commit 68e1801
     - no floorplan
     - placed in 8 to 10 minutes. Routing had not converged when the session
       ended and was stopped.
   * - E, seed 5
     - commit 68e1801
     - no floorplan, ``--no-route``, to get a path report
     - placed. nextpnr wrote no critical paths to its report without
       routing, so none were read.

Utilization
-----------

From the packer of run D, against the unit table of the specification.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Budget
   * - TRELLIS_COMB (LUT4, carry and LUT-RAM halves)
     - 56,291
     - 83,640
     - 49,200
   * - TRELLIS_FF
     - 32,399
     - 83,640
     -
   * - TRELLIS_RAMW
     - 1,685
     - 10,455
     -
   * - DP16KD
     - 98
     - 208
     - 120
   * - EHXPLLL
     - 3
     - 4
     - 3
   * - TRELLIS_IO
     - 175
     - 365
     - 175 ports on 215 balls

Synthesis gives 39,579 LUT4, 2,197 CCU2C, 1,685 TRELLIS_DPR16X4 and 32,665
flip-flops. By unit (synthesis that keeps the hierarchy, at commit 78a268d,
before the lane timing fixes), the lanes take 27,441 LUTs counting each
carry cell as two, against their budget of 24,000, and every other unit is
within its budget.

Clocks after placement
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Run D seeds 1 / 2 / 3 / 4
     - Run B
   * - clk_core
     - 90
     - 51.8 / 49.8 / 46.8 / 56.0
     - 52.8
   * - clk_sram
     - 133.33
     - 53.5 / 51.0 / 55.0 / 54.2
     - 57.7
   * - clk_rx
     - 125
     - 116.3 / 118.9 / 87.3 / 118.0
     - 125.9
   * - clk_tx
     - 150
     - 159.9 / 156.6 / 136.9 / 150.8
     - 142.9
   * - clk_reg
     - 50
     - 85.5 / 87.9 / 86.5 / 92.1
     - 91.4

Run E gave clk_core 59.9, clk_sram 57.7, clk_rx 128.3, clk_tx 163.1 and
clk_reg 88.4 MHz.

Hold was not reported, because no run reached the end of routing.

Cause
-----

No routed critical-path report exists yet, so the causes below are inferred
from the placement picture and the units' own timing, not read from paths.

The placement picture of run D, seed 1 (``pnr-first-full-size-seed1.png``
beside this record, drawn by ``scripts/flow/placement_png.py`` from the
placement dumped before routing) shows the four lanes spread over the whole
die, the engine split between the top corners, and parts of SRAM controller
B far from its banks. Lanes are red, orange, yellow and lime, the pool green,
the engine cyan, SRAM T blue, SRAM B navy, the receiver purple, ingress core
magenta, the scheduler olive, the links brown and the registers grey.

* Every unit timed alone meets a clock a third faster than its own, so the
  misses come from distance. clk_sram at about 54 MHz is consistent with
  the SRAM B paths that the architecture already warned about: its 61
  signals span banks 7, 0, 4 and 8 on three edges, and the controller's
  logic has no register stage next to each bank yet.
* clk_core at about 50 MHz is set by paths between units that sit far
  apart without a floorplan, such as pool reads from lanes on the other side
  of the die. The pool's read address goes straight from the lane registers
  through the rotation muxes into the RAM with no register, which the
  ingress engineer flagged as the first path to break at full size.
* The image is 14 % over its LUT budget (56,291 against 49,200), mostly in
  the lanes, which adds wire.
* The router could not resolve congestion in the time given. The static
  placer's strict legaliser could not cope with region constraints on this
  netlist at all.

Next
----

* Register stages in the SRAM controllers next to each bank, as the
  specification asks, and a pool read address register (pool read latency
  from 2 to 3).
* A floorplan that the legaliser accepts, for example smaller regions per
  lane or constraints given through the heap placer, tried on one seed
  before four.
* Bring the lanes back inside their LUT budget (the reorder banks, CRC and
  rotators, as listed in the lane timing notes) to relieve congestion.
* Route with router2 and compare with router1 on one seed.

What was not run: routing to completion, the hold check, the bitstream and
the routed clock-crossing delays.
