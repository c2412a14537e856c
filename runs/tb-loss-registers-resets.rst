Pin-level loss, recovery, register and reset cases
==================================================

These cases drive the top level at its pins in Verilator, on the build with
the SRAM T clear shortened to flows 0 to 511, and compare every window, event,
counter and credit balance with the reference model as the other pin-level
cases do. They measure how long traffic takes to resume after a loss, read or
write every register while cells flow, reset each clock domain alone in
mid-traffic and offer a transfer at each port as its reset ends. Each port
also has an assertion that it takes nothing while the logic behind it is in
reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Result
   * - A
     - ``run_cases.py --set selftest --set short --jobs 3`` (the cases of ``make tb-short``)
     - f95efd7
     - 47 passed, 0 failed, 9 min 28 s
   * - B
     - ``run_cases.py --set open --jobs 3`` (``make tb-open``)
     - f95efd7
     - 4 failed, as listed below
   * - C
     - ``make tb-reset-full``
     - testbench of c9c15c5, stimulus of c47df6b
     - passed, 5,728 s of wall time for 15.9 ms simulated

The machine was shared with place-and-route and other long runs, with a load
of 30 to 55 on 15 cores, so wall times are about twice those of an idle
machine. Runs A and B ran three cases side by side.

Recovery times
--------------

The time runs from the moment the lost side is back, which is the return of
the forwarded clock after an ingress loss and the engine's first status edge
after it has relocked after an engine loss. The engine's training time is an
assumed figure. The engine model locks after 64 training words, about 1 us
after its release, while the specification assumes 20 us for an engine. The
engine figures below leave the lock out, so counted from an engine's restart
with a 20 us lock the first window on the recovered link would come about
39 us later. Every figure is checked against the requirements' 100 us.

.. list-table::
   :header-rows: 1

   * - Case
     - Loss
     - ``rx_ready``
     - First accepted cell
     - First window
   * - ``tb_rx_loss_cell``
     - ingress clock stopped inside a cell
     - 25.16 us
     - 25.48 us
     - 26.88 us
   * - ``tb_link_recovery``
     - engine link 0, cells arriving throughout
     - stays high
     - 0.05 us (the ingress never stopped)
     - 20.21 us on link 0, training ended at 20.07 us
   * - ``tb_double_loss``, ingress
     - both links down, then the ingress clock
     - 25.04 us
     - 25.18 us
     - 46.19 us, once link 0 was back (not held to the limit)
   * - ``tb_double_loss``, link 0
     - released after the ingress recovery
     - stays high
     - 0.03 us
     - 20.21 us on link 0
   * - ``tb_double_loss``, link 1
     - released after link 0 is back
     - stays high
     - 22.50 us
     - 24.02 us on link 1

The first accepted cell after an ingress loss is the first ``SOP`` cell
without a fault, which the device takes in any channel state. The cells left
of a cut packet come earlier and are dropped as they must be. After an
engine loss the ingress keeps running, so any cell counts and the figure
only shows when the host sent next. For link 1 of ``tb_double_loss`` the
next cells were read from the stimulus once the link was back in service.

In every case the open channels were flushed (``FLUSH`` events as the model
predicts), the flows of the flushed windows sent their next window without a
tail and with ``DISC`` (8, 9 and 12 windows with
``DISC`` after the first loss), nothing else was lost, and every credit was
back at idle. In ``tb_double_loss`` two closed windows held 36 units while
both links were down and the ingress recovered. The host never held more
than 2,340 cell credits or 80 units, which it checks on every pulse, so the
grant at the recovery left out what was still held (design review row 6).

``tb_rx_loss_cell`` was also run with ``+recovery_limit_us=20``
(``rx_loss_cell_limit``), and the check failed as it must:

::

   tb: recovery of the ingress clock: rx_ready 25.14 us after the clock was back
   tb: recovery of the ingress clock: first accepted cell none, first window none after it was back at 68785117 ps
   93925000 ps FAIL recovery of the ingress clock: no cell accepted within 20 us
   93925000 ps FAIL recovery of the ingress clock: no window within 20 us

Registers in mid-traffic
------------------------

