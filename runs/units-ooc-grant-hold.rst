Units alone, the clk_core grant path and the hold check
=======================================================

Release 1.0 RTL
---------------

``make units-ooc`` from a clean clone of commit 0522c72 (the RTL of commit
48e4634, the release RTL) meets every clock of every unit with hold 0 in
each. The lane now has the skid buffer stage of its entry and the arrival
stamp, and it meets at 124.73 MHz against 120 by the heap placer (134.28
at commit fe7e0a5). The ingress core without its list of recent
invalidations gains 3.8 MHz. Run P's ``make release`` stopped at the grant
path's stand-in, which still had the 16-bit cycle count, and commit 0522c72
gave it the 32-bit count and the link enables.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - MHz
     - Target
   * - ingress_rx
     - clk_core / clk_rx
     - 202.47 / 186.43
     - 120 / 166.72
   * - ingress_core
     - clk_core
     - 128.98
     - 120
   * - page_pool
     - clk_core / clk_rx
     - 126.34 / 187.02
     - 120 / 166.72
   * - lane
     - clk_core
     - 124.73
     - 120
   * - flow_state_engine
     - clk_core
     - 134.55
     - 120
   * - sram_ctrl (B)
     - clk_core / clk_sram
     - 189.75 / 241.49
     - 120 / 177.81
   * - sram_ctrl_t
     - clk_core / clk_sram
     - 178.09 / 232.77
     - 120 / 177.81
   * - egress_sched
     - clk_core
     - 135.80
     - 120
   * - link_tx
     - clk_core / clk_tx
     - 228.83 / 219.64
     - 120 / 200
   * - link_monitor
     - clk_core
     - 284.17
     - 120
   * - credit_port
     - clk_core
     - 152.74
     - 120
   * - reg_block
     - clk_core / clk_reg / clk_rx / clk_tx
     - 128.92 / 82.03 / 291.55 / 350.63
     - 120 / 66.70 / 166.72 / 200
   * - clock_reset
     - every clock
     - 357.27 (ref_clk) and above
     - 33.34 and others
   * - egress_grant_path
     - clk_core
     - 127.78
     - 120

Present RTL
-----------

``make units-ooc UNITS_JOBS=2`` on commit acd0d29 meets every clock of
every unit, with hold 0 in each. The two misses of the release RTL are
closed. SRAM B's controller now takes its issue decision from registers
worked out a cycle ahead, and the FIFO reader's valid comes from one
register, so its deepest clk_sram path fell from 8 LUT levels to 4. The
link transmitter selects its words from registers and tests the header
word indexes as flags, so the 12-bit index compare left its clock enables.
The first figure column is a run of the same target at commit 8b8f851.
The last, at commit 9df117c (the RTL of run L, run record "Full-size
routing with the registered core stages"), also meets every clock. Its
link transmitter converts the gray pointer with one reduction per bit
(clk_tx 233.59 MHz), and its clock-crossing FIFOs keep the enable form of
their pointers, so the receiver keeps 193.57 MHz on clk_rx. At commit
fe7e0a5, which adds the lanes' invalidation bits, every unit gives the
same figure as at 9df117c except the lane, 134.28 MHz against 120 with the
heap placer. The static placer did not finish on the lane alone with its
two new RAMs (16.7 % RAM overlap after 18 minutes), so ``make units-ooc``
places the lane by the heap placer and stops any unit after
``UNITS_TIMEOUT`` seconds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - 8b8f851, MHz
     - acd0d29, MHz
     - 9df117c, MHz
     - Target, MHz
   * - ``ingress_rx``
     - clk_core, clk_rx
     - 213.40, 178.19
     - 234.47, 185.32
     - 231.86, 193.57
     - 120.00, 166.72
   * - ``ingress_core``
     - clk_core
     - 132.31
     - 125.83
     - 125.20
     - 120.00
   * - ``page_pool``
     - clk_core, clk_rx
     - 126.34, 187.02
     - 126.34, 187.02
     - 126.34, 187.02
     - 120.00, 166.72
   * - ``lane``
     - clk_core
     - 122.82
     - 136.44
     - 136.44
     - 120.00
   * - ``flow_state_engine``
     - clk_core
     - 134.55
     - 134.55
     - 134.55
     - 120.00
   * - ``sram_ctrl`` (SRAM B)
     - clk_core, clk_sram
     - 157.06, 163.40 (fail)
     - 191.13, 230.10
     - 183.62, 231.75
     - 120.00, 177.81
   * - ``sram_ctrl_t``
     - clk_core, clk_sram
     - 162.60, 179.18
     - 184.67, 227.79
     - 173.76, 242.42
     - 120.00, 177.81
   * - ``egress_sched``
     - clk_core
     - 134.99
     - 134.99
     - 134.99
     - 120.00
   * - ``link_tx``
     - clk_core, clk_tx
     - 239.69, 198.18 (fail)
     - 240.04, 221.58
     - 236.80, 233.59
     - 120.00, 200.00
   * - ``link_monitor``
     - clk_core
     - 278.40
     - 278.40
     - 266.88
     - 120.00
   * - ``credit_port``
     - clk_core
     - 140.65
     - 140.65
     - 152.74
     - 120.00
   * - ``reg_block``
     - clk_core, clk_reg
     - 140.55, 83.17
     - 143.45, 80.55
     - 130.87, 80.86
     - 120.00, 66.70
   * - ``clock_reset``
     - ref_clk
     - 362.45
     - 356.25
     - 339.90
     - 33.34
   * - ``egress_grant_path``
     - clk_core
     - 129.43
     - 129.43
     - 129.43
     - 120.00

The ingress core lost 6.5 MHz to the list of recent invalidations that the
error-storm fix added, and the lane gained from the merger's delayed record
push and the pool reader's plan register. The ingress core (4.9 % above
its target) and the page pool (5.3 %) are the nearest to it.

