Rate and latency at full length
===============================

These runs drive the real top level at its pins in Verilator with the
streams of the design review table, find where each window's latency goes,
and compare the figures with the credit-loop model. A window's latency runs
from the last bit of its closing cell at the ingress pins to the first
header bit at the link pins.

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

From the compare log of D1, the five slowest windows (ns):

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
  D3 and D5 merge a 2,016-byte window in 1.50 to 1.62 us, about one beat
  per cycle, so the slot walker did not starve a lane in these runs.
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
lane cycle model was not rerun.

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
