Four-state run with traffic
===========================

The four-state check of release 1.0 held ``rx_frame`` and ``rx_data`` at
zero for its whole length. The ingress never trained, no cell arrived and
the flow-state engine never fetched, so no register behind the data path
was ever exercised and the check could not fail on one. We rewrote
``tb/verif/xstate_top.sv`` with a host of its own (the pin-level models do
not run in Icarus 13): it trains the ingress, waits for the 4,096-word
SRAM T clear, sends 32 packets over 12 flows of all four lanes, resets
clk_core once 12 windows have left and SRAM B has taken a write-back, and
sends 32 more packets after the recovery. Every output except the SRAM data
pins is checked in every sample after ``reset_n`` and after the reset
(verification note, section Four-state run).

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - First unknown output
     - Unknown samples
   * - commit 3514dc6
     - fail, no fetch served and no window
     - ``sramt_ce_n``, ``sramt_we_n``, ``sramt_addr`` and the SRAM B
       control pins at 44.45 us (the first fetch), ``tx0_data`` from
       45.05 us, ``crd_cell`` from 47.0 us
     - 33,839 of 66,908 after ``reset_n``, 37,826 of 74,768 after the
       clk_core reset
   * - copy of 3514dc6 with the engine's four write flags reset
     - fail
     - ``tx0_data`` at 45.23 us, ``tx1_data`` at 46.27 us
     - 29 on each link after ``reset_n``, none after the clk_core reset
   * - copy with the flags and the transmitter's ``patch`` reset
     - fail
     - ``tx0_data``, ``tx1_data``
     - 23 on each link
   * - commits 0955d69 and e19c872 (flags, ``patch``, ``crc_at`` and
       ``crc_after`` reset)
     - pass, 12 windows before the reset and 32 after it
     - none
     - 0 of 36,550 after ``reset_n``, 0 of 52,921 after the reset

The first cause is the engine's write flags (design review row D1). The
second is the transmitter's CRC patch register, which had no reset. Until
the first window loads its CRC position, the words 0 to 3 of that window
are compared with an unknown position, and a nonzero patch could then be
XORed into the header. The device powers its flip-flops up at zero and a
later reset leaves the old position, at least 16, so this does not happen
in the device, but nothing in the RTL said so. Resetting ``patch`` alone
left 23 unknown samples per link. Yosys writes the ``if`` and ``else if``
of the patch select back as multiplexers with an all-unknown constant for
the branch that cannot be taken, and Icarus selects that constant while the
compare is unknown. Resetting the positions makes the compare known. Commit 0955d69 reset them
to words 0 and 1, which let a short first window meet its own patch on
word 1; commit e19c872 resets them past any window, so words 0 to 3 stay
unmarked, as after any later reset. We kept the check as it was (no ``opt_expr -mux_undef``), so
that it stays as pessimistic as the write-back.

The lane's job queue and pool read plan also read unknown from 44.25 us.
They are reads of LUT RAM entries not yet written, taken while their valid
bit is low, and none reached a valid beat.

``make verif-xstate verif-xstate-check-fails`` took 4 min 55 s on commit
0955d69 beside six place and route runs, and the forced unknown on
``irq_n`` was caught. The same targets passed again on commit e19c872, whose
transmitter resets its CRC positions past any window (0xFFC and 0xFFF)
instead of to 0 and 1, which had spoiled a short first window's CRC in
``egress_links_tb``, with the same sample counts. No run reset clk_sram, clk_rx or clk_tx alone in
this check; the pin-level cases cover those resets in two-state
simulation.

On commit 98e09b3, which places a ``FLOW_CMD`` by the descriptor FIFO's
counts and takes a clean-up's invalidations at one per cycle into a lane,
``make verif-xstate verif-xstate-check-fails`` passed again in 6 min 17 s
beside six place and route runs and six full-length parts, with the same
sample counts (36,550 and 52,921, none unknown), and the forced unknown on
``irq_n`` was caught.
