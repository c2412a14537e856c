Credit-loop model of release 1.1
================================

Release 1.0 missed the 10 us limit behind an error storm on the flows of
one lane (pin-level case ``lane_fill``, 13.3 us at most), because every
invalidation that met an older item of its flow took a write-back of its
own and no credit paid for it. Release 1.1 replaces that write-back with a
mark, adds ``FLOW_CMD`` reads and mode writes that fetch SRAM T alone, and
bypass windows that write no tail. The credit-loop model had none of these
entries and no SRAM T, so it could show neither the fix nor the cost of
the commands.

Model
-----

The model gains five scenarios and leaves the six earlier ones as they
were. Only the new scenarios model entries other than windows and SRAM T,
so the earlier figures stay the same event for event.

* Every lane entry takes a place among C, Q0 and Q1 in its lane's order.
  A window books 34 cycles of SRAM B and 18 of SRAM T, a bypass window 17
  and 18, a command 0 and 18. An invalidation books nothing and leaves Q0
  four clk_core cycles (44 ns) after it reaches it, also while C streams.
* For release 1.0 an invalidation books its write-back (17 cycles of SRAM B,
  9 of SRAM T) and takes a cycle in C, and a mode write a fetch and a full
  write-back (34 and 18).
* In a storm the host sends an error cell in every cell time in which it
  holds a cell credit and has no window cell to send. The error cell takes
  a slot, is dropped at the take-in and puts one invalidation into lane 0's
  queue. Beside it, 44-byte packets keep all of E in use.
* The host writes ``FLOW_CMD`` every 1.22 us while the previous command is
  not busy, to lane 0 in the storm and to random flows otherwise. Busy
  clears once the cell path has taken the command into its lane's order.
* In the bypass scenario the flows with bit 16 set are in bypass mode, so
  their windows carry no tail and return the whole charge.

The results table gains the rate of all cells at the pins (errors
included), the busy share of each bank at 70 % efficiency and the largest
lane queue.

Runs
----

We ran ``make creditloop`` and ``make creditloop-rtl`` on commit e9f2449
with the model in the work tree (seed 1, 20 ms per scenario after 1 ms of
warm-up). ``make creditloop`` took 84 s. Lines from it::

   SRAM B / T cycles per entry: window 34 / 18, bypass 17 / 18, mark 0 / 0, command 0 / 18, written 17 / 9, full command 34 / 18, an invalidation in Q0 0.044 us
   7   storm on lane 0          2  1.23     0.96       3.69   8.18   7.60   72.7        31.0        31.7      1     47.31    99.7    60.1     18  met
   8   storm, release 1.0       2  0.56     0.44       1.77  16.04  15.71   61.7        72.7        73.6      1     74.67   100.0    52.9     18  miss latency

The twelve rows of scenarios 1 to 6 are the same as with the model of
commit e9f2449 in every column that it had, and ``make creditloop-rtl``
gives the figures of the specification's section on the model with the
RTL's figures.

Results
-------

Two links, then one. The targets are 7.00 Gb/s of cell payload where
windows average 512 bytes or more, and 10 us from closing cell to first
header byte everywhere.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Window payload Gb/s
     - All cells Gb/s
     - Worst latency us
     - Hold p99.9 us
     - SRAM B busy
     - SRAM T busy
     - Lane queue peak
     - Result
   * - 5 44-byte packets alone (for comparison)
     - 1.23 / 1.23
     - 1.23 / 1.23
     - 6.52 / 6.52
     - 29.8 / 29.8
     - 100 %
     - not modelled
     - 13
     - met
   * - 7 storm on lane 0, marks
     - 1.23 / 1.23
     - 3.69 / 3.70
     - 8.18 / 8.12
     - 31.0 / 31.0
     - 99.7 %
     - 60.1 %
     - 18
     - met
   * - 8 storm on lane 0, release 1.0 write-backs
     - 0.56 / 0.56
     - 1.77 / 1.77
     - 16.04 / 16.04
     - 72.7 / 72.7
     - 100 %
     - 52.9 %
     - 18
     - miss latency
   * - 9 mode writes at full rate, 44-byte packets
     - 1.23 / 1.23
     - 1.23 / 1.23
     - 6.52 / 6.52
     - 29.8 / 29.8
     - 100 %
     - 68.7 %
     - 15
     - met
   * - 10 mode writes at full rate, release 1.0 cost
     - 0.86 / 0.86
     - 0.86 / 0.86
     - 9.80 / 9.80
     - 42.9 / 42.9
     - 100 %
     - 52.9 %
     - 17
     - met
   * - 1 512-byte windows (for comparison)
     - 7.00 / 4.51
     - 7.00 / 4.51
     - 4.19 / 6.45
     - 5.2 / 69.4
     - 56.9 %
     - not modelled
     - 5
     - met
   * - 11 512-byte windows, half of the flows in bypass
     - 7.00 / 4.76
     - 7.00 / 4.76
     - 3.92 / 6.45
     - 4.9 / 66.9
     - 42.6 %
     - 30.1 %
     - 5
     - met

