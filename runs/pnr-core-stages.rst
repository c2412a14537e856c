Full-size routing with the registered core stages
=================================================

Run G places and routes the whole image at the RTL of commit 1006a38 (the
register stages on the four clk_core paths that run F found: the skid
buffer at the descriptor FIFO output, the skid buffer in front of each
lane's pool reader, the reader's registered end flags and the second
statistics register). The checkout was commit 8b8f851, whose RTL equals
1006a38. The flow is that of run F: nextpnr-ecp5 0.11.1, ``--85k --package
CABGA554 --speed 8``, static placer, router1, the SRAM floorplan, seeds 1 to
4 side by side (``make pnr-seeds``). Every clock is constrained and no
allow-fail or allow-unconstrained option is used. Runs H and I, below,
route the fixes that run G pointed to. Run I, at the RTL of commit acd0d29,
meets every clock with no hold violation on the committed seed and on one
other, and both images pack.

Clocks
------

Routed Fmax in MHz from ``scripts/flow/timing_summary.py``. "Hold" is 0
when the log reached the end of routing and nextpnr printed no hold
section.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Run F best (seed 3)
     - G seed 2
     - G seed 3
   * - clk_core
     - 90
     - 88.93 (fail)
     - 90.31
     - 88.76 (fail)
   * - clk_sram
     - 133.33
     - 149.81
     - 133.55
     - 140.55
   * - clk_rx
     - 125
     - 159.57
     - 154.49
     - 154.61
   * - clk_tx
     - 150
     - 156.79
     - 169.00
     - 159.59
   * - clk_reg
     - 50
     - 88.46
     - 82.28
     - 82.95
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0

Seed 2 meets every clock with no hold violation. Its routing took 1 h 42 min
(``Router1 time 6100.07s``), and the routed image packs: ``ecppack
--compress`` on its text configuration wrote a bitstream of 1,409,142 bytes
in 2.3 s (the command of ``make bitstream``, run by hand). The bitstream
is not committed.
Seed 3 misses clk_core by 1.4 %. Seeds 1 and 4 still had about 108,000 and
111,000 overused wires after 1 h 55 min of routing and were stopped, to free
their cores for the next run, so they have no routed figure.

Seed 2 meets clk_sram by 0.2 %. Its worst clk_sram path starts at SRAM B's
reset register (``rst_sram_b``, 2.16 ns of routing from X5/Y59 to X5/Y19)
and runs through ``write_wait`` and ``issue`` into the clock enable of
``act_left``. The issue logic of SRAM B's controller was reworked after this
run (see below).

Device utilisation of seed 2: 52,670 TRELLIS_COMB of 83,640 (62 %), 38,314
TRELLIS_FF, 1,612 TRELLIS_RAMW, 98 DP16KD, 175 of 365 I/O.

Worst clk_core paths
--------------------

::

   seed 2 (11.07 ns): lanes[2].merger.merge.beat (23,38) -> before_q1 -> issue
     -> buffer reserve (49,38) -> 1.90 ns -> (23,45) -> 3.42 ns -> out_window (93,37)
     -> 1.17 ns -> lanes[2].merger.buffer.records (WRE)
   seed 3 (11.27 ns): ingress.entry_load (35,72) -> 1.95 ns -> lane free (45,59)
     -> 1.70 ns -> target_lane (29,59) -> 1.24 ns -> ... -> fire
     -> ingress.units_charge (LSR)

Both are paths that the register stages of commit 1006a38 did not touch.
In seed 2 the lane's merger and its output buffer were placed 70 tiles
apart, so a window record's push crossed the die. In seed 3 the
sequencer's ``fire`` waited for a lane-free flag made from
``entry_load`` and the entry register that sit by the lanes. A placement
estimate (``scripts/flow/path_estimate.py``) on seeds 1 and 3 put the pool
reader's take decision (``a_two`` through ``b_done`` into ``a_end``,
``a_left`` and the window-size skid buffer, 7 LUT levels, up to 12.3 ns)
at the top as well.

Fixes after this run
--------------------

These changes were made after run G and are routed in the next run:

* The sequencer's lane-free flags are registered from the next values of
  ``entry_load``, ``entry_lane`` and the entry registers, with an
  assertion that compares them with the direct form in every cycle (seen to
  fail on a planted copy that leaves out the staged load).