Release RTL
-----------

``make units-ooc UNITS_JOBS=3`` was run again on the release RTL of commit
4d5007f (the same ``rtl/`` as commit 1dcc31d), with the registered egress
grant and the registered slot-stream ready of the lane pool reader. All 14
units were synthesized, placed and routed in 11 min of wall time, three at
a time, on a machine shared with a four-seed place and route. The target
fails: two units miss a clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Fmax against target at 4d5007f, MHz
     - At 788b209, MHz
   * - ``ingress_rx``
     - clk_core 246.00 / 120.00, clk_rx 178.70 / 166.72
     - 246.97, 180.34
   * - ``ingress_core``
     - clk_core 132.31 / 120.00
     - 132.31
   * - ``page_pool``
     - clk_core 126.34 / 120.00, clk_rx 187.02 / 166.72
     - 126.34, 187.02
   * - ``lane``
     - clk_core 138.35 / 120.00
     - 135.12
   * - ``flow_state_engine``
     - clk_core 134.55 / 120.00
     - 136.28
   * - ``sram_ctrl`` (SRAM B)
     - clk_core 154.27 / 120.00, **clk_sram 167.14 / 177.81 (miss)**
     - 150.97, 210.61
   * - ``sram_ctrl`` with ``CLEAR=1`` (SRAM T)
     - clk_core 155.88 / 120.00, clk_sram 203.38 / 177.81
     - 150.63, 181.06
   * - ``egress_sched``
     - clk_core 134.99 / 120.00
     - 126.74
   * - ``link_tx``
     - clk_core 239.69 / 120.00, **clk_tx 198.18 / 200.00 (miss)**
     - 239.69, 198.18
   * - ``link_monitor``
     - clk_core 278.40 / 120.00
     - 278.40
   * - ``credit_port``
     - clk_core 140.65 / 120.00
     - 140.96
   * - ``reg_block``
     - clk_core 146.24, clk_reg 84.35, clk_rx 279.88, clk_tx 302.57
     - 143.76, 81.30, 340.37, 315.36
   * - ``clock_reset``
     - every clock as at 788b209 (clk_core 1406.47 / 120.03, ref_clk 362.45 / 33.34)
     - same
   * - ``egress_grant_path``
     - clk_core 129.43 / 120.00
     - 127.89

