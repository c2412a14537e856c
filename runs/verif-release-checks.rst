Release verification checks: assertions, coverage, four-state run, netlist
==========================================================================

Release checks at commit 5256020
--------------------------------

The RTL of commit 5256020 is that of run N (run record "Full-size routing
with the registered core stages"): run L's RTL with the lanes'
invalidation bits, the registered clear flag and the credit port's own
clk_rx reset synchronizer. The checks ran in a checkout of commit 4419b59,
whose RTL is the same.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make verif-xstate``
     - passes, 48,676 samples of 22 output groups from 6.0 to 62.6 us, each
       known in every sample; SRAM control and address known from 2.62 us
   * - ``make verif-xstate-check-fails``
     - ``irq_n`` forced unknown is caught
   * - ``make verif-coverage``
     - 96.5 % of the RTL's lines (3,347 of 3,468)
   * - ``make verif-coverage-toggle``
     - 83.0 % of the RTL's toggle points (90,780 of 109,400)
   * - ``make verif-netlist``
     - ``smoke`` (85 s, at most 4,564 ns) and ``interleave`` (269 s, at
       most 6,243 ns) pass on the synthesized netlist, every window
       byte-exact
   * - ``make tb-short TB_JOBS=3``
     - 50 of 50 cases pass, among them ``err_sop_open_new_flows``

The 121 lines not reached are the same as at 9df117c below. The lane's
four lines are its mode-change lines, now 573 to 576. The new bit logic is
covered in full.

The netlist run first stopped in the DP16KD model, which knew only ports
of one width, on the bit RAMs, whose port A is 1 bit wide and port B 18.
The model now keeps the block's 16,384 data bits and 2,048 ninth bits and
maps each port onto them. The synthesized netlist ties DIB8 and DIB17
(the ninth bits) to no value and drives DIB7 to DIB0 and DIB16 to DIB9
with the clear's zeros, so the model places the data bits of an 18-bit
word beside those ninth bits. That is how synthesis reads the block; it
was not checked against the device.

Release checks at commit 9df117c
--------------------------------

The RTL of commit 9df117c is that of run L (run record "Full-size routing
with the registered core stages"). Every check below ran on that RTL, in
checkouts of commits 9df117c to 1cd0477, which change only documents and
the cast check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make verif-xstate``
     - passes, 48,676 samples of 22 output groups from 6.0 to 62.6 us, each
       known in every sample; SRAM control and address known from 2.62 us
   * - ``make verif-xstate-check-fails``
     - ``irq_n`` forced unknown is caught
   * - ``make verif-coverage``
     - 96.4 % of the RTL's lines (3,271 of 3,392) from the CI cases meant
       to pass, at least 90 % required
   * - ``make verif-coverage-toggle``
     - 83.7 % of the RTL's toggle points (89,312 of 106,642)
   * - ``make verif-netlist``
     - ``smoke`` (114 s, 19 windows, at most 4,564 ns) and ``interleave``
       (327 s, 175 windows, at most 6,243 ns) pass on the synthesized
       netlist, every window byte-exact
   * - ``make tb-short``
     - 49 of 49 cases pass
   * - ``make units-ooc``
     - every unit meets its clocks a third above target (run record "Units
       alone, the clk_core grant path and the hold check")

The 121 lines not reached, from the merged counts
(``build/verif/coverage/merged.info``), are the same as at commit 1006a38
below, with ``ingress_slots`` and ``ingress_core`` lines renumbered:

- ``lane_crc`` 19 to 50 and 112 to 139 (46 lines), ``link_tx`` 48 to 80
  (24 lines): constant functions of the CRC tables.
- ``ingress_align`` 14 lines: 70 to 74, 195, 287, 324, 325, 327, 339,
  341, 343, 353.
- ``ingress_parser`` 9 lines: 113, 130, 131, 138, 140 to 143, 147.
- ``ingress_slots`` 8 lines: 222, 228 to 230, 254 to 256, 258.
- ``event_log`` 6 lines: 74, 75, 92, 93, 98, 99.
- ``lane`` 4 lines: 410 to 413.
- ``ingress_core`` 262, 608, 933; ``ingress_monitor`` 74, 75, 80.
- ``flow_state_engine`` 649, 664; ``egress_sched`` 392; ``qspi_slave``
  84.

Four-state run: start values of the FIFO handshake
--------------------------------------------------

``make verif-xstate`` passes on commit 9df117c: every output group is known
in every sample from 5 us after ``reset_n`` rises to the end of the run
(60 us). It failed on commit acd0d29, the RTL of run I, with SRAM B's
``ce_n``, ``we_n`` and ``addr`` unknown in all 48,676 samples from 6.0 us on
and SRAM T's from 33.35 us on (221,487 unknown values in all).

Cause
~~~~~

We dumped SRAM B's controller in the four-state run of acd0d29 and followed
its command FIFO. Every register starts unknown in Icarus. The reset is
asserted from time zero, but as a level that never rises, so the request
flags, which the reset sets asynchronously, stay unknown until the first
clock edge. On that edge the other side's synchronizer takes the unknown
request. The request flag is cleared through a multiplexer on the
acknowledge, and the written RTL models that multiplexer with AND and OR
gates, so an unknown acknowledge turns the held request unknown again. The
unknown then circulates through requests, acknowledges and synchronizers
for about 70 ns after the resets end. Both closed flags pass through it,
and a pointer whose increment is selected by an unknown closed flag keeps
the unknown after the flag settles at 0, because nothing clears a pointer
but the closed flag. From there the FIFO's valid, the controller's command
and the SRAM pins stay unknown.

::

   2595000 ps  rst_sram falls
   2602222 ps  rst_core falls
   2613333 ps  cmd_fifo.wr_request x   (rd_ack_seen still unknown)
   2655000 ps  cmd_fifo.rd_closed  x
   2662500 ps  cmd_fifo.rd_binary  x
   2677500 ps  cmd_fifo.rd_closed  0   (rd_binary stays x)

In the device every flip-flop leaves configuration at its initial value, a
flip-flop with an asynchronous set at 1 and every other at 0, so none of
this happens there.

Fix
~~~

The handshake registers of ``cdc_fifo`` are declared with the values that
configuration gives them (requests 1, acknowledges 0), and every
``cdc_sync`` chain starts at 0. Synthesis takes these as the flip-flops'
initial values, which are the device's own, and no logic is added. The
pointers keep loading under an enable, so the receiver keeps its margin
alone.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``make verif-xstate``
   * - acd0d29 as it is
     - fails, 221,487 unknown values
   * - ``cdc_sync`` chains starting at 0, the rest as acd0d29
     - fails, 221,487 unknown values (the unknown request flags of the
       first edge still enter the chains)
   * - chains at 0 and handshake registers at their configuration values
       (commit 9df117c)
     - passes
   * - FIFO pointers adding their strobe instead of loading under an enable
       (run K's RTL)
     - passes, but the receiver alone misses its unit target (clk_rx
       157.90 MHz against 166.72)

An earlier attempt that declared the synchronizer chains with an initial
value of zero was recorded as failing unchanged. Its chain was an
unpacked array, and we did not check that the written RTL kept the value.
The chain is now a packed array, and the written RTL shows
``reg [1:0] ...chain = 2'h0``.

``make verif-xstate-check-fails`` still fails the run when ``irq_n`` is
forced unknown.

Lane pick of the slot walker
----------------------------

The netlist failures of the section below were traced to one line of
``rtl/ingress_slots.sv``. Commit 8393cac fixes it, and every case that
failed on the netlist now passes there with the same figures as on the RTL.

Cause
~~~~~

We ran ``interleave`` on the RTL and on the netlist of the same RTL, each
with a monitor that writes the slot manager's ports, walk state, chain RAM
addresses and channel table ports on every falling edge of clk_core, and
compared the two traces. They agree up to 63.34 us. In that cycle lanes 2
and 3 are both ready to walk. The RTL reads the chain RAM at lane 3's slot
(0x0c2), but the netlist reads it at 0x0d2, which is 0x0c2 OR 0x052 (lane
2's slot). The synthesized lane pick granted both lanes, so the walk
address was the OR of two slots, and both lanes took the successor of a
third slot as their next one. From there both chains run through slots of
other cells, which gives the wrong windows and the cells seen twice.

A lane yields to the ready lanes ahead of it after the turn, and it found
them with ``walk_ready[2'(l - j)]``. A size cast keeps the signedness of
its operand (IEEE 1800, section 6.24.1 "Size casting"). ``l`` and ``j``
are ``int``, so ``2'(l - j)`` is signed, and its values 2 and 3 are -2 and
-1. slang reads those indices as out of range, so a lane never yielded to
lane 2 or lane 3. Verilator uses the two bits as they stand and gives the
intended pick. The logic was cut out into a small module and checked over
all 64 values of the turn and the ready lanes:

.. list-table::
   :header-rows: 1

   * - Reading
     - Patterns that grant more than one lane or the wrong lane
   * - Verilator on the RTL
     - 0 of 64
   * - Icarus 13 on the RTL
     - 22 of 64, the same as Yosys
   * - Yosys (``read_slang``, ``proc``, ``opt``) written back and run in
       Verilator
     - 22 of 64, for example turn 0 with lanes 2 and 3 ready grants both

The synthesized image is therefore the faulty one, and silicon would fail
the same way. Two walks must be under way at once in the right lanes for
the fault to show, which is why the cases on 8 to 12 channels mostly
passed. We found no fault in the memories (the chain RAM and channel table
emulate read-first with a delayed write and a bypass, as the RTL needs),
and no fault in the RAM models. The other size casts used as an index
(``slot_free_valid[2'(lane_turn + 2'(i))]`` and
``rd_addr[2'(G) - pair_phase]``) have an unsigned operand, so they are
unsigned and read the same in both tools.

Fix
~~~

The index is now ``(l + LANES - j) % LANES``, which is never negative. The
lane pick gives the intended grant in all 64 patterns in Verilator, Icarus
and the Yosys output. Synthesis grew by 4 LUT4 (37,704 against 37,700);
the other cell counts did not change.

Results
~~~~~~~

``make verif-netlist`` at 8393cac (``smoke``) and the nine other cases run
with ``tb/top/run_cases.py --set short --jobs 3`` on the same netlist
testbench:

.. list-table::
   :header-rows: 1

   * - Case
     - On the netlist at b3f06ba
     - On the netlist at 8393cac
   * - ``smoke``
     - pass, 19 windows
     - pass, 19 of 19 windows byte-exact
   * - ``interleave``
     - fail, mismatches in 61 of 128 flows
     - pass, 175 of 175 windows, 0 mismatches
   * - ``reset_rx``, ``reset_core``, ``reset_sram``, ``reset_tx``,
       ``reset_all``, ``reset_reg``, ``rx_loss``, ``link_loss``
     - fail, whole cells wrong in 3 to 11 flows each
     - pass, 56 or 57 windows each, 0 mismatches

::

   PASS interleave: sim exit 0, compare exit 0, 296 s
         tb: SRAM driver hand-overs 636 (T) and 600 (B), ...
         tb: latency closing cell to first header bit: max 6247 ns, mean 1833 ns over 175 windows, 0 exempt, 0 unmatched
   windows: 128 flows, 175 expected, 175 observed, mismatches in 0 flows
   9 passed, 0 failed

Hand-overs and latencies of ``interleave`` on the netlist are now those of
the RTL (600 SRAM B hand-overs and a mean of 1833 ns, against 598 and
1840 ns on the old netlist). ``make tb-short TB_JOBS=3`` on the RTL at
8393cac gives 47 passed, 0 failed. Its case runner does not take
``TB_JOBS`` and ran up to 14 cases at once.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The other short cases (``rx_loss_cell``, ``link_recovery``,
  ``double_loss``, ``reg_traffic``, ``reg_overflow``, ``flow_cmd``,
  ``random``, ``stall``, the ``err_*`` cases) were still not run on the
  netlist. The ``plant_*`` cases were not run again.
- Coverage and the four-state run were not repeated at 8393cac. The
  change leaves the RTL's behaviour in Verilator the same.
- No check stops a signed size cast from being used as an index again.
  The RTL testbench cannot see this fault, because Verilator reads the
  construct the other way. Only a netlist run with two lanes walking at
  once can see it.

RTL with registered core stages
-------------------------------

The coverage and netlist targets were fixed and run again on commit
8b8f851, whose ``rtl/`` is the same as that of commit 1006a38 (register
stages on four clk_core paths). Since the run at 4d5007f the RTL has 30
more counted lines (3,251 against 3,221), all in units that the cases
reach in full. The section Release RTL below is the run at 4d5007f. The
machine was shared with other runs, and at most four jobs were used. Each
result was read from its own log under ``build/``.

.. list-table::
   :header-rows: 1

   * - Check
     - At 4d5007f
     - At 1006a38, harness of this section
   * - ``make verif-coverage``
     - fail in the harness, 27 counts for 39 cases
     - pass: 39 of 39 cases as expected, counts from 27 of 27 cases meant
       to pass, 96.3 % of the RTL's lines (3,130 of 3,251)
   * - ``make verif-coverage-check-fails``
     - pass (low coverage only)
     - pass: low coverage rejected, missing and empty count files rejected
   * - ``make verif-coverage-toggle``
     - not run
     - pass: 39 of 39 cases, 83.4 % of the RTL's toggle points (87,707 of
       105,124), line figure of the same build 96.3 %
   * - ``make verif-netlist``
     - fail, the testbench did not build
     - pass: ``smoke`` 19 of 19 windows byte-exact

Coverage counts
~~~~~~~~~~~~~~~

The old check asked for one count file per case run. A case writes its
counts only when the simulation ends normally, and the 12 cases that must
fail (``rx_loss_cell_limit`` and the eleven ``plant_*`` cases) end on
their expected error, so the check could never pass. Commit 877e631 adds
``scripts/verif/coverage_counts.py``. It takes the cases meant to pass from
the case list of ``tb/top/run_cases.py`` (those with no expected failure),
fails naming each of them that has no count file or an empty one, and
writes the list of files that ``verilator_coverage`` merges, so a missing
file is never merged as nothing. A case that must fail but writes counts
is named and left out. Both coverage targets use it.

The check was seen to fail twice. ``make verif-coverage-check-fails`` (in
CI) builds case folders with ``smoke``'s count file removed and
``reset_reg``'s emptied. A copy of the real run's folders with
``reg_traffic``'s count file removed was checked by hand:

::

   coverage counts: FAIL no counts from smoke
   coverage counts: FAIL no counts from reset_reg
   coverage counts: 25 of 27 cases meant to pass, 12 cases that must fail not counted
   verif-coverage-check-fails: missing counts rejected

   coverage counts: FAIL no counts from reg_traffic
   coverage counts: 26 of 27 cases meant to pass, 12 cases that must fail not counted

``make verif-coverage VERIF_JOBS=2 TB_JOBS=2`` took 1.5 min to build and
7 min to run the cases:

::

   39 passed, 0 failed
   coverage counts: 27 of 27 cases meant to pass, 12 cases that must fail not counted
   coverage: RTL line coverage 96.3% (3130 of 3251 lines), at least 90% required: pass

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines
     - Reached at 4d5007f
     - Reached at 1006a38
   * - ``egress_sched``
     - 246
     - 245
     - 245 (99.6 %)
   * - ``event_log``
     - 74
     - 68
     - 68 (91.9 %)
   * - ``flow_state_engine``
     - 309
     - 307
     - 307 (99.4 %)
   * - ``ingress_align``
     - 180
     - 166
     - 166 (92.2 %)
   * - ``ingress_core``
     - 400
     - 397
     - 397 (99.2 %)
   * - ``ingress_monitor``
     - 31
     - 28
     - 28 (90.3 %)
   * - ``ingress_parser``
     - 75
     - 66
     - 66 (88.0 %)
   * - ``ingress_slots``
     - 195
     - 187
     - 187 (95.9 %)
   * - ``lane``
     - 275
     - 271
     - 271 (98.5 %)
   * - ``lane_crc``
     - 65
     - 19
     - 19 (29.2 %)
   * - ``link_tx``
     - 242
     - 218
     - 218 (90.1 %)
   * - ``qspi_slave``
     - 44
     - 43
     - 43 (97.7 %)
   * - every other unit
     - 1,115
     - all of 1,085
     - all
   * - RTL total
     - 3,251
     - 3,100 of 3,221 (96.2 %)
     - 3,130 (96.3 %)

The 121 lines not reached are those listed at 4d5007f below, with the
same reasons. Only the mode-change lines of ``lane`` have moved, to 410
to 413. By unit:

- ``lane_crc`` 19 to 50 and 112 to 139 (46 lines), ``link_tx`` 47 to 79
  (24 lines): constant functions of the CRC tables.
- ``ingress_align`` 14 lines: 70 to 74, 195, 287, 324, 325, 327, 339,
  341, 343, 353.
- ``ingress_parser`` 9 lines: 113, 130, 131, 138, 140 to 143, 147.
- ``ingress_slots`` 8 lines: 209, 215 to 217, 241 to 243, 245.
- ``event_log`` 6 lines: 74, 75, 92, 93, 98, 99.
- ``lane`` 4 lines: 410 to 413.
- ``ingress_core`` 262, 521, 831; ``ingress_monitor`` 74, 75, 80.
- ``flow_state_engine`` 649, 664; ``egress_sched`` 392; ``qspi_slave``
  84.

The simulation models reach 163 of 228 lines (71.5 %).

``make verif-coverage-toggle VERIF_JOBS=3 TB_JOBS=3`` ran the same 39
cases in about 7.5 min. Against the run at 60e1209 (21 cases, 81.6 %,
81,763 of 100,158) the RTL's toggle figure rose to 83.4 % (87,707 of
105,124). The lowest units are ``stat_counters`` 26.5 %, ``fse_bank``
35.9 %, ``event_log`` 62.0 %, ``reg_block`` 65.1 %, ``credit_port``
71.7 %, ``lane`` 73.0 % and ``flow_state_engine`` 73.5 %, the same units
as before.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

The design taps of the RTL build reach into the RTL hierarchy. The netlist
build now takes ``tb/verif/netlist_taps.sv`` in their place (commits
2803e26 and b3f06ba). It reads ``rst_reg``, ``rst_sram``, ``rst_tx``,
``rst_core`` and ``rst_sram_b`` from the netlist's top level, where
synthesis keeps those names, and keeps the port checks in reset made at
the pins, with their planted transfers. The first version forced the
clk_reg reset request on its flat net. In the netlist that net is the
shared term of every domain's request (``!reset_n`` and the PLL locks), so
``reset_reg`` on the netlist saw ``rx_ready`` fall and both links leave
service (``STATUS`` 0x700). The taps now force the set inputs of the three
synchronizer flip-flops, and every testbench check of ``reset_reg`` then
passes on the netlist.

Synthesis (``synth_ecp5 -nowidelut``, shortened SRAM T clear) gave 80,063
cells: 37,700 LUT4, 38,572 TRELLIS_FF, 1,864 CCU2C, 1,612
TRELLIS_DPR16X4, 90 DP16KD and 8 PDPW16KD. It took about 5 min, the
Verilator build of the testbench 5.8 min on two threads (3.5 GB), and the
smoke case under 2 min. ``make verif-netlist`` at b3f06ba:

::

   PASS smoke: sim exit 0, compare exit 0, 108 s
         tb: 238 cells sent, 19 windows received (11 on link 0, 8 on link 1)
         tb: payload rate 5.064 Gb/s over 20.4 us, ingress busy 97.6 % while sending
         tb: latency closing cell to first header bit: max 4566 ns, mean 1993 ns over 19 windows, 0 exempt, 0 unmatched
         tb: all testbench checks passed
   windows: 16 flows, 19 expected, 19 observed, mismatches in 0 flows

Rate and latencies are those of the RTL's ``smoke`` in the coverage run.
The link FIFOs' PDPW16KD, like DP16KD, is simulated with the project's own
behavioural model, so the pass checks the synthesized logic around the
RAMs, not the RAM primitives, and the question of which half of the
PDPW16KD word comes out on DOA or DOB is not touched by it.

More cases were run on the netlist by hand, with ``tb/top/run_cases.py``
and the netlist testbench:

.. list-table::
   :header-rows: 1

   * - Cases
     - Result on the netlist
   * - ``plant_credit``, ``plant_sram``, ``plant_sram_b``
     - fail as they must, each naming its port check
   * - ``plant_qspi``
     - stops at once, as every plant of an inner net must
       (``no planted transfer at the qspi port on the netlist``), so the
       case fails
   * - ``short``, ``lane``, ``random_lane``
     - pass, byte-exact
   * - ``interleave``
     - **fail**: 175 windows, mismatches in 61 flows
   * - ``reset_rx``, ``reset_core``, ``reset_sram``, ``reset_tx``,
       ``reset_all``, ``reset_reg``, ``rx_loss``, ``link_loss``
     - **fail**: whole cells wrong in 3 to 11 flows each, every
       testbench check passing

Every one of these cases passes on the RTL. The failures are not caused
by the resets or losses: in ``reset_tx`` the first wrong window started at
55.2 us, before its reset at 71.8 us. A wrong window carries, at a cell
boundary, the payload of another cell of the stream, often one sent later
on another channel, and one such cell can turn up in two windows. So a
window's slot chain on the netlist reaches a slot that another cell has
since taken. ``smoke``, ``short`` and ``random_lane`` send on 8 to 12
channels, ``interleave`` on 64 and ``reset_reg`` on 45. We looked at the
chain RAM of ``ingress_slots``. Yosys maps it onto three DP16KD of
4,096 x 4 in read-before-write mode and emulates its read-first behaviour
by delaying the write one cycle with a bypass, and the RAM's reset and
enable pins are tied off. No fault was found there, so the cause was
left open here. The section Lane pick of the slot walker above gives the
cause (the slot walker's lane pick) and the fix.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The netlist failures above were not explained in this run. The
  section Lane pick of the slot walker explains and fixes them.
- ``plant_ingress``, ``plant_descriptor``, ``plant_qspi``,
  ``plant_register``, ``plant_flow_cmd``, ``plant_sram_command``,
  ``plant_link`` and ``plant_status`` cannot run on the netlist, and the
  port checks they show are not made there.
- ``rx_loss_cell``, ``link_recovery``, ``double_loss``, ``reg_traffic``,
  ``reg_overflow``, ``flow_cmd``, ``random``, ``stall`` and the ``err_*``
  cases were not run on the netlist.
- The four-state run was not repeated at this RTL.

Release RTL
-----------

The checks were run again on the release RTL of commit 4d5007f, whose
``rtl/`` is the same as that of commit 1dcc31d (registered egress grant,
registered slot-stream ready of the lane pool reader). The machine was
shared with a four-seed place and route and long simulations. Each result
below was read from its own log under ``build/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result at 4d5007f
     - Wall time
   * - ``make verif-coverage VERIF_JOBS=2 TB_JOBS=3``
     - **fail** in the harness: all 39 cases of the short set pass, but the
       12 cases that must fail (``rx_loss_cell_limit`` and the eleven
       ``plant_*`` cases) stop before Verilator writes its counts, and the
       target stops on ``verif-coverage: 27 counts for 39 cases``. Merged by
       hand with the target's own commands, the 27 counts give 96.2 % of
       the RTL's lines (3,100 of 3,221)
     - 9 min (build 1.5 min)
   * - ``make verif-xstate``
     - pass: 22 output groups known in each of 48,676 samples
     - build 43 s, run 57 s
   * - ``make verif-xstate-check-fails``
     - pass: the forced ``irq_n`` is caught
     - 54 s
   * - ``make verif-netlist TB_JOBS=3``
     - **fail**, did not run: synthesis passed, the Verilator build of the
       testbench stopped on ``tb/top/design_taps.sv``
     - 4.7 min to the failure

Line coverage
~~~~~~~~~~~~~

The short set has grown from 21 to 39 cases since the run at commit
60e1209. A case that ends on an expected error leaves no
``coverage.dat``, and the target requires one count file per case, so the
target fails although no case failed. This is a fault of the target, not
of the RTL. It was not fixed here, and the target still fails as
committed. The figure below is from the merge of the 27 count files that
the run wrote (``verilator_coverage --write``, ``--write-info`` and
``scripts/verif/coverage_report.py --minimum 90``):

::

   coverage: RTL line coverage 96.2% (3100 of 3221 lines), at least 90% required: pass

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines
     - Reached at 60e1209
     - Reached at 4d5007f
   * - ``egress_sched``
     - 246
     - 229 of 230 (99.6 %)
     - 245 (99.6 %)
   * - ``event_log``
     - 74
     - 65 (87.8 %)
     - 68 (91.9 %)
   * - ``flow_state_engine``
     - 309
     - 311 of 313 (99.4 %)
     - 307 (99.4 %)
   * - ``ingress_align``
     - 180
     - 166 (92.2 %)
     - 166 (92.2 %)
   * - ``ingress_core``
     - 400
     - 396 (99.0 %)
     - 397 (99.2 %)
   * - ``ingress_monitor``
     - 31
     - 28 (90.3 %)
     - 28 (90.3 %)
   * - ``ingress_parser``
     - 75
     - 66 (88.0 %)
     - 66 (88.0 %)
   * - ``ingress_slots``
     - 195
     - 187 (95.9 %)
     - 187 (95.9 %)
   * - ``lane``
     - 275
     - 263 of 267 (98.5 %)
     - 271 (98.5 %)
   * - ``lane_crc``
     - 65
     - 19 (29.2 %)
     - 19 (29.2 %)
   * - ``link_tx``
     - 242
     - 206 of 230 (89.6 %)
     - 218 (90.1 %)
   * - ``qspi_slave``
     - 44
     - 43 (97.7 %)
     - 43 (97.7 %)
   * - ``cdc_pulse``
     - 15
     - 14 (93.3 %)
     - 15 (100 %)
   * - ``reg_block``
     - 112
     - 92 of 105 (87.6 %)
     - 112 (100 %)
   * - every other unit
     - 958
     - all
     - all
   * - RTL total
     - 3,221
     - 2,995 of 3,134 (95.6 %)
     - 3,100 (96.2 %)

The simulation models reach 163 of 228 lines (71.5 %). The 121 lines not
reached, by unit:

- ``lane_crc`` 19 to 50 and 112 to 139 (46 lines), ``link_tx`` 47 to 79
  (24 lines): constant functions of the CRC tables, as before.
- ``ingress_align`` 70 to 74: the ``return`` counting artifact of
  ``code_of``. 195, 324, 325, 327: word delays of zero and two nibbles.
  287, 339, 341, 343: a pair with no clean eye or failing word lock. 353:
  ``default`` arm.
- ``ingress_parser`` 113, 138, 140 to 143: a bad frame pair. 130, 131: a
  cell with no credit. 147: ``default`` arm.
- ``ingress_slots`` 209, 215 to 217, 241 to 243, 245: a free list that
  runs empty, and a slot freed as the handed slots are taken back.
- ``ingress_core`` 521: a ``FLOW_CMD`` of command 0 or 3. 262, 831:
  ``default`` arms. Line 479 (``SEQ`` gap with no open window) is now
  reached.
- ``ingress_monitor`` 74, 75, 80: a forwarded clock out of range.
- ``event_log`` 74, 75, 92, 93: two event sources in one cycle. 98, 99:
  a log backlog above 256.
- ``flow_state_engine`` 649, 664: parity errors in SRAM T state and SRAM B
  tail words.
- ``egress_sched`` 392: a link that leaves service while a window is
  being copied into its FIFO.
- ``lane`` 394 to 397: a mode change, reserved in this release.
- ``qspi_slave`` 84: a command byte other than read and write.

``reg_block`` and ``cdc_pulse`` are now reached in full by the register
and reset cases added since commit 60e1209. The reasons and the cheap
directed cases in the table of the run at commit 60e1209 below still
apply to every line listed here.

Four-state run
~~~~~~~~~~~~~~

Icarus still stops on the RTL as it is (``flow_state_engine.sv`` line
416, ``ingress_align.sv`` 81 and 82, ``lane.sv`` 148), so the run uses the
RTL written by Yosys, as described below.

::

   xstate: 48676 samples of 22 output groups from 6000.0 ns to 62600.0 ns
   xstate: sramt_addr known in every sample
   xstate: sramb_addr known in every sample
   xstate: irq_n known in every sample
   xstate: qspi_io known in every sample

   xstate: FAIL irq_n unknown in 35776 samples, first at 21000.0 ns
   verif-xstate-check-fails: the forced unknown was caught

Netlist smoke test
~~~~~~~~~~~~~~~~~~

Synthesis of the image passed (37,527 LUT4, 38,224 TRELLIS_FF, 1,840
CCU2C, 1,612 TRELLIS_DPR16X4, 90 DP16KD and 8 PDPW16KD). The build of the
testbench then failed with 50 errors, every one in ``tb/top/design_taps.sv``:

::

   %Error: tb/top/design_taps.sv:115:28: Can't find definition of 'qspi_io_enable' in dotted variable/method: 'tb_top.dut.qspi_io_enable'
   %Error: tb/top/design_taps.sv:121:28: Can't find definition of 'registers' in dotted scope/variable: 'tb_top.dut.registers'
           ... Known scopes under 'tb_top.dut': netlist

The module of design signals, port checks and planted transfers (commit
1c324e3) reaches into the RTL's hierarchy (``clk_core``, ``clocks``,
``desc_valid``, ``registers`` and others), which the flat netlist does not
have. The netlist target takes every testbench file of the RTL run, so it
has not built since that commit. This is a fault of the harness. It was not
fixed here, so no case ran on the netlist at the release RTL, and the
netlist smoke test is not met at 4d5007f.

Had it run, the result would still need this reading: the link FIFO RAMs
are PDPW16KD instances, and Yosys gives PDPW16KD, like DP16KD, only as a
black box. The netlist run takes both from the project's own behavioural
models in ``tb/verif``. A pass therefore shows that the synthesized logic
around those RAMs matches the RTL, not that the RAM primitives behave so
in silicon, and the open question of which half of the PDPW16KD word
comes from DOA or DOB is not touched by it.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- ``make verif-coverage-toggle`` was not run.
- No netlist case ran, as above.
- Neither harness fault was fixed, because the time set aside for these
  runs had ended.

Earlier runs
------------

The sections below are the runs at the RTL of commits 60e1209 and 88c3df6.

These runs cover the verification items of the release on the RTL of
commit 60e1209, which the commits of this record do not change. Builds and
runs shared the machine with place-and-route and long simulations of other
work (load average 25 to 58 on 15 cores), so wall times are long.

Assertions in the unit builds
-----------------------------

Every unit build now names ``--assert`` (Verilator) or ``-gassertions``
(Icarus), commit bf3c214. Verilator 5.046 turned out to run immediate
assertions without the flag as well: the bad-input bench below stops on the
RTL's assertion when built without ``--assert`` and runs to its end only
with ``--no-assert``. So the unit benches had the RTL's assertions live
before this change, and no unit result changed with it.

.. list-table::
   :header-rows: 1

   * - Target
     - Result with the flags
   * - ``make ingress-test``
     - pass: core (751 checks per seed, two seeds), receiver (1,550, 1,550
       and 1,581), pool (108,419), path (93,977), six planted faults caught
   * - ``make top-unit``
     - pass: cdc_fifo at three depths, cdc_pulse, primitives, reset,
       reg_qspi (78 checks), models, xcheck, each with its planted fault
   * - ``make egress-test``
     - pass: SRAM controller traffic (7,100 checks) and full clear (61), links
       (53,140), link monitor (40,504), credit port (11,045), four planted
       faults caught
   * - ``make lane-test``
     - pass: fse_bank (335 checks), lane datapath (1,140), lane engine (461),
       each with its planted fault

``make plant-bugs`` still catches its four planted bugs with the new
flags. No RTL assertion fired in any of these runs. ``make verif-assert-bad`` sends
``ingress_core`` a cell on the second slot handed over while the first is
still outstanding:

::

   verif_assert_core: cell on slot 1 while slot 0 was handed first
   [27269000] %Error: ingress_core.sv:881: Assertion failed in verif_assert_core.dut:
   ingress_core: descriptor slot 1 is not the oldest handed slot 0
   %Error: rtl/ingress_core.sv:881: Verilog $stop

Line coverage
-------------

``make verif-coverage VERIF_JOBS=2 TB_JOBS=4`` (target of commit bf3c214)
built the CI pin-level testbench with ``--coverage-line`` and ran the 21
cases of ``make tb-short``: all 21 passed against the reference model, in
25 min 30 s of wall time two at a time. The merged counts give 95.6 % of
the RTL's lines, so the target passes. No longer case was needed.

::

   coverage: RTL line coverage 95.6% (2995 of 3134 lines), at least 90% required: pass

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines
     - Reached
     - Cover
   * - ``cdc_fifo``, ``cdc_sync``, ``clock_reset``, ``credit_port``,
       ``fse_bank``, ``ingress_fifo``, ``ingress_rx``, ``lane_merge``,
       ``lane_out_buffer``, ``lane_pool_reader``, ``link_monitor``,
       ``normalizer_top``, ``page_pool``, ``reset_sync``, ``sram_clear``,
       ``sram_ctrl``, ``sram_phy``, ``stat_counters``
     - 910
     - 910
     - 100 %
   * - ``egress_sched``
     - 230
     - 229
     - 99.6 %
   * - ``flow_state_engine``
     - 313
     - 311
     - 99.4 %
   * - ``ingress_core``
     - 400
     - 396
     - 99.0 %
   * - ``lane``
     - 267
     - 263
     - 98.5 %
   * - ``qspi_slave``
     - 44
     - 43
     - 97.7 %
   * - ``ingress_slots``
     - 195
     - 187
     - 95.9 %
   * - ``cdc_pulse``
     - 15
     - 14
     - 93.3 %
   * - ``ingress_align``
     - 180
     - 166
     - 92.2 %
   * - ``ingress_monitor``
     - 31
     - 28
     - 90.3 %
   * - ``link_tx``
     - 230
     - 206
     - 89.6 %
   * - ``ingress_parser``
     - 75
     - 66
     - 88.0 %
   * - ``event_log``
     - 74
     - 65
     - 87.8 %
   * - ``reg_block``
     - 105
     - 92
     - 87.6 %
   * - ``lane_crc``
     - 65
     - 19
     - 29.2 %
   * - RTL total
     - 3,134
     - 2,995
     - 95.6 %

``ingress_phy``, ``link_phy`` and the package hold no procedural line.
The simulation models, reported apart, reach 163 of 228 lines (71.5 %).
Their misses include the PLL model's divider and phase look-ups (the same
``return``-in-case artifact) and loss of lock, the DDR models' reset and
word-slip paths, the SRAM model's burst and its test access functions, and
the delay model's step at the end of its range.

Of the 139 lines not reached, 70 are in constant functions and 5 are a
counting artifact, so the cases miss 64 lines of running logic. The list
below gives every line by unit with its reason, and names a directed
pin-level case where one would reach it cheaply.

.. list-table::
   :header-rows: 1

   * - Unit, lines
     - Not reached because
     - Cheap directed case
   * - ``lane_crc`` 19 to 50, 112 to 139 (46 lines); ``link_tx`` 46 to 78
       (24 lines)
     - constant functions that build the CRC tables, evaluated once at
       elaboration and never at run time
     - none, nothing to reach
   * - ``ingress_align`` 70 to 74
     - counting artifact: ``return`` in the case items of ``code_of``. The
       function is entered 381,801 times and must leave through one of them
     - none, reached
   * - ``ingress_parser`` 113, 138 to 143
     - a frame pair other than 0000 or 1111 between or inside cells
     - yes: a ``CELL`` with fault ``FRAME``, once outside and once inside a
       cell
   * - ``ingress_parser`` 130, 131; ``ingress_slots`` 215 to 217, 241 to 245
     - a cell sent with no cell credit, and a free list that runs empty
       while slots are handed over
     - yes for the parser: a ``CELL`` with fault ``NOCREDIT``. The empty free
       list needs every slot in use at once, which the host's credits allow
       only if the engines stall for long; a stall case with all 2,340
       credits spent may reach it
   * - ``ingress_core`` 479
     - a ``SEQ`` gap on a channel with no open window (event without flow)
     - yes: a first cell of a packet whose ``SEQ`` skips, as an override in
       the stimulus
   * - ``ingress_core`` 521
     - a ``FLOW_CMD`` of command 0 or 3 (ignored and counted in 0x0115)
     - yes: ``FLOW_CMD`` lines with commands 0 and 3
   * - ``egress_sched`` 354
     - a link that leaves service while a window is being copied into its
       FIFO. The link-loss case takes the link out between copies
     - likely: a ``LINK_LOSS`` while 2,016-byte windows are queued for that
       link
   * - ``cdc_pulse`` 35
     - an interrupt cause, the log overflow or the link restart arriving
       again while its previous handshake (a few ``clk_reg`` cycles) is in
       flight
     - no; the pin-level stream cannot place two causes that close
   * - ``event_log`` 73 to 77, 92, 93, 98 to 101
     - two event sources in the same ``clk_core`` cycle, and events lost
       to a full log. The testbench keeps the log below 512 entries, and the
       model does not predict overflow
     - no; the same-cycle case depends on timing inside the core
   * - ``flow_state_engine`` 653, 668
     - a parity error in an SRAM T state word or an SRAM B tail word. The
       stream carries no SRAM faults
     - no stimulus; it needs a bit flip in the testbench's SRAM board model
   * - ``ingress_align`` 195, 324 to 327
     - word delays of zero and two nibbles, which pairs skewed by more than
       one UI from the frame pair need. The pin-level link model skews
       within one UI; the receiver's unit bench covers them (``+skew_ui=2``)
     - no stimulus; it needs a wider skew in the link model
   * - ``ingress_align`` 287, 339 to 343
     - a pair with no clean eye, and a pair or the frame pair that fails
       word lock. The link model trains cleanly every time
     - no stimulus; it needs noise on a pair during training
   * - ``ingress_monitor`` 74, 75, 80
     - a forwarded clock too slow or too fast for the monitor. The link
       model drifts by at most 100 ppm; the core's unit bench covers a clock
       3.5 % slow
     - no stimulus; it needs a clock-rate option in the link model
   * - ``ingress_slots`` 209
     - a slot freed in the cycle in which a receiver loss or reset takes the
       handed slots back
     - no; a one-cycle coincidence
   * - ``lane`` 392 to 395
     - a mode change. Modes other than normal are reserved in this release
       (Interface, Register map), and the core always sends mode normal, so
       the branch cannot be reached in this release
     - none
   * - ``qspi_slave`` 84
     - a command byte other than read and write. The testbench's register
       port issues only those two
     - no stimulus; it needs a register-port step in the testbench
   * - ``reg_block`` 200 to 205, 354, 358
     - the largest-latency path: the top level ties ``latency_valid`` low,
       because register 0x0116 has no producer yet
     - none until a producer exists
   * - ``reg_block`` 281, 302, 306, 307, 329, 342
     - writes of ``IRQ_ENABLE`` and reads of ``VERSION``, ``IRQ_STATUS``,
       ``IRQ_ENABLE`` and ``EVENT_LOST``. The testbench reads only ``ID``,
       ``STATUS``, the flow command status, the event log and the counters
     - no stimulus keyword; cheap as a testbench step after start-up
   * - ``ingress_core`` 262, 831; ``ingress_align`` 353; ``ingress_parser``
       147
     - ``default`` arms of state machines whose states are all listed
     - none

``make verif-coverage-toggle VERIF_JOBS=4 TB_JOBS=4`` (commit 51e995e)
built the testbench with line and toggle points and ran the same 21 cases,
all passing, in about 8 min four at a time (each case about 2.2 times
slower than in the line build). Every bit of every instance counts in each
direction. The RTL reaches 81.6 % of its toggle points (81,763 of 100,158);
the line figure of the same build is the 95.6 % above. The lowest are the
units with wide counters and tables whose upper bits a short case never
moves: ``stat_counters`` 23.0 %, ``fse_bank`` 35.4 %, ``reg_block``
47.0 %, ``event_log`` 55.4 %, ``lane`` 70.3 %, ``credit_port`` 71.7 % and
``flow_state_engine`` 73.6 %. Every other unit is at 75 % or more. No
minimum is set for toggle coverage.

Four-state run
--------------

Icarus 13 does not parse the RTL as it is. ``iverilog -g2012`` on every
file of ``rtl/`` and ``rtl/sim/`` stops with:

::

   rtl/flow_state_engine.sv:420: syntax error
   rtl/ingress_align.sv:81: syntax error
   rtl/ingress_align.sv:82: syntax error
   rtl/lane.sv:148: syntax error
   rtl/lane_crc.sv:70: sorry: unpacked array parameters are not supported yet.

Lines 420 and 148 assign a struct with a pattern that names its members
(``'{hit: f1_hit, ...}``), and lines 81 and 82 take a bit select of a
function call (``code_of(raw[p])[2]``). Both have plain rewrites. We tried
them in a scratch copy, and Icarus then stops in ``lane_crc`` with 3,620
elaboration errors: besides the unpacked array parameter ``PAIR_LIST``, a
constant function returns an unpacked array for the parameter ``ROWS``, and
the pair list's elements decide generate branches. The pair list is written
by ``scripts/lane/crc_pairs.py`` and compared by ``make lane-crc-check``, so
a rewrite there would not be a small change. The four-state run therefore
simulates the RTL as Yosys elaborates it (``read_slang``, ``proc``) and
writes it back as plain Verilog before any synthesis, with the shortened
SRAM T clear of the CI cases. Every register and memory stays a variable
that starts unknown unless the source gives it an initial value. The I/O
and clock primitives stay instances of the models in ``rtl/sim/``. Note that ``proc`` turns an ``if`` on an unknown
condition into a multiplexer, which gives an unknown where the two
branches differ, whereas the source's ``if`` would take the ``else``
branch. The written RTL is the more pessimistic of the two.

``tb/verif/xstate_top.sv`` holds ``reset_n`` low for 1 us from power-up and
runs 60 us after its release. The reference clock runs, the forwarded
ingress clock runs with every pair low (no training, so ``rx_ready`` stays
low by design), both engines toggle their status pairs, both SRAM devices
are the ``zbt_sram`` model, and the QSPI lines have pull-ups. From 5 us
after the release, every control output is looked at 1 ps after each of
its changes and on every reference clock edge, and the testbench reads
``ID`` and ``STATUS`` twice over QSPI.

``make verif-xstate`` (commit be5e39c) failed:

::

   xstate: FAIL sramb_addr is 000000000000000xxxxxxxxxxxxxxxxxxxxx at 6000.0 ns
   xstate: STATUS 00000700 at 9200.0 ns
   xstate: FAIL sramt_addr is 000000000000000xxxxxxxxxxxxxxxxxxxxx at 33345.0 ns
   xstate: STATUS 00000734 at 62600.0 ns
   xstate: 48676 samples of 22 output groups from 6000.0 ns to 62600.0 ns
   xstate: FAIL sramt_addr unknown in 25159 samples, first at 33345.0 ns
   xstate: FAIL sramb_addr unknown in 48676 samples, first at 6000.0 ns
   0 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Outputs
     - Result
   * - ``crd_clk``, ``crd_cell``, ``crd_win``, ``rx_ready``
     - known in every sample, and from 2.62 us after power-up (the PLL
       model locks after 64 reference periods)
   * - ``tx0_clk``, ``tx0_frame``, ``tx0_data``, ``tx1_clk``, ``tx1_frame``,
       ``tx1_data``
     - known in every sample. Both links came into service (``STATUS``
       0x734 at the end)
   * - ``sramt_clk``, ``sramt_ce_n``, ``sramt_we_n``, ``sramt_adv``,
       ``sramb_clk``, ``sramb_ce_n``, ``sramb_we_n``, ``sramb_adv``
     - known in every sample
   * - ``sramt_addr``
     - **unknown** from 33.3 us, when the shortened clear ends, to the end
   * - ``sramb_addr``
     - **unknown** in every sample
   * - ``irq_n``, ``qspi_io`` (with it the QSPI output enable)
     - known in every sample. ``ID`` read 0x4E524D31

The cause is in the SRAM controller. Its access address register
(``act_addr`` in ``sram_ctrl``) has no reset and is loaded only by the first
command, and whenever no access is issued the pin address follows it. SRAM B
has no clear, so its address pins are unknown from power-up to the first
access. SRAM T's pins follow the clear address during the clear and fall
back to the unloaded register when it ends. In the device the flip-flops
start at zero after configuration and ``ce_n`` is high while no access is
issued, so the SRAM ignores the pins and nothing goes wrong, but the pins
depend on the configuration state rather than on the reset. A reset of
``act_addr`` in the ``rst_sram`` branch would remove it. We ran that change
in a scratch copy of the RTL, not committed: every one of the 22 groups was
known in every sample (48,676) and the run passed. We left the RTL as it
is, because the choice between that reset and holding the pin address at
zero while idle belongs to the SRAM controller's design.

The SRAM controller now clears ``act_addr`` in reset (commit ac037b6). At
commit 88c3df6, with the link FIFO RAMs on the PDPW16KD model that the
written RTL now needs (commit 522b4b0), ``make
verif-xstate`` passes with every one of the 22 groups known in each of
48,676 samples:

::

   xstate: sramt_addr known in every sample
   xstate: sramb_addr known in every sample
   xstate: irq_n known in every sample
   1 passed, 0 failed

``make verif-xstate-check-fails`` forces ``irq_n`` unknown 20 us after the
release of ``reset_n`` and must fail naming it:

::

   xstate: forcing irq_n unknown at 21000.0 ns
   xstate: FAIL irq_n is 00000000000000000000000000000000000x at 21000.0 ns
   xstate: FAIL irq_n unknown in 35776 samples, first at 21000.0 ns
   verif-xstate-check-fails: the forced unknown was caught

The first run of the check looked at the outputs in the same time step as
each change, and it also reported ``qspi_io`` unknown once, at 6,800 ns,
where the QSPI slave turns its drivers on, a value that lasted no
simulated time. The check now looks 1 ps after each change, and that report
is gone. Building took 9 min of wall time (2.5 min of CPU) and a run
4 to 18 min, so the targets run outside CI.

Netlist smoke test
------------------

``make verif-netlist TB_JOBS=4`` (commit a8930fc) synthesizes the whole
image with ``synth_ecp5 -nowidelut`` and the shortened SRAM T clear of the
CI cases (78,659 cells: 37,090 LUT4, 37,913 TRELLIS_FF, 1,765 CCU2C, 1,576
TRELLIS_DPR16X4, 98 DP16KD), writes the netlist with ``write_verilog``,
and puts it under the pin-level testbench in place of ``normalizer_top``
(``tb/verif/netlist_top.sv``). The cells are simulated with Yosys's
``cells_sim.v``, read in place from ``yosys-config --datdir``, and the
clock and DDR primitives with the models of ``rtl/sim/``. The smoke case
is ``smoke`` (``tests/cases/tb_smoke.stim``): 238 cells of packets from
1 byte to two windows, random flows on eight channels, drawn by
``tb/top/make_cases.py``.

The smoke case passed on the netlist, with the figures of the RTL run:

::

   PASS smoke: sim exit 0, compare exit 0, 185 s
         tb: 238 cells sent, 19 windows received (11 on link 0, 8 on link 1)
         tb: payload rate 5.067 Gb/s over 20.4 us, ingress busy 97.8 % while sending
         tb: latency closing cell to first header bit: max 4554 ns, mean 1987 ns over 19 windows, 0 exempt, 0 unmatched
         tb: all testbench checks passed
   windows: 16 flows, 19 expected, 19 observed, mismatches in 0 flows

Synthesis took about 14 min, the Verilator build 8 min 12 s (3.5 GB), and
the case 162 us of simulated time in 185 s, about 1.0 us per second. The
C++ is compiled with ``-O0``: with Verilator's usual ``-Os`` the largest
source groups of the netlist were still compiling after 70 minutes, when we
stopped them, while ``-O0`` builds them in about 4 minutes.

Three things had to change before the netlist ran, and each was seen
failing first:

- Yosys's ``TRELLIS_IO`` model tests ``T === 1'bz``, which Verilator
  rejects ("Unsupported: tristate in top-level IO"). The 76 bidirectional
  cells (SRAM DQ and QSPI) are mapped onto a tristate buffer and a LUT that
  reads the pin back (``scripts/verif/trellis_io_sim.v``). Every other pin
  of the synthesized image has no I/O cell before placement.
- Written as it came from the map, each pin was an alias assignment of the
  buffer's net, which carries no drive from the outside into the design.
  The QSPI host's commands never arrived: ``ID`` read 00000000 and
  ``STATUS`` never showed a link in service. ``opt_clean`` after the map
  puts the buffer on the pin itself.
- ``cells_sim.v`` declares ``DP16KD`` as a black box, so every block RAM
  read zero. The netlist then took every cell as a ``SEQ`` gap: 0 cells
  accepted, 94 sequence gaps, 0 of 19 windows, 222 log entries reading 0.
  ``tb/verif/dp16kd_model.sv`` models the two modes the netlist uses
  (95 blocks of 512 x 36 written with nine-bit byte enables, 3 of 4,096 x 4
  read before write) and stops on any other setting or on initial contents.
  ``cells_sim.v`` is read as a library, so its black box yields to the
  model.

.. list-table::
   :header-rows: 1

   * - Netlist build
     - Smoke case
   * - I/O cells as aliases of their pins, DP16KD black box
     - fail: ``ID`` reads 00000000, no link in service, 0 of 19 windows
   * - buffers on the pins, DP16KD black box
     - fail: 0 cells accepted, 94 sequence gaps, 0 of 19 windows
   * - buffers on the pins, DP16KD model (``make verif-netlist``)
     - pass: 19 of 19 windows byte-exact, balances and counters as expected

The same build then ran ``random_lane`` (``make verif-netlist
VERIF_NETLIST_CASE=random_lane``: 629 cells from the reference model's
generator, three flows of one lane, engines stalling 20 % of the time),
which passed in 343 s with the RTL run's figures to the last digit: 60
windows, 4.715 Gb/s over 55.9 us, latency at most 3,236 ns and 1,691 ns on
average over 46 windows.

No other case was run on the netlist. The model of DP16KD is the
project's own reading of the block RAM's modes, not a vendor model, so
the smoke test checks the synthesized logic around the RAMs, not the
mapping of the RAM primitive to silicon.
