Verification
============

Every window that the device sends is checked against a bit-exact reference
model. The model (``model/normalizer_ref``) is a transaction-level Python
program written from the specification and the interface note alone, apart
from the RTL. It reads the cell stream that the host sent, with the
register commands, losses and resets at their places in the stream, and
writes every window byte for byte, the error events, the statistics it can
know and the credit balances that must hold when the device is idle. The
top-level testbench drives the same stream into the device, logs what it sees
in the same format, and the compare tool checks the two per flow.

The model uses only the Python standard library (``zlib`` for the CRC).

Running the model
-----------------

From the top of the checkout:

.. code-block:: sh

   make model-test
   PYTHONPATH=model python3 -m normalizer_ref tests/cases/ref_directed.stim -o build/model/ref_directed.exp
   PYTHONPATH=model python3 -m normalizer_ref.compare build/model/ref_directed.exp observed.obs --all
   python3 model/gen_cases.py --seed 25 --packets 40 --flows 6 --error-rate 0.06 -o case.stim

``make model-test`` writes the expected output of every stimulus in
``tests/cases/`` but ``ref_bad.stim`` into ``build/model/`` and runs the
model's own tests (``model/tests/test_ref_*.py``). It is one of the CI
targets.
The model exits with status 2 on any line it cannot parse, on a stimulus with
no events, and on an event that cannot happen at its place (a ``DROP`` of a
window that was never closed, a recovery without a loss). The output file is
then not written.

What the model predicts
-----------------------

The model processes the stream in order. For each cell it applies the cell
outcomes in their order (Interface, Cell outcomes), closes windows at ``EOP``
or at the 36th cell, updates the flow context (tail, ``DISC``, ``WSEQ``) in
closing order with every invalidation at the place of its cause (Interface,
Flow context), and runs the ``UNITS`` compare. Losses and resets apply their
flush at their line (Specification, Loss and recovery and Resets).

Each flow also keeps its mode and its counts as in state words 1 to 4
(Interface, Flow modes):

* A mode write takes effect at its line. A change of mode clears the tail
  and sets ``DISC``, and a write of the mode already set changes nothing.
* A window of a flow in bypass mode goes out with ``TAIL_LEN`` 0 and the
  flag ``BYPASS``, and leaves the flow with no tail and ``DISC`` clear.
* Every window adds one to the flow's windows sent and its payload length
  to the 64-bit byte count when it closes, so a window that a link loss
  drops later is counted.
* A window or a mode write that finds mode 2 or 3 counts it in 0x011C and
  treats the flow as normal. A window then leaves the flow normal.
* A flow read answers with the flow's state at its line, the raw mode
  included.
* A ``RESET`` of clk_core, clk_sram or ``all`` clears every flow's state,
  so every flow is normal again. The mode and the counts survive every
  other loss and reset.

Counters 0x0119 and 0x011A count the bypass windows that were not dropped,
as the sum of 0x010B and 0x010C does. Counter 0x011B counts every mode
write and 0x0115 stays 0, because a ``FLOW_CMD`` line is a write that the
device accepted.

A mode write that finds mode 2 or 3 counts it in 0x011C and is a mode
change whatever mode it writes, so the flow's next window carries ``DISC``
and the state holds the written mode.

Some results depend on timing or on which link carried a window, and the model
does not predict them.

.. list-table::
   :header-rows: 1

   * - Not predicted
     - Reason and what the testbench does instead
   * - ``LSEQ`` (header bytes 14 and 15)
     - depends on the link. The expected file holds zero there and the compare
       takes the observed value and computes the CRC again. The testbench
       checks that ``LSEQ`` counts up by one per link from 0 after each entry
       into service.
   * - link of each window, per-link counters (0x010B to 0x010E)
     - only the sum of windows sent on both links is given. Bytes per link
       are not given.
   * - order between flows
     - free. Windows are compared per flow in ``WSEQ`` order.
   * - largest latency (0x0116)
     - measured by the testbench.
   * - ``TAIL_PARITY`` and ``STATE_PARITY``
     - the stream carries no SRAM faults that a window could meet, so
       counter 0x0111 is always 0. The bits that ``tail_parity_unused``
       flips lie in a tail that an invalidation left unused.
   * - event log overflow, ``EVENT_LOST``, ``FLOW_CMD`` busy
     - the testbench keeps the log below 512 entries and waits for
       ``FLOW_CMD_STATUS`` to be clear before each write.
   * - credit pulse totals across a fall of ``rx_ready``
     - returns that fall due while ``rx_ready`` is low are dropped, so only
       the balance at idle is given.
   * - windows and log entries lost in a link loss or a reset
     - taken from the stimulus (``DROP`` and ``LOGGED``), see below.
   * - whether a read was still outstanding when clk_core or clk_reg was
       reset
     - taken from the as-run file (``READ_END``), see below.

Stimulus format
---------------

A stimulus is a text file with one event per line. Fields are separated by
spaces. Blank lines and lines whose first character is ``#`` are ignored, and
there are no comments after a record. Numbers are decimal. Every line starts
with its keyword, so an SV testbench can read it with ``$fgets`` and
``$sscanf``.

.. list-table::
   :header-rows: 1

   * - Keyword
     - Fields
     - Meaning
   * - ``CELL``
     - flow channel sop eop abort valid units seq fault payload
     - one cell as the host sends it (see below)
   * - ``FLOW_CMD``
     - flow command
     - a completed write of ``FLOW_CMD``, command 0 to 3 as in bits 19:18.
       Command 0 is a flow read.
   * - ``STATE``
     - flow word value
     - the testbench writes state word ``word`` (0 to 4) of ``flow`` into
       SRAM T with good parity while the device is idle. ``value`` is 0 to
       4294967295.
   * - ``RX_LOSS``
     - [words [words]]
     - the ingress clock stops. ``rx_ready`` is low until ``RX_RECOVER``.
       The optional fields give the whole words that followed the last
       whole cell and the cell before it at the pins, and the model applies
       the rule of the interface note, section Loss and recovery, to those
       cells. A count of 9 is a model error.
   * - ``RX_RECOVER``
     -
     - the clock is back and ``rx_ready`` has risen
   * - ``LINK_LOSS``
     - link
     - link 0 or 1 is taken out of service
   * - ``LINK_RECOVER``
     - link
     - the link is back in service
   * - ``RESET``
     - domain
     - ``clk_rx``, ``clk_core``, ``clk_sram``, ``clk_tx``, ``clk_reg`` or
       ``all`` (``reset_n``), asserted and released at this point. Cells
       that follow are sent after ``rx_ready`` has risen again.
   * - ``DROP``
     - flow wseq
     - a window closed earlier that never left the device
   * - ``LOGGED``
     - flow
     - one entry of the lost link's log of the last 128 windows
   * - ``READ_END``
     - tag status
     - the read of that tag ended at the reset just above, ``aborted`` or
       ``dropped`` (as-run files only)
   * - ``IDLE``
     - words
     - idle words on the ingress link. The model ignores it.
   * - ``DRAIN``
     -
     - the testbench waits until the device is idle and checks the balance

.. list-table:: ``CELL`` fields
   :header-rows: 1

   * - Field
     - Range
     - Meaning
   * - flow
     - 0 to 131071
     - ``FLOW``
   * - channel
     - 0 to 63
     - ``CHANNEL``
   * - sop, eop, abort
     - 0 or 1
     - ``SOP``, ``EOP``, ``ABORT``
   * - valid
     - 0 to 63
     - ``VALID`` as sent, out-of-range values included
   * - units
     - 0 to 65535
     - ``UNITS`` as sent
   * - seq
     - 0 to 255
     - ``SEQ`` as sent
   * - fault
     - see below
     - how the cell is spoiled on the way
   * - payload
     - 112 hex digits
     - the 56 payload bytes, byte 0 first, including bytes past ``VALID``

The testbench computes ``PPAR`` and ``HPAR`` from the fields and then applies
the fault.

