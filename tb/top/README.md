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
| `engine_rx.sv` | samples a link in the middle of the eye found from the data transitions, aligns words on the training pattern, splits windows, checks length, padding, reserved bits, CRC-32, `LSEQ` and that a `BYPASS` window has no tail, and toggles its status pair at 1 MHz once it has seen 64 training words. During a loss or a reset a window whose length or CRC does not match its header was cut short at the pins, and it is written as `CUT` with its flow and `WSEQ` |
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

When the host may send nothing but closing cells short of units and 11 us
have passed with no cell sent and no unit back, it sends an abort cell of
its own on a channel with no packet open, as the interface note (Window
units) asks. That cell is not in the stimulus. It goes into the stream as it
ran like any other cell, so the model runs its `UNITS` compare and counts it
in 0x0105, and the log names it in a `tb: abort cell` line.

## Losses and resets

Before a loss or a reset the host finishes its cells and waits 2 us, so
every earlier cell has reached clk_core when the event takes effect. Before
a `FLOW_CMD` write it only finishes its cells (see Flow commands and reads). The egress links are still busy and channels still hold open windows
at that point. With `+rx_loss_mid_cell` an ingress loss instead stops the
clock inside the first cell that follows at least 16 idle words, and that
cell is left out of the stream as it ran (it appears there as a comment).
`+rx_loss_after_cell=K` stops the clock once K whole words have followed, at
the pins, the last word of a cell that came after at least 16 idle words. The
loss line of the stream as it ran gives the words that followed each of the
last two whole cells (`RX_LOSS 2 10`), from which the model decides which of
them were taken. `+rx_divider_phase` runs one clock period before the first
word, so the receiver's divider takes its other phase to the words, and
`+plant_loss_words=W` adds W to both counts of the loss line.

With 9 or 10 words behind a cell the interface note leaves it taken or lost.
The model refuses a loss line of 10 and takes 9 as lost, as the testbench's
own pair skews give. A case with `either_outcome` in
`run_cases.py` lets the pins decide: if a window of the cell's flow started
after the loss, the loss line gets 11 words and the window must carry the
cell's own bytes, and otherwise it gets 9. The cell must be the only one of
its flow near the loss.

With `+reset_busy_ns=T` a clk_core, clk_sram or `reset_n` reset does not
wait the 2 us. It follows once clk_core has taken a descriptor of every cell
sent, after a delay between 0 and T ns drawn from the seed, so that it lands
while the lanes and the flow-state engine still work on the last windows.
Every cell must then give a descriptor, so a case with this option sends no
cell that the receiver drops and has no ingress loss before the reset.

A domain reset is a write of its `CONTROL` bit and a write back to 0, and
`STATUS` is read in the next transaction. `RESET all` pulses `reset_n`.
`RESET clk_reg` is a single write of `CONTROL` bit 4, after which the device
holds the clk_reg reset for 5.12 us on its own. While it lasts, a write of 0
to `CONTROL` and a read of `ID` are offered, and the write must be ignored.
The reset must begin within 1 us of the write and end within 10 us of the
transfers offered during it.

A `RESET clk_tx` that a later `RESET_END clk_tx` line releases is held. The
testbench sets `CONTROL` bit 3, waits until both links are out of service,
reads the event log 2 us later and goes on with the stimulus, so an engine
loss can fall inside the reset. `RESET_END` writes the bit back to 0.

The cells after a reset in the stimulus wait in the host, so the first goes
out as soon as the link allows it (eight idle words after `rx_ready` rises).
At each reset end the testbench also offers or watches the first transfer at
the other ports: a QSPI read of `ID` (1 us after the clk_reg reset ends, or in
its first cycle with `+qspi_first_cycle`), the first SRAM T command (it must
be a write of the clear), the first training word on link 0 and the first
credit pulse. The recovery after a reset runs in the background, and every
register access takes a lock, so the sequence goes on meanwhile.

The windows that a loss or reset took with it are found after the run. A
window that the model closed before the event and that was never observed is
written as `DROP` after the event line. For an engine loss or a `clk_tx`
reset, the flows of the `LINK_LOG` events read after it, less the dropped
ones, are written as `LOGGED`. A window that started on the lost link within
2 us of the loss and whose flow is not logged fails the case.

The cases of an engine loss and a clk_tx reset together also check each
cleanup alone, and so does `loss_fifo_windows`. Its `LINK_LOG` events must
name exactly the windows dropped from a link FIFO and the log of every link
leaving service, which holds the last 128 windows that the link started
since its previous cleanup. A `CUT` window started on its link, so it counts
in the log and not as dropped from the FIFO. A loss or reset that finds a
link already out of service writes none for that link. The lost engine's
link must carry no window until its status has toggled for 20 us.
`plant_second_log` expects the first cleanup's events again at the second,
and `plant_qualify_us` a longer qualification, so that both checks are seen
to fail.

