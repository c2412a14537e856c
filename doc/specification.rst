Specification
=============

The normalizer takes 64-byte cells from the host network processor on a
16-pair LVDS link, reassembles up to 64 interleaved packets in an on-chip page
pool, and hands every finished window to one of four rotator-merger lanes. The
lane fetches the flow's state and 64-byte carry-over tail from external SRAM,
sends header, tail and new payload as one contiguous window, and writes the new
tail back. Two egress links carry the windows to the pattern engines. The
device is the LFE5U-85F, speed grade 8, in the CABGA554 package.

Everything seen at the pins and registers (cell and window formats, credits,
framing, register map) is in the interface note. This note describes how the
design produces it, derives the sizes and margins, and states the rules that
the interface note leaves to the implementation.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUT budget
     - DP16KD
     - Clock
   * - Ingress receiver, deskew, cell parser
     - 1
     - 3,500
     - 8
     - clk_rx, clk_core
   * - Page pool
     - 1
     - 6,000
     - 64
     - clk_rx write, clk_core read
   * - Rotator-merger lane with context swap
     - 4
     - 24,000 in all
     - 4 each
     - clk_core
   * - Flow-state engine and cache
     - 1
     - 5,000
     - 16
     - clk_core, clk_sram
   * - SRAM controller T and B
     - 2
     - 2,400 in all
     - 0
     - clk_sram
   * - Egress scheduler and link transmitter
     - 2
     - 5,000 in all
     - 4 each
     - clk_core, clk_tx
   * - Registers, QSPI port, statistics
     - 1
     - 2,500
     - 8
     - clk_reg
   * - Clocks, resets, link monitors
     - 1
     - 800
     - 0
     - all

The LUT figures are the requirements' budget, about 49,000 in all, and the
RAM figures add up to 120 of the 208 DP16KD of the device. The unit table is a
budget, not a measurement. Measured figures are in the run records.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Width and rate
     - Capacity
   * - Ingress
     - 64 bits at 125 MHz (IDDRX2F, 4:1)
     - 8 Gb/s raw, 7 Gb/s payload
   * - Pool write
     - one 64-bit word per clk_rx cycle
     - 8 Gb/s
   * - Pool read
     - 32 pairs of 64 bits at 90 MHz
     - 184 Gb/s, at least 14 B per cycle to each lane
   * - Lane
     - 128 bits at 90 MHz
     - 11.5 Gb/s per lane
   * - Egress
     - 32 bits at 150 MHz per link (ODDRX2F, 4:1)
     - 4.8 Gb/s per link, 9.6 Gb/s in all

Ingress
~~~~~~~

The receiver in clk_rx deserializes the 16 data pairs and the frame pair with
IDDRX2F cells, each behind its own DELAYF. Training sets each delay to the
middle of the pair's eye and finds the bit slip (0 to 3) and the word delay
(0 or 1) that line the pair up with the frame pair, using the training pattern
of the interface note. The parser checks framing and ``HPAR`` and writes the
seven payload words of every good cell straight into a slot that clk_core
handed to it earlier. It then sends one descriptor per cell to clk_core
(header fields, slot number, payload parity result).

Everything that must survive a loss of the forwarded clock lives in clk_core:
the per-channel open-window table (state, flow, expected ``SEQ``, cell count,
payload length, head and tail of the slot chain), the free-slot list and the
slot chains. clk_core keeps a small FIFO of free slots filled for clk_rx, so
it always knows which slots clk_rx holds. clk_rx holds at most 32, and each
slot handed over is one cell credit for the host (see Credits and the latency
bound). The cell outcomes of the interface
note are decided in clk_core from the descriptor.

The slot chains and the free-slot list share one block RAM that holds the
next slot of every slot. Appends and frees use its write port. The hand-over
of free slots to clk_rx and the slot walker, which sends each closed window's
slots to its lane, share the read port. The hand-over may read in odd cycles
only, and the walker reads in all other cycles. The walker serves the lanes
that have a slot ready in round robin. A lane's next slot is known one cycle
after its read, so a lane gets at most one slot every two cycles (28 B per
cycle, twice what it reads from the pool) and two busy lanes interleave. The
hand-over moves at most one slot every two cycles, against one cell every
5.76 cycles at the link's full rate. Both pick their read for the next cycle
from registers, so the read address is itself a register. Each lane's job
queue ends in a two-entry output register, so the pick sees the next job's
head slot and count in flip-flops and not through the queue's LUT RAM and
fill count. A read whose data
is used never meets a write to the same entry, which would return the old
link. The unit's assertions check this on every such read.

Page pool
~~~~~~~~~

The pool is 64 DP16KD, used as 32 pairs of 512 words of 72 bits (64 data bits
and 8 bits of byte parity). A cell's 56 payload bytes are seven 64-bit words.
Word ``w`` of the pool (``w = 7 s + k`` for word ``k`` of slot ``s``) sits in
pair ``w mod 32`` at address ``w div 32``, which gives 16,384 / 7 = 2,340
slots. Writes come from clk_rx, one word per cycle.

Reads need no arbiter. The 32 pairs form four groups of eight, and in clk_core
cycle ``c`` lane ``l`` owns group ``(l + c) mod 4``. A lane reads, in the group
it owns, the words of any cell in its look-ahead of the next few cells of its
current window.

Slots are allocated in order, so with 64 channels in round robin every cell
of a channel can fall on the same seven pairs (7 x 64 = 448 is a multiple of
32). A lane then gets one cell per rotation of four cycles, 56 / 4 = 14 B per
cycle or 10 Gb/s. This is the rate the budgets use. It exceeds both links
together (9.6 Gb/s), so the pool read is never the limit of a single window.

Lanes
~~~~~

A finished window goes to lane ``hash(flow)`` as defined in the interface
note, so one flow always uses one lane and that lane is the only place where
the flow's context changes. Each lane has a queue of window descriptors and
invalidation markers, two prefetch places, the window being streamed and the
write-back register. The lane prefetches the context (32 bytes of state and
the 64-byte tail) of up to two queued windows while it streams the current
one.

A window whose flow matches any window ahead of it in the lane (queued, being
fetched, streaming, or waiting for its write-back) never fetches while that
window is there. It takes the result of the latest such window instead,
because that result does not exist yet when a fetch would be issued. Only
once that result has been sent to the engine does it fetch, and the engine
then answers from its pending-write table. For the very next window this is
the loop from one swap to the next, and its byte rotation depends on the
tail length just produced. The exact tables, compares and messages are in
Lane protocol.

Streaming builds the window on a 128-bit path: the 16-byte header, the tail
rotated to follow it, and the payload rotated by ``tail length mod 16`` bytes.
The CRC-32 is computed on the fly over 16-byte beats and appended.

The architecture planned a 256-bit lane at 23 Gb/s. We build it 128 bits
wide because nothing around the lane can use more. A lane reads at most 14 B
per cycle from the pool (10 Gb/s), and its output buffer of four DP16KD has a
write port of at most 144 bits, so a 256-bit path would stand idle every
other cycle. At 16 B per cycle (11.5 Gb/s) the lane still runs faster than its
pool reads and faster than both links together (9.6 Gb/s). The new tail is taken
from the last 64 bytes of tail and payload together, so a window shorter than
64 bytes keeps the end of the old tail. The lane writes the window into its
output buffer (four DP16KD, 8 KB) and the window becomes ready for the links
as soon as its header is written. Streaming runs ahead of the links, so a
window never waits for its own end before it starts on a link.

A lane has six DP16KD, the four of its output buffer and the two that hold
its invalidation bits (see Invalidations and mode writes). That is two more
per lane than the unit table's budget, eight more for the four lanes.

The lane's pool reader turns the cells of a window into payload beats in two
stages. Stage A walks the window's payload words, two per beat, and works
out the reorder bank of each word, the word selects and whether both words
sit in one bank. Stage B holds that plan and reads the banks once the beat's
cells have arrived, taking a second cycle when both words share a bank.
Beats then leave through a two-entry queue to the merger.

A plan that stage B cannot take yet waits in a spare register, and stage A
stops while the spare is full. Stage A's take decision therefore depends on
its own registers only and never on the arrival check of stage B. A plan
still goes straight into stage B whenever stage B is empty or finishing its
beat, so the spare adds no cycle of latency. With every cell of a window in
the reader's ring, the merger must find a payload beat ready in every cycle
in which it asks for one, which the lane data path bench checks.

The merger pushes a window's record into the output buffer one cycle after
it issues the header beat, because the buffer is placed far from the issue
logic. The record's fields hold until the next window starts, and the next
header issues four cycles later at the earliest (a last beat, the start and
the preparing cycle come between). The buffer's registered record space has
therefore counted the push before the next header needs it. An assertion in
the merger stops a simulation that issues a header while a push is pending
or while a window starts. The window becomes ready for the links when its
header beat is written, ten cycles after issue, so the record is in place
long before the scheduler can read it.

Flow-state engine
~~~~~~~~~~~~~~~~~

The engine serves fetches and write-backs for the four lanes. Flow state lives
in SRAM T at word ``8 f``, tails in SRAM B at word ``16 f``. Each SRAM word is
32 data bits and 4 bits of even byte parity, so a cleared word has good
parity. A fetch reads the eight state words and all 16 tail words in parallel,
and parity is checked only on the tail bytes in use. Those are the bytes
below the tail length of a valid tail, unless the fetching item keeps an
invalidation bit (see Invalidations and mode writes). The lane then drops
the tail anyway, so a parity error in it writes no ``TAIL_PARITY`` event
and is not counted in 0x0111. The lane registers that flag for the item
taking each answer beat, and the engine reads it in the cycle in which it
decides the event, before the last beat lands.

.. list-table:: Flow state words
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``WSEQ`` of the flow's next window
   * - 1
     - bits 6:0 tail length, bit 8 tail valid, bit 9 ``DISC`` pending, bits
       13:12 mode
   * - 2
     - windows sent
   * - 3, 4
     - payload bytes sent, a 64-bit count, bits 31:0 in word 3
   * - 5 to 7
     - zero

The lanes and the engine carry words 0 to 4 (160 bits) and write words 5
to 7 as zero. Mode 0 is normal, 1 bypass, and 2 and 3 are reserved.

Tail byte ``i`` is in word ``16 f + i div 4``, byte ``i mod 4`` of the word.

Fetches from the four lanes are served oldest window first, in the order of
their closing cells, because a window in a busy lane must not be overtaken by
later windows of other lanes (see Credit-loop model). Write-backs are taken
in the same order, by the lane entry stamp that each window carries into its
write-back. When SRAM B is the limit (short windows), a lane is held by its
own write-back, so with write-backs taken in turn over the lanes a lane that
holds most of the queued windows gets only a quarter of them and its windows
waited up to 13.6 us (run record "Rate and latency at full length"). The engine keeps a
pending-write table of every write still in flight to either SRAM bank. It compares every fetch against the table and answers from
the newest pending write of that flow, and it issues the writes of one flow in
order. The 16 DP16KD hold the context cache, the pending-write data and the
invalidation queue.

SRAM T is cleared at start-up and after every reset of clk_core or clk_sram
(1,048,576 words at 133.33 MHz, 7.9 ms). ``rx_ready`` stays low until the
clear is done, and until the lanes have cleared their invalidation bits. SRAM B is never cleared, because a tail is used only when the
state marks it valid.

SRAM controllers
~~~~~~~~~~~~~~~~

Each controller drives a pipelined (ZBT-style) 2M x 36 SRAM at 133.33 MHz. An
address and its command are issued in cycle ``n`` and the data moves in cycle
``n + 2`` in either direction. Accesses of one direction follow each other
without idle cycles. Where the direction changes, the controller leaves one
idle cycle with the SRAM deselected, so the FPGA and the SRAM never drive DQ
at once (see SRAM timing budget).
SRAM B spans banks 0, 4, 7 and 8 on three edges, so every SRAM B output and
input has its register in the I/O cell of its own pin. An ECP5 I/O cell has
one clock for all its registers, so read data cannot be captured on a
separate phase-shifted clock. Instead each DQ group is captured on the
falling edge of clk_sram behind a fixed DELAYF, with its own tap count
(parameters, 106 taps or 2.65 ns at first), and then retimed to the rising
edge. The SRAM clock is forwarded inverted through an ODDRX1F, so the SRAM
samples half a cycle after the pin registers change. Requests and answers
cross between clk_core and clk_sram in LUT-RAM FIFOs.

Between the controller's issue stage and the pin registers every access
passes two more register stages, and read data passes two on its way back,
because SRAM B's pins lie on three edges and a path from one controller to
all of them crosses the die. Address, control, write data and the per-pin
drive enables move through the same stages, so the order of accesses and
the two-cycle distance between an address and its write data are kept. The
stages carry the pin levels (active-low select and write, one hold flag
for the DQ pins), so every pin register is fed by a stage register with no logic
between them. The controller's read latency is therefore 4 + 2 + 2 = 8
clk_sram cycles from its issue stage.

The floorplan puts each controller's issue logic and FIFOs in a small
region by the pins of its data (SRAM B at the left edge, tiles x 2 to 15,
y 20 to 36; SRAM T under the top edge, x 58 to 79, y 1 to 8) and fixes
every pin-stage register on the straight line from that region to its own
pin, at one third and two thirds of the way. The longest chain runs from
SRAM B's region to its address pins at the bottom right, about 170 tiles
in three hops of under 60 tiles each. The retime and return registers of
the read data are fixed in the same way, the retime register next to its
pin. The clk_core stages toward the flow-state engine are left to the
placer.

SRAM timing budget
~~~~~~~~~~~~~~~~~~

The cycle is 7.5 ns. Every device and board figure below is assumed, because
the board's SRAM part and trace lengths are not in the requirements.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value
   * - FPGA pin register clock to pad
     - 3.0 to 4.5 ns
   * - FPGA input setup and hold at the pad
     - 0.5 and 0.5 ns
   * - DELAYF tap
     - 25 ps
   * - board flight, each direction
     - 0.8 to 1.2 ns, matched within 0.2 ns inside SRAM T
   * - SRAM clock to data valid, data hold
     - 4.2 ns max, 1.5 ns min
   * - SRAM output turn-on, turn-off
     - 1.5 ns min, 3.0 ns max
   * - SRAM input setup and hold
     - 1.5 and 0.5 ns
   * - skew of any SRAM pin against the forwarded clock, at either end
     - 0.7 ns

.. list-table::
   :header-rows: 1

   * - Path
     - Margin
   * - address, control and write data at the SRAM
     - 1.55 ns setup, 2.55 ns hold
   * - read data captured on the falling edge behind 2.65 ns of delay
     - 0.75 ns each side (about 0.25 ns for SRAM B across three edges)
   * - write, one idle cycle, read: FPGA turn-off against SRAM turn-on
     - 4.55 ns at the SRAM, 6.15 ns at the FPGA pads
   * - read, one idle cycle, write: SRAM turn-off against FPGA turn-on
     - 7.55 ns at the SRAM, 5.15 ns at the FPGA pads

