Full-length pin-level runs at 512-byte windows
==============================================

These runs drive the real top level at its pins in Verilator, on the build
that keeps the full SRAM T clear, with the stream of ``make tb-long``:
512-byte packets of random flows on 16 channels, their cells interleaved at
random, every cell credited by the host model. Every window is compared
byte for byte with the reference model, the testbench fails a window that
leaves more than 10 us after its closing cell, and the achieved payload
rate must reach 98 % of the rate the cells offer. A 512-byte window takes
10 cells, so a fully busy ingress at 7 Gb/s of cell payload offers 6.40 Gb/s
of window payload.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Windows
     - Result
   * - A, ``make tb-long TB_LONG_WINDOWS=2000``
     - commit 8faf7b5
     - 2,000
     - pass. 6.377 Gb/s achieved against 6.400 offered over 1,284.6 us,
       ingress busy 100 %, latency at most 3,891 ns (mean 1,316 ns), every
       window byte-exact (1,986 flows), credit balance restored at idle
   * - B, the four parts of ``make tb-long-parts`` (seeds 101 to 104)
     - commit aaf15a9
     - 4 x 25,000
     - pass, each part. 6.398 Gb/s achieved against 6.400 offered over
       16.0 ms per part, ingress busy 100 %, latency at most 5,301, 5,514,
       5,568 and 5,364 ns (means 1,410 to 1,424 ns), all 100,000 windows
       byte-exact, no credit lost
   * - C, ``make tb-long``
     - commit 8faf7b5
     - 100,000
     - started, not finished: stopped after 3 h 51 min of wall time with
       about 60,000 windows written, because the session that ran it had to
       end; the run takes about five hours

Run A took 2,617 s of wall time, 7.87 ms of it (simulated) in the SRAM T
clear before ``rx_ready`` rose, at about 4.6 us of simulated time per
second with other jobs on the machine. From sim.log of run A:

::

   7866980000 ps start-up: rx_ready rose after 7866.0 us
   tb: 20000 cells sent, 2000 windows received (1073 on link 0, 927 on link 1)
   tb: full length, offered 6.400 Gb/s, achieved 6.377 Gb/s
   tb: latency closing cell to first header bit: max 3891 ns, mean 1316 ns over 2000 windows, 0 exempt, 0 unmatched

Each part of run B took about 6,400 s of wall time at 3.8 to 3.9 us of
simulated time per second, four side by side. The parts were run with
``run_cases.py --set long`` on streams written by ``make_cases.py --long
--windows 25000 --payload 512 --seed 101`` to ``--seed 104``, the same
commands that ``make tb-long-parts`` issues, on a build without
``--assert`` (the pin-level builds have it from commit 18aa97f). From the
sim.log and compare.log of part 3, the one with the largest latency:

::

   7867002000 ps start-up: rx_ready rose after 7866.0 us
   tb: 250000 cells sent, 25000 windows received (13284 on link 0, 11716 on link 1)
   tb: full length, offered 6.400 Gb/s, achieved 6.398 Gb/s
   tb: latency closing cell to first header bit: max 5568 ns, mean 1410 ns over 25000 windows, 0 exempt, 0 unmatched
   windows: 22808 flows, 25000 expected, 25000 observed, mismatches in 0 flows

The split into parts changes what is measured in two ways. Each part
starts from empty lanes and an SRAM T just cleared, so flows seen in an
earlier part do not return with a tail in a later one. In part 3, 25,000
windows covered 22,808 flows, so 2,192 windows (8.8 %) carried a tail from
an earlier window of their flow. The
rate is measured per part over 16 ms, not over one 64 ms run.

What was not run: the one-piece run C did not finish within the session
that started it (see its row). The statistics register of the largest
latency read 0 in every run, because it has no producer yet.
