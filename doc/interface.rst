Interface
=========

This note fixes everything that can be seen at the pins and registers of the
normalizer image. A testbench written from it alone must be able to drive the
device and check every output. Bit 0 is the least significant bit of a field,
and byte 0 of a word is its most significant byte (the first byte on the wire).

Pin groups
----------

The ball-level plan is in the pin plan note. For a differential pair only the
true side appears as a top-level port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Bank
     - Use
   * - ``rx_clk``
     - in
     - LVDS
     - 6
     - forwarded 250 MHz DDR clock of the ingress link, on PCLKT6_0
   * - ``rx_frame``, ``rx_data[15:0]``
     - in
     - LVDS
     - 6
     - ingress frame and data, 500 Mb/s per pair
   * - ``crd_clk``, ``crd_cell``, ``crd_win``, ``rx_ready``
     - out
     - LVCMOS25
     - 6
     - credit port
   * - ``qspi_sck``, ``qspi_cs_n``
     - in
     - LVCMOS25
     - 6
     - register port clock and select
   * - ``qspi_io[3:0]``
     - inout
     - LVCMOS25
     - 6
     - register port data
   * - ``tx0_clk``, ``tx0_frame``, ``tx0_data[7:0]``
     - out
     - LVDS
     - 2, 3
     - egress link 0, 600 Mb/s per pair
   * - ``tx1_clk``, ``tx1_frame``, ``tx1_data[7:0]``
     - out
     - LVDS
     - 3
     - egress link 1
   * - ``eng_status[1:0]``
     - in
     - LVDS
     - 3
     - engine receiver status, one pair per link
   * - ``ref_clk``
     - in
     - LVCMOS25
     - 3
     - 25 MHz reference on LRC_GPLL0T_IN
   * - ``reset_n``
     - in
     - LVCMOS25
     - 3
     - board reset, asserted low
   * - ``irq_n``
     - out
     - LVCMOS25
     - 3
     - interrupt, asserted low
   * - ``sramt_*``
     - mixed
     - LVCMOS33
     - 0, 1
     - SRAM T: ``addr[20:0]``, ``dq[35:0]``, ``clk``, ``ce_n``, ``we_n``, ``adv``
   * - ``sramb_*``
     - mixed
     - LVCMOS33
     - 0, 4, 7, 8
     - SRAM B, same signals

Ingress link
------------

Word format
~~~~~~~~~~~

The host sends one 64-bit word per 8 ns on 16 data pairs and a frame pair,
four unit intervals (UI) of 2 ns per word. In UI ``t`` of a word (``t`` = 0 is
first) data pair ``p`` carries bit ``16 * (3 - t) + p`` of the word, so the
first UI carries bits 63 to 48 (bytes 0 and 1). The frame pair carries four
bits per word, one per UI.

The forwarded clock ``rx_clk`` is a 250 MHz clock with an edge at every bit
boundary. The board keeps the skew between any pair and ``rx_clk`` within
plus or minus one UI at the pins. The device trains a delay per pair, so the
phase of ``rx_clk`` relative to the data is free.

Framing
~~~~~~~

A cell is eight consecutive words. Its first word has frame bits 1111 and the
other seven have frame bits 0000. Between cells the host sends idle words
(frame 0000, data all zero), so cells may follow each other with no gap or any
number of idle words. A word with frame bits other than 1111 or 0000, or a
frame 1111 word inside a cell, is a framing error. The cell in progress is
dropped and counted, and the receiver waits for the next frame 1111 word.
A frame 1111 word inside a cell starts no cell. The cell it begins is lost
and its cell credit does not return, a driver fault like a cell sent without
credit.

Training
~~~~~~~~

While ``rx_ready`` is low the host sends the training pattern on every data
pair and the frame pair: words of 1111 and 0000 in turn. The device trains the
delay of each pair, aligns words on the frame pair and raises ``rx_ready`` only
when every other condition in Credit port is met. After it sees ``rx_ready``
high the host sends at least eight idle words before its first cell. The
receiver accepts cells only after eight consecutive idle words.

Cell
~~~~

Word 0 of a cell is the header. Words 1 to 7 carry payload bytes 0 to 55, byte
0 in bits 63 to 56 of word 1.

.. list-table:: Cell header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:47
     - ``FLOW``
     - flow number, 0 to 131,071
   * - 46:41
     - ``CHANNEL``
     - packet channel, 0 to 63
   * - 40
     - ``SOP``
     - first cell of a packet
   * - 39
     - ``EOP``
     - last cell of a packet
   * - 38
     - ``ABORT``
     - the host abandons the packet open on this channel. The cell carries no
       payload and closes no window.
   * - 37:32
     - ``VALID``
     - valid payload bytes in this cell, 1 to 56. Exactly 56 unless ``EOP``.
   * - 31:16
     - ``UNITS``
     - host's running count of window units spent, modulo 65,536, including
       the charge of this cell if it closes a window
   * - 15:8
     - ``SEQ``
     - per-channel cell sequence, modulo 256. It increases by one for every
       cell the host sends on the channel, across packets.
   * - 7:1
     - ``PPAR``
     - ``PPAR[k]`` makes the parity of payload word ``k + 1`` and itself even
   * - 0
     - ``HPAR``
     - makes the parity of the 64 header bits even

Valid bytes are the first ``VALID`` bytes of the payload. The rest are
ignored but are still covered by ``PPAR``. A packet is one ``SOP`` cell
followed by cells of the same channel up to and including an ``EOP`` cell (a
one-cell packet has both). ``FLOW`` is the same on every cell of a packet.

Window rules
~~~~~~~~~~~~

A window collects the valid bytes of consecutive cells of one packet. It
closes at the cell with ``EOP`` or at its 36th cell, whichever comes first, so
a packet longer than 2,016 bytes is split into windows of 36 cells and a last
shorter one. The host and the device count cells of a window the same way.
The cell that closes a window is its closing cell.

Cell outcomes
~~~~~~~~~~~~~

