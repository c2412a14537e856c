Cells per unit of run N
=======================

The per-flow bypass mode may grow the flow-state engine and the lanes by a
tenth at most, so we took the baseline from the routed image of the
committed seed. ``make unit-utilization ROUTED=<run N seed 4>/routed.json``
(RTL of commit 5256020, script of commit 1cf4fea) counted every cell of the
routed json by unit. ``runs/unit-utilization-run-n.csv`` is the target's CSV
output, copied unchanged.

Result
------

.. list-table::
   :header-rows: 1

   * - Unit
     - TRELLIS_COMB
     - LUT estimate
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
     - RAM estimate
   * - Ingress receiver, deskew, cell parser
     - 4,440
     - 3,500
     - 3,393
     - 62
     - 5
     - 8
   * - Reassembly page pool
     - 5,212
     - 6,000
     - 5,141
     - 0
     - 64
     - 64
   * - Rotator-merger lanes (4)
     - 31,836
     - 24,000
     - 21,434
     - 1,192
     - 24
     - 16
   * - Lane 0
     - 7,656
     - 6,000
     - 5,358
     - 298
     - 6
     - 4
   * - Lane 1
     - 8,630
     - 6,000
     - 5,359
     - 298
     - 6
     - 4
   * - Lane 2
     - 7,698
     - 6,000
     - 5,359
     - 298
     - 6
     - 4
   * - Lane 3
     - 7,852
     - 6,000
     - 5,358
     - 298
     - 6
     - 4
   * - Flow-state engine and cache
     - 3,936
     - 5,000
     - 2,631
     - 144
     - 2
     - 16
   * - SRAM controllers (2)
     - 1,320
     - 2,400
     - 2,056
     - 86
     - 0
     - 0
   * - Egress scheduler and link transmitters (2)
     - 4,833
     - 5,000
     - 2,590
     - 124
     - 8
     - 8
   * - Registers, QSPI port, statistics
     - 1,909
     - 2,500
     - 1,692
     - 4
     - 3
     - 8
   * - Clocks, resets, link monitors
     - 229
     - 800
     - 121
     - 0
     - 0
     - 0
   * - Without a unit
     - 2
     -
     - 0
     - 0
     - 0
     -
   * - Total
     - 53,717
     - 49,200
     - 39,058
     - 1,612
     - 106
     - 120

The totals equal the device utilisation in the run's log::

   Info: 	              DP16KD:     106/    208    50%
   Info: 	          TRELLIS_FF:   39058/  83640    46%
   Info: 	        TRELLIS_COMB:   53717/  83640    64%
   Info: 	        TRELLIS_RAMW:    1612/  10455    15%

LUT RAM is counted as nextpnr packs it. Each TRELLIS_DPR16X4 of the
netlist (16 words of 4 bits) becomes one TRELLIS_RAMW and six TRELLIS_COMB
cells (four DPRAM and two RAMW_BLOCK), and those six are part of the
TRELLIS_COMB column. The lanes' 1,192 TRELLIS_RAMW thus hold 7,152 of their
31,836 TRELLIS_COMB, and the engine's 144 hold 864 of its 3,936. The
DP16KD column includes the eight PDPW16KD of the link FIFOs, which nextpnr
lowers to DP16KD.

How cells are assigned
----------------------

Most cells carry the hierarchical name of their instance
(``lanes[2].merger.merge.s6_TRELLIS_FF_Q_14``), and a lane's cells count
for that lane too. The loss detectors (``ingress.monitor``,
``links[k].monitor``) count for the clocks row, as the unit table has them,
and the top level's statistics stage for the statistics row. Two kinds of
cell have no unit in their name:

* 1,546 TRELLIS_COMB cells of 773 carry cells that nextpnr added to start
  or end a chain (``$nextpnr_CCU2C_345$CCU2_COMB0``). They take the unit of
  their chain.
* Logic that drives a port signal of the top level, such as
  ``b_cmd_ready`` or ``clear_done``, is named after that signal. Such a cell
  takes the unit that most of its neighbours on nets of up to 16 cells
  belong to.

1,561 cells were placed by their nets in all, 95 of them in the engine and
560 in the lanes (140 per lane). Only nextpnr's two constant drivers
(``$PACKER_GND``, ``$PACKER_VCC``) stay without a unit, and the script
fails above 8.

Baseline of the bypass mode
---------------------------

A tenth above the baseline, rounded down:

.. list-table::
   :header-rows: 1

   * - Unit
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
   * - Flow-state engine and cache
     - 3,936 to 4,329
     - 2,631 to 2,894
     - 144 to 158
     - 2 to 2
   * - Lanes, all four
     - 31,836 to 35,019
     - 21,434 to 23,577
     - 1,192 to 1,311
     - 24 to 26
   * - Lane 1, the largest
     - 8,630 to 9,493
     - 5,359 to 5,894
     - 298 to 327
     - 6 to 6

The bypass mode will be counted on its own routed image with the same
target, so both figures come from one method.

Remarks
-------

* Lane 1 has 8,630 TRELLIS_COMB against 7,656 to 7,852 in the other lanes,
  with the same flip-flops and RAMs. The synthesized netlist shows the same
  difference (8,490 against 7,516 to 7,712 before nextpnr's carry cells),
  so it comes from synthesis. Its cause was not looked into.
* The lanes take 24 DP16KD against 16 in the unit table and the engine 2
  against 16, as the README's open list has it.
* ``make release``'s record writer was run on run N's flow folder with a
  parts table from a short run of small targets. It gave the
  bitstream of seed 4 as 1,441,529 bytes with SHA-256
  ``069eccbdaa8cd5a234a893b9d10cd6d20db57ce8eb013cbb393d39aee1b15426`` and
  read the SA placement and Router1 times of seeds 1 to 6 from their logs
  (seed 3 had no router time). A part made to fail was listed as failed
  and failed the writer.

Not checked
-----------

* The assignment by nets was not checked cell by cell. A port signal's
  logic that sits between two units can fall to either of them.
* The two skid buffers on each lane's entry leave no cell under their
  instance names (``lanes[k].entry_out``, ``lanes[k].entry_in``). Synthesis
  named their cells after nets of the ingress core or of the lane, and they
  count there. Which went where was not checked.
