Block RAM layout of the link FIFOs
==================================

Finding
-------

The link FIFO of each egress link was four PDPW16KD (512 x 36, written on
clk_core, read on clk_tx with the output register). Yosys and nextpnr lower
a 36-bit read in opposite ways. Yosys 0.69 maps its 36-bit RAM onto a
DP16KD with bits 17 to 0 on DOA (the ``$__PDPW16KD_`` RAM of its Lattice
block RAM library, read in place from ``yosys-config --datdir``). nextpnr's
ECP5 packer turns a PDPW16KD into a DP16KD with bits 17 to 0 on DOB (public
nextpnr source, conversion of PDPW16KD in the packer). The installed
nextpnr-0.11.1 is a binary only, so we read the public source, not the
installed copy. Both put bits 17 to 0 of the write on DIA, and a port of 18
bits or fewer reads on its own DO pins in both tools.

Nothing we could read settles the device's order. The Trellis database
(EBR tiles) has a PDPW16KD mode and both sets of output wires, but no tie
between a half of the word and a set, and the vendor's memory usage guide
was not in the reference store. The image has 87 inferred RAMs in the
36-bit mode (pool 64, lane output buffers 16, flow-state engine 2, ingress
channel table 2, register block 3), and they all follow Yosys's order.

The timing half of the question is settled for the installed binary.
nextpnr's timing model (public source, DP16KD clocking in PDP mode) clocks
every output of a 36-bit DP16KD from CLKB, and the old PDPW16KD form routed
alone with the installed nextpnr passes the new read clock check: all 266
cells behind the four RAMs' outputs are reached from clk_tx alone. The
earlier note that half of each link FIFO's read was timed from clk_core
(run record "Units alone, the clk_core grant path and the hold check",
section Not run or not checked) does not hold for nextpnr-0.11.1. It does
hold for a DP16KD with 18-bit ports read through port A on the write
clock, which is the planted case of the check.

Change
------

Each link FIFO is now eight DP16KD with 18-bit ports, half of each RAM used
(commit a663c22). Port A is written on clk_core, port B is read on clk_tx
through its output register, and only DOB is used, so the FIFO is outside
the 36-bit question and every output it uses is clocked by CLKB in any
nextpnr we read. Depth, word width and behaviour are unchanged. The cost is
8 DP16KD in the image, 114 of the 120 of the unit table.

- DP16KD is declared only in Yosys's simulation cell file, so ``mk/cells.mk``
  takes that declaration into a black box that every read of the full RTL
  uses. It leaves out the pin inversion settings, WID and INIT_DATA, which
  the front end would otherwise write onto every instance (commit eec0c06).
- ``make egress-test-links-ram`` runs the links bench on the DP16KD
  instances and our model, and its fault build must fail.
- ``make egress-fifo-read-clock`` and ``make fifo-read-clock-check-fails``
  (both in CI) and ``make fifo-read-clock`` for routed images (commit
  9761b6a). The routed image runs now write detailed net timings, which
  the check needs.

Lines from the read clock check on link_tx alone::

   == build/egress/ooc/link_tx.report.json
     8 FIFO RAMs, 266 cells behind their outputs: 266 reached from clk_tx alone, 0 from another clock, 0 with no timed arrival
     1 cross-domain path reports into clk_tx in the log, none from a FIFO RAM output: yes
   fifo-read-clock: PASS

on the planted RAM read through port A::

     1 FIFO RAMs, 18 cells behind their outputs: 0 reached from clk_tx alone, 18 from another clock, 0 with no timed arrival
     FAIL posedge clk_core -> posedge clk_tx starts at g_ram[0].ram.DOA16
   fifo-read-clock: FAIL

and on run N seed 4, the old form in the full image, whose report has no
detailed net timings::

     FAIL /var/cache/duzce-dpi/s12/pnrN/flow/seed4/report.json has no detailed net timings (nextpnr --detailed-timing-report)
     4 cross-domain path reports into clk_tx in the log, none from a FIFO RAM output: yes
   fifo-read-clock: FAIL

Results
-------