The device checks each cell in the order below and takes the first outcome
that applies. A cell that found a slot returns its credit whatever its
outcome, as Credit port gives, and only a cell that found none returns nothing.
Each error outcome is counted in its statistics register, and the outcomes
marked with an event also write an error event (see Event log).

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - framing error inside a cell
     - cell dropped. A word with bad frame bits outside a cell is counted
       and returns nothing.
   * - no free slot was credited to the host
     - cell dropped as a protocol error, no credit returned
   * - ``HPAR`` wrong
     - cell dropped. The channel is unknown, so nothing else changes.
   * - ``SEQ`` is not the channel's expected value
     - the channel's open window (if any) is discarded with an event of cause
       ``SEQ_GAP``, the channel drops cells until its next ``SOP``, and the
       expected value becomes ``SEQ + 1``. The cell then goes on through the
       rows below, so a ``SOP`` cell starts a new packet.
   * - ``ABORT``
     - the open window is discarded with an event of cause ``ABORT``, and the
       channel drops cells until its next ``SOP``
   * - ``SOP`` on a channel with an open window
     - the open window is discarded with an event of cause ``SOP_OPEN``, and
       the cell starts a new packet
   * - not ``SOP`` on a channel with no open window
     - cell dropped. If the channel is not already dropping until ``SOP``,
       this is a protocol error with an event of cause ``NO_SOP``.
   * - a ``PPAR`` bit wrong
     - the open window, including this cell, is discarded with an event of
       cause ``PAYLOAD_PARITY``, and the channel drops cells until its next
       ``SOP``
   * - ``VALID`` out of range, or less than 56 without ``EOP``
     - handled as a ``PPAR`` error, with cause ``BAD_LENGTH``
   * - otherwise
     - the cell is stored and appended to its window

A discarded window never produces output. Its flow's tail is invalidated in
order with the flow's windows (see Flow context), so the flow's next window
carries no tail and the ``DISC`` flag. Windows of the same packet that closed
before the error go out as normal. After a ``SEQ`` gap with no open window
the flow of the lost cells is unknown, so the event carries no flow and no
tail is invalidated.

Further rules
~~~~~~~~~~~~~

The rules below complete the cell outcomes, the losses and the statistics.

* An open window exists from a ``SOP`` cell to its ``EOP`` cell. After a
  window closes at its 36th cell the next, still empty, window of the packet
  is open, so an abort, a ``SOP`` or a flush then discards it with an event.
* Every ``SEQ`` gap puts the channel in the drop-until-``SOP`` state before
  the cell is handled further, so the rest of a broken packet writes no
  ``NO_SOP`` events.
* A ``NO_SOP`` cell also puts the channel in the drop-until-``SOP`` state, so
  a broken packet writes one ``NO_SOP`` event. The event carries the cell's
  flow.
* A ``SOP`` that discards an open window then goes on through the payload
  checks as the first cell of its packet.
* An abort cell on a channel with no open window writes no event but is
  counted.
* The window's flow is the flow of its ``SOP`` cell.
* Every event of a discarded window (``PAYLOAD_PARITY``, ``SEQ_GAP``,
  ``ABORT``, ``SOP_OPEN``, ``BAD_LENGTH``, ``FLUSH``) carries that window's
  flow.
* The ``UNITS`` compare runs on every cell that passes the framing, credit
  and ``HPAR`` checks. A ``UNITS`` event carries the cell's channel and no
  flow. Counter 0x0110 counts units returned.
* At reset and whenever ``rx_ready`` falls the device clears ``D`` and
  every channel's expected ``SEQ``.
* An ingress loss and a ``clk_rx`` reset write a ``FLUSH`` event for every
  open window, as an engine link loss does, and each flushed channel drops
  cells until its next ``SOP``.
* A link loss and a ``clk_tx`` reset apply one invalidation, and write one
  ``LINK_LOG`` event (channel 0, with its flow), for every entry of the
  link's log and every window in the link FIFO that never started, with no
  merging of entries of one flow. The log holds the last 128 windows that
  started on the link since its previous loss or ``clk_tx`` reset. A window
  starts when the link takes its first word for the pins while in service,
  six ``clk_tx`` cycles (40 ns) before that word enters the pin register.
  A window cut at the pins has therefore started and is named once, by the
  log. A window whose first word was taken less than 40 ns before the link
  stopped sending is in the log although none of its words reached the
  pins.
* A window written to a link FIFO is sent if all its words leave the pins
  before the link stops sending it, and discarded otherwise. A loss stops
  the link after the word that is entering its pin register, and a
  ``clk_tx`` reset stops it at once. A reset in the 3.3 ns after the last
  bit of a window has left the pins still counts the window as discarded.
  Counters 0x010B and 0x010C count the windows sent, 0x0119 and 0x011A the
  bypass windows among them, and 0x010A every window discarded, so each
  window counts once. The order of one clean-up's ``FLUSH`` and
  ``LINK_LOG`` events in the event log is free.
* A ``clk_core``, ``clk_sram`` or ``reset_n`` reset writes no event and
  changes no counter for what it discards, and leaves every channel idle.
* Counters 0x0112 to 0x0114 count losses found by the monitors, not resets.
* A ``FLOW_CMD`` mode write of the mode the flow already has is not a mode
  change and keeps the tail.
* An invalidation of a flow that has never sent a window gives its first
  window ``DISC``.

Window units
~~~~~~~~~~~~

The device keeps its own count ``D`` of units, modulo 65,536. It adds the
charge of every window it closes, computed from the window's payload by the
formula in Credit port. After handling each cell with a good ``HPAR`` it
compares ``UNITS`` with ``D``. A difference ``UNITS - D`` (modulo 65,536)
from 1 to 32,767 is the charge of windows that will never be sent, so the
device returns that many units at once and adds them to ``D``. A difference of
32,768 or more is a protocol error. The device then sets ``D`` to ``UNITS``
and writes an event of cause ``UNITS``.

