Rate and latency at full length
===============================

These runs drive the real top level at its pins in Verilator with the
streams of the design review table, find where each window's latency goes,
and compare the figures with the credit-loop model. A window's latency runs
from the last bit of its closing cell at the ingress pins to the first
header bit at the link pins.

.. list-table::
   :header-rows: 1

   * - Stream
     - Before (300 windows, commit 8981a4c)
     - After (commit 587f06c, parts below)
   * - 44-byte packets, worst latency
     - 10.68 us
     - 7.91 us over 20,000 windows
   * - 112 and 2,016 bytes, cell payload over the middle 80 %
     - 6.42 Gb/s
     - 6.999 and 7.003 Gb/s over 20,000 windows
   * - 512 bytes, 32 channels in round robin, payload over the middle 80 %
     - 6.31 Gb/s of 6.40
     - 6.400 Gb/s of 6.40 over 20,000 windows
   * - 2,016 bytes, cell payload over the middle 80 %
     - 6.99 Gb/s
     - 6.998 to 7.001 Gb/s over 9,000 windows
   * - 64 channels, aligned 2,016-byte ends
     - not run
     - 6.958 to 6.960 Gb/s, at most 2.79 us over 7,500 windows

Where the time goes
-------------------

A simulation-only probe (``tb/top/lane_probe.sv``) writes each lane's window
events, and ``run_cases.py`` splits every window's latency into stages. We
first ran short streams on commit 60e1209 with the probe added (runs D1 to
D5, on the CI build).

.. list-table::
   :header-rows: 1

   * - Run
     - Stream
     - Latency max / mean
     - Cell payload, middle 80 %
   * - D1
     - 3,000 windows of 44 bytes, 8,192 flows, seed 11
     - 13.01 / 4.57 us
     - 1.83 Gb/s
   * - D2
     - 3,000 windows of 44 bytes, 2,048 flows, seed 12
     - 13.64 / 4.55 us
     - 1.83 Gb/s
   * - D3
     - 400 windows of 112 and 2,016 bytes, mean 516.6, 64 flows, seed 6
     - 5.04 / 2.11 us
     - 6.48 Gb/s
   * - D4
     - 400 windows of 512 bytes, 32 channels in round robin, 64 flows, seed 7
     - 7.66 / 3.05 us
     - 6.99 Gb/s
   * - D5
     - 150 windows of 2,016 bytes, 32 flows, seed 8
     - 2.45 / 1.36 us
     - 7.01 Gb/s

From the report of D1:

::

   stage prefetch: mean 2672 ns, p99.9 10522 ns, max 10756 ns
   stage fetch: mean 1382 ns, p99.9 2156 ns, max 2200 ns
   window of flow 73646, 13006 ns: ingress 174, prefetch 10578, fetch 1922, lane 11, merge 133, egress_wait 22, egress 165