.. list-table:: Faults
   :header-rows: 1

   * - Fault
     - What the testbench sends
   * - ``-``
     - the cell as it is
   * - ``FRAME``
     - the cell with frame bits other than 0000 and 1111 on one of words 1 to 7
   * - ``NOCREDIT``
     - the cell while its cell credit count is zero. The cell is not counted
       against the host's credits.
   * - ``HPAR``
     - ``HPAR`` inverted
   * - ``PPAR0`` to ``PPAR6``
     - ``PPAR[k]`` inverted

``DROP`` lines may follow ``LINK_LOSS`` and ``RESET`` of ``clk_tx``,
``clk_core``, ``clk_sram`` or ``all``. ``LOGGED`` lines may follow
``LINK_LOSS`` and ``RESET clk_tx``. They belong to the loss or reset line
just above them. A window is named by its flow and ``WSEQ``. A window cut off
in the middle by the loss counts as dropped and its flow is logged.

Which windows were lost and where in the stream a loss took effect depend on
timing, so a stimulus written in advance gives the plan only (a loss without
lists). The testbench writes the stream as it ran into an as-run file, with
each loss at the cell where clk_core acted on it and with its ``DROP`` and
``LOGGED`` lines, and the model is run on that file. A cell that clk_rx was
receiving when an engine link flush ran goes after the ``LINK_LOSS`` line. A
cell cut off by an ingress loss is left out. Cells between ``RX_LOSS`` and
``RX_RECOVER`` are ignored, as the device ignores them.

Reads take the tags 1, 2, and so on, modulo 16, in stream order, so the
16th read has tag 0. ``RESET all`` starts the count again and no other
reset changes it. A read is answered unless a ``READ_END`` line names it.
The testbench writes that line into the as-run file when a read was still
outstanding as a reset began, directly after the reset line and its
``DROP`` lines. Its tag must be that of the last read before the reset.

.. list-table:: ``READ_END`` status
   :header-rows: 1

   * - Status
     - After a reset of
     - What the host saw
   * - ``aborted``
     - clk_core, clk_sram
     - ``FLOW_CMD_STATUS`` bits 1 and 2 set, ``FLOW_READ_FLOW`` holding the
       read's flow and tag, the other answer registers zero
   * - ``dropped``
     - clk_reg, ``all``
     - no answer filed

A ``STATE`` line sets words 0, 2, 3 and 4 to any value, so a case can bring
``WSEQ`` or a count close to its wrap. Word 3 holds bits 31:0 of the byte
count and word 4 bits 63:32. Word 1 can only take values that the model can
follow, and any other value is a model error:

* bits other than 13:12 (mode), 9 (``DISC``), 8 (tail valid) and 6:0 (tail
  length) must be zero,
* tail valid may be set only with the length of the tail that the flow
  already has and never with mode 1, because SRAM B still holds the tail of
  the flow's last normal window and nothing else,
* after an invalidation of the flow with no window, mode write or read of
  the flow since, the value must have tail valid 0, tail length 0 and
  ``DISC`` 1. The lane may still hold that invalidation in its bit and
  would apply it over the planted word.

A tail length planted with tail valid 0 is read back as it is until the
flow's next window, invalidation or change of mode.

Expected-output format
----------------------

The model writes one record per line in the same style. The testbench writes
its observed file in this format too, with at least the ``WINDOW`` records.

.. list-table::
   :header-rows: 1

   * - Keyword
     - Fields
     - Meaning
   * - ``WINDOW``
     - flow wseq flags tail_length payload_length bytes
     - one window as sent, all ``16 + tail + payload + 4`` bytes in hex,
       ``LSEQ`` zero in the expected file
   * - ``LOST``
     - flow wseq reason
     - a window that took its ``WSEQ`` but never left (reason ``link0``,
       ``link1`` or the reset domain)
   * - ``CLOSE``
     - order flow wseq channel lane line
     - global closing order, for information, with the stimulus line of the
       closing cell
   * - ``FLOW_READ``
     - tag flow status mode tail_valid tail_len disc wseq windows bytes
     - the answer of one flow read (see below)
   * - ``EVENT``
     - word cause channel flow_known flow
     - one event log entry, word in hex
   * - ``EVENT_CLEAR``
     -
     - the event log was cleared by a ``clk_reg`` reset
   * - ``STAT``
     - address value name
     - a statistics counter at the end of the stream
   * - ``BALANCE``
     - point cells units
     - the host's credit counts when the device is idle, at each ``DRAIN``
       (``drain1``, ``drain2``, ...) and at the end (``end``)

``WINDOW`` and ``LOST`` records are grouped by flow in ``WSEQ`` order. The
sum of counters 0x010B and 0x010C is written with the address
``0x010B+0x010C``. Statistics count from the start or from the last
``clk_reg`` reset, which assumes that the testbench resets ``clk_reg`` only
when the device is idle.

``FLOW_READ`` records are in the order of the reads, which is the order of
their tags. The fields after ``status`` are those of the answer registers
0x0013 to 0x0017, all in decimal.

.. list-table:: ``FLOW_READ`` fields
   :header-rows: 1

   * - Field
     - Range
     - Meaning
   * - tag
     - 0 to 15
     - the read's tag
   * - flow
     - 0 to 131071
     - the flow that the read named
   * - status
     - ``done``, ``aborted``, ``dropped``
     - ``done`` for an answer, otherwise as in ``READ_END``
   * - mode
     - 0 to 3
     - state word 1 bits 13:12 as stored
   * - tail_valid
     - 0 or 1
     - state word 1 bit 8
   * - tail_len
     - 0 to 127
     - state word 1 bits 6:0
   * - disc
     - 0 or 1
     - state word 1 bit 9, ``DISC`` pending
   * - wseq
     - 0 to 4294967295
     - ``WSEQ`` of the flow's next window
   * - windows
     - 0 to 4294967295
     - windows sent, state word 2
   * - bytes
     - 0 to 18446744073709551615
     - payload bytes sent, state words 3 and 4

For an ``aborted`` or a ``dropped`` read every field after ``status`` is 0.

A cell credit stands for a free slot that the receiver holds, so the cell
figure of a balance is the number of slots the receiver holds when the device
is idle, min(32, 2,340 minus the cells held in windows still open). The 64
channels hold at most 2,240 open cells, so the figure is 32 in every case
that the model can reach. The unit figure is 80 when nothing is held back
and is lower by the units that the host spent on windows that the device has
not yet found with the ``UNITS`` compare.

Compare
-------

``python3 -m normalizer_ref.compare EXPECTED OBSERVED`` groups the windows of
both files by flow and compares each flow's list in order. For each window it
takes ``LSEQ`` from the observed window, computes the expected CRC again, and
compares every byte. It reports the first difference in each flow, naming the
header field, tail byte, payload byte or CRC, or the missing or extra window.
An observed window whose CRC does not match its own bytes is a mismatch.

Options add the other sections. ``--events`` compares the event log as a
multiset between clears, because the order of the events of one loss is
free, and accepts events missing before an ``EVENT_CLEAR`` since the
testbench may not have read them. ``--statistics`` compares every counter
of the expected file, and ``--balances`` every balance point. ``--reads``
compares the ``FLOW_READ`` records in order, each expected read with the
observed read in the same place. For every read that differs it reports
the first field that differs, in the order of the record, or the read that
is missing or extra. ``--all`` selects all four. A section that is not
selected is reported as not compared.

.. list-table:: Exit status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - every compared section matches
   * - 1
     - at least one mismatch
   * - 2
     - a file is missing, has a line that cannot be parsed, has no records,
       or there was nothing to compare

