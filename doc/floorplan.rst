Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles. Columns x run from 0 at the left
edge to 126 at the right, and rows y from 0 at the top to 95 at the bottom.
The I/O sits on the four edges and the PLLs in the corners. Block RAM fills
rows 22, 46, 70 and 82, and multipliers, which the design does not use,
fill rows 10, 34 and 58 (Trellis tile grid of the device).

Four things are fixed before placement:

* the pins, by the constraints file, which the pin plan froze,
* the registers that the packer moves into the I/O logic of their own
  pins,
* nearly a thousand flip-flops of the two SRAM controllers, bound by the
  floorplan script (``scripts/flow/floorplan.py``, run by nextpnr-ecp5
  through ``--pre-place``),
* the 64 block RAMs of the page pool, bound by the same script.

Everything else, every LUT and the other block RAMs included, is left to
the placer.
Positions quoted below as "in run N" come from run N seed 4 (RTL of commit
5256020), the committed seed of the run record "Full-size routing with the
registered core stages".

Pins and banks
--------------

A PIO name gives its tile: ``PL47`` is x 0, y 47, ``PT69`` is x 69, y 0, and
``PR`` and ``PB`` are x 126 and y 95. The pin plan fixes every ball, and
nothing in the flow moves a port.

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge and tiles
     - VCCIO
     - Pins
   * - 0
     - top, x 4 to 65
     - 3.3 V
     - SRAM T address, SRAM B ``dq[35:32]`` and ``addr[20:14]``
   * - 1
     - top, x 69 to 121
     - 3.3 V
     - SRAM T clock and control (x 69 and 71), then its data
   * - 2
     - right, y 11 to 44
     - 2.5 V
     - egress link 0, clock, frame and data pairs 0 to 5
   * - 3
     - right, y 47 to 92
     - 2.5 V
     - link 0 data pairs 6 and 7, link 1, engine status, ``ref_clk``,
       ``reset_n``, ``irq_n``
   * - 4
     - bottom, x 107 to 121
     - 3.3 V
     - SRAM B ``addr[13:0]``
   * - 6
     - left, y 47 to 92
     - 2.5 V
     - ingress link from y 47 (``rx_clk`` on PCLKT6_0), credit port at
       y 86, QSPI at y 89 and 92
   * - 7
     - left, y 11 to 44
     - 3.3 V
     - SRAM B ``dq[31:0]``
   * - 8
     - bottom, x 4 to 6
     - 3.3 V
     - SRAM B clock and control

Two consequences set the rest of the floorplan. SRAM T is wholly on the top
edge, but SRAM B reaches three edges, with its data on the left, its parity
bits and upper address at the top left, its control at the bottom left and
its lower address at the bottom right (Pin plan, SRAM B). The egress links
share one edge clock because link 0 spans banks 2 and 3 (Clocks and resets,
Egress edge clock).

Registers in the I/O logic
--------------------------

Every register that meets a pin at speed sits in the I/O logic of that pin,
so its timing to the pad does not depend on placement. The packer places
these cells with their pins before the placer starts.

.. list-table::
   :header-rows: 1

   * - Interface
     - Cells in the I/O logic
     - Reason
   * - Ingress
     - an IDDRX2F behind a DELAYF on each of the 16 data pairs and the frame
       pair
     - 4:1 gearing at 500 Mb/s, with a trained delay per pair
       (Specification, Ingress timing budget)
   * - Egress
     - an ODDRX2F on each of the 20 output pairs, on ``eclk_tx`` with
       clk_tx as its SCLK
     - 4:1 gearing at 600 Mb/s (Specification, Egress timing budget)
   * - Credit port
     - four output registers in the PIO group of tile X0/Y86, marked
       ``syn_useioff``
     - all four pins change on one clk_core edge. nextpnr stops at packing
       when such a register cannot go into the I/O logic (Specification,
       Credit port timing budget).
   * - SRAM T and B
     - the output registers of address, ``ce_n`` and ``we_n``, and for every
       DQ pin its output, drive-enable and falling-edge capture registers
       behind a fixed DELAYF. The forwarded clock leaves through an
       ODDRX1F. ``adv`` is tied low and has no register.
     - SRAM B's pins lie on three edges, so every SRAM register sits in the
       I/O cell of its own pin. An I/O cell has one clock for all its
       registers, so read data is captured on the falling edge rather than
       on a clock of its own phase (Specification, SRAM controllers).

