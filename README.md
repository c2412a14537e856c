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

## Test command

```
make test
```

`.ci/run` installs what the checks need and runs this command on a clean
checkout. It runs every target that the fragments in `mk/` add to
`CI_TARGETS`.

CI runs the pin plan check and the nextpnr legality run of the pins, the
reference model and credit-loop tests, whole-image lint, every unit
testbench with its planted-fault run, an RTL assertion shown firing on a bad
input, the coverage report's failing case, the pin-level testbench's
loopback self-test and its short cases against the reference model (with a
planted transfer at every port in reset), synthesis and packing of the whole
image, the planted hold case and the timing summary's tests, and the
planted-bug table.

Other targets, run outside CI:

| Target | What it does |
| --- | --- |
| `make release` | every release result below from the committed files |
| `make model`, `make model-lane` | Murphi models of the lane protocol: messages, and one lane cycle by cycle, each with its broken variants (rumur) |
| `make creditloop`, `make creditloop-rtl` | credit-loop model, full results table, and with the RTL's measured figures |
| `make synth`, `make pack` | synthesis and packing of the whole image |
| `make pnr`, `make pnr-seeds`, `make release-pnr` | full place and route with the SRAM floorplan (`scripts/flow/floorplan.py`), static placer and router1 by default (`PLACER`, `ROUTER`, `FLOORPLAN`, `LANE_STRIPS=1`), one seed or several side by side with a placement picture each; `release-pnr` routes seeds 1 to 4 and packs the committed one |
| `make bitstream` | packs the routed image with ecppack |
| `make units-ooc`, `make grant-levels` | every unit alone, a third above its clock, in one table; LUT levels of the lanes' output buffers with the scheduler |
| `make hold-planted` | a design whose capture clock lags its launch clock, which must fail nextpnr's hold check and the timing summary |
| `make tb-long-all` | every full-length kind of the design review table as parts side by side, with a per-window latency breakdown (`tb-long-short44`, `-2016`, `-bimodal`, `-rr32`, `-aligned`, `-mixed`, `-512` one kind each) |
| `make tb-long`, `make tb-long-parts` | 100,000 windows of 512 bytes with the full SRAM T clear, in one piece or four parts |
| `make tb-open` | pin-level cases that fail on the present design, kept as listed misses |
| `make tb-reset-full` | a clk_core reset in mid-traffic with the full SRAM T clear |
| `make verif-coverage`, `make verif-coverage-toggle` | line coverage of the RTL by the CI cases, per file, failing below 90 %; toggle coverage |
| `make verif-xstate`, `make verif-xstate-check-fails` | four-state run in Icarus of the RTL as Yosys writes it back, no unknown control output after reset |
| `make verif-netlist` | smoke case on the synthesized netlist |

`scripts/flow/far_paths.py` lists, for one clock, the register pairs that a
placement puts far apart, with the LUT levels between them. nextpnr writes
no path report before routing has finished.

`rumur` comes from Debian (`apt-get install rumur`). The Murphi models
compile their C with `-O2 -mcx16`.

## Status

