Release notes, release 1.0
==========================

Release 1.0 is the first production image of the stream normalizer for the
LFE5U-85F, speed grade 8, CABGA554. It takes 64-byte cells from the host
network processor on a 16-pair LVDS link, reassembles up to 64 interleaved
packets in an on-chip page pool, merges each window with its flow's 64-byte
carry-over tail from SRAM B and the flow's state from SRAM T, and sends the
windows to two pattern engines on two LVDS links. ``VERSION`` (0x0001) reads
0x00000100.

The image is built from the repository at commit a7ff4ba (``make
bitstream`` for the committed seed 5, ``make release`` for every result).
The run record "Release 1.0" gives the bitstream's size and SHA-256, the
tool versions, the time of every part and which commit each part ran on,
and the other run records named below give the figures.

What the image does
-------------------

* 131,072 flows in four lanes, each window the flow's tail (up to 64 bytes)
  followed by up to 2,016 bytes of new payload, framed with a 16-byte
  header and a CRC-32 (interface note, sections Window and Word format and
  framing).
* Cell and window credits towards the host on ``crd_cell`` and ``crd_win``,
  with ``rx_ready`` (interface note, section Credit port). A host that keeps
  to its credits is throttled and loses nothing, with the one exception in
  the known issues below.
* Header and payload parity, ``SOP`` on an open channel, abort cells and
  ``SEQ`` gaps discard the open window and invalidate the flow's tail,
  with an event for the host (interface note, section Cell outcomes).
* Loss of the ingress clock or of an engine link is detected, flushed and
  recovered without reconfiguration (interface note, section Loss and
  recovery).
* ``CONTROL`` resets each clock domain alone, and its link enable bits stop
  new windows on a link without losing any (interface note, sections
  Register map and Link enable).
* The largest window latency since the last read is in ``LATENCY_MAX``
  (0x0116), measured from the closing cell's arrival and saturating at
  0xFFFF (interface note, section Latency register).

The board team builds on the pin plan note, the clocks and resets note, the
floorplan note and the integration and bring-up guide. The host driver is
written from the interface note and the integration guide. The engine team
needs the interface note's sections on the egress links and engine status.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Run
   * - every clock met after routing, hold included
     - committed seed 5: clk_core 99.10 MHz (90), clk_sram 198.10
       (133.33), clk_rx 141.86 (125), clk_tx 180.18 (150), clk_reg 82.82
       (50), no hold violation; seeds 2 and 6 also meet every clock, seed 1
       misses, seeds 3 and 4 unfinished
     - release run, commit a7ff4ba
   * - 7 Gb/s of cell payload with windows of 512 bytes on average
     - 7.00 Gb/s over the middle 80 % at 512 bytes, 2,016 bytes, a bimodal
       mix, a mixed set and 32 channels in round robin; 6.99 Gb/s with
       aligned window ends
     - ``make tb-long-all`` in the release run, commit a7ff4ba
   * - below 512 bytes the host is throttled and nothing is lost
     - 44-byte packets throttled to 1.76 Gb/s, every window byte-exact,
       every credit back
     - same
   * - at most 10 us from the closing cell to the first egress byte
     - 8.19 us worst (44 bytes), 8.06 us (round robin), 7.66 us (mixed),
       6.11 us (512 bytes), 2.81 us (aligned ends); beyond 10 us only under
       an error storm on one lane (known issues)
     - same
   * - resume within 100 us of the recovery of a lost clock or link
     - ``rx_ready`` 25.2 us and the first window 26.9 us after the ingress
       clock returns; first window 20.2 us after an engine's status returns
       (engine lock time assumed)
     - run record "Pin-level loss, recovery, register and reset cases",
       commit f95efd7
   * - every port on its pin and I/O standard
     - 175 ports on 215 of 259 balls, checked against the package and the
       frozen pin plan
     - ``make pins-check pins-legal``
   * - every clock crossing synchronized and bounded
     - every bounded crossing passes in the routed delays of every finished
       seed; no path into the link FIFO read data from any clock but clk_tx
     - run R (the release netlist)
   * - a timing budget for each external interface
     - every margin positive; board, host and engine figures assumed
     - ``make io-budget`` on the release run's seed 5
   * - 90 % of the RTL's lines covered by the testbench
     - 96.5 % (3,327 of 3,448 lines)
     - ``make verif-coverage``, commit a7ff4ba
   * - no unknown control output after reset
     - not shown for release 1.0, whose four-state run carried no traffic;
       the run with traffic and a clk_core reset in it passes on commits
       0955d69 and e19c872 and failed on the RTL before it (run record "Four-state run
       with traffic")
     - ``make verif-xstate``
   * - smoke test on the synthesized netlist
     - ``smoke`` and ``interleave`` pass
     - ``make verif-netlist``, commit a7ff4ba
   * - the bitstream packs
     - 1,492,082 bytes; the same netlist, routed configuration and
       bitstream from two clean clones (commits a7ff4ba and d88d310, same
       RTL and flow)
     - release run and run R; run record "Release 1.0"
   * - about 49,000 LUTs and 120 block RAMs (estimates)
     - 55,129 TRELLIS_COMB and 115 DP16KD
     - release run, seed 5

What is open
------------

* The LUT figure is 6,129 above the requirements' estimate of about
  49,000. The lanes take 32,861 against 24,000. The image is neither padded
  nor cut to meet the estimate, and the device is 65 % full.
* A storm of errors on flows of one lane loses nothing, but windows
  behind it can take longer than 10 us (see the first known issue). The
  latency requirement holds for a host that does not send such storms.
* Three of six seeds meet every clock. Seed 1 misses clk_core and clk_tx
  on reset nets, and seeds 3 and 4 did not finish routing.
* The ingress core alone misses its clock a third above clk_core by
  0.01 ns. The full image meets clk_core.

Known issues
------------

* **Error storm on one lane.** When a host sends ``SOP`` on channels that
  still have an open window, or abort cells, at a high rate on flows of one
  lane while that lane carries their windows, the lane's queue stays full
  for over 15 us. The ingress then stops returning cell credits, so the
  host waits and no cell is lost, but windows queued behind the storm
  leave late. In the pin-level case ``lane_fill`` no window of 604 is lost
  and 96 of them take more than 10 us from the closing cell to the first
  egress byte, at most 13.3 us. ``SOP_OPEN`` and ``ABORT`` events (event
  log, causes 4 and 3) mark such a storm, and a driver that sees many of
  them should stop their source. The candidate fix is in the design
  review, row 27.
* **A cell just before an ingress clock loss.** A cell is taken only when
  at least 10 words (80 ns) of forwarded clock follow its last word at the
  pins, and it is lost with the open windows with 8 or fewer; with exactly
  9 the outcome depends on the receiver's clock divider phase (interface
  note, section Loss and recovery). A lost cell's flow carries ``DISC`` on
  its next window. The host already voids its credits when ``rx_ready``
  falls.
