Clocks and resets
=================

The image runs in five clock domains. Four come from three PLLs fed by the
25 MHz reference on ``ref_clk``, and the fifth is the forwarded ingress clock
divided in bank 6. Each domain has one synchronous, active-high reset,
``rst_<domain>``, produced by its own synchronizer in the clock and reset
unit. Every signal that passes between domains goes through one of three
named synchronizers (``cdc_sync``, ``cdc_pulse``, ``cdc_fifo``) or a protocol
built on them, listed below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Settings
   * - ``clk_core``
     - 90 MHz
     - core PLL, CLKOP
     - CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 5: 5 MHz phase detector, 450 MHz VCO
   * - ``clk_sram``
     - 133.33 MHz
     - SRAM PLL, CLKOP
     - CLKI_DIV 3, CLKFB_DIV 16, CLKOP_DIV 5: 8.33 MHz phase detector, 666.67 MHz VCO
   * - ``eclk_tx``
     - 300 MHz
     - egress PLL, CLKOP, through ECLKBRIDGECS and ECLKSYNCB
     - CLKI_DIV 1, CLKFB_DIV 12, CLKOP_DIV 2: 25 MHz phase detector, 600 MHz VCO
   * - ``clk_tx``
     - 150 MHz
     - CLKDIVF of ``eclk_tx``
     - DIV 2.0
   * - ``clk_reg``
     - 50 MHz
     - egress PLL, CLKOS
     - CLKOS_DIV 12 of the same 600 MHz VCO
   * - ``clk_rx``
     - 125 MHz
     - ``rx_clk`` (250 MHz, PCLKT6_0) through ECLKSYNCB and CLKDIVF in bank 6
     - DIV 2.0, in the ingress receiver

Every PLL uses CLKOP as its feedback path, so CLKOP keeps its phase to
``ref_clk`` whatever the VCO. Every VCO lies inside the device's range of
400 to 800 MHz with ``ref_clk`` anywhere in the tolerance that the integration
guide allows. The SRAM PLL runs its VCO at 666.67 MHz rather than at 400 MHz
with CLKOP_DIV 3, because a reference 100 ppm low would take the lower one
out of range. The PLL simulation model stops a simulation with an error
when a VCO or phase detector leaves its range.

``ref_clk`` also clocks the start sequence of the egress edge clock and the
hold of the clk_reg reset requested through ``CONTROL`` bit 4. The
credit port drives ``crd_clk`` at 45 MHz from ``clk_core`` in fabric, so it
is a pin of the credit port and not a clock domain.

The SRAM controllers capture read data on the falling edge of ``clk_sram``
behind a fixed input delay, so the SRAM PLL has no phase-shifted output.

Egress edge clock
~~~~~~~~~~~~~~~~~

Egress link 0 spans banks 2 and 3, so both links share one 300 MHz edge
clock and one divided clock. The PLL output goes through ECLKBRIDGECS to one
ECLKSYNCB, and nextpnr promotes ``eclk_tx`` to ECLK0 of both banks (its log
reads ``Promoted 'eclk_tx' to bank 2 ECLK0`` and ``to bank 3 ECLK0``). One
CLKDIVF makes ``clk_tx`` from the same edge clock, so every ODDRX2F of both
links sees the same pair of clocks.

After the egress PLL locks, the start sequence in ``ref_clk`` holds CLKDIVF
in reset for 4 reference cycles and the edge clock stopped for 8, and lets
the reset of ``clk_tx`` go 16 cycles after lock. The divider therefore
leaves reset while the edge clock stands still, and the divided clock starts
in a fixed phase to it. ECLKSYNCB.STOP and CLKDIVF.RST are driven by
flip-flops in ``ref_clk`` with no logic after them, because a decode of the
start counter can pulse while several of its bits change on one edge. Both
are set at power-up and again one ``ref_clk`` cycle after the synchronized
lock falls.

Placement
~~~~~~~~~

``ref_clk`` enters on LRC_GPLL0T_IN, the dedicated input of the lower right
PLL. In a trial place and route of the top level, made while the lanes and
the flow-state engine were still empty stand-ins, nextpnr put the core PLL in
the lower left corner, the SRAM PLL in the lower right and the egress PLL in
the upper right. The PLLs away from the reference pin take it from the
primary clock network. The floorplan may fix the egress PLL in the lower
right corner, nearest bank 3.

Constraints
~~~~~~~~~~~

The constraints file gives ``ref_clk`` (25 MHz) and ``rx_clk`` (250 MHz) as
port frequencies, and ``clk_rx``, ``clk_core``, ``clk_sram``, ``eclk_tx``,
``clk_tx`` and ``clk_reg`` as net frequencies. nextpnr derives the same PLL and
divider outputs from the two ports, and the net lines state them once more
in case a net is renamed.

Resets
------