Read data is valid at the second SRAM clock edge after its address and is
captured on the next falling edge of clk_sram, three cycles after the SRAM
took the address. It reaches the retime register four cycles after the
address left its pin register. The tap counts of the DQ groups are set once
the board's flight times are known.

Where DQ changes direction, each driver meets the other's signal one flight
time after that signal leaves its pin, so both ends of the trace are checked.
Times below are taken from the SRAM edge ``E`` at which the data of the
first access is due, and every margin keeps the 0.7 ns of skew.

* Write, then read. The FPGA drives the write data at the SRAM until
  E + 3.75 ns, because the SRAM clock is forwarded inverted, and it lets go
  at its own pads one flight time earlier. A read in the next cycle is driven
  by the SRAM from E + 1.5 ns, so the two drivers meet for 2.25 ns at the
  SRAM (2.95 ns with the skew), and at the FPGA pads for
  2.25 - 2 x 0.8 = 0.65 ns on the shortest trace. With one idle cycle the
  SRAM drives from E + 7.5 + 1.5 = E + 9.0 ns. That leaves
  9.0 - 3.75 - 0.7 = 4.55 ns at the SRAM and 4.55 + 2 x 0.8 = 6.15 ns at the
  FPGA pads.
* Read, then write. The SRAM drives the read data until E + 3.0 ns, and
  that signal reaches the FPGA pads until E + 3.0 ns plus the flight time. A
  write in the next cycle is driven by the FPGA from E + 3.75 ns at the
  SRAM, which leaves 3.75 - 3.0 - 0.7 = 0.05 ns there. At its own pads the
  FPGA turns on one flight time earlier, 2 x 1.2 - 0.75 = 1.65 ns before the
  last read data has arrived on the longest trace. With one idle cycle the
  FPGA drives from E + 11.25 ns. That leaves 11.25 - 3.0 - 0.7 = 7.55 ns at
  the SRAM and 7.55 - 2 x 1.2 = 5.15 ns at the FPGA pads.

The controller therefore leaves one idle cycle at every change of direction.
Half a cycle would be enough after a write, but the drive enables leave pin
registers clocked on the rising edge of clk_sram, and letting go a whole
cycle earlier would take the write data away before the SRAM latches it. The
cost in bandwidth is given in SRAM bandwidth.

The testbenches check every hand-over at both ends against the skew, at
nominal delays (3.75 ns from clock to pad, and flights of 0.8 ns on SRAM T,
1.2 ns on SRAM B and 1.0 ns in the unit testbench). A gap of less than
0.7 ns, or both drivers at once, fails the run. The smallest gaps they
measure are the margins above plus the skew, at the flight time of each
bank.

.. list-table:: Smallest hand-over gaps, or largest overlaps, commits c274204 (pin-level) and a920621 (unit testbench)
   :header-rows: 1

   * - Run
     - At the SRAM
     - At the FPGA pads
   * - 21 pin-level cases (``make tb-short``), SRAM T and B
     - 5.25 and 5.25 ns
     - 6.65 and 5.85 ns
   * - controller unit testbench (``make egress-test-sram``)
     - 5.25 ns
     - 6.25 ns
   * - unit testbench without the idle cycle after a write
     - overlap of 2.25 ns
     - overlap of 0.25 ns
   * - unit testbench without the idle cycle after a read
     - 0.75 ns
     - overlap of 1.25 ns
   * - pin-level cases ``smoke`` and ``random`` without either idle cycle
     - 12 overlaps after a write
     - 10 overlaps after a read, and 12 gaps of 0.15 ns after a write on
       SRAM B

The runs without idle cycles fail, as they must. The last row comes from a
build of the pin-level testbench with both idle-cycle parameters of the
controller set to 0, which is not a make target.

Egress
~~~~~~

The scheduler numbers windows in the order in which they become ready at the
heads of the lanes, and gives each free link the oldest ready window at the
head of any lane. Windows of one flow therefore start in order, either engine
can take any window, and the order between flows is free. Each link has a
clk_core to clk_tx window FIFO of eight DP16KD, the framing, the CRC check
word and the training pattern. A window in a link FIFO cannot move to the
other link.

The choice of link and lane is made from the scheduler's own registers and
the lanes' ``head_valid``, and it is registered, so a lane sees its grant in
the cycle after the choice and no path runs from a lane through the choice
back to a lane. The cycles of one window are:

* A head is numbered in the cycle after it first shows ``head_valid``. A
  lane holds ``head_valid`` until its grant, so a numbered lane counts as
  ready without it. A head that appears in the current cycle can be chosen
  as well, after every numbered head, and between two such heads the lower
  lane counts as older, as in the numbering.
* In each cycle at most one link and one lane are chosen. The link and the
  lane of the grant that is under way in that cycle are left out, because
  the scheduler's state still shows them free.
* A link can be chosen in the cycle in which the last beat of its previous
  window is written into its FIFO, and it is granted in the next cycle.
  A lane can be chosen again in the cycle after the last beat of its window
  is taken.

A head that finds the scheduler idle is therefore granted in the cycle
after it appears, a busy link in the second cycle after the last beat of
its previous window is taken, and a lane with a further window ready in the
second cycle after its last beat. None of these is later than with the
choice and the grant in one cycle, so neither the rate of a link nor that
of a lane drops. The choice is made on the state of the grant's cycle: each
link gives the scheduler the count of entries it will have sent in the next
cycle, from which a lane's previous window is known to have started, and
room in a link is judged on the next cycle's records and FIFO fill. The
rest of a window's charge is returned in the cycle in which the window's
fate is taken (see Window fate), and its record leaves a cycle later.

The link FIFO's RAM uses its output register as the second of its two read
stages, because its clock to output without it (4.3 ns) leaves too little
of a clk_tx cycle for the route. A link out of service drops the entries
left in its FIFO one every second clk_tx cycle, 512 entries in 6.8 us, and
enters service again only once they are gone. A clk_tx reset clears the
read side's pointers but not the write pointer in clk_core, so after it the
link drops from entry 0 up to the write pointer, at most 1,023 entries in
13.6 us. Both are inside the 20 us of status edges that a link needs before
it is back in service.

Each link keeps a log of the flows of the last 128 windows it started. At
600 B/us a link starts at most 4 us x 600 / 21 = 114 windows in 4 us (the
shortest window is 21 bytes), so 128 entries hold every flow sent in the last
4 us. A window starts when its first word is selected from the FIFO while
the link serves. The transmitter counts the starts, and the scheduler writes
a window's flow into the log from the window's record when its start arrives
in clk_core. Windows still waiting in the FIFO therefore take no place in
the log. A clean-up empties the log, so it holds the windows started since
the link's last clean-up.

Window fate
~~~~~~~~~~~

Every window written to a link FIFO is either sent or discarded, and the
transmitter decides which, in one place. A window is sent when its last word
has entered the pin register while the link serves and no clk_tx reset has
come by the third clk_tx edge after that. A loss stops no word that is
already in the pin register, but a clk_tx reset also clears the
serializers, which send the word in the second cycle after it entered the
pin register. The last bit leaves the pins half a cycle before that third
edge, so a reset in that half cycle (3.3 ns) discards a window that arrived
whole. Any other window is discarded, whether a loss or a clk_tx reset cut
it at the pins or it never left the FIFO. Every count of windows follows
that decision:

.. list-table::
   :header-rows: 1

   * - Result
     - Taken from
   * - 0x010B, 0x010C
     - the transmitter's pulse as it counts the window sent, in clk_tx
   * - 0x0119, 0x011A, the rest of the charge of a sent window
     - the scheduler's record pop as sent
   * - 0x010A (the link part), the rest of the charge of a discarded window
     - the scheduler's record pop as discarded

The transmitter keeps two 6-bit counts, of windows started and of windows
sent, and sends both to clk_core in Gray code through ``cdc_sync``. A count
steps at most once per window, and windows are at least six words apart, so
each crossing changes one bit at a time. A clk_tx reset does not clear the
counts, because a jump would read as windows sent. They power up at zero,
as the synchronizer chains do, and the scheduler takes their present values
as its start after its own reset. The link cannot serve while the scheduler
is in reset, because every clk_core reset also resets clk_tx and a link
needs 20 us of status edges before it serves. A copy of the transmitter's
serving flag crosses to clk_core through ``cdc_sync`` as well.

The scheduler pops its oldest record as sent while a sent count that it has
not used is available and the record's window has started. It pops the
record as discarded only once all of these hold:

* The serving flag has read low for 6 clk_core cycles (67 ns). The sent
  count steps at most three clk_tx cycles (20 ns) after the flag falls. The
  flag crosses through two flip-flops and the counts through two
  flip-flops and a register, so the count arrives at most 20 ns and two
  clk_core cycles (42 ns in all) after the flag. After the 6 cycles every
  count is final.
* Every start has been written into the log.
* The clean-up has noted the link's records of windows that never started
  (see Engine link loss). It does so once the link is lost, stopped, every
  start is logged and no grant is on its way. A clk_tx reset stops the
  transmitter before the monitor sees the loss, so the flag can read low
  before the loss, and this condition keeps those records back until they
  are noted.

After its clean-up a link takes no grant until the transmitter serves
again, because the transmitter drops every entry written before it has
caught up. The FIFO may still be dropping a discarded window's entries when
its record leaves. Nothing in the records depends on them, and waiting
would hold the count in 0x010A for up to 13.6 us after a clk_tx reset. A record leaves at
most every third cycle, so the 31 records of a lost link leave within about
1.1 us of the loss, long before the link can serve again. Within one service
period every sent window therefore comes before every discarded one. The
scheduler asserts this in simulation, together with no start on a stopped
link and no sent count for a window that has not started.

The counts in clk_tx and in clk_core reach the statistics a few cycles
apart, but they split every window the same way. Latency samples are not
part of this decision. They still come from the done pointer as the first
entry leaves the FIFO (see the interface note, Latency register), and they
follow a record pointer of their own, because a record stays until its
window has been sent.

Block RAM layout
~~~~~~~~~~~~~~~~

Every block RAM of the image is a DP16KD. Synthesis infers all of them
except the link FIFOs, which are instantiated so that their read port can
use its output register. The synthesized image has 114:

.. list-table::
   :header-rows: 1

   * - Unit
     - DP16KD
     - Port widths (A / B)
     - Content
   * - Page pool
     - 64
     - 36 / 36
     - slot words
   * - Lanes
     - 4 x 4
     - 36 / 36
     - output buffer
   * - Lanes
     - 4 x 2
     - 1 / 18
     - invalidation bits
   * - Flow-state engine
     - 2
     - 36 / 36
     - SRAM B read data
   * - Ingress core
     - 2 + 3
     - 36 / 36, 4 / 4
     - channel table, slot chains
   * - Register block
     - 3
     - 36 / 36
     - event log, statistics counters
   * - Link FIFOs
     - 2 x 8
     - 18 / 18
     - window entries

In the 36-bit mode a DP16KD is one 512 x 36 write port and one read port.
The word is written through DIA (bits 17 to 0) and DIB (bits 35 to 18), and
Yosys and nextpnr agree on that. They disagree on which output pins return
the two halves:

- Yosys 0.69 maps a 36-bit read (its ``$__PDPW16KD_`` RAM in the Lattice
  block RAM library) to bits 17 to 0 on DOA and 35 to 18 on DOB. All 87
  inferred 36-bit RAMs above use this order.
- nextpnr's ECP5 packer turns the PDPW16KD primitive into a DP16KD with
  ``DO`` bits 17 to 0 on DOB and 35 to 18 on DOA (public nextpnr source,
  conversion of PDPW16KD in the packer). The installed nextpnr-0.11.1 is a
  binary only, so its own copy of this code was not read.
- A port of 18 bits or fewer returns its word on its own DO pins in both
  tools, and nextpnr places a DP16KD with the connections Yosys gave it.

The Trellis database (EBR tiles) has a PDPW16KD mode of the block and the
two sets of output wires, but nothing that ties a half of the word to
either set, and the vendor's memory usage guide was not available to us.
So the order of the 36-bit read on the device is not settled here. A board
test that writes a known word and reads both output sets would settle it.

We keep the link FIFOs out of that question. Each is eight DP16KD with
18-bit ports: port A is written on clk_core and port B is read on clk_tx
through its output register (``REGMODE_B`` OUTREG), on DOB only. The link
FIFOs take 16 DP16KD instead of 8, which is 8 over the egress line of the
unit table, and the image 114 of its 120. The 87 inferred 36-bit RAMs still
rely on Yosys's order, and the netlist run cannot test it, because our
DP16KD model follows the same order.

nextpnr's timing model (public source, DP16KD clocking in PDP mode) times
every output of a 36-bit DP16KD from CLKB, and the installed binary does
the same (run record "Block RAM layout of the link FIFOs"). The earlier
PDPW16KD form of the link FIFO was therefore timed on clk_tx as well,
while an 18-bit RAM read through port A on the write clock has a
clk_core to clk_tx path from each DOA pin. ``make egress-fifo-read-clock``
checks the unit alone and ``make fifo-read-clock`` each routed seed of the
image.

Interface timing budgets
------------------------

The SRAM buses are budgeted in SRAM timing budget and the QSPI port in the
interface note, section QSPI protocol. This section budgets the other
interfaces. Every device figure comes from the routed image of run N seed 4
(commit 5256020) or from the Trellis timing database for speed grade 8, both
read by ``make io-budget`` (``scripts/flow/io_paths.py`` under nextpnr, then
``scripts/flow/io_budget.py``). The target prints each figure and margin
below from the routed image named by ``IO_ROUTED`` and fails on a negative
margin, a missing pin, a pair on the wrong clock or a credit register outside
the I/O logic, so the figures can be refreshed from the release run. Every
board and far-end figure is assumed, because the board's traces and the host
and engine parts are not in the requirements.

Note that nextpnr models the edge clocks and the primary clock network as
ideal. The routed image gives 0.000 ns from an edge clock buffer or a DCCA to
every I/O logic cell, and fixed figures of 0.05 to 0.25 ns for the arcs ahead
of them. Skew across one bank's edge clock, across the edge clock bridge and
across the clk_core leaves is therefore an assumed figure below, not a routed
one.

.. list-table:: Device figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - LVDS input, pad to PADDI
     - 0.437 ns
     - Trellis
   * - PADDI to the I/O logic, every ingress pair
     - 0.050 ns
     - run N
   * - ``rx_clk`` pad to ECLK of every ingress I/O logic
     - 0.350 ns
     - run N
   * - IDDRX2F setup and hold of DI at ECLK
     - 0.284 and 0.098 ns
     - Trellis
   * - IDDRX2F clock to RXDATA
     - 0.353 ns
     - Trellis
   * - RXDATA to the first fabric register, largest of 68
     - 2.013 ns
     - run N
   * - ODDRX2F ECLK to IOLDO
     - 0.973 to 0.977 ns
     - Trellis
   * - IOLDO to the PIO, every output
     - 0.100 ns
     - run N
   * - LVDS output, PADDO to pad
     - 0.957 to 0.959 ns
     - Trellis
   * - fabric to ODDRX2F TXDATA, largest of 72
     - 2.423 ns
     - run N
   * - ODDRX2F setup of TXDATA at SCLK
     - 0.092 ns
     - Trellis
   * - output register (OREG) clock to IOLDO
     - 1.018 ns
     - Trellis
   * - LVCMOS25 output, PADDO to pad
     - 1.736 to 1.766 ns
     - Trellis
   * - fabric to a credit output register, largest of 4
     - 2.530 ns
     - run N
   * - slice clock to Q, largest
     - 0.395 ns
     - Trellis