A cleanup may still be writing `LINK_LOG` events when the testbench takes
`EVENT_COUNT`, so after an engine loss and after a `clk_tx` reset a read of
the log that found events is followed by another.

## Timed losses and resets

Some cases need a loss or a reset at a chosen point of the traffic. The
times are taken from the engine models, which note the start and length of
every window once its first four words are in and the first training word
after a window.

| Plusarg | Effect |
|---|---|
| `+link_masks=A,B,...` | writes the link enable bits A once both links are in service and the next mask at every `DRAIN` line, so that a case can fill one link's log alone. Every later `CONTROL` write of a reset keeps the bits as they stand. While a mask of 0 stands, the windows that wait are kept out of the 10 us limit. |
| `+cells_after_loss_ns=T` | the cells behind a `LINK_LOSS` line go T ns after the first training word on the lost link, while its cleanup runs. The event log is read in the background, before the next line that is not a cell or idle words. |
| `+cells_after_hold_ns=T` | a `LINK_LOSS` line gives the engine's status one last edge and holds it still, and the cells behind the line go T ns after that edge, so that they reach the device before it finds the loss (2.02 us after the edge). The line enters the stream as it ran at the first training word, behind the cells that ended at the pins before it. The event log is read as with `+cells_after_loss_ns`. |
| `+mask_before_loss_ns=T` | the next mask of `+link_masks` is written at the next `LINK_LOSS` line instead of a `DRAIN` line, with the SCK edge of its last data nibble T ns before the loss is found (2.02 us after the last status edge). The run reports how long before the first training word it was written. |
| `+latency_through_loss` | every window is held to the 10 us limit across an engine loss, which must then find the other link in service with no other loss or reset under way |
| `+cells_at_reset_end` | the cells behind a `clk_tx` reset go as the reset ends, and `STATUS` is read meanwhile |
| `+loss_in_window=BYTES` | a `LINK_LOSS` line waits until the host has sent every cell and holds the engine's status still as soon as a window of at least BYTES payload bytes starts on the link |
| `+loss_at_window_end=W` | a `LINK_LOSS` line waits until the host has sent every cell and gives the engine's status one last edge, so that the first training word comes -1 to W words (drawn per loss) after the end at the pins of the first window that starts after that. The window must last longer than a loss takes to be found (about 2.1 us). The time from the last edge to the first training word is measured at each loss and taken for the next, and the run reports where each loss landed. |
| `+reset_cut_ns=MAX` | every `clk_tx` reset of the stream begins 25 to MAX ns (drawn per reset; a reset in the 3.3 ns after a window's end counts it as discarded, and the write's lead varies by a clk_reg period) before the end at the pins of the first window that starts after the host's last cell. The lead from the start of the `CONTROL` write to the reset is measured at each reset and taken for the next, and the stream goes on once both links are back in service. |
| `+sent_per_link` | 0x010B and 0x010C must equal the whole windows that engine 0 and engine 1 received since the counters were last cleared. A `CUT` window is not sent. |
| `+tail_flip_drain=N` | at the N-th `DRAIN` line, once the device has settled, one data bit of each of the 16 SRAM B tail words of the stream's first flow is flipped through `zbt_sram`'s backdoor, with the parity bits left as they were |

The drawn values come from a generator of their own, seeded by `+seed`.

## Ports in reset

`tb_top.sv` holds one assertion per port that nothing is taken while the
logic behind it is in reset: pool writes (clk_rx), descriptors, `FLOW_CMD`,
SRAM commands and the in-service state (clk_core), credit pulses (`rx_ready`
low or clk_core in reset), `qspi_io` drive and register writes (clk_reg),
SRAM T and B pins (`ce_n` high, DQ released) and window words on either link
(clk_tx). The resets are internal, so the assertions reach them by
hierarchical reference, and each applies from the second edge that sees its
reset. `+plant_reset=PORT` forces one transfer at that port during the
start-up reset and stops the run, so that each assertion is seen to fail.

With `+credit_edge_check`, a change of `crd_cell`, `crd_win` or `rx_ready` at
a rising `crd_clk` edge fails. The host model takes the three lines as they
stood just before the rising edge.

## Recovery times

After an ingress loss the time runs from the clock's return, after an engine
loss from the engine's first status edge once it has relocked. The engine
model relocks after 64 training words, about 1 us after its release, which is
the model's figure and not an engine's. From that point the testbench reports
`rx_ready`, the first cell and the first window. After an ingress loss the
first cell is the first fault-free `SOP` cell, which the device takes in any
channel state, and the first window the first on either link after it. After
an engine loss the ingress never stopped, so any cell counts, and the first
window is the first on that link. Each must come within `+recovery_limit_us`, 100 by
default. The first window after an ingress loss is held to the limit only if
both links were in service when the clock returned.

