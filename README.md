# duzce-dpi stream normalizer

FPGA image of a content-coprocessor stream normalizer for the LFE5U-85F,
speed grade 8, CABGA554. Cells from the host network processor arrive on a
16-pair LVDS link, are reassembled per packet, merged with each flow's
64-byte carry-over tail from external SRAM, and leave as contiguous windows
on two LVDS links to the pattern engines.

## Documents

The notes in `doc/` are the design's reference, and `runs/` keeps the records
of the runs that decided something.

| Document | Content |
| --- | --- |
| Specification | units, data path, lane protocol, credits and the latency bound, losses, resets |
| Interface | everything seen at the pins and registers |
| Pin plan | the frozen ball-level pin plan |
| Clocks and resets | clocks, crossings and the reset tree |
| Design review | review findings and the test or run that covers each |
| Verification | reference model, file formats and test cases |
| Integration and bring-up | board provisions, power-up order, training, the driver's credit rules, losses, errors and resets, for the board and host driver |
| Floorplan | what is fixed where on the die, and what is left to the placer |

## Test command

```
make test
```

`.ci/run` installs what the checks need and runs this command on a clean
checkout. It runs every target that the fragments in `mk/` add to
`CI_TARGETS`.

CI runs the pin plan check and the nextpnr legality run of the pins, the
reference model and credit-loop tests, whole-image lint, the check for
signed casts used as indices with its planted cases, every unit
testbench with its planted-fault run, an RTL assertion shown firing on a bad
input, the coverage report's failing case, the pin-level testbench's
loopback self-test and its short cases against the reference model (with a
planted transfer at every port in reset), synthesis and packing of the whole
image, the planted hold case, the tests of the timing summary, of the
I/O budget script and of the unit utilization script, and the planted-bug
table.

Other targets, run outside CI:

| Target | What it does |
| --- | --- |
| `make release` | every release result from the committed files, in two timed streams side by side (the image and the checks), every part run even after a failure; `build/release/record.rst` gives each part's wall time and result, the bitstream's size and SHA-256 and the tool versions |
| `make release-repro` | packs the committed seed from two fresh clones of HEAD in build folders of their own and fails unless the two bitstreams have the same SHA-256 (`build/repro/compare.txt`) |
| `make model`, `make model-lane` | Murphi models of the lane protocol: messages, and one lane cycle by cycle, each with its broken variants (rumur) |
| `make creditloop`, `make creditloop-rtl` | credit-loop model, full results table, and with the RTL's measured figures |
| `make synth`, `make pack` | synthesis and packing of the whole image |
| `make pnr`, `make pnr-seeds`, `make release-pnr` | full place and route with the SRAM floorplan (`scripts/flow/floorplan.py`), static placer and router1 by default (`PLACER`, `ROUTER`, `FLOORPLAN`, `LANE_STRIPS=1`), one seed or several side by side with a placement picture each; `release-pnr` routes the committed seed 4 and seeds 1, 2 and 5 and packs the committed one |
| `make bitstream` | packs the routed image with ecppack |
| `make unit-utilization` | cells of each unit and each lane in a routed image (`ROUTED`, the committed seed's by default) beside the unit table, also as CSV; fails when the totals differ from nextpnr's device utilisation or more than 8 cells have no unit |
| `make units-ooc`, `make grant-levels` | every unit alone, a third above its clock, in one table; LUT levels of the lanes' output buffers with the scheduler |
| `make io-budget` | device figures and margins of the specification's interface timing budgets, read from a routed image (`IO_ROUTED`, the committed seed's by default); fails on a negative margin, a missing pin, a pair on the wrong clock or a credit register outside the I/O logic |
| `make hold-planted` | a design whose capture clock lags its launch clock, which must fail nextpnr's hold check and the timing summary |
| `make lint-casts`, `make lint-casts-check-fails` | array and bit-select indices in `rtl/` that slang types as signed casts, such as `2'(l - j)` of two `int`s, which synthesis and Verilator read differently (an `unsigned'(...)` or `$unsigned` around the cast or its operand passes), and planted cases that must be reported or must stop the check |
| `make tb-long-all` | every full-length kind of the design review table as parts side by side, with a per-window latency breakdown (`tb-long-short44`, `-2016`, `-bimodal`, `-rr32`, `-aligned`, `-mixed`, `-512` one kind each) |
| `make tb-long`, `make tb-long-parts` | 100,000 windows of 512 bytes with the full SRAM T clear, in one piece or four parts |
| `make tb-open` | pin-level cases that fail on the present design, kept as listed misses: `lane_fill`, `flow_cmd_busy` and `rx_loss_back_to_back` (see Known issues) |
| `make tb-reset-full` | a clk_core reset in mid-traffic with the full SRAM T clear |
| `make verif-coverage`, `make verif-coverage-toggle` | line coverage of the RTL by the CI cases, per file, failing below 90 %; toggle coverage |
| `make verif-xstate`, `make verif-xstate-check-fails` | four-state run in Icarus of the RTL as Yosys writes it back, no unknown control output after reset |
| `make verif-netlist` | the `smoke` and `interleave` cases on the synthesized netlist |