Ingress timing budget
~~~~~~~~~~~~~~~~~~~~~

The host launches every pair on both edges of ``rx_clk`` (250 MHz), so the
UI is 2.000 ns and each pair lies within one UI of ``rx_clk`` at the pins.
Each pair is captured by an IDDRX2F on the bank 6 edge clock (``rx_clk``
through ECLKSYNCB) behind its own DELAYF. CLKDIVF of the same edge clock makes
clk_rx.

Training works in steps of four taps. At each of 32 steps it samples 16 words
of the training pattern on all pairs, and a step is clean on a pair when every
word is the complement of the one before and shows the same rotation. The
delay of each pair goes to the middle tap of its longest run of clean steps
with one rotation, which must be at least three steps long. Bit slips (0 to 3)
and word delays (0 to 2 nibbles) then line each pair up with the frame pair,
which resolves an offset from three bits one way to four bits the other.
Because the pattern repeats every eight bits, a larger offset would be taken
for a smaller one and would pass the word lock.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value
   * - DELAYF step and range
     - 25 ps, steps 0 to 127 (3.175 ns)
   * - host jitter and duty-cycle distortion, data against ``rx_clk``
     - 0.30 ns peak to peak
   * - board ISI and crosstalk
     - 0.15 ns peak to peak
   * - skew of the bank 6 edge clock across its pins
     - 0.10 ns
   * - drift of a trained sample point after training
     - 0.15 ns

The static delays of the table of device figures are the same on every pair,
and training takes up whatever static skew remains. What is left is dynamic:

* The eye that training sees is 2.000 - 0.30 - 0.15 - 0.382 = 1.168 ns. The
  DELAYF range exceeds one UI plus this eye (3.168 ns), so a whole eye always
  lies inside it.
* The middle of a run of clean steps is within half a step (50 ps) of the
  middle of the eye. Training runs only after a reset or a loss of the
  clock, so the drift stays in the budget.
* The offset between a data pair and the frame pair is at most 2 UI from the
  board, 3.175 ns from the two delays, 0.10 ns from the edge clock and
  0.10 ns from two centring errors, 7.375 ns or 3.69 UI in all. The sample
  points of two pairs lie a whole number of bits apart, so the offset is at
  most three bits, and four would be needed to alias.

.. list-table:: Ingress margins
   :header-rows: 1

   * - End
     - Check
     - Margin
   * - device pins to IDDRX2F
     - sample point to either edge of the eye, 1.168 / 2 - 0.05 - 0.15
     - 0.384 ns
   * - word alignment
     - 4 UI less the largest pair-to-frame offset
     - 0.625 ns
   * - IDDRX2F to fabric
     - clk_rx setup, 8.000 - 0.353 - 2.013
     - 5.634 ns
   * - host
     - the host's jitter and the one-UI skew rule above are what it must meet
     - assumed

Egress timing budget
~~~~~~~~~~~~~~~~~~~~

Every data, frame and clock pair of a link is launched by an ODDRX2F on
``eclk_tx`` (300 MHz, UI 1.667 ns) with clk_tx as its SCLK. The clock pair
sends 1010, so its edges fall on the data's bit boundaries. The engine
captures each pair with a trained delay of its own, which we assume works
like the ingress receiver. In run N ``eclk_tx`` leaves one ECLKSYNCB next to
the bridge (BRGECLKSYNC0 of tile X126/Y46) for the edge clock buffers of
banks 2 and 3. Link 1 sits wholly in bank 3. Link 0 has its clock, its frame
and data pairs 0 to 5 in bank 2, and data pairs 6 and 7 in bank 3.

Every pair reaches its pad 0.977 + 0.100 + 0.959 = 2.036 ns after its edge
clock at most, so the skew at the pins comes from the edge clocks and the
output buffers alone. The data sheet allows 0.16 ns either way between data
and clock of one edge clock (tDIA and tDIB of a GDDRX2 aligned transmitter at 400 MHz, as quoted in the
ECP5 and ECP5-5G High-Speed I/O Interface technical note).

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value
   * - skew of one bank's edge clock across its pins
     - 0.10 ns
   * - bank 3 edge clock against bank 2 through ECLKBRIDGECS
     - 0.35 ns
   * - transmit jitter, data against its forwarded clock
     - 0.15 ns peak to peak
   * - board ISI and crosstalk
     - 0.15 ns peak to peak
   * - skew of any pair against its link clock on the board
     - one UI either way, as on the ingress link
   * - engine setup plus hold, training step, drift after training
     - 0.40, 0.10 and 0.15 ns

At the FPGA pins a pair is within 0.16 + 0.10 = 0.26 ns of its link clock,
and data pairs 6 and 7 of link 0 within 0.26 + 0.35 = 0.61 ns. With the
board's UI the engine's training must therefore absorb 1.37 UI either way on
link 0 and 1.16 UI on link 1. A data pair of link 0 can be 2.52 UI off the
frame pair before the engine's own delays, so its word alignment must resolve
at least three bits either way plus the spread of its delays, as ours does.

.. list-table:: Egress margins
   :header-rows: 1

   * - End
     - Check
     - Margin
   * - fabric to ODDRX2F
     - clk_tx setup, 6.667 - 0.395 - 2.423 - 0.092
     - 3.757 ns
   * - engine pins to its sampler
     - sample point to either edge of the eye after training and drift,
       (1.667 - 0.15 - 0.15 - 0.40) / 2 - 0.05 - 0.15
     - 0.283 ns
   * - clk_tx against ``eclk_tx`` inside the bank 3 ODDRX2F
     - not modelled, because the routed image treats both clock networks as
       ideal
     - unchecked

Credit port timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The four credit pins are driven by output registers in the I/O logic of one
PIO group in bank 6 (tile X0/Y86: ``crd_clk`` on A, ``crd_cell`` on B,
``crd_win`` on C and ``rx_ready`` on D), all clocked by clk_core. The
register of ``crd_clk`` toggles in every cycle and the other three copy
levels that change only in the cycle before ``crd_clk`` falls, so all four
pins change on the same clk_core edge. The host samples at the rising edge of ``crd_clk`` one clk_core
period (11.111 ns) later, and the pins next change one period after that.

In run N all four registers sit in the I/O logic (mode OREG, flip-flop), as
their ``syn_useioff`` attribute asks. nextpnr places them there while packing,
before placement, and stops with "Failed to pack flipflop ... with
'syn_useioff' set into IOLOGIC" when it cannot, as a small design whose
register also feeds logic showed. The pin timing therefore does not depend on
placement, and ``make io-budget`` fails on a routed image where one of the
registers is missing from the I/O logic.

Each pin changes 1.018 + 0.100 + 1.736 to 1.766 ns after clk_core, so the
pins differ by the 0.030 ns spread of the LVCMOS25 buffer and the assumed
0.05 ns skew of the clk_core leaves, 0.08 ns in all.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value
   * - skew of ``crd_clk`` against a data trace on the board
     - 0.50 ns
   * - rise against fall of ``crd_clk`` at the host
     - 0.30 ns
   * - clk_core period jitter
     - 0.10 ns
   * - skew of the clk_core leaves at tile X0/Y86
     - 0.05 ns
   * - host setup and hold at the rising edge of ``crd_clk``
     - 2.00 and 1.00 ns

.. list-table:: Credit port margins
   :header-rows: 1

   * - End
     - Check
     - Margin
   * - fabric to the I/O registers
     - clk_core setup, 11.111 - 0.395 - 2.530 - 0.113
     - 8.073 ns
   * - host setup
     - 11.111 - 0.08 - 0.50 - 0.30 - 0.10 - 2.00
     - 8.131 ns
   * - host hold
     - 11.111 - 0.08 - 0.50 - 0.30 - 0.10 - 1.00
     - 9.131 ns

Asynchronous inputs and the reference clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These inputs have no timing relation to any clock of the design. The routed
image of run N shows each as a plain input without an I/O register.

.. list-table::
   :header-rows: 1

   * - Input
     - What the design assumes
   * - ``reset_n``
     - Asserted low at any time. A low level asserts the reset of every domain
       at once through the asynchronous input of each ``reset_sync``, and each
       domain leaves reset on the third edge of its own clock after the level
       rises. Any glitch resets the image, so the board must drive a clean
       level (assumed: a supervisor output). The PLLs are not reset by it.
   * - ``eng_status[1:0]``
     - A square wave of about 1 MHz from each engine, sampled by a
       ``cdc_sync`` in clk_core. A level that lasts longer than one clk_core
       period (11.1 ns) is always seen, against about 500 ns. The link
       monitor's counter of 180 cycles (2 us) takes the link out of service
       when it sees no edge within 181 cycles of the last one. Edges up to
       181 cycles (2.011 us) apart at the pin therefore keep the link in
       service and edges 182 cycles (2.022 us) or more apart take it out,
       whatever their phase. With the 100 ppm of ``ref_clk`` below, the
       interface note gives 2.01 and 2.03 us.
   * - ``ref_clk``
     - 25 MHz on LRC_GPLL0T_IN. In run N it reaches the primary network
       through a DCCA (2.345 ns routed) and from there the three PLLs and the
       start-sequence logic. The PLLs accept 8 to 400 MHz. Assumed: within
       100 ppm, a duty cycle of 40 to 60 % and under 0.1 ns of cycle-to-cycle
       jitter, so that the PLLs lock and the 50 MHz and 90 MHz clocks keep
       their periods.
   * - ``irq_n``
     - an output level with no timing relation to the host

Unit interfaces
---------------

Shared sizes and the records passed between units are in the package
``normalizer_pkg``. Every transfer between units is a valid and ready
handshake. Valid never waits for ready, and the data holds while valid is high
and ready is low. Resets are synchronous and active high, one per domain.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
   * - ingress_rx
     - ingress_core
     - one ``cell_desc_t`` per cell through an asynchronous FIFO, and free
       slots back through another
   * - ingress_rx
     - page_pool
     - one pool word (64 data and 8 parity bits) per clk_rx cycle
   * - ingress_core
     - lane
     - queue entries (``lane_entry_t``: window, invalidation or mode write),
       and the slot numbers of each window in cell order on a separate stream.
       ingress_core is the only writer of every lane queue, so invalidations
       from errors, flushes, ``FLOW_CMD`` and link logs are queued in the
       order of their causes. The lane's ready on the slot stream is a
       register, because the slot walker and the lanes sit far apart. The
       queue entries cross the die through two skid buffers, one placed by
       the ingress core and one by the lane, so valid, data and ready are
       registers at both ends of the long route. An entry reaches the lane
       two cycles after the ingress core loads it.
   * - lane
     - ingress_core
     - each slot number once all seven of its words are read, which returns
       its cell credit
   * - page_pool
     - lane
     - eight 72-bit words of the owned group per cycle, four cycles after the
       read addresses (address register, RAM, data register, rotation
       register). The pool drives the rotation phase.
   * - lane
     - egress_sched
     - the head window (``ready_window_t``) and, after a grant, its bytes as
       128-bit beats, header first and CRC last
   * - flow_state_engine
     - sram_ctrl
     - ``sram_cmd_t`` commands, write data and read data as pairs of 36-bit
       SRAM words, in command order, through FIFOs between clk_core and
       clk_sram
   * - egress
     - credit_port
     - units returned as bytes leave the links, and the rest of each charge
   * - ingress_core
     - credit_port
     - cell credits returned, units found by the ``UNITS`` compare, the
       charge of every closed window and the number of free slots
   * - egress
     - ingress_core
     - the flush request and the hold of a link loss, the flows of its log
       and of the windows dropped from its FIFO
   * - reg_block
     - all
     - ``FLOW_CMD`` into clk_core, events into the event log, statistics
       pulses from clk_core, clk_rx and clk_tx, reset and enable bits, status

Window rules
------------

The interface note defines the windows byte for byte. The rules that follow
from it:

* A window closes at the end of its packet or at its 36th cell (2,016
  bytes), so windows end on a cell boundary and a longer packet is split.
* Errors never produce a window. A discarded window returns its cell credits
  as its cells are dropped and its units through the ``UNITS`` compare.
* An invalidation from an ingress error travels through the owning lane's
  queue in order with that flow's windows. It clears only the tail carried
  from the windows before it to the windows after it. Windows of the same
  packet that closed before the error go out as normal.
* Every ingress error of an open window loads one invalidation into the
  owning lane's queue, and counter 0x010F counts each. A lane applies an
  invalidation without a fetch or a write-back of its own, by setting the
  flow's invalidation bit or by marking the older item of its flow that it
  holds (see Invalidations and mode writes, and Marks), so a storm of
  errors, one on every cell, keeps up with the cell rate. The ingress core therefore keeps no
  list of flows already invalidated. While a lane queue is full, the cell
  path waits for it. The cells behind wait in the descriptor FIFO, and no
  slot is handed to clk_rx, so no cell credit returns and the host stops
  once the 32 slots that clk_rx holds are used.
* A host invalidation or mode write enters the owning lane's queue at the
  tail. Every mode change also invalidates the tail.
* A ``SEQ`` gap inside a packet is handled like a payload parity error,
  because the lost cell would otherwise leave a silent hole in the window and
  move its boundary away from the host's count.

Flow command order
~~~~~~~~~~~~~~~~~~

The cell path in clk_core takes one request at a time (a descriptor, a
``FLOW_CMD`` command, a flush or a link-log invalidation), and the order of
its takes is the order of the lane queues. A command's place among the
descriptors is fixed when reg_block offers it to clk_core. The descriptor
FIFO counts, in clk_core, every descriptor that its read side has seen
since its last reset, and carries each descriptor's place in that count to
its output. ingress_core keeps the count of the cycle before the offer as
the command's limit. While the command waits, a descriptor whose place is
below the limit is taken first and any later one waits behind the
command. The counts are one bit wider than the FIFO's pointers, so a
place compares correctly with any count that the FIFO and its output
stage can hold at once. A FIFO reset restarts the count at zero, and the
limit, which then finds itself ahead of the count, follows it, so no
descriptor from after the reset is placed ahead of the command.

