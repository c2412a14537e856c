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
| Release notes | what release 1.0 does, its measured figures, what is open and the known issues |

## Test command

```
make test
```

`.ci/run` installs what the checks need and runs this command on a clean
checkout. It runs every target that the fragments in `mk/` add to
`CI_TARGETS`, 36 targets in 16 min 26 s on a clean clone of commit
2310ea9 on this machine beside six place and route runs and six
full-length parts (14 min 7 s at commit c6befee beside eleven full-length
parts).

The release results come from

```
make release
```

on a clean checkout, which took 1 h 34 min at commit a7ff4ba with
`TB_JOBS=6 FORMAL_LANE_THREADS=4 PNR_LIMIT=90m`, set by place and route of
six seeds and the full-length kinds side by side (run record "Release
1.0").

CI runs the pin plan check and the nextpnr legality run of the pins, the
reference model and credit-loop tests, whole-image lint, the check for
signed casts used as indices with its planted cases, every unit
testbench with its planted-fault run, an RTL assertion shown firing on a bad
input, the coverage report's failing case, the pin-level testbench's
loopback self-test and its short cases against the reference model (with a
planted transfer at every port in reset), synthesis and packing of the whole
image, the check that the egress clock's STOP and divider reset come from
flip-flops in the synthesized image, the PLL range bench at a reference
100 ppm either way, the planted hold case, the tests of the timing summary, of the
I/O budget script and of the unit utilization script, and the planted-bug
table.

Other targets, run outside CI:

| Target | What it does |
| --- | --- |
| `make release` | every release result from the committed files, in three timed streams side by side (the image, the full-length kinds, and the reset case with the other checks), every part run even after a failure; `build/release/record.rst` gives each part's wall time and result, the bitstream's size and SHA-256 and the tool versions |
| `make release-repro` | packs the committed seed from two fresh clones of HEAD in build folders of their own and fails unless the two bitstreams have the same SHA-256 (`build/repro/compare.txt`) |
| `make model`, `make model-lane` | Murphi models of the lane protocol: messages, and one lane cycle by cycle, each with its broken variants (rumur) |
| `make creditloop`, `make creditloop-rtl` | credit-loop model, full results table, and with the RTL's measured figures |
| `make synth`, `make pack` | synthesis and packing of the whole image |
| `make pnr`, `make pnr-seeds`, `make release-pnr` | full place and route with the SRAM floorplan (`scripts/flow/floorplan.py`), static placer and router1 by default (`PLACER`, `ROUTER`, `FLOORPLAN`, `LANE_STRIPS=1`), one seed or several side by side with a placement picture each, a seed still running after `PNR_LIMIT` (150 min) stopped and reported unfinished; `release-pnr` routes the committed seed 5 and seeds 1, 2, 3, 4 and 6 and packs the committed one |
| `make bitstream` | packs the routed image with ecppack |
| `make unit-utilization` | cells of each unit and each lane in a routed image (`ROUTED`, the committed seed's by default) beside the unit table, also as CSV; fails when the totals differ from nextpnr's device utilisation or more than 8 cells have no unit |
| `make units-ooc`, `make grant-levels` | every unit alone, a third above its clock, in one table; LUT levels of the lanes' output buffers with the scheduler |
| `make io-budget` | device figures and margins of the specification's interface timing budgets, read from a routed image (`IO_ROUTED`, the committed seed's by default); fails on a negative margin, a missing pin, a pair on the wrong clock or a credit register outside the I/O logic |
| `make hold-planted` | a design whose capture clock lags its launch clock, which must fail nextpnr's hold check and the timing summary |
| `make lint-casts`, `make lint-casts-check-fails` | array and bit-select indices in `rtl/` that slang types as signed casts, such as `2'(l - j)` of two `int`s, which synthesis and Verilator read differently (an `unsigned'(...)` or `$unsigned` around the cast or its operand passes), and planted cases that must be reported or must stop the check |
| `make tb-long-all` | every full-length kind of the design review table as parts side by side, with a per-window latency breakdown (`tb-long-short44`, `-2016`, `-bimodal`, `-rr32`, `-aligned`, `-mixed`, `-512` one kind each), and the bypass kinds `BYPASS` (every flow in bypass), `HALF` (half of the flows, with mode writes), `MODE44` (44 B with `FLOW_CMD` at the full rate) and `STORM` (`make tb-long-kind-NAME`) |
| `make tb-long`, `make tb-long-parts` | 100,000 windows of 512 bytes with the full SRAM T clear, in one piece or four parts |
| `make tb-open` | pin-level cases that fail on the present design, kept as listed misses; none at present, since `command_after_loss`, `command_lane_full`, `read_lane_full`, `cleanup_latency` and `cleanup_latency_lane` pass and run in CI |
| `make tb-reset-full` | a clk_core reset in mid-traffic with the full SRAM T clear |
| `make verif-coverage`, `make verif-coverage-toggle` | line coverage of the RTL by the CI cases, per file, failing below 90 %; toggle coverage |
| `make verif-xstate`, `make verif-xstate-check-fails` | four-state run in Icarus of the RTL as Yosys writes it back, with ingress training, windows on both links and a clk_core reset in the traffic; no unknown control output after `reset_n` or the reset |
| `make verif-netlist` | the `smoke` and `interleave` cases on the synthesized netlist |

`scripts/flow/far_paths.py` lists, for one clock, the register pairs that a
placement puts far apart, with the LUT levels between them. nextpnr writes
no path report before routing has finished.

`rumur` comes from Debian (`apt-get install rumur`). The Murphi models
compile their C with `-O2 -mcx16`.

## Status

Release 1.0 is commit a7ff4ba. `make release` ran from a clean clone of it
in 1 h 34 min (run record "Release 1.0"), and the met table's figures come
from that run unless a row names another commit. The committed seed 5 and
seeds 2 and 6 meet every clock with no hold violation, seed 1 misses
clk_core and clk_tx, and seeds 3 and 4 did not finish routing, so the
requirements' bar (the committed seed and at least one of three others, all
reported) is met. The met table below gives release 1.0 and its figures,
which are in the release notes with the same runs.