``tb_reg_traffic`` sends 64 channels of packets with an ``SOP`` on an open
window, an abort, a payload parity error and a header parity error in every
round, and a host invalidation in the middle. After 150 cells the testbench
reads or writes, while the cells flow: ``ID``, ``VERSION`` (twice, reads
1), ``CONTROL`` (read, written back, read), ``STATUS`` (0x737),
``IRQ_ENABLE`` and ``IRQ_STATUS`` with ``irq_n``, three ``FLOW_CMD`` mode
writes to a flow in flight (normal, bypass and command 0),
``FLOW_CMD_STATUS``, ``EVENT_COUNT``, ``EVENT_LOST``, the event log, every
counter from 0x0100 to 0x0115, and ten unlisted addresses after a write of
all ones to one of them. The windows, the 20 events and 19 counters match
the model, so the mode write of normal kept the tail, and the bypass and
command 0 writes were each counted once in 0x0115. Every counter read at
least as much at the end as in mid-traffic, and 0x0117 to 0x011F read 0.

The loss cases check ``IRQ_STATUS`` and ``irq_n`` with every loss and
recovery bit enabled: ``irq_n`` falls after each ingress and link loss and
recovery, the bit is set, and a write of 1 clears it.

``tb_reg_overflow`` writes 530 ``SEQ_GAP`` events (a sequence gap on an idle
channel every 33rd cell) among 32 channels of packets. ``EVENT_COUNT`` then
reads 512, ``IRQ_STATUS`` bit 1 is set, ``EVENT_LOST`` reads 18 and then 0,
and the counters match the model. The full log is not emptied in this case,
because 512 reads take 0.8 ms of simulated time; the event words are
compared in every other case.

Register 0x0116 (largest latency) reads 0 in ``reg_latency`` (the register
tour with ``+latency_register``), so that case fails and is listed below.
The interface lists no address for the link underrun counts, so they are
checked only as far as 0x0117 to 0x011F reading 0, which any underrun counter
placed there must do as well, because no window may have a gap at the pins.

Resets
------

Every domain is reset alone in mid-traffic: open windows on twelve channels,
three long windows just closed, both links busy. The cells after the reset
wait in the host, so the first goes out as soon as the ingress allows.

.. list-table::
   :header-rows: 1

   * - Case
     - Reset by
     - First transfers after the reset ends
   * - ``tb_reset_rx``
     - ``CONTROL`` bit 0
     - ``rx_ready`` back 13.0 us after the reset, first credit pulse 16 ns and first cell 126 ns after it (the cell starts after the eight idle words)
   * - ``tb_reset_core``
     - ``CONTROL`` bit 1
     - first SRAM T command 34 ns after the clk_sram reset ends (a write of the clear), link 0 training 47 ns after the clk_tx reset ends, ``rx_ready`` back after the clear, first credit pulse 16 ns and first cell 126 ns after it
   * - ``tb_reset_sram``
     - ``CONTROL`` bit 2
     - first SRAM T command 34 ns after the reset ends (a write), link 0 training 49 ns after it, first credit pulse 22 ns and first cell 132 ns after ``rx_ready``
   * - ``tb_reset_tx``
     - ``CONTROL`` bit 3
     - link 0 training 50 ns after the reset ends, 26 flows logged and one window dropped, links back in service
   * - ``tb_reset_reg``
     - testbench force of the clk_reg synchronizer's request
     - QSPI read of ``ID`` 1 us after the reset ends, correct. In its first cycle it reads 0 (``reset_reg_first``, listed below)
   * - ``tb_reset_all``
     - ``reset_n``
     - first SRAM T command 14 ns after the clk_sram reset ends, link 0 training 27 ns after clk_tx, QSPI ``ID`` correct 1 us after clk_reg, first credit pulse 24 ns and first cell 131 ns after ``rx_ready``

