Integration and bring-up
========================

The normalizer sits between the host network processor and two pattern
engines. The host sends cells on the ingress link and gets its credits back
on four LVCMOS25 pins beside it. Each engine receives windows on one egress
link and answers with a status pair. Two synchronous SRAMs hold the flow
state and the tails, and the host's driver reaches the registers, the event
log and the interrupt through the QSPI port.

This note is for the board team and for the writer of the host driver. It
adds no behaviour. Every rule below is defined in the interface note or the
specification, and each step names the section that defines it. Where this
note and those sections seem to differ, they govern.

Board
-----

.. list-table::
   :header-rows: 1

   * - Item
     - What the board provides
     - Defined in
   * - Bank supplies
     - 2.5 V on banks 2, 3 and 6, and 3.3 V on banks 0, 1, 4, 7 and 8
     - Pin plan, Banks
   * - Boot flash
     - a 3.3 V quad-SPI part on SN and D0 to D3 of bank 8. The other
       configuration balls of bank 8 stay free.
     - Pin plan, Configuration pins in bank 8
   * - SRAM B select during configuration
     - ``sramb_ce_n`` held high by the board until configuration ends,
       because the device does not drive it before
     - Pin plan, Configuration pins in bank 8
   * - LVDS termination
     - the ingress pairs and both engine status pairs terminated on the
       board. No on-chip termination is set.
     - Pin plan, I/O settings
   * - ``ref_clk``
     - 25 MHz on W25, within 100 ppm, with a duty cycle of 40 to 60 % and
       under 0.1 ns of cycle-to-cycle jitter (assumed figures)
     - Specification, Asynchronous inputs and the reference clock
   * - ``reset_n``
     - a clean level from a supervisor. A low level resets every domain, and
       any glitch resets the image.
     - Specification, Asynchronous inputs and the reference clock
   * - Ingress skew
     - every data and frame pair within one UI (2 ns) of ``rx_clk`` at the
       device pins
     - Interface, Word format
   * - Engine status
     - a square wave of about 1 MHz from each engine while its receiver is
       locked
     - Interface, Engine status
   * - SRAM flight times
     - figures for both banks, so that the input delay of each DQ group can
       be set. The present delay (106 taps, 2.65 ns) rests on assumed
       flights of 0.8 to 1.2 ns.
     - Specification, SRAM controllers and SRAM timing budget

Every board, host and engine figure in the timing budgets is assumed,
because the board's traces and the far-end parts are not in the
requirements. The board team must confirm each one or send the real figure
(Specification, SRAM timing budget and Interface timing budgets).

Power-up and reset
------------------

After configuration every domain is in reset, because the reset
synchronizers power up asserted (Clocks and resets, Resets). Bring-up then
runs by itself in this order.

1. The three PLLs lock on ``ref_clk``. ``reset_n`` does not reset them. While
   any PLL is out of lock, every domain, the register side included, stays
   in reset (Clocks and resets, Resets).
2. Each domain leaves reset on the third edge of its own clock once
   ``reset_n`` is high and every PLL is locked. clk_tx waits in addition for
   the start sequence of the egress edge clock, 16 ``ref_clk`` cycles after
   the egress PLL locks (Clocks and resets, Egress edge clock).
3. The register port answers from the first clk_reg cycle after its reset
   (Specification, Resets). The statistics read zero for another 0.5 us
   while they are cleared (Interface, Statistics).
4. SRAM T is cleared, 1,048,576 words in 7.9 ms, and the lanes clear their
   invalidation bits in 11.4 us at the same time. ``STATUS`` bit 2 rises when
   both are done (Specification, Flow-state engine and Invalidations and
   mode writes).
5. Both egress links send the training pattern from the end of the clk_tx
   reset. Each goes in service once its engine's status has had an edge at
   least every 2 us for 20 us in a row (Interface, Engine status).
6. The ingress receiver trains on the host's training pattern, and
   ``STATUS`` bit 0 rises when it is trained (Interface, Training).
7. ``rx_ready`` rises once the ingress is trained, the flow-state clear is
   done and no domain on the ingress path is in reset, and the device grants
   its credits (Interface, Credit port).