With `+irq_checks`, `IRQ_ENABLE` holds every loss and recovery bit, and
after each loss and recovery `irq_n` must fall, the `IRQ_STATUS` bit must be
set, and a write of 1 must clear it.

## Registers

`+register_tour` reads or writes every register of the interface while the
cells flow, after `+tour_after_cells` cells: `ID`, `VERSION` twice,
`CONTROL` read and written back, `STATUS`, `IRQ_ENABLE` with `irq_n` against
the event-log bit, a write of bypass mode, one of normal mode and a read
(`FLOW_CMD` commands 3, 2 and 0) to a flow that the stimulus never names,
`FLOW_CMD_STATUS` and the answer registers, `EVENT_COUNT`, `EVENT_LOST`, the
event log, every counter, and unlisted addresses, which must read 0 after a
write of all ones. Every counter must read at least as much at the end as in
mid-traffic. Counters 0x0117, 0x0118 and 0x011D to 0x011F must read 0, which
also holds for a link underrun counter placed there, because no window may
have a gap at the pins.

`+latency_register` checks register 0x0116 after the tour and at the end,
and `+latency_poll_us=T` reads it every T us as well. A read may report the
windows that started after the previous read's address phase less 1 us and
must report those that started after the previous read's address phase and
1 us or more before its own. Its value times 11.111 ns must lie 60 to 190 ns
below the largest latency at the pins of those windows, as the interface
note bounds it, 0xFFFF stands for 728 us or more, and a read with no window
must give 0. A second read at the end must give 0. `+expect_saturated`
fails a run in which no read gave 0xFFFF.

`+latency_samples` pairs every latency sample, taken where the scheduler
hands it to the register block, with the window that started on its link,
in order, and holds each pair to the same bound. The run prints the range
of `L - R x 11.111 ns`. `+plant_latency_offset=NS` moves both bounds by NS,
so that both checks are seen to fail. The pairing assumes that no link loses
windows. The taps also check that every lane queue entry reaches its lane
unchanged and in order, and report the cycles in which the cell path waited
and a lane queue or job queue was full. `+expect_lane_full` fails a run in
which no queue was ever full.

`VERSION` is read at start-up and must be 0x00000101. `+plant_version`
expects another value and stops the run.

Counters 0x0100 to 0x0115 and 0x0119 to 0x011C go into the observed file
for the compare. `+plant_statistic=ADDR` (hex) takes one more than the
counter holds, so that the compare of that counter is seen to fail.

## Link enable and FLOW_CMD while busy

`+link_off_mask=M` clears the `CONTROL` enable bits of the links in M once
`+link_off_after_cells` cells have been sent and sets them again after
`+link_off_us`. A disabled link may start windows from its FIFO for 14 us
(8 KB at 600 B/us) and none after that, both links stay in service, no loss
or recovery bit of `IRQ_STATUS` is set, a link left enabled takes windows
meanwhile, and every disabled link must take a window after its bit is set
again. With both bits clear the windows that wait are kept out of the 10 us
limit. `+plant_link_checked=M` checks the links in M as disabled instead.

`+busy_command_after_cells=N` writes a read of the stream's first flow once
N cells are sent and a lane queue is full, and at once an invalidation of
its second flow. The read is busy until its answer, which waits behind the
full queue, so 0x0115 must count one ignored write and clk_core must never
take the second command. The stream as it ran holds the read only, and its
answer and the model's windows of both flows show whether each write was
applied.

A case with `event_limit` compares only the first 512 of the model's events
and passes `+events_lost` to the testbench, which checks `EVENT_COUNT`,
`IRQ_STATUS` bit 1 and `EVENT_LOST` (read twice, the second read 0).

## Flow commands and reads

A `FLOW_CMD` line waits until the host has sent every cell before it, until
the read before it has been collected, and until `FLOW_CMD_STATUS` shows busy
clear. The write then follows, and the stream goes on once clk_core has
taken the command (`flow_cmd_valid` and `flow_cmd_ready` at the top level),
so that every later cell comes after it in its flow's order. Every write is
listed before it starts, and the takes are matched with the listed writes in
order by flow and command. A command that clk_core takes and nobody wrote
fails the run, and so does a stream command not taken within 100 us.