The order therefore depends on when a closing cell reaches clk_core, and
not on what the cell path waits for (a full lane queue or the hold of a
link clean-up). From the pins the two paths take:

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Time
   * - closing cell, from the end of its last word on the latest pair to
       the edge at which the descriptor FIFO's count includes it, at most
     - Pad and trained delay (0.44 + 0.05 + 3.18 ns). IDDRX2F until it
       presents the last bit, up to 8 ns with a bit slip of 3. Capture,
       slip, the frame pair's word delay and the word register, 4 clk_rx
       cycles. Parser (two stages), descriptor hold, FIFO write and Gray
       pointer, 5 cycles. Pointer route and wait for the first clk_core
       edge, one period each at most. Second synchronizer stage and the
       count, 2 clk_core cycles.
     - 3.7 + 8 + 32 + 40 + 22.2 + 22.2 = 128.1 ns
   * - register write, from the rising SCK edge of the last data nibble to
       the edge whose count becomes the command's limit, at least
     - SCK synchronizer, whose first stage can take the edge at once, edge
       detection and write strobe, and the command request, 3 clk_reg
       cycles. Request synchronizer, 2 clk_core edges, the first of which
       can come at once. The offer follows the second edge, and the limit
       is the count registered at that edge.
     - 60 + 11.1 = 71.1 ns

A closing cell whose last word ends at the pins more than
128.1 - 71.1 = 57.0 ns before that SCK edge is therefore always placed
ahead of the command, and the interface note gives 65 ns. The route term
is the crossing check's bound of one clk_core period. A cell that ends
shortly after the edge can still be placed ahead, because both paths wait
for edges of three clocks. A cell that arrives later than the offer always
goes behind the command. A read is offered only once the previous answer
has crossed, and while it waits the limit follows the count, so the read
goes behind the cells of that wait as well.

Lane protocol
-------------

The protocol was settled with two Murphi models, run outside CI by
``make model``: a cycle-by-cycle model of one lane (``formal/lane_cycle.m``)
and a message model of the lanes, the engine and both SRAM banks
(``formal/protocol.m``). On three threads of a shared machine the lane
model took 8 minutes and the message model 9.

Lane tables
~~~~~~~~~~~

A lane keeps its items (windows, invalidations and mode writes, each with
its flow) in five positions, in age order. A 16-entry FIFO feeds R.

.. list-table:: Lane positions
   :header-rows: 1

   * - Position
     - Holds
     - Per item
   * - W
     - result of the last item to end, until its write-back is sent
     - flow, new context, tail slot
   * - C
     - item in progress
     - start context, tail slot, new-tail slot
   * - Q0, Q1
     - the two prefetch places
     - match bits, source (none, fetching, fetched), fetch slot, fetched
       context
   * - R
     - youngest queued item, not prefetched
     - match bits

A match bit of a queued item says that the older item at that position has
the same flow. The bits are set when the item enters R, from compares of
its flow with the registered flows of all positions, and every cycle they
follow both items to their new positions. A bit is dropped when its older
item leaves, which for W means that W's write-back was sent.

An item moves up (FIFO to R, R to Q1, Q1 to Q0) only into a position that
was free at the start of the cycle, so Q0 stays empty for one cycle after a
start. Moving into a position freed in the same cycle would chain the start
decision through every position. The one exception is R: the FIFO head also
enters R in the cycle in which an invalidation leaves it by a mark of Q1,
Q0 or C or by its bit, because those depend on registers alone. A mark of W
depends on W's send, so the head waits a cycle after it.

The request queue to the engine has two entries and is shared by fetches
and write-backs. One request enters per cycle, and requests leave in the
order they entered, so a fetch never passes a write-back of its lane. The
four fetch slots hold fetched tails. A slot is picked from the use of the
cycle before, and no fetch is issued in two cycles in a row, so a slot can
only be late to come free.

Forwarding
~~~~~~~~~~

Q0 fetches its context when it has no match bit to W or C, and Q1 when it
has none to W, C or Q0, so that no older item of their flow is in the lane.
The older of the two goes first. A fetch needs room in the request queue and
a free fetch slot, and it waits in any cycle in which W's write-back is
sent. An engine answer is registered before use and lands wherever its item
is now, also on an item moving from Q1 to Q0.

Q0 starts when C is empty and either its context is fetched or it has a
match bit to W (``start_forward``), in which case it takes W's context. A
window also needs the merger ready and a free new-tail slot. A start never
happens in the cycle in which C ends. The next item of the flow starts one
cycle later from W, which then holds the result just produced. That path
(result into W, W into C) is the swap-to-swap loop.

If W's write-back is sent before Q0 starts (C busy with another flow, or
the merger not ready), the match bit to W is dropped and the item fetches
again. Its fetch enters the request queue behind the write-back, and the
engine answers it from its pending-write table, or from SRAM once both bank
writes are with the in-order controllers.

The match bit to W in the prefetch condition is not needed for correctness.
While W holds an item, its write-back takes the request queue in every
cycle with room, so no fetch can enter. Two runs of the model found no
error, one without this match bit and one with the fetch ahead of the
write-back. Broken variant 2 makes both changes.

C ends when its data is done (a marker in the cycle after its start) and W
is free or its write-back is sent in the same cycle. It must never wait for
the next item's context, or two items of one flow deadlock.

Write-back
~~~~~~~~~~

There is no separate acceptance message. W's write-back enters the request
queue whenever it has room, and the engine takes it when its pending-write
table has room and holds no write of that flow. Among the lanes it takes
the write-back of the oldest window first, by the entry stamp that W carries
from the item's place in the queue. While the queue is full the
end of the item in C is held. A read or a mode write that changes nothing,
and holds neither a kept invalidation bit nor a mark, leaves W without a
request, because its result is the context it started from, which the
engine already holds or has queued. Which write-backs carry a tail is in
Bypass mode and flow reads.

Because a fetch is issued only when nothing of its flow is in W, C or a
position ahead, and a fetch after a write-back of its flow queues behind
it, the engine never takes a write-back of a flow while it has a fetch of
that flow unanswered. The request queue can hold two write-backs of one
flow (for example of two markers back to back). The engine takes the
second only when the first has left its table.

Invalidations and mode writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mode write is a queue entry that the lane treats as a window without
payload. It fetches or forwards its context like a window, takes one
streaming cycle with no output, and produces a new context with the same
``WSEQ`` and the new mode. A mode change also clears the tail and sets
``DISC``. The result is written back through the write-back register like a
window's, so a mode write cannot overtake the lane's earlier writes. It
costs one fetch and one write-back.

An invalidation never fetches, never starts and is never written back. It
is handled in R, where it has match bits to every older position, and
leaves R in one of two ways without moving on to Q1.

* While it has a match bit to Q1, Q0, C or W, an older item of its flow is
  still in the lane. The invalidation marks the newest of them, in that
  order, and leaves R. A marked item's result carries no tail and ``DISC``
  pending, both where it is written back and where the next item of the
  flow starts from it (see Marks).
* In a cycle in which it has no match bit at all, the lane sets the flow's
  invalidation bit and the invalidation leaves R. This also happens when
  W's write-back was sent before the invalidation could mark it.

Each lane has one invalidation bit for every flow it owns, 32,768 bits in
two DP16KD of 16,384 x 1, addressed by flow bits 16 to 2 (``hash(flow)`` and
those bits give the flow back). Flow bit 16 picks the RAM and bits 15 to 2
address it. Every fetch, of a window or a mode write, reads the bit of its
flow and clears it before any later fetch can read it, and the item keeps
what it read until it starts. At the start, a kept bit takes the tail off
the fetched context (``tail_valid`` and tail length 0) and sets ``DISC``,
exactly as if the invalidation had been written back. A mode write that started with a kept
bit is written back even if its mode is unchanged, because its result is
no longer the context that the engine holds. An item that starts from W's
context reads no bit. W's item is an older item of the same flow, which
fetched after any bit of the flow was set and so took it into its result.

An item fetches at most once. An item whose match bit to W is dropped
before its start has not fetched before, because the match bit kept it from
fetching, so its fetch is its first and reads the bit like any other. The
lane still ORs a read bit into the kept one, and the lane cycle model
checks that the kept bit is clear at every fetch.

Fetches and invalidations share port A of each RAM, in its 1-bit
configuration. A fetch reads the bit in its own cycle and clears it in the
next, in which no other fetch can be issued, so no later fetch can read the
bit before it is clear. An invalidation on the bit path writes 1. A fetch
waits in a cycle in which an invalidation sets its bit, and an invalidation
waits in the cycle in which a fetched bit is cleared. Port A never reads
and writes in one cycle, and port B is used only by the clear after reset,
so the two ports never meet on one address. The bit read by a fetch leaves
the RAM in the next cycle and is registered once more, because the RAM's
clock to output (4.1 ns) left too little of a cycle for the logic behind
it (110 MHz out of context). It reaches its item two cycles after the
fetch, while the item still waits for its answer, and the lane finds the
item by its fetch slot. The kept bit is applied to the context where the
answer is registered, so the start decision and the path from W into C
gain no logic.

The bit is set only while no older item of the flow is in the lane (W, C,
Q0 or Q1). A younger item of the flow is still in the FIFO. It enters R at
the earliest as the invalidation leaves and reaches Q1 a cycle later, so
its fetch comes at least two cycles after the bit was written and reads it.
Neither bank is written for such an invalidation, so SRAM keeps a valid
tail for the flow that no window will take. The bit lasts until the next
fetch of the flow or a clk_core reset. After a clk_core reset both RAMs are
cleared at once through port B in its 18-bit configuration, 16 bits per
cycle, in 1,024 cycles (11.4 us), while SRAM T is cleared. A lane takes no
queue entry until its bits are clear. ``rx_ready`` and the flow-state clear
bit of ``STATUS`` stay low until SRAM T and the bits of every lane are
clear. The clear is wide because the CI cases shorten the SRAM T clear to
4,096 words (31 us). A clear of one bit per cycle (16,384 cycles,
182 us) would then hold every case for 150 us more, and it doubled the run
time of the shortest cases (``smoke`` 32 s against 14 s).

Marks
~~~~~

Until release 1.1 an invalidation with a match bit to W or C started from
W's result and was written back like a window, which cost a fetch slot of
the request queue, a write-back of 16 tail words in SRAM B and the start of
the next item. No credit pays for an invalidation, so a storm of errors on
the flows of one lane kept that lane's queue full (design review table, row
27). A mark costs nothing beyond the invalidation's cycle in R.

The first version of the marks handled an invalidation in Q0 and marked
only C and W. In the pin-level cases ``lane_fill`` and ``storm_lane`` it
left 10.5 and 12.2 us from closing cell to first header byte, because an
invalidation in Q0 or Q1 takes a prefetch place. A window behind it then
fetches only once it reaches Q1, its fetch (about 0.6 us) is no longer
hidden behind the window ahead, and the lane needed about 0.75 us per
window against one window per 0.32 us in those cases. Handled in R, the
invalidations leave both prefetch places to items that fetch, and the same
cases gave 6.44 and 7.21 us.

* A mark on an item in Q1 or Q0 is a bit of that position, which moves with
  the item into Q0 and C. A mark made in the cycle in which the item moves
  or starts goes straight to its new position.
* A mark on C's item is a bit of C, which moves with the item's result into
  W. If C ends in the cycle in which it is marked, the mark goes straight to
  the result entering W.
* A mark on W's item changes W's context in place to no tail and ``DISC``
  pending, and W then writes back (state only) whatever its kind.
* The mark on W is made only in a cycle in which W's write-back is not sent.
  In a cycle in which it is sent, the invalidation stays in R, its match
  bit to W is dropped with the write-back, and in the next cycle it takes
  the bit path. A mark made as the write-back leaves would be lost, and the
  flow's next window would fetch the old tail.
* A read's answer is taken from its result before any mark, because the
  invalidation comes after the read in the flow's order.

An invalidation therefore spends at most three cycles in R: one in which
it may wait for W's write-back, one in which it may wait for a fetched bit
to be cleared on the bit RAM port, and the one in which it leaves. The
next entry moves into R in the cycle in which the invalidation leaves, or
one cycle later after a mark of W, so at most three clk_core cycles (33 ns)
pass per invalidation, less than a cell time (64 ns). Invalidations that
find nothing to wait for pass at one per cycle, which is what a link
clean-up needs (see Engine link loss). The lane's
assertions stop a simulation in which an invalidation holds R for more
than three cycles or moves past it.

Bypass mode and flow reads
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note, sections Flow commands and Flow modes, defines what the
host sees. In the lane a read is a queue entry handled like a mode write
that changes nothing. It fetches or forwards its context, takes one cycle
in C, and produces the context it started from, with a kept bit applied.
When it leaves C the lane sends its answer (``read_answer_t``) to the
register block. At most one read is outstanding in the whole device, so
the four lanes' answers meet in one register without arbitration.

A mode write sets the mode of its result. If the mode changes, the result
also has no tail and ``DISC`` pending. A window or mode write that starts
from a context with mode 2 or 3 pulses the reserved-mode statistic. The
window is handled as normal and its result stores mode normal. The mode
write is a mode change whatever mode it writes, so its result has no tail
and ``DISC`` pending and is written back.

A window of a flow in bypass mode is fetched like any window, because its
mode is known only from its context. It starts with no tail by the
invariant below, so the merger sends it with ``TAIL_LEN`` 0 exactly as a
normal window without a tail, and the header flag ``BYPASS`` comes from the
context's mode. Its result has ``WSEQ``, windows and bytes advanced, tail
valid 0, tail length 0 and ``DISC`` clear.

Two rules hold for every item.

* SRAM B is written only for a result with a valid tail, which is the result
  of a normal window. Every other write-back (bypass windows, mode writes,
  reads and marked items) is a state-only write to SRAM T.
* An item that holds a kept invalidation bit or a mark always writes back,
  state only, with no tail and ``DISC`` pending, even a read or a mode write
  that changes nothing. Otherwise the invalidation would leave with an
  item that writes nothing, and the flow's next window would fetch the old
  tail (design review table, rows B1 and B2).

Reads and mode writes fetch SRAM T alone (a state fetch), because neither
needs the tail. So a host that writes ``FLOW_CMD`` at the register port's
full rate costs SRAM B nothing (row B5). The result of a state fetch holds
no tail words. Where its tail is valid (a read or a mode write that changes
nothing and has neither bit nor mark), W leaves without a request and is
never a forwarding source: an item of the flow behind it waits for W to
leave, its match bit to W is dropped, and it fetches. W's flag
``has_tail`` tells whether W's tail slot holds the tail that its context
names, and ``start_forward`` needs it or a result without a valid tail.

The invariant of the bypass mode is that a flow in bypass mode never has
tail valid set: not in SRAM T, a pending write, a forwarded result or a
kept context. Every path that makes a context in bypass mode (a bypass
window, a mode write to bypass, a read or a mark of a bypass flow) clears
tail valid, and the SRAM T clear returns every flow to normal. The byte
rotation and the merge select therefore keep their release 1.0 logic (tail
length when valid, else 0), and the loop from one swap to the next gains no
term. The invariant is an assertion on C's context in the lane and an
invariant of both lane protocol models.

Before the bits, every invalidation was a fetch and a write-back, 16 tail
words read and 16 written in SRAM B with two turnaround cycles (34 clk_sram
cycles, 255 ns), four times a cell time (64 ns at 8 Gb/s), so errors on
every cell spread over many flows held the cell path and lost cells and
their credits. An invalidation through the bit leaves its lane in a few
clk_core cycles, well within a cell time (5.8 clk_core cycles).