The marks fix the storm. The worst latency falls from 16.04 us to 8.18 us,
and the credited windows keep the 1.23 Gb/s of 44-byte packets alone.

The lane still falls behind the cells for a while. A run of scenario 7
that printed the model's counts showed lane 0's queue at its 18 entries,
125,677 waits of the cell path, the longest 4.9 us, and the host without a
cell credit in 47 % of cell times. A probe of a 3 ms run that noted the
head of lane 0 at each wait found a window waiting in Q0 for its SRAM B
fetch in about half of them and an invalidation in the other half. The
fetch is served oldest first behind the windows of every lane while the
error cells keep arriving, the invalidations behind the window cannot pass
it, and once it starts they leave at 44 ns each against one cell every
64 ns. So invalidations do queue behind
each other, contrary to the section Error storms and flow commands, but
only behind a window of their lane, and the cell credits hold the host
rather than a closing cell in the device. Every slot and credit came back
at idle.

Release 1.0's write-back per invalidation shows the miss. SRAM B then
serves the invalidations' write-backs and the windows' fetches together,
the windows fall to 0.56 Gb/s, and the cell path waits up to 7.5 us at a
time.

Mode writes at the full rate leave 44-byte packets as they were (the same
52,156 windows and the same latencies), because they cost SRAM B nothing. With release 1.0's
fetch and full write-back the windows lose 30 % of their rate and wait up
to 9.80 us, above row 2 of the bound (8.3 us) and close to the limit. The
design review's 11.4 us for that case is a bound, which the simulated
traffic does not reach.

Half of the flows in bypass save SRAM B a quarter of its load at 512 bytes,
and the worst latency falls to 3.92 us.

Tests
-----

``make creditloop-test`` has 76 tests and took 8 s. The new ones check the
table of bank cycles, that three invalidations leave Q0 44 ns apart and
book no SRAM work, that the storm keeps the limit with every credit back
at idle, that the release 1.0 storm misses it, that mode writes leave
44-byte packets as they were while release 1.0's cost does not, and that
bypass windows carry no tail and return their charge at 7.00 Gb/s. The
balance test at idle now runs the five new scenarios as well and counts
the error cells' credits.

Two bad expectations were planted in a copy of the model and its tests
under the build folder:

.. list-table::
   :header-rows: 1

   * - Planted
     - Failure reported
   * - release 1.0 storm expected within the limit
     - ``assert 15874.714285699185 <= 10000.0``
   * - a command booked with 34 cycles of SRAM B
     - the bank cycle table differs, and in the test's 1.5 ms runs the mode
       writes' worst latency is 9,439 ns against 6,525 ns without them

What was not run
----------------

* One seed only, and none of the new scenarios with other host reactions,
  pools or pipeline budgets.
* The new scenarios are refused with split jobs, so ``make creditloop-rtl``
  does not run them, and none was set against a pin-level run.
* The storm puts every invalidation on lane 0 and leaves the windows in
  random flow order. A storm whose windows are all of lane 0 was not run.
* The mode writes' flows carry no windows, so no window changes mode in
  scenarios 9 and 10, and reads are booked like mode writes.
* The 44 ns of an invalidation is the specification's upper bound, charged
  for every invalidation. The lane's output buffer is not modelled, so a
  window starts in its lane only when a link takes it, which can hold the
  invalidations behind it longer than the lane would.