In run N that is 73 of 224 IOLOGIC and 88 of 141 SIOLOGIC cells, 161 in all
(17 ingress, 20 egress, 4 credit and 60 for each SRAM). ``ref_clk``,
``reset_n``, ``eng_status``, ``irq_n`` and the QSPI pins have no I/O register.
Their synchronizers and registers are in the fabric (Specification,
Asynchronous inputs and the reference clock, and Clocks and resets,
Register port timing).

SRAM controllers
----------------

Without a floorplan the static placer split SRAM B's controller between its
pins on the left and the flow-state engine on the right, and the issue
decision crossed the die twice in one clk_sram cycle (95.63 MHz against
133.33, run A of the run record "Full-size routing with the SRAM
floorplan"). Region constraints would be the plain fix, but they stalled
the static placer's strict legaliser, and binding a flip-flop that the packer
had clustered with its LUT crashed the placer's refinement (runs B and B2 of
the same record). The floorplan therefore binds single flip-flops that are
fed from routing, and leaves the rest of each controller to the placer.

Controller cores
~~~~~~~~~~~~~~~~

Each controller's issue logic, clock-crossing FIFOs and read return are held
in a small area next to the pins of its data. The script binds every
routing-fed flip-flop of the controller, one to a slice, taking the
registers of one control set together and then in name order, so that the
bits of one register sit side by side. The placer pulls the logic between
them into the same tiles. The two clk_core register stages toward the
flow-state engine (``g_core_stages``) are not bound.

.. list-table::
   :header-rows: 1

   * - Controller
     - Area
     - Next to
     - Registers bound in run N
   * - SRAM B
     - x 2 to 15, y 20 to 36
     - its data pins in bank 7 (x 0, y 11 to 44)
     - 255
   * - SRAM T
     - x 58 to 79, y 1 to 8
     - its control pins (x 69 and 71), between the address in bank 0 and the
       data in bank 1
     - 240

Every bind is checked against the rules that the slices of a tile share
(clock and set/reset lines) and is taken back if the tile becomes invalid.
An earlier version bound clk_sram and clk_core flip-flops into one tile and
failed nextpnr's validity check (run record "Full-size routing with the
registered grant").

Pin stages
~~~~~~~~~~

Between a controller's issue stage and its pin registers every access
passes two register stages, and read data passes the retime register and
two return stages (Specification, SRAM controllers). The script traces each
chain from its I/O cell and spreads it along the straight line from the
centre of the core area to the pin.

* An outbound chain of two stages sits at one third and two thirds of the
  way to the pin.
* An inbound chain puts the retime register next to its pin (seven eighths
  of the way) and the return stages at five and three eighths.
* A register that several chains share, such as the hold flag of the DQ
  drive enables, goes to the mean of its spots.

Each stage takes the first flip-flop of an empty slice within 20 tiles of
its spot, so the placer can fill the rest of the slice with logic of the
same clock. The longest chains run from SRAM B's area to its address pins
at the bottom right, 165 to 180 tiles in three hops of up to 60. In run N
the two stages of one of these address bits sat at (44, 50) and (78, 73).
The script bound 234 stage registers for SRAM B and 228 for SRAM T. A stage
whose flip-flop the packer clustered with a LUT is placed by the placer
instead.

Pin reset groups
~~~~~~~~~~~~~~~~

The SRAM pin registers are grouped by the edge that their pins sit on, and
each group has its own three-stage synchronizer on clk_sram (Clocks and
resets, Resets). The request sets the chain and its pin registers at once,
and the release is a short timed path from the synchronizer to its pins.
The script finds each synchronizer from the I/O cells whose reset it drives
and binds all three stages at the mean tile of those pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Synchronizer in run N
   * - SRAM T
     - ``dq[35:0]``, ``ce_n``, ``we_n``
     - top (banks 0 and 1)
     - (94, 3)
   * - SRAM B, DQ
     - ``dq[31:0]``
     - left (bank 7)
     - (2, 26)
   * - SRAM B, parity
     - ``dq[35:32]``
     - top left (bank 0)
     - (3, 2)
   * - SRAM B, control
     - ``ce_n``, ``we_n``
     - bottom left (bank 8)
     - (3, 93)