Test cases
----------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ref_directed.stim``
     - tails, a payload parity error, a host invalidation, a link loss with
       one dropped window and one logged flow
   * - ``ref_directed_good.obs``
     - observed output for it in arrival order with ``LSEQ`` set. It must pass.
   * - ``ref_directed_bad.obs``
     - the same with one payload byte changed. It must fail on that byte.
   * - ``ref_empty.obs``, ``ref_unparsed.obs``, ``ref_bad.stim``
     - inputs that the tools must refuse
   * - ``ref_bypass.stim``
     - a flow in bypass mode and back, six reads, one of them dropped by a
       clk_reg reset, a byte count planted 10 below the carry into word 4,
       and mode 3 planted on a flow with a tail
   * - ``ref_bypass_good.obs``
     - observed output for it with ``LSEQ`` set, the reads, the counters
       and the balances. It must pass with ``--all``.
   * - ``ref_bypass_bad.obs``
     - the same with the carry lost in the third read. It must fail on its
       bytes field.
   * - ``ref_gen_*.stim``
     - generated by ``model/gen_cases.py``, each with its command line in the
       first line: any flows (``clean``), three flows on one lane (``lane``),
       packets of several windows (``split``), packets shorter than the tail
       (``short``), errors at 6 % of cells (``errors``), losses
       (``losses``), half of six flows in bypass with mode writes and reads
       in mid-traffic (``bypass``), and the same on four flows of one lane
       with errors and losses (``bypass_errors``)

The generator draws random flows (or a few, optionally from one lane), packet
sizes from one byte to several windows, and interleaves the channels. At the
given rate a cell gets a fault, an abort, a bad length, a new ``SOP``, a
stray cell without ``SOP`` or a ``FLOW_CMD`` after it. With ``--losses`` it
adds ingress and link losses without lists. It writes the stream as the host
sends it and does not hold back for credits.

Three options add flow commands. ``--bypass-share`` sets that share of the
flows to bypass mode before the first cell, or, with any flows, each new
flow with that chance before its first packet. ``--mode-rate`` writes a
mode after a cell with that chance, the other mode three times in four and
the flow's own mode otherwise, and ``--read-rate`` adds a read. They draw
from a random generator of their own, so the cells are those of the same
seed without them, and with all three at 0 the output is the same byte for
byte as before they existed.

The model's tests check every tail length from 0 to 64, packets shorter than
the tail, packets of 36, 37, 72 and 73 cells, flows that share a lane
(f, g, f and a return two windows later), an invalidation between two windows
of a flow, every cell outcome including parity errors on the closing and the
middle cell, each loss and each domain reset, the charge formula, the CRC
against ``zlib`` and a bitwise CRC, the credit balance at idle after every
error case, and the cell figure with every channel holding an open window.

For the bypass mode and the flow reads they check:

* bypass traffic beside a normal flow, byte for byte, with its counters,
* a mode change in both directions between two windows of a packet split
  across windows, and writes of the mode already set,
* a mode write before and after an invalidation and a flush,
* an error, then a read, then a window (design review table, row B1), and an
  error behind a read and behind a mode write that changes nothing,
* a read after windows of 44, 100 and 2,016 bytes in both modes, 1,000
  bypass windows of 44 bytes, and counts planted near the carry into word 4
  and the wrap (row B3),
* a reserved mode planted with ``STATE`` and read back, then a window that
  counts it and leaves the flow normal, and a write of bypass over it,
* a bypass flow through an ingress loss and an engine loss with a dropped
  window and a logged flow,
* reads across clk_core, clk_reg and ``reset_n`` resets, the tags after
  them and their wrap after 15 (row B4),
* every flow normal again after a reset of clk_core, clk_sram or ``all``,
  and the mode and counts kept through resets of clk_rx, clk_tx and
  clk_reg,
* every ``STATE`` and ``READ_END`` line that the model must refuse.

Pin-level cases of the bypass mode, flow reads and marks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases of ``make tb-short`` drive the top level at its pins with
stimuli from ``tb/top/make_cases.py`` and compare windows, reads, events,
counters and balances with the model (``--all``). Every read that the
stimulus writes is collected from ``FLOW_CMD_STATUS`` and the answer
registers 0x0012 to 0x0017 and written as a ``FLOW_READ`` record, a
``STATE`` line is a backdoor write into the SRAM T model, and a ``FLOW_CMD``
line right after a ``RESET`` line is written in the first register cycle
after the reset ends. The testbench note (``tb/top/README.md``) gives the
mechanics.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and checks
   * - ``bypass``
     - six of twelve flows set to bypass before their first window, packets
       of 1 byte to three windows on 16 channels, 18 reads
   * - ``mode_change``
     - a packet of three windows on one lane with a write of bypass mode
       after its first window and of normal mode after its second, each
       written as the window closes behind eleven one-cell windows of its
       lane, then writes both ways and unchanged between short packets,
       with a read after each
   * - ``read_counts``
     - windows of 44, 100 and 2,016 bytes on two normal and two bypass
       flows, each flow read after each size among traffic of other flows
       (design review table, row B3)
   * - ``reserved_mode``
     - modes 2 and 3 planted with ``STATE`` on idle flows, one of them with
       ``WSEQ``, windows and bytes near their wrap, read back raw, then
       windows and a write of bypass mode that find them (counter 0x011C)
   * - ``error_reads``
     - a payload parity error on an idle flow with a tail, a read, then a
       window (row B1), and a ``SOP_OPEN`` error right behind a read and an
       abort right behind an unchanged mode write, each written behind
       eleven windows of the flow's lane (row B2)
   * - ``read_reset_core``, ``read_reset_reg``
     - both engine links lost, so that 20 one-cell windows fill their
       lane's output buffer and hold a read of that lane, then a clk_core
       or a clk_reg reset and a read in the first register cycle after it,
       of another lane after clk_core and of the same lane after clk_reg, so
       that the old answer arrives while the new read is in progress (row
       B4). The first read must end ``aborted`` or ``dropped``.
   * - ``bypass_losses``
     - bypass and normal flows through an ingress clock loss and an engine
       link loss in mid-traffic, with reads after each
   * - ``reset_mode_writes``, ``reset_reads``
     - bypass and normal flows through each domain reset alone in
       mid-traffic (clk_rx, clk_tx, clk_reg, clk_core, clk_sram, ``reset_n``),
       each followed by a write of bypass mode or by a read in the first
       register cycle after it, and the bypass modes written again after
       every reset that clears the flow state
   * - ``storm_lanes``, ``storm_lane``
     - 2,000 cells on eight flows of four lanes or of one lane: a one-cell
       window in every fifth cell and in the others ``SOP_OPEN``, payload
       parity and abort errors (1,200 errors), with ``FLOW_CMD`` mode writes
       at the register port's full rate to 64 idle flows of the same lanes.
       Every window must be byte-exact and within 10 us, and every latency
       sample is paired.
   * - ``flow_cmd_busy``
     - see Latency samples, lane queues and link enable

Each new check was seen to fail on a planted expectation, and these plant
cases are in ``make tb-short``: ``plant_read_bytes`` (a byte count one
higher), ``plant_read_tag`` (the next tag expected), ``plant_read_limit``
(reads held to 100 ns), ``plant_read_end`` (the ``READ_END`` lines left out
of the stream as it ran), ``plant_reset_command`` (the first command after a
reset left out), ``plant_mode_write`` (the first write of bypass mode left
out), ``plant_state`` (the first ``STATE`` line left out),
``plant_bypass_statistic`` (counter 0x011A one higher),
``plant_busy_ignored`` (0x0115 one higher) and ``plant_storm_latency`` (the
latency limit at 1.5 us on ``storm_lanes``). The engine model's check that a
window with ``BYPASS`` has ``TAIL_LEN`` 0 has not been seen to fail.

Latency samples, lane queues and link enable
--------------------------------------------

These pin-level cases check the latency register against the pins, the
lane queues when they fill, the link enable bits and a FLOW_CMD written
while busy. Their stimuli come from ``tb/top/make_cases.py`` and the link
enable and FLOW_CMD writes from plusargs of the testbench, because the
reference model needs neither: clearing an enable bit changes no window,
and an ignored write leaves no line in the stream as it ran.

