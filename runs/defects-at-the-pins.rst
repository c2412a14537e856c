Defects found at the pins of the bypass RTL
===========================================

Eleven faults were reported against the pins of commit 3514dc6, each with
its input and its cause (design review rows D1 to D11). For each we wrote a
case from the documents first and ran it on 3514dc6, where it had to fail,
then mended the cause and ran it again. The cases run in CI except where the
table says otherwise.

.. list-table::
   :header-rows: 1

   * - Row
     - Case
     - Commit 3514dc6
     - Commits 0955d69 and e19c872
   * - D1
     - ``reset_in_work``; ``fse_reset_tb``
     - 8 of 8 seeds fail: seven stop with the host holding 32 cell
       credits and no unit, one ends with 16 of 80 units at idle;
       ``fse_reset_tb`` 18 of 90 checks fail
     - pass (seeds 1 to 5); ``fse_reset_tb`` 90 of 90
   * - D2
     - ``rx_loss_last_word`` and ``rx_loss_last_word_ten``, each at both
       divider phases
     - at the other phase 6 of 8 seeds take the cell with payload bytes
       48 to 51 stale (``payload byte 48 differs, expected 0x15, observed
       0xbb``)
     - pass (seeds 1 to 5)
   * - D3
     - ``loss_logged_flows``
     - fails: the first window of 5 logged flows after the loss has no
       ``DISC``
     - pass (seeds 1 to 5)
   * - D4
     - ``tx_reset_full_logs``
     - fails: a second ``FLUSH`` set after link 0's 128 ``LINK_LOG``
       events, 3 packets begun after the reset lost
     - pass (seeds 1 to 5)
   * - D5
     - ``hpar_burst``
     - deadlock after 20 dropped closing cells (``run did not finish in
       500 us``)
     - pass (seeds 1 to 5)
   * - D6
     - ``tx_reset_cut``, ``loss_window_end``
     - 0x010A 11 against 12; 10 against 8, windows counted both sent and
       discarded
     - pass (seeds 1 to 5)
   * - D7
     - ``tail_parity_unused``
     - a ``TAIL_PARITY`` event and 0x0111 at 1
     - pass (seeds 1 to 5)
   * - D8
     - ``loss_fifo_windows``
     - 128 ``LINK_LOG`` events, 129 due
     - pass (seeds 1 to 5)
   * - D9
     - ``make clock-controls``
     - ``STOP`` and ``RST`` driven by LUT4 decodes
     - pass
   * - D10
     - ``make clock-pll-range``
     - ``VCO at 399.960 MHz is out of range`` with ``ref_clk`` at 40.004 ns
     - pass at 39.996, 40.000 and 40.004 ns
   * - D11
     - ``tests/test_crossings.py``
     - a 16.30 ns clk_reg to clk_core path passed against 22.22 ns
     - fails against 11.11 ns as it must

Mends, in short:

- D1: the engine's four write flags reset with its write state. A search of
  the engine, ``fse_bank``, ``sram_ctrl`` and the lane found no other
  register of this kind.
- D2: the descriptor waits one more clk_rx edge before the FIFO. This moved
  the loss rule by one word, measured at seed 1: with 9 words behind the
  cell it is now lost at either phase, with 10 the phase decides, and 11 or
  more take it. The interface note, the model and the cases follow.
- D3, D4, D8: the flush is raised at the loss, the cell path takes no
  descriptor until the clean-up's last invalidation is taken, the log takes
  a window at its start, and the clean-up also invalidates the windows that
  never started.
- D5: a host rule, no device change. The testbench host follows it.
- D6: the transmitter decides each window's fate, and every counter and
  unit return follows that decision (specification, section Window fate).
- D7: the lane reports a tail it drops for a kept bit, and the engine then
  writes no event.
- D9, D10, D11: registered clock controls, a 666.67 MHz VCO, and a
  one-period bound.

What the mends cost, units alone (``units-ooc`` rules, a third above the
clock; e19c872 is the timing change of the run record "Full-size routing
of the defect mends", and every unit meets there):

.. list-table::
   :header-rows: 1

   * - Unit
     - 3514dc6
     - 0955d69
     - e19c872
   * - ``egress_sched``
     - 138.29 MHz
     - 127.36 MHz
     - 146.69 MHz
   * - ``flow_state_engine``
     - 141.64 MHz
     - 135.45 MHz
     - 135.45 MHz
   * - ``ingress_core``
     - 127.47 MHz
     - 130.40 MHz
     - 130.40 MHz
   * - ``ingress_rx`` (clk_rx)
     - 178.70 MHz
     - 173.16 MHz
     - 177.30 MHz

Ten of the new cases also ran at seeds 2 to 5 on commit 0955d69. Two
failed there first, both on the testbench's side, and were mended in the
testbench:

- ``tx_reset_cut`` at seed 3: a reset aimed 2 ns before a window's end came
  after it, because the write's lead varies by up to a clk_reg period, and
  the interface note counts a window as discarded when the reset comes in
  the 3.3 ns after its end. The case now aims 25 to 200 ns before the end.
- ``loss_window_end`` at seed 4: training followed a window's last word
  with no idle word between, its first word also has frame bits 1111, and
  the engine model took it as a 510th word of the window and called the
  window cut, while the device counted it sent. The model now ends such a
  window where its header says.

Both cases then passed at seeds 1 to 5.

Not met, or not checked:

- A window that closes during a link clean-up waits for it. Derived from
  the RTL (not measured at the pins), the hold lasts 4.3 us for one link with
  the flows spread over the lanes, and the window's latency stays at 9.1 us.
  With every logged flow and open window in one lane the hold is 10.0 us and
  the window reaches 11.0 us, above the 10 us limit.
- In ``hpar_burst`` at another stimulus seed, the testbench paired a dropped
  closing cell with a later good cell of the same flow, channel and length
  and reported a latency of 17.6 us for it. The window itself was right.
  The scoreboard's pairing was not changed.
- On the mends the full short set first ran in two pieces, 89 results on
  commit 5dfb597 and the 13 cases that had not run on commit 0955d69, and
  then whole at seed 1 in CI on a clean clone of commit af524fc (RTL of
  e19c872), 102 of 102. Seeds 2 to 5 ran on 0955d69 only.
