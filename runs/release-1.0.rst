Release 1.0
===========

Release 1.0 is commit a7ff4ba, routed on the committed seed 5. This record
gives the release's figures, the time each part took, the bitstream and the
tool versions, and freezes the per-unit figures against which the per-flow
bypass mode of the next release is measured. It replaces the record of the
earlier release candidate (RTL of commit 48e4634, run Q), whose cell
credits were one per pool slot.

How the results were made
-------------------------

``make release TB_JOBS=6 FORMAL_LANE_THREADS=4 PNR_LIMIT=90m`` ran once
from a clean clone of commit a7ff4ba, every part in three streams side by
side, and took 1 h 34 min (13:25 to 14:59 UTC). ``PNR_LIMIT`` was lowered
from 150 to 90 min because run R had shown seeds 3 and 4 still congested
after 143 min of routing on the same netlist. The table is the target's own
record (``build/release/record.rst``), shortened.

.. list-table::
   :header-rows: 1

   * - Part
     - Stream
     - Wall time
     - Result
   * - synthesis
     - 1
     - 2.8 min
     - pass
   * - place and route, six seeds side by side
     - 1
     - 1 h 30 min
     - fail: committed seed 5 and seeds 2 and 6 meet every clock, hold 0;
       seed 1 misses clk_core and clk_tx; seeds 3 and 4 unfinished at 90 min
   * - bitstream of the committed seed (``ecppack --compress``)
     - 1
     - seconds
     - 1,492,082 bytes
   * - interface budgets (``make io-budget``)
     - 1
     - 0.6 min
     - every margin positive
   * - cells per unit (``make unit-utilization``)
     - 1
     - 0.1 min
     - totals equal nextpnr's
   * - full-length kinds (``make tb-long-all``, 17 parts, 6 at a time)
     - 2
     - 1 h 28 min
     - all pass
   * - clk_core reset with the full SRAM T clear (``make tb-reset-full``)
     - 3
     - 35.0 min
     - pass
   * - lane cycle model (``make model-lane``, 4 threads)
     - 3
     - 6.9 min
     - pass, 4,290,643, 3,898,009 and 302,193 states, eleven broken
       variants caught
   * - message model (``make model-protocol``)
     - 3
     - 6.0 min
     - pass, 13.8 M, 2.6 M and 3.4 M states, twelve broken variants caught
       in fourteen cases
   * - credit-loop model (``make creditloop``)
     - 3
     - 0.5 min
     - pass
   * - line coverage (``make verif-coverage``)
     - 3
     - 6.0 min
     - 96.5 % (3,327 of 3,448 lines)
   * - four-state run (``make verif-xstate``)
     - 3
     - 0.9 min
     - pass, every control output known from 6 us to 62.6 us
   * - netlist smoke test (``make verif-netlist``)
     - 3
     - 11.7 min
     - pass
   * - units alone (``make units-ooc``)
     - 3
     - 6.3 min
     - fail: ``ingress_core`` 119.88 MHz against 120.00, every other unit
       meets

The place and route part fails by its own rule, which asks every seed to
meet. The release bar of the requirements, the committed seed and at least
one of three others meeting every clock with all reported, is met.

``ingress_core`` alone misses its clock a third above clk_core by 0.01 ns.
Its worst path runs from a channel table DP16KD output (4.10 ns
clock-to-output) into the flush lane selection, 8.34 ns against 8.33 ns.
In the full image seed 5 meets clk_core at 99.10 MHz. The next step is an
output register on the channel table read; it was not tried for this
release.

An earlier ``make release`` at commit 37d698e was stopped by hand after
synthesis (pass, 171 s), ``tb-reset-full`` (pass, 35 min), the message
model (pass, 6.9 min), the credit-loop model (pass) and the lane cycle
model, whose data part gave no verdict within its 300 s limit with 2
threads on a loaded machine (fail). That RTL still had one cell credit per
pool slot, and its results are not used.

Full-length kinds
-----------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell payload, middle 80 %
     - Latency, closing cell to first header bit, worst
   * - 512 bytes, five parts of 20,000 windows
     - 6.999 to 7.001 Gb/s
     - 6.11 us
   * - 2,016 bytes, four parts of 5,000
     - 6.993 to 7.004 Gb/s
     - 2.73 us
   * - aligned window ends, four parts of 5,000
     - 6.986 to 6.987 Gb/s
     - 2.81 us
   * - bimodal, 20,000
     - 7.000 Gb/s
     - 6.70 us
   * - mixed, 20,000
     - 7.000 Gb/s
     - 7.66 us
   * - 32 channels in round robin, 20,000
     - 6.999 Gb/s
     - 8.06 us
   * - 44 bytes, 20,000
     - 1.761 Gb/s (throttled by the credits)
     - 8.19 us