* The lane merger pushes a window's record a cycle after its header
  issues; the lane pool reader plans a beat ahead with a spare register,
  so its take no longer waits for stage B's arrival check.
* The slot walker's chain RAM read address comes from a register picked a
  cycle ahead, and the hand-over's enable is registered in the slot unit.
* SRAM B's controller takes its issue decision from registers computed a
  cycle ahead, and the link transmitter's word selection from registers
  (units alone: 230.10 and 221.58 MHz against 177.81 and 200).

Runs H and I
------------

Run H routed the RTL of commit 8989dbf, which holds the fixes above, on
seeds 1 to 5. The netlist check of the same day then found that synthesis
read the slot walker's lane pick differently from Verilator (run record
"Release verification checks: assertions, coverage, four-state run,
netlist", section Lane pick of the slot walker), so that RTL could grant
two lanes one chain RAM read. Seeds 3 to 5 of run H were stopped, seeds 1
and 2 were kept for their timing, and run I routed the fixed RTL of commit
acd0d29 on seeds 1 to 4. Run H's figures therefore describe timing only and
its images are not candidates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - H seed 1
     - H seed 2
     - I seed 1
     - I seed 3
     - I seed 4
   * - clk_core
     - 90
     - 88.91 (fail)
     - 95.16
     - 92.16
     - 95.95
     - 96.90
   * - clk_sram
     - 133.33
     - 167.62
     - 174.13
     - 189.04
     - 191.94
     - 173.31
   * - clk_rx
     - 125
     - 141.98
     - 133.21
     - 161.52
     - 130.23
     - 135.19
   * - clk_tx
     - 150
     - 169.55
     - 149.77 (fail)
     - 161.03
     - 172.92
     - 162.55
   * - clk_reg
     - 50
     - 82.37
     - 87.27
     - 83.20
     - 86.31
     - 84.38
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0
     - 0

Run I seeds 1, 3 and 4 meet every clock with no hold violation, so the
committed seed (1, the default of ``SEED``) and others meet, which is the
release criterion. Seeds 1 and 4 routed in 46 and 40 min (``Router1 time 2764.25s``
and ``2405.58s``), and ``ecppack --compress`` packed their text
configurations into bitstreams of 1,410,298 and 1,415,050 bytes (the
command of ``make bitstream``, run by hand; not committed). Seed 3 routed
in 1 h 25 min. Seed 2 still had about 65,000 overused wires after 1 h 20 min
of routing and was stopped to free its core for the next run.

Device utilisation of seed 1: 53,340
TRELLIS_COMB of 83,640 (63 %), 38,902 TRELLIS_FF, 1,612 TRELLIS_RAMW, 98
DP16KD, 175 I/O. The clk_core gain over run G (96.90 against 90.31 MHz) is
the registered lane-free flags, the merger's delayed push and the slot
walker's registered read address together.

Worst paths:

::

   I seed 1 clk_core (10.85 ns): lanes[0].merger.merge.beat -> issue
     -> buffer reserve (23,40) -> 1.46 ns -> (55,40) -> 1.99 ns -> (21,44)
     -> out_reserve 3.35 ns -> (83,56) -> lanes[0].merger.buffer.held
   I seed 1 clk_tx (6.21 ns): links[0].transmitter.wr_sync -> gray to binary
     -> links[0].transmitter.wr_tx
   I seed 4 clk_core (10.32 ns): links[1].transmitter.wr_ptr (107,55) -> 1.59 ns
     -> scheduler room adders (117,62) -> ... -> scheduler grant
   I seed 4 clk_tx (6.15 ns): links[1].transmitter.wr_sync -> gray to binary,
     9 LUT levels -> links[1].transmitter.wr_tx
   H seed 2 clk_tx (6.68 ns): the same path in link 0
   H seed 1 clk_core (11.25 ns): clocks.core_reset.rst -> rst_core_sync 1.86 ns
     -> rx_fifo_rst 1.71 ns -> registers.command_ack 1.26 ns -> ingress.unhand
     1.29 ns -> ingress.slots.shadow.count

The link transmitter's gray-to-binary conversion of the write pointer was
kept by synthesis as a ripple of nine LUTs, and it set clk_tx in both runs.
Written as one reduction per bit, it is two LUTs deep (``make units-ooc
UNITS=link_tx``: clk_tx 218.48 MHz, deepest register path of the unit 5
LUT levels). That change passed ``make egress-test`` and ``make
tb-short`` but is not in the RTL of runs G to I.

