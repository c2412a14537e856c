Context fetch time at the lane ports
====================================

The credit-loop model with the RTL's figures takes a fetch to last 0.48 us
beyond its 16 SRAM B words. That figure was measured at commit 587f06c,
before the SRAM controllers had their turnaround cycles and the register
stages that carry them across the die, and it was not measured again. We
now measure it on the RTL as it is.

``make fetch-time`` builds a unit testbench around the real
``flow_state_engine`` and both ``sram_ctrl`` instances with the top level's
parameters, each with its ``sram_phy`` and its pin, core and return stages.
The ZBT device models sit behind the board model of the pin-level
testbench, with the same assumed delays (3.75 ns pin clock to pad, 0.8 ns
flight on SRAM T and 1.2 ns on SRAM B). clk_core and clk_sram come from the
two PLL models of the design on a 25 MHz reference, so their edges line up
every 300 ns (27 clk_core cycles) as in the device. The bench drives the
engine's four lane ports directly. Every flow in use starts with a known
state and 64-byte tail written through the SRAM backdoor, every answer is
checked beat by beat against the last write-back taken for its flow, and at
the end every SRAM word of those flows is compared with the same record.

A fetch is timed from the clk_core edge at which the engine takes it
(valid and ready high) to the edge at which its last answer beat is at the
lane port. The figure beyond the 16 words is that time less 120 ns (16
words at 133.33 MHz), which is how the model books it. The runs are:

* lone: one fetch on an idle engine, 27 times, each one clk_core cycle
  later in the 300 ns pattern of the two clocks,
* same lane: a write-back of one flow and, behind it in the same lane's
  queue, the fetch of another flow, 27 times,
* other lane: a write-back on lane 0 and a fetch from another lane 0 to 8
  cycles after the write-back is taken, 9 times at each offset,
* full rate: four lanes alternating fetches and write-backs of 44-byte
  windows with random flows, 2,000 windows, of which the middle 1,600 are
  measured.

In the full-rate run each lane is a stand-in for the merger lane. It holds
at most three contexts (C, Q0 and Q1), streams a window for 8 cycles once
its answer is in, sends the write-back ahead of any fetch, and passes its
requests through a two-entry queue with at most one push per cycle and no
fetch in two cycles in a row. A write-back's four beats follow its take as
the lane sends them.

Results
-------

The RTL and the models that the bench reads are those of commit e9f2449.
Verilator 5.046, 868 us simulated in 16 to 18 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Fetches
     - Take to last beat, cycles min / mean / max
     - Take to last beat, ns min / mean / max
     - Beyond 16 words, ns min / mean / max
   * - lone
     - 27
     - 51 / 51.9 / 52
     - 566.7 / 577.0 / 577.8
     - 446.7 / 457.0 / 457.8
   * - same lane
     - 27
     - 61 / 61.1 / 62
     - 677.8 / 679.4 / 688.9
     - 557.8 / 559.4 / 568.9
   * - other lane, offsets 0 to 8
     - 81
     - 51 / 58.3 / 64
     - 566.7 / 648.1 / 711.1
     - 446.7 / 528.1 / 591.1
   * - full rate
     - 1,600
     - 61 / 77.8 / 99
     - 677.8 / 864.2 / 1,100.0
     - 557.8 / 744.2 / 980.0

The lone fetch is the figure that the model's fetch stands for. It is
0.457 us beyond the 16 words (0.458 at worst), so ``--fetch 0.46`` replaces
``--fetch 0.48``. Of the 577 ns, 108 ns pass from the take to the first
word at SRAM B's issue stage and 356 ns from the last word there to the
last beat. The lane's request is taken two cycles after it is raised in
every run, so from the lane's request valid the lone fetch is 0.469 to
0.480 us beyond its words. The lane's own cycles before its request and
after the answer are outside this bench.

A fetch behind a write-back on the same bank waits for the write-back's 16
words and one idle cycle, as the model has it, but the engine sends the
read only once the write's eight pairs are with the controller, so the
write-back first collects its four beats from the lane and hands its pairs
over. From the write-back's take to the fetch's last beat the same-lane
run took 744 to 756 ns, where the model with 0.46 us gives 120 + 7.5 + 120 +
458 = 705.5 ns. A fetch from another lane in the first two cycles after
the write-back's take reaches SRAM B ahead of the write, because the engine
is still collecting the write's beats, and it is as fast as a lone fetch.
From two cycles on it queues behind the write (63 to 64 cycles at offset 2,
falling by one cycle per cycle of offset).