Engine rules
~~~~~~~~~~~~

The lanes send FETCH (lane, flow, state only) and WRITEBACK (lane, flow,
state only, state words 0 to 4, 64-byte tail) to the engine, which answers
FETCH_DATA (lane, flow, context). For a fetch the engine reads the eight
state words and, unless the fetch is a state fetch, all 16 tail words. A
write-back writes SRAM T and, unless it is state only, SRAM B. A state
fetch is answered with four tail beats of zero, so the lane's answer path
is the same for both. Invalidations, mode writes and reads never reach the
engine as messages of their own.

* Every fetch is compared with the pending-write table when the engine takes
  it. A hit is answered from the newest entry of the flow, and a miss reads
  both banks.
* A write-back enters the table when it is taken and leaves only when both
  bank writes are handed to their in-order controllers, so no later read can
  pass them.
* The engine holds ready low while the table is full or already holds a write
  of the same flow, so there is at most one pending write per flow and the
  writes of one flow reach SRAM in order.
* A table entry of a state-only write leaves once its SRAM T write is handed
  to the controller. A fetch that hits it is answered with the entry's
  state and tail valid 0, so an answer never pairs tail words with a newer
  state than the one they were written with.

Model results
~~~~~~~~~~~~~

The lane cycle model (``formal/lane_cycle.m``) follows the lane's
positions, match bits, prefetch and start conditions, marks, request
queue, fetch slots and invalidation bits cycle by cycle, with only the
stalls the lane has. The engine is reduced to SRAM T and B, a
pending-write table and the fetches it has taken, answered in order. Reads
and mode writes fetch SRAM T alone, a state-only write leaves SRAM B as it
was, and a fetch that hits a state-only entry of the table is answered
with tail valid 0. The free choices of a cycle are the FIFO head entering
R, the end of a window's data, a window start held by the merger or the
new-tail slots, the engine taking the request at the queue head, the
engine answering its oldest fetch, and a pending write leaving the table.
The model checks:

* every match bit against the flows of the two positions it relates,
* that no item in Q0 or Q1 fetches, or holds a fetched context, while an
  older item of its flow is in the lane,
* that every window, read and mode write starts with the context of the
  sequential reference (reads and mode writes without the tail words,
  which they do not fetch), which also checks the order of a flow's items,
* that a read's answer equals the reference at the read's place,
* that, when the lane holds nothing of a flow, the newest copy of its
  context (queued write-back, pending write or SRAM), with the flow's
  invalidation bit applied, equals the reference,
* that no flow in bypass mode has tail valid in SRAM T, a pending write, a
  queued write-back, a fetch answer, a fetched context, C's start context
  or W's result,
* that no invalidation is in Q1 or Q0, that an invalidation leaves R
  within three cycles of entering it, that a mark made on an item in Q1,
  Q0 or C reaches that item's result in W, and that a marked item writes
  back,
* that an invalidation bit is set only while its flow has no item in W or
  C and no item that has fetched, that no bit is set and read in the same
  cycle, that an item's kept bit is clear at each of its fetches, and that
  no item that lost its match bit to W finds its flow's bit set when it
  fetches,
* that no fetch slot is picked while in use, that every answer finds its
  item, and that the engine never takes a write-back of a flow while a
  fetch of that flow is unanswered,
* deadlock, and that the lane can always drain.

Context data (WSEQ, tail valid, ``DISC``, the mode and the tail, reduced
to the WSEQ of the window that wrote it) is kept for one flow only. The
lane compares flows only for equality, so the other flow's data would be
checked in the same way. WSEQ also stands for the windows and bytes sent,
which move with it. Four reductions lose no behaviour. Every cycle moves
all WSEQ values of the flow so that the reference has WSEQ 0, because the
lane only adds one to them and compares them. The four fetch slots are
renumbered in order of use, so the model stands for every choice of a
free slot, not only the lowest one. Without both the data run had
5,377,737 states (with the invalidations in Q0). A mark on a window whose
data is not kept is dropped, because such a window writes back in any
case and its context does not change. A kept bit is dropped at the start
unless the item is a read or a mode write that changes nothing, the only
items whose write-back depends on it.

We check the lane as built in five runs. Reads, mode writes and bypass
mode belong to the flow whose data is kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Items
     - States
     - Result
   * - data
     - windows and invalidations of both flows, normal mode
     - 1,719,855
     - no error, no deadlock, all cover points reached, 91 s
   * - mode writes to bypass
     - windows, invalidations and mode writes to bypass, normal mode at
       the start, one window of the other flow at a time
     - 2,055,171
     - no error, no deadlock, all cover points reached, 102 s
   * - mode writes to normal
     - windows, invalidations and mode writes to normal, normal or bypass
       mode at the start, one window of the other flow at a time
     - 2,046,658
     - no error, no deadlock, all cover points reached, 101 s
   * - reads
     - windows, invalidations and reads, normal or bypass mode from the
       start, one window of the other flow at a time
     - 2,030,002
     - no error, no deadlock, all cover points reached, 100 s
   * - control
     - no context data, windows of both flows, invalidations, reads and
       mode writes
     - 172,705
     - no error, no deadlock, the lane drains, all cover points reached,
       47 s
   * - eighteen broken variants
     - with the items of the data run, or of a mode write or read run
     - 78 to 189,188
     - each caught with the violation below, 22 s at most

The figures are from ``make model-lane FORMAL_LANE_THREADS=3`` on a shared
machine (load average between 1 and 22 on 15 hardware threads), which took
12 minutes, the broken variants on one thread. The mode write,
read and control runs are cut, because with every item on both flows the
runs passed five minutes:

* In the mode write and read runs at most one read or mode write is in the
  lane at a time. The host sends one command per 1.22 us (110 clk_core
  cycles), so two of them are in the five positions only behind an item
  that holds the lane that long. The runs leave out a command that starts
  from another command's result.
* Mode writes are checked in two runs, one with writes to bypass on a
  flow that starts normal and one with writes to normal on a flow that
  starts in either mode. Together they take every write of either mode
  on a flow in either mode, and with one command in the lane at a time no
  state holds two of them. What they leave out is a flow whose mode
  changes twice in one run. With mode writes of both kinds in one run the
  lane took 5,574,027 states and 278 s on three threads (no error), too
  close to the limit for ``make model``.
* In those runs the other flow sends windows only, one at a time, and the
  re-fetch flag that only the covers use is dropped. What one window of
  the other flow does to the request queue and the fetch slots is still
  there, and two of them are in the data run. With no window of the other
  flow the run with both kinds of mode write missed seven cover points,
  among them the fetches held for a write-back or a fetch slot and the
  answer landing on an item moving up.
* In the control run the other flow has no invalidations.

The cover points include a mark on an item in Q1, on an item moving from
Q1 to Q0, on an item in Q0, on an item starting from Q0, on C's item, on
the result entering W as C ends and on W, an invalidation that waits while
W's write-back is sent and sets the bit in the next cycle, one that waits
for a fetched bit to be cleared, one that leaves R in its second and in
its third cycle, an entry entering R as an invalidation leaves it, a fetch
held while an invalidation sets its bit, a window
starting from a marked result, a fetch of a window answered from a
state-only table entry, a read and an unchanged mode write written back
because of a mark, a read written back because of a kept bit, a result
without tail words leaving W silently, a read starting from W and a window
in bypass mode, besides the release 1.0 covers (re-fetches answered from
the table and from SRAM, a fetch held while a write-back is sent, an
answer landing on an item moving from Q1 to Q0, a mode write starting with
a kept bit).

The model also showed three things the specification does not state.

* A re-fetch never finds its flow's bit set. The bit is set only while
  nothing of the flow is in the lane, so an item that had a match bit to
  W entered after the bit was set and behind an item that has fetched and
  cleared it. The OR of a read bit into the kept one is therefore never
  used. The model checks this as an assertion, where with the
  invalidations in Q0 it was a cover point.
* An invalidation takes all three cycles in R only behind a result that
  leaves W silently. W's silent exit lets a fetch go in that cycle, so the
  invalidation waits for W and then for the fetched bit to be cleared.
  Behind a write-back no fetch goes in the cycle of the request.
* A read or an unchanged mode write is now marked in Q1, in Q0, or in C
  in the cycle in which it ends. With the invalidations in Q0 it could be
  marked only while a full request queue held it in C. A directed test of
  row B2 therefore no longer needs the engine's request ready held low.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Stops with
     - Case
   * - 1
     - FIFO head compared only with the nearest item ahead
     - match bit differs from the flows of its two positions
     - ``fgf_nearest_compare``
   * - 2
     - match bit to W ignored by the prefetch, and a fetch put ahead of W's
       write-back
     - fetched context held while an item of its flow is ahead
     - ``writeback_not_compared``
   * - 3
     - start in the cycle in which C ends, forwarding from W
     - window context differs from the sequential reference
     - ``fff_oldest_match``
   * - 4
     - invalidation applied in the engine when it enters the lane
     - window context differs from the sequential reference
     - ``invalidate_bypass``
   * - 5
     - mark leaves a read or an unchanged mode write silent (row B2)
     - marked item leaves W without a write-back
     - ``marker_not_written``
   * - 6
     - C ends only when Q0 has its context
     - deadlock
     - ``end_waits_next``
   * - 7
     - fetch answered from SRAM without the table compare
     - window context differs from the sequential reference
     - ``refetch_from_sram``
   * - 8
     - engine takes a fetch ahead of an older write-back of the lane
     - write-back accepted while a fetch of its flow is in flight
     - ``fetch_passes_writeback``
   * - 9
     - unchanged mode write that started with a kept bit leaves W without a
       request
     - engine context differs from the reference while the lane holds
       nothing of the flow
     - ``mode_kept_silent``
   * - 10
     - invalidation ignores its match bit to C
     - invalidation bit set while its flow has an item in W or C or a fetch
     - ``bit_with_c``
   * - 11
     - mode write's fetch neither reads nor clears the bit
     - invalidation bit set while its flow has an item in W or C or a fetch
     - ``mode_no_bit``
   * - 12
     - bypass window keeps a new tail
     - flow in bypass mode with tail valid
     - ``bypass_keeps_tail``
   * - 13
     - read that started with a kept bit leaves W without a request (row
       B1)
     - engine context differs from the reference while the lane holds
       nothing of the flow
     - ``read_kept_silent``
   * - 14
     - W marked in the cycle in which its write-back is sent
     - engine context differs from the reference while the lane holds
       nothing of the flow
     - ``lost_mark``
   * - 15
     - state-fetched result with a valid tail used as a forwarding source
     - window context differs from the sequential reference
     - ``state_fetch_forwarded``
   * - 16
     - read answer taken after the mark
     - read answer differs from the sequential reference at its place
     - ``answer_after_mark``
   * - 17
     - invalidation waits for W's write-back instead of marking W
     - invalidation held in R for more than three cycles
     - ``invalidation_waits_for_w``
   * - 18
     - mark held in Q1 dropped as its item moves to Q0
     - mark on an item missing from its result
     - ``queued_mark_dropped``

Each case is kept as ``tests/cases/formal_lane_<case>.txt``. Variants 12
to 17 are new with the bypass mode and the marks, and variant 18 with the
invalidations in R. Every variant that involves an invalidation now makes
its mark or sets its bit from R, and is still caught on the same property.
In variant 4 the placeholder of the invalidation leaves R once every older
item has started. Variants 2, 3 and 8 stop on windows alone, because an
invalidation never starts, and in variant 10 the invalidation skips its
mark on C. Variant 5 formerly let an invalidation's own write-back leave
silently. Its counterexample now needs no full request queue, because the
invalidation marks the read as it ends. With the mark assertion taken out,
variant 5 stops on the engine context. Variant 15 is not yet a test. It
needs a window of a flow, a read of the flow that fetches after the
window's write-back, and a second window that reaches Q0 while the read is
in W. Variant 18 is covered by test 13 of the lane invalidation testbench
(``lane_invalidate_tb``), whose invalidation marks a queued window, though
the bench does not record whether in Q1 or Q0. The other new variants are
covered by tests 9, 12, 13, 14 and 16 of that testbench, as each case
names.

Each half of variant 2 was also run alone, outside ``make model``, on the
model as it was before the invalidation bits. With the prefetch ignoring
the match bit to W the model found no error (3,477,727 states). With the
fetch ahead of the write-back it found no error in 5,476,887 states, and
only the cover of a fetch held by a write-back was not reached.

In writing the lane model we had to decide the following.

* A read or a mode write that changes nothing and starts from W keeps W's
  tail words with it, so its result can be forwarded like W's. Only the
  result of a state fetch holds none. A lane that drops the words for
  every read or mode write only waits more often.
* An item that started from a state fetch holds no fetch slot in C, since
  only a window reads its tail from the slot.
* A mark on C is kept as a flag and applied to the result as C ends, so
  the read's answer is the result before it.
* A mark on an item in Q1 or Q0 is a flag of the item and moves with it.
  The reference takes that invalidation when the marked item starts, right
  after the item itself, so that the item is checked against the context
  before the invalidation. A second flag, set by every mark and never
  dropped, checks that the mark reaches the item's result.
* A write-back is state only when its result has no valid tail. After a
  state-only write the model treats SRAM B as holding no tail words, so
  that any use of the stale tail fails the data check.
* Whether a mode write changes the mode is decided at its start, from the
  mode of its start context.
* A read enters only while no read is in R, Q1, Q0 or C, since at most one
  read is outstanding in the device.
* A flow in bypass mode from the start stands for a host that set the
  mode before any traffic.

The message model (``formal/protocol.m``) has two lanes, flows f and g on
lane 0 and h on lane 1, queues of two and one entries, a two-entry
pending-write table and both banks with writes completing late. Only f gets
invalidations, mode writes and flow reads. Each lane keeps an invalidation
bit for every flow. A context holds ``WSEQ``, tail valid, the mode, ``DISC``
and the tail, reduced to the sequence number of the window that wrote it,
and a lane's copy also says whether the lane holds the tail words that the
state names. The model follows the lane protocol as specified:

* An invalidation never fetches or starts. It marks the newest older item
  of its flow, first among the items queued ahead of it that have not
  started, then in C, then the result in W, and with none of them it sets
  the flow's bit and leaves. A queued item keeps its mark into C, and its
  result then carries no tail and ``DISC`` pending and is written back,
  state only, whatever its kind.
* Windows fetch both banks, reads and mode writes fetch the state alone.
  Every fetch reads and clears the bit, and its answer lands with the kept
  bit applied, whether it comes from the pending-write table or from SRAM.
* A normal window writes both banks. A bypass window, a mode change, a
  marked result and a result with a kept bit write SRAM T alone. A read or
  a mode write of the mode already set leaves W without a request unless it
  holds a kept bit or a mark.
* A table hit on a state-only write is answered with that write's state
  and tail valid 0. A result in W whose tail is valid but whose tail words
  were not fetched is never forwarded, so the next item of its flow waits
  for W to leave and then fetches.

The model checks:

* that no fetch returns data older than the flow's last accepted
  write-back,
