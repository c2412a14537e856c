Credit-loop model with cell credits as handed slots
===================================================

A cell credit now stands for a free slot that clk_rx already holds, at most
32 (``HAND_DEPTH``). A slot is handed over again, and its credit returned,
only once the cell path has taken a descriptor in and while the pool has a
free slot that clk_rx does not hold. The credit-loop model still booked cell
credits as the 2,340 pool slots, each returned when its lane had read the
slot, so it could show neither whether 32 slots carry the rate nor what
happens while the cell path waits.

Model
-----

The host now starts with one cell credit per handed slot. A cell takes a
handed slot as it starts at the pins, and its descriptor reaches the cell
path after the cell and the receiver pipeline. The cell path takes
descriptors in order. It stops for a stall given on the command line
(``--stall START:LENGTH``) and behind a closing cell whose lane queue
already holds 18 windows (the entry FIFO one short of its 16 entries, then
R, Q1 and Q0). Each descriptor taken in owes one hand-over. Hand-overs go out
at most one every two clk_core cycles, and only while the pool has a slot
that is neither holding a cell nor handed. The pulse of a hand-over waits
four clk_core cycles and then the next falling edge of ``crd_clk``, so the
model's loop is up to 22 ns longer than the sum of its parts.

.. list-table::
   :header-rows: 1

   * - Step of the loop
     - Name in the model
     - Value
   * - hand-over to the pulse on ``crd_cell``
     - ``HAND_TO_PULSE_NS``
     - 44.4 ns
   * - host samples the pulse
     - ``HOST_SAMPLE_NS``
     - 11.1 ns
   * - host reaction (assumed)
     - ``--reaction``
     - 0.5 us
   * - cell on the link
     - ``CELL_NS``
     - 64 ns
   * - receiver pipeline, descriptor crossing and cell path (estimate)
     - ``--take-in``
     - 300 ns
   * - hand-over read in an odd cycle
     - ``HAND_OVER_NS``
     - 22.2 ns

A run now fails on a cell that finds no handed slot, on more than 64
descriptors waiting for the cell path, and at idle on a count of handed
slots or host cell credits other than ``HAND_DEPTH``. ``make creditloop-test``
shows each on a bad input, with a 20 us stall of the cell path:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Fault reported
   * - host that sends without a cell credit
     - cell at 151744 ns finds none of the 32 slots handed to clk_rx
   * - credit returned as the cell reaches clk_rx, before its take-in
     - cell at 151744 ns finds none of the 32 slots handed to clk_rx
   * - ``HAND_DEPTH`` of 65
     - 65 descriptors wait at 154156 ns, more than the FIFO's 64 entries
   * - one hand-over without its pulse (no stall)
     - host holds 31 cell credits at idle, expected 32

Without a stall the first two pass, because the loop from a cell to its
hand-over is only 386 ns (six cells). They fail only while the cell path
waits, as in design review row 25.

The RTL run keeps the 0.18 us from the pins to the lane that the pin-level
runs measured. The take-in has not been measured, so ``make creditloop-rtl``
sets it to 0.116 us, the latest that this lane entry allows after the 64 ns
cell.

Runs
----

We ran ``make creditloop`` and ``make creditloop-rtl`` at commit 6124980
(seed 1, 20 ms per scenario after 1 ms of warm-up). For the figures before,
the model of commit fd62d49, unchanged since b00c6b5, was run with the same
commands and reproduced the record "Credit-loop model with 34 SRAM B cycles
per context". Lines from the new ``make creditloop``::

   cell credits: HAND_DEPTH 32 of 2340 slots; hand-over to pulse 0.044 us, host sample 0.011 us, reaction 0.500 us (assumed), cell 0.064 us, take-in 0.300 us (estimate), hand-over 0.022 us
   cell credit loop 0.942 us (14.7 cells) before the pulse grid, full rate up to a reaction of 1.606 us
   3  mix 112 / 2,016          2  7.00     7.00   5.04   4.75   56.6        32.8        43.2     26      0.00  met

Results
-------