A closing cell that the device drops on the framing, credit or ``HPAR`` check
runs no compare, so its charge stays owed until a later cell runs one. A host
whose every waiting cell is a closing cell short of units would then wait for
good. The host therefore follows this rule: when it holds fewer units than its
oldest waiting closing cell needs, may send no other cell, and has neither
sent a cell nor received a unit for 11 us with ``rx_ready`` high, it sends
one abort cell on a channel on which it has no packet open. It sends another
after every further 11 us of the same. The cell has ``ABORT`` set, ``SOP`` and ``EOP`` clear, ``VALID`` 56,
the channel's next ``SEQ``, the host's ``UNITS`` unchanged (it closes nothing)
and good parities. ``FLOW`` and the payload are not used.

Such a cell costs one cell credit, which returns as for any cell, and one step
of the channel's ``SEQ``. The device counts it in 0x0105 and writes no event,
because the channel has no open window, and the channel drops cells until its
next ``SOP``, with which its next packet begins anyway. Its compare returns
``UNITS - D`` units at once, counts them in 0x0110 and adds them to ``D``. That
difference is the charge of the closing cells that the device dropped before
the compare, never a unit of a window that it charged, so an abort cell sent
without need returns nothing. If the chosen channel lost a cell, the abort
cell finds the ``SEQ`` gap as the channel's next cell would.

The 11 us cover the latency limit of 10 us from a closing cell at the pins to
its window's first byte, the first 64 bytes on the link (0.11 us) and the
pulse on ``crd_win``. A window that the device charged therefore returns its
first unit within 11 us of its closing cell, and one at least every 0.11 us
from then until its last byte. Outside losses and resets, 11 us with no cell
sent and no unit back mean that every unit still owed is the charge of a
dropped closing cell, and the wait keeps abort cells out of normal traffic.

Credit port
-----------

``crd_clk`` is a free-running 45 MHz clock. ``crd_cell``, ``crd_win`` and
``rx_ready`` change on its falling edge only, a reset included, and are sampled
by the host on its rising edge. A clk_core reset therefore takes them low at
the next falling edge of ``crd_clk``. Each rising
edge with ``crd_cell`` high returns one cell credit, and each with ``crd_win``
high returns one window unit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rx_ready``
     - high while the ingress is trained, the flow-state clear after reset is
       done, and no domain on the ingress path (clk_rx, clk_core, clk_sram) is
       in reset. When it falls the host voids all credits and clears its
       counts, ``UNITS`` and every channel's ``SEQ``.
   * - ``crd_cell``
     - one cell credit (one free slot handed to the receiver) per pulse
   * - ``crd_win``
     - one window unit (64 egress bytes) per pulse

The charge of a window with ``P`` payload bytes is
``max(4, ceil((16 + 64 + P + 4) / 64))`` units. For example 4 units for 44
bytes, 10 for 512, 25 for 1,500 and 33 for 2,016. The host spends the charge
when it sends the closing cell and must not send a closing cell without it.
A closing cell that waits for units must not hold back cells of other
channels, including another channel's closing cell that fits. Waiting closing
cells go oldest first, but a younger one goes when it fits and the oldest does
not. A host that may send nothing but closing cells short of units follows
the rule on abort cells in Window units.

The host sends a cell only with a cell credit in hand. A cell credit stands
for a free slot that the receiver already holds, and the receiver holds at
most 32, so the host never holds more than 32 cell credits. The pool has
2,340 slots, and the window credit pool E is 80 units.

Return rules:

* A cell credit returns for every cell that took a slot, whatever its
  outcome, once the device has taken in the cell and handed the receiver a
  free slot in its place. While the device waits to take cells in (behind a
  full lane queue, for example) or every slot is in use, the returns wait as
  well, so the host stops before the receiver runs out of slots.
* For each window the device returns one unit for every 64 bytes that leave
  the link FIFO and the rest of the charge when the window's last byte leaves
  it, so
  it returns exactly the charge whatever the real tail length was. A unit can
  therefore come back up to 50 ns before its bytes reach the pins. A window
  discarded from the FIFO of a lost link returns the rest of its charge at
  once. A window discarded before it closed was never charged by the device,
  and the host's charge for it comes back through the ``UNITS`` compare.
* Units found by the ``UNITS`` compare return at once.

When ``rx_ready`` rises, the device grants only what is free at that moment:
one ``crd_cell`` pulse for every slot that the receiver holds (32 unless the
pool has fewer free) and ``crd_win`` pulses for E minus the units still
outstanding. Returns for older windows then follow as normal,
so no credit is granted twice. No pulse is sent while ``rx_ready`` is low.
Returns that fall due while ``rx_ready`` is low are dropped, because the grant
at the next rise already counts them.

Egress links
------------

Word format and framing
~~~~~~~~~~~~~~~~~~~~~~~

Each link sends one 32-bit word per 6.67 ns on 8 data pairs and a frame pair,
four UI of 1.67 ns per word. In UI ``t`` data pair ``p`` carries bit
``8 * (3 - t) + p``, so the first UI carries byte 0 of the word. ``txN_clk``
is a 300 MHz clock with an edge at every bit boundary, launched from the same
edge clock as the data.

Every word of a window has frame bits 1111. The window's bytes fill the words
in order and the last word is padded with zero bytes. At least one idle word
(frame 0000, data zero) separates two windows, and the training pattern from
the first window after it. While the link is out of
service it sends the training pattern, words of 1111 and 0000 in turn on every
data pair and the frame pair.

Window
~~~~~~

A window is a 16-byte header, the tail, the new payload and a CRC-32.