* that every item starts from the context of the sequential reference, and
  that a read's answer, its result before any mark, is the reference's
  state at the read's place,
* that SRAM never ends with an older write, and that no write-back with a
  valid tail lacks its tail words,
* that a bit is set only while its flow has no item in C or W and no item
  that has fetched,
* that, while no lane holds a flow, the engine's newest context of it with
  the flow's bit applied equals the reference,
* that a flow in bypass mode never has tail valid, in SRAM T, an SRAM T
  write in flight, the pending-write table, W, C or a fetched context,
* that only the owning lane holds a flow's items,
* deadlock, and in the control runs that every lane and the engine can
  drain.

In writing the model we had to decide the following.

* The bit is applied to every answer as it lands, table hits and SRAM
  reads alike, because the lane applies it where the answer is registered
  and the engine never sees it. Variant 9 leaves it off the table hits.
* The bit is read and cleared in the step in which the item fetches, and
  the engine takes the fetch in that step. The request queue, the two
  cycles from the bit read to the item and the stalls on the bit RAM port
  are left to the lane cycle model.
* The lane handles an invalidation in R, before any younger entry can
  reach a prefetch place. The model therefore handles only the first
  invalidation of a queue, in any step and at any place in the queue, and
  every item ahead of it is one that fetches or forwards. Items behind it
  may fetch earlier than in the lane, which only adds behaviour.
* A mark on a queued item joins the reference when that item starts, right
  after the item itself, so that the item is checked against the context
  before the invalidation.
* A mark is made in a step of its own. The lane makes no mark on W in a
  cycle in which W's write-back is sent. In the model the mark either comes
  before the write-back, which then carries it, or after it, when W is
  empty and the invalidation takes the bit path. Variant 18 adds the cycle
  in which both happen, by keeping W occupied for one step after its
  write-back was sent, and marks W in that step.
* A read's answer is checked where the read leaves C, against the
  reference's state saved at its start, because a mark can reach the read
  while it is in C.
* Every state-only write that the lane makes has tail valid 0, because a
  bypass window, a mode change, a mark and a kept bit all clear it. The
  table's rule to answer a state-only hit with tail valid 0 therefore never
  changes an answer of the design as specified, and the model keeps it as a
  second guard. Variant 14 shows what it guards against, an engine that
  completes a state-only entry's tail from SRAM.
* A mode write is one of two items, a write of the other mode or a write of
  the mode already set, chosen when the host issues it. Which one a host
  write is depends on the mode when it takes effect, and in a correct
  design that is the reference's mode, so the choice at issue covers both.
* A read and a mode write of the mode already set are the same item to the
  protocol, apart from the answer check. The modes run pairs mode changes
  with the one and the reads run with the other, and both reach the same
  9,560,607 states.
* Windows sent advance with ``WSEQ``, so the model keeps one count for
  both. It has no byte count.
* A result that leaves without a request still holds W for a step, as in
  the lane, so a younger item of its flow can start from it when W holds
  the tail words.
* An item keeps its read bit past its answer only if it is a read or a
  mode write of the mode already set, the only items whose write-back
  depends on it. Other items drop it once it is applied, to keep the
  states down.
* The engine's context is compared with the reference only while no lane
  holds the flow, because until then the newest context is in the lane.
* Without context data the model still keeps tail valid and the mode,
  because they decide whether a write-back writes SRAM B and whether W can
  be forwarded. The release 1.0 model froze them too.

The runs are from ``make model-protocol FORMAL_THREADS=3`` at commit
3733684 with the model in the work tree, on a shared machine with a load
average between 1 and 7, the broken variants on one thread. The whole target took
18 minutes. The marks on queued items about doubled the runs with
invalidations (the modes and reads runs had 4,598,718 states each with the
invalidations handled at the queue head).

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Result
   * - windows of all three flows, no other entries
     - 1,798,605
     - no error, no deadlock, all covers, 32 s
   * - invalidations and both kinds of mode write on f, no windows of h
     - 9,560,607
     - no error, no deadlock, all covers, 184 s
   * - invalidations, reads and mode changes on f, no windows of h
     - 9,560,607
     - no error, no deadlock, all covers, 176 s
   * - f in bypass mode from the start, invalidations, reads and mode
       writes of the mode already set, no windows of h
     - 1,605,204
     - no error, no deadlock, all covers, 29 s
   * - control only (no context data), invalidations, windows of all
       three flows
     - 3,070,120
     - drain liveness proved, 183 s
   * - control only, lane 0 queue of three, invalidations and mode writes
       of the mode already set, no windows of h
     - 1,403,492
     - drain liveness proved, 119 s
   * - 22 cases of 19 broken variants
     - 5 to 827,027
     - each caught with the violation below, 105 s at most

The data runs with other entries than windows leave out the windows of h.
With them, invalidations and windows alone took 17,896,680 states and
333 s on three threads (no error), and the runs with reads or mode writes
would be larger still. The windows of h reach the engine only as table
entries and SRAM writes of another flow, which g on lane 0 also gives, and
the windows run and the first control run keep them. All four kinds of
marker together without h took 7,878,354 states and 235 s on two threads
(no error). Both figures are from the model with the invalidations handled
at the queue head, before the marks on queued items. The release 1.0 control run (queues of three and two, mode
writes of the mode already set, windows of h) passed 33.7 M states in
15 minutes on three threads without finishing, because tail valid and the
mode now stay in control, so the deeper lane 0 has a run of its own
without h. These runs were made once outside ``make model``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Stops with
     - Case
   * - 1
     - fetch answered from SRAM without the table compare
     - fetch returned data older than the last write-back of its flow
     - ``no_table_compare``
   * - 2
     - table entry leaves when the first of its bank writes completes
     - fetch returned data older than the last write-back of its flow
     - ``early_retire``
   * - 3
     - write-back taken while the table holds a write of its flow
     - SRAM holds an older write-back after the last write of its flow
       landed
     - ``second_write_of_flow``
   * - 4
     - queued item compared only with the item just ahead
     - fetch returned data older than the last write-back of its flow
     - ``nearest_compare``
   * - 5
     - write-back register left out of the compare (windows only)
     - fetch returned data older than the last write-back of its flow
     - ``writeback_not_compared``
   * - 6
     - marker applied in the engine when it enters the lane
     - window context differs from the sequential reference
     - ``invalidate_in_engine``, ``mode_write_in_engine``
   * - 7
     - every marker placed in lane 0
     - only the owning lane holds a flow's items
     - ``marker_wrong_lane``
   * - 8
     - SRAM B loses a completion that meets a read (windows only)
     - deadlock, and without context data the drain property
     - ``lost_completion``, ``lost_completion_liveness``
   * - 9
     - table answer lands without the kept bit
     - window context differs from the sequential reference
     - ``table_answer_ignores_bit``
   * - 10
     - fetch reads the bit and leaves it set
     - invalidation bit set while its flow is in the lane or has fetched
     - ``bit_not_cleared``
   * - 11
     - invalidation takes the bit path while W holds its flow, instead of
       marking W
     - invalidation bit set while its flow is in the lane or has fetched
     - ``bit_with_writeback``
   * - 12
     - mode write of the mode already set leaves silently after a kept bit
     - engine context with the bit applied differs from the reference while
       no lane holds the flow
     - ``mode_keep_silent``
   * - 13
     - bypass window computes a tail as a normal window does
     - a flow in bypass mode has tail valid
     - ``bypass_result_tail``
   * - 14
     - table hit on a state-only write takes tail valid and the tail from
       SRAM
     - fetch returned data older than the last write-back of its flow
     - ``state_only_answer_tail``
   * - 15
     - state fetch never compared with the table
     - fetch returned data older than the last write-back of its flow
     - ``read_passes_pending``
   * - 16
     - read leaves silently after a kept bit (row B1)
     - engine context with the bit applied differs from the reference while
       no lane holds the flow
     - ``read_clears_bit``
   * - 17
     - marked read or mode write of the mode already set leaves silently
       (row B2)
     - engine context with the bit applied differs from the reference while
       no lane holds the flow
     - ``mark_on_read_silent``, ``mark_on_mode_keep_silent``
   * - 18
     - mark on W in the cycle in which W's write-back is sent
     - engine context with the bit applied differs from the reference while
       no lane holds the flow
     - ``mark_after_send``
   * - 19
     - mark on a queued item lost when the item starts
     - engine context with the bit applied differs from the reference while
       no lane holds the flow
     - ``queued_mark_lost``

Each case is kept as ``tests/cases/formal_protocol_<case>.txt`` with its
counterexample and a directed test. Variant 8 runs with windows only,
because with invalidations its deadlock took 182 s on one thread and its
drain check did not finish in 300 s. With the first check taken out,
variants 10 and 11 stop on the engine context and on the window context,
and variant 14 on the bypass invariant. The counterexamples of the
invalidation, bypass and read variants map to tests as follows.

* Variant 9 is covered by the lane and engine testbench
  ``lane_table_answer_tb``: a window, an invalidation and a window of one
  flow, where the invalidation takes the bit path after the first window's
  write-back has reached the engine and while its entry is still in the
  pending-write table. It fails unless at least one round reaches a table
  answer for an item with a set bit (14 of 24 rounds did at commit e9f2449),
  and ``make lane-table-answer`` runs it once more on a lane that drops the
  kept bit from table answers, which must fail.
* Variant 10 is covered by test 1 of the lane invalidation testbench
  (``lane_invalidate_tb``), whose last window after the invalidation must
  keep the tail of the window before it.
* Variant 11 is covered by tests 2 and 5 of that testbench, in which an
  invalidation that meets a window of its flow must be written back.
* Variant 12 is covered by test 3 of that testbench (an invalidation, then
  apart a mode write of the same mode, then a window), and by variant 9 of
  the lane cycle model.
* Variant 13 is covered by the pin-level case ``tb_bypass``, whose bypass
  windows must carry no tail.
* Variants 16 and 17 are covered by the pin-level case ``tb_error_reads``:
  an error, a read and a window of an idle flow, and errors right behind a
  read and behind a mode write of the mode already set.
* Variant 19 is covered by test 13 of the lane invalidation testbench,
  whose invalidation marks a queued window of its flow and whose next
  window must carry no tail.
* Variants 14, 15 and 18 are not yet tests. Variant 14 needs a window's
  fetch while a mode write of its flow is a state-only entry of the table,
  variant 15 a read while a window of its flow is, and variant 18 an
  invalidation that is decided in the cycle in which W's write-back is
  sent, which the pins cannot aim at.

The message model leaves out fetch timing beyond the SRAM read, the lane's
single in-order request port, the engine's oldest-first order, window
bytes and byte counts, parity, resets and the clear of the bits after a
reset, the read answer's way to the register block and its tag, the
reserved mode values, the cycles an invalidation spends in R (the lane
cycle model bounds them), and any marker or read on flows other than f.
Its queue of two on lane 0 holds at most one item ahead of an
invalidation, so the choice of the newer of two queued items of the flow
is checked only without context data, in the run with a queue of three,
and with data in the lane cycle model. Its sequence numbers wrap at 2.