At full rate SRAM B set the pace, at 252.0 ns per window (33.6 clk_sram
cycles against 32 words). The times of this run are mostly queueing behind
the other lanes' jobs, which the model books itself, so they are not a
pipeline figure. The part after the bank (last word to last beat) stayed at
349 to 360 ns unless the answer waited for the one before it to leave the
engine, up to 496 ns.

Lines from the report::

   fetch-time: lone       27 fetches (27 from SRAM B), take to last beat 51 / 51.9 / 52 cycles, 566.7 / 577.0 / 577.8 ns, beyond 16 words 446.7 / 457.0 / 457.8 ns
   fetch-time: lone       take to first word 104.4 / 108.1 / 111.7 ns, last word to last beat 349.4 / 356.4 / 360.3 ns, request to take 2 / 2.0 / 2 cycles
   fetch-time: same lane  request to last beat 700.0 / 701.6 / 711.1 ns, write-back take to last beat 744.4 / 746.1 / 755.6 ns
   fetch-time: same lane  27 fetches follow a write word on SRAM B, 1 to 1 idle cycles between
   fetch-time: other lane by offset (cycles after the write-back's take: take to last beat, min-max cycles): 0: 51-52 1: 52-52 2: 63-64 3: 62-63 4: 61-61 5: 60-61 6: 59-60 7: 58-58 8: 57-58
   fetch-time: full rate   1600 windows in 403.12 us, 252.0 ns per window, 33.6 SRAM B cycles
   fetch-time: full rate   write to  read, commands after 0 to 9 idle cycles: 0 1370 115 0 0 0 0 0 0 0
   68370 passed, 0 failed

In the full-rate run, 115 of the 1,485 reads that followed a write found two
idle cycles on the bus instead of one, because the read command reached
the controller a cycle after the turnaround had passed.

Register stages
---------------

For the figures without the register stages we built a copy of the bench
with ``PIN_STAGES``, ``CORE_STAGES`` and ``RETURN_STAGES`` at 0 on both
controllers (not a make target). The turnaround cycles stay in both builds,
because without them the pin checks fail on driver overlaps.

.. list-table::
   :header-rows: 1

   * - Run, take to last beat
     - Without the stages
     - With them (as built)
   * - lone, cycles
     - 45
     - 51 to 52
   * - lone, beyond 16 words
     - 380.0 ns
     - 446.7 to 457.8 ns
   * - same lane, cycles
     - 54 to 55
     - 61 to 62
   * - other lane, worst
     - 57 cycles, 633.3 ns
     - 64 cycles, 711.1 ns
   * - full rate, SRAM B per window
     - 255.0 ns (34.0 cycles)
     - 252.0 ns (33.6 cycles)

The stages add 6 to 7 clk_core cycles (67 to 78 ns) to a fetch. That is
the four clk_core cycles of the core stages (44 ns) and four clk_sram
cycles of the pin and return stages (30 ns), so the 60 ns of clk_sram that
the specification's section Latency bound gives for the stages is the whole
read latency of 8 clk_sram cycles and not the part the stages add.
Without the stages the bench gives 0.38 us beyond the words, 0.10 us below
the earlier figure, so that figure was taken between other points or on an
engine that has changed since commit 587f06c. This bench cannot tell which.

Checks and what was not run
---------------------------

The bench exits non-zero when an answer has not arrived 2,000 cycles after
its request, when a beat, its order or the state is wrong, on a parity
event, on an SRAM pin check or when the final SRAM compare fails. ``make
fetch-time`` runs it twice more with a planted fault, and each must fail on
its own check:

* ``+plant=drop`` holds back the last beat of the first lone fetch at the
  engine's output register (``FAIL fetch 0 of flow 5120 on lane 0: no
  answer 2000 cycles after its request``),
* ``+plant=corrupt`` flips one data bit of that fetch's tail in SRAM B with
  its parity mended (``FAIL fetch 0 of flow 5120: tail beat 1 is ...``).

The target took 46 to 54 s from a clean build on a shared machine, so it
runs in CI.

* The full-rate lanes are a stand-in. The merger lane itself and its
  forwarding were not in this run, and no measured fetch of the full-rate
  run was answered from the pending-write table.
* State fetches, state-only write-backs and SRAM T's own timing were not
  measured. Every fetch here reads both banks, and SRAM B answers last.
* The clocks keep the PLL models' fixed phase, with no drift. Resets in
  mid-traffic are not part of this bench.
* A run with random initial values (``+verilator+rand+reset+2``) stops at
  2.58 us on the SRAM pin release check, before the first access, because
  the bench's reset request is high from time 0 and gives the pin reset
  chains no rising edge. The bench runs with zero initial values only.
* The credit-loop model was not run again with the new figure.