.. list-table:: Window header
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - ``FLAGS``
     - bit 0 ``DISC`` (the flow's tail was invalidated before this window),
       bit 1 ``BYPASS`` (the flow is in bypass mode, see Flow modes),
       bit 2 ``CONT``
       (the window continues a packet split in an earlier window), bit 3
       ``END`` (the packet ends in this window), bits 7 to 4 zero
   * - 1
     - ``CHANNEL``
     - ingress channel of the packet
   * - 2, 3
     - ``PAYLOAD_LEN``
     - new payload bytes, 1 to 2,016
   * - 4 to 7
     - ``FLOW``
     - flow number, zero-extended
   * - 8 to 11
     - ``WSEQ``
     - per-flow window sequence. It starts at 0 for a cleared flow and
       increases by one for every window of the flow, including discarded
       ones that reached their lane.
   * - 12
     - ``TAIL_LEN``
     - tail bytes, 0 to 64
   * - 13
     - reserved
     - zero
   * - 14, 15
     - ``LSEQ``
     - per-link window count modulo 65,536, from 0 when the link enters
       service

The CRC is CRC-32 as used by Ethernet (polynomial 0x04C11DB7, reflected,
initial value and final XOR 0xFFFFFFFF) over the header, the tail and the
payload. It is sent least significant byte first. A window is therefore
``16 + TAIL_LEN + PAYLOAD_LEN + 4`` bytes long, at most 2,100.

Multi-byte header fields are big-endian.

Engine status
~~~~~~~~~~~~~

Each engine drives its status pair with a square wave of about 1 MHz while its
receiver is locked, and holds it at either level otherwise. The device takes a
link out of service when it sees no edge for 2 us. A gap of 2.01 us or less
between status edges keeps a link in service, and one of 2.03 us or more
takes it out. It puts a link in service once the status has had an edge at
least every 2 us for 20 us in a row. A link sends the training pattern after
reset and for as long as it is out of service, so an engine that restarts can
always lock.

Link enable
~~~~~~~~~~~

A link whose ``CONTROL`` enable bit is 0 takes no new window. The window it
is sending and the windows already in its link FIFO go out whole, their
units return as their bytes leave, and the link then sends idle words
(frame 0000). Clearing the bit discards nothing, invalidates no flow, writes
no event and raises no interrupt, and the other link carries every window
while the credits throttle the host. When the bit is set again, the link
takes windows from the next scheduling decision on, if it is in service. The
bit does not affect the training pattern, the status monitor or a loss,
which are handled as on an enabled link. With both bits 0, windows wait in
the lanes and the credits stop the host.

Order between windows
~~~~~~~~~~~~~~~~~~~~~

Windows of one flow start on the links in ``WSEQ`` order. Either link can carry
any window, and the order between flows is free.

Flow context
------------

Every flow has a context of 32 bytes of state and a tail of up to 64 bytes. A
cleared flow has no tail, ``WSEQ`` 0 and no pending ``DISC``. The flow's
windows are processed in the order in which their closing cells arrived, with
each invalidation at the point where its cause arrived:

* A window carries the flow's tail if it is valid, otherwise no tail. It
  carries ``DISC`` if an invalidation came since the flow's previous window.
* The new tail is the last ``min(64, tail + payload)`` bytes of the tail
  followed by the payload, so a window shorter than the tail keeps part of the
  old tail. The new tail is valid, ``DISC`` is cleared and ``WSEQ`` increases.
* An invalidation makes the tail invalid and sets ``DISC`` for the next window.
  Its position in the order is the cell that caused it (ingress errors), the
  register write that requested it (host commands), or the loss event (link and
  ingress losses).
* A tail whose bytes in use fail their SRAM parity check is dropped. The window
  goes out without it and with ``DISC``, and an event of cause
  ``TAIL_PARITY`` is written. A tail that an invalidation has made invalid
  is not in use, even while SRAM B still holds it.

Lane assignment
~~~~~~~~~~~~~~~

Flow ``f`` is handled by lane ``(f ^ f >> 2 ^ f >> 4 ^ ... ^ f >> 16) & 3``,
the exclusive OR of the flow's nine two-bit groups.

Loss and recovery
-----------------

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - ingress clock lost for 1 us
     - ``rx_ready`` falls, open windows are discarded and their flows
       invalidated, windows already closed go out. After the clock returns
       and the host sends training, ``rx_ready`` rises within 50 us.
   * - engine status without an edge for 2 us
     - the link goes out of service and sends training. Its queued windows
       are discarded and their flows invalidated, as are the flows of the
       last 128 windows it started, which cover at least its last 4 us. All open windows are discarded and
       their flows invalidated, and each such channel drops cells until its
       next ``SOP``. ``rx_ready`` stays high. From the loss until these
       invalidations are done the device takes no cell, so the cells of that
       time wait for their credits, up to 2.7 us for one link and 4.5 us
       for both while the lanes hold no windows, and longer while a lane
       holds windows that wait for their fetches or for a link
       (specification, Engine link loss).

A cell is taken only if the forwarded clock runs on long enough to carry it
through the receiver, whose deserializer, aligner and parser stop with
``rx_clk``. We count the whole words (8 ns each) that follow the cell's last
word at the pins up to the last edge of ``rx_clk``, whatever those words
carry:

.. list-table::
   :header-rows: 1

   * - Words after the cell's last word
     - Outcome
   * - 11 or more (88 ns)
     - the cell is taken
   * - 9 or 10
     - taken or lost, depending on the phase of the receiver's clock divider
       to the words and on the pairs' skews, which the interface leaves free
   * - 8 or fewer
     - the cell is lost

A taken cell is taken whole, with every payload byte, at whatever edge
``rx_clk`` stops. A lost cell is handled as a cell cut by the loss. It writes
no event and changes no counter, and its channel's open window is flushed
with the others.
A closing cell that is lost closes nothing, so its flow's next window carries
``DISC`` only if another of its windows was flushed. The cell credit and the
window units that the host spent on it are voided with all other credits when
``rx_ready`` falls. The device never charged the window, and it hands the
receiver's slots back at the loss, so the grant at the next rise of
``rx_ready`` counts them again and nothing is owed. A host that must have a
cell taken sends 11 words after it, idle words included, before it may stop
the clock.

The full sequences are in the specification, section Loss and recovery.

Register port
-------------

QSPI protocol
~~~~~~~~~~~~~

The port is a QSPI slave in mode 0 with all phases on four lines, ``qspi_io[0]``
the least significant bit of each nibble, most significant nibble first. SCK
may run at up to 12.5 MHz and is sampled by the device's 50 MHz register clock.
``qspi_cs_n`` must be high for at least 100 ns between transactions.

.. list-table::
   :header-rows: 1

   * - Phase
     - Nibbles
     - Content
   * - command
     - 2
     - 0x02 write, 0x0B read
   * - address
     - 4
     - 16-bit register address
   * - turnaround (read only)
     - 4
     - the host releases ``qspi_io``
   * - data
     - 8
     - 32-bit value, most significant nibble first

The host drives nibbles that change on the falling edge of SCK, and the device
samples them on its rising edge. Rising edges 1 to 10 of a read carry the
command, the address and the turnaround. The device drives ``qspi_io`` after
edge 10, the host samples the data nibbles on edges 11 to 18, and the device
changes each nibble after the edge at which the host sampled the previous
one. The
output is valid at most 70 ns after that rising edge, so the host has at least
10 ns of setup at 12.5 MHz. Any other command or a transaction cut short is
ignored. A write that ends before its 8th data nibble is not applied.

Register reset
~~~~~~~~~~~~~~

A clk_reg reset begins at most 0.25 us after the rising SCK edge that
carries the last data nibble of a write with ``CONTROL`` bit 4 set, and ends
at most 5.4 us after that edge. The port ignores transactions begun during
the reset and answers from the first clk_reg cycle after it, so the host
waits 5.4 us before its next transaction. The data path runs on, but
``CONTROL`` returns to its reset value with the other registers. A domain
that the host held in reset through bits 0 to 3 is released, and a link it
had disabled is enabled again, so a host that uses those bits writes
``CONTROL`` again after the reset.

Register map
~~~~~~~~~~~~

Addresses are of 32-bit registers. Unlisted addresses, and unlisted bits of a
register, read as zero and ignore writes. Every RW and RW1C register resets to
zero except ``CONTROL`` bits 8 and 9, which reset to 1. The port answers only
while all three PLLs are locked, because a PLL out of lock resets clk_reg, so
``STATUS`` bits 11:8 read 0x7 in every answered read. Interrupt causes close
together set their bit once, so the statistics, not ``IRQ_STATUS``, give the
number of losses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E524D31
   * - 0x0001
     - ``VERSION``
     - RO
     - release number, bits 15:8 major and bits 7:0 minor, bits 31:16 zero
       (release 1.1 reads 0x00000101)
   * - 0x0002
     - ``CONTROL``
     - RW
     - bit 0 reset clk_rx, bit 1 reset clk_core, bit 2 reset clk_sram,
       bit 3 reset clk_tx, bit 4 reset clk_reg, bit 8 link 0 enable, bit 9
       link 1 enable (both 1 after reset; see Link enable). Bits 0 to 3 hold their domain in
       reset until written back to 0. A write with bit 4 set changes no
       other bit and starts a clk_reg reset of 5.12 us, after which every
       register holds its reset value, bit 4 included. See Register reset.
   * - 0x0003
     - ``STATUS``
     - RO
     - bit 0 ingress trained, bit 1 ``rx_ready``, bit 2 flow-state clear
       done, bit 4 link 0 in service, bit 5 link 1 in service, bits 11:8
       PLL lock (core, sram, egress, spare zero)
   * - 0x0004
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 event log not empty, bit 1 event log overflow, bit 2 ingress
       loss, bit 3 link 0 loss, bit 4 link 1 loss, bit 5 ingress recovered,
       bit 6 link 0 recovered, bit 7 link 1 recovered. Bits 3 and 4 are set
       whenever the link leaves service, a clk_tx reset included, but not by
       a reset of clk_core or clk_sram. Bits 6 and 7 are set whenever it
       enters service, after power-up and every reset included. Bits 2 and 5
       are set only by a loss of the ingress clock while ``rx_ready`` is high
       and by the rise of ``rx_ready`` after it.
   * - 0x0005
     - ``IRQ_ENABLE``
     - RW
     - same bits. ``irq_n`` is low while any enabled status bit is set.
   * - 0x0010
     - ``FLOW_CMD``
     - WO
     - bits 16:0 flow, bits 19:18 command (0 read flow state, 1 invalidate
       tail, 2 set mode normal, 3 set mode bypass), other bits ignored
   * - 0x0011
     - ``FLOW_CMD_STATUS``
     - RO
     - bit 0 busy, bit 1 read done, bit 2 read aborted, bits 7:4 tag of the
       last read accepted. See Flow commands.
   * - 0x0012
     - ``FLOW_READ_FLOW``
     - RO
     - answer of the last read: bits 16:0 flow, bits 23:20 tag
   * - 0x0013
     - ``FLOW_READ_STATE``
     - RO
     - bits 6:0 tail length, meaningful only while bit 8 is set, bit 8 tail
       valid, bit 9 ``DISC`` pending, bits 13:12 mode, as in state word 1
   * - 0x0014
     - ``FLOW_READ_WSEQ``
     - RO
     - ``WSEQ`` of the flow's next window
   * - 0x0015
     - ``FLOW_READ_WINDOWS``
     - RO
     - windows sent by the flow, state word 2
   * - 0x0016, 0x0017
     - ``FLOW_READ_BYTES``
     - RO
     - payload bytes sent by the flow, bits 31:0 and 63:32 (state words 3
       and 4)
   * - 0x0020
     - ``EVENT_COUNT``
     - RO
     - entries in the event log, 0 to 512
   * - 0x0021
     - ``EVENT_POP``
     - RO
     - oldest event, removed by the read. Zero if the log is empty.
   * - 0x0022
     - ``EVENT_LOST``
     - RC
     - events lost because the log was full
   * - 0x0100 to 0x011F
     - statistics
     - RO
     - 32-bit wrapping counters, see Statistics
   * - 0x0116
     - ``LATENCY_MAX``
     - RC
     - largest window latency, see Latency register

Event log
~~~~~~~~~

An event is one 32-bit word: bit 31 valid, bits 30:27 cause, bits 26:21
channel, bit 20 flow known, bits 19:17 zero, bits 16:0 flow.

.. list-table::
   :header-rows: 1

   * - Cause
     - Name
     - Meaning
   * - 1
     - ``PAYLOAD_PARITY``
     - a ``PPAR`` bit was wrong
   * - 2
     - ``SEQ_GAP``
     - a cell of the channel was lost
   * - 3
     - ``ABORT``
     - an abort cell discarded an open window
   * - 4
     - ``SOP_OPEN``
     - a ``SOP`` arrived on a channel with an open window
   * - 5
     - ``NO_SOP``
     - a cell without ``SOP`` on a channel with no open window
   * - 6
     - ``BAD_LENGTH``
     - ``VALID`` out of range
   * - 7
     - ``UNITS``
     - ``UNITS`` ran behind the device's count
   * - 8
     - ``TAIL_PARITY``
     - a tail in use failed its SRAM parity
   * - 9
     - ``STATE_PARITY``
     - the flow state failed its SRAM parity and was cleared
   * - 10
     - ``FLUSH``
     - an open window was discarded by a loss flush
   * - 11
     - ``LINK_LOG``
     - a flow was invalidated because a lost link may have missed it

``TAIL_PARITY`` and ``STATE_PARITY`` events carry channel 0 and the flow.

Statistics
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x0100
     - cells stored and appended to a window
   * - 0x0101
     - framing errors
   * - 0x0102
     - cells without credit
   * - 0x0103
     - header parity errors
   * - 0x0104
     - sequence gaps
   * - 0x0105
     - aborts
   * - 0x0106
     - ``SOP`` on an open channel
   * - 0x0107
     - cells dropped without ``SOP``
   * - 0x0108
     - payload parity and length errors
   * - 0x0109
     - windows closed
   * - 0x010A
     - windows discarded
   * - 0x010B, 0x010C
     - windows sent on link 0, link 1
   * - 0x010D, 0x010E
     - window bytes sent on link 0, link 1, in units of 64 bytes, counted
       across windows (a clk_tx reset drops the remainder)
   * - 0x010F
     - invalidations from ingress errors, flushes, link logs and ``FLOW_CMD``
       command 1. A mode change counts only as a mode write, in 0x011B.
   * - 0x0110
     - ``UNITS`` returns
   * - 0x0111
     - tail and state parity errors
   * - 0x0112
     - ingress losses
   * - 0x0113, 0x0114
     - link 0 losses, link 1 losses
   * - 0x0115
     - ignored ``FLOW_CMD`` writes
   * - 0x0116
     - not a counter, see Latency register
   * - 0x0117, 0x0118
     - underruns on link 0, link 1 (see Link underruns)
   * - 0x0119
     - bypass windows sent on either link
   * - 0x011A
     - payload bytes of bypass windows sent on either link
   * - 0x011B
     - mode writes applied
   * - 0x011C
     - windows and mode writes that found a reserved mode

Addresses 0x011D to 0x011F read as zero. Only a clk_reg reset (``reset_n``
low, a PLL out of lock or ``CONTROL`` bit 4) clears the counters, and a reset
of another domain through ``CONTROL`` leaves them. The clear takes 0.6 us
after the reset ends, and a counter read in that time returns zero. A
counter includes an event at most 2 us after it occurred.

Link underruns
~~~~~~~~~~~~~~

A link starts a window once the window's first two 16-byte entries are in its
link FIFO. If the FIFO runs dry later in the window, the link sends idle words
(frame 0000, data zero) until the next entry arrives and then goes on with the
window, so the engine sees the window broken by a gap. Every such run of idle
words inside one window is one underrun. The window's bytes, CRC and ``LSEQ``
are those it would have had without the gap, and it counts as sent in 0x010B
or 0x010C. A link out of service counts no underruns.

Latency register
~~~~~~~~~~~~~~~~

``LATENCY_MAX`` holds the largest latency of the windows sent since it was
last read. Bits 15:0 give it in clk_core cycles (90 MHz, 11.111 ns), and bits
31:16 read as zero. It reads zero after ``reset_n`` and when no window was
sent since the last read.

The device measures every window that starts on a link in service. The
ingress core records a free-running 32-bit clk_core cycle count when it
takes the closing cell's descriptor from the crossing, and the count travels
with the window's lane entry. Any time the closing cell then waits, in front
of a full lane queue, in the lane or for a link, is therefore part of the
latency. The count stops when the egress scheduler sees, through the link
FIFO's count of entries sent, that the window's first FIFO entry (header
bytes 0 to 15) has left the FIFO for the link. The latency is the
difference. A latency of 65,535 cycles (728 us) or more reads 0xFFFF, which
holds for every wait shorter than 2^32 cycles (47 s).

``L`` is a window's latency at the pins, from the start of the closing
cell's last bit on the latest pair to the first header bit at the link pins,
and ``R`` is the window's sample. The count starts after the deserializer,
word alignment, the parser and the descriptor crossing, and stops between
1 ns before and 9 ns after the first header bit at the pins, because the
crossing of the entry count into clk_core takes about as long as the link's
output stages and serializer. A testbench should expect ``L - R x 11.111 ns``
between 60 and 190 ns for every window, whatever the window waited, so the
register never reads high. The run record "Pin-level loss, recovery,
register and reset cases" gives the measured range.

When every window's offset lies in that range, the largest ``R`` over an
interval and the largest ``L`` over the same windows obey the same bounds. A
testbench can therefore compare a read of ``LATENCY_MAX`` with its own largest
``L`` since the previous read, except where the largest ``L`` is 728 us or
more, when the register reads 0xFFFF.

A read returns the largest latency of the windows whose samples reached the
register clock before the read's address phase ended, and clears it. Samples
that arrive later are kept for the next read, so every window is reported by
exactly one completed read. A read cut short does not clear. A read whose
address phase ends 1 us or more after a window's first header bit left the
pins includes that window.

Windows around losses and resets are handled as follows.

* A window dropped from the FIFO of a link that went out of service gives no
  sample. A window whose first header bit left the pins less than 100 ns
  before the link stopped sending may give none either.
* A window held up by a loss or a domain reset is measured like any other,
  including the time it waited.
* A window cut off by a loss or a ``clk_tx`` reset after its header left
  gives a sample, although the engine did not receive it whole.
* A window that waited 65,535 cycles (728 us) or more reads 0xFFFF. We
  know of no cause for such a wait other than both links out of service, or
  a domain reset held, for that long.
* A ``clk_core`` reset restarts the cycle count together with the lanes and
  the scheduler, so the windows that it drops give no sample.

Flow commands
~~~~~~~~~~~~~

The host changes or reads one flow with a write to ``FLOW_CMD``. A write
while ``FLOW_CMD_STATUS`` bit 0 (busy) is set is ignored and counted in
0x0115. Otherwise the write is accepted, busy is set, and the command takes
its place in the order of the flow's windows: after every window whose
closing cell's last word ended at the pins 65 ns or more before the rising
SCK edge of the write's last data nibble, and before every window whose
closing cell arrived 2 us or more after it. This holds whatever the device
is waiting on when the command arrives.

* An invalidation (command 1) and a mode write (commands 2 and 3) are
  finished for the port once clk_core has taken them into the order of the
  flow's lane, and busy then clears. The lane applies them later, in that
  order. The command is taken once the cells placed ahead of it have been
  taken in, so busy lasts at most a few microseconds while cells arrive at
  the full rate, and longer while the device waits to take cells in (behind
  a full lane queue or a link clean-up, for example). A taken command then
  waits for room in its lane queue like any entry, and the next command is
  taken behind it.
* A read (command 0) is finished once the answer registers 0x0012 to 0x0017
  hold its answer, and busy lasts until then. The answer is the flow's
  state at the read's place in the order: every window, invalidation and
  mode write before it is included and nothing after it. Accepting a read
  clears bit 1 (read done) and bit 2 (read aborted) and gives it the next
  tag, a 4-bit count shown in bits 7:4. When the answer arrives, bit 1 is
  set and busy clears in the same clk_reg cycle. A read answer takes at
  most 10 us under any traffic that obeys the credits.

A read does not change the flow, except that it writes back, state only,
when it meets an invalidation not yet written to the flow's state (see
the specification, section Bypass mode and flow reads). Every field of
the answer is as the flow's next window would find it: ``WSEQ`` is the
sequence number of that window, tail valid and ``DISC`` pending say whether
it would carry a tail and the ``DISC`` flag.