Every unit reports hold 0. The page pool routed in minutes this time, where
router1 took 57 minutes before, with the same figures to the last digit.

The link transmitter misses clk_tx by 0.9 %, with the same figure and the
same worst path as at commit 788b209, from the word index through the
fourth-word test into the enable of the LSEQ registers:

::

   ERROR: Max frequency for clock   'clk_tx': 198.18 MHz (FAIL at 200.00 MHz)
   word_index[4] -> sel_index[4] -> payload_len CE logic -> lseq_change (CE)
   5.05 ns (1.12 logic, 3.93 routing)

SRAM B's controller misses clk_sram by 6.0 %. It met with 210.61 MHz at
commit 788b209. Since then the controller has gained the idle cycle at
each change of DQ direction (commit c274204), the pin resets released per
edge group (commit 8c587d6) and the reset of its command address (commit
ac037b6). SRAM T's controller, of the same RTL with the clear, meets in
this run. No run separates the effect of those changes from that of the
placement. The worst path runs from the write-data FIFO's closed flag through
the issue decision into the command FIFO's read pointer, six LUT levels
and a carry chain, 5.98 ns (2.21 logic, 3.77 routing):

::

   ERROR: Max frequency for clock 'clk_sram': 167.14 MHz (FAIL at 177.81 MHz)
   wdata_fifo.rd_closed -> write_wait -> issue -> cmd_fifo.read -> cmd_fifo.rd_binary (CCU2C) -> cmd_fifo.rd_binary

nextpnr's estimate after placement gave clk_sram 172.12 MHz, already short
of the target. Only one run was made, so it is not known whether another
seed meets. The scheduler now reaches 134.99 MHz, so the open item of the
scheduler at commit ab519dc (119.82 MHz) is closed at the release RTL.

Earlier runs
------------

The sections below are the runs at the RTL of commits 788b209, a3cc4ff
and 60e1209.

Every unit was placed and routed alone with nextpnr-ecp5 0.11.1
(``--out-of-context --85k --package CABGA554 --speed 8 --placer static``),
each clock a third above its own: clk_core 120, clk_sram 177.8, clk_rx
166.7, clk_tx 200 and clk_reg 66.7 MHz. ``make units-ooc`` runs them four at
a time and judges each log with ``scripts/flow/timing_summary.py``. The RTL
is that of commit 788b209. The full image was not routed again.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Fmax against target, MHz
     - Hold violations
   * - Ingress receiver (``ingress_rx``)
     - clk_core 246.97 / 120.00, clk_rx 180.34 / 166.72
     - 0
   * - Ingress core (``ingress_core``)
     - clk_core 132.31 / 120.00
     - 0
   * - Page pool (``page_pool``)
     - clk_core 126.34 / 120.00, clk_rx 187.02 / 166.72
     - 0
   * - Lane (``lane``)
     - clk_core 135.12 / 120.00
     - 0
   * - Flow-state engine (``flow_state_engine``)
     - clk_core 136.28 / 120.00
     - 0
   * - SRAM B controller (``sram_ctrl``)
     - clk_core 150.97 / 120.00, clk_sram 210.61 / 177.81
     - 0
   * - SRAM T controller with the clear (``sram_ctrl``, ``CLEAR=1``)
     - clk_core 150.63 / 120.00, clk_sram 181.06 / 177.81
     - 0
   * - Egress scheduler (``egress_sched``)
     - clk_core 126.74 / 120.00
     - 0
   * - Link transmitter (``link_tx``)
     - clk_core 239.69 / 120.00, clk_tx 198.18 / 200.00 (miss)
     - 0
   * - Link monitor (``link_monitor``)
     - clk_core 278.40 / 120.00
     - 0
   * - Credit port (``credit_port``)
     - clk_core 140.96 / 120.00
     - 0
   * - Register block (``reg_block``)
     - clk_core 143.76 / 120.00, clk_reg 81.30 / 66.70, clk_rx 340.37 / 166.72, clk_tx 315.36 / 200.00
     - 0
   * - Clocks and resets (``clock_reset``)
     - clk_core 1406.47 / 120.03, clk_reg 1282.05 / 66.68, clk_rx 1416.43 / 166.72, clk_sram 1270.65 / 177.84, clk_tx 1406.47 / 200.08, ref_clk 362.45 / 33.34
     - 0
   * - Lanes' output buffers with the scheduler (``egress_grant_path``)
     - clk_core 127.89 / 120.00
     - 0