The old form is commit c1cf8b3's ``link_tx.sv`` routed alone the same way
as ``make egress-fifo-read-clock`` (out of context, clk_core at 120 and
clk_tx at 200 MHz, static placer), by hand. Seeds 2 to 4 of both forms were
also run by hand. Image figures come from ``make synth`` and ``make pack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four PDPW16KD (commit c1cf8b3)
     - Eight DP16KD (commits a663c22, eec0c06)
   * - link_tx alone, synthesis
     - 978 LUT4, 925 FF, 4 PDPW16KD
     - 984 LUT4, 925 FF, 8 DP16KD
   * - Block RAMs of the image
     - 98 DP16KD and 8 PDPW16KD, 106
     - 114 DP16KD (budget 120)
   * - LUT4 of the image after synthesis
     - 38,819
     - 38,816
   * - TRELLIS_COMB of the image after packing
     - 53,717 (run N seed 4)
     - 53,714
   * - link_tx alone, clk_tx against 200 MHz, seeds 1, 2, 3, 4
     - 233.59, 228.68, 219.11, 224.37 MHz
     - 219.64, 226.65, 236.07, 218.15 MHz
   * - link_tx alone, clk_core against 120 MHz, seeds 1, 2, 3, 4
     - 236.80, 247.52, 234.36, 236.41 MHz
     - 228.83, 229.89, 236.18, 250.25 MHz
   * - cells behind the FIFO RAM outputs reached from clk_tx alone, seeds 1 to 4
     - 266 of 266
     - 266 of 266
   * - links unit bench (``egress-test-links``, ``egress-test-links-ram``)
     - 56,370 passed, inferred form
     - 56,370 passed on the inferred form and on the DP16KD instances; the
       fault build (one RAM read through a 9-bit port) fails 421 checks
   * - ``make verif-netlist``, our model
     - ``smoke`` at most 4,564 ns, ``interleave`` at most 6,243 ns (commit
       5256020)
     - the same maxima, both pass, every window byte-exact
   * - ``make verif-xstate``
     - 48,676 samples of 22 output groups, each known
     - the same

The clk_tx spread of the unit alone is placement, not the RAM. The worst
clk_tx path of seed 1 starts at ``lseq_change`` in the new form and at
``payload_len`` in the old, neither at a RAM. ``make test`` passes at
commit 20e043d from an empty build folder (29 targets, 9 min with four
jobs).

Netlist run with the two DP16KD models
--------------------------------------

``make verif-netlist`` (our model) passes ``smoke`` (94 s) and
``interleave`` (297 s):

::

   PASS smoke: sim exit 0, compare exit 0, 94 s
         tb: latency closing cell to first header bit: max 4564 ns, mean 1994 ns over 19 windows, 0 exempt, 0 unmatched
   PASS interleave: sim exit 0, compare exit 0, 297 s
         tb: latency closing cell to first header bit: max 6243 ns, mean 1834 ns over 175 windows, 0 exempt, 0 unmatched
   2 passed, 0 failed

``make verif-netlist-yosys-ram`` stops before its build::

   verif-netlist: FAIL the DP16KD of /usr/local/share/yosys/ecp5/cells_sim.v is a black box with no read or write

The two models differ in everything but their ports:

.. list-table::
   :header-rows: 1

   * - Feature
     - Yosys 0.69, cell file
     - Ours, ``tb/verif/dp16kd_model.sv``
   * - array, reads and writes
     - none, a ``blackbox`` declaration whose outputs are undriven
     - 16,384 data bits and 2,048 ninth bits
   * - ports of two widths
     - not modelled
     - widths 1 to 18 mapped onto the shared bits
   * - 36-bit mode
     - not modelled
     - bits 17 to 0 on DOA, Yosys's order; an output register stops the run
   * - output register (``REGMODE``)
     - not modelled
     - modelled on ports of 18 bits or fewer, clocked by the port's clock
       with its OCE
   * - settings it stops on
     - none
     - chip-select decoding, initial contents, widths and register modes it
       does not model
   * - parameters
     - also the 114 pin inversion settings, WID and INIT_DATA
     - only those the image sets

The links unit bench with Yosys's declaration in place of our model (by
hand, Icarus) fails 593,673 checks and times out with 6 of 360 windows
granted.

Not run or not checked
----------------------

- The full image was not placed and routed with the new FIFO, so its
  clk_tx figure and ``make fifo-read-clock`` on a routed image are open. On
  a release run (``make release-pnr``) the check runs at the end of
  ``pnr-seeds``. Alone it is ``make fifo-read-clock SEEDS="4 1 2 5"``.
- The order of the halves of a 36-bit read on the device is not settled,
  so the 87 inferred 36-bit RAMs rest on Yosys's order. No board test was
  made, the vendor's memory usage guide was not read, and the installed
  nextpnr's own lowering was not read.
- Other netlist cases and the full-length runs were not repeated.
