# Top-level testbench

The testbench drives `normalizer_top` at its pins and checks every window
against the reference model. It runs under Verilator (`--binary --timing`).
Each case reads a stimulus in the reference model's format, sends it through
bit-level models of the host and the engines, and writes two files: the
stream as it ran and what it observed. `run_cases.py` then runs the model on
the stream as it ran and the model's compare on the observed file.

## Models

| File | Model |
|---|---|
| `ingress_lvds.sv` | 16 data pairs and the frame pair at 2 ns per UI, a random skew of up to one UI either way per pair, and a forwarded `rx_clk` that drifts by up to 100 ppm (offset plus a slow sine, both drawn from the seed) |
| `host_model.sv` | counts `crd_cell` and `crd_win` pulses on rising `crd_clk`, spends a cell credit per cell and the window charge with the closing cell, fills `SEQ` and `UNITS`, sends training while `rx_ready` is low and eight idle words after it rises, and voids its credits and counts when it falls |
| `engine_rx.sv` | samples a link in the middle of the eye found from the data transitions, aligns words on the training pattern, splits windows, checks length, padding, reserved bits, CRC-32 and `LSEQ`, and toggles its status pair at 1 MHz once it has seen 64 training words |
| `qspi_host.sv` | register reads and writes at 12.5 MHz, mode 0 |
| `tb_top.sv` | clocks, `reset_n`, both SRAM devices (`rtl/sim/zbt_sram.sv`) with trace delays, the sequence of the stimulus, and the scoreboard report |
| `tb_pkg.sv` | cell layout, charge, CRC, and the scoreboard that matches each window to its closing cell for the latency |

The host sends the first sendable cell in stimulus order, so a closing cell
that waits for window units never holds back other channels. It keeps a
queue per channel and plans up to 65,536 cells ahead, because with 64
aligned window ends the cells that may go lie far behind the waiting
closing cells. A stimulus
value of `SEQ` or `UNITS` that differs from the host's own count in stimulus
order is an override and goes out as written.

## Losses and resets

Before a loss, a reset or a `FLOW_CMD` write the host finishes its cells and
waits 2 us, so every earlier cell has reached clk_core when the event takes
effect. The egress links are still busy and channels still hold open windows
at that point. A domain reset is a write of its `CONTROL` bit and a write
back to 0, and `STATUS` is read in the next transaction. `RESET all` pulses
`reset_n` and reads `ID` once `rx_ready` is back, because no port answers
while its logic is in reset. A `clk_reg` reset alone has no pin or
register control, so a stimulus that asks for one fails.

The windows that a loss or reset took with it are found after the run. A
window that the model closed before the event and that was never observed is
written as `DROP` after the event line. For an engine loss or a `clk_tx`
reset, the flows of the `LINK_LOG` events read after it, less the dropped
ones, are written as `LOGGED`. A window that started on the lost link within
2 us of the loss and whose flow is not logged fails the case.

## Measurements

Latency runs from the start of the closing cell's last bit on the latest pair
to the first header bit at the link pins. Windows held up by a loss or reset
are counted apart and are not held to the 10 us limit. The payload rate is
the payload received over the time from the first cell sent to the end of the
last window.

## Running

| Target | Content |
|---|---|
| `make tb-selftest` | loopback of the link and host models without the design, each check once on a bad input (CRC, payload byte, credit return, header parity, pair order), and two cases of `tb_top` on a behavioural stand-in for the design (`selftest/standin_top.sv`) |
| `make tb-partial` | the ingress receiver (`rtl/ingress_rx.sv`) and one link transmitter (`rtl/link_tx.sv`, `rtl/link_phy.sv`) alone, at their pins, with a bad input each |
| `make tb-short` | the self-test and every CI case, with the SRAM T clear shortened for simulation |
| `make tb-long` | 100,000 windows of 512 bytes in random flow order, with the full SRAM T clear |
| `make tb-long-all` | every full-length kind of the design review table as parts side by side, with the per-window latency breakdown of `lane_probe.sv` |

`tb/top/make_cases.py` writes the directed stimuli `tests/cases/tb_*.stim`.
The two random ones come from the reference model's generator.

At 512 bytes a window takes ten cells, so the ingress link itself carries at
most 6.4 Gb/s of payload. `make tb-long TB_LONG_PAYLOAD=560` offers the full
7 Gb/s with windows of ten full cells.