``make creditloop``, E = 80 units, 1 us pipeline, 0.5 us host reaction
(assumed). Each cell gives two links, then one. Fewest slots is the
smallest number that clk_rx held as a cell arrived.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cell payload Gb/s, pool slots
     - Cell payload Gb/s, handed slots
     - Worst latency us, pool slots
     - Worst latency us, handed slots
     - Hold p99.9 us, pool slots
     - Hold p99.9 us, handed slots
     - Fewest slots
   * - 512-byte windows
     - 7.00 / 4.51
     - 7.00 / 4.51
     - 4.19 / 6.45
     - 4.19 / 6.45
     - 5.2 / 69.4
     - 5.2 / 69.4
     - 26 / 26
   * - 2,016-byte windows
     - 7.00 / 4.61
     - 7.00 / 4.61
     - 2.60 / 4.46
     - 2.60 / 4.46
     - 14.7 / 226
     - 14.7 / 226
     - 26 / 26
   * - 112 and 2,016 bytes, mean 512
     - 7.00 / 4.13
     - 7.00 / 4.13
     - 5.04 / 7.54
     - 5.04 / 7.54
     - 32.8 / 333
     - 32.8 / 333
     - 26 / 26
   * - 64 channels, aligned window ends
     - 6.99 / 4.61
     - 6.99 / 4.61
     - 2.60 / 4.47
     - 2.60 / 4.47
     - 209 / 6,871
     - 209 / 6,871
     - 26 / 26
   * - 44-byte packets
     - 1.23 / 1.23
     - 1.23 / 1.23
     - 6.52 / 6.52
     - 6.52 / 6.52
     - 29.8 / 29.8
     - 29.8 / 29.8
     - 31 / 31
   * - 504-byte windows
     - 7.00 / 4.11
     - 7.00 / 4.11
     - 4.15 / 6.35
     - 4.15 / 6.35
     - 6.3 / 68.5
     - 6.3 / 68.5
     - 26 / 26

Every figure of the old table is unchanged. In no cell time was the host
without a cell credit, and the cell path never waited, because the traffic
has no errors and no lane queue came near 18 windows. The host therefore
sends the same cells in the same order as before.

``make creditloop-rtl``, two links, the host spending a returned credit at
once.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cell payload Gb/s, before / after
     - Worst latency us, before / after
     - p99.9 us, before / after
     - Fewest slots
   * - 512-byte windows
     - 7.00 / 7.00
     - 3.75 / 3.75
     - 3.25 / 3.25
     - 29
   * - 2,016-byte windows
     - 7.00 / 7.00
     - 2.70 / 2.70
     - 2.64 / 2.64
     - 29
   * - 112 and 2,016 bytes, mean 512
     - 7.00 / 7.00
     - 5.26 / 5.26
     - 4.79 / 4.79
     - 29
   * - 64 channels, aligned window ends
     - 6.99 / 6.99
     - 2.70 / 2.70
     - 2.70 / 2.70
     - 29
   * - 44-byte packets
     - 1.85 / 1.85
     - 6.65 / 6.65
     - 5.52 / 5.52
     - 30
   * - 504-byte windows
     - 7.00 / 7.00
     - 3.68 / 3.68
     - 3.29 / 3.29
     - 29

Depth and host reaction
-----------------------

The six scenarios were run with ``--hand-depth 16`` and ``--hand-depth 64``,
and at 32 with ``--reaction 1.0`` and ``--reaction 1.5``. Rates are on two
links. The worst latency is the largest of the six scenarios and the fewest
slots the smallest.

.. list-table::
   :header-rows: 1

   * - HAND_DEPTH
     - Host reaction us
     - 512 B Gb/s
     - 2,016 B Gb/s
     - Mix Gb/s
     - Aligned Gb/s
     - 44 B Gb/s
     - 504 B Gb/s
     - Worst latency us, two / one links
     - Fewest slots, two / one links
   * - 16
     - 0.5
     - 7.00
     - 7.00
     - 7.00
     - 6.99
     - 1.23
     - 7.00
     - 6.52 / 7.54
     - 10 / 10
   * - 32
     - 0.5
     - 7.00
     - 7.00
     - 7.00
     - 6.99
     - 1.23
     - 7.00
     - 6.52 / 7.54
     - 26 / 26
   * - 64
     - 0.5
     - 7.00
     - 7.00
     - 7.00
     - 6.99
     - 1.23
     - 7.00
     - 6.52 / 7.54
     - 58 / 49
   * - 32
     - 1.0
     - 7.00
     - 7.00
     - 7.00
     - 6.99
     - 1.23
     - 7.00
     - 6.03 / 7.04
     - 26 / 26
   * - 32
     - 1.5
     - 7.00
     - 7.00
     - 6.55
     - 6.99
     - 1.23
     - 7.00
     - 5.86 / 6.54
     - 26 / 26

