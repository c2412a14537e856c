Design review
=============

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Rows 1 to 11 come from the review of the first
plan, rows 12 to 17 from a second one, row 18 from a review of the
register reset (``CONTROL`` bit 4) after it was added, row 19 from a
review of the lanes' invalidation bits before their RTL was written, and
rows 20 to 26 from the closure review of the release image, row 27
from the review of cell credits as handed slots, and rows B1 to B5 from
the review of the bypass mode, the flow reads and the fix of row 27
before their RTL was written. Rows D1 to D11 are faults found at the pins
of the bypass RTL and mended after it. Each
row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
A row says "not yet covered" until its test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lane holds windows of flows f, g, f. The second f window prefetches
       while the first still streams, takes the tail from before it, repeats
       its ``WSEQ`` and overwrites its state.
     - critical
     - A window whose flow matches any window ahead of it in the lane takes
       that predecessor's result, and fetches only after the result has
       gone to the engine, which answers from its pending-write table.
     - lane cycle model (``make model-lane``, counterexample
       ``formal_lane_fgf_nearest_compare``); lane unit testbench
       ``lane_engine_tb`` (f, g, f, f, f, f and a flow returning two windows
       later); pin-level cases ``tb_lane`` and ``tb_random_lane``.
   * - 2
     - Credits leak on errors. A closing cell dropped on a header error keeps
       its units forever, and a payload error drops cells whose credits never
       return, until the host deadlocks.
     - critical
     - Errors produce no window, every credited cell returns one credit, and
       the ``UNITS`` field lets the device return unpaid charges. An error of
       a flow whose latest lane entry is already an invalidation queues no
       second one, so the cell path does not wait for the lanes.
     - reference model tests ``test_credits_back_at_idle`` (every error
       case); pin-level cases ``tb_err_*``, each ending with every credit
       back, among them an ``SOP`` on an open window on about 500 cells in a
       row over 16 flows (``err_sop_open_storm``, ``make tb-short``), and
       the same storm with a new flow on every ``SOP``
       (``err_sop_open_new_flows``, ``make tb-short``), which passes with
       every credit back since the lanes' invalidation bits (row 19).
       Before them, each invalidation cost a fetch and a write-back
       (255 ns), the cell path fell behind and the receiver dropped
       credited cells, so 317 cell credits were missing at idle (run record
       "Pin-level loss, recovery, register and reset cases"). A burst of
       header errors on one-cell packets needs the host rule of row D5
       (``hpar_burst``).
   * - 3
     - 44-byte packets cost 2 units each, so E admits 40 windows, and SRAM B
       needs 13.7 us to serve them.
     - critical
     - Minimum charge of 4 units, so at most 20 windows are outstanding
       (8.3 us with two SRAM B turnaround cycles per window).
     - credit-loop model, 44-byte scenario (6.52 us worst with 34 SRAM B
       cycles per context, run record "Credit-loop model with 34 SRAM B
       cycles per context"). Full-length
       run with 44-byte packets in random flow order
       (``make tb-long-short44``): 20,000 windows at the RTL of commit
       1006a38, at most 8.19 us from closing cell to first header bit
       (p99.9 7.42 us, mean 4.71 us), 1.76 Gb/s of cell payload as the
       credits throttle, every window byte-exact and every credit back
       (run record "Rate and latency at full length", section Full counts
       at the registered-stage RTL). Before the engine took write-backs oldest
       window first, 3,000-window runs reached 13.0 to 13.6 us.
   * - 4
     - With credit returned only at window end, 1,500 and 2,016-byte windows
       reach only 5.4 to 6.2 Gb/s.
     - critical
     - Units return as bytes leave the link, and E is 80 units.
     - credit-loop model, 2,016-byte and mixed scenarios (7.00 Gb/s).
       Pin-level runs at the RTL of commit 1006a38 (run record "Rate and
       latency at full length", section Full counts at the registered-stage
       RTL): 2,016-byte windows (``make tb-long-2016``), 20,000 windows in
       four parts, 6.99 Gb/s of cell payload over each run and 6.99 to
       7.00 over its middle 80 %, at most 2.71 us; 112 and 2,016-byte
       windows averaging 512 bytes (``make tb-long-bimodal``), 20,000
       windows, 6.99 Gb/s over the run and 7.00 over its middle 80 %, at
       most 6.97 us. The earlier 300-window shortfall of the mix (6.42 Gb/s)
       was the end of the stream, where the last large windows of a few
       channels wait for units with nothing else to send.
   * - 5
     - A new flow's window carries no tail, so the device returned less than
       the host's charge and credit drained.
     - major
     - The device returns exactly the charge by the same formula.
     - credit-loop model test of a cold flow's return; the pin-level
       testbench checks both credit counts at idle in every case.
   * - 6
     - With both links down, an ingress loss and recovery grants all slots
       and all of E while some are still held, so slots are overwritten.
     - critical
     - After any loss or reset the device grants only what is free. A
       clk_core reset also runs the ingress flush.
     - pin-level cases ``tb_rx_loss`` and ``tb_reset_*`` (each domain reset
       alone in mid-traffic, credit balance at idle) and ``tb_double_loss``
       (both links down, an ingress loss and its recovery while two closed
       windows hold 36 units, then both links back; the host never holds
       more than the slots or E, and every credit is back at idle).
   * - 7
     - The ingress clock stops and with it the logic holding the open-window
       table, so no one can free the slots or invalidate the flows.
     - major
     - The open-window table, free list and slot chains live in clk_core.
     - ingress unit testbench ``ingress_path_tb`` (forwarded clock loss) and
       pin-level cases ``tb_rx_loss`` and ``tb_rx_loss_cell``. In the latter
       the clock stops inside a cell, and from its return ``rx_ready`` rises
       after 25.2 us, the first cell is accepted after 25.5 us and the first
       window starts after 26.9 us, against the requirements' 100 us (run
       record "Pin-level loss, recovery, register and reset cases").
   * - 8
     - An engine loses lock just after a status edge. Windows sent in the
       2 us before detection keep their tails valid although no engine saw
       them, and open channels are not flushed.
     - critical
     - Both losses run the flush, and a log per link invalidates the flows
       of the last 128 windows it started, which cover at least its last
       4 us.
     - reference model test ``test_link_loss_with_cells_still_arriving``.
       Pin-level cases ``tb_link_loss`` and ``tb_link_recovery`` (cells keep
       arriving through the loss and the recovery).
   * - 9
     - An invalidation lands in SRAM and a later write-back of an earlier
       window overwrites it. A mode write is lost the same way.
     - major
     - Invalidations and mode writes go through the owning lane in order with
       the flow's windows. Every mode change invalidates the tail.
     - lane cycle model variants 4 and 5 (invalidation applied in the
       engine, marker not written back); lane unit testbench
       ``lane_engine_tb`` (invalidation and mode write between windows);
       message model (``make model``) with its counterexamples
       ``formal_protocol_invalidate_in_engine`` and
       ``formal_protocol_mode_write_in_engine``; pin-level case
       ``tb_flow_cmd``.
   * - 10
     - SRAM B's 36 DQ do not fit bank 7, so its 61 signals span three edges.
     - major
     - DQ[31:0] on bank 7, the rest on banks 0, 4 and 8, a register stage by
       each bank, and a capture phase and budget per DQ group.
     - pin plan check (``make pins-check``) and nextpnr legality run
       (``make pins-legal``); SRAM timing budget in the specification. The
       controllers leave one idle cycle at each change of DQ direction. The
       hand-over check at both ends of the DQ trace covers it in the
       controller's unit testbench ``sram_ctrl_tb`` (``make
       egress-test-sram``, a read right after a write and a write right
       after a read), which fails without either idle cycle (``make
       egress-test-sram-turnaround-fault``), and in every pin-level case
       (``make tb-short``). Each SRAM controller has two register stages to
       its pins and two back, and a reset synchronizer of its own. The
       floorplan fixes every pin stage on the line to its pin. Routed
       clk_sram: 147.58 MHz at the release RTL (run E seed 2) and 161.24 MHz
       in run C, against 133.33, with no hold violation (run record
       "Full-size routing with the SRAM floorplan"); 149.81 and 147.67 MHz
       in run F seeds 3 and 1, 140.55 and 133.55 MHz in run G seeds 3 and 2,
       189.04, 191.94 and 173.31 MHz in run I seeds 1, 3 and 4 at the RTL
       of commit acd0d29, and 190.55 and 187.41 MHz in run N seeds 4 and 5
       at the RTL of commit 5256020, where every clock is met (run records
       "Full-size routing with the registered grant" and "Full-size
       routing with the registered core stages").
   * - 11
     - Slots allocated in order put every cell of a channel on the same seven
       pairs, so a lane gets 14 B per cycle, not 16.
     - minor
     - The budgets use 14 B per cycle (10 Gb/s per lane).
     - specification, Pool read rate. Pin-level run with 32 channels in
       round robin at 512-byte windows (``make tb-long-rr32``), 20,000
       windows at the RTL of commit 1006a38: 6.99 Gb/s of cell payload over
       the run and 7.00 over its middle 80 % (6.40 Gb/s of payload), at
       most 8.05 us, of which up to 3.66 us waiting for a link and 3.43 us
       in the link FIFO (run record "Rate and latency at full length",
       section Full counts at the registered-stage RTL). At commit 587f06c
       a 2,016-byte window merged in 1.50 to 1.67 us in every run, so the
       slot walker never starved a lane.
   * - 12
     - The middle cell of a three-cell packet is dropped for bad header
       parity. Cell 3 is appended to cell 1, the window goes out 56 bytes
       short with a good CRC, and in a long packet the window boundary moves
       away from the host's count.
     - critical
     - A per-channel ``SEQ`` field in the cell header. A gap inside a packet
       is handled like a payload parity error.
     - reference model test ``test_hpar_on_middle_cell_of_three`` and
       pin-level case ``tb_err_hpar_middle``.
   * - 13
     - An engine restarts and waits for training, while the device sends
       training only once the status toggles again, which needs a locked
       receiver. The link never comes back.
     - critical
     - The link sends training after reset and whenever it is out of
       service, and goes back in service after 20 us of steady status.
     - pin-level cases ``tb_link_loss``, ``tb_link_recovery`` and
       ``tb_double_loss``, whose engine model drops lock and relocks only
       after it has seen the training pattern. The first window on the
       recovered link starts 20.2 us after the engine's first status edge.
   * - 14
     - An invalidation from a payload error reaches the lane while an earlier
       or later window of the flow is in progress, so which window loses its
       tail depends on queue timing.
     - critical
     - Ingress-error invalidations travel through the lane queue in order
       with the flow's windows.
     - reference model test ``test_invalidation_between_w1_and_w3``; lane
       cycle model variant 4; pin-level case ``tb_err_ppar``.
   * - 15
     - Channels whose 2,016-byte windows end together stall a host that sends
       in order, and the rate falls to about 4 Gb/s.
     - major
     - A closing cell waiting for units never holds back other channels'
       cells, including a younger closing cell that fits. Two links then
       sustain 7 Gb/s. The 10 us limit holds at the pins, and the wait moves
       into the host, which holds closing cells for up to 210 us.
     - credit-loop model, aligned scenario. Pin-level run with 64 channels
       whose 2,016-byte windows end together (``make tb-long-aligned``),
       20,000 windows in four parts at the RTL of commit 1006a38: 6.94 Gb/s
       of cell payload over each run and 6.99 over its middle 80 %, at most
       2.79 us at the pins, every window byte-exact and every credit back
       (run record "Rate and latency at full length", section Full counts
       at the registered-stage RTL). With the host's earlier 256-cell
       look-ahead the same stream reached only 5.47 Gb/s.
   * - 16
     - An engine loss frees the slots that clk_rx holds while ingress keeps
       running, so a slot is written twice, and a flushed channel's next cell
       starts a window that no longer matches the host's count.
     - critical
     - An engine loss frees only open windows' slots, and each flushed channel
       drops cells until its next ``SOP``.
     - reference model test ``test_link_loss_with_cells_still_arriving``.
       Pin-level case ``tb_link_loss``.
   * - 17
     - A clk_core reset loses a pending write-back, and the flow's next
       window takes the older tail from SRAM with good parity.
     - major
     - A clk_sram reset also resets clk_core, and after either reset SRAM T
       is cleared again before ``rx_ready`` rises.
     - reference model test ``test_core_reset_clears_every_context``.
       Pin-level cases ``tb_reset_core``, ``tb_reset_sram`` and
       ``tb_reset_all``, with the SRAM T clear shortened to flows 0 to 511,
       and ``tb_reset_core_full`` with the full clear (``make
       tb-reset-full``), where ``rx_ready`` returns 7,863 us after the reset
       and every window matches the model (run record "Pin-level loss,
       recovery, register and reset cases").
   * - 18
     - The host disables link 1 through ``CONTROL`` bits 9:8 and later writes
       bit 4 to clear the statistics. The register reset returns
       ``CONTROL`` to its reset value, so link 1 is enabled again, and a
       domain held in reset by bits 0 to 3 is released, although the
       specification said that the data path is not affected. A
       ``FLOW_CMD`` written just before bit 4 was also checked: its request
       is high for at least one whole write transaction (1.2 us) before the
       reset begins, and clk_core needs two of its cycles to see it, so it
       is always applied.
     - minor
     - The specification and the interface note state that ``CONTROL``
       returns to its reset value and that the host writes it again after
       a register reset. The logic is unchanged, because a register reset
       that left ``CONTROL`` alone would need a second reset of that one
       register.
     - pin-level case ``reset_reg`` reads ``CONTROL`` at its reset value
       after the reset (``make tb-short``). No case disables a link or
       holds a domain in reset before a register reset.
   * - 19
     - An invalidation of flow f sets f's bit, and a mode write of f that
       keeps the mode follows it. The mode write fetches the context with
       its tail, and since its result equals that context it sends no
       write-back. A window of f that follows it starts from W, takes the
       mode write's result and carries the old tail, so the invalidation
       is lost.
     - major
     - Every fetch, of a window or a mode write, reads and clears the bit,
       and a mode write that started with a set bit is written back even
       when its mode is unchanged. An invalidation itself never fetches.
     - lane cycle model (``make model-lane``), broken variants 9 (no
       write-back after a kept bit) and 11 (a mode write's fetch ignores
       the bit); message model (``make model``), broken variant 12 and its
       counterexample ``formal_protocol_mode_keep_silent``; lane unit
       testbench ``lane_invalidate_tb``, test 3 (invalidation, mode write
       keeping the mode, window).
   * - 20
     - The link FIFO was four PDPW16KD. Yosys returns bits 17 to 0 of a
       36-bit read on DOA, while nextpnr's lowering of PDPW16KD takes them
       from DOB, so one of the two disagrees with the device, and a link
       would send every window with its half-words swapped.
     - major
     - Each link FIFO is eight DP16KD with 18-bit ports, written on port A
       in clk_core and read on port B in clk_tx through its output
       register, on DOB only, which both tools read alike (specification,
       section Block RAM layout). The image has 114 DP16KD. The order of a
       36-bit read on the device is not settled, and the 87 inferred 36-bit
       RAMs still rely on Yosys's order (known issue).
     - ``make egress-test-links-ram`` (the links bench on the DP16KD
       instances, and a RAM read through a 9-bit port must fail),
       ``make egress-fifo-read-clock`` and ``fifo-read-clock-check-fails``
       (no path into the FIFO read data from any clock but clk_tx), run
       record "Block RAM layout of the link FIFOs", and runs P and Q of the
       run record "Full-size routing with the registered core stages" (532
       cells behind the 16 FIFO RAMs reached from clk_tx alone).
   * - 21
     - Only the SRAM buses and the QSPI port had timing budgets. The
       ingress and egress links, the credit port and the asynchronous
       inputs had none, so a negative margin there, or credit outputs whose
       skew depends on placement, would not have been seen.
     - major
     - Budgets for every interface in the specification, section Interface
       timing budgets, with the device figures read from the routed image
       and every board and far-end figure marked assumed. The four credit
       registers are in the I/O logic, and nextpnr stops if a
       ``syn_useioff`` register cannot go there.
     - ``make io-budget`` (fails on a negative margin, a missing pin, a
       credit register outside the I/O logic or an unrouted net) on run N
       seed 4 and on the committed seed of runs P and Q; run record
       "Interface timing budgets from run N".
   * - 22
     - Seeds 1 and 2 of run N missed clk_core and clk_tx on nets that the
       placer stretched across the die: one ``rst_tx`` synchronizer for
       both links (5.2 ns of routing), the lane entry hand-over, the slot
       walker's lane pick (twelve LUT levels) and the ingress core's list
       of recent invalidations.
     - major
     - One clk_tx reset synchronizer per link; a skid buffer at each end of
       every lane entry hand-over; a two-entry output register on each job
       queue of the slot walker; the list of recent invalidations removed,
       because the lanes' invalidation bits take an invalidation without a
       fetch.
     - runs O, P and Q of the run record "Full-size routing with the
       registered core stages", six seeds side by side each. Run O showed
       the lane's entry ready loop and run P the link's write pointer into
       the scheduler, both registered since. In run Q the committed seed 4
       and seeds 2, 3 and 6 meet every clock.
   * - 23
     - ``LATENCY_MAX`` started its count when a window entered its lane
       queue, so a closing cell that waited in front of a full queue read
       low, and it counted modulo 65,536 cycles, so a 0.8 ms latency read
       as 70 us.
     - minor
     - The count starts when the closing cell's descriptor reaches clk_core
       (a 32-bit stamp written beside the descriptor in its crossing FIFO)
       and saturates at 0xFFFF.
     - ``make top-run-latency`` (32-bit stamps across their wrap, seven
       windows older than 65,535 cycles read 0xFFFF); pin-level cases
       ``lane_windows`` (every sample within 83.6 to 103.6 ns of the pins)
       and ``links_stopped`` (0xFFFF after 760 us), and
       ``plant_latency_offset``, which must fail.
   * - 24
     - A ``CONTROL`` link enable bit written 0 took the link out of service
       as a loss does: it discarded the windows in the link's FIFO,
       invalidated their flows and flushed every open channel, so a host
       that only wanted to stop a link lost windows.
     - major
     - The bit only stops new windows on its link. The windows in flight go
       out whole and return their units, and nothing is discarded
       (interface note, section Link enable).
     - pin-level cases ``link_enable`` (link 0 off for 60 us in
       mid-traffic) and ``links_stopped`` (both off for 760 us), and
       ``plant_link_enable``, which must fail.
   * - 25
     - One-cell windows of four flows of one lane with ``SOP_OPEN`` errors
       of the same flows. The lane queue stays full for 1,346 to 1,444
       cycles, the cell path waits, clk_rx uses up the 16 slots handed to
       it, and credited cells arrive with no slot (71 such descriptors in
       one run) and are dropped: 35 of 604 windows never leave, and 10 of
       604 with the list of recent invalidations put back.
     - critical
     - A cell credit is a free slot handed to the receiver, 32 at most,
       and is returned only once the cell path has taken a descriptor in
       (specification, section Cell credits). A waiting cell path stops
       the host, which never holds a credit without a slot behind it.
     - credit-loop model with handed slots (a 16 us stall of the cell
       path stops the host, no cell lacks a slot; run record "Credit-loop
       model with cell credits as handed slots"); unit testbenches
       ``ingress_core_tb`` and ``ingress_path_tb`` (a host that never holds
       more than 32, and every lane queue held full for 40 us stops it
       with no cell lost), each with planted faults that must fail;
       the host model fails on a 33rd cell credit
       (``loop_extra_credit``, which must fail); pin-level case
       ``lane_fill`` loses no window of 604. The latency of the windows
       behind the storm is row 27.
   * - 26
     - The forwarded clock stops two to seven words into the second of two
       back-to-back cells. The first cell had ended at the pins but was
       still in the receiver's pipeline, so it is lost, and the interface
       note says nothing of how long before a loss a cell must end.
     - minor
     - No RTL change. The interface note (section Loss and recovery) makes
       it a rule for the host: a cell with 11 or more words of forwarded
       clock behind its last word at the pins is taken, with 8 or fewer it
       is lost as a cut cell, and with 9 or 10 the receiver's divider phase
       and the pairs' skews decide. Its credits are voided with the others
       when ``rx_ready`` falls. The model cuts such cells and rejects a
       count of 10.
     - pin-level cases ``rx_loss_back_to_back`` (two words, both cells
       lost), ``rx_loss_after_eleven`` (taken) and ``rx_loss_after_nine``
       (lost at the other divider phase) in CI, with
       ``plant_rx_loss_words``, which must fail; model tests in
       ``test_ref_losses.py``; the sweep in the verification note, section
       Cell before an ingress loss.
   * - 27
     - The same storm with cell credits as handed slots. No cell is lost,
       but while the lane queue stays full the host waits for credits, and
       windows of other flows queued behind the storm leave late: 96 of
       604 windows of ``lane_fill`` take more than the 10 us of the
       latency bound, at most 13.3 us. By our reading most of the
       invalidations find an older item of their flow in W or C, so each
       takes a write-back of its own, and errors, which no credit pays
       for, arrive faster than the lane takes them.
     - major
     - An invalidation never takes a write-back of its own. It is handled
       in R and marks the newest older item of its flow in Q1, Q0, C or W,
       whose result then carries no tail and ``DISC``, or sets the flow's
       bit (specification, sections Marks and Error storms and flow
       commands). Handled in Q0 it still held a prefetch place, and
       ``lane_fill`` reached 10.5 us.
     - pin-level cases ``lane_fill`` (604 windows, at most 6.44 us),
       ``storm_lane`` (7.21 us, with ``FLOW_CMD`` at the full rate) and
       ``storm_lanes`` in CI, with ``plant_storm_latency``, which must
       fail; the full-length storm kind of ``make tb-long-all``.
   * - B1
     - An error on flow f, which the lane holds nothing of, sets f's
       invalidation bit. The host then reads f's state. The read fetches,
       clears the bit and writes nothing back, so SRAM T still holds tail
       valid, and f's next window carries the old tail without ``DISC``.
     - critical
     - Every item that holds a kept bit or a mark writes back, state only,
       reads and unchanged mode writes included (specification, section
       Bypass mode and flow reads).
     - message model case ``read_clears_bit``, lane cycle model case
       ``read_kept_silent`` and the lane plant ``kept_silent``; lane
       invalidation testbench tests 12 and 14; pin-level case
       ``tb_error_reads`` (an error, a read, then a window of the flow).
   * - B2
     - With marks, an invalidation marks the older item of its flow in C,
       which is a read or a mode write that changes nothing and has no
       write-back. The mark is lost with it, and the next window fetches
       the old tail.
     - critical
     - A marked item always writes back, whatever its kind. Both protocol
       models have reads and unchanged mode writes as mark targets.
     - message model cases ``mark_on_read_silent`` and
       ``mark_on_mode_keep_silent``, lane cycle model case
       ``marker_not_written``; lane invalidation testbench test 14;
       pin-level case ``tb_error_reads`` (an error behind a read and behind
       an unchanged mode write).
   * - B3
     - Word 3 counted payload in whole 64-byte units per window, so 1,000
       bypass windows of 44 bytes counted 0 bytes and a 2,016-byte window
       1,984.
     - major
     - Exact payload bytes, a 64-bit count in state words 3 and 4, in both
       modes.
     - reference model tests in ``test_ref_bypass.py``; lane invalidation
       testbench test 11; pin-level case ``tb_read_counts`` (reads after
       windows of 44, 100 and 2,016 bytes).
   * - B4
     - A clk_core reset drops a read in a lane queue, busy stays set and
       every later ``FLOW_CMD`` is ignored. After a clk_reg reset an old
       read's answer lands on a new read, and the host files A's counts
       under B.
     - major
     - The answer carries the flow and a tag, a clk_core reset ends an
       outstanding read as aborted, the register block files only an
       answer with the tag of the read in progress, and the tag count
       survives a clk_reg reset (interface note, section Flow commands).
     - register block unit testbenches; pin-level cases
       ``tb_read_reset_core`` and ``tb_read_reset_reg``, each with a read
       in the first register cycle after the reset ends.
   * - B5
     - Mode writes at the register port's full rate (one per 1.22 us) each
       cost a fetch and a full write-back, 34 cycles of SRAM B that no
       credit pays for, 30 % of the bank. With 44-byte windows row 2 of the
       latency bound grows to 11.4 us.
     - major
     - SRAM B is written only for a valid tail, and reads and mode writes
       fetch SRAM T alone. The storm bound counts the bank work of every
       uncredited entry, and row 2 is derived again with ``FLOW_CMD`` at
       the full rate (specification, section Error storms and flow
       commands).
     - credit-loop model scenarios 9 and 10 (run record "Credit-loop model
       of release 1.1"); the full-length kind ``MODE44`` of 44-byte windows
       with mode writes at the full rate, every window within 10 us.
   * - D1
     - A clk_core or clk_sram reset lands while the engine hands a write to
       bank T. The write flags keep their values, bank T waits for a write
       end that never comes, and no fetch is served again, whatever reset
       follows.
     - critical
     - The four write flags reset with the write state (sent 0, end 1).
     - unit testbench ``fse_reset_tb`` and the resets in
       ``fse_engine_tb``; pin-level case ``reset_in_work`` (resets while
       write-backs are in flight); four-state run with traffic
       (``make verif-xstate``).
   * - D2
     - The ingress clock stops 9 words behind a lone cell. The descriptor
       crosses to clk_core one edge before the pool RAM takes the cell's
       last word, so the window goes out with four stale payload bytes.
     - critical
     - The descriptor waits one more clk_rx edge, so its entry is visible
       only after the last word is written. The loss rule of row 26 moves
       by one word.
     - pin-level cases ``rx_loss_last_word`` and ``rx_loss_last_word_ten``
       with their phase variants (window absent or byte-exact).
   * - D3
     - After an engine loss the log's invalidations go through the command
       path between cells, about 80 ns each, so a window of a logged flow
       that closes in the 10 us after the loss takes a tail that the engine
       may not have.
     - critical
     - The cell path takes no descriptor from the loss until every
       invalidation of the clean-up has been taken (specification, section
       Engine link loss).
     - pin-level case ``loss_logged_flows``; ``ingress_core_tb`` hold test.
   * - D4
     - A clk_tx reset loses both links. Each clean-up raised its own flush
       when it started, so link 1's flush came after link 0's 128 log
       entries and discarded packets begun after the reset.
     - critical
     - The flush is raised at the loss, once for losses in one cycle or
       during a hold.
     - pin-level case ``tx_reset_full_logs``; ``egress_links_tb``.
   * - D5
     - One-cell packets with a burst of header parity errors. Units spent on
       dropped closing cells return only with a later good cell, and a host
       whose every cell is a closing cell has none it may send.
     - critical
     - Host rule: after 11 us with no cell sendable and no unit back, the
       host sends an abort cell on an idle channel, whose ``UNITS`` compare
       returns what is owed (interface note, section Window units).
     - pin-level case ``hpar_burst``.
   * - D6
     - Windows near a loss or a clk_tx reset counted both sent and
       discarded, or neither, because the scheduler and the transmitter
       judged from different points.
     - major
     - The transmitter decides each window's fate once, and every counter
       and unit return follows it (specification, section Window fate).
     - pin-level cases ``tx_reset_cut`` and ``loss_window_end``;
       ``egress_links_tb`` with resets 0 to 5 edges after a window's end.
   * - D7
     - A tail with a parity error that the lane drops for a kept
       invalidation bit still wrote ``TAIL_PARITY`` and counted in 0x0111.
     - minor
     - The lane reports a dropped tail with the answer, and the engine
       writes no event for it.
     - pin-level case ``tail_parity_unused``; ``lane_engine_tb``.
   * - D8
     - The log was written at the grant, so windows waiting in the FIFO
       took places in it and the 128th started window was not invalidated.
     - major
     - The log takes a window at its start on the link, and a clean-up also
       invalidates every window that never started, once each.
     - pin-level case ``loss_fifo_windows``; ``egress_links_tb``.
   * - D9
     - ``ECLKSYNCB.STOP`` and ``CLKDIVF.RST`` came from LUT decodes of a
       counter and could glitch as the clk_tx resets were released.
     - major
     - Both come from ``ref_clk`` flip-flops.
     - ``make clock-controls`` on the synthesized image.
   * - D10
     - The SRAM PLL's VCO sat at 400 MHz, the bottom of its range, and fell
       below it with ``ref_clk`` 100 ppm slow.
     - major
     - VCO 666.67 MHz with ``CLKOP_DIV`` 5.
     - ``make clock-pll-range`` (nominal and 100 ppm either way).
   * - D11
     - The crossing check allowed clk_reg to clk_core two clk_core periods,
       although the pair carries two Gray pointers.
     - minor
     - One clk_core period.
     - ``tests/test_crossings.py``.
   * - D12
     - A window of flow f closes 0.3 us after an engine loss is found, and
       an invalidation of f is written 1.2 us later. The cell path is held
       by the clean-up, and after it a waiting command went ahead of every
       descriptor still in the crossing, so the window lost its tail and
       carried ``DISC``. A cell path waiting for a full lane queue did the
       same.
     - critical
     - A command's place is the descriptor FIFO's count of seen
       descriptors when the command is offered. Older descriptors go
       first whatever the cell path waits on (specification, Flow command
       order).
     - pin-level cases ``command_after_loss``, ``command_lane_full`` and
       ``read_lane_full``; the ingress_core bench's command order checks
       and its planted fault 12.
   * - D13
     - One link lost with 128 logged flows and 63 open windows in one lane.
       The clean-up's 191 invalidations went one per three or four cycles
       into that lane while the cell path was held, so windows that closed
       as the clean-up began took up to 11.7 us.
     - serious
     - The flush's and the walks' invalidations load a lane's entry
       register directly, one per cycle, and the lane's R takes the next
       entry in the cycle an invalidation leaves. The invalidations still
       wait behind windows queued in their lane, which leaves a derived
       case above 10 us (specification, Engine link loss).
     - pin-level cases ``cleanup_latency`` and ``cleanup_latency_lane``;
       the ingress_core bench's clean-up rate checks; the lane cycle model
       with the head entering R as an invalidation leaves it.