Every reset synchronizer asserts its reset at once, whether or not its clock
runs, and releases it on the third rising edge of its clock after the request
falls. Its flip-flops power up asserted, as the device's global reset leaves
them, so every domain starts in reset. The requests follow the
specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Requested by
   * - ``rst_reg``
     - ``reset_n`` low, any PLL out of lock, and ``CONTROL`` bit 4 through
       a hold of 128 ``ref_clk`` cycles
   * - ``rst_reg_board``
     - ``reset_n`` low and any PLL out of lock, not ``CONTROL`` bit 4
   * - ``rst_core``, ``rst_sram``
     - as ``rst_reg``, and ``CONTROL`` bit 1 (clk_core) or bit 2 (clk_sram)
   * - ``rst_tx``
     - as ``rst_core``, ``CONTROL`` bit 3, and the edge clock start sequence
       until it is done
   * - ``rst_rx``
     - as ``rst_core``, ``CONTROL`` bit 0, and ``rx_hold`` from the ingress
       clock monitor

A reset of ``clk_core`` or ``clk_sram`` therefore resets every data-path
domain, and neither touches ``clk_reg``. ``CONTROL`` bit 4 is cleared by the
reset that it requests, so ``ref_clk`` synchronizes it, and its rising edge
loads a counter whose registered output requests ``rst_reg`` for 128 cycles
(5.12 us). The request is a register, so the asynchronous input of the
synchronizer sees no glitch. The specification, section Resets, gives the
reason for the bit. ``rst_rx`` stays asserted while the
forwarded clock is stopped and is released on its third edge once the clock
and ``rx_hold`` allow.

``rst_reg_board`` clears only the tag count of the ``FLOW_CMD`` reads,
which must survive a ``CONTROL`` reset of clk_reg.

Four resets are distributed differently, because their loads lie far
apart on the die.

* ``rst_core`` reaches about 2,700 registers in every unit. Each unit takes
  it from a registered copy of its own (see Reset tree below), so the
  synchronizer drives only the copies and each copy drives only its unit.
* ``rst_tx`` has one synchronizer for each link, from the same request, and
  each drives a registered copy among its own transmitter's registers. The
  copy resets the transmitter's clk_tx logic and its serializer. A shared
  synchronizer cost 5.2 ns of routing to the far link (run N, seed 1).
* ``clk_sram`` has two synchronizers from the same request, one next to each
  SRAM controller, so both controllers leave reset in the same cycle.
  Synthesis keeps every synchronizer apart.
* The SRAM pin registers are grouped by the edge of the die that their pins
  sit on (SRAM B: DQ[31:0] on the left, DQ[35:32] at the top left, the
  control pins at the bottom left; SRAM T: one group). Each group has its own
  three-stage synchronizer on ``clk_sram``, placed among its pins. The
  request sets the chain, and through it the pin registers, at once and
  without a clock, so the SRAM is deselected and DQ released even while
  ``clk_sram`` is stopped. The release leaves the chain on a clock edge and
  is a short timed path. The controller leaves reset on a synchronizer of
  the same length and needs three more cycles (issue stage and two pin
  stages) before an access reaches a pin register, so no access arrives
  while a group is held. An assertion in the SRAM pin block checks this in
  simulation; with the pin stages removed it fires at the first clear
  write.

The register side keeps its own reset in the other domains where it owns
state there. The clk_core side of the event log, of the latency crossing and
of the interrupt pulses, and the source side of the statistics in
``clk_core``, ``clk_rx`` and ``clk_tx``, follow ``rst_reg`` through their own
synchronizers. A reset of a data-path domain therefore loses no count and no
logged event, and a ``clk_reg`` reset clears them all. The clk_core side of
the ``FLOW_CMD`` handshake and of the read answers follows ``rst_core``, so a
command is not offered to the ingress while it is in reset. The tag count of
the reads follows ``rst_reg_board``.

Reset tree
~~~~~~~~~~

In release 1.0 the core reset left its synchronizer through a DCCA onto a
global line, and link 0's clk_tx reset ran from its synchronizer to every
register of the transmitter. Seed 1 of the release run missed clk_core on
the core reset into the enable of the scheduler's event count (11.48 ns,
9.46 ns of it routing) and clk_tx on link 0's reset into a transmitter
register (7.28 ns, 6.24 ns of routing). The global line reaches clock
inputs directly but logic inputs only through slow taps, and one
synchronizer cannot sit next to every register of a transmitter that spans
two banks.

We therefore give every load group a registered copy of its reset. The
rule is:

* Every copy is one register stage behind its synchronizer, and no unit of
  clk_core or clk_tx takes its reset from a synchronizer itself. Every unit
  of these two domains therefore leaves reset in the same cycle, on the
  fourth rising edge of its clock after the request falls.