Every rate and latency is the same at 16, 32 and 64 slots, and the same as
the model with pool slots gives at 1.0 and 1.5 us (run with the model of
commit fd62d49). At 1.5 us the mix misses 7 Gb/s on two links, with either
model, because the window credits at E = 80 run short. The cell credits play
no part in it. Every window stays within 10 us.

At 64 slots with one link the hand-overs waited for a free slot (162,056 of
them with 2,016-byte windows, 162,942 with aligned ends, 25,601 in the mix).
Open windows and closed windows waiting for the one link held up to 2,292
slots, and with 64 handed that is more than 2,340. The fewest slots held
fell to 49, and the rates did not change. At 32 no hand-over waited.

To find where 32 slots stop carrying the rate, we ran 512-byte and
2,016-byte windows on two links for 6 ms (1 ms warm-up) at longer
reactions, with 32 slots and with 2,340, where the slots can never run out.

.. list-table::
   :header-rows: 1

   * - Host reaction us
     - 512 B Gb/s, 32 slots
     - 512 B Gb/s, 2,340 slots
     - 2,016 B Gb/s, 32 slots
     - 2,016 B Gb/s, 2,340 slots
     - Cell times without a cell credit, 32 slots
   * - 1.550
     - 7.00
     - 7.00
     - 7.00
     - 7.00
     - 0
   * - 1.580
     - 7.00
     - 7.00
     - 6.95
     - 6.95
     - 0
   * - 1.584
     - 7.00
     - 7.00
     - 6.94
     - 6.94
     - 0
   * - 1.588
     - 6.79
     - 7.00
     - 6.79
     - 6.94
     - 3.00 %
   * - 1.600
     - 6.79
     - 7.00
     - 6.79
     - 6.94
     - 3.00 %
   * - 1.700
     - 6.59
     - 7.00
     - 6.59
     - 6.72
     - 5.88 %
   * - 2.000
     - 5.74
     - 7.00
     - 5.74
     - 6.38
     - 17.95 %

So 32 slots carry the full rate up to a host reaction of 1.584 us and not at
1.588 us, where the host waits for a credit in one cell time of 33. The
loop table gives 1.606 us. The 22 ns between them is the wait of each pulse
for a falling edge of ``crd_clk``. The specification's "about 1.6 us" holds.
Well before that, from 1.58 us for 2,016-byte windows and by 1.5 us for the
mix, the window credits limit the rate with any number of slots.

The paragraph after the specification's results table was run again with
this model and gives its figures: the mix at 7.00 Gb/s with E = 68 and 6.89
with E = 67, every rate scenario at 7.00 with a 1.5 us pipeline, 6.54 with
that pipeline and a 1 us reaction, and 6.98 with strict oldest-first order.

Stalled cell path
-----------------

The case of design review row 25 held a lane queue full for 1,346 to 1,444
clk_core cycles. We ran 512-byte, 2,016-byte and mixed windows on two links
with a 16 us stall of the cell path 5 ms into the run
(``--stall 5000:16``).

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cell payload Gb/s
     - Worst latency us
     - Fewest slots
     - Cell times without a cell credit
   * - 512-byte windows
     - 6.99
     - 16.39
     - 1
     - 0.08 %
   * - 2,016-byte windows
     - 6.99
     - 15.80
     - 1
     - 0.08 %
   * - 112 and 2,016 bytes, mean 512
     - 6.99
     - 16.12
     - 1
     - 0.08 %

The host used its 32 credits and stopped, and no cell arrived without a
slot. The windows whose closing cells waited behind the stall missed the
10 us limit by about the length of the stall, so a wait of the cell path
that long cannot keep the latency limit, whatever the credits do. The cause
of row 25, invalidations that the credits do not pay for, is not in the
model.

What was not run
----------------

* One seed only. The stall and the reaction search are single runs of one
  seed each.
* The 300 ns from the end of a cell to its take-in is the specification's
  estimate, and the 0.116 us of the RTL run is an upper bound. Neither was
  measured.
* The traffic has no errors and no invalidations, so no lane queue filled
  in the six scenarios. The wait behind a full lane queue is covered only by
  ``make creditloop-test``, with a lane queue of one window.
* The window unit pulses still go to the host without the 11 ns sample, as
  before. The rule that SRAM B serves fetches oldest window first was not run
  again in request order, since the model has no option for it.
* The RTL at this commit still hands 16 slots (``HAND_DEPTH`` of
  ``ingress_core``). The model follows the specification, and the pin-level
  runs were not repeated.
* ``make creditloop-test`` passes (59 tests in 3.7 s). The CI command was
  not run, since no other CI target changed.