Since release 1.0 the RTL has gained the per-flow bypass mode, flow reads
(`FLOW_CMD` command 0 and the answer registers), exact 64-bit byte counts
per flow, and the fix of the error storm: an invalidation never takes a
write-back of its own but marks the older item of its flow in the lane.
Each clk_core unit and each transmitter has a registered copy of its
reset, and the floorplan binds the page pool's block RAMs. Eleven faults
found at the pins were then mended (design review rows D1 to D11, run
record "Defects found at the pins of the bypass RTL"): the engine's write
flags and the transmitter's CRC patch reset, the descriptor waits for the
pool write, a link loss flushes once and holds the cell path until its
invalidations are taken, the link log takes windows as they start, one
decision per window feeds every window counter, the clock controls come
from registers and the SRAM PLL's VCO is inside its range. Two more were
mended after them (design review rows D12 and D13, run record "Command
order and clean-up latency"): a `FLOW_CMD` now takes its place behind
every cell that reached clk_core before it was offered, whatever the cell
path waits on, and a link clean-up's invalidations go into a lane at one
per cycle. The RTL of the figures below is that of commit 98e09b3 unless a
row names another commit. This is not a release: the committed seed meets
every clock at full size, but release 1.1's bar of four seeds of six is not
yet met (table below).

| Item | Figure | From |
| --- | --- | --- |
| CI | `.ci/run` passes on a clean clone, 36 targets in 16 min 26 s beside place and route and full-length runs | commit 2310ea9 |
| Reference model | bypass windows, mode writes both ways, reserved modes, reads with tags, aborts and drops, exact counts, counters 0x0119 to 0x011C; 318 tests | `make model-test` |
| Pin-level cases | 108 of 108 CI cases pass, among them the `FLOW_CMD` order behind a clean-up and behind a full lane queue (`command_after_loss`, `command_lane_full`, `read_lane_full`) and windows closing during a clean-up of one lane (`cleanup_latency` 7.52 us, `cleanup_latency_lane` 8.00 us at most), each failing on commit 08b1d7a and passing at seeds 1 to 4, bypass traffic, mode changes in mid-traffic, reads after 44, 100 and 2,016-byte windows, reads across clk_core and clk_reg resets, commands in the first register cycle after each reset, the error storms (`lane_fill` 6.44 us, `storm_lane` 7.21 us and `storm_lanes` 2.07 us at most, nothing lost), and the twelve cases of the faults found at the pins, each failing on commit 3514dc6 and passing at seeds 1 to 5; `VERSION` 0x00000101 | `make tb-short` at commit 98e09b3; run records "Invalidation marks in Q0 and in R", "Defects found at the pins of the bypass RTL" and "Command order and clean-up latency" |
| Units alone a third above their clocks | every unit meets: lane 139.86 MHz, flow-state engine 135.45, ingress core 127.86, page pool 126.34, register block 137.23, egress scheduler 146.69, scheduler grant path 126.89, transmitter 230.20 in clk_tx, ingress receiver 183.28 in clk_rx | `make units-ooc`, commit 98e09b3 |
| Lane cycle model | the FIFO head entering R as an invalidation leaves it: data, both mode and read runs and the control run pass with every cover hit (1.72 M to 2.06 M states, 107 to 181 s each), all 18 broken variants caught | `make model-lane`, model of commit 39ed56b (unchanged since) |
| Growth against the release 1.0 baseline | flow-state engine +3.86 % TRELLIS_COMB, +4.68 % TRELLIS_FF, -16 % RAMW, DP16KD unchanged; four lanes +2.83 %, +4.08 %, +0.32 %, unchanged; every column within a tenth | `make growth-check` on seed 5, commit 98e09b3, run record "Full-size routing of the command order mends" |
| Full-length kinds | all 24 parts pass at commit 98e09b3, every window byte-exact and within 10 us: 512 B 7.00 Gb/s of cell payload, at most 6.11 us; 2,016 B, aligned, bimodal, mixed and round robin 6.99 to 7.00 Gb/s, at most 8.01 us; 44 B throttled, at most 8.15 us; every flow in bypass 7.00 Gb/s, at most 4.99 us; the storm 7.00 Gb/s of all cells, at most 3.47 us; 44 B with `FLOW_CMD` at the full rate throttled, at most 7.80 us; half in bypass with mode writes 6.94 Gb/s (below 7.00, the testbench host's pauses) | run record "Full-length kinds on the command order mends" |
| Credit-loop model | the storm with marks 8.18 us at most (release 1.0's write-backs 16.04 us), `FLOW_CMD` at the full rate with 44-byte windows 6.52 us with SRAM B unchanged, 7.00 Gb/s at 512 B with half of the flows in bypass | run record "Credit-loop model of release 1.1" |
| Fetch time of the present RTL | 0.457 us beyond the 16 SRAM B words, 0.559 us behind a write-back of its lane; `make creditloop-rtl` uses it | run record "Context fetch time at the lane ports" |
| Clock crossings and I/O budget of the present RTL | every bounded crossing passes on all six seeds (60 lines), clk_reg to clk_core within one clk_core period (at most 6.51 ns); every I/O budget margin positive on seeds 5 and 1; the committed seed packs into 1,548,099 bytes (not committed) | `scripts/flow/crossings.py`, `make io-budget`, `make bitstream`, commit 98e09b3 |

### Met

| Item | Figure | From |
| --- | --- | --- |
| Pin plan | 175 ports on 215 of 259 balls, checked against the package and the frozen table, accepted by nextpnr-ecp5 and ecppack | `make pins-check pins-legal`, commit 9503c50 |
| Every clock after routing at full size, hold included | committed seed 5: clk_core 99.10 MHz (target 90), clk_sram 198.10 (133.33), clk_rx 141.86 (125), clk_tx 180.18 (150), clk_reg 82.82 (50); seeds 2 and 6 also meet every clock (clk_core 93.70 and 95.83); no hold violation on any seed | release run, commit a7ff4ba; run R (commit d88d310, same netlist) in the run record "Full-size routing with the registered core stages" |
| Bitstream | seed 5 packs into 1,492,082 bytes (SHA-256 `5e6d509b...`, not committed); a second build from a clean clone of commit d88d310, with the same RTL, constraints and flow, gave the same netlist, routed configuration and bitstream | release run; run R; run record "Release 1.0" |
| Every clock crossing synchronized and bounded in the routed delays | every bounded crossing passes on the four finished seeds of run R (40 lines); no clk_core to clk_tx path ends in link FIFO read data (532 cells behind the 16 FIFO RAMs reached from clk_tx alone) | `scripts/flow/crossings.py`, `make fifo-read-clock`, run R |
| Credit loop at E = 80, 1 us pipeline | 7.00 Gb/s of cell payload at 512 B, 2,016 B and a mix averaging 512 B on two links, every window within 6.52 us, with an SRAM B context of 34 cycles; the same figures with cell credits as 32 handed slots, which alone carry the full rate up to 1.584 us of host reaction | run record "Credit-loop model with 34 SRAM B cycles per context" (commit b00c6b5); run record "Credit-loop model with cell credits as handed slots" (commit 6124980); `make creditloop` in the release run |
| Lane protocol | lane cycle model: 4,290,643, 3,898,009 and 302,193 states, eleven broken variants caught; message model with the invalidation bits: 13.8 M, 2.6 M and 3.4 M states (drain proved), twelve broken variants caught in fourteen cases | `make model-lane model-protocol` in the release run (6.9 and 6.0 min) |
| Pin-level testbench against the reference model | 66 CI cases of the self-test and short sets pass, among them the latency register against every window sample, link enable cleared in mid-traffic and on both links for 760 us, an engine loss and a clk_tx reset in both orders, a host holding a 33rd cell credit caught, the 10-word rule of a cell before an ingress clock loss, and `VERSION` 0x00000100 | `make tb-short`, commit 4101fe8 |
| Rate and latency at full length (design review rows 3, 4, 11, 15) | all 17 parts of `make tb-long-all` pass: 512 bytes (100,000 windows) 7.00 Gb/s of cell payload over the middle 80 %, at most 6.11 us; 2,016 bytes 6.99 to 7.00 Gb/s, at most 2.73 us; aligned ends 6.99 Gb/s, at most 2.81 us; bimodal, mixed and 32-channel round robin 7.00 Gb/s, at most 6.70, 7.66 and 8.06 us; 44 bytes throttled to 1.76 Gb/s, at most 8.19 us | release run, run record "Release 1.0", section Full-length kinds |
| Loss and recovery at the pins | ingress clock lost in mid-cell: `rx_ready` 25.2 us, first window 26.9 us after the clock returns; first window on a recovered link 20.2 us after the engine's status returns (engine lock time assumed) | run record "Pin-level loss, recovery, register and reset cases", commit f95efd7 |
| Resets | every domain reset alone in mid-traffic; clk_core reset with the full SRAM T clear passes (35 min), every window matching the model | `make tb-short`; `make tb-reset-full` in the release run |
| Largest-latency register | measured from the closing cell's arrival, within 60 to 190 ns of the pin latency (83.6 to 103.6 ns measured), 0xFFFF after 728 us | `make top-run-latency tb-short`, commit 343fa11 |
| SRAM DQ turnaround, SRAM pin reset release | unchanged from commits 6afa2e4 and 8c587d6 | run record "SRAM bus turnaround"; `make egress-test-sram` |
| Line coverage of the RTL by the CI cases | 96.5 % (3,327 of 3,448 lines) | `make verif-coverage` in the release run |
| Four-state run with traffic | every output but the SRAM data pins known in every sample: 36,550 after `reset_n` and 52,921 after a clk_core reset in traffic, with the SRAM T clear, fetches and write-backs on both banks and 12 and 32 windows on both links | `make verif-xstate`, commits 0955d69, e19c872 and 98e09b3; run record "Four-state run with traffic" |
| Synthesized netlist against the RTL | `smoke` and `interleave` pass on the netlist, with the link FIFOs in DP16KD of 18-bit ports | `make verif-netlist` in the release run |
| Interface timing budgets | every margin positive: ingress 0.384 ns each side of the trained sample point, egress 0.283 ns each side at the engine (engine figures assumed), credit port 8.13 ns setup and 9.13 ns hold at the host, its four registers in the I/O logic | `make io-budget` on the release run's seed 5; specification section Interface timing budgets |
| Per-unit baseline for the bypass mode | TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW and DP16KD of every unit and lane from the routed committed seed, and the clocks of every seed | `make unit-utilization` on the release run's seed 5, run record "Release 1.0", `runs/unit-utilization-release.csv` |
| Hold check of the flow | the timing summary fails on nextpnr's hold count and reports 0 only for a log that reached the end of routing | `make hold-planted timing-summary-test` |

### Open

| Item | Figure | Reason |
| --- | --- | --- |
| LUT budget | 55,129 TRELLIS_COMB against 49,200; 115 DP16KD against 120 in all, the lanes 24 against 16 and the link FIFOs 16 against 8 | the image is neither padded nor cut to meet the estimate (release run, seed 5) |
| Full-size closure of the present RTL | the committed seed 5 and seed 1 meet every clock with no hold violation (clk_core 95.73 and 92.99 MHz), which is release 1.0's bar but not release 1.1's four of six; seeds 2, 3, 4 and 6 miss clk_core at 89.58, 89.68, 88.68 and 80.39 MHz, seed 2 on a lane's path from its merger into its output buffer and the others on the flow-state engine's state words and pending-write enables; clk_rx, clk_sram, clk_tx and clk_reg meet on every finished seed, and no seed has a hold violation | run record "Full-size routing of the command order mends" (commit 98e09b3) |
| Release 1.1 | not run: no release record or `make release-repro` at the present RTL | four of six seeds do not meet every clock yet |
| Interface timing budgets | every board, host and engine figure is assumed; nextpnr models the edge clocks and primary clocks as ideal, so their skews are assumed too, and the hand-over from clk_tx to `eclk_tx` inside the ODDRX2F of bank 3 is unchecked | specification section Interface timing budgets |
| Seed robustness | release 1.0: three of six seeds meet every clock; with the pool floorplan on the release 1.0 netlist four of six meet (1, 2, 4, 5); on commit e19c872 two of six (1 and 2); on the present RTL two of six (5 and 1), so release 1.1's bar of the committed seed and four of six is not met | release run, run R, run records "Full-size routing with the pool floorplan", "Full-size routing of the defect mends" and "Full-size routing of the command order mends" |

### Known issues

- The present RTL meets every clock at full size on the committed seed 5
  and on seed 1 only (run record "Full-size routing of the command order
  mends"), short of release 1.1's four of six. Seed 5 spent 107 min in
  router1, close to the 150 min limit. Seeds 3, 4 and 6 miss clk_core on the flow-state engine's state words
  and pending-write enables, routed across the top rows, and seed 2 on a
  lane's path from its merger into its output buffer's `held` count,
  placed by the buffer's RAMs far from the merger. None of these paths runs
  through the units that the last mends changed. Not yet tried: a
  registered copy of the engine's state words per use, the `held` count
  kept beside the merger with the taken beats sent back through a
  register, binding each lane's output buffer RAMs beside its merger, and
  the present RTL without the pool floorplan (`POOL_FLOORPLAN=0`).
- The full-length kind `HALF` (half of the flows in bypass, 40 mode writes
  per part) reaches 6.94 Gb/s of cell payload over the middle 80 %, not
  7.00, because the testbench's host stops sending for about 3 us around
  each `FLOW_CMD` write. The device's rate with mode writes is not yet
  separated from those pauses.
- The split of the growth between the bypass mode and the marks was not
  measured; the RTL has no switch that holds the bypass mode off.
- Three counterexamples of the message model have no directed test: a
  state-only table entry answered with its tail from SRAM
  (`state_only_answer_tail`), a read whose state fetch skips the table
  (`read_passes_pending`) and a mark made as W's write-back is sent
  (`mark_after_send`, which the pins cannot aim at; the lane invalidation
  testbench's test 16 and the lane plant `mark_at_send` cover the lane's
  side). The lane cycle model's state-fetched forwarding source
  (`state_fetch_forwarded`) is caught by the lane plant `forward_state`
  but has no directed test of its own.
- The register unit takes 2,904 TRELLIS_COMB against 2,500 in the unit
  table since the answer registers and the four-lane answer select were
  added (about 310 LUT4 for the select).
- A lane's read answer leaves C combinationally and crosses the die to
  the answer register; its routed delay has not been looked at.
- A window whose closing cell arrives between an engine loss and the end
  of its clean-up waits for the clean-up, whose invalidations wait in
  their lane's FIFO behind any windows queued there. The CI cases
  `cleanup_latency` and `cleanup_latency_lane` (191 invalidations of one
  lane, about ten windows queued in it) measure 8.00 us at most. Derived
  for 20 short windows queued in the clean-up's lane, as in the latency
  bound's second row, a window of that lane can take 6.9 + 2.5 + 1.0 =
  10.4 us against the 10 us limit (specification, Engine link loss). The
  candidate fix is a lane change: a clean-up invalidation compared with the
  lane's whole queue and applied at once when no item of its flow is
  queued, which the lane cycle model must check first.
- The testbench's scoreboard pairs each window with its closing cell by
  flow, channel and length. In a burst of header errors on one-cell packets
  (`hpar_burst` at another stimulus seed) it paired a dropped closing cell
  with a later good one and reported 17.6 us for that window, whose bytes
  were right. The pairing was not changed.
- The clk_tx reset case `tx_reset_cut` aims its resets 25 to 200 ns before a
  window's end, because the register write's lead varies by a clk_reg
  period. A reset in the 3.3 ns after a window's last bit counts the window
  as discarded although it arrived whole (interface note, Further rules).
- With 29 counters the statistics clear after a clk_reg reset takes 29
  clk_reg cycles (0.58 us); the interface note gives 0.6 us.
- A cell needs 11 words (88 ns) of forwarded clock behind its last word at
  the pins to be taken before an ingress clock loss, because the receiver's
  pipeline stops with that clock. With 8 or fewer it is lost like a cell
  cut by the loss, and with 9 or 10 the divider phase of the receiver and
  the pairs' skews decide (interface note, section Loss and recovery;
  design review row 26). This is a rule for the host. The model still
  takes a loss line of 9 words as lost and refuses only 10, which holds for
  the testbench's pair skews but not for every skew that the interface
  allows; the CI cases `rx_loss_back_to_back`, `rx_loss_after_eleven` and
  `rx_loss_after_nine` run at those skews.
- The order of the two half-words of a 36-bit block RAM read on the device
  is not settled until a board test (the integration and bring-up guide
  gives the first traffic test that settles it, what a swapped order looks
  like and what to change) (specification, section Block RAM layout). The link FIFOs
  use 18-bit ports and do not depend on it, but the 87 inferred 36-bit RAMs
  rely on Yosys's order, and the netlist run cannot test it because our
  DP16KD model follows the same order. A board test would settle it.
  Yosys's installed DP16KD simulation model is a black box, so `make
  verif-netlist-yosys-ram` stops with a failure.
- The link FIFOs take 16 DP16KD against the 8 of the egress line of the
  unit table, because of their 18-bit ports.
- The lane queue admits 15 entries of its 16, because its ready is taken
  from the registered counts one entry short of full.
- Nothing on this machine records the Trellis database's version, so the
  release record gives a SHA-256 digest of its ECP5 files instead.
- In the round-robin runs a window waits up to 3.7 us for a link with room
  and up to 3.4 us more behind earlier windows in that link's FIFO (8.05 us
  worst at the RTL of commit 1006a38, 1.95 us from the limit).
- The pin-level CI cases shorten the SRAM T clear to 4,096 words, so the
  reset cases use flows 0 to 511 only; `make tb-reset-full` runs the full
  clear.
- Region constraints stall the static placer's strict legaliser, and fixing
  a flip-flop that belongs to a LUT's cluster crashes its refinement, so the
  floorplan fixes routing-fed flip-flops only.
- Router1 takes 35 to 90 minutes per seed on the full image here, and some
  seeds stay congested for hours (run G seeds 1 and 4, run O seed 4), so a
  release run of six seeds takes about two hours.
- Yosys keeps read-before-write order between the two ports of the slot
  chain RAM and the channel table with a delayed write and an address
  compare of its own; the `no_rw_check` attribute was tried on the chain
  RAM and made the ingress core slower, so it is not set.
- The lane alone places only with the heap placer since its two
  invalidation-bit RAMs were added; the whole image still places with the
  static placer.
- The DP16KD model of the netlist run places an 18-bit word's data bits
  beside its ninth bits as synthesis connects them; that mapping was not
  checked against the device.