`scripts/flow/far_paths.py` lists, for one clock, the register pairs that a
placement puts far apart, with the LUT levels between them. nextpnr writes
no path report before routing has finished.

`rumur` comes from Debian (`apt-get install rumur`). The Murphi models
compile their C with `-O2 -mcx16`.

## Status

Figures name the commit and run that made them. The RTL of commit 5256020,
which adds the lanes' invalidation bits (every error storm now passes), is
placed and routed at full size with every clock met and no hold violation
on seeds 4 (the committed seed), 5 and 6, and the images of seeds 4 and 5
pack (run N of the run record "Full-size routing with the registered core
stages"). Seeds 1 and 2 miss clk_core, seed 1 also clk_tx, and seed 3 had
not finished. The previous RTL, commit 9df117c, met on four seeds of six (run
L). The four-state run, the netlist smoke test, line coverage, the short
cases and the lane model pass on commit 5256020, and every full-length
kind passes on commit fe7e0a5, which differs from it only in two reset
and clear registers.

### Met

| Item | Figure | From |
| --- | --- | --- |
| Pin plan | 175 ports on 215 of 259 balls, checked against the package and the frozen table, accepted by nextpnr-ecp5 and ecppack | `make pins-check pins-legal`, commit 9503c50 |
| Every clock after routing at full size, hold included | committed seed 4: clk_core 91.21 MHz (target 90), clk_sram 190.55 (133.33), clk_rx 127.13 (125), clk_tx 177.97 (150), clk_reg 80.70 (50); seed 5: 91.33, 187.41, 136.05, 184.91, 82.05; seed 6: 92.89, 185.63, 150.08, 185.08, 78.73; no hold violation; the images of seeds 4 and 5 pack with ecppack (not committed); seed 1 misses clk_core (84.33) and clk_tx (138.91), seed 2 clk_core (80.95), seed 3 unfinished | run N, run record "Full-size routing with the registered core stages", RTL of commit 5256020 |
| Credit loop at E = 80, 1 us pipeline | 7.00 Gb/s of cell payload at 512 B, 2,016 B and a mix averaging 512 B on two links, every window within 6.52 us, with an SRAM B context of 34 cycles (two 16-word jobs and their turnarounds); with the RTL's measured figures the rates agree with the pin-level runs within 2 % | run records "Credit-loop model with 34 SRAM B cycles per context" (`make creditloop creditloop-rtl`, commit b00c6b5) and "Rate and latency at full length" (commit c28e6cc) |
| Lane protocol | lane cycle model with the invalidation bits: 4,290,643 states (data), 3,898,009 (mode writes) and 302,193 (control, drain proved), eleven broken variants caught; message model with the invalidation bits: 13.8 M states (invalidations), 2.6 M (every marker kind, no windows on lane 1) and 3.4 M (control, drain proved), twelve broken variants caught in fourteen cases | `make model-lane`, commit e39d848; `make model-protocol FORMAL_THREADS=3`, commit 01c91a8 |
| Pin-level testbench against the reference model | 50 CI cases pass, among them the error storms on 16 flows (`err_sop_open_storm`) and with a new flow on every `SOP` (`err_sop_open_new_flows`, every credit back, at most 3.74 us) and a QSPI read in the first cycle after a clk_reg reset (`reset_reg_first`) | `make tb-short`, commit fe7e0a5; run record "Pin-level loss, recovery, register and reset cases", section Error storm over new flows |
| Rate and latency at full length (design review rows 3, 4, 11, 15) | all 17 parts of `make tb-long-all` at full counts, 92.3 % of windows with a tail: 512 bytes (100,000 windows) 7.00 Gb/s of cell payload over the middle 80 %, at most 6.09 us; 2,016 bytes (20,000) 6.99 to 7.00 Gb/s, at most 2.71 us; aligned ends (20,000) 6.94 Gb/s over each run, at most 2.80 us; bimodal, mixed and 32-channel round robin (20,000 each) 7.00 Gb/s over the middle 80 %, at most 7.01, 7.39 and 8.05 us; 44 bytes throttled to 1.76 Gb/s, at most 8.19 us | run record "Rate and latency at full length", sections Full counts at the present RTL (commit 8989dbf), Full counts at the RTL of run L (commit 9df117c) and Full counts with the lanes' invalidation bits (commit fe7e0a5), each with the same figures |
| Loss and recovery at the pins | ingress clock lost in mid-cell: `rx_ready` 25.2 us, first accepted cell 25.5 us, first window 26.9 us after the clock returns; first window on a recovered link 20.2 us after the engine's status returns (engine lock time assumed) | run record "Pin-level loss, recovery, register and reset cases", commit f95efd7 |
| Largest-latency register and link underrun counters | register within 155 to 190 ns of the pin latency in the short cases; underruns 0x0117 and 0x0118 | `make top-unit tb-short`, commit f2df56b |
| Resets | every domain reset alone in mid-traffic, clk_reg by `CONTROL` bit 4 (held 5.18 us); the QSPI port answers from the first clk_reg cycle after its reset | `make tb-short`, run record "Pin-level loss, recovery, register and reset cases", section Register reset, commit fe11a3c |
| SRAM DQ turnaround | one idle cycle at each change of direction; smallest hand-over gaps 5.25 ns at both SRAMs and 6.65 / 5.85 ns at the FPGA pads (0.7 ns required); fails without either cycle | run record "SRAM bus turnaround", commit 6afa2e4 |
| SRAM pin reset release | each pin group released on clk_sram by a synchronizer among its pins; an assertion that no access reaches a held pin register fires when the pin stages are removed | `make egress-test-sram`, commit 8c587d6 |
| Units alone at a clock a third faster | every unit meets its clocks at commit fe7e0a5 (ingress core 125.20 MHz against 120 is the nearest; the lane 134.28 MHz by the heap placer, on which the static placer did not finish); commit 5256020 adds one reset synchronizer to the clock unit and was not run alone; table in the run record | `make units-ooc`, run record "Units alone, the clk_core grant path and the hold check", section Present RTL |
| Line coverage of the RTL by the CI cases | 96.5 % (3,347 of 3,468 lines) from the cases meant to pass, each of which must write counts; toggle 83.0 % | `make verif-coverage verif-coverage-toggle`, run record "Release verification checks: assertions, coverage, four-state run, netlist", section Release checks at commit 5256020 |
| Four-state run after reset | every control output known in every sample from 6 us after `reset_n` rises to 62.6 us; an output forced unknown fails the run | `make verif-xstate verif-xstate-check-fails`, same record, sections Release checks at commit 5256020 and Four-state run: start values of the FIFO handshake |
| Synthesized netlist against the RTL | `smoke` and `interleave` pass on the netlist of commit 5256020, every window byte-exact, with a DP16KD model that now takes ports of two widths; the slot walker's lane pick, which synthesis read differently from Verilator (a signed size cast as an index), was the cause of the earlier netlist failures, and `make lint-casts` now fails on any such index | `make verif-netlist`, run record "Release verification checks: assertions, coverage, four-state run, netlist", sections Release checks at commit 5256020 and Lane pick of the slot walker |
| Interface timing budgets | ingress 0.384 ns each side of the trained sample point and 0.625 ns before a word could alias; egress 0.283 ns each side at the engine (all engine figures assumed), which must train over 1.37 UI on link 0 and 1.16 UI on link 1; credit port 8.13 ns setup and 9.13 ns hold at the host, its four registers in the I/O logic; every board and far-end figure assumed; clk_tx against `eclk_tx` in bank 3 not modelled | `make io-budget` on run N seed 4 (commit 5256020), specification section Interface timing budgets |
| Hold check of the flow | the timing summary fails on nextpnr's hold count and reports 0 only for a log that reached the end of routing; a planted lagging clock fails both | `make hold-planted timing-summary-test`, commit a00b8cb |

### Open

| Item | Figure | Reason |
| --- | --- | --- |
| LUT budget | 53,717 TRELLIS_COMB against 49,200; 106 DP16KD against 120 in all, the lanes 24 against 16 | run N seed 4, RTL of commit 5256020; the image is neither padded nor cut to meet the estimate |
| Interface timing budgets | every board, host and engine figure is assumed; nextpnr models the edge clocks and primary clocks as ideal, so their skews are assumed too, and the hand-over from clk_tx to `eclk_tx` inside the ODDRX2F of bank 3 (clk_tx comes from bank 2's divider) is unchecked | specification section Interface timing budgets, run N seed 4 |
| Seed robustness | three of the five seeds of run N that finished meet every clock (four of six in run L); the misses are placement spread on a shared reset synchronizer (`rst_tx`), the ingress core's list of recent invalidations and the lane entry hand-over | run N; next steps in the run record |

### Known issues

- Windows are lost when one-cell windows and `SOP_OPEN` invalidations fill
  a lane's queue (without the errors the queue never fills and nothing is
  lost). In the pin-level case
  `lane_fill` (one-cell windows and `SOP_OPEN` errors of four flows of one
  lane) 35 of 604 windows never leave and 151 cell credits never return,
  although every queue entry reaches its lane. `flow_cmd_busy` loses 23 of
  404 windows in the same way, and its second `FLOW_CMD` write never found
  the first busy. Both run in `make tb-open` (RTL of commit 97c299f).
- An ingress clock loss inside the second of two back-to-back cells loses
  the first cell, which had ended at the pins, and that flow's next window
  carries `DISC` (`rx_loss_back_to_back` in `make tb-open`, with the clock
  stopped two, four or seven words into the second cell). The interface note
  does not say how long before a loss a cell must end to be taken.
- The link FIFO is a PDPW16KD instance for synthesis; the simulations use the
  inferred memory or a behavioural model of the instance. nextpnr's lowering
  of PDPW16KD reads the low half-word from DOB, while Yosys maps the other
  36-bit RAMs of the image to DOA, so one of the two does not match the
  silicon, and this was not settled. nextpnr times the DOA half of that read
  from the write clock, so half of each link FIFO's read path is reported as
  a clk_core to clk_tx crossing.
- The message model's counterexample of a fetch answered from the
  pending-write table without its kept invalidation bit
  (`formal_protocol_table_answer_ignores_bit`) has no test yet. The lane
  invalidation testbench gives no table answer to an item with a set bit.
- In the round-robin runs a window waits up to 3.7 us for a link with room
  and up to 3.4 us more behind earlier windows in that link's FIFO (8.05 us
  worst at the RTL of commit 1006a38, 1.95 us from the limit).