The link transmitter misses clk_tx by 1 %, so ``make units-ooc`` fails at
this commit. Its worst path runs from the
word index through the test for a window's fourth word into the enable of
the LSEQ and tail registers, four LUT levels, most of it routing:

::

   word_index[4] -> sel_index[4] -> (sel_index == 3) -> lseq_change (CE)
   5.05 ns (1.12 logic, 3.93 routing)

At commit a3cc4ff the same unit reached 201.53 MHz. The port that gives
the scheduler the next done pointer (commit 788b209, see the grant path)
moved its placement, and the paths of its word selection all lie within
about 0.3 ns of each other. Registering the fourth-word test, then also
taking the service test out of the selection, then also registering the
CRC word indexes each moved the worst path elsewhere (198.33, 196.97 and
173.31 MHz, the last because synthesis then shared the CRC adders), so
none was kept.

The clock unit keeps its PLLs and clock cells and is driven by ref_clk at
33.34 MHz, so its PLL outputs land at or just above a third over their own
clocks. The link PHY holds only ODDRX2F and clock cells (no LUT and no
register in ``make egress-synth``), so it has nothing to time out of
context. ``egress_grant_path`` is the four lanes' output buffers with the
scheduler (``tests/cases/egress_grant_path.sv``), where the routed clk_core
path below met.

The page pool's router1 run took 57 minutes, most of it with about 21,000
arcs left to route. A router2 run of the same netlist finished in 9.5
minutes with worse figures (clk_core 97.33 MHz, clk_rx 131.39 MHz), its
worst clk_core path being a RAM output at 4.26 ns plus 5.83 ns of routing
to the half-word register. Only the router1 figures are in the table.

Scheduler and link transmitter, before and after
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Unit, clock at its target
     - Commit 60e1209
     - Commit 788b209
   * - scheduler, clk_core at 120 MHz
     - 119.02 MHz, fail
     - 126.74 MHz, pass (145.03 MHz at commit d655a2e)
   * - link transmitter, clk_tx at 200 MHz
     - 188.61 MHz, fail
     - 198.18 MHz, fail (201.53 MHz, pass, at commit a3cc4ff)

The scheduler's worst path at commit 60e1209 was its own grant, from the
lanes' state through the choice to the grant and into the copy state, nine
LUT levels:

::

   started[2] -> ... -> grant_lane -> grant -> grant_valid -> last_start[0] (CE)
   8.40 ns (2.02 logic, 6.39 routing)