A ``clk_core`` reset that begins while a read is outstanding ends the read:
bits 1 and 2 are set, busy clears, ``FLOW_READ_FLOW`` holds the read's flow
and tag and the other answer registers read zero. The reset also clears
every flow's state (SRAM T clear), so a read accepted during the reset or
the clear waits, busy, and is answered after the clear, with the cleared
state. The tag count is cleared only by ``reset_n`` and a PLL out of lock,
which reset clk_core as well, and a ``CONTROL`` reset of clk_reg or
clk_core leaves it. The first read after that gets tag 1. The register
block files an answer only if its tag is the tag of the read in progress, so
an answer that was on its way when a clk_reg reset began is dropped and never
filed under a later read.

Flow modes
~~~~~~~~~~

Every flow has a mode, normal or bypass, kept in its state and set with
``FLOW_CMD`` commands 2 and 3. A window of a flow in bypass mode carries no
tail (``TAIL_LEN`` 0) and the header flag ``BYPASS``, and the device keeps
no tail for the flow. Everything else is as for a normal window: its
``WSEQ``, its counts, its charge (the host spends the same charge, and the
device returns all of it) and its ``DISC`` flag after an invalidation.

* Every mode change clears the flow's tail, so the flow's next window
  carries ``DISC``. A write of the mode the flow already has changes
  nothing.
