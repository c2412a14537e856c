I/O timing budget from the routed image of run N
================================================

The specification had timing budgets for the SRAM buses and the QSPI port
only. We read the device figures of every other external interface from the
routed image of run N seed 4 (RTL of commit 5256020) with ``make io-budget
IO_ROUTED=<run N seed 4>/routed.json``, which runs ``io_paths.py`` under
nextpnr-ecp5 0.11.1 on the routed json (about 45 s) and ``io_budget.py`` on its
output. The budgets are in the specification, section Interface timing
budgets.

The question that decided work was whether the four credit-port output
registers (``crd_clk_q``, ``crd_cell_q``, ``crd_win_q``, ``rx_ready_q``, each
marked ``syn_useioff``) sit in the I/O logic or in fabric slices. They sit in
the I/O logic, so no RTL change was made. The log of run N packs them::

   Info: IOLOGIC component credits.rx_ready_q_TRELLIS_FF_Q connected to PIO Bel X0/Y86/PIOD
   Info: IOLOGIC component credits.crd_win_q_TRELLIS_FF_Q connected to PIO Bel X0/Y86/PIOC
   Info: IOLOGIC component credits.crd_clk_q_TRELLIS_FF_Q connected to PIO Bel X0/Y86/PIOA
   Info: IOLOGIC component credits.crd_cell_q_TRELLIS_FF_Q connected to PIO Bel X0/Y86/PIOB

and the routed json gives each of them mode ``IREG_OREG`` with
``OUTREG.OUTREGMODE=FF``, clocked by ``$glbnet$clk_core``. A small design
whose ``syn_useioff`` register also fed logic stopped nextpnr at packing::

   ERROR: Failed to pack flipflop 'q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

so a register that cannot go into the I/O logic ends the run before
placement. The pin timing of the credit port therefore does not depend on
placement. That design was built by hand and is not a make target.

The routed image gives 0.000 ns for every arc from an edge clock buffer or a
DCCA to an I/O logic cell, so nextpnr's model holds no clock insertion skew.
Those skews are assumed figures in the budgets.

Lines from ``make io-budget`` on run N seed 4::

   rx_clk pad to ECLK of the I/O logic (routed)                 0.350 ns
   margin each side after training and drift                    0.384 ns  PASS
   bit alignment: 4 UI less the largest pair-to-frame offset    0.625 ns  PASS
   link 0: 2 of 9 data and frame pairs on the other bank's edge clock
   link 0 offset the engine must train over, either way         1.366 UI
   margin each side at the engine after training and drift      0.283 ns  PASS
   four output registers in I/O logic of tile X0/Y86
   host setup margin at crd_clk rising                          8.131 ns  PASS
   host hold margin at crd_clk rising                           9.131 ns  PASS
   io-budget: every margin positive

.. list-table::
   :header-rows: 1

   * - Interface
     - Tightest margin
   * - ingress, trained sample point to the eye edge
     - 0.384 ns
   * - egress, at the engine after its training (engine figures assumed)
     - 0.283 ns
   * - credit port, host setup at ``crd_clk`` rising
     - 8.131 ns

Not checked: the relation of clk_tx to ``eclk_tx`` inside the ODDRX2F of
bank 3, since both arrive with 0.000 ns in the model; any board or far-end
figure, all of them assumed; seeds other than 4. The eight cases of
``tests/test_io_budget.py`` (run N passes, a credit register in fabric, a late
fabric path, a pair off the edge clock, a missing pin, an unrouted net, an
unparsed line and a missing Trellis database fail) run in CI. On a small
design that was placed but not routed, ``io_paths.py`` marks every net
unrouted, so a placed image cannot pass for a routed one.