* A copy is set by the request at once, as its synchronizer is, so a
  domain enters reset at once even while its clock is stopped.
* A copy drives one unit only. The path from the synchronizer to a copy is
  a register-to-register path of one cycle with no logic in it, so it may
  cross the die.
* Synthesis keeps every copy apart (``keep``). No placement constraint is
  needed, because the loads of each copy lie in its own unit.

The synchronizers of clk_rx, clk_sram and clk_reg have no copies and
release on the third edge, as in release 1.0.

.. list-table:: Registered copies of the core reset
   :header-rows: 1

   * - Copy
     - Resets
   * - 0
     - ingress core, the near skid buffers of the lane queues and the cycle
       count
   * - 1
     - page pool, reader side
   * - 2
     - flow-state engine
   * - 3, 4
     - clk_core side of SRAM controllers T and B
   * - 5
     - egress scheduler and the statistics queues of the top level
   * - 6
     - credit port
   * - 7
     - register block, clk_core side (``FLOW_CMD`` handshake, read answers)
   * - 8, 9
     - clk_core side of link transmitters 0 and 1, and their link monitors
   * - 10 to 13
     - lanes 0 to 3, each with its far skid buffer

Copy 0 also stands for the whole domain where a single ``rst_core`` is
named, as in the testbench's port checks. The testbench of the clock and
reset unit checks the edge of every release: the synchronizers of clk_sram
and clk_reg and ``rst_reg_board`` on the third edge, every copy of
``rst_core`` and ``rst_tx`` on the fourth, and all copies of a domain
together.

``cdc_fifo`` empties itself when either side is reset. The side in reset
raises a request, set asynchronously so that it is seen even while its own
clock is stopped, and the other side answers with its pointers at zero. Both
ports stay closed until requests and answers have fallen, and a side in reset
never transfers.

Register port timing
--------------------

The QSPI port samples ``qspi_sck``, ``qspi_cs_n`` and ``qspi_io`` in
``clk_reg`` through one two-flop synchronizer, so a nibble is taken in the
cycle that first sees SCK high, together with the data lines that the host
changed 40 ns earlier. In a read, the device must change its output at most
70 ns after the rising edge at which the host took the previous nibble
(interface note, section QSPI protocol). Counted from that edge at the pin:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - input buffer, assumed
     - 1 ns
   * - first synchronizer stage, an edge that is missed by a marginal sample
       is taken one clk_reg period later
     - at most 20 ns
   * - second synchronizer stage
     - 20 ns
   * - output register
     - 20 ns
   * - register to pin, LVCMOS25, assumed
     - 6 ns
   * - total
     - 67 ns

The unit testbench measures the part inside the design as 60 ns at the most,
with SCK at random phases against ``clk_reg``, and checks that every nibble
stands for 10 ns before the host samples it.

Clock-domain crossings
----------------------

