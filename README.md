# duzce-dpi stream normalizer

FPGA image of a content-coprocessor stream normalizer for the LFE5U-85F,
speed grade 8, CABGA554. Cells from the host network processor arrive on a
16-pair LVDS link, are reassembled per packet, merged with each flow's
64-byte carry-over tail from external SRAM, and leave as contiguous windows
on two LVDS links to the pattern engines.

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | units, data path, lane protocol, credits and the latency bound, losses, resets |
| `doc/interface.rst` | everything seen at the pins and registers |
| `doc/pin_plan.rst` | the frozen ball-level pin plan |
| `doc/clocks_resets.rst` | clocks, crossings and the reset tree |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/verification.rst` | reference model, file formats and test cases |
| `runs/` | records of the runs that decided something |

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
| `make model-lane` | Murphi model of one lane, cycle by cycle, and its six broken variants (rumur) |
| `make creditloop` | credit-loop model, full results table |
| `make synth`, `make pack` | synthesis and packing of the whole image |
| `make pnr`, `make pnr-seeds` | full place and route, one seed or several side by side, with a placement picture per seed |
| `make tb-long` | full-length pin-level run |
| `make lane-ooc`, `make ingress-timing`, `make egress-timing`, `make top-ooc` | each unit timed alone, a third above its clock |

`rumur` comes from Debian (`apt-get install rumur`). The Murphi models
compile their C with `-O2 -mcx16`.

## Status

STATUS_TABLE