The address registers have no reset, so the address pins belong to no
group.

Page pool
---------

The pool reads each of its eight words through a crossbar of its own. Half
register (h, j) takes RAM pair (h, j) or (h + 1 mod 4, j), and output
register (l, j) to lane l takes half (l, j) or (l + 2 mod 4, j). Nothing
in the crossbar crosses from one word to another, so the floorplan binds
the eight DP16KD of each word side by side in one block RAM row and lets the
placer pull the 256 half and 256 output registers of the word in beside
them. Left to the placer, the eight RAMs of a word spread over 58 to 100
tiles (width plus height of their box, mean over the words), and in the two
seeds that did not finish routing the wires from the RAMs to the half
registers were 1.35 to 2.3 times as long as in the four that did (run
record "Full-size routing with the pool floorplan").

.. list-table::
   :header-rows: 1

   * - Words
     - Row
     - Columns
   * - 0 to 3
     - y 46, below the lanes
     - x 22 to 93, 16 to 18 columns a word
   * - 4 to 7
     - y 70, toward the receiver that writes the pool
     - x 22 to 93

Each row has 52 DP16KD sites in groups of four (x 4 to 120), so the pool
takes the 32 middle sites of each row and leaves 20 for the rest of the
design. Within a word the pairs follow in group order 0, 1, 3, 2 along the
row, and the two DP16KD of a pair sit next to each other (``memory.0.0``
left of ``memory.0.1``). In that order every half register lies within two
pairs of both of its sources, where the plain order 0, 1, 2, 3 would leave
half 3 spanning the whole word. Word 0 takes x 22 to 37, word 1 x 40 to 55,
and so on.

With rows 46 and 70 every seed from 1 to 6 routes, in 19 to 24 min of
router1, and seeds 1, 2, 4 and 5 meet every clock. Rows 22 and 46 were
tried first, with the lanes between them. They routed as well, but drew the
flow-state engine down from the top edge into the pool and stretched the
lanes, and clk_core missed on each of the three seeds tried. The RAMs are bound to sites rather than held by a region, for the
legaliser reason given under SRAM controllers.

``POOL_FLOORPLAN=0`` in the environment of nextpnr leaves the pool RAMs to
the placer, as in release 1.0.

Clocks and resets
-----------------

No clock resource is fixed by a constraint. The pins decide most of them,
and nextpnr chooses the rest. In run N:

.. list-table::
   :header-rows: 1

   * - Resource
     - Site or use
   * - core PLL
     - X2/Y94, lower left
   * - SRAM PLL
     - X124/Y94, lower right, the PLL of the dedicated ``ref_clk`` input
       LRC_GPLL0T_IN
   * - egress PLL
     - X125/Y4, upper right
   * - ``ref_clk``
     - through a DCCA to the primary network and from there to the three
       PLLs (Specification, Asynchronous inputs and the reference clock)
   * - global lines
     - six through DCCAs: ``ref_clk``, clk_reg, clk_tx, clk_rx, clk_sram
       and clk_core (``rst_core`` had a seventh until release 1.1)
   * - ingress edge clock
     - ``rx_clk`` on PCLKT6_0 through ECLKSYNCB to ECLK0 of bank 6, and
       CLKDIVF to clk_rx
   * - egress edge clock
     - the egress PLL through ECLKBRIDGECS to one ECLKSYNCB
       (BRGECLKSYNC0 of tile X126/Y46), ECLK0 of banks 2 and 3, and CLKDIVF
       to clk_tx

The clocks and resets note allows the floorplan to fix the egress PLL in the
lower right corner, nearest bank 3. The script does not do this, and run N
met clk_tx with the PLL in the upper right.