Because a PLL out of lock holds clk_reg in reset, the register port answers
only while all three PLLs are locked. A port that never answers after
configuration therefore points at ``ref_clk``, a PLL or ``reset_n``, not at
the data path. The SRAM T clear sets the time to traffic. After a clk_core reset in
mid-traffic with the full clear, ``rx_ready`` came back 7,863 us after the
reset (run record "Pin-level loss, recovery, register and reset cases",
run C).

Ingress until rx_ready rises
----------------------------

While ``rx_ready`` is low the two sides behave as follows.

* ``crd_clk`` runs at 45 MHz once clk_core runs. ``crd_cell`` and ``crd_win``
  stay low and no credit is granted (Specification, Ports in reset, and
  Interface, Credit port).
* Cells sent now are ignored and not counted (Specification, Ports in reset).
* The host sends the training pattern on every data pair and the frame pair,
  words of frame and data 1111 and 0000 in turn (Interface, Training).
* ``STATUS`` shows the progress: bit 0 when the ingress is trained, bit 2
  when the flow-state clear is done, and bit 1 with ``rx_ready`` itself
  (Interface, Register map).

The host samples ``rx_ready`` at the rising edge of ``crd_clk``. Once it sees
it high, the host sends at least eight idle words before its first cell,
because the receiver accepts cells only after eight idle words in a row
(Interface, Training). The grant follows at once. It is one ``crd_cell``
pulse for every slot that the receiver holds and ``crd_win`` pulses for E
minus the units still outstanding, so 32 cell credits and 80 units at
start-up (Interface, Credit port). A pin returns one credit per rising edge
of ``crd_clk`` at most, so the grant of units takes about 1.8 us. The host
can send as soon as it holds the credits that its next cell needs. After a
clk_rx reset in mid-traffic the first credit pulse came 16 ns and the first
cell 126 ns after ``rx_ready`` (run record "Pin-level loss, recovery,
register and reset cases", section Resets).

Engine links
------------

A link sends the training pattern after reset and for as long as it is out
of service, words of 1111 and 0000 in turn on every data pair and the frame
pair (Interface, Word format and framing, and Engine status). The engine
trains on it, locks and starts its status square wave. The device puts the
link in service after 20 us of status edges, ``STATUS`` bit 4 or 5 rises,
and ``LSEQ`` in the window header counts from 0 on that link (Interface,
Window).

The engine's receiver must absorb the skew that the device and the board
leave. At the device pins a pair lies within 0.26 ns of its link clock, and
data pairs 6 and 7 of link 0 within 0.61 ns because they sit in bank 3.
With the board's own skew the engine must train over 1.37 UI either way on
link 0 and 1.16 UI on link 1, and its word alignment must resolve at least
three bits either way plus the spread of its own delays (Specification,
Egress timing budget).

An engine that restarts sees the training pattern at once. With the assumed
engine lock time of 20 us, the link is back in service about 40 us after
the restart (Specification, Engine link loss).

Registers before traffic
------------------------

The device has no register that must be written before traffic. ``E``, the
slot count and the clocks are fixed, both links are enabled by the reset
value of ``CONTROL``, and every flow starts cleared with no tail (Interface,
Register map and Flow context). A driver checks the device and sets up its
interrupts.

.. list-table::
   :header-rows: 1

   * - Register
     - Action
     - Expected value
   * - ``ID`` (0x0000)
     - read
     - 0x4E524D31
   * - ``VERSION`` (0x0001)
     - read
     - 0x00000100 for release 1.0
   * - ``STATUS`` (0x0003)
     - read until bits 1 and 2 are set, and bits 4 and 5 for the links that
       are connected
     - 0x0737 with both links in service and all PLLs locked
   * - ``CONTROL`` (0x0002)
     - read. Write only to disable a link or hold a domain in reset.
     - 0x00000300
   * - ``IRQ_STATUS`` (0x0004)
     - write 0xFF to clear what bring-up set
     - 0 afterwards, unless a cause is still present
   * - ``IRQ_ENABLE`` (0x0005)
     - write the bits that the driver handles
     -
   * - ``EVENT_COUNT`` (0x0020)
     - read
     - 0

The value 0x0737 is what ``tb_reg_traffic`` read in mid-traffic (run record
"Pin-level loss, recovery, register and reset cases", section Registers in
mid-traffic).

First traffic and the block RAM read order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 87 block RAMs that synthesis infers are read in the 36-bit mode, and we
do not know on which output pins the device returns the two halves of that
word (Specification, Block RAM layout). Synthesis takes bits 17 to 0 of
every 36-bit slice from DOA and bits 35 to 18 from DOB. A slice is bits
36k to 36k + 35 of the RAM word. Simulation cannot show the device's order,
so the first cells on a new board settle it. The link FIFOs have 18-bit
ports and do not depend on it.

.. list-table::
   :header-rows: 1

   * - Unit
     - RAM word
     - A swapped order shows as
   * - Register block
     - event word (32 bits), statistics counter with the last values of
       its sources
     - wrong event words, counters that do not count
   * - Ingress core
     - channel table entry, 69 bits
     - a channel's second cell meets a wrong entry and is dropped or
       counted as an error
   * - Page pool
     - 64 payload bits and 8 parity bits
     - wrong payload bytes
   * - Lane output buffers
     - 128-bit beat, byte 0 in bits 127 to 120
     - wrong header and payload, bad CRC at the engine
   * - Flow-state engine
     - SRAM B read pairs
     - tail parity failures

The event log is the test, because it needs no engine and each event is
written once and read once. We send the cells after the register checks
above, with credits as in Credit protocol, and on channels that have taken
no cell since the last clk_core reset, because their table entries still
read as zero in either order.

1. Send one cell without ``SOP`` on channel 5 for flow 0x12345, with
   ``SEQ`` 0, good ``HPAR`` and ``PPAR``. The device drops it as ``NO_SOP``.
2. Read ``EVENT_COUNT``, which must be 1, then ``EVENT_POP``.
3. Send one cell with ``SOP`` and ``EOP`` on channel 6 for flow 1, with
   ``SEQ`` 0 and 56 payload bytes, and capture the window at the engine of
   link 0 or 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Order as synthesized
     - Order swapped
   * - ``EVENT_POP`` after step 1
     - 0xA8B12345 (valid, cause 5, channel 5, flow known, flow 0x12345)
     - 0x8D142A2C, which reads as cause 1 on channel 40 with bit 18, one
       of the zero bits, set
   * - counter 0x0107 after step 1
     - 1
     - another value, which can change between two reads without traffic
   * - window header after step 3
     - 08 06 00 38 00 00 00 01 00 00 00 00 00 00 00 00
     - 00 00 00 00 00 0E 00 00 00 00 40 00 00 00 00 00, and the CRC fails

The swapped event word is the written word with bits 13 to 0 moved to 31
to 18 and bits 31 to 18 moved to 13 to 0. The flow has bit 13 set so that
the swapped word keeps bit 31 and is not taken for an empty log. In the
header the halves are exchanged in the slices at bits 35 to 0, 71 to 36
and 107 to 72. In the top slice (bits 127 to 108, only 20 bits wide) bits
125 to 110 are lost, so ``FLAGS`` and ``CHANNEL`` do not survive. The
swapped header assumes that the RAM inputs which nothing drives hold zero.
Bytes 14 and 15 are ``LSEQ``, which the link writes after the buffer, and
they read 0 on the first window of a link. The swapped column is worked out
from the slices that Yosys 0.69 gives these RAMs (register block, page
pool and lane output buffer, each synthesized alone) and was not
simulated.

If the order is swapped, no file in ``rtl/`` changes, because the RTL only
infers the RAMs and the order is decided where synthesis maps them. We
would first change the 36-bit read of our netlist RAM model
(``tb/verif/dp16kd_model.sv``, whose 36-bit block loads the word into
``{dob, doa}``) to return bits 17 to 0 on DOB, so that ``make
verif-netlist`` fails as the board does. The synthesis commands in
``mk/flow.mk`` (the image) and ``mk/verif.mk`` (the netlist run) then
exchange the DOA and DOB connections of every DP16KD whose
``DATA_WIDTH_B`` is 36 after ``synth_ecp5``, which leaves the link FIFOs
alone. The netlist run must pass again, and the test above must give
the first column. Ports of 18 bits, as in the link FIFOs
(``rtl/link_tx.sv``), would avoid the question but are no way out, since
the page pool alone would take 128 of the 120 block RAMs.

Credit protocol
---------------

The driver keeps four counts: cell credits ``C``, window units ``U``, the
running count of units spent ``S`` (modulo 65,536, sent in the ``UNITS``
field of every cell) and one ``SEQ`` per channel (modulo 256). The rules
are in the interface note, sections Credit port, Cell, Window rules and
Window units.

* At every rising edge of ``crd_clk`` with ``rx_ready`` high, ``C`` grows by
  one if ``crd_cell`` is high and ``U`` by one if ``crd_win`` is high.
* A cell is sent only while ``C`` is at least one, and costs one. A cell
  without credit is dropped as a protocol error, counted in 0x0102, and its
  credit is not returned.
* ``SEQ`` goes up by one for every cell sent on the channel, across packets.
* The driver counts the cells of each window as the device does. The cell
  with ``EOP``, or the 36th cell of a window, is the closing cell.
* A closing cell needs the window's charge ``max(4, ceil((16 + 64 + P + 4) /
  64))`` for ``P`` payload bytes, which is 4 units for 44 bytes, 10 for 512
  and 33 for 2,016. The driver takes the charge from ``U``, adds it to ``S``,
  and sends ``S`` in that same cell.