With 44-byte packets SRAM B is the limit (32 words per window, 1.83 Gb/s
of cell payload is 4.09 M windows/s, 98 % of the bank's word rate), and the
credits keep 20 windows outstanding, so the mean of 4.6 us is set by the
window pool. The slow windows waited more than 10 us in their lane queue
before their fetch was even issued. In D1 one lane held 13 queued windows
while the others held one to four, and it started one window per
microsecond. Its request queue was blocked by its own write-back, which
the engine took only in its turn over the four lanes, so the lane with the
backlog drained no faster than the lanes without one.

For the other streams no stage of the lane shows such a wait.

* The idle cycles between windows cost about 10 clk_core cycles (0.11 us)
  per window, and only where windows wait behind each other in one lane.
* D3 and D5 merge a 2,016-byte window in 1.50 to 1.62 us, about one beat
  per cycle, so the slot walker did not starve a lane. In the full-length
  parts below, the aligned one with 64 channels included, the merge took
  1.50 to 1.67 us.
* An unloaded fetch takes 0.60 us from the lane's request to the last
  answer beat (D5, 589 to 756 ns), of which 16 SRAM B words are 0.12 us.
* In D3 and D4 the largest stage is egress, the time from the grant to the
  first header bit (up to 3.4 us), because the scheduler grants a window to
  a link that still holds up to 2,048 bytes of earlier windows.

Cause and fix
-------------

The flow-state engine now takes write-backs oldest window first, by the
lane entry stamp that the lane carries into each write-back, as it already
did for fetches (commit 587f06c). The lane protocol is unchanged, so the
lane cycle model was not rerun. Runs E1 and E2 are the streams of D1 and
D2 on commit 587f06c.

.. list-table::
   :header-rows: 1

   * - Stream
     - Commit 60e1209 (D1, D2)
     - Commit 587f06c (E1, E2)
   * - 44 bytes, 8,192 flows, latency max / p99.9 / mean
     - 13.01 / 12.51 / 4.57 us
     - 7.46 / 6.96 / 4.57 us
   * - 44 bytes, 2,048 flows, latency max / p99.9 / mean
     - 13.64 / 13.03 / 4.55 us
     - 7.63 / 7.19 / 4.55 us
   * - cell payload, middle 80 %
     - 1.83 Gb/s
     - 1.83 Gb/s

Two other changes were tried and dropped.

* Letting the youngest queued item (R) prefetch as well, for three fetches
  in flight per lane, made the same streams worse (15.42 and 15.34 us, 1.75
  Gb/s), because it only added fetches behind the held write-backs.
* With the scheduler's grant limit lowered from 128 to 24 FIFO entries, on
  a copy of the RTL that was not committed, D3 reached 6.47 Gb/s against
  6.48, so the early grant is not what holds back the mix.

Out-of-context timing at 120 MHz (``make lane-ooc``), before on commit
60e1209 and after on commit 587f06c:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - LUT4 before / after
   * - lane
     - 144.24 MHz
     - 131.35 MHz
     - 7,590 / 7,599
   * - flow_state_engine
     - 132.26 MHz
     - 131.84 MHz
     - 4,211 / 4,188

In both lane runs the critical path is the same pool-reader path (``b_two``
select to the queue register enables). The pool reader's RTL did not
change, but after synthesis of the whole lane this path has seven LUT
levels against six before, and both runs still pass 120 MHz.
The engine's critical path (SRAM B read-error count, four levels) is the
same before and after.

Full-length runs
----------------

The parts below ran on the kinds build (CI parameters, C++ at ``-O2``)
with RTL of commit 587f06c. The first parts ran with the testbench of that
commit, whose host looked only 256 cells ahead in stimulus order. The later
parts (marked h) ran with the host of commit 9cf2156, which keeps a queue
per channel (see Aligned window ends below). Every part draws its flows
from a set a twelfth its window count, spread over the flow space, and
every part passed: every window byte-exact against the model, no window
later than 10 us, the rate check where it applies, and 2,340 cell credits
and 80 units back at the host at the end (``BALANCE end 2340 80``).

.. list-table::
   :header-rows: 1

   * - Part
     - Windows, flows
     - Cell payload Gb/s, run / middle 80 %
     - Ingress busy
     - Latency max / p99.9 / mean us
     - Tails
   * - 44 bytes, seed 601
     - 20,000, 1,536
     - 1.833 / 1.834 (throttled)
     - 26.2 %
     - 7.91 / 7.18 / 4.51
     - 92.3 %
   * - 2,016 bytes, seed 201
     - 3,000, 250
     - 6.982 / 6.998
     - 99.8 %
     - 2.61 / 2.58 / 1.36
     - 91.7 %
   * - 112 and 2,016 bytes, mean 512.2, seed 301
     - 12,000, 1,000
     - 6.982 / 6.999
     - 99.8 %
     - 6.62 / 5.74 / 2.16
     - 91.7 %
   * - 512 bytes, 32 channels in round robin, seed 401
     - 12,000, 1,000
     - 6.985 / 7.000
     - 99.8 %
     - 8.06 / 7.16 / 3.05
     - 91.7 %
   * - 44 to 2,016 bytes, mean 518.5, seed 701
     - 12,000, 1,000
     - 6.991 / 6.998
     - 99.9 %
     - 7.80 / 6.58 / 2.10
     - 91.7 %
   * - 512 bytes, seed 101
     - 8,000, 667
     - 6.991 / 7.002
     - 100.0 %
     - 5.21 / 4.37 / 1.59
     - 91.7 %
   * - 112 and 2,016 bytes, mean 512.1, seed 302 h
     - 8,000, 667
     - 6.978 / 7.003
     - 99.8 %
     - 5.85 / 5.51 / 2.21
     - 91.7 %
   * - 512 bytes, 32 channels in round robin, seed 402 h
     - 8,000, 667
     - 6.977 / 7.000
     - 99.8 %
     - 9.08 / 7.02 / 3.04
     - 91.7 %
   * - 44 to 2,016 bytes, mean 521.4, seed 702 h
     - 8,000, 667
     - 6.987 / 6.996
     - 99.9 %
     - 7.55 / 6.35 / 2.16
     - 91.7 %
   * - 512 bytes, seed 102 h
     - 8,000, 667
     - 6.991 / 6.999
     - 100.0 %
     - 4.98 / 4.52 / 1.59
     - 91.7 %
   * - 512 bytes, seed 103 h
     - 8,000, 667
     - 6.991 / 6.999
     - 100.0 %
     - 5.22 / 4.61 / 1.59
     - 91.7 %
   * - 512 bytes, seed 104 h
     - 8,000, 667
     - 6.994 / 7.000
     - 100.0 %
     - 5.18 / 4.59 / 1.61
     - 91.7 %
   * - 2,016 bytes, seed 202 h
     - 3,000, 250
     - 6.984 / 7.001
     - 99.8 %
     - 2.70 / 2.61 / 1.37
     - 91.7 %
   * - 2,016 bytes, seed 203 h
     - 3,000, 250
     - 6.986 / 6.998
     - 99.9 %
     - 2.64 / 2.61 / 1.37
     - 91.7 %
   * - 2,016 bytes on 64 channels in round robin (aligned ends), seed 501 h
     - 2,500, 208
     - 6.870 / 6.960
     - 98.2 %
     - 2.68 / 2.66 / 1.45
     - 91.7 %
   * - the same, seed 502 h
     - 2,500, 208
     - 6.870 / 6.958
     - 98.2 %
     - 2.79 / 2.68 / 1.45
     - 91.7 %
   * - the same, seed 503 h
     - 2,500, 208
     - 6.870 / 6.960
     - 98.2 %
     - 2.71 / 2.67 / 1.45
     - 91.7 %

Together the parts give 20,000 windows of the bimodal mix, of 32 channels
in round robin and of mixed sizes, 32,000 windows of 512 bytes, 9,000 of
2,016 bytes and 7,500 with aligned ends. In the
mixed and bimodal parts 2, 4, 2 and 8 windows (parts 301, 701, 702 and 302)
were not matched to their closing stamp, so their latency was not measured.
The scoreboard dropped the stamp of a 2,016-byte window when the next,
shorter window of its flow ended first on the other link. Commit 684ec5d
fixes that, after these runs.

In the rate runs the largest stages are at egress. A window's header waits
in its lane's output buffer for a link with room (egress wait, up to 4.6 us
in the round robin parts), and a granted window waits in the link FIFO
behind up to 2,048 bytes of earlier windows (egress, up to 3.4 us). The
round robin part 402 came within 0.92 us of the limit that way. From its
report:

::

   stage egress_wait: mean 109 ns, p99.9 2667 ns, max 4566 ns
   stage egress: mean 1829 ns, p99.9 3419 ns, max 3429 ns
   window of flow 94505, 9080 ns: ingress 180, prefetch 33, fetch 744, lane 11, merge 134, egress_wait 4566, egress 3412

Aligned window ends
-------------------

The first aligned part (2,016-byte windows on 64 channels in round robin,
3,000 windows, seed 501) was stopped after 1,535 windows, because the
host model of commit 587f06c broke the host rule. Its look-ahead of 256
cells filled with the cells of channels whose closing cells waited for
units, and it idled although other channels could send. Over those
windows it carried 5.47 Gb/s of cell payload over the middle 80 %, at most
2.69 us. With the host of commit 9cf2156 (a queue per channel, 65,536 cells
planned ahead) a 640-window aligned stream (run H1, seed 21, 64 flows)
carried 7.00 Gb/s over its middle 80 %, at most 2.80 us. Over the whole
run it carried 6.51 Gb/s and failed the 98 % check, because a run this
short is mostly the filling and the draining of the aligned rounds.

The aligned kind was then run again with that host (parts 501 h to 503 h,
2,500 windows and 208 flows each). All three passed: 6.870 Gb/s of cell payload
over the run (98.1 % of 7.00, just above the check) and 6.958 to 6.960 over
the middle 80 %, ingress busy 98.2 %, at most 2.79 us, every window
byte-exact and every credit back. In part 501 h the host found no cell it could
send for 13,025 words (104 us) in all, while its closing cells waited for
units as the specification's section on aligned window ends expects, and
the limit held at the pins.