Every window of every part is byte-exact against the reference model, with
every credit back at the end.

Bitstream and reproduction
--------------------------

The committed seed's bitstream is 1,492,082 bytes, SHA-256
``5e6d509b279830ab3430f2c74007968a9d8f7a2e53628a5b15961a4bbb90cd72``. It is
not committed.

The same image was built a second time from another clean clone, of commit
d88d310 (run R), whose RTL, constraints and flow scripts are the same as
the release commit's except a simulation-only assertion and the default
seed, which run R set on the command line. The synthesized netlist
(SHA-256 ``bc773dff59114fa2...``), seed 5's routed configuration
(``34e13841d22da9f0...``) and the bitstream (``5e6d509b279830ab...``) are
identical in the two builds, as are the routed configurations of seeds 1, 2
and 6. ``make release-repro``, which builds from two clones of one commit,
was not run for this release.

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

.. list-table:: Release run, MHz
   :header-rows: 1

   * - Seed
     - clk_core (90)
     - clk_sram (133.33)
     - clk_rx (125)
     - clk_tx (150)
     - clk_reg (50)
     - hold
   * - 5 (committed)
     - 99.10
     - 198.10
     - 141.86
     - 180.18
     - 82.82
     - 0
   * - 2
     - 93.70
     - 192.49
     - 136.43
     - 174.67
     - 83.98
     - 0
   * - 6
     - 95.83
     - 185.94
     - 142.29
     - 167.64
     - 84.33
     - 0
   * - 1
     - 87.15 (miss)
     - 170.56
     - 169.52
     - 137.38 (miss)
     - 84.75
     - 0
   * - 3
     - unfinished
     -
     -
     -
     -
     -
   * - 4
     - unfinished
     -
     -
     -
     -
     -

Seeds 3 and 4 were stopped at the 90 min limit. In run R, on the same
netlist, they were still congested after 143 min of routing (18,317 and
105,306 overused wires). Seed 1's misses are on reset nets (run record
"Full-size routing with the registered core stages", run R).

Per-unit baseline
-----------------

``make unit-utilization`` on the committed seed 5 of the release run (the CSV is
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
     - 4,708
     - 3,500
     - 3,563
     - 104
     - 6
     - 8
     - 300
   * - Reassembly page pool
     - 5,210
     - 6,000
     - 5,141
     - 0
     - 64
     - 64
     - 0
   * - Rotator-merger lanes (4)
     - 32,861
     - 24,000
     - 23,242
     - 1,240
     - 24
     - 16
     - 592
   * - Lane 0 / 1 / 2 / 3
     - 8,307 / 8,517 / 8,118 / 7,919
     - 6,000 each
     - 5,810 / 5,811 / 5,811 / 5,810
     - 310 each
     - 6 each
     - 4 each
     - 148 each
   * - Flow-state engine and cache
     - 3,891
     - 5,000
     - 2,631
     - 144
     - 2
     - 16
     - 94
   * - SRAM controllers (2)
     - 1,324
     - 2,400
     - 2,056
     - 86
     - 0
     - 0
     - 102
   * - Egress scheduler and link transmitters (2)
     - 5,058
     - 5,000
     - 2,743
     - 140
     - 16
     - 8
     - 363
   * - Registers, QSPI port, statistics
     - 1,903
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
   * - No unit (the packer's constant drivers)
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total (nextpnr's device utilisation)
     - 55,129
     - 49,200
     - 41,193
     - 1,718
     - 115
     - 120
     - 1,673

A tenth above these figures, the bypass mode may take at most 4,280
TRELLIS_COMB and 2,894 TRELLIS_FF in the flow-state engine and 36,147
TRELLIS_COMB and 25,566 TRELLIS_FF in the four lanes (9,368 and 6,392 in
the largest lane, lane 1).

What failed or was not run
--------------------------

* Place and route: seed 1 misses clk_core and clk_tx, and seeds 3 and 4
  did not finish within 90 min.
* ``make units-ooc``: ``ingress_core`` alone misses by 0.01 ns.
* ``make release-repro`` was not run; the second build came from a clean
  clone of commit d88d310 (see above).
* The pin-level cases ``lane_fill`` and ``flow_cmd_busy`` fail and are
  listed misses (design review row 27 and the FLOW_CMD busy known issue).
  They are not part of ``make release``.