* A closing cell that waits for units must not hold back cells of other
  channels, another channel's closing cell that fits included. Waiting
  closing cells go oldest first, but a younger one goes when it fits and
  the oldest does not.
* When the oldest waiting closing cell lacks units, no other cell may go,
  and 11 us have passed with no cell sent and no unit back, the driver sends
  an abort cell on a channel with no packet open, and repeats it after every
  further 11 us of the same (Interface, Window units). The cell's ``UNITS``
  compare returns the charge of closing cells that the device dropped on
  their framing, credit or ``HPAR`` check.

A cell credit stands for a slot that the receiver already holds, so the
host never holds more than 32. Every cell that found a slot returns its
credit, whatever its outcome, once the device has taken the cell in and
handed the receiver a new slot. While the device cannot take cells in (a
lane queue full behind an error storm, for example) the returns stop, and
the host waits with nothing lost. The charge of a window that will never be
sent comes back through the ``UNITS`` compare on the next good cell
(Interface, Cell outcomes and Window units), or on the abort cell above when
the host has no other cell it may send. The driver does not reconcile its
counts after an error. When the device is idle and a good cell has
followed the last discarded window, the host holds 32 cell credits and 80
units (Verification, Expected-output format), which is a useful check for a
driver.

The credit-loop model assumes that the host can spend a returned credit
0.5 us after its pulse. At E = 80 the loop tolerates a 1 us host reaction or
a 1.5 us pipeline, but not both (Specification, Credit-loop model), so a
slower host falls below 7 Gb/s.