The lane cycle model leaves out the FIFO depth (its head may enter R in any
cycle in which R is free or its invalidation leaves by a mark of Q1, Q0 or
C or by its bit), window bytes, byte counts and tail lengths, the
reserved modes, the read answer's way to the register block and its tag,
reads, mode writes and bypass mode on the flow whose data is not kept, the
new-tail slots (one free choice holds a window's start), the four tail
beats that follow a write-back request (the engine may take the next
request in any later cycle), engine latency beyond answer order, the other
lanes and resets. It allows a pending write of each flow at once, where
the engine lists one write at a time, which only adds behaviour. It has
two flows (every match pattern over the four positions ahead of an item
can be built with two, which is an argument and not a check). The cuts of
each run are listed with the runs above. The model reads and clears a
fetch's bit in the fetch cycle, where the lane clears it a cycle later and
gets it two cycles later, and the lane's assertions check that the bit
finds its item still waiting for its answer. Its sequence numbers wrap at
3, so a context wrong by exactly three windows of its flow would pass the
data check. Each counterexample of a broken variant is kept as a directed
case in ``tests/cases/formal_lane_*.txt``.

Credits and the latency bound
-----------------------------

The host spends two kinds of credit, returned as pulses on ``crd_cell`` and
``crd_win`` at 45 MHz. The rules are in the interface note, section Credit
port.

* Cell credits are the free slots handed to clk_rx, at most 32
  (``HAND_SLOTS``). Each slot handed over returns one credit. A slot is
  handed over once the cell path has taken in a descriptor, whatever the
  cell's outcome, and only while the free list holds a slot that clk_rx does
  not.
* Window credits are units of 64 egress bytes. A window costs
  ``max(4, ceil((16 + 64 + P + 4) / 64))`` units for ``P`` payload bytes,
  spent with its closing cell. One unit returns for every 64 bytes that leave
  the link and the rest at the window's end.
* The pool E is 80 units (5,120 bytes).

The host can therefore never have more cells on their way than clk_rx holds
slots for, however long the cell path waits. Until release 1.0 the cell
credits were the 2,340 pool slots while clk_rx held 16, so a cell path that
waited longer than 16 cell times (1.0 us at the link's full rate) for a lane
queue left credited cells without a slot (design review, row 25).

The depth of 32 comes from the loop of one cell credit at the link's full
rate of one cell every 64 ns:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - slot handed over to the pulse on ``crd_cell``, four clk_core cycles
     - 44 ns
   * - host samples the pulse at the next rising edge of ``crd_clk``
     - 11 ns
   * - host reaction (assumed, as in the credit-loop model)
     - 500 ns
   * - cell on the link
     - 64 ns
   * - receiver pipeline, descriptor crossing and cell path (estimate)
     - 300 ns
   * - hand-over read in an odd cycle
     - 22 ns
   * - total
     - 941 ns, 15 cells

With 32 slots the loop carries the full rate up to a host reaction of about
1.6 us. The descriptor FIFO has 64 entries, so it holds the descriptors of
all 32 slots with its spare entry to spare. A cell that meets no slot is a
protocol error of the host and returns no credit.

Open windows never need window credit. With at most 35 open cells per channel,
the 64 channels hold at most 2,240 slots. With the 32 that clk_rx holds, at
least 68 are left for closed windows, which the lanes free without any help
from the ingress. A slot is therefore always handed over again in the end, the
host can always send a closing cell, and the pool cannot deadlock.

Latency bound
~~~~~~~~~~~~~

The limit is 10 us from the last cell of a window at the pins to the window's
first header byte at the pins. No window waits behind more than E minus its
own charge of window units, and two resources drain them.

.. list-table::
   :header-rows: 1

   * - Worst case
     - Drain
     - Bound with 1 us pipeline
   * - large windows, one link left
     - (5,120 - 256) bytes at 600 B/us, 8.1 us
     - 9.1 us
   * - small windows, SRAM B at 70 % efficiency
     - 20 windows x 34 cycles (32 words and two turnarounds) at 93.3 M/s, 7.3 us
     - 8.3 us

The minimum charge of four units exists for the second row. The tail bank,
not the link, sets the pace of short windows, and without the minimum 44-byte
packets would cost 2 units each, so E would admit 40 windows and 14.6 us of
SRAM B work.

The 1 us pipeline from the closing cell at the pins to the first header byte
is a budget that the implementation must show.

.. list-table:: Pipeline budget
   :header-rows: 1

   * - Step
     - Budget
   * - deserializer, parser, descriptor crossing to clk_core
     - 120 ns
   * - window close, lane queue entry
     - 60 ns
   * - context fetch (engine, SRAM B read of 16 words, crossing back)
     - 400 ns
   * - header and first words into the lane output buffer
     - 60 ns
   * - link FIFO crossing, framing, serializer
     - 160 ns
   * - margin
     - 200 ns

A prefetch normally hides the context fetch behind the previous window, so the
400 ns is paid in full only by a window that reaches an idle lane.

The register stages that carry the SRAM controllers across the die add 4
clk_core cycles (44 ns) and 4 clk_sram cycles (30 ns) to every fetch, and a
fetch that follows a write-back on its bank waits one turnaround cycle
(7.5 ns) more. That still fits the 400 ns step but has not been measured
alone. With them, the full-length run of 44-byte packets in random flow
order took at most 8.19 us from closing cell to first header bit (run
record "Rate and latency at full length"), within the second row of the
bound.

Error storms and flow commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits pay for windows, not for invalidations or ``FLOW_CMD`` commands, so
the bound holds only if the work of every uncredited lane entry, in the lane
and on each SRAM bank, stays below the rate at which such entries can
arrive. The worst case is a host that makes every cell an error (a ``SOP``
on an open channel, an abort or a payload parity error, one invalidation
per cell), puts all of them on flows of one lane, and writes ``FLOW_CMD``
at the register port's full rate, one command per 1.22 us, while windows
use all of E.

.. list-table:: Work per uncredited entry
   :header-rows: 1

   * - Entry
     - Arrives at most
     - Lane
     - SRAM B
     - SRAM T
   * - error invalidation
     - one per cell, 64 ns (5.76 clk_core cycles)
     - at most 4 cycles in Q0, no fetch, no write-back
     - none
     - none
   * - ``FLOW_CMD`` invalidation
     - one per 1.22 us
     - as above
     - none
     - none
   * - ``FLOW_CMD`` read or mode write
     - one per 1.22 us
     - one state fetch, one cycle in C, at most one write-back
     - none
     - 8 words read, 8 written, 2 turnarounds, 18 cycles (0.19 us at 70 %)

An invalidation leaves its lane faster than cells arrive, so invalidations
never queue behind each other, and none of them costs SRAM work. Commands
take at most 16 % of SRAM T (0.19 us in 1.22 us) and nothing of SRAM B.

Row 2 of the bound is unchanged with ``FLOW_CMD`` at the full rate. In the
8.3 us of row 2 at most seven commands arrive, so SRAM T carries 20 windows
x 18 cycles and 7 commands x 18 cycles, 486 cycles or 5.2 us at 93.3 M/s,
less than SRAM B's 7.3 us. A bypass window costs SRAM B 17 cycles (its 16
tail words read and one turnaround) instead of 34, so a mix of modes only
shortens row 2.

In the lane, an invalidation uses R and nothing else, so the two prefetch
places hold only items that fetch, and two fetches of windows run at once
whatever the invalidations between them. At the pace that SRAM B sets for
the windows of row 2 (one per 364 ns), at most 5.7 cells arrive per window,
and their invalidations take at most 5.7 x 44 ns = 250 ns of R, less than
the window's own 364 ns. The lane therefore keeps pace with the bank, and
the bound of row 2 holds behind a storm. This overlap is an argument from
the lane's structure, not a derivation of every cycle, so the storm cases
measure it (section Marks gives the pin-level figures).

The fix was chosen between two candidates.

* An invalidation marks the newest older item of its flow in W or C
  instead of taking a write-back of its own (section Marks). This is the
  fix built. It removes the SRAM work of every invalidation, changes nothing
  that the host sees, and keeps the credits as they are.
* A bound on uncredited entries per lane, enforced through the cell
  credits, would hold back cell credits while a lane holds too many
  invalidations. It throttles a host that sends errors, but every
  invalidation still costs 34 SRAM B cycles, so the bound of row 2 would
  need the extra work added, and it couples the credit port to the lane
  queues.

Release 1.0 took a write-back for every invalidation that met an older item
of its flow in W or C, and the pin-level case ``lane_fill`` reached 13.3 us
(design review table, row 27).

Pool read rate
~~~~~~~~~~~~~~

At 14 B per cycle a lane reads a 2,016-byte window in 144 cycles (1.6 us),
while a link needs 3.5 us to send it. The lane's output buffer therefore fills
faster than it drains, and the pool read adds nothing to the latency of any
window but the first words of each.

SRAM bandwidth
~~~~~~~~~~~~~~

At 7 Gb/s of cell payload and windows averaging 512 bytes the device handles
at most 1.71 M windows/s (see Credit-loop model). Every window reads and writes 16 tail words in SRAM B and 8 state
words in SRAM T.

The engine sends each fetch and each write-back to a bank as one command (8
pairs on SRAM B, 4 on SRAM T), and a bank changes direction only between
commands. A window therefore adds at most two idle turnaround cycles to each
bank: one where its fetch follows a write-back and one where its write-back
follows a fetch. Two is the usual count at a steady rate, where fetches and
write-backs alternate, and there are fewer where two fetches or two
write-backs follow each other.

.. list-table::
   :header-rows: 1

   * - Bank
     - Words per window
     - Turnaround cycles per window
     - Cycles per window
     - Cycles/s at 1.71 M windows/s
     - Share of 133.33 M cycles/s, words alone
     - Share with turnarounds
   * - SRAM B
     - 32
     - 2
     - 34
     - 58.1 M
     - 41.0 %
     - 43.6 %
   * - SRAM T
     - 16
     - 2
     - 18
     - 30.8 M
     - 20.5 %
     - 23.1 %

Both stay within the 70 % efficiency that the requirements assume, with 26
and 47 points to spare. Below 512 bytes per window the banks limit the rate,
the tail bank carries 128 bytes per window, and the credits throttle the host
without loss.

Credit-loop model
~~~~~~~~~~~~~~~~~

The credit loop was checked with a discrete-event model of the whole path
(``make creditloop``) before the credit logic was written. The model steps the
host once per 64 ns cell slot and follows each window to its first byte on a
link.

* The host interleaves 64 channels, spends one cell credit per cell and the
  window charge with the closing cell. A returned credit can be used 0.5 us
  after its pulse. This host reaction time is assumed.
* A closed window reaches its lane 0.536 us after its closing cell starts at
  the pins. Its context takes 34 cycles of SRAM B, the 16-word fetch and the
  16-word write-back with one turnaround cycle each, at 93.3 M cycles/s
  (364 ns). The three parts fill the 1 us pipeline budget. A lane holds
  three contexts.
* A free link takes the oldest fetched window at the head of any lane, and
  the first header byte leaves 0.1 us later (assumed). Each link sends 600
  bytes per us.
* Returns follow the interface note and go out as queued 45 MHz pulses.
* The host starts with one cell credit for each of the 32 slots that clk_rx
  holds, and each cell takes one of them. The cell path takes descriptors in
  order, with the delays of the loop table in Credits and the latency bound,
  and waits behind a closing cell whose lane queue holds 18 windows. Each
  descriptor taken in hands one slot over, with its credit, while the pool
  has a slot that is neither in use nor handed. A cell that finds no handed
  slot fails the run, and so do more than 64 descriptors waiting.
* Every flow starts with a 64-byte tail. A run lasts 20 ms, of which the first
  1 ms is not measured, and ends with all 80 units and 32 cell credits back at
  the host and 32 slots in clk_rx.

Rates are counted in cell payload (56 bytes per cell), which is the
requirements' 7 Gb/s. Latency runs from the closing cell at the pins to the
first header byte, and hold from the moment the host had the closing cell
ready, so hold includes the host's wait for units. Fewest slots is the
smallest number that clk_rx held as a cell arrived. The figures below are
from the run in the run record "Credit-loop model with cell credits as handed
slots" (commit 6124980). The record also gives the figures of the model with
the 2,340 pool slots as cell credits, which are the same, and those at 16 and
64 slots and at host reactions of 1.0 and 1.5 us.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Links
     - Cell payload Gb/s
     - Worst latency us
     - Hold p99.9 us
     - Fewest slots
   * - 512-byte windows
     - 2 / 1
     - 7.00 / 4.51
     - 4.19 / 6.45
     - 5.2 / 69.4
     - 26 / 26
   * - 2,016-byte windows
     - 2 / 1
     - 7.00 / 4.61
     - 2.60 / 4.46
     - 14.7 / 226
     - 26 / 26
   * - 112 and 2,016 bytes, mean 512
     - 2 / 1
     - 7.00 / 4.13
     - 5.04 / 7.54
     - 32.8 / 333
     - 26 / 26
   * - 64 channels, aligned window ends
     - 2 / 1
     - 6.99 / 4.61
     - 2.60 / 4.47
     - 209 / 6,871
     - 26 / 26
   * - 44-byte packets
     - 2 / 1
     - 1.23 / 1.23
     - 6.52 / 6.52
     - 29.8 / 29.8
     - 31 / 31
   * - 504-byte windows
     - 2 / 1
     - 7.00 / 4.11
     - 4.15 / 6.35
     - 6.3 / 68.5
     - 26 / 26

Every target is met with two links. The 44-byte packets, which SRAM B paces,
carry 1.23 Gb/s as the credits throttle the host, and wait at most 6.52 us.
The host was never without a cell credit, and the cell path never waited.
On their own the 32 slots carry the full rate up to a host reaction of
1.584 us, 22 ns short of the loop table because each pulse waits for a
falling edge of ``crd_clk``. The window credits limit the rate well before
that.

We keep E at 80 units and the pipeline budget at 1 us. On seed 1, E = 68 is
the smallest pool that still carries the mix at 7 Gb/s on two links (6.89
Gb/s at E = 67), and at E = 80 the loop tolerates a 1 us host reaction or a
1.5 us pipeline, but not both (the mix then falls to 6.54 Gb/s). Two ordering
rules are needed for these figures:

* A closing cell waiting for units never holds back another channel's cell,
  including another closing cell that fits. Waiting closing cells go oldest
  first, but a younger one goes when it fits and the oldest does not. With
  strict oldest-first order the mix falls to 6.98 Gb/s, because all 64
  channels end up waiting behind one 33-unit charge.
* The flow-state engine serves SRAM B fetches oldest window first, across
  lanes. In request order, 44-byte packets wait up to 13.9 us, because a
  window in a busy lane is overtaken by later windows of other lanes.

A 512-byte packet fills 10 cells, so at the full cell rate it carries 6.40
Gb/s of packet bytes and 1.56 M windows/s. The most windows per second at an
average of at least 512 bytes is 15.625 M cells/s / (512 / 56) = 1.71 M
windows/s, the figure used for the SRAM budget. Nine-cell windows of 504
bytes (1.74 M windows/s, 42 % of SRAM B, 44 % with turnarounds) fall just
outside the requirement and still meet both targets.

Scenarios 7 to 11 add the lane entries of release 1.1 and SRAM T, which
the scenarios above leave out, so their figures are unchanged. Each lane
entry takes a place among C, Q0 and Q1 in its lane's order and books its
work on both banks, each job as its words and one turnaround cycle at 70 %
efficiency.

.. list-table:: Work per lane entry in the model
   :header-rows: 1

   * - Entry
     - SRAM B cycles
     - SRAM T cycles
     - Lane
   * - normal window
     - 34
     - 18
     - as above
   * - bypass window
     - 17 (tail words read)
     - 18
     - as above, no tail on the link
   * - invalidation
     - 0
     - 0
     - leaves Q0 44 ns (four cycles) after it reaches it, also while C
       streams
   * - ``FLOW_CMD`` read or mode write
     - 0
     - 18
     - one cycle in C
   * - release 1.0 invalidation, written back
     - 17
     - 9
     - one cycle in C
   * - release 1.0 mode write, fetch and full write-back
     - 34
     - 18
     - one cycle in C

* In the storm (7, and 8 with the release 1.0 costs) the host sends
  44-byte packets in random flow order, which keep all of E in use, and an
  error cell in every cell time in which it holds a cell credit and has no
  window cell to send. An error cell takes a slot, is dropped when the cell
  path takes it in, and puts one invalidation into the queue of lane 0. The
  host also writes ``FLOW_CMD`` every 1.22 us while the previous command is
  not busy, each a read or mode write of a flow of lane 0.
* In 9, and 10 with the release 1.0 cost, the host writes ``FLOW_CMD`` mode
  writes at that rate to random flows beside 44-byte packets. The
  commands' flows carry no windows in the model, so no window changes mode.
* In 11 the flows with bit 16 set, half of them, are in bypass mode. The
  host spends the same charge for their windows, and the device returns
  all of it.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Window payload Gb/s
     - All cells Gb/s
     - Worst latency us
     - SRAM B busy
     - SRAM T busy
     - No cell credit
   * - 7 storm on lane 0
     - 1.23 / 1.23
     - 3.69 / 3.70
     - 8.18 / 8.12
     - 99.7 %
     - 60.1 %
     - 47.3 %
   * - 8 storm, release 1.0
     - 0.56 / 0.56
     - 1.77 / 1.77
     - 16.04 / 16.04
     - 100 %
     - 52.9 %
     - 74.7 %
   * - 9 mode writes, 44-byte packets
     - 1.23 / 1.23
     - 1.23 / 1.23
     - 6.52 / 6.52
     - 100 %
     - 68.7 %
     - 0
   * - 10 mode writes, release 1.0
     - 0.86 / 0.86
     - 0.86 / 0.86
     - 9.80 / 9.80
     - 100 %
     - 52.9 %
     - 0
   * - 11 512-byte windows, half of the flows in bypass
     - 7.00 / 4.76
     - 7.00 / 4.76
     - 3.92 / 6.45
     - 42.6 %
     - 30.1 %
     - 0

Each cell gives two links, then one. Payload rates are in cell payload, as
above, and the all-cells rate counts the error cells too. Bank shares are
of the bank at 70 % efficiency and with two links. The figures are from
the run record "Credit-loop model of release 1.1".

* The storm keeps the limit, 8.18 us against 6.52 us for 44-byte packets
  alone, and the credited windows keep their rate. The lane does not keep
  pace with the cells all the time, though. A window of lane 0 waits in Q0
  for its SRAM B fetch behind the older windows of every lane (up to about
  7 us at the pace of row 2), and the invalidations behind it cannot pass
  it. Lane 0's queue then reaches its 18 entries, the cell path waits (up
  to 4.9 us), the 32 slots of clk_rx run out, and the host is held by the
  cell credits in 47 % of cell times. Nothing is lost, and the wait of a
  closing cell moves into the host, as in Aligned window ends. Section
  Error storms and flow commands says that invalidations never queue behind
  each other, and that holds only while no window of their lane waits for
  its fetch.
