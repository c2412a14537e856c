Release 1.0
===========

Release 1.0 is the RTL of commit 48e4634, routed on the committed seed 4 of
run Q (run record "Full-size routing with the registered core stages").
This record gives the release's figures, the time each part took, the
bitstream and the tool versions, and freezes the per-unit figures against
which the per-flow bypass mode of the next release is measured.

How the results were made
-------------------------

``make release`` ran once from a clean clone of commit 2c47002 (run P),
all parts in three streams side by side. Two parts failed there: place and
route, because the committed seed missed clk_core by 0.06 ns (fixed in
48e4634), and ``units-ooc``, because the grant path's stand-in had not
followed the scheduler's ports (fixed in 0522c72). The parts whose result
depends on the RTL then ran again, each from a clean clone of the release
RTL: place and route of six seeds (run Q, commit 48e4634), and
``tb-long-all``, ``tb-reset-full`` and ``units-ooc`` (commit 0522c72, the
same RTL). So ``make release`` as one target has not run at the release
commit, and its record (``build/release/record.rst``) exists for commit
2c47002 only.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Wall time
     - Result
   * - synthesis
     - 2c47002
     - 4.1 min
     - pass
   * - place and route, six seeds side by side
     - 48e4634 (run Q)
     - 1 h 33 min to the committed seed's end
     - committed seed 4 and seeds 2, 3 and 6 meet every clock, hold 0;
       seeds 1 and 5 unfinished after 87 min of routing
   * - bitstream of the committed seed (``ecppack --compress``)
     - 48e4634
     - seconds
     - 1,486,824 bytes
   * - interface budgets (``make io-budget``)
     - 48e4634, seed 4
     - 0.7 min
     - every margin positive
   * - cells per unit (``make unit-utilization``)
     - 48e4634, seed 4
     - 0.1 min
     - totals equal nextpnr's
   * - full-length kinds (``make tb-long-all``, 17 parts)
     - 0522c72
     - 1 h 04 min with 8 parts at a time (1 h 40 min with 6 in run P)
     - all pass, the same figures as at 2c47002
   * - clk_core reset with the full SRAM T clear (``make tb-reset-full``)
     - 0522c72
     - 39 min
     - pass
   * - units alone (``make units-ooc``)
     - 0522c72
     - 8 min
     - every unit meets
   * - lane cycle model (``make model-lane``)
     - 2c47002
     - 11.5 min
     - pass, eleven broken variants caught
   * - message model (``make model-protocol``)
     - 2c47002
     - 6.8 min
     - pass, twelve broken variants caught in fourteen cases
   * - credit-loop model (``make creditloop``)
     - 2c47002
     - 0.4 min
     - pass
   * - line coverage (``make verif-coverage``)
     - 2c47002
     - 6.7 min
     - 96.5 %
   * - four-state run (``make verif-xstate``)
     - 2c47002
     - 1.3 min
     - pass
   * - netlist smoke test (``make verif-netlist``)
     - 2c47002
     - 14.6 min
     - pass

The models do not read the RTL. Coverage, the four-state run and the
netlist run were not repeated at the release RTL, which differs from
2c47002 in the one scheduler register.

Bitstream and reproduction
--------------------------

The committed seed's bitstream is 1,486,824 bytes, SHA-256
``194c99241724237a5e0861df606315e48230a6c325ad37652588317427775974``. It is
not committed.

Seed 4 of the release RTL was built a second time from a separate clean
clone of commit 48e4634 (synthesis, place and route of seed 4,
``ecppack --compress``). The synthesized netlist (SHA-256
``c190fc4aca331d2d...``), the routed configuration (``e9c993ef8c2b25c6...``)
and the bitstream (``194c99241724237a...``) are identical to run Q's, and
the router's progress lines match iteration for iteration, so the image is
reproduced from committed files.

Run P's seed 4 was built the same way from two clean clones of commit
2c47002, and the synthesized netlist (``b805af30...``), the routed
configuration (``b896d1c8...``) and the bitstream (1,475,928 bytes,
``10d6442a...``) were identical.