When ``rx_ready`` falls
~~~~~~~~~~~~~~~~~~~~~~~

The host voids every credit and clears ``C``, ``U``, ``S`` and every
channel's ``SEQ``, stops sending cells and sends the training pattern
(Interface, Credit port and Training). The device clears its own unit count
and expected ``SEQ`` values at the same time (Interface, Further rules).
Returns that fall due while ``rx_ready`` is low are dropped, and the grant
at the next rise already counts them.

Packets that were open on the host at the fall are lost. After an ingress
loss or a clk_rx reset each flushed channel drops cells until its next
``SOP``. After a clk_core, clk_sram or ``reset_n`` reset every channel is idle,
so a cell that continues a packet is a ``NO_SOP`` protocol error (Interface,
Cell outcomes and Further rules). The driver therefore starts every channel
with an ``SOP`` cell after ``rx_ready`` rises.

Losses and errors
-----------------

Losses
~~~~~~

.. list-table::
   :header-rows: 1

   * - Loss
     - What the host sees
     - Interrupt, events and counters
     - Driver action
   * - ingress clock, 1 us without a toggle
     - ``rx_ready`` falls (``STATUS`` bit 1). Open windows are
       discarded, closed windows go out. ``rx_ready`` rises within 50 us of
       the clock's return.
     - ``IRQ_STATUS`` bit 2, then bit 5 at recovery. ``FLUSH`` for every
       open window. Counter 0x0112.
     - as in When ``rx_ready`` falls. Nothing to write.
   * - engine link, 2 us without a status edge
     - ``STATUS`` bit 4 or 5 clears, ``rx_ready`` stays high, the other link
       carries every window and the credits throttle the host
     - ``IRQ_STATUS`` bit 3 or 4, then bit 6 or 7 at recovery. ``FLUSH``
       for every open window and ``LINK_LOG`` for the flows that the link
       may have lost. Counters 0x0113 or 0x0114, and 0x010A for windows
       dropped from its FIFO.
     - nothing for the credits. Packets of the flushed channels are lost
       and the channels drop cells until their next ``SOP``.
   * - both engine links
     - windows wait in the lanes and the credits stop the host.
       ``rx_ready`` stays high.
     - as above, for each link
     - none. Traffic resumes when a link is back in service.