* With a write-back for every invalidation, as in release 1.0, the storm
  misses the limit (16.04 us), which matches the miss of the pin-level case
  ``lane_fill``.
* Mode writes at the full rate leave 44-byte packets exactly as they were
  (6.52 us and 1.23 Gb/s), because they cost SRAM B nothing. SRAM T carries
  68.7 % of its 70 % rate, and still paces nothing. With release 1.0's
  fetch and full write-back the worst latency is 9.80 us, within the limit
  but above row 2 of the bound, and SRAM B gives the windows 30 % less.
* With half of the flows in bypass, 512-byte windows still reach 7.00 Gb/s,
  and SRAM B carries 42.6 % instead of 56.9 %.

The storm and bypass entries are modelled with the budget's figures only,
and the model refuses them with split jobs.

The model with the RTL's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin-level runs measure a pipeline that differs from the budget above in
its parts, so ``make creditloop-rtl`` runs the same model with the RTL's own
figures. A closed window reaches its lane 0.18 us after its closing cell, a
fetch takes 0.46 us beyond its 16 SRAM B words, and the first header bit
leaves 0.32 us after the merger starts. SRAM B runs at its full word rate,
as the testbench's devices give it, and serves fetches and write-backs as
separate jobs, write-backs first, both oldest window first. A job that
changes the bus direction waits one turnaround cycle, less any time the bus
was already idle. A lane holds at
most two write-backs (W and its request queue), ends no item while it holds
two, and issues no fetch while one waits. A link takes its next window
while it still holds up to 2,048 bytes, as the scheduler grants. The host
spends a returned credit at once and interleaves 16 channels (64 for aligned
ends), as the testbench's host does.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cell payload Gb/s
     - Worst latency us
     - p99.9 us
   * - 512-byte windows
     - 7.00
     - 4.10
     - 3.26
   * - 2,016-byte windows
     - 7.00
     - 2.68
     - 2.68
   * - 112 and 2,016 bytes, mean 512
     - 7.00
     - 5.44
     - 4.83
   * - 64 channels, aligned window ends
     - 6.99
     - 2.68
     - 2.68
   * - 44-byte packets
     - 1.85
     - 6.62
     - 5.53

The fetch figure of 0.46 us is measured on the RTL of commit e9f2449,
with the SRAM turnaround cycles and the register stages across the die (run
record "Context fetch time at the lane ports"), in place of the 0.48 us
measured before both existed. The table is ``make creditloop-rtl`` with it
at commit 2b91c87. A fetch right behind a write-back of its own lane takes
0.56 us, which the model books as the turnaround of SRAM B and its queue.

Aligned window ends
~~~~~~~~~~~~~~~~~~~

When all 64 channels end their 2,016-byte windows in one round, 64 closing
cells are ready within 4.1 us. They ask for 2,112 units against a pool of 80,
and the 134,400 bytes need 112 us on two links. In any 10 us two links carry
only 12,000 bytes, so no credit scheme can start all 64 windows within 10 us
of the host having them ready. The credits keep the limit at the pins (2.60 us
worst on two links), because a closing cell is sent only when its window can
leave, and the wait moves into the host.

With the host rule above, a channel's other cells are never blocked, but a
channel cannot start its next packet before its own closing cell has gone. A
round takes 147.5 us at line rate, longer than the 112 us drain, so two links
sustain 7 Gb/s (6.99 over the run, 7.00 once settled), and the host holds a
closing cell for 100 to 210 us. With one link the drain (224 us) is longer
than a round and the rate is capped at 4.61 Gb/s. No value of E within the
10 us bound changes this.

Loss and recovery
-----------------

Ingress clock loss
~~~~~~~~~~~~~~~~~~

clk_core watches the forwarded clock through a toggle crossing. One
microsecond without a toggle is a loss.

1. clk_rx is held in reset and ``rx_ready`` falls.
2. clk_core frees the slots of every open window and every slot handed to
   clk_rx but not reported. This is safe only because clk_rx is held in
   reset. It discards those windows and puts an invalidation for each of
   their flows into the owning lanes.
3. Windows already closed go out as normal.
4. When the clock has toggled at the expected rate (within 2 %) for 10 us,
   clk_rx leaves reset and trains all pairs at once. Training walks 32
   coarse delay steps of four taps each, which cover all 128 taps, and
   compares 16 words at each step on all pairs in parallel. It then sets
   each pair's delay to the middle of its longest clean run and locks words.
   We budget 24 us for it, to leave room for a retry. In the pin-level case
   of a clock lost in mid-cell, ``rx_ready`` rose 25.2 us after the clock
   returned, 10 us of it the clock check (run record "Pin-level loss,
   recovery, register and reset cases").
5. ``rx_ready`` rises, and the device grants the slots that clk_rx holds and
   the free units.

Recovery takes at most 10 + 24 + 2 = 36 us of the 50 us budget from the
return of the clock to ``rx_ready``, so traffic flows again well inside the
requirements' 100 us.

Engine link loss
~~~~~~~~~~~~~~~~

1. Two microseconds without a status edge take the link out of service. It
   sends the training pattern from then on. A clk_tx reset takes both links
   out of service in the same way.
2. In the cycle of the loss the scheduler asks ingress_core for a flush and
   raises its clean-up hold. From that cycle on the cell path takes no
   descriptor until the last invalidation of every clean-up has been taken.
   A loss that finds the hold already up asks for no second flush, because
   no cell has been taken since the first. Losses of both links in one
   cycle therefore give one flush, and so does a clk_tx reset.
3. Every open window is discarded with an event of cause ``FLUSH``. Its slots
   are freed and its flow invalidated. Slots
   held by clk_rx are left alone, because ingress keeps running. Each flushed
   channel drops cells until its next ``SOP``, since the host does not know
   of the flush and continues the packet. The host's charge for a dropped
   closing cell is found by the ``UNITS`` compare.
4. Once the link has been seen stopped (see Window fate) and every start
   has been logged, its clean-up walks the log, at most 128 windows that
   started since the link's previous clean-up, and then the records of the
   windows that never started, at most 31. Each entry is one invalidation
   and one ``LINK_LOG`` event. A window cut at the pins has started, so the
   log names it once, and the records walk skips it. The windows in the
   FIFO are discarded and the rest of their charges returned as their
   records leave.
5. ingress_core takes the flush, then the invalidations, and then commands
   and cells in the order in which they reached clk_core (see Flow command
   order). Each invalidation thus takes its place in its flow's order at
   the loss.
6. The other link carries all traffic while the credits throttle the host.
7. The link goes back in service once its status has had an edge at least
   every 2 us for 20 us in a row.

The cells that arrive during the hold wait in the descriptor FIFO, and the
host, which holds at most 32 cell credits, waits for their return, so
nothing is lost. The hold lasts for the flush and the walks. Their
invalidations skip ingress_core's staging register and load the lane's
entry register in the cycle in which the lane's skid buffer takes the
previous one, and the lane's R takes one per cycle (see Invalidations and
mode writes), so they go at one per cycle into one lane as into several.
The flush reads the 64 channels in about 72 cycles. With all 64 channels
open, full logs and lanes that take their entries, the hold lasts at most:

.. list-table::
   :header-rows: 1

   * - Case
     - Entries
     - Flows spread over the lanes
     - Every flow in one lane
   * - one link lost
     - 64 + 128 + 31 = 223
     - 72 + 159 = 231 cycles, 2.6 us
     - 72 + 159 + 12 = 243 cycles, 2.7 us
   * - clk_tx reset, both links
     - 64 + 2 x 159 = 382
     - 72 + 318 = 390 cycles, 4.3 us
     - 72 + 318 + 14 = 404 cycles, 4.5 us

A lane's queue can also hold windows that closed before the loss. The
invalidations wait behind them in the lane's FIFO and reach R only as those
windows move on to Q1, which they do at the lane's pace of starting
windows. The hold then lasts until all but the last two or three of those
windows have started, plus the time in the table. These figures are
derived from the RTL.

A window whose closing cell arrives during the hold waits for its end and
then for the cell path and the lane. The first cell after the hold is taken
at once, and a later one waits for the cells queued ahead of it but arrived
later by the same margin, so the window that closes first after the loss
waits longest. The windows closed before the loss drain on the other link
meanwhile. Two cases bound its latency:

* With no windows queued in the lanes at the loss, it is the hold plus the
  1 us pipeline, at most 2.7 + 1.0 = 3.7 us, and the 9.1 us of the first row
  of the latency bound governs.
* With windows queued in the clean-up's lane, a window of that lane waits
  for them as in the second row of the latency bound (20 short windows,
  6.9 us at SRAM B's assumed 70 % efficiency) and also for the lane to take
  the clean-up's invalidations, 223 cycles or 2.5 us, so it can reach
  6.9 + 2.5 + 1.0 = 10.4 us. A window of another lane that closes behind
  it in the cell path waits as long. At the RTL's SRAM B context of 34
  cycles the same case gives 19 x 0.255 + 2.5 + 1.0 = 8.3 us, but a lane
  alone also waits for its own fetches, so we do not take that figure as
  a bound. The measured cases are in the verification note (section
  FLOW_CMD order and latency around a link cleanup), and the derived case
  is a known issue.

After a clk_tx reset no window leaves before a link is back in service, at
least 20 us after the reset, so no window that waits across the reset can
meet the bound.

An engine that restarts sees the training pattern at once, because the link
sends it for as long as it is out of service. With an assumed engine lock time
of 20 us, the link is back in service 40 us after the engine restarts.

An invalidation clears the flow's tail, so its next window carries no tail and
the ``DISC`` flag. A window that already took the lost tail and has left the
lane cannot be recalled. The engines see the gap in ``WSEQ``.

After a loss
~~~~~~~~~~~~

When ``rx_ready`` rises after any loss or reset, the host has cleared its
credit counts, and the device grants only what is free at that moment: the
free slots and E minus the window units still outstanding.

Resets
------

Each domain has its own reset synchronizer and a reset bit in ``CONTROL``.
``reset_n`` and a PLL losing lock reset every domain. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
   * - clk_rx
     - same as an ingress clock loss. ``rx_ready`` falls, the open windows
       are flushed, and the receiver retrains when the reset ends.
   * - clk_core
     - every data-path domain but clk_reg is reset with it. ``rx_ready``
       falls, both links are taken out of service and send training, pending
       write-backs are lost, so SRAM T is cleared again (7.9 ms) before
       ``rx_ready`` rises. Every flow starts again from a cleared context.
   * - clk_sram
     - also resets clk_core, because a half-written tail or a lost write-back
       would otherwise leave a stale tail that looks valid
   * - clk_tx
     - both links go out of service and send training when it ends. This is
       an engine link loss on both links.
   * - clk_reg
     - registers return to their reset values, statistics and the event log
       are cleared, and the QSPI port ignores ``qspi_cs_n`` until the reset
       has ended. The port answers from the first clk_reg cycle after it.
       The data path runs on, but ``CONTROL`` returns to its reset value
       too, so a domain held in reset by bits 0 to 3 is released and a
       disabled link is enabled again. A host that uses those bits writes
       ``CONTROL`` again after the reset. A ``FLOW_CMD`` written before
       the reset is applied.

The requirements' 100 us limit for resuming covers clock and link losses. A
reset of clk_core or clk_sram clears the flow state and takes 7.9 ms.

Register reset
~~~~~~~~~~~~~~

``CONTROL`` bit 4 resets clk_reg. We give clk_reg a bit of its own, as every
other domain has, so that the host can clear the register side (event log,
statistics, interrupt state) without ``reset_n``, which would also reset the
data path and clear the flow state for 7.9 ms.

The bit cannot work like bits 0 to 3, which hold their domain in reset until
the host writes them back to 0. The reset clears the bit that requests it, and
no write can reach the port while it lasts. The request is therefore a level
in clk_reg that the clock and reset unit takes into ``ref_clk``, which runs from
the board oscillator whatever ``CONTROL`` holds. Its rising edge starts a
hold of 128 ``ref_clk`` cycles (5.12 us) that requests ``rst_reg`` through the
clk_reg reset synchronizer, and ``rst_reg`` then clears the request. A hold
needs only to outlast the reset handshakes of the register block's crossings,
a few cycles of each clock. The 128 cycles give a 7-bit counter and leave room
for a whole QSPI transaction (1.44 us) inside the reset, so the testbench
can show that the port ignores it.

From the SCK edge that carries the last data nibble, the request takes at
most 80 ns in clk_reg (pad synchronizer, write strobe, request register) and
120 ns more to cross into ``ref_clk`` and load the hold. The reset therefore
begins within 0.2 us, and it ends on the third clk_reg edge after the hold,
at most 0.2 + 5.12 + 0.06 = 5.38 us after that SCK edge. The interface note
rounds these to 0.25 us and 5.4 us. The pin-level case ``reset_reg``
measured 5.18 us from the start of the reset to its end (``make tb-short``
at commit fe11a3c).

A write with bit 4 set changes no other bit of ``CONTROL``, because the reset
would return them to their reset values a few cycles later. The reset also
releases any domain held by bits 0 to 3.

Statistics clear after a register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counters live in one block RAM, which the statistics unit clears word by
word in the 29 clk_reg cycles (0.58 us) after ``rst_reg`` falls. The QSPI port
runs during the clear. A counter read whose address phase ends during the
clear returns 0 without using the RAM, which is the value every counter
holds once the clear has passed it. No count enters the RAM before the clear
ends, and pulses that arrive meanwhile are added by the next walk. At
12.5 MHz a read that starts after the reset reaches the statistics in the
first cycle after the clear at the earliest. Only a read whose ``qspi_cs_n``
fell in the last two cycles of the reset, and which the synchronizer shows
to the port after it, can meet the clear.

Ports in reset
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour while the logic behind it is in reset
   * - ingress
     - ``rx_ready`` low. Cells are ignored and not counted.
   * - credit port
     - no pulses. ``crd_clk`` keeps running.
   * - egress links
     - nothing. Clock, frame and data pairs are held low, and the link sends
       training from the end of the reset.
   * - engine status
     - ignored
   * - SRAM
     - ``ce_n`` high, DQ not driven
   * - QSPI
     - ``qspi_io`` not driven, transactions ignored

Verification
------------

* The reference model (``model/``) turns a cell stream with error, abort, loss
  and reset events into the expected windows, byte for byte, with the credit
  returns and error events. It is written from this note and the interface
  note alone.
* The top-level testbench drives the real top level at its pins with bit-level
  LVDS, per-pair skew and drifting clocks, and checks every window against the
  model, per flow in order. It tests each domain reset alone, in mid-traffic,
  and an access in the first cycle after each reset ends.
* The Murphi models check the lane protocol before its RTL is written.
* Each unit is timed alone with ``--out-of-context`` against a clock a third
  faster than its own. The image is placed with a floorplan: lanes in the
  middle of the die, the pool in the EBR rows next to them, SRAM controller T
  under the top edge and controller B by bank 7, ingress by bank 6 and egress
  by banks 2 and 3.