* The mode survives invalidations, flushes, link losses and resets of
  clk_rx, clk_tx and clk_reg. A reset of clk_core or clk_sram clears the
  flow state, which returns every flow to normal. The host sets the modes
  again after ``rx_ready`` rises.
* Mode values 2 and 3 are reserved. A window or a mode write that finds one
  in the flow's state counts it in 0x011C. The window is sent as a normal
  window and stores mode normal. A mode write of either mode is then a mode
  change, so it clears the tail and sets ``DISC`` pending. A read reports
  the value found and changes nothing.

Every flow counts in its state, in both modes, the windows sent (state
word 2) and the exact number of payload bytes sent as a 64-bit count (state
words 3 and 4). A window counts when it leaves its lane, so a window lost
with a link afterwards is counted. Both counts wrap and start at zero for a
cleared flow.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - invalidation and a write-back of the same flow
     - The invalidation takes effect at its place in the flow's order. A
       write-back of a window that came before it cannot undo it, and a
       window after it carries no tail.
   * - mode write and a window of the same flow in flight
     - The mode write takes effect at its place in the order (see Flow
       commands). Every mode change also invalidates the tail.
   * - two lanes reading one pool pair
     - cannot happen. Each cycle every group of eight pairs belongs to exactly
       one lane.
   * - a credit return and ``rx_ready`` falling
     - Returns stop with the fall. The grant at the next rise counts every slot
       that the receiver holds and every unit that is free then.
   * - a ``FLOW_CMD`` write and an ingress error on the same flow
     - Both are invalidations. The order between them is free, and the result
       is the same.
   * - two windows ready for one free link
     - the older in completion order goes first. The order between flows is
       otherwise free.
   * - a flow read and a window, an invalidation or a mode write of the
       same flow
     - The read answers with the flow's state at its place in the order,
       which is defined as for any ``FLOW_CMD`` command (see Flow
       commands). Later windows and commands do not change the answer.
   * - a mode write and an invalidation of the same flow
     - Both take effect in their order, and either order leaves the flow
       without a tail and with ``DISC`` pending. The mode is the mode write's.
   * - a mode write and a window of the same flow split across windows
     - The windows of the packet before the mode write are sent in the old
       mode and those after it in the new one, the first of them with
       ``DISC``. A bypass window after a normal one carries no tail, and a
       normal window after a bypass one starts without a tail.
   * - a cell and an engine loss or a ``clk_tx`` reset
     - A cell that the device took before the loss is handled before the
       flush. Every later cell waits until the flush and every invalidation
       of the loss are done, so a window that it closes finds its flow
       invalidated.
   * - two engine losses close together, or an engine loss and a
       ``clk_tx`` reset of the other link
     - A loss that comes before the invalidations of the first are done
       flushes nothing more, because no cell was taken in between. Each
       link's FIFO and log are cleaned up once, and no cell is taken until
       both are.
   * - a link loss or a ``clk_tx`` reset as a window's last word reaches
       the pins
     - The window is sent if all its words left the pins before the link
       stopped sending it, and then counts in 0x010B or 0x010C. Otherwise
       it counts in 0x010A (see Further rules). It never counts in both or
       in neither.
   * - a flow read or a mode write and a flush of the open channels or a
       link loss
     - The flush's invalidations and the command take effect in their
       order, which is free. The mode is kept. A read answers with or
       without the invalidation, and the flow's next window carries
       ``DISC`` in both cases.
   * - a flow read and a ``clk_core`` reset
     - The read ends as aborted (see Flow commands). A read accepted during
       the reset is answered after it.
   * - a flow read and a ``clk_reg`` reset
     - The reset clears the read in progress, and its answer is dropped
       when it arrives. A read accepted in the first cycle after the reset
       gets the next tag and its own answer.
   * - a flow read or a mode write and a reset of clk_rx or clk_tx, an
       ingress loss or an engine loss
     - The command is applied in its order. The mode of every flow is kept.
   * - a ``FLOW_CMD`` write while the previous command is busy
     - The write is ignored and counted in 0x0115. The previous command is
       applied as written. The host reads ``FLOW_CMD_STATUS`` bit 0 before
       it writes.
   * - a ``FLOW_CMD`` invalidation and a flush of the open channels
     - Both are applied, one after the other, in an order that is free. Both
       leave the flow without a tail, so the result is the same.
   * - a link enable bit cleared while the link sends a window
     - The window and the windows already in the link's FIFO go out whole
       and return their units. The link then takes no new window until the
       bit is set again, and the other link takes every window.
   * - a link enable bit cleared and an engine loss on that link
     - The loss is handled as on an enabled link (see Loss and recovery), and the link
       returns to service after its status has toggled for 20 us. It takes
       windows only once its bit is set again.
   * - an engine loss and a clk_tx reset of the same link, in either order
     - The link leaves service once, at the first of the two. Its FIFO and
       log are cleaned up then, with one ``LINK_LOG`` event and one
       invalidation for every window dropped and every log entry, and none
       for that link at the second. Counter 0x0113 or 0x0114 counts the loss
       only if the status pair fell silent while no clk_tx reset was held. A
       loss found during the reset writes no event and flushes no channel. A
       reset during the loss still takes the other link out of service and
       cleans it up as a reset alone does. The link returns to service once
       the reset has ended and its status has toggled for 20 us.
   * - a ``CONTROL`` write while a domain reset of the same bit is held
     - The domain stays in reset while its bit is 1 and leaves it once the
       bit is written 0, as for any reset request. Writing 1 again to a bit
       that is already 1 changes nothing.
   * - an ``IRQ_STATUS`` write of 1 in the cycle in which its cause sets
       the bit again
     - The bit stays set. Bit 0 follows the event log and is set again at
       once while the log holds an event.
   * - an ``EVENT_POP`` read while an event enters the log
     - The read returns the oldest event held when its address phase ended,
       or zero if the log was empty then. A later event stays for the next
       read.
   * - an ``EVENT_LOST`` read while events are being lost
     - The read returns the count when its address phase ended and clears
       it. Later losses count towards the next read.
   * - a read of ``EVENT_POP``, ``EVENT_LOST`` or ``LATENCY_MAX`` cut short
     - changes nothing. The value stays for the next complete read.
   * - a read of a counter while it increments
     - All 32 bits are one snapshot, taken when the address phase ends.
   * - a ``FLOW_CMD`` write while clk_core is held in reset or SRAM T is
       being cleared
     - While clk_core is held in reset, and for about 26 us after it (the
       ingress core builds its slot list), ``FLOW_CMD_STATUS`` reads busy.
       During the rest of the SRAM T clear an invalidation or a mode write
       is taken as usual and a read stays busy until its answer. Every such
       command is applied after the clear, to the cleared state. An
       invalidation or a write of bypass mode then gives the flow's next
       window ``DISC``, and a read answers with the cleared state.
   * - a cell and an ingress clock loss
     - The cell is taken if 11 or more words follow its last word at the
       pins before the last edge of ``rx_clk``, and lost as a cell cut by
       the loss with 8 or fewer. With 9 or 10 either can happen (see Loss
       and recovery).
   * - a cell and a flush of the open channels
     - The cell is handled wholly before or wholly after the flush, in an
       order that is free.
   * - a credit return as ``rx_ready`` rises
     - The grant at the rise counts every slot that the receiver holds and
       every unit that is free in the cycle after the rise, and returns after that cycle follow as pulses,
       so no credit is granted twice or lost.
   * - a link loss or a clk_tx reset while a window is on the wire
     - The engine receives the window cut short. The device counts it as
       discarded in 0x010A, not as sent in 0x010B or 0x010C, returns the
       rest of its charge, and invalidates its flow with the link's log. It
       gives a latency sample if its header had left (see Latency
       register).
   * - a link enable bit set while the link is out of service
     - The link takes windows once it is back in service.
   * - a register transaction during a clk_reg reset
     - ignored, including a second write of ``CONTROL`` bit 4. The reset ends
       at the time that the first write set.