A read's answer is collected in the background. The testbench polls
`FLOW_CMD_STATUS` until busy clears, then reads 0x0012 to 0x0017 in the same
hold of the port, so that no reset or later read comes between, and writes a
`FLOW_READ` record: `done` (bit 1), `aborted` (bits 1 and 2), or `dropped`
when a clk_reg reset or `reset_n` began while the read was open. The tag in
bits 7:4 must be the testbench's own count of reads since `reset_n`, and a
read must be answered within 10 us unless a loss, a reset or a held link came
between. `run_cases.py` writes `READ_END tag status` into the stream as it
ran after the first reset behind an aborted or dropped read that ends reads
that way, and a read ended with no such reset fails the case.
`+plant_read_tag=N`, `+plant_read_bytes` and `+plant_read_limit_ns=T` shift
the expected tag, add one to a reported byte count and tighten the limit, so
that each check is seen to fail.

A `FLOW_CMD` line right after a `RESET` line is written in the first register
cycle after the reset ends: right behind the `CONTROL` write that ends a
domain reset, or once the clk_reg reset of `CONTROL` bit 4 or `reset_n` has
ended. A read still open at a clk_core or clk_sram reset is collected first,
while the reset is held, so that its aborted answer is never read after the
new command.

A `STATE flow word value` line settles the device (no credit moving for
10 us) and writes the word into the SRAM T model at word `8 flow + word`,
with its byte parity on DQ 35 to 32, through `zbt_sram`'s backdoor. A run of
`STATE` lines settles once.

`+full_rate_commands=L` writes mode commands back to back, one per QSPI write
(1.24 us), from the first cell to the end of the stream, to 64 flows of lane
L (of any lane for L = 4) that the stimulus never names. Each flow toggles
between bypass and normal. A write that finds the one before it still busy
is ignored, and the takes show which. Only the taken commands enter the
stream as it ran, each at its take, and 0x0115 must equal the writes never
taken. The model's figure for 0x0115 is then left out of the compare.

## Timed FLOW_CMD

With `+command_after_cell_ns=T` a `FLOW_CMD` line that directly follows a
cell of its own flow is timed from that cell: the rising SCK edge of the
write's last data nibble comes T ns after the end of the cell's last word at
the pins, which the interface note's 65 ns rule refers to. The write starts
once the cell is out and reaches that edge 1.08 us later, so a smaller T
comes late by the difference. Such a write neither reads busy first nor
waits for the background checks, and a write that finds busy set fails as
never taken.

The write claims the register port, and no other transaction starts until it
is done. The claim is made once the cell is out, or already at a `LINK_LOSS`
line whose cells lead up to the command, so that a loss read in the
background with `+cells_after_loss_ns` starts its reads after the write. The
run reports the edge against the cell and the loss, how many of the cells
sent before it had not yet given a descriptor at the edge and when clk_core
took the command, and whether a lane queue was full at the edge.

With `+command_behind_cells` a run fails when every cell sent before such a
write had given a descriptor by that edge, because the order is then
settled before the command arrives. The stream must hold no cell that the
receiver drops. `+mask_after_command_us=T` writes the next mask of
`+link_masks` T us after every timed write, without waiting for clk_core to
take the command, so that a case can hold both links disabled around it.

## Measurements

Latency runs from the start of the closing cell's last bit on the latest pair
to the first header bit at the link pins. Windows held up by a loss or reset
are counted apart and are not held to the 10 us limit, except across the
loss of one engine link with `+latency_through_loss`. The payload rate is
the payload received over the time from the first cell sent to the end of the
last window.

## Running

| Target | Content |
|---|---|
| `make tb-selftest` | loopback of the link and host models without the design, each check once on a bad input (CRC, payload byte, credit return, a cell credit beyond the 32 slots of the receiver, header parity, pair order), and two cases of `tb_top` on a behavioural stand-in for the design (`selftest/standin_top.sv`) |
| `make tb-partial` | the ingress receiver (`rtl/ingress_rx.sv`) and one link transmitter (`rtl/link_tx.sv`, `rtl/link_phy.sv`) alone, at their pins, with a bad input each |
| `make tb-short` | the self-test and every CI case, with the SRAM T clear shortened for simulation |
| `make tb-open` | the cases that fail on the present design, kept as listed misses (see the verification note) |
| `make tb-reset-full` | a clk_core reset in mid-traffic with the full SRAM T clear at start-up and after the reset |
| `make tb-long` | 100,000 windows of 512 bytes in random flow order, with the full SRAM T clear |
| `make tb-long-all` | every full-length kind of the design review table as parts side by side, with the per-window latency breakdown of `lane_probe.sv`, the bypass, mode-write and storm kinds included |

`tb/top/make_cases.py` writes the directed stimuli `tests/cases/tb_*.stim`.
The two random ones come from the reference model's generator.

At 512 bytes a window takes ten cells, so the ingress link itself carries at
most 6.4 Gb/s of payload. `make tb-long TB_LONG_PAYLOAD=560` offers the full
7 Gb/s with windows of ten full cells.