In the full image (run L of the run record "Full-size routing: congestion
and long paths") the same choice ran from a lane's output buffer through the
scheduler back to the lane in eleven LUT levels, 85.29 MHz against 90. The
choice of link and lane is now registered (commit 235d060), so a lane's
grant is a register output. A numbered lane counts as ready without its
``head_valid``, which a lane holds until its grant (a simulation check stops
the run if it does not). The next paths were the records' pointer compares
into the record count, now behind a registered pop, and the lanes' beat
flags into the copy state, now registers in the lane (commits aa9d460 and
d655a2e). The scheduler's worst path is now the sum of the units returned
by both links.

The link transmitter's FIFO RAM had no output register: 4.26 ns from clock
to output plus the route to the fabric register left nothing of the 5 ns
clk_tx cycle:

::

   memory.0.2.DOB14 -> memory_q2[104]   5.30 ns (4.26 logic, 1.04 routing)

The FIFO is now instantiated for synthesis as PDPW16KD with its output
register (0.72 ns) in place of the fabric register, and the CRC state, the
drop of entries out of service, the word selection and the read ahead were
taken off one another's paths (commit 0ef4b70).

Grant path
----------

``make grant-levels`` counts the LUT levels of the synthesized lanes'
buffers with the scheduler. A carry cell counts one level where a path
enters it and none along its chain.

.. list-table::
   :header-rows: 1

   * - Paths
     - Deepest
     - Endpoints at 6 levels or more
   * - every register path of the lanes' buffers and the scheduler
     - 8 levels, inside the scheduler (a record's start pointer to the
       units returned)
     - 154
   * - from a scheduler register into a lane register
     - 4 levels (``active`` through ``beat_ready`` to a lane's
       ``beat_last``, ``head_valid`` and ``held``)
     - 0
   * - from a lane register into a scheduler register
     - 7 levels (a lane's ``head_valid`` to the grant, a lane's
       ``beat_valid`` to the copy state ``dropping``)
     - 58

::

   7 levels: lane_buffer[2].buffer.beat_valid_TRELLIS_FF_Q (rtl/lane_out_buffer.sv) -> scheduler.dropping[0]_TRELLIS_FF_Q
       lane_buffer[2].buffer.beat_valid_LUT4_D_Z_LUT4_Z
       scheduler.g_link[0].ending_LUT4_Z_1
       scheduler.staged[0]_TRELLIS_FF_Q_DI_LUT4_D_C_LUT4_Z
       scheduler.staged[0]_TRELLIS_FF_Q_DI_LUT4_D_C_LUT4_D
       scheduler.drop_now_LUT4_A_Z_LUT4_Z_C_LUT4_Z
       scheduler.drop_now_LUT4_A_Z_LUT4_Z
       scheduler.dropping[0]_TRELLIS_FF_Q_CE_LUT4_Z

The grant register is named after the lane's port net by synthesis, so
the listing shows its RTL file; the lane-to-scheduler count includes its
paths to ``grant_lane``, which lie inside the scheduler.

The scheduler drives a lane only from its grant register and from
``beat_ready``, which is made of its own registers, so no path runs from a
lane's output buffer through the scheduler back to a lane. The deepest
paths that cross between them start at a lane's registered ``head_valid``
or ``beat_valid`` and end in the scheduler's grant or copy state. Out of
context the lanes' buffers and the scheduler together reach 127.89 MHz
at 120 MHz.

The registered choice costs no cycle of a window. A head that finds the
scheduler idle is chosen in the cycle it appears and granted in the next,
as before; a link is chosen while the last beat of its previous window is
still staged; a lane can be chosen again one cycle after its last beat, a
cycle sooner than before. The choice is made a cycle ahead of its grant,
so it must see the state the grant used to see. With ``started`` still
registered from the current done pointer, a lane's next window was held to
the link of its previous one a cycle longer, and the 44-byte case fell
from 1.418 to 1.401 Gb/s; the scheduler of commit 60e1209 in the same build
gave the old figures back, which located it. ``started`` is now registered
from the done pointer of the next cycle, which the link transmitter gives
(commit 788b209).

The pin-level short cases, same stimuli, four simulations at a time
(``make tb-short TB_JOBS=4 TB_CASES="--jobs 4"``), payload rate and latency
from closing cell to first header bit:

.. list-table::
   :header-rows: 1

   * - Case
     - Commit 60e1209
     - Commit a3cc4ff
     - Commit 788b209
   * - short (44-byte packets)
     - 1.418 Gb/s, mean 3,741 ns, max 9,614 ns
     - 1.401 Gb/s, mean 3,761 ns, max 9,614 ns
     - 1.418 Gb/s, mean 3,741 ns, max 9,614 ns
   * - lane
     - 5.204 Gb/s, mean 1,696 ns, max 3,200 ns
     - 5.204 Gb/s, mean 1,712 ns, max 3,234 ns
     - 5.204 Gb/s, mean 1,696 ns, max 3,200 ns
   * - random
     - 5.410 Gb/s, mean 1,508 ns, max 3,589 ns
     - 5.410 Gb/s, mean 1,508 ns, max 3,589 ns
     - 5.410 Gb/s, mean 1,508 ns, max 3,589 ns
   * - interleave
     - 5.914 Gb/s, mean 1,679 ns, max 3,534 ns
     - 5.914 Gb/s, mean 1,679 ns, max 3,534 ns
     - 5.914 Gb/s, mean 1,679 ns, max 3,534 ns

All 29 cases pass at each commit. At commit 788b209 each of the 23 cases
that report a rate gives the same rate and the same latencies as at commit
60e1209. At commit a3cc4ff the other cases were within 1 ns of mean
latency of commit 60e1209.

Hold
----

nextpnr-ecp5 0.11.1 prints ``N Hold/min time violations (showing 10 worst
paths)`` and one error per path only when it finds a violation, so a clean
routed log has no hold line at all, and the summary used to fail every run
for want of one (run L). ``make hold-planted`` routes
``tests/cases/hold_lag.sv``, whose launch register runs on a LUT copy of the
clock on fabric wires while the capture register takes the clock through
the global network, 4.7 ns later. nextpnr fails the run:

::

   Info: 1 Hold/min time violations (showing 10 worst paths):

   ERROR: Hold/min time violation for path 'posedge clk_copy' -> 'posedge clk$TRELLIS_IO_IN':
   Info: clk-to-clk -0.18 -0.18 Net  (2,88) -> (2,87)
   Info:   clk-skew -4.53 -4.71 Net  (2,88) -> (2,87)
   Info:   clk-to-q  0.33 -4.38 Source launch_TRELLIS_FF_Q.Q
   Info:    routing  0.54 -3.84 Net launch (2,88) -> (2,87)
   Info:       hold -0.23 -4.07 Source q_TRELLIS_FF_Q.M

and the summary fails on it:

::

   == build/timing/hold
     hold violations: 1
     FAIL 1 hold violations
     FAIL hold violation 'posedge clk_copy' -> 'posedge clk$TRELLIS_IO_IN'
     FAIL nextpnr reported an error

The summary now reports hold 0 only when the log has its final timing
report: the routing completion line, then the Fmax lines of the clocks
asked for, then nextpnr's last line. ``make timing-summary-test`` (in CI)
runs it on log tails from real runs in ``tests/cases``: a clean unit log
passes with hold 0, and the planted hold log, a log cut before its Fmax
line, a log without its last line, an unrouted log, a setup failure and a
unit log held to the image's five domains all fail (11 tests). Every unit
of the table reports hold 0, which out of context means no violation with
the clock routed on fabric wires.

Not run or not checked
----------------------

* The full image was not routed, so the clk_core grant path and hold of the
  image are not measured. ``make pack`` at commit 81ef6d5 synthesizes and
  packs it: 98 DP16KD (8 of them the link FIFOs' PDPW16KD), 51,813
  TRELLIS_COMB against 49,200 (51,497 in run K), 37,409 TRELLIS_FF.
* The link FIFO is instantiated as PDPW16KD for synthesis only; the
  simulations use the inferred memory and both registers. Yosys has no
  simulation model of the block RAM, so the instance is checked by
  synthesis and packing only. nextpnr's lowering of PDPW16KD reads the low
  half of the word from the DOB pins, while Yosys's own mapping of every
  other 36-bit RAM of the image reads it from DOA; one of the two does not
  match the silicon, and this was not settled.
* nextpnr times the DOA half of a 36-bit RAM's read word from the write
  clock, so half of each link FIFO's read path is reported as a crossing
  from clk_core to clk_tx, not checked against clk_tx.
* The full-length runs were not repeated.

Release RTL
-----------

The routed image of the run record "Full-size routing with the SRAM
floorplan" keeps the link transmitter of commit 0ef4b70 (FIFO output
register and the shorter clk_tx paths) but not the scheduler and lane
output buffer changes of commits 235d060 to 788b209 nor the
``fifo_done_next`` port. Those reached the merge while that image was
already being placed and routed, and an image with them has not been
routed. The release RTL therefore has the scheduler of commit e258fb7
(119.82 MHz alone against 120 at commit ab519dc, with the largest-latency
producer), and
``egress_grant_path`` in ``tests/cases`` is wired to it.