Tools
-----

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
   * - Yosys
     - 0.69+post (git sha1 v0.69)
   * - nextpnr-ecp5
     - 0.11.1
   * - ecppack
     - Project Trellis 1.4-12-ge821bcb
   * - Trellis database
     - no version recorded on this machine; SHA-256 of its 223 ECP5 files
       ``6606e5c53d248605beaf6ac3eeb26443a2e1c324e2894398a45e95292e39bbbb``
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - rumur
     - v2025.02.02-1

Clocks of every seed
--------------------

.. list-table:: Run Q, MHz
   :header-rows: 1

   * - Seed
     - clk_core (90)
     - clk_sram (133.33)
     - clk_rx (125)
     - clk_tx (150)
     - clk_reg (50)
     - hold
   * - 4 (committed)
     - 98.10
     - 191.86
     - 147.67
     - 171.94
     - 84.27
     - 0
   * - 2
     - 92.03
     - 178.95
     - 144.51
     - 178.79
     - 82.75
     - 0
   * - 3
     - 93.56
     - 191.94
     - 144.49
     - 187.51
     - 81.45
     - 0
   * - 6
     - 98.06
     - 188.82
     - 153.02
     - 171.85
     - 84.43
     - 0
   * - 1
     - unfinished
     - 
     - 
     - 
     - 
     - 
   * - 5
     - unfinished
     - 
     - 
     - 
     - 
     - 

Seeds 1 and 5 were still routing after 87 min (95,825 and 91,203 overused
wires), so they are reported as unfinished, not met.

Per-unit baseline
-----------------

``make unit-utilization ROUTED=<run Q>/seed4/routed.json`` (the CSV is
``runs/unit-utilization-release.csv``, copied unchanged from the target's
output). TRELLIS_RAMW counts one per TRELLIS_DPR16X4, and each of those
takes 6 TRELLIS_COMB, which the COMB column includes. The last column
counts cells named after top-level signals that the script assigned by
their neighbours.

.. list-table::
   :header-rows: 1

   * - Unit
     - TRELLIS_COMB
     - LUT estimate
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
     - RAM estimate
     - by net
   * - Ingress receiver, deskew, cell parser
     - 4,395
     - 3,500
     - 3,542
     - 78
     - 5
     - 8
     - 288
   * - Reassembly page pool
     - 5,210
     - 6,000
     - 5,141
     - 0
     - 64
     - 64
     - 0
   * - Rotator-merger lanes (4)
     - 32,837
     - 24,000
     - 23,242
     - 1,240
     - 24
     - 16
     - 592
   * - Lane 0 / 1 / 2 / 3
     - 7,866 / 8,281 / 8,274 / 8,416
     - 6,000 each
     - 5,810 / 5,811 / 5,811 / 5,810
     - 310 each
     - 6 each
     - 4 each
     - 148 each
   * - Flow-state engine and cache
     - 3,937
     - 5,000
     - 2,631
     - 144
     - 2
     - 16
     - 96
   * - SRAM controllers (2)
     - 1,319
     - 2,400
     - 2,056
     - 86
     - 0
     - 0
     - 102
   * - Egress scheduler and link transmitters (2)
     - 5,063
     - 5,000
     - 2,743
     - 140
     - 16
     - 8
     - 363
   * - Registers, QSPI port, statistics
     - 1,907
     - 2,500
     - 1,694
     - 4
     - 3
     - 8
     - 193
   * - Clocks, resets, link monitors
     - 172
     - 800
     - 123
     - 0
     - 0
     - 0
     - 29
   * - Total (nextpnr's device utilisation)
     - 54,842
     - 49,200
     - 41,172
     - 1,692
     - 114
     - 120
     - 1,663

A tenth above these figures, the bypass mode may take at most 4,330
TRELLIS_COMB and 2,894 TRELLIS_FF in the flow-state engine and 36,120
TRELLIS_COMB and 25,566 TRELLIS_FF in the four lanes (9,257 and 6,392 in
the largest lane).

What failed or was not run
--------------------------

* ``make release`` did not run as one target at the release commit (see
  above).
* Seeds 1 and 5 of run Q had not finished routing (87 min).
* Coverage, the four-state run and the netlist smoke test ran at commit
  2c47002, not at the release RTL.
* The pin-level cases ``lane_fill``, ``flow_cmd_busy`` and
  ``rx_loss_back_to_back`` fail and are listed misses (design review rows
  25 and 26).