The testbench takes each link's latency samples ``R`` where the scheduler
hands them to the register block (``tb/top/design_taps.sv``) and pairs them
in order with the windows that the engine model saw start on that link. We
hold every pair to the interface note's bound (``L - R x 11.111 ns`` from 60
to 190 ns, or ``L`` of at least 65,535 cycles plus 60 ns for 0xFFFF). Every
read of 0x0116 is held to the largest ``L`` of the windows it may report
(started after the previous read's address phase less 1 us) and of those
it must report (started after the previous read's address phase and 1 us
or more before its own), by the same bound. The taps also check that every
lane queue entry crosses the two skid buffers unchanged and in order, and
count the cycles in which a lane queue or job queue is full.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and checks
     - Set
   * - ``lane_windows``
     - 600 one-cell windows of four flows of one lane on 16 channels.
       Every sample paired, 0x0116 read every 10 us.
     - CI
   * - ``link_enable``
     - link 0's enable bit cleared for 60 us in mid-traffic. No window
       starts on it later than 14 us after the write (its FIFO drained),
       link 1 goes on, both stay in service, no loss or recovery bit is
       set, link 0 takes windows after the bit is set again, and every
       window and credit comes back.
     - CI
   * - ``links_stopped``
     - both enable bits cleared for 760 us. Windows wait in the lanes
       (kept out of the 10 us limit), their samples and a read of 0x0116
       must give 0xFFFF, and reads during the stop must give 0.
     - CI
   * - ``plant_latency_offset``, ``plant_link_enable``, ``plant_version``
     - the bound moved by 150 ns, link 1 checked as if disabled, and a
       ``VERSION`` of 0x00000102 expected. Each must fail.
     - CI
   * - ``tx_loss_then_reset``
     - link 0's status silent in mid-traffic, then a clk_tx reset held
       while it is out of service and released before the status returns.
       Each cleanup's ``LINK_LOG`` events name exactly the windows dropped
       and those carried by the links leaving service, and link 0 takes a
       window again only after 20 us of status edges.
     - CI
   * - ``tx_reset_then_loss``
     - a clk_tx reset held, link 0's status silent during it, the reset
       released, then the status back. The loss adds no event, flush or
       count, with the same checks.
     - CI
   * - ``plant_tx_loss_then_reset``, ``plant_tx_reset_then_loss``,
       ``plant_tx_qualify``
     - the first cleanup's ``LINK_LOG`` events expected again at the second,
       in both orders, and 30 us of status edges expected. Each must fail.
     - CI
   * - ``rx_loss_back_to_back``
     - a one-cell window and a packet back to back after 32 idle words, and
       the forwarded clock stopped two words after the window's cell. Both
       cells are lost.
     - CI
   * - ``rx_loss_after_eleven``
     - the same stream with the clock stopped eleven words after the
       window's cell, which is taken, while the packet's first cell is lost.
     - CI
   * - ``rx_loss_after_nine``
     - the same stream at the other phase of the receiver's divider, the
       clock stopped nine words after the window's cell. Both cells are
       lost.
     - CI
   * - ``plant_rx_loss_words``
     - ``rx_loss_back_to_back`` with nine words added to the counts of the
       loss line, so the model takes the window's cell. It must fail.
     - CI
   * - ``lane_fill``
     - ``lane_windows`` with 200 ``SOP_OPEN`` errors of the same flows on
       channel 20, so that the lane queue fills.
     - CI
   * - ``flow_cmd_busy``
     - windows and errors on one lane, and a read and an invalidation
       written back to back once a lane queue is full. The read is busy
       until its answer, which waits behind the full queue, so the
       invalidation must be ignored, counted in 0x0115 and never taken by
       clk_core, and the read must be answered as the model answers it.
     - CI

``VERSION`` is read at start-up in every case and must be 0x00000101.

Both cases that ``make tb-open`` held, ``lane_fill`` and ``flow_cmd_busy``,
now pass and are in the CI set, as is ``storm_lane``, so ``make tb-open``
has no case left. The figures below are from the RTL in the work tree while
the release 1.1 units were being written (``make tb-short`` with
``TB_BUILD`` in a folder of its own):

.. list-table::
   :header-rows: 1

   * - Case
     - Windows
     - Latency max, mean
     - Lane queue full, cell path waiting (clk_core cycles)
   * - ``lane_fill``
     - 604, none above 10 us
     - 6,443 ns, 5,681 ns
     - 1,266 and 2,220
   * - ``flow_cmd_busy``
     - 404, none above 10 us, the invalidation ignored (0x0115 from 0
       to 1) and the read answered
     - 6,461 ns, 5,727 ns
     - 976 and 1,593
   * - ``storm_lane``, 144 full-rate writes
     - 409, none above 10 us
     - 7,209 ns, 5,276 ns
     - 6,661 and 12,292
   * - ``storm_lanes``, 117 full-rate writes
     - 409, none above 10 us
     - 2,074 ns, 1,138 ns
     - none and 25

An earlier state of the same work, before the last change of
``rtl/lane.sv``, still failed ``lane_fill`` (17 windows above 10 us, 10,523
ns at most) and ``storm_lane`` (383 windows above 10 us, 12,781 ns at most,
the lane queue full for 25,456 cycles). That ``storm_lane`` passed without
its full-rate writes (8,961 ns at most), so the commands on the storm's own
lane were what exceeded the bound of the specification's section Error
storms and flow commands. ``flow_cmd_busy`` once failed because the read's
collection took the register port between its two writes, so that the
invalidation came after the answer and was taken. The testbench now holds
the port across both writes.

On the release 1.0 RTL, ``flow_cmd_busy``'s second write never found the
first busy, because busy then lasted only until clk_core took the command,
and its windows reached 13,200 ns.
At commit 97c299f, before cell credits became handed slots, ``lane_fill``
lost 35 of its 604 windows and ``flow_cmd_busy`` 23 of 404, because
credited cells arrived with no slot while the lane queue was full.

The unit testbench of the ingress core now expects one invalidation for
every ingress error, in order, also where the flow's latest entry is
already one. With every lane closed for 2,000 cycles, 6 of 200 error cells
are taken and the rest wait, and none is lost. With the lanes open and a
new flow on every cell, 200 cells take 995 cycles (at most 5.76 each
allowed). Its starvation test sends more windows than a lane's job room
of 18 (a 16-entry FIFO and the two-entry output register). Fault 4 leaves
out the repeated invalidations, as the list of recent invalidations did,
and must fail. The latency unit testbench starts its 32-bit count 5,000
cycles before the wrap, and two windows per lane wait 64,000 to 250,000
cycles. The seven older than 65,535 cycles must read 0xFFFF.

The ingress core bench presents the descriptor FIFO's counts from its own
descriptor queue, in which a queued descriptor counts as seen, and a
monitor applies the rule of the specification's section Flow command order
to every take: a descriptor taken ahead of a waiting command must be placed
below the command's limit, and a command must not be taken while the head
descriptor is. Directed tests queue cells, a command and more cells behind
a lane whose entry register is held full (with the command to that lane
and to another), behind a clean-up hold (flush, invalidations, then cells
and the command in their order), and across a FIFO reset while the command
waits, after which every new cell must go behind it. Walks of 48 link-log
invalidations into one lane and spread over four must each take at most
47 + 4 cycles from the first to the last (47 measured for both). Fault 12
leaves the queued descriptors out of the count and is caught by the order
checks.

The ingress benches check cell credits as slots handed to the receiver.

* The core bench counts one credit for every slot handed over and none for
  a slot that a lane frees while the receiver already holds 32. With every
  lane queue closed for 2,000 cycles no credit returns, the host stops with
  32 cells waiting and none without a slot, and every cell is taken once the
  queues open. With 2,320 slots held by the lanes the receiver holds 20, the
  host holds 20 credits, and the grant after a receiver reset is 20. At every
  idle point the host must hold exactly the slots that the receiver holds and
  must never have held more than 32.
* The path bench sends a cell only with a credit in hand, from the grant at
  the rise of ``rx_ready_core`` and the returns after it. Every lane queue is
  held full for 40 us in mid-traffic, and in the last 20 us no credit may
  return and no cell may be sent. The drain after it must find every window.
* The receiver bench stops the hand-over and sends 40 cells, so that at
  least 8 find no slot.

Faults 5 to 9 of the core bench expect a credit for every lane free, let
the host send 8 cells beyond its credits, open the lane queues during the
wait, expect a grant one slot larger, and take the grant as every free slot
of the pool. Faults 2 and 3 of the path bench send without credit and take
the grant as the pool. Each must fail in ``ingress-test-faults``.

The path bench with seed 1 first stopped on the descriptor FIFO's stamp
assertion in ``rtl/cdc_fifo.sv``, 33 ns into a receiver reset with
descriptors in flight (21 entries seen in one read cycle). The write
pointer returns to zero and reaches the read side in the cycle before
``rd_closed`` rises, while ``rd_closing`` is already high, so nothing seen
in that cycle is kept. The assertion now leaves that cycle out. At commit
a7ff4ba seed 1 passes (132,526 checks), and faults 1, 2 and 3 fail on
their own checks (payload bytes, and 903 and 2,340 cell credits held at
idle).

Link cleanups and window fates
------------------------------

These pin-level cases check what a link cleanup invalidates and when, and
how the windows near a loss or a ``clk_tx`` reset are counted. Each times
its loss or reset from the engine models, which see every window start and
the first training word at the pins (testbench note, section Timed losses
and resets), and compares windows, events, counters and balances with the
model (``--all``). Where the timing decides, the loss or reset is aimed
anew at every repetition and the run reports where it landed.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and checks
     - Set
   * - ``loss_logged_flows``
     - 128 windows of as many flows on link 0 alone, then both links
       enabled and link 0's status held still. From 0.8 us after the loss is
       found at the pins, a 20 and a 30-byte packet of 24 logged flows, the
       newest and oldest log entries first, one flow every 400 ns while the
       log is worked through. Every window of a logged flow that closes
       after the loss carries no tail and ``DISC``.
     - CI
   * - ``tx_reset_full_logs``
     - 130 windows on link 0 alone and 130 on link 1 alone, so that both
       logs are full, then a ``clk_tx`` reset of 1 us with both links
       enabled, and 1,500-byte packets on 15 channels begun 0 to 14 us
       after it ends, at the full ingress rate. The open channels are
       flushed once, at the reset, and every packet begun after it goes
       out.
     - CI
   * - ``tx_reset_cut``
     - twelve 2,016-byte windows on link 0 alone (link 1 disabled), each cut
       by a ``clk_tx`` reset that begins 25 to 200 ns before its end at the
       pins (the write's lead varies by a clk_reg period). 0x010A counts every cut window, and 0x010B and 0x010C equal the
       whole windows that each engine received (``+sent_per_link``).
     - CI
   * - ``loss_window_end``
     - six rounds of six 2,016-byte windows on link 1 alone, each round
       ended by a loss of link 1 whose first training word comes -1 to 4
       words after a window's last word at the pins. Every window counts
       once, in 0x010A or in 0x010C, with the same checks. The engine model
       ends a window where its header says when training follows its last
       word with no idle word between.
     - CI
   * - ``tail_parity_unused``
     - a 200-byte window of a flow, a ``FLOW_CMD`` invalidation of it, 40
       windows of other flows of its lane, one data bit flipped in each of
       its 16 SRAM B tail words, then its next window. That window carries
       no tail and ``DISC``, no ``TAIL_PARITY`` event is written and 0x0111
       stays 0.
     - CI
   * - ``loss_fifo_windows``
     - 140 windows of 20 to 59 bytes and three of 2,016 bytes on link 0
       alone, its status held still as a 2,016-byte window starts on the
       wire. The ``LINK_LOG`` events name the last 128 windows that the link
       started, the cut one included, and every window dropped from its
       FIFO.
     - CI

FLOW_CMD order and latency around a link cleanup
-------------------------------------------------

These cases time a ``FLOW_CMD`` write or a run of closing cells against an
engine loss or a full lane queue, from the engine models and the host model
(testbench note, sections Timed losses and resets and Timed FLOW_CMD). A
command is written so that the SCK edge of its last data nibble comes a set
time after the closing cell of its flow's window, and the case checks that
the cell path still held that cell at the edge. Each compares with the
model (``--all``).

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and checks
     - Set
   * - ``command_after_loss``
     - 128 windows of one lane on link 0 alone, a 150 to 249-byte window of
       flow f of another lane on link 1 alone, then link 0's status held
       still with both links enabled. The closing cell of f's next window
       (one cell of 20 to 49 bytes) ends at the pins 0.3 us after the loss
       is found, and an invalidation of f follows with its last data nibble
       1.22 us after that cell, while the link log is worked through. The
       window must carry f's 64-byte tail without ``DISC``, and f's window
       after the recovery ``DISC`` and no tail.
     - CI
   * - ``command_lane_full``
     - a window of f that leaves a 64-byte tail, both link enable bits
       cleared, then 17 one-cell windows and four bypass mode writes on
       another lane and 26 ``SOP`` cells of that lane on one channel. The
       windows stay in the lane, the mode writes cost no window units and
       wait behind them, and the invalidations then fill the lane queue, so
       that the cell path waits (``+expect_lane_full``). The closing
       cell of f's next window follows, then an invalidation of f with its
       last data nibble 1.5 us later. Both links are enabled 20 us after
       the write, and f sends one more window. Expected as for
       ``command_after_loss``.
     - CI
   * - ``read_lane_full``
     - the same stream with a read of f instead. Its answer must count f's
       second window: ``WSEQ`` 2, two windows and the payload of both.
     - CI
   * - ``cleanup_latency``
     - 128 windows of lane L on link 0 alone, 3,000-byte packets of other
       lane L flows begun on 63 channels (two cells each), then one last
       edge of link 0's status and silence. From 0.4 us after that edge
       16 one-cell packets of lane L and ten of another lane follow on
       channel 63, the ten one every 152 ns around the loss, and link 1 is
       enabled about 0.15 us before the loss is found. The cleanup then
       holds the cell path for 191 invalidations of lane L. Every window,
       also one that closes during the cleanup, is held to the 10 us limit
       (``+latency_through_loss``).
     - CI
   * - ``cleanup_latency_lane``
     - the same with the ten late packets on lane L itself.
     - CI
   * - ``plant_command_order``
     - ``command_after_loss`` with the invalidation 12 us after the cell,
       once the cleanup is over. The window keeps its tail and the compare
       passes, but the check that the cell path still held the cell at the
       write must fail.
     - CI

The first three cases hold a command to the 65 ns rule of the interface
note (section Flow commands) also while the cell path waits. The last two
hold every window to 10 us through a cleanup of one lane.

On the RTL of commit 08b1d7a every case failed at ``run_cases.py`` seeds
1 to 4, each with the same outcome:

.. list-table::
   :header-rows: 1

   * - Case
     - Result at seeds 1 to 4
   * - ``command_after_loss``
     - f's window ``WSEQ`` 1 with ``FLAGS`` 0x09 and no tail, against 0x08
       and 64 bytes. The write's edge came 1.55 us after the loss was found,
       and clk_core took the command while f's cell was still the one
       without a descriptor.
   * - ``command_lane_full``
     - the same, with 6 of 48 cells without a descriptor at the edge and
       lane 1's queue full
   * - ``read_lane_full``
     - the answer gave ``WSEQ`` 1, one window and 173 bytes, against 2, 2
       and 207
   * - ``cleanup_latency``
     - 7 windows above 10 us, with closing cells from 0.10 us before to
       1.27 us after the loss, 10.69 to 11.29 us. Worst 11,288, 11,287,
       11,288 and 11,290 ns.
   * - ``cleanup_latency_lane``
     - 7 windows above 10 us, closing from 0.11 us before to 1.44 us after
       the loss, 11.29 to 11.70 us. Worst 11,692, 11,693, 11,693 and
       11,698 ns.

With the stimulus written for each of the four lanes (seed 1), the worst
latencies were 11.25 to 11.30 us with the late packets on another lane and
11.69 to 11.71 us on lane L. No window was in link 0's FIFO at the loss in
these runs, so each cleanup took 63 flushes and 128 log entries. Each case
took 18 to 64 s with the five side by side.

On the mended RTL (commands placed by the descriptor FIFO's count, the
cleanup's invalidations at one per cycle into a lane) all five pass at
seeds 1 to 4, each run taking 91 to 161 s with five side by side. The
three command cases keep f's tail on the window before the command and
put ``DISC`` on the one after it, and the read counts both windows. The
worst latencies were 7,521 ns in ``cleanup_latency`` and 7,999 to 8,000 ns
in ``cleanup_latency_lane`` at seeds 2 and 3. Ten or so one-cell windows
of lane L were still queued in the lane at the loss, and the cleanup's
invalidations waited behind them, which is why the hold lasted about 5 us
rather than the 2.7 us of the specification's table (section Engine link
loss). The first run of the mended RTL failed ``command_after_loss`` at
every seed: the descriptor FIFO's count of seen entries took the step of
its 7-bit pointers at 8 bits, so it gained 128 at every pointer wrap and
placed the command ahead of the cell. The step is now taken at the
pointers' width, and an assertion in the FIFO, that the entries seen and
the entries read are never more than the depth apart, fails on the old
step (in the SRAM B read-data FIFO, the first to wrap).
The FIFO's own bench (``top_cdc_fifo_tb``, depths 4, 8 and 32) now checks
that every entry read carries one more place than the entry before it, or
zero after its read side was closed, and that it trails the count of
entries seen by at least one and at most the depth and the output stage.
With the old step and the assertion switched off, it reports place 14 read
with no entry seen.

Cell before an ingress loss
---------------------------

We found the rule of the interface note (section Loss and recovery) with
``rx_loss_back_to_back``'s stream, stopping the clock K words after the
last word of the one-cell window (``+rx_loss_after_cell=K``). The packet
behind it starts at once, so for K of 8 or more its first cell is whole and
ended K minus 8 words before the loss. Cells lost were read from counter
0x0100 against a model that took every whole cell. The RTL is the release
RTL.

.. list-table::
   :header-rows: 1

   * - Divider phase
     - Seeds
     - K
     - Window's cell
     - Packet's first cell
   * - default
     - 1 to 4
     - 0 to 9, 10 to 14
     - lost, taken
     - lost from K 8 to 14
   * - default
     - 5 to 12, and 1 with no skew
     - 9, 10
     - lost, taken
     - lost
   * - default
     - 1
     - 17, 18
     - taken
     - lost at 17 (9 words), taken at 18 (10 words)
   * - other (``+rx_divider_phase``)
     - 1
     - 8, 9, 10, 11
     - lost at 8, taken from 9
     - lost
   * - other
     - 1
     - 17, 18
     - taken
     - taken at both (9 and 10 words)
   * - other
     - 5
     - 9, 10
     - taken
     - lost

So a cell was taken with 10 words behind it and lost with 8 at both phases,
and with 9 the phase decided. The receiver now holds each descriptor one
clk_rx cycle longer ahead of its FIFO, so that no descriptor reaches clk_core
before the cell's last payload word is in the pool. That moves every count up
by one word. On seed 1 the window's cell is lost with 8 and 9 words at both
phases, with 10 it is lost at the default phase and taken at the other, and
with 11 it is taken at both. These runs used the testbench's own pair
skews. Other skews within the one UI that the interface allows can move a
count by a word, so the interface note gives 11 words taken, 9 or 10
either, and 8 or fewer lost. The stages between the pins and clk_core
agree roughly with this: the deserializer, the aligner's capture, slip,
word delay and word registers, the parser's two stages and the descriptor
FIFO's write and gray pointer. We did not count them cycle by cycle. The
sweep covers 13 seeds at the default phase and two at the other, not every
skew and delay tap that training can choose.

Work in progress at resets, losses and error bursts
---------------------------------------------------

These cases put a reset, an ingress loss or a burst of errors where the
design is busiest with it. The checks of the clock unit look at the
synthesized image and at the PLL model at either end of the reference
clock's tolerance.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and checks
     - Set
   * - ``reset_in_work``
     - packets of 1 to 300 bytes on 32 channels and 64 flows, a clk_core
       reset, one 20-byte window on each of 16 flows (four per lane), then
       the same with a clk_sram reset. Each reset follows the last
       descriptor by 0 to 1.5 us (``+reset_busy_ns``), so it lands while
       the flow-state engine writes back. Every window after a reset must
       come out, of a cleared flow, and every credit must come back.
     - CI
   * - ``fse_reset_tb``
     - unit bench of the flow-state engine. A state-only or full
       write-back, a reset 0 to 2 cycles after SRAM T or SRAM B takes the
       write's command, then a full fetch, a state fetch and a new
       write-back, each of which must be served. Fault 1 holds SRAM T after
       the first reset and must fail.
     - CI (``lane-test``)
   * - ``rx_loss_last_word``, ``rx_loss_last_word_phase``,
       ``rx_loss_last_word_ten``, ``rx_loss_last_word_ten_phase``
     - 2,400 cells through the pool, so that every slot holds old payload,
       then a lone one-cell packet of 52 bytes after 32 idle words, and the
       forwarded clock stopped 9 or 10 words behind it, at either phase of
       the receiver's divider. The window must be absent or byte-exact
       (``either_outcome``).
     - CI
   * - ``hpar_burst``
     - one-cell packets of 1 to 56 bytes on 32 channels and random flows,
       200 good, 188 in a row with a wrong ``HPAR`` (12 us of cells at the
       full rate) and 200 good. Every unit is spent on dropped closing
       cells, and traffic must resume and end with every credit back within
       500 us.
     - CI
   * - ``make clock-controls``
     - ``STOP`` of every ECLKSYNCB and ``RST`` of every CLKDIVF in the
       synthesized image must be a TRELLIS_FF's ``Q`` or a constant
       (``scripts/flow/clock_controls.py``). ``make clock-controls-test``
       runs the script's tests, which must see
       ``tests/cases/clock_controls_decoded.json`` fail.
     - CI
   * - ``make clock-pll-range``
     - ``clock_reset`` with ``ref_clk`` periods of 40.000, 40.004 and
       39.996 ns (100 ppm either side). The PLL model must report no range
       error, and every VCO must lie within 400 to 800 MHz. A 20 MHz
       reference must fail both.
     - CI
   * - ``test_register_pair_over_one_core_period_fails``
     - a clk_reg to clk_core path of 16.30 ns in the routed log of
       ``tests/test_crossings.py`` must fail the crossing check, because
       the pair carries the event log's and the latency FIFO's read
       pointers.
     - CI (``timing-summary-test``)

Full-length runs
----------------

The full-length runs drive the pin-level testbench outside CI. ``make
tb-long`` and ``make tb-long-parts`` run 512-byte windows of random flows on
the build that keeps the real SRAM T clear, so every run starts with 7.9 ms
of simulated clear. The kinds of the design review table run on a build
whose SRAM T starts at zero, the state the clear leaves, with the clear
shortened as in CI, so they skip that 7.9 ms. ``tb/top/make_cases.py --long``
writes each stream, and each part keeps its stream and run folder in
``build/tb/long/`` under its kind, window count and seed.

Every window is compared with the reference model, the testbench fails a
window whose first header bit leaves more than 10 us after its closing cell,
and every run must end with all credits back at the host. The rate check
(achieved rate at least 98 % of the rate the cells offer) is applied only
when the windows of the stream average at least 512 bytes of payload,
because below that the credits may throttle the host.

Each stream draws its flows from a set spread over the whole flow space, a
twelfth as many flows as the part has windows, so that more than 90 % of
the windows carry a tail as in steady state. A simulation-only probe
(``tb/top/lane_probe.sv``) writes every lane's window events, and
``run_cases.py`` reports for each part:

* the cell-payload rate over the run and over the middle 80 % of windows,
  against the 7.00 Gb/s that a busy ingress carries, and the ingress busy
  share,
* latency from closing cell to first header bit, its mean, 99.9th
  percentile and maximum,
* the share of windows with a tail,
* each window's latency split into ingress (pins to lane queue), prefetch
  wait, fetch, lane wait, merge (start to header in the output buffer),
  egress wait (header to grant) and egress (grant to the pins), with the
  five slowest windows.

.. list-table::
   :header-rows: 1

   * - Target
     - Stream
     - Windows per part, parts
     - Rate checked
   * - ``make tb-long-short44``
     - 44-byte packets, 16 channels
     - 20,000, 1
     - no
   * - ``make tb-long-2016``
     - 2,016-byte windows, 16 channels
     - 5,000, 4
     - yes
   * - ``make tb-long-bimodal``
     - 112 and 2,016-byte windows in random order, mean at least 512
       bytes, 16 channels
     - 20,000, 1
     - yes
   * - ``make tb-long-rr32``
     - 512-byte windows, 32 channels in round robin
     - 20,000, 1
     - yes
   * - ``make tb-long-aligned``
     - 2,016-byte windows on 64 channels in round robin, so that all
       windows of a round end together
     - 5,000, 4
     - yes
   * - ``make tb-long-mixed``
     - 44 to 2,016 bytes, evenly spread on a log scale, mean at least 512
       bytes, 16 channels
     - 20,000, 1
     - yes
   * - ``make tb-long-512``
     - 512-byte windows, 16 channels
     - 20,000, 5
     - yes
   * - ``make tb-long-bypass``
     - 512-byte windows, every flow in bypass mode, 16 channels
     - 20,000, 2
     - yes
   * - ``make tb-long-half``
     - 512-byte windows, half of the flows in bypass mode and 40 mode
       writes at even spacing, 16 channels
     - 20,000, 2
     - yes
   * - ``make tb-long-mode44``
     - 44-byte packets with ``FLOW_CMD`` mode writes at the register
       port's full rate (design review table, row B5), 16 channels
     - 20,000, 1
     - no
   * - ``make tb-long-storm``
     - 512-byte windows, and between them as many error cells on the flows
       of lane 0 (``SOP_OPEN``, payload parity and aborts), with
       ``FLOW_CMD`` mode writes at the full rate to flows of lane 0
     - 10,000, 2
     - yes

The bypass modes of a stream are planted with ``STATE`` lines before the
first cell, because 1,536 mode writes would take 4.4 ms of simulated time.
The mode writes of ``tb-long-half`` go through the stream, so the host
stops for about 3 us before each of them, about 1 % of the run. The
full-rate writes of ``tb-long-mode44`` and ``tb-long-storm`` go to 64 flows
that carry no windows (``+full_rate_commands``, see the testbench note),
toggling each between bypass and normal, so every write that is taken is a
state fetch and a state-only write-back on SRAM T. A storm part writes far
more events than the log holds, so only the first 512 are compared. Its
cell payload over the middle 80 % counts the cells of windows only, about
half of the cells, while the rate check counts every cell that was offered.

Each of these kinds was run once as a smoke of about 2,500 windows on 200
flows (``TB_LONG_<KIND>_WINDOWS`` and ``TB_LONG_<KIND>_FLOWS``) on the RTL
in the work tree while the release 1.1 units were being written, and not at
full length:

.. list-table::
   :header-rows: 1

   * - Kind
     - Windows
     - Cell payload, middle 80 %
     - Latency max, mean
     - Result
   * - bypass
     - 2,500
     - 6.993 Gb/s (6.393 Gb/s of window payload, offered 6.400)
     - 4,601 ns, 1,479 ns
     - pass
   * - half, 5 mode writes
     - 2,501
     - 6.923 Gb/s (6.329 Gb/s of window payload)
     - 4,253 ns, 1,542 ns
     - pass
   * - mode44, 513 full-rate writes, none ignored
     - 2,500
     - 1.749 Gb/s, throttled by the credits
     - 7,253 ns, 4,732 ns
     - pass
   * - storm, 2,502 full-rate writes, none ignored, 18,540 events
     - 2,500
     - 3.526 Gb/s of window cells, 6.993 Gb/s of all cells (3.215 Gb/s
       of window payload, offered 3.218)
     - 4,646 ns, 1,325 ns
     - pass

The first smoke of the half kind kept its 40 mode writes in 2,500 windows
and failed the rate check (5.951 against 6.400 Gb/s offered), because the
host stopped for every write. At full length the 40 writes fall in 20,000
windows. A first storm smoke closed its last window with a storm cell,
which put the mean payload just under 512 bytes, so its rate was not
checked. The storm now ends with an abort, and the row above is the run
after that change.

``make tb-long-all`` starts every part of every kind, six at a time
(``TB_LONG_JOBS``), and ends with a summary of each part. A part that failed
or left no status fails the target. The window counts, seeds and flow sets
are make variables (``TB_LONG_BIMODAL_WINDOWS`` and so on), so a shorter
check can be run, for example
``make tb-long-2016 TB_LONG_2016_WINDOWS=300 TB_LONG_2016_FLOWS=25``.

Assertions in the unit testbenches
----------------------------------

The RTL carries immediate assertions on its own invariants, for example the
ingress slot list and the hand-over order, and the link FIFO write. Every
unit testbench build runs them: the Verilator builds of the ingress, lane
and top-level benches name ``--assert`` and the Icarus builds of the egress
and top-level benches name ``-gassertions``. Verilator 5.046 and Icarus 13
both run immediate assertions by default, so the flags change no result
today and keep the checks on if a later release changes its default. A
Verilator build with ``--no-assert`` is the only way they go silent.

``make verif-assert-bad`` shows one of them stopping a run. It builds
``ingress_core`` with the flags of the ingress benches and sends one cell
whose slot is the second slot handed over instead of the first, which the
receiver never does. The run must stop on the RTL's assertion:

::

   %Error: ingress_core.sv:952: Assertion failed in verif_assert_core.dut:
   ingress_core: descriptor slot 1 is not the oldest handed slot 0

The target is in CI. The same bench built with ``--no-assert`` runs to its
end.

Line coverage of the pin-level cases
------------------------------------

``make verif-coverage`` builds the pin-level testbench as CI builds it, with
Verilator's ``--coverage-line``, and runs the cases of ``make tb-short``
four at a time (``VERIF_JOBS``), 53 of them in the release run at commit
a7ff4ba. A case writes its counts only when the simulation ends normally,
and the counts of the 18 cases that must fail (``rx_loss_cell_limit`` and
the ``plant_*`` cases) are left out even where one wrote them
(``plant_tx_qualify``, which fails in its compare).
``scripts/verif/coverage_counts.py`` takes the 35 cases meant to pass from the case list of ``tb/top/run_cases.py``, fails naming every one
of them that has no count file or an empty one, and hands exactly their
files to ``verilator_coverage`` to merge. ``scripts/verif/coverage_report.py``
then gives the lines and hits per file of ``rtl/`` and, apart, per
simulation model of ``rtl/sim/``, lists every RTL line that no case
reached, and fails when the RTL as a whole is below 90 %
(``VERIF_COVERAGE_MINIMUM``). The report and an annotated copy of every
source are left in ``build/verif/coverage/``. The target runs outside CI.

``make verif-coverage-check-fails`` runs the report on counts that cover
44 %, which must fail. It then runs the count check on case folders in
which ``smoke`` has no count file and ``reset_reg`` an empty one, which
must fail naming both. It is in CI.

A line counts as covered when any instance of its module reaches it.
Verilator counts statements in procedural blocks and functions, not
continuous assignments or instances, so a file made only of those
(``ingress_phy``, ``link_phy``, the package) has no counted line.

The target passed with 96.3 % of the RTL's lines (3,130 of 3,251) on the
RTL of commit 1006a38 with the target of commit 877e631, see the run
record "Release verification checks: assertions, coverage, four-state run,
netlist", which lists every line not reached with its reason. The lines of
constant functions (the CRC tables of ``lane_crc`` and ``link_tx``) count
as not reached, because they run only at elaboration.

``make verif-coverage-toggle`` builds the same testbench with line and
toggle points, runs the same cases and reports the toggle points per RTL
file, every bit of every instance in each direction, with no minimum. It
prints the line figure of that build beside it. It runs outside CI. On the
same RTL and target it gave 83.4 % of the RTL's toggle points (87,707 of
105,124).

Four-state run
--------------

Icarus 13 does not parse the RTL as it is: it rejects struct assignment
patterns that name their members, a bit select of a function call, and in
``lane_crc`` an unpacked array parameter and a constant function that
returns an unpacked array for a parameter. ``make verif-xstate`` therefore
has Yosys elaborate the RTL (``read_slang``, ``proc``) with the shortened
SRAM T clear of the CI cases and write it back as plain Verilog before any
synthesis, and simulates that in Icarus with the models of ``rtl/sim/``.
Every register and memory starts unknown unless the source gives it an
initial value. ``proc`` turns an ``if`` into a multiplexer, so an unknown
condition gives an unknown result where the branches differ, which is
more pessimistic than the source. The target also tries the RTL as it is
in Icarus and says whether it parses.

The pin-level testbench's host and engine models do not run in Icarus
(unpacked structs, variables declared automatic in static blocks), so the
wrapper (``tb/verif/xstate_top.sv``) has a host of its own. It drives the
ingress link at 2 ns per UI with a fixed delay of 0.75 to 1.25 UI per pair,
sends training while ``rx_ready`` is low and eight idle words after it
rises, and sends cells within the cell credits and window units of the
credit port. Both engines toggle their status pairs from power-up. Both
SRAM devices start unknown and sit behind the board delays of the pin-level
testbench (3.75 ns pin, 0.8 ns and 1.2 ns flight, assumed), because the
controllers capture read data at the board's round trip.

The run goes through these steps:

1. ``reset_n`` is held low for 1 us. The SRAM T clear of 4,096 words runs
   and the ingress trains.
2. The first plan is sent: 32 packets of 20 to 1,500 bytes on 8 channels,
   over 12 flows of all four lanes below flow 512, so that flows return and
   fetch the state and tail of their previous window.
3. Once 12 of its windows have left and SRAM B has taken a write-back,
   ``CONTROL`` bit 1 is written 1 for 1 us and then 0, with the rest of the
   plan still queued. The host drops that rest when ``rx_ready`` falls.
4. After the clear and the training, a second plan of 32 packets over 12
   other flows is sent, and all 32 windows must leave.

Before and after the clk_core reset the run must show the SRAM T clear,
fetches from both banks, write-backs to both banks and windows on both
links, counted at the pins. From 5 us after the release of ``reset_n`` to
the end, the control outputs below are looked at 1 ps after each change and
on every reference clock edge, and any unknown bit fails the run. The log
gives the first unknown sample after ``reset_n`` and after the clk_core
reset with every output unknown in it, and the count and first time of
each output.

.. list-table::
   :header-rows: 1

   * - Group
     - Outputs
   * - credit port
     - ``crd_clk``, ``crd_cell``, ``crd_win``, ``rx_ready``
   * - engine links
     - ``tx0_clk``, ``tx0_frame``, ``tx0_data``, ``tx1_clk``, ``tx1_frame``,
       ``tx1_data``
   * - SRAM control and address
     - ``sramt_clk``, ``sramt_ce_n``, ``sramt_we_n``, ``sramt_adv``,
       ``sramt_addr``, and the same of SRAM B
   * - interrupt and register port
     - ``irq_n``, ``qspi_io`` (an unknown output enable shows as an unknown
       line against the pull-up)

We class only ``sramt_dq`` and ``sramb_dq`` as data. On a read they carry
the SRAM device's word, which is unknown wherever neither the clear nor a
write-back has written it, so their unknown samples are counted and
reported but do not fail the run. The link data pairs are checked, because
between windows they carry the training and idle words that the engine
aligns on, and every byte of a window comes from known cells or from state
and tails that the image wrote.

On the RTL of commits 0955d69 and e19c872 the run passes: 36,550 samples after
``reset_n`` and 52,921 after the clk_core reset, every control output known
in each, 12 windows before the reset and 32 after it. Its failures on
earlier RTL are in the run record "Four-state run with traffic".

``make verif-xstate-check-fails`` forces ``irq_n`` unknown and must fail
naming it. The two targets took 4 min 55 s together on a loaded machine (Yosys,
the Icarus build and a run of 111 us of simulated time), and both run
outside CI.

Netlist smoke test
------------------

``make verif-netlist`` synthesizes the whole image as the flow does
(``synth_ecp5 -nowidelut``), with the shortened SRAM T clear of the CI
cases, writes the result with ``write_verilog``, and runs the pin-level
testbench on it in place of the RTL (``tb/verif/netlist_top.sv``, which
stops if the testbench asks for another clear length). The cells are
simulated with the models that Yosys ships (``cells_sim.v``, read in place
from ``yosys-config --datdir``), the clock and DDR primitives with the
models of ``rtl/sim/``. Two cells need a substitute:

- Yosys's I/O cell model tests its enable against ``z``, which Verilator
  rejects, so the bidirectional cells are mapped onto a tristate buffer on
  the pin and a LUT that reads the pin back
  (``scripts/verif/trellis_io_sim.v``). The SRAM pin tap of the testbench
  is written for the flat names of the netlist by
  ``scripts/verif/netlist_tap.py``.
- Yosys ships DP16KD as a black box only. ``tb/verif/dp16kd_model.sv``
  models the modes the image uses (512 x 36 with nine-bit byte enables,
  4,096 x 4 read before write, ports of two widths, and the link FIFOs'
  1,024 x 18 ports with the output register on the read port) and stops on
  any other setting. The model is our own reading of the primitive, so a
  netlist run checks the logic around the RAMs, not the RAMs.

``VERIF_NETLIST_RAM`` picks the DP16KD model: ``project`` (the default) or
``yosys``, the DP16KD of Yosys's cell file read in place, which
``make verif-netlist-yosys-ram`` selects. Each builds in a folder of its
own. The installed Yosys 0.69 declares DP16KD there as a black box, with
ports and parameters but no array, read or write, so the ``yosys`` build
stops with a failure before Verilator runs. Its RAMs would return nothing,
and every case would run to its time-out.

The design taps of the RTL build (``tb/top/design_taps.sv``) reach into
the RTL hierarchy, which the flat netlist does not have. The netlist build
takes ``tb/verif/netlist_taps.sv`` in their place. It reads the reset nets
of the top level, which synthesis keeps under their RTL names. The clk_reg
reset is held at the set inputs of its synchronizer's three flip-flops,
because in the netlist the request net of that synchronizer also feeds the
requests of every other domain. Of the port checks in reset it
keeps those made at the pins (credit port, SRAM T and SRAM B) with their
planted transfers, so ``plant_credit``, ``plant_sram`` and ``plant_sram_b``
run on the netlist too. Every other planted transfer forces a net of the
RTL hierarchy, and a case that asks for one stops at once and fails.

The smoke case is ``smoke`` (``VERIF_NETLIST_CASE``): 238 cells of
packets from 1 byte to two windows, random flows on eight channels. On the
RTL of commit 1006a38 with the netlist taps of commit b3f06ba it passed on
the netlist with the same windows, rate and latencies as on the RTL. The
whole target took about 13 minutes on a shared machine, so it runs outside
CI. The C++ of the netlist is compiled at ``-O0`` (``VERIF_NETLIST_OPT``),
because at ``-Os`` it did not finish in an hour.

Other short cases can be run on the netlist with ``VERIF_NETLIST_CASE``.
At the same commits ``short``, ``lane`` and ``random_lane`` passed, but
``interleave`` and every reset and loss case that was tried failed on the
netlist alone, with whole cells in some windows carrying the payload of
another cell. The cause was the slot walker's lane pick. It indexed the
lanes with ``2'(l - j)``, a size cast of an ``int``, which keeps the sign.
slang therefore read the indices 2 and 3 as -2 and -1 and out of range, and
the synthesized pick could grant two lanes at once and read the chain RAM
at the OR of their slots. Verilator reads the two bits unsigned, so the
RTL runs never showed it. Since commit 8393cac the index is
``(l + LANES - j) % LANES``, and ``smoke``, ``interleave`` and the eight
reset and loss cases pass on the netlist with the figures of the RTL.

A construct that Verilator and slang read differently is seen only here,
so a size cast of a signed value must not be used as an index. CI checks
for it with ``make lint-casts``, which takes the type of every index in
``rtl/`` from slang and fails on a signed cast. The run
record "Release verification checks: assertions, coverage, four-state
run, netlist" gives the trace comparison and the results.