``cdc_sync`` is a chain of two flip-flops per bit. ``cdc_pulse`` is a
four-phase handshake that merges source pulses closer than one round trip
(about three cycles of each clock) into one. ``cdc_fifo`` is an asynchronous
FIFO in LUT RAM with gray-coded pointers, two-flop synchronizers and the
reset handshake above. A crossing whose data stands still until a
synchronized flag announces it is bounded by that flag: the data must arrive
within the flag's synchronizer, two destination periods. A pair of clocks
that carries both kinds takes the tighter bound, so ``clk_reg`` to
``clk_core``, which carries ``FLOW_CMD`` and the read pointers of the event
log and the latency FIFO, is bounded by one ``clk_core`` period.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Unit
     - Method
     - Bound
   * - ``clk_rx``
     - ``clk_core``
     - cell descriptors
     - ingress receiver
     - ``cdc_fifo``, 64 entries
     - gray pointers
   * - ``clk_core``
     - ``clk_rx``
     - free slots
     - ingress receiver
     - ``cdc_fifo``, 32 entries
     - gray pointers
   * - ``clk_rx``
     - ``clk_core``
     - pool words
     - page pool
     - dual-clock DP16KD
     - a slot is read only after its descriptor has crossed
   * - ``clk_rx``
     - ``clk_core``
     - ``rx_trained``, clock monitor toggle
     - ingress core
     - ``cdc_sync``
     - levels; the toggle changes every 16 ``clk_rx`` cycles
   * - ``clk_rx``
     - ``clk_core``
     - ``rst_rx``
     - credit port
     - ``cdc_sync``
     - level
   * - ``clk_core``
     - ``clk_sram``
     - SRAM commands, write data
     - SRAM controller
     - ``cdc_fifo``, 16 entries each
     - gray pointers
   * - ``clk_sram``
     - ``clk_core``
     - read data, ``clear_done``
     - SRAM controller
     - ``cdc_fifo``, 16 entries; ``cdc_sync``
     - gray pointers; level
   * - ``clk_core``
     - ``clk_tx``
     - window FIFO
     - link transmitter
     - dual-clock RAM, gray write pointer through ``cdc_sync``
     - an entry is read only after the pointer that covers it has crossed
   * - ``clk_tx``
     - ``clk_core``
     - done pointer, ``tx_ready``, restart
     - link transmitter
     - gray pointer through ``cdc_sync``; ``cdc_sync``; ``cdc_pulse``
     - gray pointer; level; one restart pulse per reset
   * - ``clk_tx``
     - ``clk_core``
     - counts of windows started and sent, serving flag
     - link transmitter
     - 6-bit gray counts through ``cdc_sync``, powered up at zero and
       not reset by ``rst_tx``; ``cdc_sync``
     - gray pointers, each steps at most once per six ``clk_tx`` cycles;
       level, read after 6 ``clk_core`` cycles low (specification, Window
       fate)
   * - ``clk_core``
     - ``clk_tx``
     - ``in_service``
     - link transmitter
     - ``cdc_sync``
     - level
   * - pins
     - ``clk_core``
     - ``eng_status``
     - link monitor
     - ``cdc_sync``
     - 1 MHz square wave
   * - pins
     - ``clk_reg``
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io``
     - QSPI port
     - one ``cdc_sync`` for all six lines
     - SCK at most 12.5 MHz, so every level lasts two samples
   * - ``clk_reg``
     - ``clk_core``
     - link enables
     - register block
     - ``cdc_sync``
     - levels
   * - ``clk_reg``
     - ``clk_core``
     - ``FLOW_CMD``
     - register block
     - four-phase handshake, command copied in ``clk_core``
     - command stands still while the request is high
   * - ``clk_core``
     - ``clk_reg``
     - events
     - event log
     - gray-pointer FIFO of 512 entries in one DP16KD
     - gray pointers; an entry is read two cycles after the pointer covers it
   * - ``clk_core``, ``clk_rx``, ``clk_tx``
     - ``clk_reg``
     - statistics pulse vectors
     - statistics
     - free-running 7-bit accumulators, snapshot to hold registers, toggle
       handshake
     - at most 114 pulses between snapshots at 150 MHz, fewer than 128;
       bypass payload bytes in an 18-bit accumulator
   * - ``clk_core``
     - ``clk_reg``
     - ``FLOW_CMD`` read answers
     - register block
     - one register for the four lanes, ``cdc_pulse``, copied in
       ``clk_reg``
     - answer stands still while the pulse crosses
   * - ``clk_core``
     - ``clk_reg``
     - ``rst_core`` of the register block
     - register block
     - ``cdc_sync``, rising edge aborts a read
     - level, at least four clk_core cycles (44 ns)
   * - ``clk_core``
     - ``clk_reg``
     - latency samples
     - register block
     - ``cdc_fifo``, 4 entries, largest sample kept while it is full
     - gray pointers
   * - ``clk_reg``
     - ``clk_core``
     - read pointer of the event FIFO
     - event log
     - gray pointer through ``cdc_sync``
     - gray pointer
   * - ``clk_reg``
     - ``clk_core``
     - read pointer of the latency FIFO
     - register block
     - ``cdc_fifo``
     - gray pointer
   * - ``clk_core``
     - ``clk_reg``
     - interrupt causes, event loss
     - register block
     - ``cdc_pulse`` each
     - causes close together merge into one interrupt
   * - any
     - every domain
     - reset requests
     - clock and reset unit
     - ``reset_sync``
     - asynchronous assertion, release on the third edge
   * - egress PLL
     - ``ref_clk``
     - lock
     - clock and reset unit
     - ``cdc_sync``
     - level
   * - ``clk_reg``
     - ``ref_clk``
     - ``CONTROL`` bit 4
     - clock and reset unit
     - ``cdc_sync``, rising edge starts the hold
     - level, held until the reset it causes clears it

nextpnr times paths inside one clock only and lists each pair of clocks with
its largest delay. A gray pointer needs its bits to arrive within one
destination period of each other, which the largest delay bounds from above.
The register block, placed alone with every clock a third faster than its
own, gives these figures for its crossings, each below one destination
period. The ``FLOW_CMD`` command and the read answer are among them.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Largest delay
     - One destination period
   * - ``clk_core``
     - ``clk_reg``
     - 4.6 ns
     - 14.9 ns
   * - ``clk_rx``
     - ``clk_reg``
     - 3.7 ns
     - 14.9 ns
   * - ``clk_tx``
     - ``clk_reg``
     - 3.7 ns
     - 14.9 ns
   * - ``clk_reg``
     - ``clk_core``
     - 3.6 ns
     - 8.3 ns
   * - ``clk_reg``
     - ``clk_rx``, ``clk_tx``
     - 0.9 ns
     - 5.0 ns

The figures of the whole image come from its own place and route.