clk_reg has no reset of its own: ``CONTROL`` holds bits for clk_rx,
clk_core, clk_sram and clk_tx only, and the clocks and resets note requests
``rst_reg`` from ``reset_n`` and the PLL locks. The specification's Resets
section gives every domain a ``CONTROL`` bit, so the two documents disagree
here. ``tb_reset_reg`` therefore forces the request of the clk_reg reset
synchronizer (``dut.clocks.reg_reset.arst``) for about 3.3 us. A write of 0
to ``CONTROL`` offered during it was ignored (both links stayed in service),
and the port left ``qspi_io`` alone. The data path ran on, the statistics
and the event log started again from zero as the model predicts, and only the
sum of windows sent (0x010B plus 0x010C) is left out of the compare, because
windows closed before the reset and sent after it are counted by the design
and not by the model.

``tb_reset_core_full`` resets clk_core in mid-traffic on the full-length
build, with the full SRAM T clear at start-up and after the reset
(``make tb-reset-full``). It passed. ``rx_ready`` first rose 7,866 us after
start-up, and again 7,862.7 us after the reset, with every flow starting
from a cleared context. The first SRAM T command came 34 ns after the
clk_sram reset ended (a write of the clear), the first credit pulse 13 ns
and the first cell 124 ns after ``rx_ready`` rose, and all 56 windows of 11
flows matched the model, one of them dropped by the reset as the model
allows. From its log:

::

   7895793000 ps reset clk_core: first SRAM T command 34 ns after the clk_sram reset ended, a write
   15760200000 ps clk_core reset: rx_ready rose after 7862.7 us
   15760323000 ps reset clk_core: first credit pulse 13 ns and first cell 124 ns after rx_ready rose
   windows: 11 flows, 56 expected, 56 observed, mismatches in 0 flows

The run used the testbench of commit c9c15c5, before the later fixes to the
recovery measurements and the credit check, which a run with one reset and
no loss does not use.

Ports in reset
--------------

Eleven assertions check that nothing is taken while the logic behind a port
is in reset: pool writes, descriptors, ``FLOW_CMD`` commands, SRAM commands,
the in-service state, credit pulses, ``qspi_io`` drive, register writes,
SRAM T and B pins, and window words on either link. None fired in any case
above. Each was seen failing once on a transfer forced during the start-up
reset (``plant_*`` cases), for example:

::

   9000 ps FAIL ingress: pool word written while clk_rx is in reset
   tb: transfer planted at the ingress port in reset

Listed misses
-------------

These cases fail on the present design and run with ``make tb-open``. They
stay there until the design passes them.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``err_sop_open_storm``
     - fails: ``descriptor slot 345 is not the oldest handed slot 344`` at 79,169 ns, and one window 10,665 ns from its closing cell to its first header bit
   * - ``reg_latency``
     - fails: 0x0116 reads 0 after 105 windows (up to 6,366 ns at the pins) in mid-traffic and after 150 more at the end
   * - ``reset_reg_first``
     - fails: ``ID`` reads 0 in a read started in the first clk_reg cycle after the reset
   * - ``reset_sram_credit``
     - fails: ``crd_cell``, ``crd_win``, ``rx_ready`` change from 101 to 000 at a rising ``crd_clk`` edge at 70,058 ns