Credit-loop model against the RTL
---------------------------------

The model of run record "Credit-loop model run, E = 80 units" budgets the
pipeline rather than measuring it, and it was wrong about the RTL in four
places: the pins-to-lane time (0.557 us budgeted, 0.18 us measured), a fixed
fetch latency beyond the SRAM words (none against 0.48 us), SRAM B booked
as one 32-word job per window at 70 % (the RTL issues a 16-word fetch and a
16-word write-back, write-backs first, and the testbench's devices run at
the full word rate), and a free link taking a window only when idle (the
scheduler grants while the link still holds up to 2,048 bytes). The
testbench's host also spends a returned credit at once, where the model
assumes 0.5 us. ``make creditloop-rtl`` (commit c28e6cc) runs the model
with these figures, 20 ms per scenario.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Pin level, cell payload Gb/s (middle 80 %)
     - Model, cell payload Gb/s
     - Pin level, worst latency us
     - Model, worst latency us
   * - 512-byte windows
     - 7.00
     - 7.00
     - 5.22
     - 3.74
   * - 2,016-byte windows
     - 7.00
     - 7.00
     - 2.70
     - 2.70
   * - 112 and 2,016 bytes, mean 512
     - 7.00
     - 7.00
     - 6.62
     - 5.36
   * - 64 channels, aligned window ends
     - 6.96
     - 6.99
     - 2.79
     - 2.70
   * - 44-byte packets
     - 1.83
     - 1.87
     - 7.91
     - 6.51

The rates agree within 2 %, and the worst latencies of 2,016-byte and
aligned windows within 0.1 us. The model's worst latency is 1.2 to 1.5 us
lower for 512-byte, mixed and 44-byte windows. For the first two the
difference sits in the egress wait. The scheduler gives a link no new
window until the copy of its last one from the lane buffer has ended (up to
1.5 us for a 2,016-byte window), and the model does not have that copy.
For 44-byte packets the difference lies in the order of fetches and
write-backs inside the engine, which the model reduces to two queues.

What failed or was not run
--------------------------

* The machine was shared with other long jobs, and a part simulated 0.5 to
  3 us per second of wall time. We therefore ran the 2,016-byte kind
  (9,000 windows), the aligned kind (7,500) and the 512-byte windows
  (32,000) below the counts that their targets set (20,000 windows each,
  100,000 for 512 bytes). The make targets keep those
  counts. The runs of this record set smaller counts and flow sets on the
  command line, for example ``TB_LONG_BIMODAL_WINDOWS=12000
  TB_LONG_BIMODAL_FLOWS=1000``, and the h parts were started by the same
  commands as the part rules, on a build of commit 9cf2156.