Run K
-----

Run K routes the RTL of run I with two changes: the link transmitter's
gray conversion as one reduction per bit, and the clock-crossing FIFOs'
pointers adding their strobe instead of loading under an enable, which the
four-state run needs (run record "Release verification checks:
assertions, coverage, four-state run, netlist", section Four-state run at
the routed RTL). Seeds 1 to 6 ran side by side.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - K seed 2
     - K seed 3
     - K seed 4
     - K seed 5
   * - clk_core
     - 90
     - 94.14
     - 91.27
     - 96.48
     - 87.17 (fail)
   * - clk_sram
     - 133.33
     - 170.18
     - 155.67
     - 183.32
     - 173.16
   * - clk_rx
     - 125
     - 123.47 (fail)
     - 126.25
     - 138.73
     - 160.21
   * - clk_tx
     - 150
     - 190.11
     - 199.60
     - 195.73
     - 174.40
   * - clk_reg
     - 50
     - 81.95
     - 84.93
     - 83.79
     - 83.24
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0

Seeds 3 and 4 meet every clock; seed 3 routed in 44 min and packs
(1,417,877 bytes). Seed 2 misses clk_rx and seed 5 misses clk_core. clk_tx rose to 174 to 200 MHz with the new gray
conversion. clk_rx kept only 1 % on seed 3, and its worst path is the one
that the add form lengthens: ``rst_rx`` (2.38 ns of routing) into the
descriptor FIFO's ``full`` and through the pointer's carry into its fill
flag ``low``. Seed 2's worst clk_rx path (8.10 ns) runs from the parser's
``frame_q`` into the reset of its statistics strobe. Seed 5's worst clk_core path starts at the clk_core reset
synchronizer and runs through ``rx_fifo_rst`` and the link-log
invalidation handshake into the scheduler's log count (9.46 ns of its
11.47 ns is routing), like run H seed 1's. The remaining seeds had not
finished when this record was written. Device utilisation of seed 3:
53,455 TRELLIS_COMB, 38,902 TRELLIS_FF.

Two of the four seeds that finished meet every clock, but not the
committed seed 1, which was still routing, and clk_rx ranges from 123.47
to 160.21 MHz against 130.23 to 161.52 MHz in run I. The release RTL
therefore stays that of run I, whose committed seed meets, and the
four-state miss stays listed.

Run L
-----