**Lost descriptor and dropped credited cells.** In ``tb_err_sop_open_storm``
every 33rd cell is an ``SOP`` on an open window, 530 in all. From about
20 us into the traffic clk_core takes a descriptor only every 0.05 to 0.55 us
(one arrives every 64 ns), the receiver uses up the 16 slots it holds, and
cells that arrive with no slot are written as ``CELL_NOSLOT``: dropped,
counted as cells without credit, and their credit never returned, although
the host held one for each. Which wait holds the clk_core sequencer was not
traced. Once the descriptor FIFO is nearly full a second fault appears. The
parser decides at a cell's header word whether it takes a slot, from
``desc_room`` (the FIFO's ``wr_ready``), but the descriptor of the cell
before is pushed in that same cycle when the cells follow each other with no
gap. With one entry left, both count on it: the new cell takes a slot and
writes it, and its own descriptor, pushed eight words later, meets a full
FIFO and is dropped by ``cdc_fifo``. The slot stays handed to clk_rx for
good, and ``ingress_core`` stops the run when the next descriptor arrives.
In a trace of an earlier version of the stimulus (all 531 ``SOP`` cells of
one flow), slot 274 was taken at 67,738 ns in the cycle of the previous
cell's push, its descriptor was dropped at 67,802 ns, and the check fired at
72,524 ns (``descriptor slot 275 is not the oldest handed slot 274``). The
parser's header check must leave room for a push under way, for example
with the FIFO's ``SPARE`` set to 1, and clk_core must take a descriptor
every 64 ns whatever the cell does.

**Largest latency.** ``normalizer_top`` ties ``latency_valid`` of the
register block to 0, so 0x0116 has no producer and reads 0.

**QSPI in the first cycle after a clk_reg reset.** The register block holds
the QSPI port in reset with ``port_rst = rst_reg || stat_clearing``, and the
statistics clear runs for 22 clk_reg cycles (440 ns) after ``rst_reg``
falls. A read of ``ID`` started in the first clk_reg cycle after the reset
ends reads 0. The clocks and resets note and the specification say that the
port ignores ``qspi_cs_n`` until the reset has ended. Either the documents
give the 440 ns, or the port answers as soon as ``rst_reg`` falls.

**Credit lines at the rising edge.** ``credit_port`` clears ``ready_level``,
``cell_level`` and ``win_level`` on ``rst_core`` in whatever clk_core cycle
the reset arrives, and the pin registers follow one cycle later. When that
cycle ends on a rising ``crd_clk`` edge, ``crd_cell``, ``crd_win`` and
``rx_ready`` change at the edge at which the host samples them, against the
interface's rule that they change on the falling edge. In ``tb_reset_sram``
the clk_sram reset does this at 70,058 ns: ``crd_cell`` and ``rx_ready``
fall together at a rising edge while a pulse is under way. A host that
registers both can count the pulse and see ``rx_ready`` low in the same
cycle. The levels should be cleared only where ``crd_clk`` falls, as
``rx_ready`` already is after an ingress loss. The host model now samples the
lines as they stood before the edge, so this shows only with
``+credit_edge_check``.

After the fixes
---------------

``make tb-open`` was run again at commit c7a509a, after the largest-latency
producer, the credit port fix (levels dropped only where ``crd_clk`` falls)
and a spare entry in the descriptor FIFO had been merged:

::

   FAIL reset_reg_first: sim exit 1, compare exit 0, 53 s
   PASS reset_sram_credit: sim exit 0, compare exit 0, 74 s
   FAIL err_sop_open_storm: sim exit 1, compare exit 1, 109 s
   PASS reg_latency: sim exit 0, compare exit 0, 130 s

The two that pass moved into the CI cases as checks of their own cases
(``reg_traffic`` with ``+latency_register``, ``reset_sram`` with
``+credit_edge_check``). ``err_sop_open_storm`` no longer loses a
descriptor, but clk_core still falls behind the storm: three windows took
10.0 to 15.1 us from closing cell to first header bit, 302 cell credits were
missing at idle, and the event log did not fill as the model expects.
``reset_reg_first`` is unchanged. Both stay listed.

SOP storm: the lane queue held the cell path
--------------------------------------------

We traced ``err_sop_open_storm`` at commit 8b8f851 with a local build of
the testbench that logged every descriptor ingress_core took, every lane
entry it loaded and, in each cycle in which a descriptor waited, the
sequencer state and the resource that state was waiting for. The stimulus
has an ``SOP`` on an open window on every 33rd cell only while channels 16
to 47 carry packets, up to cell 237 of 759. The other SOP cells, about 500
on channel 9 with 16 flows, come back to back, so a window is discarded
every 64 ns.

Every discarded window queues an invalidation in the lane of its flow, and
``S_OLD`` waits until that lane's entry register is free. A lane applies an
invalidation like a window without payload, with a context fetch and a
write-back through the flow-state engine, and in the storm the four lanes
together took one entry per 207 ns (140 entries from 70 to 99 us). Their
16-entry queues filled. From 67 us on, 35 of 293 descriptors were taken
more than six cycles after the one before, the longest after 341 cycles
(3.8 us) with ``S_OLD`` waiting for lane 0. While a descriptor waits no slot
is reported, so the receiver keeps its 16 slots and the cells the host sent
on its credits arrive with none. No wait was on the slot walker, the chain
RAM, the free list, the page pool or the event register.

A second invalidation of a flow changes nothing in its context (tail
invalid, ``DISC`` set, ``WSEQ`` unchanged). ingress_core now keeps a list of
16 flows whose latest lane entry is an invalidation. An ``SOP_OPEN``,
``ABORT``, ``SEQ`` gap or payload error of a listed flow writes its event,
counts in every counter including 0x010F and returns its slots as before,
but loads no entry and does not wait for the lane. A window or mode entry
of the flow takes it off the list. One 16-way compare serves the entry being
loaded, the cell's flow in ``S_LOAD`` and the open window's flow in
``S_EVAL``, so the list is up to date when it is read. Flushes, ``FLOW_CMD``
and link-log invalidations are queued as before. An assertion checks that
no entry is loaded in ``S_LOAD`` or ``S_EVAL``.

Runs at the fix, commit 1260c6f (``make tb-open``, ``make tb-short
TB_JOBS=3`` and ``make ingress-test``), against the same cases at 8b8f851:

Register reset
--------------

**Cause.** The register block held the QSPI port in reset with
``port_rst = rst_reg || stat_clearing``. The statistics unit clears its RAM
one word per cycle from the first clk_reg edge after ``rst_reg`` falls, 25
words in 25 cycles (500 ns, not the 440 ns given above). A read
of ``ID`` whose ``qspi_cs_n`` fell as the reset ended was therefore ignored,
and the host read the undriven bus as 0. At 12.5 MHz a read that starts after
the reset reaches the statistics RAM in the first cycle after the clear at
the earliest, so holding the whole port for the clear bought nothing.

**Fix.** The port now follows ``rst_reg`` alone. A counter read that meets
the clear returns 0 without using the RAM, which only a read whose
``qspi_cs_n`` fell in the last two cycles of the reset can do. No count
enters the RAM before the clear ends, so 0 is the value every counter holds
once the clear has passed it. The rule is in the specification, section
Resets, and in the interface note's statistics text.

``CONTROL`` bit 4 now resets clk_reg, so the known issue of a clk_reg reset
without a control is closed by implementing the bit that the specification's
Resets section already promised. The bit is cleared by the reset it causes,
so the clock and reset unit synchronizes it into ``ref_clk`` and its rising
edge starts a registered hold of 128 ``ref_clk`` cycles (5.12 us) on the
request of the clk_reg reset synchronizer. A write with bit 4 set changes no
other bit. ``tb_reset_reg`` writes the bit instead of forcing
``dut.clocks.reg_reset.arst``, and still offers a write of 0 to
``CONTROL`` and a read of ``ID`` inside the reset.

Both changes are in commit fe11a3c. Files changed: ``rtl/stat_counters.sv``
(``clearing`` no longer a port, ``blank`` flag on the read data),
``rtl/reg_block.sv`` (port reset, ``CONTROL`` bit 4, ``register_reset``
output), ``rtl/clock_reset.sv`` (``register_reset`` input, hold in
``ref_clk``), ``rtl/normalizer_top.sv`` (one signal between the two), the
unit benches of the register block, the clock and reset unit and the
four-state check, and the pin-level testbench.

.. list-table::
   :header-rows: 1

   * - ``err_sop_open_storm``
     - Commit 8b8f851
     - With the list
   * - result
     - fails
     - passes, 75 s with three cases side by side
   * - windows
     - 32 of 33, flow 17590 window 1 missing
     - 33 of 33, byte for byte
   * - latency at the pins
     - 14,866 ns largest, 10,054 ns second, mean 3,013 ns
     - 5,517 ns largest, mean 2,136 ns
   * - credits at idle
     - 2,041 cells and 76 units of 2,340 and 80
     - all back
   * - event log
     - 234 entries, ``EVENT_LOST`` 0
     - 512 entries, ``EVENT_LOST`` 19, as the model expects
   * - lane entries loaded
     - 266
     - 58
   * - descriptor spacing in the storm
     - up to 341 cycles
     - 5 or 6 cycles
   * - cells dropped without a slot (0x0102)
     - 298, and 30 ``SEQ`` gaps that they caused
     - 0

The testbench log of the run at the fix:

::

   PASS err_sop_open_storm: sim exit 0, compare exit 0, 75 s
         event log: 531 events planned, 19 beyond its 512 entries
         tb: 759 cells sent, 33 windows received (17 on link 0, 16 on link 1)
         tb: latency closing cell to first header bit: max 5517 ns, mean 2136 ns over 33 windows, 0 exempt, 0 unmatched
         tb: credit waits 0 words, errors 0

``err_sop_open_storm`` moved into the CI cases. ``make tb-short TB_JOBS=3``
passed 48 of 48 in 5 min 43 s, and the storm was its longest case (75 s,
then ``stall`` with 64 s). ``TB_JOBS`` now also sets how many cases run side
by side, which was the number of cores less one whatever it said.

``make ingress-test`` passed. Its ``ingress_core`` bench has a new test
with an ``SOP`` on an open window on 200 cells in a row over one flow per
lane while no lane takes an entry: 994 cycles for 199 cells at the fix,
2,967 cycles and a failed check on the RTL of 8b8f851. The bench now allows
a cell-path invalidation to be left out only where the flow's latest entry
is already one. Its fault 4 expects every invalidation and fails on the
fixed RTL, and a local copy of the RTL that never takes a flow off the list
also failed it. With a list of 8 flows ``err_sop_open_storm`` still failed
(245 lane entries, 2,226 cells at idle).

The list costs 519 LUT4 and 296 flip-flops in ``ingress_core`` (``make
ingress-synth``: 2,091 LUT4 and 1,640 FF, from 1,572 and 1,344), and its
clk_core Fmax alone fell from 132.31 to 123.53 MHz against the 120 MHz unit
target (the unit's out-of-context run of ``mk/ingress.mk``). The whole image
packs to 53,131 TRELLIS_COMB and 38,610 TRELLIS_FF (``make pack``), from
52,670 and 38,314 at 8b8f851, against a budget of 49,200 that was already
exceeded.

A storm over more flows than the list holds still loses credits.
``err_sop_open_new_flows`` (``make tb-open``) has the same shape with a new
flow on every ``SOP`` and fails alike before and after the fix: the lanes
took one entry per 258 ns, one window took 21,866 ns, 317 cell credits were
missing at idle and the event log held 214 entries. Taking such a storm at
line rate needs an invalidation that costs less than a cell time in the
engine, for example a write of state word 1 queued behind the lane's own
writes of the flow. That changes the lane protocol and its Murphi models and
was not attempted. ``make tb-open`` now lists ``err_sop_open_new_flows``
and ``reset_reg_first``.

Not run for this change: place and route of the whole image, line coverage,
the four-state run, the full-length runs and ``make model``. The reference
model was not changed. It predicts every window and event of both storms,
and we found no case where it disagrees with the specification.

   * - Check
     - Before (8b8f851)
     - After (fe11a3c)
   * - ``reset_reg_first``, ``make tb-open``
     - fails: ``ID reads 00000000 in the first transaction after the clk_reg reset``
     - passes, ``ID`` reads 4E524D31 in a read begun as ``rst_reg`` falls
   * - ``reset_reg``
     - passes with the testbench force (3.3 us)
     - passes with ``CONTROL`` bit 4, reset held 5.180 us
   * - ``make tb-short TB_JOBS=3 TB_CASES="--jobs 3"``
     - 47 passed (run A, f95efd7)
     - 48 passed, 0 failed, with ``reset_reg_first`` among them
   * - ``reg_block`` out of context (``make top-ooc``), clk_reg, clk_core
     - 80.55 MHz, 135.52 MHz
     - 82.79 MHz, 123.09 MHz (targets 67 and 120 MHz)
   * - ``clock_reset`` out of context, ``ref_clk``
     - 362.45 MHz
     - 356.25 MHz (target 33.3 MHz)
   * - ``make top-synth``, ``reg_block``
     - 1,376 LUT4, 2,004 FF, 3 DP16KD
     - 1,392 LUT4, 2,006 FF, 3 DP16KD
   * - ``make top-synth``, ``clock_reset``
     - 11 LUT4, 3 CCU2C, 25 FF
     - 22 LUT4, 7 CCU2C, 36 FF

No clk_core logic of the register block changed, so the lower clk_core
figure out of context is placement of the static placer, not a new path.
From the pin-level logs:

::

   75820000 ps FAIL reset clk_reg: ID reads 00000000 in the first transaction after the clk_reg reset    (before)
   77330000 ps CONTROL bit 4: clk_reg reset held 5.180 us
   78920000 ps reset clk_reg: first QSPI transaction 0 ns after the clk_reg reset ended, ID reads 4e524d31

The register bench (``make top-unit``, 93 checks) reads ``ID`` as the reset
ends, reads counter 0x0100 with ``qspi_cs_n`` falling 15 ns before the end of
the reset (its address phase ends during the clear, which the bench checks),
and checks every counter 2 us later. The clock and reset bench measures the
hold at 5,180 ns, 100 ns after the request, with every other domain out of
reset. Each new check of the register bench has a planted expected value in
``make top-unit`` that fails it. Two copies of the RTL were run once by hand
against the new register bench, outside any make target:

* the port held in reset during the clear again: ``ID in the first cycle
  after a clk_reg reset`` reads FFFFFFFF, and the counter read is ignored.
* the ``blank`` flag removed: the counter read during the clear returns
  0x12C, the count held before the reset.
* the hold left out of the clk_reg reset request: the pin-level
  ``reset_reg`` fails with ``CONTROL bit 4: no clk_reg reset within 1 us of
  the write`` and then runs into its 5,000 us limit.

``make tb-open`` now holds ``err_sop_open_storm`` alone, which still fails
as described above (two windows at 10.05 and 14.87 us, 2,041 of 2,340 cell
credits at idle). ``make lint`` is clean, ``make pack`` packs the image
(52,759 TRELLIS_COMB, 98 DP16KD), and row 4 of the planted bugs (in
``qspi_slave``) is still caught by the register bench.

Not run: the placed and routed image, so the new ``clk_reg`` to ``ref_clk``
crossing (a level, no bound) does not yet appear in a routed crossing
report; ``make tb-reset-full``; coverage and the netlist smoke test. The
pin-level cases do not read a counter during the clear, because at
12.5 MHz a read begun after the reset cannot reach it.

Error storm over new flows: lane invalidation bits
--------------------------------------------------

``err_sop_open_new_flows`` failed because every invalidation was a lane
item that fetched its flow's context and wrote it back, 16 tail words read
and 16 written in SRAM B with two turnaround cycles (34 clk_sram cycles,
255 ns) against a cell time of 64 ns. With a new flow on every ``SOP`` the
list of recent invalidations could not merge them, the lane queues filled,
the cell path stopped, and the receiver dropped credited cells when the
descriptor FIFO was full. At commit 9df117c the case still failed that way:
2,017 cell credits and 76 units at idle of 2,340 and 80, one window
missing, and 210 event log entries where the model expects 512.

Each lane now keeps one invalidation bit per flow it owns, in two DP16KD
(specification, Lane protocol, section Invalidations and mode writes). An
invalidation with no older item of its flow in the lane sets the bit and
leaves, with no fetch and no write-back, and the flow's next fetch takes
the bit and drops the tail. The lane cycle model was extended first and
found three new broken variants, and the lane unit testbench
``lane_invalidate_tb`` was written from the specification alone. Its rate
case took 200 invalidations of idle flows in 370 clk_core cycles with no
fetch and no write-back, where the lane before the change took about 7,500
cycles with 200 of each.

At commit fe7e0a5 the case passes and moved into the CI cases:

::

   PASS err_sop_open_new_flows: sim exit 0, compare exit 0, 84 s
         event log: 531 events planned, 19 beyond its 512 entries
         tb: 732 cells sent, 33 windows received (18 on link 0, 15 on link 1)
         tb: latency closing cell to first header bit: max 3739 ns, mean 1816 ns over 33 windows, 0 exempt, 0 unmatched
         tb: credit waits 0 words, errors 0

Every credit is back at idle and every window and event matches the model.
``make tb-short TB_JOBS=3`` passed 50 of 50 in 5 min 3 s on the same RTL.

The bits add two DP16KD to each lane, eight in all (106 in the image). The
lane alone places with the heap placer only: with the static placer it
stayed at 16.7 % RAM overlap and had not finished after 18 minutes, so
``make units-ooc`` places the lane by the heap placer. The message model
of the lanes and the engine (``formal/protocol.m``) still treats every
invalidation as a fetch and a write-back, and was not changed.

CI time
-------

The self-test and the 40 short cases of run A took 9 min 28 s with three
cases side by side. The 26 cases that CI ran before took 1,094 s in all,
the longest 132 s (``stall``). The 18 new CI cases took about 560 s: 479 s
for the seven with a compare (the longest ``reg_traffic``, 127 s), about
50 s for ``rx_loss_cell_limit`` and a few seconds for each of the eleven
planted transfers, which stop 2 us into the start-up reset. On 14 jobs the
run is bound by its longest case, which the new cases do not exceed, and the
added work is about 40 s per job, so ``make tb-short`` should grow by well
under the 4 minutes allowed. It was not run on 14 jobs, because the machine
is shared and at most four simulations ran side by side.

What was not run or not checked
-------------------------------

- A ``FLOW_CMD`` write while the previous command is busy (ignored and
  counted) was not provoked. ``FLOW_CMD_STATUS`` read 0 after each write.
- The link enable bits of ``CONTROL`` were only written back as 1.
- The mid-cell ingress loss stops the clock inside a cell that follows at
  least 16 idle words, so that every earlier cell has left the deserializer.
  A cut right behind another cell was not run.
- The first accepted cell is taken from the host's side as the first fault-free
  ``SOP`` cell. Its acceptance is shown by the compare with the model, not at
  the moment it is accepted.
- A transfer offered at the SRAM port in the first cycle after its reset is
  the clear's first write, watched at the pins. The testbench cannot offer
  an SRAM command itself.

Latency register, link enable and the closure cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases were written from the interface note for the RTL of commit
97c299f (arrival-stamped latency, link enable that only stops new windows,
``VERSION`` 1.0) by someone other than the RTL's author, and run at commit
343fa11. Each new check was seen to fail on a planted wrong expectation.

.. list-table::
   :header-rows: 1

   * - Case
     - Set
     - Time
     - Result
   * - ``lane_windows`` (600 one-cell windows of four flows of one lane)
     - CI
     - 32 s
     - pass, 604 latency samples paired with the pins
   * - ``link_enable`` (link 0 off for 60 us in mid-traffic)
     - CI
     - 64 s
     - pass. No window started on link 0 more than 14 us after the write,
       link 1 carried on, both links stayed in service, no loss or
       recovery bit was set, and link 0 took a window 0.07 us after its bit
       was set again. Every window and credit came back.
   * - ``links_stopped`` (both links off for 760 us)
     - CI
     - 102 s
     - pass, 8 samples and 2 register reads at 0xFFFF
   * - ``plant_latency_offset``, ``plant_link_enable``, ``plant_version``
     - CI
     - 15 to 60 s
     - fail as they must
   * - ``lane_fill`` (``lane_windows`` with 200 ``SOP_OPEN`` errors)
     - open
     - 42 s
     - fails: 35 of 604 windows lost (design review row 25)
   * - ``flow_cmd_busy``
     - open
     - 35 s
     - fails: 23 of 404 windows lost as in ``lane_fill``, and the second
       write did not meet the first busy
   * - ``rx_loss_back_to_back``
     - open
     - 26 s
     - fails: the cell before the cut one is lost (design review row 26)

Over every window sample of the CI cases, ``L - R x 11.111 ns`` lay
between 83.6 and 103.6 ns, inside the interface note's 60 to 190 ns. The
per-window check pairs each link's latency sample, through a design tap,
with the windows seen at the pins in order. The taps also check that every
lane queue entry crosses the two skid buffers unchanged and in order.

A debug run of ``lane_fill`` with a display of every lane entry and
descriptor (not committed) showed 71 descriptors of kind ``CELL_NOSLOT``,
cells that the host sent with credit while clk_rx held no slot, and the
lane queue full for 1,444 cycles. With the list of recent invalidations
put back into the ingress core, 10 of 604 windows were still lost.