* **FLOW_CMD busy.** ``FLOW_CMD_STATUS`` bit 0 clears once the command has
  entered its lane's order, not when the lane applies it. A second command
  is queued behind the first, so a driver need not wait longer.
* **36-bit block RAM order.** Which output pins return the two halves of a
  36-bit block RAM read has not been checked on a device. The 87 inferred
  36-bit RAMs follow Yosys's order. A board test that writes a known word
  and reads it back settles it. The link FIFOs do not depend on it.
* **Assumed interface figures.** Every board, host and engine figure of the
  interface budgets is assumed, and the egress engine must train over 1.37
  UI on link 0 and 1.16 UI on link 1. The engine team should confirm its
  setup, hold and training range against the specification, section
  Interface timing budgets.
* **Latency register range.** ``LATENCY_MAX`` reads 60 to 190 ns below the
  latency at the pins and 0xFFFF from 728 us.
* **Round-robin latency.** With 32 channels in round robin, a window can
  wait up to 8.06 us, 1.94 us inside the 10 us limit.
* **Faults found at the pins later.** Eleven faults were found at the pins
  of the RTL of commit 3514dc6 and mended after it (design review rows D1
  to D11): among them a reset during a write-back that stops the flow-state
  engine, a cell taken at an ingress clock loss with its last payload word
  unwritten, link-log invalidations that reach the lanes late, a second
  flush after a clk_tx reset, and windows counted twice near a loss. Their
  cases were not run on this release's RTL, but the units concerned are
  largely those of this release, so a user of it should assume that they
  apply. The host rule for units owed after a burst of header errors
  (interface note, section Window units) rests on the ``UNITS`` compare of
  an abort cell, which this release has too, but it was not run on it.
* **FLOW_CMD behind waiting cells.** This release takes a waiting
  ``FLOW_CMD`` after at most one descriptor, so while the cell path waits
  (behind a full lane queue, for example) a command can go ahead of
  closing cells that reached the pins before it, and their windows then
  find the command's invalidation or mode write, or miss a read's answer
  (design review row D12). The mended RTL places a command by the
  descriptors that had reached clk_core when it was offered. The case
  ``command_lane_full`` was not run on this release.

Hand-off documents
------------------

.. list-table::
   :header-rows: 1

   * - Document
     - For
   * - Interface
     - host and engine teams: pins, framing, credits, registers, events,
       and the outcome wherever two requests meet
   * - Integration and bring-up
     - board team and host driver: power-up, training, register settings,
       credits, losses and resets
   * - Pin plan, Clocks and resets, Floorplan
     - board team: balls and banks, clocks, resets and what is placed where
   * - Specification
     - design details, budgets and the models' results
   * - Design review
     - every fault found in the plan and the test or run that covers it