* ``make tb-long`` and ``make tb-long-parts`` (full SRAM T clear) were not
  rerun at commit 587f06c. The kinds build starts SRAM T at zero and does
  not simulate the clear.
* The lane protocol did not change, so ``make model-lane`` and ``make
  model`` were not rerun.
* The first aligned part (old host) was stopped, see above. Run H1 failed
  the whole-run rate check, as a run of 640 aligned windows must.
* The statistics register of the largest latency still reads 0, so the
  figures above come from the testbench alone.
* The new checks were each seen to fail once: the breakdown refuses the
  probe file of part 201 with one start event taken out ("probe: lane 0
  events out of step"), the summary fails on a part that left no status,
  and the model tests fail when a finished write-back does not leave the
  engine's table (4 of 42).
* After commit 587f06c the lane's out-of-context Fmax fell from 144.24 to
  131.35 MHz on an unchanged pool-reader path, see Cause and fix.

Short parts at the release RTL
------------------------------

The parts above ran on commit 587f06c. The release RTL (commit 88c3df6)
adds the SRAM turnaround, the largest-latency producer, the link
transmitter's FIFO output register, the credit port and descriptor FIFO
fixes and the register stage in front of the register block, so one short
part of every kind was run on it with ``make tb-long-all`` and reduced
window counts and flow sets (a twelfth of the window count, as above), five
parts side by side:

.. list-table::
   :header-rows: 1

   * - Kind, windows
     - Cell payload, run / middle 80 % (Gb/s)
     - Latency max / p99.9 / mean (us)
     - Result
   * - 44 bytes, 3,000
     - 1.777 / 1.776 (throttled)
     - 7.30 / 7.14 / 4.65
     - pass
   * - 112 and 2,016 bytes, 2,000
     - 6.919 / 6.991
     - 6.18 / 5.36 / 2.15
     - pass
   * - 32 channels in round robin, 2,000
     - 6.916 / 7.000
     - 7.02 / 6.90 / 3.05
     - pass
   * - 44 to 2,016 bytes, 2,000
     - 6.956 / 7.019
     - 6.43 / 6.02 / 2.08
     - pass
   * - 2,016 bytes, 1,000
     - 6.954 / 6.981
     - 2.69 / 2.66 / 1.37
     - pass
   * - 64 channels, aligned ends, 1,000
     - 6.738 / 6.932
     - 2.79 / 2.64 / 1.45
     - fail: the run's rate check (98 % of 7.00 Gb/s over the whole run)
   * - 512 bytes, 3,000
     - 6.979 / 6.996
     - 4.73 / 4.29 / 1.59
     - pass

Every window was byte-exact against the model and every credit back at
idle, 91.6 to 91.7 % of the windows carried a tail. The aligned part of
1,000 windows is 15 rounds of 64 channels, and its rate over the whole run
includes the first round, in which no window closes until every channel
has sent 36 cells, and the last, in which the links drain with nothing
arriving. The 2,500-window parts of commit 587f06c passed the same check
at 6.87 Gb/s. Whether the release RTL passes it over the full 5,000-window
parts was not run, so this part stays a failed run.

Full counts at the registered-stage RTL
---------------------------------------

``make tb-long-all TB_LONG_JOBS=7`` ran every part at the counts of the
make target on the RTL of commit 1006a38 (checkout 8b8f851), 17 parts side
by side on the kinds build. Every part passed: every window byte-exact
against the model, no window later than 10 us, every window's closing stamp
matched (0 unmatched), the rate check where it applies, and the idle credit
balance at the end. Every part drew its flows from a set a thirteenth of its
window count, and 92.3 % of the windows carried a tail in every part.

.. list-table::
   :header-rows: 1

   * - Kind, parts
     - Windows
     - Cell payload Gb/s, run / middle 80 %
     - Ingress busy
     - Latency max / p99.9 / mean us
   * - 44 bytes, seed 601
     - 20,000
     - 1.760 / 1.761 (throttled)
     - 25.2 %
     - 8.19 / 7.42 / 4.71
   * - 2,016 bytes, seeds 201 to 204
     - 4 x 5,000
     - 6.989 to 6.991 / 6.993 to 7.004
     - 99.9 %
     - 2.70 to 2.71 / 2.62 to 2.67 / 1.37
   * - 112 and 2,016 bytes, seed 301
     - 20,000
     - 6.992 / 7.000
     - 99.9 %
     - 6.97 / 5.74 / 2.21
   * - 512 bytes, 32 channels in round robin, seed 401
     - 20,000
     - 6.991 / 6.999
     - 99.9 %
     - 8.05 / 7.04 / 3.06
   * - 2,016 bytes on 64 channels, aligned ends, seeds 501 to 504
     - 4 x 5,000
     - 6.936 / 6.986 to 6.987
     - 99.1 %
     - 2.70 to 2.79 / 2.68 to 2.70 / 1.45
   * - 44 to 2,016 bytes, seed 701
     - 20,000
     - 6.995 / 7.000
     - 100.0 %
     - 7.38 / 6.49 / 2.16
   * - 512 bytes, seeds 101 to 105
     - 5 x 20,000
     - 6.996 to 6.997 / 6.999 to 7.001
     - 100.0 %
     - 5.38 to 6.08 / 4.44 to 5.01 / 1.60 to 1.61

This closes the counts that the earlier parts left short: 100,000 windows of
512 bytes, 20,000 of 2,016 bytes and 20,000 with aligned ends. The aligned
parts of 5,000 windows pass the whole-run rate check at 6.936 Gb/s, which
the 1,000-window part at the release RTL did not. The worst window of all
is 8.19 us, in the 44-byte stream, 1.81 us under the limit. The round robin
part's worst window (8.05 us) again spent most of its time at egress, as
its stage report shows:

::

   stage egress_wait: mean 115 ns, p99.9 2644 ns, max 3656 ns
   stage egress: mean 1829 ns, p99.9 3434 ns, max 3434 ns

Full counts at the present RTL
------------------------------

The same target was run again on commit 8989dbf, which adds the lane's
delayed window push and read plan, the slot walker's registered read port,
the sequencer's registered lane-free flags, the error-storm list and the
register reset. Commit acd0d29 changes one index expression of the slot
walker that Verilator already evaluated as intended, so these Verilator
runs stand for it as well. All 17 parts passed with the same checks as
above, 92.3 % of the windows with a tail and no window unmatched.

.. list-table::
   :header-rows: 1

   * - Kind, parts
     - Cell payload Gb/s, run / middle 80 %
     - Ingress busy
     - Latency max / p99.9 / mean us
   * - 44 bytes, seed 601
     - 1.760 / 1.761 (throttled)
     - 25.2 %
     - 8.19 / 7.42 / 4.71
   * - 2,016 bytes, seeds 201 to 204
     - 6.989 to 6.991 / 6.993 to 7.004
     - 99.9 %
     - 2.68 to 2.71 / 2.62 to 2.68 / 1.37
   * - 112 and 2,016 bytes, seed 301
     - 6.992 / 7.000
     - 99.9 %
     - 7.01 / 5.79 / 2.22
   * - 512 bytes, 32 channels in round robin, seed 401
     - 6.991 / 6.999
     - 99.9 %
     - 8.05 / 7.03 / 3.06
   * - 2,016 bytes on 64 channels, aligned ends, seeds 501 to 504
     - 6.936 / 6.986 to 6.987
     - 99.1 %
     - 2.71 to 2.80 / 2.68 to 2.69 / 1.45
   * - 44 to 2,016 bytes, seed 701
     - 6.995 / 7.000
     - 100.0 %
     - 7.39 / 6.59 / 2.16
   * - 512 bytes, seeds 101 to 105
     - 6.996 to 6.997 / 6.999 to 7.001
     - 100.0 %
     - 5.31 to 6.09 / 4.43 to 5.03 / 1.60 to 1.61

The worst window of each part moved by at most 70 ns between the two RTLs,
and the worst window of all is still the 44-byte stream's 8.19 us.

Full counts at the RTL of run L
-------------------------------

``make tb-long-all TB_LONG_JOBS=6`` ran again on commit 9df117c, the RTL
of run L (the FIFO handshake's start values and the link transmitter's
gray conversion), from a clean worktree, in 1 h 40 min beside the place
and route of run L. All 17 parts passed with 92.3 % of the windows with a
tail and no window unmatched. Every figure of the table above was repeated:
the largest latencies per kind are 8.19 us (44 bytes), 7.01 us (112 and
2,016 bytes), 8.05 us (round robin), 7.39 us (mixed), 2.68 to 2.71 us
(2,016 bytes), 2.71 to 2.80 us (aligned ends) and 5.31 to 6.09 us (512
bytes), and the cell payload over the middle 80 % is 6.986 to 7.004 Gb/s
in every part that is not throttled. Neither change acts on the data path
after reset, so the same figures were expected.

Full counts with the lanes' invalidation bits
---------------------------------------------

``make tb-long-all TB_LONG_JOBS=6`` ran on commit 4919e56, whose RTL is
that of commit fe7e0a5 (run L's RTL with the lanes' invalidation bits),
from a clean worktree. All 17 parts passed with 92.3 % of the windows with
a tail, no window unmatched and every credit back at idle, and every
figure of the run at 9df117c was repeated to the nanosecond: at most
8.19 us (44 bytes), 8.05 us (round robin), 7.39 us (mixed), 7.01 us (112
and 2,016 bytes), 6.09 us (512 bytes), 2.80 us (aligned ends) and 2.71 us
(2,016 bytes), and 6.986 to 7.004 Gb/s of cell payload over the middle
80 % in every part that is not throttled. These streams carry no error,
so no invalidation enters a lane. Commit 5256020, the RTL of run N,
registers the flag that the lanes' clear is done and gives the credit port
its own clk_rx reset synchronizer. Neither acts after the start-up reset,
and these parts were not run again on it.

Full counts at the closure RTL
------------------------------

``make tb-long-all`` ran under ``make release`` from a clean clone of
commit 2c47002 (run P), with the arrival-stamped latency register, the
lane entry skid buffers, the job queue output registers, no list of recent
invalidations and the lane's ready one entry short of full. All 17 parts
pass, side by side with place and route, in 1 h 40 min.

.. list-table::
   :header-rows: 1

   * - Kind
     - Windows
     - Cell payload, middle 80 %
     - Largest latency
   * - 512 bytes, five parts
     - 100,000
     - 6.999 to 7.001 Gb/s
     - 5.33 to 6.11 us
   * - 2,016 bytes, four parts
     - 20,000
     - 6.993 to 7.004 Gb/s
     - 2.70 to 2.72 us
   * - aligned window ends, four parts
     - 20,000
     - 6.936 Gb/s over each run
     - 2.73 to 2.81 us
   * - bimodal
     - 20,000
     - 6.999 Gb/s
     - 6.96 us
   * - mixed
     - 20,000
     - 7.000 Gb/s
     - 7.41 us
   * - 32-channel round robin
     - 20,000
     - 6.999 Gb/s
     - 8.02 us
   * - 44 bytes
     - 20,000
     - 1.761 Gb/s (throttled)
     - 8.19 us

Every part carries a tail in 92.3 % of its windows, as before, and the
figures are those of the earlier runs within a few nanoseconds. The release
RTL of commit 48e4634 adds one register on the scheduler's view of the
link's write pointer; ``make tb-long-all`` at commit 0522c72, which has
that RTL, ran again from a clean clone with eight parts at a time (1 h 04
min), and all 17 parts pass with the same figures to the nanosecond.
