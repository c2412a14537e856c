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
testbench with its planted-fault run, the pin-level testbench's loopback
self-test and its 21 short cases against the reference model, synthesis and
packing of the whole image, and the planted-bug table.

Other targets, run outside CI:

| Target | What it does |
| --- | --- |
| `make model-lane` | Murphi model of one lane, cycle by cycle, and its eight broken variants (rumur) |
| `make creditloop` | credit-loop model, full results table |
| `make synth`, `make pack` | synthesis and packing of the whole image |
| `make pnr`, `make pnr-seeds` | full place and route (static placer, router2 with congestion heatmaps by default; `PLACER`, `PLACER_OPTIONS`, `ROUTER` and `FLOORPLAN` change them), one seed or several side by side, with a placement picture per seed |
| `make tb-long` | full-length pin-level run, 100,000 windows of 512 bytes |
| `make tb-long-short44`, `tb-long-2016`, `tb-long-bimodal`, `tb-long-rr32` | the full-length runs of the design review table |
| `make lane-ooc`, `make ingress-timing`, `make egress-timing`, `make top-ooc` | each unit timed alone, a third above its clock |

`scripts/flow/far_paths.py` lists, for one clock, the register pairs that a
placement puts far apart, with the LUT levels between them. nextpnr writes
no path report before routing has finished.

`rumur` comes from Debian (`apt-get install rumur`). The Murphi models
compile their C with `-O2 -mcx16`.

## Status

Figures name the commit and run that made them.

### Met

| Item | Figure | From |
| --- | --- | --- |
| Pin plan | 175 ports on 215 of 259 balls, checked against the package and the frozen table, accepted by nextpnr-ecp5 and ecppack | `make pins-check pins-legal`, commit 9503c50 |
| Credit loop at E = 80, 1 us pipeline | 7.00 Gb/s of cell payload at 512 B, 2,016 B and a mix averaging 512 B on two links; worst latency 6.08 us (44-byte packets), 7.55 us on one link | run record "Credit-loop model run, E = 80 units", commit ce74088 |
| Lane protocol | lane cycle model on the lane's own tables: 3,477,727 states (data) and 222,789 states (control, drain proved), no error or deadlock, all 11 covers, eight broken variants caught; message model: 13.5 M and 23.9 M states, no error or deadlock, liveness proved on the control run, ten broken variants caught | `make model`, commits 1ecc604 and fca881a |
| Pin-level testbench against the reference model | 21 short cases pass (random flows, 64 channels, split packets, f, g, f, errors, every domain reset, ingress and link loss) | `make tb-short`, commit 21457be |
| Full-length run, first 2,000 windows | 2,000 windows of 512 bytes byte-exact against the model, 6.377 Gb/s of payload achieved against 6.400 Gb/s offered (7 Gb/s of cell payload, ingress busy 100 %), latency from closing cell to first header bit at most 3.89 us | `make tb-long TB_LONG_WINDOWS=2000`, commit 8faf7b5 |
| Full-size place and route completes | routed with router1 in 56 minutes; clk_rx 149.95 MHz, clk_tx 167.53 MHz and clk_reg 85.35 MHz meet 125, 150 and 50 | run record "Full-size routing: congestion and long paths", run L, commit 21457be |
| Full-length run, 100,000 windows in four parts | 4 x 25,000 windows of 512 bytes, random flows, byte-exact against the model, 6.398 Gb/s achieved against 6.400 Gb/s offered in every part (7 Gb/s of cell payload), latency from closing cell to first header bit at most 5.57 us, mean 1.41 to 1.42 us | run record "Full-length pin-level runs at 512-byte windows", run B, `make tb-long-parts`, commit aaf15a9 |

### Open

| Item | Figure | Reason |
| --- | --- | --- |
| clk_core and clk_sram after routing | clk_core 85.29 MHz against 90 (scheduler grant, eleven LUT levels; commit 08de10c registers the lanes' head_valid on that path and has not been routed), clk_sram 92.88 MHz against 133.33 (SRAM B's issue logic split across the die); hold not reported by nextpnr; one seed routed; router2 stalls with 8,700 to 12,000 overused wires | run record "Full-size routing: congestion and long paths", runs K, L and N, commit 21457be |
| LUT budget | 51,497 TRELLIS_COMB against 49,200 | run K |
| Units alone at a clock a third faster | scheduler 119.0 MHz against 120, link transmitter 189.3 MHz against 200 on clk_tx | `make egress-timing` on the scheduler of commit b65639f, before the link transmitter's start test of commit 3b439a6 |
| Full-length run of 100,000 windows in one piece | about 60,000 windows written after 3 h 51 min, then stopped | one run takes about five hours; same run record, run C |
| Design review rows 3, 4 and 11 | 300-window runs: the 44-byte stream reached 10.68 us from closing cell to first header bit (limit 10 us); the 112 and 2,016-byte mix reached 6.42 Gb/s over its middle 80 % against 7.00 | design review table, commit 8981a4c |
| SRAM write then read | up to 2.25 ns of two drivers on DQ | specification, SRAM timing budget |
| Coverage, netlist smoke test, four-state run, bitstream of the image | not run | release items; the routed run wrote no configuration |

### Known issues

- Router2 stalls with about 2,500 to 12,000 overused wires in the middle of
  the die, where the lanes' pool readers (bank selects) and the pool's data
  rotation meet; router1 routes the same placement. The run record lists
  the congested nets and what each run changed.
- SRAM B's address pins lie at the top left and the bottom right. The
  static placer put the two pin stages of some address bits at opposite
  corners (160 tiles between them), so the pin stages alone do not bring
  clk_sram to 133.33 MHz.
- The 44-byte stream misses the 10 us limit and the bimodal mix falls short
  of 7 Gb/s in 300-window runs (commit 8981a4c). The register stages added
  for timing since then make each fetch about 104 ns longer; neither stream
  has been run again.
- A lane starts its next window only after the previous one has written its
  new tail, about eight idle cycles between windows.
- With four busy lanes the ingress slot walker gives each lane one slot every
  four cycles, at worst every eight, because the chain RAM has one read port.
- The link underrun pulses (stat_tx bits 0x17 and 0x18) have no register.
  Register 0x0116 (largest latency) has no producer, so it reads 0.
- The unit testbench builds run without `--assert`, so the `assert` checks
  inside the RTL are live only in the pin-level builds.
- The pin-level cases shorten the SRAM T clear to 4,096 words, so the reset
  cases use flows 0 to 511 only.
- Region constraints stalled the static placer's legaliser, and the heap
  placer found no legal place for a carry chain with the regions of
  `scripts/flow/floorplan.py`, so the floorplan is off by default.