The loss sequences are in the interface note, section Loss and recovery,
and in the specification, sections Ingress clock loss and Engine link loss.
A flow whose tail was invalidated sends its next window with ``DISC`` and no
tail, and a window that already left cannot be recalled, so the engines see
a gap in ``WSEQ`` (Specification, Engine link loss). In the pin-level cases
``rx_ready`` rose 25.2 us after the ingress clock returned, and the first
window on a recovered link started 20.2 us after the engine's first status
edge, with the engine model's lock time of about 1 us rather than the
assumed 20 us (run record "Pin-level loss, recovery, register and reset
cases", section Recovery times, commit f95efd7).

Cell and window errors
~~~~~~~~~~~~~~~~~~~~~~

Every error is counted, and the errors that discard a window also write an
event (Interface, Cell outcomes, Event log and Statistics). A discarded
window never reaches an engine, and the flow's next window carries no tail
and ``DISC``. Windows of the same packet that closed before the error go out
as normal.

.. list-table::
   :header-rows: 1

   * - Error
     - Event cause
     - Counter
     - What it points to
   * - framing error inside a cell
     - none
     - 0x0101
     - link bit errors or lost word lock
   * - cell without credit
     - none
     - 0x0102
     - a driver fault, because the credit is not returned
   * - ``HPAR`` wrong
     - none
     - 0x0103
     - link bit errors
   * - ``SEQ`` gap
     - 2 ``SEQ_GAP``
     - 0x0104
     - a cell lost on the link (counted in 0x0101 or 0x0103), or a ``SEQ``
       fault in the driver
   * - abort cell
     - 3 ``ABORT``
     - 0x0105
     - the host's own abort
   * - ``SOP`` on an open window
     - 4 ``SOP_OPEN``
     - 0x0106
     - a packet that the host cut short without an abort
   * - cell without ``SOP`` on an idle channel
     - 5 ``NO_SOP``
     - 0x0107
     - a driver fault, or a packet continued after a clk_core, clk_sram or
       ``reset_n`` reset
   * - ``PPAR`` wrong, ``VALID`` out of range
     - 1 ``PAYLOAD_PARITY``, 6 ``BAD_LENGTH``
     - 0x0108
     - link bit errors, or a length fault in the driver
   * - ``UNITS`` behind the device's count
     - 7 ``UNITS``
     - none beyond the event
     - a driver fault in the charge or the window count. The device takes
       the host's count and goes on.
   * - SRAM parity on a tail in use, or on a flow state
     - 8 ``TAIL_PARITY``, 9 ``STATE_PARITY``
     - 0x0111
     - an SRAM or board fault. A failed state is cleared.

Counter 0x0110 counts units returned by the ``UNITS`` compare, which is
normal after every discarded window that the host had charged.

Interrupt and event log
~~~~~~~~~~~~~~~~~~~~~~~

``irq_n`` is low while any enabled bit of ``IRQ_STATUS`` is set, and a write
of 1 clears a bit (Interface, Register map). Causes close together merge
into one interrupt (Clocks and resets, Clock-domain crossings), so the
counters, not the interrupt, give the number of losses. A handler works in
this order:

1. Read ``IRQ_STATUS``, and ``STATUS`` if any of bits 2 to 7 is set, to see
   which links and which ingress are up now.
2. For bit 0, read ``EVENT_COUNT`` and then ``EVENT_POP`` that many times.
   Each read removes the oldest event, and a word with bit 31 clear means
   the log was empty.
3. For bit 1, read ``EVENT_LOST``, which clears it.
4. Write the bits it has handled back to ``IRQ_STATUS``, and read
   ``EVENT_COUNT`` once more, since events may have arrived in between.

An event word holds the valid bit (31), the cause (30:27), the channel
(26:21), a flow-known bit (20) and the flow (16:0) (Interface, Event log).
A ``UNITS`` event and a ``SEQ`` gap with no open window carry no flow, and
``LINK_LOG`` carries channel 0. The log holds 512 events.

The latency register (``LATENCY_MAX``, 0x0116) gives the largest latency
since it was last read, in clk_core cycles of 11.111 ns. It leaves out 60 to
190 ns of the latency at the pins (Interface, Latency register), so a
reading of 883 or more means that a window may have passed the
specification's 10 us limit. A driver that reads it at a steady interval
watches the limit in the field.

Domain resets
-------------

``CONTROL`` holds one reset bit per domain. Bits 0 to 3 hold their domain in
reset until they are written back to 0, so a reset takes two writes. Every
write of ``CONTROL`` also sets the link enables in bits 8 and 9, and the
driver writes the enables it wants with each reset bit (Interface, Register
map). The effects are in the specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
     - What the host sees
   * - 0
     - clk_rx
     - as an ingress clock loss: ``rx_ready`` falls and open windows are
       flushed with ``FLUSH`` events. The receiver retrains when the bit is
       cleared. Counter 0x0112 does not count it.
   * - 1
     - clk_core
     - every data-path domain is reset. ``rx_ready`` falls, both links leave
       service, nothing is logged, and every flow starts again from a
       cleared context after the 7.9 ms SRAM T clear.
   * - 2
     - clk_sram
     - as bit 1
   * - 3
     - clk_tx
     - an engine link loss on both links, with its events. The links send
       training and return to service after 20 us of status edges.
   * - 4
     - clk_reg
     - see Register reset
   * - 8, 9
     - link 0, link 1 enable
     - a cleared bit stops new windows on the link. Windows already in its
       FIFO go out whole, and nothing is discarded or logged (Interface,
       Link enable).

``reset_n`` and a PLL out of lock reset every domain, the register side
included. The host then sees ``rx_ready`` fall, both links leave service,
and the register port ignores transactions until clk_reg leaves reset.

Register reset
~~~~~~~~~~~~~~

A write of ``CONTROL`` with bit 4 set resets clk_reg alone (Interface,
Register reset, and Specification, Register reset). It clears the event
log, the statistics and the interrupt state without touching the data path,
which runs on.

* The reset begins at most 0.25 us and ends at most 5.4 us after the rising
  SCK edge that carries the last data nibble of the write. The port
  ignores every transaction begun in that time, so the driver waits 5.4 us.
* Every register then holds its reset value. ``CONTROL`` is among them, so
  a domain held in reset through bits 0 to 3 is released and a disabled
  link is enabled again. A driver that uses those bits writes ``CONTROL``
  again, and it writes ``IRQ_ENABLE`` again.
* The counters read zero for 0.5 us after the reset while they are
  cleared (Specification, Statistics clear after a register reset).
* A ``FLOW_CMD`` written before the reset is applied.

The pin-level case ``reset_reg`` measured 5.18 us from the start of the
reset to its end (``make tb-short`` at commit fe11a3c).

Host commands
-------------

``FLOW_CMD`` takes the flow in bits 16:0 and the command in bits 19:18.
Command 0 reads the flow's state into the answer registers, command 1
invalidates the flow's tail, and commands 2 and 3 set the flow's mode to
normal or bypass (Interface, Flow commands). The driver reads ``FLOW_CMD_STATUS`` bit 0 before each write,
because a write while it is busy is ignored and counted. The invalidation
takes its place in the flow's order at the register write, within the
margin that Interface, Flow commands gives, so the flow's next window after
it carries no tail and ``DISC`` (Interface, Flow context and Requests that
meet).

What was checked
----------------

The sequences above were run at the pins in the pin-level testbench against
the reference model, not on a board: start-up, ``reset_n`` and each
domain reset alone in mid-traffic, the ingress clock lost inside a cell,
an engine link lost and recovered, both links lost followed by an ingress
loss, every register in mid-traffic, and an event log overflow (run record
"Pin-level loss, recovery, register and reset cases"). The engine model
locks after about 1 us of training, so the 20 us engine lock time is an
assumption. No host driver, board, engine or SRAM part has been tried.