Run L routes the RTL of commit 9df117c, which is run I's RTL with two
changes. The link transmitter's gray conversion is one reduction per bit,
as in run K. The clock-crossing FIFOs keep their pointers loading under an
enable, and their reset handshake and synchronizers start at the values
that configuration gives them, which makes the four-state run pass (run
record "Release verification checks: assertions, coverage, four-state run,
netlist", section Four-state run: start values of the FIFO handshake).
Seeds 1 to 6 ran side by side from a clean worktree of that commit.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - L seed 1
     - L seed 2
     - L seed 3
     - L seed 4
     - L seed 5
     - L seed 6
   * - clk_core
     - 90
     - 94.10
     - 89.94 (fail)
     - 89.57 (fail)
     - 92.40
     - 90.04
     - 92.43
   * - clk_sram
     - 133.33
     - 178.38
     - 166.42
     - 169.38
     - 187.06
     - 173.22
     - 170.33
   * - clk_rx
     - 125
     - 148.48
     - 146.84
     - 156.10
     - 159.46
     - 144.82
     - 148.17
   * - clk_tx
     - 150
     - 191.17
     - 194.74
     - 166.42
     - 194.40
     - 174.73
     - 179.44
   * - clk_reg
     - 50
     - 85.76
     - 84.52
     - 86.66
     - 91.17
     - 84.66
     - 87.37
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Seeds 1 (the committed seed), 4, 5 and 6 meet every clock with no hold
violation, seed 5 with only 0.04 MHz to spare on clk_core. Seeds 2 and 3
miss clk_core by 0.01 and 0.05 ns. Seed 2's path runs from link 0's
``done_core`` pointer through the scheduler's unit compare into the reset
of its ``unit_add`` register, and seed 3's from ``engine.state_words``
through the tail-length compare's carry chain into ``engine.out_state``
(the engine's tail parity check). Seeds 1 and 4 routed in
39 and 32 min (``Router1 time 2322.31s`` and ``1923.65s``), seed 6 in 66
min, seed 3 in 75 min, seed 5 in 91 min and seed 2 in 108 min. ``ecppack --compress`` packed seeds 1 and 4 into
bitstreams of 1,412,051 and 1,414,277 bytes (not committed). clk_tx rose from 161 to
191 MHz on seed 1 with the gray conversion, and clk_rx stays at 148 to
159 MHz, against 123 to 160 MHz with the pointers in add form (run K).

Device utilisation of seed 1: 53,376 TRELLIS_COMB of 83,640 (63 %),
38,902 TRELLIS_FF, 1,612 TRELLIS_RAMW, 98 DP16KD of 208, 175 I/O. Worst
paths:

::

   L seed 1 clk_core (10.62 ns, 2.73 ns logic): ingress.slots.lane_jobs[3].jobs.count
     -> walking[3] -> walk_ok[3] -> walk_turn, six LUTs -> jobs memory
     -> chain RAM address
   L seed 4 clk_core (10.82 ns): lanes[2].merger.reader.a_word -> ...
   L seed 1 clk_rx (6.73 ns): receiver.align.slipped[0] -> ...
   L seed 1 clk_tx (5.23 ns): links[1].transmitter.done_ptr -> ...
   L seed 1 clk_sram (5.61 ns): clocks.rst_sram -> ...

Seed 5's worst clk_core path ends in the ingress core's list of recent
invalidations, and seed 6's starts at the clk_core reset and runs through
the descriptor FIFO's reset (``rx_fifo_rst``) and the scheduler's log
invalidation into the slot handler, a reset net used as logic that runs
H and K also showed. The slot walker's lane pick is now the longest
clk_core path on the committed seed, twelve LUT levels from the job counts through the turn to
the chain RAM address, most of it routing inside the ingress core. It is
the next path to register if clk_core margin is needed.

Run M
-----

Run M routes the RTL of commit fe7e0a5, run L's RTL with the lanes'
invalidation bits (two DP16KD per lane, run record "Pin-level loss,
recovery, register and reset cases", section Error storm over new flows).
The image grows to 106 DP16KD, 53,724 TRELLIS_COMB and 39,054 TRELLIS_FF
(seed 3). Seeds 1 to 6 ran side by side, and seed 6 was stopped after
68 min with 129,000 overused wires.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - M seed 1
     - M seed 2
     - M seed 3
     - M seed 4
     - M seed 5
   * - clk_core
     - 90
     - 74.10 (fail)
     - 80.23 (fail)
     - 92.93
     - 93.68
     - 77.04 (fail)
   * - clk_sram
     - 133.33
     - 176.99
     - 179.05
     - 165.92
     - 189.07
     - 204.79
   * - clk_rx
     - 125
     - 144.72
     - 139.33
     - 130.26
     - 119.01 (fail)
     - 126.71
   * - clk_tx
     - 150
     - 192.83
     - 202.39
     - 200.20
     - 183.42
     - 189.57
   * - clk_reg
     - 50
     - 83.60
     - 86.13
     - 81.20
     - 86.13
     - 83.48
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0
     - 0

Only seed 3 meets every clock. The misses have three causes, none of them
in the lanes' new logic:

* Seeds 1 and 2: the ingress core's list of recent invalidations. The
  placer put part of its 16 flow registers at the left edge (x 22 to 24)
  while the core sits at x 80 to 96, so the compare key took 3.30 ns to
  reach them and the hit 2.75 ns to come back (13.49 ns on seed 1).
* Seed 5: the lanes' clear flag, ANDed with SRAM T's and taken without a
  register across the die into the credit port's take logic (12.98 ns,
  5.12 ns of it one net).
* Seed 4, clk_rx: ``rst_rx`` from its synchronizer, which the placer put by
  the credit port at (98, 87), into the receiver's alignment logic at
  (7, 80), 4.14 ns of routing. The synchronizer fed both.

Commit 5256020 registers the clear flag and gives the credit port a clk_rx
reset synchronizer of its own, and run N routes it. The recent list was
left as it is. With the invalidation bits it no longer carries the error
storms (a repeated invalidation now costs its lane two cycles), but the
ingress core's unit testbench requires it, so removing it is a change of
the specification and its test that was not made here.

Run N
-----

Run N routes the RTL of commit 5256020: run M's RTL with the lanes' clear
flag registered and a clk_rx reset synchronizer of the credit port's own.
Seeds 1 to 6 ran side by side from a clean worktree of that commit.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - N seed 1
     - N seed 2
     - N seed 4
     - N seed 5
     - N seed 6
   * - clk_core
     - 90
     - 84.33 (fail)
     - 80.95 (fail)
     - 91.21
     - 91.33
     - 92.89
   * - clk_sram
     - 133.33
     - 196.54
     - 195.43
     - 190.55
     - 187.41
     - 185.63
   * - clk_rx
     - 125
     - 153.44
     - 132.47
     - 127.13
     - 136.05
     - 150.08
   * - clk_tx
     - 150
     - 138.91 (fail)
     - 173.55
     - 177.97
     - 184.91
     - 185.08
   * - clk_reg
     - 50
     - 80.35
     - 84.52
     - 80.70
     - 82.05
     - 78.73
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0
     - 0

Seeds 4 and 5 meet every clock with no hold violation. They routed in 45
and 53 min (``Router1 time 2680.22s`` and ``3183.41s``) and pack into
bitstreams of 1,441,529 and 1,444,593 bytes (``ecppack --compress``, not
committed). Seed 6 also meets every clock (clk_core 92.89 MHz) after
87 min of routing (``Router1 time 5221.76s``); it was not packed. Seed 3
had not finished when this record was written. Device
utilisation of seed 4: 53,717 TRELLIS_COMB of 83,640 (64 %), 39,058
TRELLIS_FF, 106 DP16KD of 208, 175 I/O.

Seed 1, until now the committed seed, misses two clocks:

* clk_core 84.33 MHz: a lane's ``entry_valid`` from the ingress core at
  (42, 74) to lane 1's entry FIFO at (117, 33), 3.36 and 2.47 ns on two
  nets, into the FIFO's fill compare.
* clk_tx 138.91 MHz: ``rst_tx`` from its synchronizer at (51, 87) to link
  0's transmitter at (122, 42), 5.21 ns of routing into a clock enable.

Seed 2 misses clk_core on the ingress core's list of recent invalidations,
placed at the left edge as in run M. The worst clk_core path of seed 4
starts in lane 1's pool reader, and of seed 5 at the clk_core reset, and
clk_rx on both is now ``rst_rx`` into the receiver (6.73 ns with 1.40 ns of
logic on seed 4), which meets.

The misses of runs M and N are placement spread on nets that a placer can
pull across the die: a shared reset synchronizer (``rst_tx`` here,
``rst_rx`` in run M), the ingress core's recent list, and the lane entry
hand-over. Run L's RTL met on four seeds of six, the invalidation bits'
RTL on two of five in run N. We make seed 4 the committed seed from this
run on (``SEED`` in ``mk/flow.mk``), because it meets every clock, and we
report seed 1 with it. The next changes are a reset synchronizer for each
link transmitter, as SRAM B has, and registers on both sides of the lane
entry hand-over.

Crossings
---------

``scripts/flow/crossings.py`` on run N seeds 4 and 5 and on run L seeds 1
and 4: every bounded crossing passes. The largest bounded delay of run N is
7.79 ns of ``FLOW_CMD`` into clk_core (bound 22.22 ns), and of run L seed 1
6.42 ns of the same crossing. On run I seeds 1 and 4 every bounded
crossing passes as well. The largest bounded delays of seed 1 are 6.69 ns of
``FLOW_CMD`` into clk_core (bound 22.22 ns) and 4.09 ns of events and
latency samples into clk_reg (bound 20 ns). On run G seeds 2 and 3 every
bounded crossing passes as well, the largest being 5.95 ns of
``FLOW_CMD`` (seed 2).

Placement
---------

``pnr-core-stages-seed2.png`` is the placement of run G seed 2,
``pnr-core-stages-run-i-seed4.png`` that of run I seed 4,
``pnr-core-stages-run-l-seed1.png`` that of run L seed 1 and
``pnr-core-stages-run-n-seed4.png`` that of run N seed 4, one colour per
unit.

Not run or not checked
----------------------

* Seeds 1 and 4 did not finish routing, so the release criterion of two
  seeds meeting every clock is not shown by this run.
* The RTL of run G lacks the fixes listed above and the functional
  changes that landed with them (the error-storm fix, the register reset
  and the lane-pick fix), so its seed 2 bitstream is not the release image.
* Run H seeds 3 to 5 were stopped at the start of routing, because their
  RTL had the lane-pick fault.

Run O
-----

Run O routes the RTL of commit 596be8e, which answers run N's misses: one
clk_tx reset synchronizer per link, a skid buffer at each end of every lane
entry hand-over, a two-entry output register on each job queue of the slot
walker, no list of recent invalidations, and the link FIFOs in DP16KD with
18-bit ports. It also carries the latency register's arrival stamp and the
new link enable. Seeds 1 to 6 ran side by side from a clean clone under
``make release``. The image grows to 54,779 TRELLIS_COMB, 41,152 TRELLIS_FF
and 114 DP16KD.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - O seed 1
     - O seed 2
     - O seed 3
     - O seed 5
     - O seed 6
   * - clk_core
     - 90
     - 93.50
     - 91.47
     - 85.06 (fail)
     - 89.25 (fail)
     - 90.98
   * - clk_sram
     - 133.33
     - 177.62
     - 174.19
     - 181.85
     - 164.02
     - 179.40
   * - clk_rx
     - 125
     - 132.33
     - 139.47
     - 127.52
     - 151.68
     - 145.94
   * - clk_tx
     - 150
     - 186.53
     - 178.83
     - 178.67
     - 179.31
     - 175.84
   * - clk_reg
     - 50
     - 79.87
     - 82.80
     - 80.82
     - 79.28
     - 84.49
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0
     - 0

Seeds 1 and 2, which missed in run N, now meet every clock, and so does
seed 6. Seed 4, the committed seed, still had 133,882 overused wires after
45 min of routing when the run was stopped for run P, so it is unfinished,
not met. Every bounded crossing passes on the five seeds that finished
(``scripts/flow/crossings.py``, 50 lines).

Seeds 3 and 5 miss clk_core on one loop inside the lanes, and it is also
the worst clk_core path of seed 6::

  lanes[2].merger.entry_ready -> entry_push (85,60) -> (110,13) 3.78 ns
    -> fifo_in_next carry -> fill compare -> (109,12) -> (85,60) 3.49 ns
    -> entry_ready                      11.76 ns, 2.45 ns logic (seed 3)

The lane's ready was computed from the FIFO count including the push of the
same cycle, and the push comes from the far skid buffer, so the route ran
from the lane's input to the FIFO counters and back again in one cycle. Run
N's seed 1 had missed on the same compare. Commit e7c875e computes ready
from the registered counts alone, one entry short of full. The worst
clk_core paths of seeds 1 and 2 are the clk_core reset into the slot
handler's ``handed`` register and a link's done pointer into the
scheduler's unit return, both meeting.

The checks stream of this run was also stopped. Before it was, 13 of the 17
parts of ``make tb-long-all`` (2,016-byte, aligned, bimodal, mixed,
round-robin and 44-byte parts, one 512-byte part) had passed on commit
596be8e.

Run P
-----

Run P routes commit 2c47002, run O's RTL with the lane's ready taken from
its registered counts (commit e7c875e), under ``make release`` from a clean
clone, seeds 1 to 6 side by side beside the full-length kinds and the other
release checks. The image has 54,826 TRELLIS_COMB, 41,152 TRELLIS_FF, 1,692
TRELLIS_RAMW and 114 DP16KD (seed 4).

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - P seed 1
     - P seed 4
     - P seed 5
     - P seed 6
   * - clk_core
     - 90
     - 90.51
     - 89.48 (fail)
     - 94.95
     - 97.10
   * - clk_sram
     - 133.33
     - 182.25
     - 191.79
     - 174.28
     - 160.28
   * - clk_rx
     - 125
     - 130.29
     - 145.41
     - 155.18
     - 170.82
   * - clk_tx
     - 150
     - 194.29
     - 183.89
     - 176.68
     - 163.21
   * - clk_reg
     - 50
     - 85.92
     - 84.41
     - 83.78
     - 87.31
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0

Seeds 1 and 5 meet every clock, routed in 46 and 39 min. Seed 4 misses
clk_core by 0.06 ns. Seeds 2 and 3 were stopped after 62 min of routing
with 111,255 and 136,930 overused wires, to free cores for run Q, so they
are unfinished. Seed 6 meets every clock after 80 min of routing
(clk_core 97.10, clk_sram 160.28, clk_rx 170.82, clk_tx 163.21, clk_reg
87.31 MHz, no hold violation). Three seeds of six meet, and the committed
seed does not, so run P does not meet the release bar. Every bounded
crossing passes on the four seeds that finished (40 lines), and the link
FIFO read check passes on each of them: on seed 4, 532 cells behind the 16
FIFO RAMs are reached from clk_tx alone, and none of the four clk_tx
crossing reports starts at a FIFO RAM output.

The lane's entry loop is gone from the worst paths. The worst clk_core
path of seeds 4 and 1 now starts at link 0's write pointer in the
transmitter and ends in the scheduler's unit return::

  links[0].transmitter.wr_ptr (117,36) -> fifo_wr_ptr[10] (121,64) 2.53 ns
    -> written = wr_ptr - head_start, progress compare, twelve LUT levels
    -> pop -> unit_add[0]              11.18 ns, 3.02 ns logic (seed 4)

and of seed 5 at the ingress core's statistics pulses into the event log's
backlog enable. The scheduler's compares need the write pointer only to
know that the done pointer has not passed it, and the done pointer trails
every write by the two crossings of the link FIFO, so commit 48e4634
registers the pointer in the scheduler first.

Seed 4 of run P was also built from a second clean clone of commit 2c47002
(synthesis, place and route of seed 4, ``ecppack --compress``). The
synthesized netlist, the routed configuration and the bitstream are
identical in both (SHA-256 ``b805af30...`` of the netlist, ``b896d1c8...``
of the routed configuration, ``10d6442a...`` of the 1,475,928-byte
bitstream), so the flow reproduces an image from committed files.

Run Q
-----

Run Q routes the release RTL of commit 48e4634, run P's RTL with the
scheduler's register on the link's write pointer, with ``make pnr-seeds``
from a clean clone, seeds 1 to 6 side by side. Seed 4 is the committed
seed. The image has 54,842 TRELLIS_COMB, 41,172 TRELLIS_FF, 1,692
TRELLIS_RAMW and 114 DP16KD (seed 4).

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Q seed 2
     - Q seed 3
     - Q seed 4 (committed)
     - Q seed 6
   * - clk_core
     - 90
     - 92.03
     - 93.56
     - 98.10
     - 98.06
   * - clk_sram
     - 133.33
     - 178.95
     - 191.94
     - 191.86
     - 188.82
   * - clk_rx
     - 125
     - 144.51
     - 144.49
     - 147.67
     - 153.02
   * - clk_tx
     - 150
     - 178.79
     - 187.51
     - 171.94
     - 171.85
   * - clk_reg
     - 50
     - 82.75
     - 81.45
     - 84.27
     - 84.43
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0
   * - Router1
     -
     - 51 min
     - 36 min
     - 78 min
     - 36 min

The committed seed and seeds 2, 3 and 6 meet every clock with no hold
violation, so the release bar (the committed seed and at least four of six)
is met. Seeds 1 and 5 were still routing after 87 min (95,825 and 91,203 overused
wires) when this record was written; they are unfinished, not met. Every bounded crossing passes on the four finished seeds (40
lines), and the link FIFO read check passes on each: on seed 4, 532 cells
behind the 16 FIFO RAMs are reached from clk_tx alone.

The worst clk_core paths are now, on seed 4, lane 0's queue read pointer
into the match bits of an item entering R (10.20 ns with 8.36 ns of
routing), and on seeds 2 and 3 link 0's done pointer into the scheduler's
unit return (10.87 and 10.69 ns). Both meet. The done pointer is the next
one to register if clk_core margin is needed.

The worst path of each clock on the committed seed 4:

.. list-table::
   :header-rows: 1

   * - Clock
     - From
     - To
     - Delay
   * - clk_core
     - lane 0's queue read pointer
     - lane 0's match bits
     - 10.20 ns (1.84 logic, 8.36 routing)
   * - clk_sram
     - SRAM T command FIFO read pointer
     - its ``filled`` flag
     - 5.21 ns (1.64, 3.57)
   * - clk_rx
     - the parser's frame register
     - its statistics pulse reset
     - 6.77 ns (1.40, 5.37)
   * - clk_tx
     - link 0's write pointer seen in clk_tx
     - its ``serving`` flag
     - 5.81 ns (1.65, 4.16)
   * - clk_reg
     - the statistics reader's select
     - its collision value
     - 11.87 ns (5.10, 6.77)

Seed 4 packs into a bitstream of 1,486,824 bytes (``ecppack --compress``,
SHA-256 ``194c99241724237a5e0861df606315e48230a6c325ad37652588317427775974``,
not committed). ``make io-budget`` on seed 4 finds every margin positive,
and ``make unit-utilization`` gives the per-unit baseline of the run record
"Release 1.0". The placement of seed 4, with a legend of the units:

.. image:: pnr-core-stages-run-q-seed4.png

Run R
-----

Run R routes the RTL of commit d88d310, run Q's RTL with cell credits as
handed slots (32 slots handed to the receiver, a 64-entry descriptor FIFO
and a 32-entry free-slot FIFO), with ``make release-pnr`` from a clean
clone, seeds 4, 1, 2, 3, 5 and 6 side by side with a limit of 150 min each.
The descriptor FIFO takes one more DP16KD. The image has 55,129
TRELLIS_COMB, 41,193 TRELLIS_FF, 1,718 TRELLIS_RAMW and 115 DP16KD
(seed 5). Yosys wrote the same netlist at commit a7ff4ba (same SHA-256),
whose RTL differs only in a simulation assertion, so these figures hold
for the release RTL.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - R seed 1
     - R seed 2
     - R seed 5
     - R seed 6
   * - clk_core
     - 90
     - 87.15
     - 93.70
     - 99.10
     - 95.83
   * - clk_sram
     - 133.33
     - 170.56
     - 192.49
     - 198.10
     - 185.94
   * - clk_rx
     - 125
     - 169.52
     - 136.43
     - 141.86
     - 142.29
   * - clk_tx
     - 150
     - 137.38
     - 174.67
     - 180.18
     - 167.64
   * - clk_reg
     - 50
     - 84.75
     - 83.98
     - 82.82
     - 84.33
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0
   * - Router1
     -
     - 27 min
     - 16 min
     - 43 min
     - 31 min

Seeds 2, 5 and 6 meet every clock with no hold violation. Seed 1 misses
clk_core and clk_tx, both on reset nets: the core reset into the enable of
the scheduler's event count (11.48 ns, 9.46 ns of it routing) and link 0's
clk_tx reset into a transmitter register's set/reset input (7.28 ns, 6.24
ns routing). Seeds 3 and 4 were stopped at the 150 min limit, still
congested (18,317 and 105,306 overused wires after about 143 min of
routing), so they are reported unfinished. Seed 4, the committed seed since
run N, is replaced by seed 5 (``SEED`` in ``mk/flow.mk``), which has the
most clk_core margin of the finished seeds.

Every bounded crossing passes on the four finished seeds (40 lines), and
the link FIFO read check passes on each: on seed 5, 532 cells behind the 16
FIFO RAMs are reached from clk_tx alone.

The worst path of each clock on seed 5:

.. list-table::
   :header-rows: 1

   * - Clock
     - From
     - To
     - Delay
   * - clk_core
     - the core reset
     - the count of slots handed to the receiver
     - 10.10 ns (2.60 logic, 7.50 routing)
   * - clk_sram
     - SRAM B command FIFO read pointer
     - its ``filled`` flag
     - 5.04 ns (1.58, 3.46)
   * - clk_rx
     - the receiver reset
     - the descriptor FIFO's ``low`` flag
     - 7.05 ns (2.36, 4.69)
   * - clk_tx
     - link 0's sequence change flag
     - its start register
     - 5.55 ns (1.48, 4.07)
   * - clk_reg
     - the statistics reader's select
     - its collision value
     - 12.08 ns (5.10, 6.98)

Reset nets now lead on clk_core in seeds 1 and 5. A registered copy of the
core reset per unit is the next step if clk_core margin is needed; it was
not tried. The placement of seed 5:

.. image:: pnr-core-stages-run-r-seed5.png