Figures name the commit and run that made them. The routed RTL is that of
commit 4d5007f (run F of the run record "Full-size routing with the
registered grant"). Commit 1006a38 adds register stages on the clk_core
paths that run F found and has passed the unit tests and `make tb-short`,
but it has not been placed, routed or run at full length.

### Met

| Item | Figure | From |
| --- | --- | --- |
| Pin plan | 175 ports on 215 of 259 balls, checked against the package and the frozen table, accepted by nextpnr-ecp5 and ecppack | `make pins-check pins-legal`, commit 9503c50 |
| Credit loop at E = 80, 1 us pipeline | 7.00 Gb/s of cell payload at 512 B, 2,016 B and a mix averaging 512 B on two links; with the RTL's measured figures the rates agree with the pin-level runs within 2 % | run records "Credit-loop model run, E = 80 units" (commit ce74088) and "Rate and latency at full length" (`make creditloop-rtl`, commit c28e6cc) |
| Lane protocol | lane cycle model: 3,477,727 states (data) and 222,789 (control, drain proved), eight broken variants caught; message model: 13.5 M and 23.9 M states, liveness proved, ten broken variants caught | `make model`, commits 1ecc604 and fca881a |
| Pin-level testbench against the reference model | 47 CI cases pass: random flows, 64 channels, split packets, f, g, f, every error, every domain reset alone in mid-traffic (clk_reg by a marked force), ingress and link loss and recovery, the register tour with the largest-latency check, a transfer planted at each of eleven ports in reset | `make tb-short`, commit 36ef1a8 |
| Rate and latency at full length (design review rows 3, 4, 11, 15) | at commit 587f06c: 44-byte packets at most 7.91 us over 20,000 windows; the mix, round robin, mixed sizes and 2,016-byte windows at 7.00 Gb/s of cell payload over the middle 80 %; aligned ends 6.96 Gb/s, at most 2.79 us; 512-byte windows 7.00 Gb/s, at most 5.22 us | run record "Rate and latency at full length" |
| Loss and recovery at the pins | ingress clock lost in mid-cell: `rx_ready` 25.2 us, first accepted cell 25.5 us, first window 26.9 us after the clock returns; first window on a recovered link 20.2 us after the engine's status returns (engine lock time assumed) | run record "Pin-level loss, recovery, register and reset cases", commit f95efd7 |
| Largest-latency register and link underrun counters | register within 155 to 190 ns of the pin latency in the short cases; underruns 0x0117 and 0x0118 | `make top-unit tb-short`, commit f2df56b |
| SRAM DQ turnaround | one idle cycle at each change of direction; smallest hand-over gaps 5.25 ns at both SRAMs and 6.65 / 5.85 ns at the FPGA pads (0.7 ns required); fails without either cycle | run record "SRAM bus turnaround", commit 6afa2e4 |
| SRAM pin reset release | each pin group released on clk_sram by a synchronizer among its pins; an assertion that no access reaches a held pin register fires when the pin stages are removed | `make egress-test-sram`, commit 8c587d6 |
| Line coverage of the RTL by the CI cases | 96.2 % at the release RTL (commit 4d5007f), merged from the 27 of 39 short cases that write counts (toggle 81.6 % at commit 60e1209) | run record "Release verification checks: assertions, coverage, four-state run, netlist", section Release RTL |
| Four-state run | no unknown value on any of 22 control output groups in 48,676 samples after reset; a forced unknown on `irq_n` is caught | `make verif-xstate verif-xstate-check-fails`, same record, RTL of commit 4d5007f |
| Hold check of the flow | the timing summary fails on nextpnr's hold count and reports 0 only for a log that reached the end of routing; a planted lagging clock fails both | `make hold-planted timing-summary-test`, commit a00b8cb |
| clk_sram after routing, with the SRAM floorplan | 147.58 MHz against 133.33 at the release RTL (seed 2), 161.24 MHz in run C; clk_rx 154.75, clk_tx 171.61, clk_reg 82.95 MHz; no hold violation | run record "Full-size routing with the SRAM floorplan", run E seed 2, commits 88c3df6 and 35f0eb0 |

### Open

| Item | Figure | Reason |
| --- | --- | --- |
| clk_core after routing | 88.93, 88.10 and 83.12 MHz against 90 in run F seeds 3, 1 and 4 (RTL of 4d5007f), every other clock met on seeds 1 and 3, hold 0; worst paths: descriptor FIFO read, slot walker, statistics to the event log | run record "Full-size routing with the registered grant"; the stages of commit 1006a38 are not routed |
| Release place and route on four seeds | run F: seeds 1, 3 and 4 routed, seed 2 stopped unrouted after 4 h 50 min; no seed met every clock, no bitstream packed | same run record |
| LUT budget | 52,314 TRELLIS_COMB against 49,200 | run E of the run record "Full-size routing with the SRAM floorplan" |
| Units alone at a clock a third faster | at the release RTL (commit 4d5007f) SRAM B's controller reaches clk_sram 167.14 MHz against 177.81 and the link transmitter clk_tx 198.18 MHz against 200; every other unit meets, the scheduler at 134.99 MHz | run record "Units alone, the clk_core grant path and the hold check", section Release RTL |
| Full-length runs at the release RTL (updated) | all 17 parts of `make tb-long-all` passed at the RTL of 4d5007f at full counts with 92.3 % of windows carrying a tail: 512-byte 6.40 Gb/s of payload (7.00 cell payload) at most 6.05 us; 2,016-byte 6.99 Gb/s at most 2.70 us; aligned ends 6.936 Gb/s at most 2.79 us; 44-byte at most 8.17 us; bimodal 112/2,016 at most 6.99 us; 32-channel round robin at most 9.07 us; mixed sizes at most 7.40 us. Not yet written into the run record "Rate and latency at full length" | session time ran out |
| Full-length runs at the earlier release RTL | one short part of every kind passes except the aligned ends at 1,000 windows (6.738 Gb/s over the whole run against the 6.86 Gb/s check, 6.932 over the middle 80 %); the full counts were run at commit 587f06c only, and there the 2,016-byte, aligned and 512-byte kinds ran 9,000, 7,500 and 32,000 windows against 20,000, 20,000 and 100,000 | run record "Rate and latency at full length" |
| Coverage and netlist smoke test at the release RTL | `make verif-coverage` fails in its own check because the 12 cases that must fail write no counts (the RTL figure is met); `make verif-netlist` does not build, because the testbench's design taps reach into the RTL hierarchy, so no case ran on the netlist. The link FIFO's PDPW16KD has only the project's behavioural model in netlist runs | run record "Release verification checks: assertions, coverage, four-state run, netlist", section Release RTL |
| Error storm at line rate (design review row 2) | `err_sop_open_storm`: clk_core falls behind, three windows took 10.0 to 15.1 us and 302 cell credits were missing at idle | `make tb-open`, commit c7a509a |
| QSPI in the first cycle after a clk_reg reset | `reset_reg_first`: the port stays in reset 440 ns longer while the statistics are cleared | `make tb-open`, commit c7a509a |

### Known issues

- A clk_reg reset alone has no pin or register control, while the
  specification's Resets section gives every domain a `CONTROL` bit. The
  pin-level case forces the synchronizer's input and says so.
- Register 0x0116 leaves out the time a closing cell waits in front of a full
  lane queue, so it can read low by that wait (2 of 1,126 windows in the short
  cases, by about 120 and 230 ns), and it counts modulo 65,536 cycles (728 us).
- The link FIFO is a PDPW16KD instance for synthesis; the simulations use the
  inferred memory or a behavioural model of the instance. nextpnr's lowering
  of PDPW16KD reads the low half-word from DOB, while Yosys maps the other
  36-bit RAMs of the image to DOA, so one of the two does not match the
  silicon, and this was not settled. nextpnr times the DOA half of that read
  from the write clock, so half of each link FIFO's read path is reported as
  a clk_core to clk_tx crossing.
- The credit-loop model gives a context 32 words of SRAM B; with its
  turnarounds it takes 34 cycles, and the model has not been run again.
- In the round-robin runs a window waits up to 4.6 us for a link with room
  and up to 3.4 us more behind earlier windows in that link's FIFO (9.08 us
  worst at commit 587f06c, 0.92 us from the limit).
- The pin-level CI cases shorten the SRAM T clear to 4,096 words, so the
  reset cases use flows 0 to 511 only; `make tb-reset-full` runs the full
  clear.
- Region constraints stall the static placer's strict legaliser, and fixing
  a flip-flop that belongs to a LUT's cluster crashes its refinement, so the
  floorplan fixes routing-fed flip-flops only. One seed of four failed
  nextpnr's post-placement validity check in a slice of SRAM T's fixed area.
- Router1 took two to three and a half hours per seed on the full image here,
  on a machine shared with simulations, and router2 did not converge in the
  runs tried, so a release run of four seeds takes most of a working day.