Only the SRAM pin synchronizers are bound. The other reset synchronizers
are placed by the placer, and the RTL gives the far-flung loads their own
(Clocks and resets, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizers
     - In run N
   * - ``rst_core``
     - one, and since release 1.1 a registered copy in every clk_core unit
       (Clocks and resets, Reset tree) in place of the global line
     - last stage at (60, 8), before the copies
   * - ``rst_sram``
     - one by each controller
     - last stages at (59, 11) for SRAM T and (4, 42) for SRAM B
   * - ``rst_tx``
     - one for each link transmitter, from one request
     - one shared synchronizer, last stage at (110, 88). The RTL of commit
       97c299f has one per link and has not been placed.
   * - ``rst_rx``
     - one for the receiver and one for the credit port
     - both at (106, 85)
   * - ``rst_reg``
     - one, with synchronizers of the register side in clk_core, clk_rx
       and clk_tx
     - last stage at (113, 77)

A shared ``rst_tx`` cost run N seed 1 5.21 ns of routing to the far link
transmitter and clk_tx (138.91 MHz). The per-link synchronizers answer that
miss, and in run Q every seed that finished meets clk_tx. In run R seed 1
missed clk_tx again on link 0's own reset into a transmitter register
(7.28 ns, 6.24 ns of it routing), so the per-link reset can still land far
from its link on a poor seed.

Left to the placer
------------------

The placer takes every LUT and LUT RAM, the block RAMs outside the page
pool, every flip-flop of the lanes, the page pool, the flow-state engine,
the ingress core and the receiver's fabric logic, the scheduler, the link
transmitters, the register block and the clock unit, and the controllers'
clk_core stages and clustered flip-flops. The specification asks for the
lanes in the middle of the die, the pool in the block RAM rows next to them,
SRAM controller T under the top edge, controller B by bank 7, the ingress by
bank 6 and the egress by banks 2 and 3 (Specification, Verification). Only
the two controllers and the pool's block RAMs are held there. The rest is
where the static placer puts it, pulled by the pins and the bound registers.

The reason is the legaliser. Regions for all four lanes, and later for the
SRAM, ingress and egress units, kept the static placer in strict
legalisation for 25 to 85 minutes without a result (run record "First
full-size place and route", runs A and C). Closure came instead from
register stages on the long paths, which the run records list.

One option remains in the script, off by default and unused in run N. With
``LANE_STRIPS=1`` a first placement without strips (seed 1) is kept, and
each lane is then squeezed into a vertical strip of its own between x 6 and
105 and y 10 and 80. Every fourth routing-fed flip-flop of a lane
(``LANE_ANCHOR_EVERY`` in the make file) is bound at the spot that its rank in x and y maps
to, so the lane keeps the shape it had at a third of its spread, and the
scheduler's flip-flops are bound around (56, 45). The strips removed the
lanes' own long paths in placement, but left lane 1 110 to 124 tiles from
the scheduler, and router1 made no progress on them for 40 minutes (runs
D1 to D3 and E5 of the run record "Full-size routing with the SRAM
floorplan").

Placement
---------

.. figure:: ../runs/pnr-core-stages-run-r-seed5.png

   Placement of run R seed 5, the committed seed of release 1.0, one colour
   per unit, drawn by ``scripts/flow/placement_png.py`` from the routed
   image. Each tile shows the unit with the most cells in it.

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
   * - red, orange, yellow, lime
     - lanes 0, 1, 2 and 3
   * - green
     - page pool
   * - cyan
     - flow-state engine
   * - blue, navy
     - SRAM controllers T and B
   * - black
     - clocks, resets and the loss monitors
   * - purple, magenta
     - ingress receiver, and ingress core with the credit port
   * - olive, brown
     - egress scheduler and link transmitters
   * - grey
     - register block
   * - light grey
     - cells named after top-level signals

The picture carries the same legend beside the die.

Checks
------

The script stops the place and route when a controller's area is full, when
a pool row has fewer than 32 block RAM sites in its columns, when the pool
does not have 32 pairs of two DP16KD, when a pool site is taken or invalid,
when no free slice lies within 20 tiles of a stage's spot, when a bound tile
is left invalid, or when a bank has no stage register bound. It prints the
counts of bound registers, which the figures above come from. Nothing
checks that the units left to the placer end up where the specification
asks. The figures of this note were read from the log and the placement of
run N seed 4. The release RTL, with the per-link ``rst_tx``
synchronizers and cell credits as handed slots, is placed in run R (RTL of
commit d88d310, the same netlist as the release commit), whose seed 5 gives
the picture above.
