Command order and clean-up latency
==================================

Two faults were found at the pins of commit 08b1d7a (design review rows
D12 and D13). Both came from the way the cell path in clk_core took its
requests after the clean-up hold of the link-log mends.

- A waiting ``FLOW_CMD`` was taken after at most one descriptor, and after
  a clean-up hold before every descriptor still in the crossing. A command
  written 1.2 us after a closing cell of its flow therefore went ahead of
  that cell whenever the cell path waited, behind a clean-up or a full lane
  queue.
- The clean-up's invalidations went through S_COMMAND and the staging
  register, three to four clk_core cycles each into one lane, while the
  cell path was held. With 191 of them in one lane the hold lasted about
  9.5 us, and windows closing as it began took up to 11.7 us.

Fixes
-----

Commit afeec61 gives the descriptor FIFO two counts in clk_core, the
descriptors seen since its reset and each descriptor's place in that
count, and ingress_core keeps the count of the cycle before a command is
offered as the command's limit. Descriptors placed below it go first, later
ones wait behind the command. The same commit loads the clean-up's
invalidations straight into the lane's entry register, one every other
cycle per lane. Commit 39ed56b lets the lane's R take the FIFO head in the
cycle an invalidation leaves it by a mark of Q1, Q0 or C or by its bit, and
lets ingress_core load a walk's invalidation as the lane's skid buffer
takes the previous one, so a walk goes at one per cycle into one lane. The
lane cycle model got the same rule first (data, mode, read and control runs
pass with every cover hit, 18 broken variants caught).

The first pin-level run of 39ed56b failed ``command_after_loss`` at every
seed. The count of seen descriptors added the step of the FIFO's 7-bit Gray
pointers at 8 bits, because a size cast widens its operand, so every wrap
of the pointers added 128 and the command's limit fell behind the
descriptor it should have followed. Commit 98e09b3 takes the step at the
pointers' width and adds an assertion that the entries seen and read are
never more than the depth apart. With the old step the assertion fires in
the SRAM B read-data FIFO, the first to wrap. The same commit lets the
flush's invalidations go at one per cycle as well.

Pin-level cases
---------------

The five cases were written from the interface note and the specification
by someone other than the author of the RTL change, and run with
``run_cases.py`` at seeds 1 to 4.

.. list-table::
   :header-rows: 1

   * - Case
     - Commit 08b1d7a
     - Commit 98e09b3
   * - ``command_after_loss``
     - fail, the window before the invalidation without its tail (FLAGS
       0x09)
     - pass
   * - ``command_lane_full``
     - fail, the same behind a full lane queue
     - pass
   * - ``read_lane_full``
     - fail, the read answered WSEQ 1, one window, 173 bytes
     - pass, WSEQ 2, two windows, 207 bytes
   * - ``cleanup_latency``
     - fail, 7 windows above 10 us, at most 11,290 ns
     - pass, at most 7,521 ns (seeds 2 and 3) and 7,988 ns (seed 1,
       before the flush went to one per cycle)
   * - ``cleanup_latency_lane``
     - fail, 7 windows above 10 us, at most 11,698 ns
     - pass, at most 8,000 ns

On 98e09b3 the clean-up of ``cleanup_latency`` held the cell path for about
5 us, not the 2.7 us of the specification's table. About ten one-cell
windows of the clean-up's lane were still queued in the lane at the loss,
and the invalidations waited in the lane's FIFO behind them while the lane
started one window every 0.3 to 0.8 us. A trace of 39ed56b showed the
flush's invalidations entering the lane every other cycle until its FIFO
was full and then one per window start. This is the case that the
specification (section Engine link loss) derives at up to 10.4 us with
20 short windows queued in the lane, the known issue that remains.

``make tb-short`` passed 108 of 108 cases on 98e09b3, and ``make
ingress-test`` and ``make lane-test`` passed, with the ingress_core bench's
new order and rate checks (48 invalidations in 47 cycles into one lane) and
its planted fault 12 caught.

Units alone
-----------

``make units-ooc`` on 98e09b3: every unit meets a third above its clocks,
the ingress core at 127.86 MHz (130.40 on e19c872), the lane at 139.86
(139.78) and the register block at 137.23 (140.31). The ingress core's
worst path stays in the slot manager, not in the new arbitration.
