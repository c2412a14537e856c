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
| Lane protocol | lane cycle model: 454,370 states, no error or deadlock, six broken variants caught; message model: 13.5 M and 23.9 M states, no error or deadlock, liveness proved on the control run, ten broken variants caught | `make model`, commits c1f4bc7 and fca881a |
| Pin-level testbench against the reference model | 21 short cases pass (random flows, 64 channels, split packets, f, g, f, errors, every domain reset, ingress and link loss) | `make tb-short` in a clean CI run, commit 8c09659 |
| Each unit alone at a clock a third faster | ingress core 132 MHz, receiver 180 MHz, pool 136 and 200 MHz, lane 121 MHz, engine 136 MHz, SRAM controller 229 MHz, scheduler 121 MHz, registers 87 MHz (targets 120, 167, 178, 200, 67) | unit `*-ooc` and `*-timing` targets, commits 298dec0 to 8c09659 |

### Open

| Item | Figure | Reason |
| --- | --- | --- |
| Full-size place and route | routing did not finish; after placement clk_core about 50 MHz, clk_sram about 54 MHz, clk_rx 87 to 119 MHz against 90, 133.33 and 125 | run record "First full-size place and route", commit 68e1801 |
| LUT budget | 56,291 TRELLIS_COMB against 49,200; lanes 27,441 LUTs against 24,000 | same run |
| Link transmitter alone | 189.2 MHz on clk_tx against 200 MHz (a third above 150) | DP16KD read without its output register, `make egress-timing` |
| SRAM write then read | up to 2.25 ns of two drivers on DQ | specification, SRAM timing budget |
| Full-length Verilator run at 7 Gb/s, coverage, netlist smoke test, four-state run, bitstream of the image | not run | release items, the image does not route yet |

### Known issues

- The lane's protocol logic was written from the message model before both
  Murphi models had passed, against the order the specification sets. Its
  pipeline differs from the lane cycle model in one place: a window whose
  predecessor's write-back was already taken by the engine fetches again and
  is answered from the pending-write table, where the model copies the
  write-back register's context. The message model covers that path; the
  cycle model has not been rerun on the RTL's exact tables.
- A lane starts its next window only after the previous one has written its
  new tail, about eight idle cycles between windows. Short windows need the
  lane's throughput, and this has not been measured at full rate.
- With four busy lanes the ingress slot walker gives each lane one slot every
  four cycles, at worst every eight, because the chain RAM has one read port.
- The link underrun pulses (stat_tx bits 0x17 and 0x18) have no register.
  Register 0x0116 (largest latency) has no producer.
- A link that leaves service moves its done pointer by many entries at once,
  so the Gray-coded crossing of that pointer can be sampled mid-change in
  hardware. Simulation cannot show this.
- The egress scheduler and link transmitter were not timed alone again after
  the discard and underrun pulses were added (commit 34ab6a9).
- The pin-level cases shorten the SRAM T clear to 4,096 words, so the reset
  cases use flows 0 to 511 only.
- Region constraints stalled the static placer's legaliser, so the floorplan
  is applied only with `make pnr FLOORPLAN=scripts/flow/floorplan.py`.