- The pin-level CI cases shorten the SRAM T clear to 4,096 words, so the
  reset cases use flows 0 to 511 only; `make tb-reset-full` runs the full
  clear.
- Region constraints stall the static placer's strict legaliser, and fixing
  a flip-flop that belongs to a LUT's cluster crashes its refinement, so the
  floorplan fixes routing-fed flip-flops only.
- Router1 takes one and a half to six hours per seed on the full image here,
  and some seeds stay congested for hours (run G seeds 1 and 4), so a
  release run of four seeds takes most of a working day.
- Yosys keeps read-before-write order between the two ports of the slot
  chain RAM and the channel table with a delayed write and an address
  compare of its own; the `no_rw_check` attribute was tried on the chain
  RAM and made the ingress core slower, so it is not set.
- clk_core has 1.2 to 2.9 MHz of margin on the seeds of run N that meet
  (0.04 to 4.1 MHz in run L). Seeds that miss lose the time in routing on a
  few nets that the placer stretches across the die: the ingress core's
  list of recent invalidations (placed at the left edge in runs M and N),
  the lane entry hand-over, the slot walker's lane pick and the clk_core
  reset through the descriptor FIFO's reset. The list was removed at commit
  97c299f, and the ingress core's unit testbench now expects an
  invalidation for every ingress error.
- `rst_tx` and `rst_rx` each come from one synchronizer shared across the
  die (run N seed 1 missed clk_tx by 5.21 ns of `rst_tx` routing). SRAM B
  and the credit port have synchronizers of their own; the link
  transmitters do not yet.
- The lane alone places only with the heap placer since its two
  invalidation-bit RAMs were added; the whole image still places with the
  static placer.
- The DP16KD model of the netlist run places an 18-bit word's data bits
  beside its ninth bits as synthesis connects them; that mapping was not
  checked against the device.
