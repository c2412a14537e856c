#!/usr/bin/env python3
"""Runs top-level testbench cases and checks them against the reference model."""
import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

from normalizer_ref.formats import (CAUSES, LOSS_LOST_BELOW, LOSS_TAKEN_WORDS, STATISTICS,  # noqa: E402
                                    WINDOWS_SENT_SUM, cell_words)

MODEL_ENV = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"), PYTHONDONTWRITEBYTECODE="1")

# Losses and resets after which windows can be lost, and those that log flows.
DROPPING = re.compile(r"^(LINK_LOSS \d|RESET (clk_tx|clk_core|clk_sram|all))$")
LOGGING = re.compile(r"^(LINK_LOSS \d|RESET clk_tx)$")
CONTEXT_CLEARING = re.compile(r"^RESET (clk_core|clk_sram|all)$")
LINK_LOG = 11
# Resets that end a read still outstanding, by how it ends
READ_ENDING = {"aborted": ("clk_core", "clk_sram"), "dropped": ("clk_reg", "all")}
LOG_SPAN_PS = 2_000_000           # windows this close to an engine's loss must be logged
FULL_RATE_MEAN = 512              # mean window payload from which the full rate is due
EVENT_LOG = 512                   # entries of the event log


class Case:
    def __init__(self, name, stimulus, binary="top", plusargs=(), expect=None, sections=("--all",),
                 rate_rule=False, uncounted=(), event_limit=None, need_disc=False, plant=None,
                 either_outcome=False):
        self.name = name
        self.stimulus = stimulus if os.path.isabs(stimulus) else os.path.join(CASES, stimulus + ".stim")
        self.binary = binary
        self.plusargs = list(plusargs)
        self.expect = expect              # text a failing run must print, None for a pass
        self.sections = list(sections)
        self.rate_rule = rate_rule        # check the rate only where the full rate is due
        self.uncounted = list(uncounted)  # statistics that the model cannot predict for this case
        self.event_limit = event_limit    # the event log keeps only this many of the model's events
        self.need_disc = need_disc        # a window with DISC must follow the first loss
        self.plant = plant                # as-run change that the compare must catch, see plant_as_run
        self.either_outcome = either_outcome  # a cell that a loss may take or lose, see settle_outcome


LOOP = ("--balances",)

# Every latency sample paired with its window at the pins, and the register
# read at the end of the tour and of the run
LATENCY_CHECKS = ["+latency_register", "+latency_samples"]

# A clk_reg reset in mid-traffic lets windows closed before it be counted
# as sent after it, bypass windows too.
RESET_REG_UNCOUNTED = [WINDOWS_SENT_SUM, "0x0119", "0x011A"]

# Link 0 disabled for 60 us in mid-traffic
LINK_ENABLE = ["+link_off_mask=1", "+link_off_after_cells=1200", "+link_off_us=60"]

# A FLOW_CMD written 1.22 us after the closing cell of its flow's window
# while link 0's log is worked through, and 1.5 us after it while a lane
# queue holds up the cell path, must come after that window.
COMMAND_AFTER_LOSS = ["+link_masks=1,2,3", "+cells_after_loss_ns=240", "+command_after_cell_ns=1220",
                      "+command_behind_cells"]
COMMAND_LANE_FULL = ["+link_masks=3,0,3", "+command_after_cell_ns=1500", "+mask_after_command_us=20",
                     "+command_behind_cells", "+expect_lane_full"]

# Windows that close while link 0's cleanup invalidates 191 flows of one
# lane, with link 1 enabled about 0.15 us before the loss is found, must
# meet the 10 us limit.
CLEANUP_LATENCY = ["+link_masks=1,3", "+mask_before_loss_ns=150", "+cells_after_hold_ns=400",
                   "+latency_through_loss"]

# An engine loss and a clk_tx reset of the same link in either order
QUALIFY_PS = 20_000_000           # status edges needed before a link is back in service
LOG_WINDOWS = 128                 # a link's log of windows granted since its last cleanup


class OverlapCase(Case):
    """A case that also checks each cleanup's LINK_LOG events against the
    windows that the links leaving service had carried, and each engine's
    return to service. plant_second_log expects the first cleanup's events
    again at the second, plant_qualify_us a longer qualification."""

    def __init__(self, name, stimulus, plant_second_log=False, plant_qualify_us=None, **options):
        super().__init__(name, stimulus, **options)
        self.plant_second_log = plant_second_log
        self.qualify_ps = QUALIFY_PS if plant_qualify_us is None else int(plant_qualify_us * 1_000_000)

SELFTEST = [
    Case("loop", "tb_loop", "loop", sections=LOOP),
    Case("loop_bad_crc", "tb_loop", "loop", ["+bad_crc=3"], expect="CRC", sections=LOOP),
    Case("loop_bad_byte", "tb_loop", "loop", ["+wrong_byte=2"], expect="payload byte", sections=LOOP),
    Case("loop_bad_credit", "tb_loop", "loop", ["+withhold_credit=7"], expect="idle credit balance",
         sections=LOOP),
    Case("loop_extra_credit", "tb_loop", "loop", ["+extra_cell_credits=1"],
         expect="host holds 33 cell credits, more than the 32 slots", sections=LOOP),
    Case("loop_bad_parity", "tb_loop_hpar", "loop", expect="header parity", sections=LOOP),
    Case("loop_bad_pairs", "tb_loop", "loop", ["+swap_pairs"], expect="received as", sections=LOOP),
    Case("standin_smoke", "tb_smoke", "standin", sections=LOOP),
    Case("standin_stall", "tb_lane", "standin", ["+stall_percent=30"], sections=LOOP),
]

INGRESS = [
    Case("ingress_smoke", "tb_smoke", "ingress"),
    Case("ingress_interleave", "tb_interleave", "ingress"),
    Case("ingress_stall", "tb_interleave", "ingress", ["+stall_percent=40"]),
    Case("ingress_bad_hpar", "tb_loop_hpar", "ingress", expect="descriptor"),
]

EGRESS = [
    Case("egress_smoke", "tb_smoke", "egress", sections=()),
    Case("egress_interleave", "tb_interleave", "egress", sections=()),
    Case("egress_bad_entry", "tb_smoke", "egress", ["+flip_entry=40"], expect="CRC", sections=()),
]

SHORT = [
    Case("smoke", "tb_smoke"),
    Case("interleave", "tb_interleave"),
    Case("short", "tb_short"),
    Case("split", "tb_split"),
    Case("stall", "tb_interleave", plusargs=["+stall_percent=40", "+stall_max=24"]),
    Case("lane", "tb_lane"),
    Case("flow_cmd", "tb_flow_cmd"),
    Case("random", "tb_random"),
    Case("random_lane", "tb_random_lane", plusargs=["+stall_percent=20"]),
    Case("err_hpar_closing", "tb_err_hpar_closing"),
    Case("err_hpar_middle", "tb_err_hpar_middle"),
    Case("err_ppar", "tb_err_ppar"),
    Case("err_sop_open", "tb_err_sop_open"),
    Case("err_abort", "tb_err_abort"),
    Case("err_sop_open_storm", "tb_err_sop_open_storm", event_limit=512),
    Case("err_sop_open_new_flows", "tb_storm_new_flows", event_limit=512),
    Case("reset_rx", "tb_reset_rx"),
    Case("reset_core", "tb_reset_core"),
    Case("reset_sram", "tb_reset_sram", plusargs=["+credit_edge_check"]),
    Case("reset_tx", "tb_reset_tx"),
    Case("reset_all", "tb_reset_all"),
    Case("rx_loss", "tb_rx_loss"),
    Case("link_loss", "tb_link_loss"),

    # Loss and recovery times at the pins
    Case("rx_loss_cell", "tb_rx_loss_cell", plusargs=["+rx_loss_mid_cell", "+irq_checks"], need_disc=True),
    Case("rx_loss_cell_limit", "tb_rx_loss_cell", plusargs=["+rx_loss_mid_cell", "+recovery_limit_us=20"],
         expect="recovery of the ingress clock: no"),
    Case("link_recovery", "tb_link_recovery", plusargs=["+irq_checks"], need_disc=True),
    Case("double_loss", "tb_double_loss", plusargs=["+irq_checks"], need_disc=True),

    # A cell needs 11 words of forwarded clock behind it at the pins to be
    # taken, and is lost with 9 or fewer at either phase of the receiver's
    # divider. The plant claims 9 more words at the loss, so that the model
    # takes the cell that the design lost.
    Case("rx_loss_back_to_back", "tb_rx_loss_back_to_back", plusargs=["+rx_loss_after_cell=2", "+irq_checks"],
         need_disc=True),
    Case("rx_loss_after_eleven", "tb_rx_loss_back_to_back", plusargs=["+rx_loss_after_cell=11"], need_disc=True),
    Case("rx_loss_after_nine", "tb_rx_loss_back_to_back", plusargs=["+rx_loss_after_cell=9", "+rx_divider_phase"],
         need_disc=True),
    Case("plant_rx_loss_words", "tb_rx_loss_back_to_back", plusargs=["+rx_loss_after_cell=2", "+plant_loss_words=9"],
         expect="cells_accepted"),

    # Registers in mid-traffic
    Case("reg_traffic", "tb_reg_traffic", plusargs=["+register_tour", "+tour_after_cells=150", "+latency_register"]),
    Case("reg_overflow", "tb_reg_overflow", plusargs=["+leave_events"], event_limit=512,
         sections=("--statistics", "--balances")),

    # A clk_reg reset lets windows closed before it be counted as sent after it.
    Case("reset_reg", "tb_reset_reg", uncounted=[WINDOWS_SENT_SUM]),
    Case("reset_reg_first", "tb_reset_reg", plusargs=["+qspi_first_cycle"], uncounted=[WINDOWS_SENT_SUM]),

    # Latency samples and the register against the pins, link enable, a loss
    # behind a cell, and the checks seen failing on planted expectations
    Case("lane_windows", "tb_lane_windows", plusargs=LATENCY_CHECKS + ["+latency_poll_us=10"]),
    Case("link_enable", "tb_link_enable", plusargs=LINK_ENABLE + LATENCY_CHECKS + ["+latency_poll_us=20"]),
    Case("links_stopped", "tb_links_stopped",
         plusargs=["+link_off_mask=3", "+link_off_after_cells=800", "+link_off_us=760", "+latency_poll_us=50",
                   "+expect_saturated"] + LATENCY_CHECKS),
    Case("plant_latency_offset", "tb_smoke", plusargs=LATENCY_CHECKS + ["+plant_latency_offset=150"],
         expect="latency sample of link"),
    Case("plant_link_enable", "tb_link_enable", plusargs=LINK_ENABLE + ["+plant_link_checked=2"],
         expect="link 1: window started"),
    Case("plant_version", "tb_loop", plusargs=["+plant_version"], expect="VERSION reads"),

    # A transfer forced at each port during the start-up reset
    *[Case(f"plant_{port}", "tb_loop", plusargs=[f"+plant_reset={port}"], expect=text) for port, text in (
        ("ingress", "pool word written while clk_rx is in reset"),
        ("descriptor", "descriptor taken while clk_core is in reset"),
        ("credit", "credit port: pulse while rx_ready is low"),
        ("qspi", "qspi_io driven while clk_reg is in reset"),
        ("register", "register write taken while clk_reg is in reset"),
        ("flow_cmd", "FLOW_CMD: command taken while clk_core is in reset"),
        ("sram_command", "SRAM controller: command taken while clk_core is in reset"),
        ("sram", "SRAM T: command or DQ driven while clk_sram is in reset"),
        ("sram_b", "SRAM B: command or DQ driven while clk_sram is in reset"),
        ("link", "window word sent while clk_tx is in reset"),
        ("status", "link in service while clk_core is in reset"))],

    # Bypass mode, flow reads and invalidation marks
    Case("bypass", "tb_bypass"),
    Case("mode_change", "tb_mode_change"),
    Case("read_counts", "tb_read_counts"),
    Case("reserved_mode", "tb_reserved_mode"),
    Case("error_reads", "tb_error_reads"),
    Case("read_reset_core", "tb_read_reset_core"),
    Case("read_reset_reg", "tb_read_reset_reg", uncounted=[WINDOWS_SENT_SUM]),
    Case("bypass_losses", "tb_bypass_losses", need_disc=True),
    Case("reset_mode_writes", "tb_reset_mode_writes", uncounted=RESET_REG_UNCOUNTED),
    Case("reset_reads", "tb_reset_reads", uncounted=RESET_REG_UNCOUNTED),
    Case("storm_lanes", "tb_storm_lanes", plusargs=LATENCY_CHECKS + ["+full_rate_commands=4"], event_limit=512),
    Case("storm_lane", "tb_storm_lane", plusargs=LATENCY_CHECKS + ["+full_rate_commands=2"], event_limit=512),
    # The lane queue fills behind SOP_OPEN errors of the flows in it.
    Case("lane_fill", "tb_lane_fill", plusargs=LATENCY_CHECKS + ["+latency_poll_us=10", "+expect_lane_full"]),
    # The read before the ignored write is busy until its answer, which waits
    # behind the full lane queue.
    Case("flow_cmd_busy", "tb_flow_cmd_busy", plusargs=["+busy_command_after_cells=200"], uncounted=["0x0115"]),
    Case("plant_busy_ignored", "tb_flow_cmd_busy", plusargs=["+busy_command_after_cells=200", "+plant_statistic=115"],
         uncounted=["0x0115"], expect="ignored FLOW_CMD writes"),
    Case("plant_read_bytes", "tb_read_counts", plusargs=["+plant_read_bytes"], expect="bytes differs"),
    Case("plant_read_tag", "tb_bypass", plusargs=["+plant_read_tag=1"], expect="gives tag"),
    Case("plant_read_limit", "tb_read_counts", plusargs=["+plant_read_limit_ns=100"], expect="still busy"),
    Case("plant_read_end", "tb_read_reset_core", plant="read_end", expect="status differs"),
    Case("plant_reset_command", "tb_reset_mode_writes", plant="reset_command", uncounted=RESET_REG_UNCOUNTED,
         expect="FLAGS"),
    Case("plant_mode_write", "tb_mode_change", plant="mode_write", expect="FLAGS"),
    Case("plant_state", "tb_reserved_mode", plant="state", expect="mode differs"),
    Case("plant_bypass_statistic", "tb_bypass", plusargs=["+plant_statistic=11A"], expect="0x011A"),
    Case("plant_storm_latency", "tb_storm_lanes", plusargs=["+full_rate_commands=4", "+plant_latency_limit_ns=1500"],
         event_limit=512, expect="from closing cell to first header bit"),

    # An engine loss and a clk_tx reset of link 0 in both orders, and the
    # cleanup and return checks seen failing on planted expectations
    OverlapCase("tx_loss_then_reset", "tb_tx_loss_then_reset"),
    OverlapCase("tx_reset_then_loss", "tb_tx_reset_then_loss"),
    OverlapCase("plant_tx_loss_then_reset", "tb_tx_loss_then_reset", plant_second_log=True,
                expect="LINK_LOG events, expected"),
    OverlapCase("plant_tx_reset_then_loss", "tb_tx_reset_then_loss", plant_second_log=True,
                expect="LINK_LOG events, expected"),
    OverlapCase("plant_tx_qualify", "tb_tx_reset_then_loss", plant_qualify_us=30,
                expect="back in service"),

    # Link cleanups at the loss, window fates near a loss or a clk_tx reset,
    # and a tail that an invalidation leaves unused
    Case("loss_logged_flows", "tb_loss_logged_flows", plusargs=["+link_masks=1,3", "+cells_after_loss_ns=800"],
         need_disc=True),
    Case("tx_reset_full_logs", "tb_tx_reset_full_logs", plusargs=["+link_masks=1,2,3", "+cells_at_reset_end"]),
    Case("tx_reset_cut", "tb_tx_reset_cut", plusargs=["+link_masks=1", "+reset_cut_ns=200", "+sent_per_link"]),
    Case("loss_window_end", "tb_loss_window_end",
         plusargs=["+link_masks=2", "+loss_at_window_end=4", "+sent_per_link"]),
    Case("tail_parity_unused", "tb_tail_parity_unused", plusargs=["+tail_flip_drain=1"]),
    OverlapCase("loss_fifo_windows", "tb_loss_fifo_windows", plusargs=["+link_masks=1", "+loss_in_window=2000"]),

    # The invalidation written once link 0's cleanup is over finds the
    # closing cell taken, so the check that the case holds up the cell
    # path is seen to fail.
    Case("plant_command_order", "tb_command_after_loss",
         plusargs=COMMAND_AFTER_LOSS[:2] + ["+command_after_cell_ns=12000", "+command_behind_cells"],
         expect="had given a descriptor"),
]

# Work in progress at a reset or loss, and an error burst
WORK = [
    # The resets land while the flow-state engine writes back.
    Case("reset_in_work", "tb_reset_in_work", plusargs=["+reset_busy_ns=1500", "+timeout_us=800"]),
    # 9 words behind the lone cell: its window is either absent or its own bytes.
    Case("rx_loss_last_word", "tb_rx_loss_last_word", plusargs=["+rx_loss_after_cell=9"], either_outcome=True),
    Case("rx_loss_last_word_phase", "tb_rx_loss_last_word", plusargs=["+rx_loss_after_cell=9", "+rx_divider_phase"],
         either_outcome=True),
    # The same cell at the count where the divider phase decides
    Case("rx_loss_last_word_ten", "tb_rx_loss_last_word", plusargs=["+rx_loss_after_cell=10"], either_outcome=True),
    Case("rx_loss_last_word_ten_phase", "tb_rx_loss_last_word",
         plusargs=["+rx_loss_after_cell=10", "+rx_divider_phase"], either_outcome=True),
    # The burst leaves every unit owed, and traffic must resume with every
    # credit back.
    Case("hpar_burst", "tb_hpar_burst", plusargs=["+timeout_us=500"]),
]
SHORT += WORK

# A FLOW_CMD's place behind cells that wait for the cell path, and the
# latency of windows that close during a link clean-up
SHORT += [
    Case("command_after_loss", "tb_command_after_loss", plusargs=COMMAND_AFTER_LOSS),
    Case("command_lane_full", "tb_command_lane_full", plusargs=COMMAND_LANE_FULL),
    Case("read_lane_full", "tb_read_lane_full", plusargs=COMMAND_LANE_FULL),
    Case("cleanup_latency", "tb_cleanup_latency", plusargs=CLEANUP_LATENCY),
    Case("cleanup_latency_lane", "tb_cleanup_latency_lane", plusargs=CLEANUP_LATENCY),
]

# Cases that fail on the present design and are kept as listed misses
OPEN = []

# The full SRAM T clear after a clk_core reset, on the full-length build
RESET_FULL = [
    Case("reset_core_full", "tb_reset_core_full", plusargs=["+timeout_us=20000", "+ready_timeout_us=12000"]),
]


def run(command, log, env=None, timeout=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            stream.write(f"\ntime-out after {timeout} s\n")
            return 124


# OBSERVED FILE
def read_raw(path):
    windows, rest, marks = [], [], []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "W":
                link, start, finish, latency = (int(float(text)) for text in fields[1:5])
                data = bytes.fromhex(fields[5])
                windows.append(dict(link=link, start=start, finish=finish, latency=latency, data=data,
                                    flow=int.from_bytes(data[4:8], "big"),
                                    wseq=int.from_bytes(data[8:12], "big")))
            elif fields[0] == "#":
                marks.append((int(fields[2]), " ".join(fields[4:])))
            else:
                rest.append(fields)
    windows.sort(key=lambda window: window["start"])
    return windows, rest, marks


def read_answers(rest):
    """READ records of the raw file in the order of their writes."""
    reads = [fields for fields in rest if fields[0] == "READ"]
    reads.sort(key=lambda fields: int(float(fields[11])))
    return reads


def write_observed(path, windows, rest):
    lines = []
    for window in windows:
        data = window["data"]
        lines.append(f"WINDOW {window['flow']} {window['wseq']} {data[0]} {data[12]} "
                     f"{int.from_bytes(data[2:4], 'big')} {data.hex()}")
    lines.extend("FLOW_READ " + " ".join(fields[1:11]) for fields in read_answers(rest))
    statistics = {}
    for fields in rest:
        if fields[0] == "EVENT":
            word = int(fields[1], 16)
            cause = (word >> 27) & 0xF
            known = (word >> 20) & 1
            lines.append(f"EVENT {word:08x} {CAUSES.get(cause, f'cause{cause}')} {(word >> 21) & 0x3F} "
                         f"{known} {word & 0x1FFFF if known else 0}")
        elif fields[0] == "EVENT_CLEAR":
            lines.append("EVENT_CLEAR")
        elif fields[0] == "STAT":
            statistics[int(fields[1], 16)] = int(fields[2])
        elif fields[0] == "BALANCE":
            lines.append(" ".join(fields))
    for address, name in sorted(STATISTICS.items()):
        if address in statistics:
            lines.append(f"STAT 0x{address:04X} {statistics[address]} {name}")
    if 0x010B in statistics and 0x010C in statistics:
        lines.append(f"STAT {WINDOWS_SENT_SUM} {(statistics[0x010B] + statistics[0x010C]) & 0xFFFFFFFF} "
                     "windows_sent")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# AS-RUN STIMULUS
def read_expected_closes(path):
    """Closing line of every window the model expects, keyed by flow and WSEQ."""
    closes = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "CLOSE":
                closes.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[6])))
    return closes


def complete_as_run(sent_path, run_path, expected_path, windows, rest, notes):
    """Adds DROP and LOGGED lines for what the losses and resets took with them."""
    with open(sent_path) as stream:
        lines = stream.read().splitlines()
    points = []                       # (line number, text, time in ps)
    time_ps = 0
    for number, line in enumerate(lines, start=1):
        if line.startswith("# at "):
            time_ps = int(line.split()[2])
        elif line and not line.startswith("#"):
            points.append((number, line, time_ps))

    events = []
    for fields in rest:
        if fields[0] == "EVENT":
            events.append((int(fields[2]) if len(fields) > 2 else 0, int(fields[1], 16)))

    # Observed windows are keyed by flow, WSEQ and the count of context
    # clears before them, because a clk_core reset starts every WSEQ again.
    clears = [time_ps for _, line, time_ps in points if CONTEXT_CLEARING.match(line)]
    clear_lines = [number for number, line, _ in points if CONTEXT_CLEARING.match(line)]
    seen = set()
    for window in windows:
        era = sum(1 for time_ps in clears if time_ps <= window["start"])
        seen.add((window["flow"], window["wseq"], era))

    closes = read_expected_closes(expected_path)
    dropped = set()
    additions = {}
    disturbances = [(number, line, time_ps) for number, line, time_ps in points if DROPPING.match(line)]
    for index, (number, line, time_ps) in enumerate(disturbances):
        drops = []
        for _, flow, wseq, close_line in closes:
            era = sum(1 for clear in clear_lines if clear < close_line)
            key = (flow, wseq, era)
            if close_line < number and key not in seen and key not in dropped:
                dropped.add(key)
                drops.append((flow, wseq))
        logged = []
        if LOGGING.match(line):
            # A command written right after the reset comes before the event
            # log is read, so neither its mark nor the cells and idle words
            # behind it end the reset's events.
            following = [point[2] for point in points if point[2] > time_ps and point[0] > number
                         and not point[1].startswith(("FLOW_CMD", "CELL", "IDLE"))]
            until = following[0] if following else float("inf")
            log_flows = collections.Counter(word & 0x1FFFF for at, word in events
                                            if time_ps <= at <= until and (word >> 27) & 0xF == LINK_LOG)
            log_flows.subtract(collections.Counter(flow for flow, _ in drops))
            logged = sorted((+log_flows).elements())
            links = [int(line.split()[1])] if line.startswith("LINK_LOSS") else [0, 1]
            for window in windows:
                if window["link"] in links and abs(window["start"] - time_ps) <= LOG_SPAN_PS \
                        and window["start"] <= time_ps + LOG_SPAN_PS and window["flow"] not in logged:
                    notes.append(f"flow {window['flow']} started on link {window['link']} "
                                 f"{(window['start'] - time_ps) / 1000:.0f} ns from '{line}' but was not logged")
        additions.setdefault(number, []).extend([f"DROP {flow} {wseq}" for flow, wseq in drops]
                                                + [f"LOGGED {flow}" for flow in logged])
        if drops or logged:
            notes.append(f"'{line}' at {time_ps / 1e6:.1f} us: {len(drops)} windows dropped, "
                         f"{len(logged)} flows logged")

    # A read that a reset ended gets a READ_END line after the first reset
    # behind it that ends reads that way.
    read_lines = [number for number, line, _ in points if re.fullmatch(r"FLOW_CMD \d+ 0", line)]
    answers = read_answers(rest)
    if len(answers) != len(read_lines):
        notes.append(f"{len(read_lines)} reads in the stream as it ran, {len(answers)} answers collected, "
                     "so a read ended with no reset")
    for read_line, fields in zip(read_lines, answers):
        tag, status = fields[1], fields[3]
        if status not in READ_ENDING:
            continue
        ending = next((number for number, line, _ in points if number > read_line
                       and re.fullmatch(r"RESET (%s)" % "|".join(READ_ENDING[status]), line)), None)
        if ending is None:
            notes.append(f"read of tag {tag} on line {read_line} {status}, but it ended with no reset behind it")
        else:
            additions.setdefault(ending, []).append(f"READ_END {tag} {status}")
            notes.append(f"read of tag {tag} on line {read_line} {status} by '{lines[ending - 1]}'")

    with open(run_path, "w") as stream:
        for number, line in enumerate(lines, start=1):
            stream.write(line + "\n")
            for extra in additions.get(number, []):
                stream.write(extra + "\n")


def settle_outcome(sent_path, settled_path, windows, notes):
    """A cell followed by LOSS_LOST_BELOW words before an ingress loss may be
    taken or lost. Its window at the pins decides, so a window that came out
    is held to the cell's own bytes: the loss line gets a count that takes
    the cell if a window of its flow started after the loss, and one that
    loses it otherwise. The case's cell must be the only one of its flow
    near the loss."""
    with open(sent_path) as stream:
        lines = stream.read().splitlines()
    time_ps, last_cell = 0, None
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("# at "):
            time_ps = int(fields[2])
        elif fields[:1] == ["CELL"]:
            last_cell = fields
        elif fields[:1] == ["RX_LOSS"] and len(fields) > 1 and int(fields[1]) == LOSS_LOST_BELOW and last_cell:
            flow = int(last_cell[1])
            taken = any(window["flow"] == flow and window["start"] > time_ps for window in windows)
            fields[1] = str(LOSS_TAKEN_WORDS if taken else LOSS_LOST_BELOW - 1)
            lines[index] = " ".join(fields)
            notes.append(f"cell of flow {flow} with {LOSS_LOST_BELOW} words behind it at the loss: "
                         f"{'taken, its window came out' if taken else 'lost, no window came out'}")
    with open(settled_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def plant_as_run(path, plant, notes):
    """Spoils the stream as it ran, so that the compare is seen to catch it:
    read_end leaves out every READ_END line, mode_write the first write of
    bypass mode, state the first STATE line and reset_command the first
    FLOW_CMD line right after a reset."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    pattern = {"read_end": r"READ_END .*", "mode_write": r"FLOW_CMD \d+ 3", "state": r"STATE .*",
               "reset_command": r"FLOW_CMD \d+ \d"}[plant]
    kept, removed = [], 0
    previous = ""
    for line in lines:
        after_reset = previous.startswith("RESET") or plant != "reset_command"
        if line and not line.startswith("#"):
            previous = line
        if re.fullmatch(pattern, line) and after_reset and (plant == "read_end" or removed == 0):
            removed += 1
            continue
        kept.append(line)
    notes.append(f"planted: {removed} lines of the stream as it ran left out ({plant})")
    with open(path, "w") as stream:
        stream.write("\n".join(kept) + "\n")


def adjust_expected(path, case, notes, uncounted=None):
    """Leaves out what the design cannot show for this case: statistics the
    model cannot time, and events beyond the capacity of the event log."""
    uncounted = case.uncounted if uncounted is None else uncounted
    if not uncounted and case.event_limit is None:
        return
    kept, events = [], 0
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "STAT" and fields[1] in uncounted:
                notes.append(f"statistics {fields[1]} not compared: {' '.join(fields[2:])} expected")
                continue
            if fields and fields[0] == "EVENT" and case.event_limit is not None:
                events += 1
                if events > case.event_limit:
                    continue
            kept.append(line)
    with open(path, "w") as stream:
        stream.writelines(kept)


def disc_after_loss(windows, marks):
    """A loss case must show at least one window with DISC after its first loss."""
    losses = [time_ps for time_ps, text in marks if text.startswith(("RX_LOSS", "LINK_LOSS", "RESET"))]
    if not losses:
        return ["no loss mark in the run, so no window with DISC could follow one"]
    flagged = [window for window in windows if window["start"] > losses[0] and window["data"][0] & 1]
    if not flagged:
        return ["no window with DISC after the first loss"]
    return [f"{len(flagged)} windows with DISC after the first loss"]


def late_windows(windows, marks, limit_ps=10_000_000):
    """Where the windows above the latency limit closed, against the engine
    loss before each of them."""
    losses = sorted(time_ps for time_ps, text in marks if text.startswith("LINK_LOSS"))
    offsets, latencies = [], []
    for window in windows:
        close = window["start"] - window["latency"]
        before = [loss for loss in losses if loss <= window["start"]]
        if window["latency"] > limit_ps and before:
            offsets.append((close - before[-1]) / 1e6)
            latencies.append(window["latency"] / 1e6)
    if not offsets:
        return []
    return [f"{len(offsets)} windows above {limit_ps / 1e6:.0f} us after an engine loss, closing cells from "
            f"{min(offsets):+.2f} to {max(offsets):+.2f} us of the loss, {min(latencies):.2f} to "
            f"{max(latencies):.2f} us"]


# LOOPBACK CELLS
def check_cells(sent_path, cells_path):
    """Words the loopback receiver saw, against the model's own cell layout."""
    wanted = []
    with open(sent_path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "CELL":
                flow, channel, sop, eop, abort, valid, units, seq = (int(text) for text in fields[1:9])
                words = cell_words(flow, channel, sop, eop, abort, valid, units, seq, bytes.fromhex(fields[10]))
                if fields[9] == "HPAR":
                    words[0] ^= 1
                elif fields[9].startswith("PPAR"):
                    words[0] ^= 2 << int(fields[9][4:])
                wanted.append(words)
    with open(cells_path) as stream:
        seen = [[int(text, 16) for text in line.split()] for line in stream if line.strip()]
    if len(seen) != len(wanted):
        return [f"loopback: {len(wanted)} cells sent, {len(seen)} received"]
    return [f"loopback: cell {index} received as {' '.join(f'{word:016x}' for word in got)}"
            for index, (want, got) in enumerate(zip(wanted, seen)) if want != got][:3]


# INGRESS RECEIVER ALONE
def check_descriptors(sent_path, raw_path):
    """Descriptors and pool words of the receiver, against the cells sent."""
    with open(sent_path) as stream:
        sent = [line.split() for line in stream if line.startswith("CELL")]
    with open(raw_path) as stream:
        seen = [line.split() for line in stream if line.startswith("D ")]
    problems = [] if len(sent) == len(seen) else [f"ingress: {len(sent)} cells sent, {len(seen)} descriptors"]
    for index, (cell, descriptor) in enumerate(zip(sent, seen)):
        flow, channel, sop, eop, abort, valid, units, seq = (int(text) for text in cell[1:9])
        payload = bytes.fromhex(cell[10])
        words = [int.from_bytes(payload[8 * k:8 * k + 8], "big") for k in range(7)]
        wanted = (0, flow, channel, sop, eop, abort, valid, units, seq, 1)
        fields = tuple(int(descriptor[i]) for i in (1, 3, 4, 5, 6, 7, 8, 9, 10, 11))
        if fields != wanted or [int(text, 16) for text in descriptor[12:19]] != words:
            problems.append(f"ingress: cell {index} sent as {wanted}, descriptor {fields}")
    return problems[:4]


# FULL-LENGTH BREAKDOWN
def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(len(ordered) * fraction) - 1)] if ordered else 0.0


def read_probe(path):
    """Lane events in lane order, keyed by lane and kind."""
    events = collections.defaultdict(lambda: collections.defaultdict(list))
    with open(path) as stream:
        for line in stream:
            lane, kind, flow, at, extra = line.split()
            events[int(lane)][kind].append((int(flow), int(float(at)), int(extra)))
    return events


def breakdown(windows, probe_path):
    """Splits every window's latency into the stages that the lane probe sees.

    ingress: closing cell at the pins to the lane queue; prefetch: queue to the
    context fetch; fetch: fetch to its answer; lane: context ready to the
    merger's start; merge: start to the header in the output buffer; egress
    wait: header to the grant; egress: grant to the first header bit at the
    pins. A forwarded window has no fetch, so its wait for the window ahead
    counts as lane.
    """
    events = read_probe(probe_path)
    records = collections.defaultdict(collections.deque)      # flow: stage times in lane order
    for lane, kinds in events.items():
        entries, starts, headers, grants = (kinds[name] for name in ("entry", "start", "header", "grant"))
        if not len(entries) >= len(starts) >= len(headers) >= len(grants):
            return None, [f"probe: lane {lane} events out of step"]
        fetches = {}                                           # flow: (issue, tag)
        answers = collections.defaultdict(collections.deque)   # tag: answer times
        for _, at, tag in kinds["answer"]:
            answers[tag].append(at)
        fetch_list = sorted(kinds["fetch"], key=lambda item: item[1])
        fetch_index = 0
        fetched = {}
        for index, (flow, grant_at, _) in enumerate(grants):
            entry_flow, entry_at, _ = entries[index]
            start_flow, start_at, forwarded = starts[index]
            if not entry_flow == start_flow == flow:
                return None, [f"probe: lane {lane} window {index} seen as flows {entry_flow}, {start_flow}, {flow}"]
            while fetch_index < len(fetch_list) and fetch_list[fetch_index][1] <= start_at:
                fetch_flow, issue_at, tag = fetch_list[fetch_index]
                answer_at = next((at for at in answers[tag] if at > issue_at), None)
                fetched.setdefault(fetch_flow, collections.deque()).append((issue_at, answer_at))
                fetch_index += 1
            issue_at = answer_at = None
            if not forwarded and fetched.get(flow):
                issue_at, answer_at = fetched[flow].popleft()
            records[flow].append(dict(entry=entry_at, issue=issue_at, answer=answer_at, start=start_at,
                                      header=headers[index][1], grant=grant_at))
    stages = collections.defaultdict(list)
    rows = []
    for window in windows:
        if not records[window["flow"]]:
            continue
        record = records[window["flow"]].popleft()
        if window["latency"] < 0:
            continue
        close = window["start"] - window["latency"]
        ready = record["answer"] if record["answer"] is not None else record["entry"]
        split = dict(ingress=record["entry"] - close,
                     prefetch=(record["issue"] - record["entry"]) if record["issue"] is not None else 0,
                     fetch=(record["answer"] - record["issue"]) if record["issue"] is not None else 0,
                     lane=record["start"] - max(ready, record["entry"]),
                     merge=record["header"] - record["start"],
                     egress_wait=record["grant"] - record["header"],
                     egress=window["start"] - record["grant"])
        for name, value in split.items():
            stages[name].append(value / 1000.0)
        rows.append((window["latency"] / 1000.0, window["flow"], split))
    lines = [f"stage {name}: mean {sum(values) / len(values):.0f} ns, p99.9 {percentile(values, 0.999):.0f} ns, "
             f"max {max(values):.0f} ns" for name, values in stages.items() if values]
    rows.sort(key=lambda row: -row[0])
    worst = [f"window of flow {flow}, {latency:.0f} ns: " + ", ".join(f"{name} {value / 1000.0:.0f}"
             for name, value in split.items()) for latency, flow, split in rows[:5]]
    return rows, lines + worst


def long_figures(raw_path, sim_log):
    """Rate, busy share, latency spread and tail share of a full-length run."""
    windows, rest, _ = read_raw(raw_path)
    lines = []
    latencies = [window["latency"] / 1000.0 for window in windows if window.get("latency", -1) >= 0]
    tails = sum(1 for window in windows if window["data"][12] != 0)
    cells = first_cell = None
    with open(sim_log) as stream:
        for line in stream:
            match = re.match(r"tb: (\d+) cells sent", line)
            if match:
                cells = int(match.group(1))
            match = re.match(r"tb: first cell at (\d+) ps", line)
            if match:
                first_cell = int(match.group(1))
    if windows and cells and first_cell is not None:
        span = max(window["finish"] for window in windows) - first_cell
        lines.append(f"cell payload: offered 7.000 Gb/s, achieved {cells * 56 * 8 * 1000.0 / span:.3f} Gb/s "
                     f"over {span / 1e6:.1f} us")

    # The middle 80 % of windows by start leave out the filling and the
    # draining of the pipeline at the two ends of the run.
    if len(windows) >= 10:
        first, last = len(windows) // 10, len(windows) - len(windows) // 10
        middle = windows[first:last]
        span = windows[last]["start"] - windows[first]["start"]
        payload = sum(int.from_bytes(window["data"][2:4], "big") for window in middle)
        cell_count = sum(-(-int.from_bytes(window["data"][2:4], "big") // 56) for window in middle)
        lines.append(f"middle 80 %: payload {payload * 8 * 1000.0 / span:.3f} Gb/s, cell payload "
                     f"{cell_count * 56 * 8 * 1000.0 / span:.3f} Gb/s over {span / 1e6:.1f} us")
    if latencies:
        lines.append(f"latency: max {max(latencies):.0f} ns, mean {sum(latencies) / len(latencies):.0f} ns, "
                     f"p99.9 {percentile(latencies, 0.999):.0f} ns over {len(latencies)} windows")
    if windows:
        lines.append(f"tails: {tails} of {len(windows)} windows carry a tail ({100.0 * tails / len(windows):.1f} %)")
    return windows, lines


# LOSS AND RESET TOGETHER
def check_overlap(case, windows, rest, run_path, sim_log):
    """Every cleanup writes one LINK_LOG event per window dropped from a link
    FIFO and per entry of the log of each link leaving service, which holds
    the last 128 windows that the link started since its last cleanup, and
    a loss or reset that finds a link already out of service writes none for
    it. A window that the engine received cut short started on its link and
    is dropped, so it counts as a log entry. A lost engine's link carries no
    window until its status has toggled for the qualification time."""
    points, drops = [], collections.defaultdict(list)
    time_ps = 0
    with open(run_path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("# at "):
                time_ps = int(line.split()[2])
            elif line.startswith("DROP ") and points:
                drops[len(points) - 1].append(tuple(int(text) for text in line.split()[1:3]))
            elif line and not line.startswith(("#", "CELL", "LOGGED")):
                points.append((line, time_ps))
    link_log = [(int(fields[2]), int(fields[1], 16) & 0x1FFFF) for fields in rest
                if fields[0] == "EVENT" and len(fields) > 2 and (int(fields[1], 16) >> 27) & 0xF == LINK_LOG]
    cuts = [dict(link=int(fields[1]), start=int(fields[2]), flow=int(fields[3]), wseq=int(fields[4]))
            for fields in rest if fields[0] == "CUT"]

    notes, problems = [], []
    lost, held = [False, False], False
    logged_until = [-1, -1]
    first_set = None
    for index, (line, at) in enumerate(points):
        until = points[index + 1][1] if index + 1 < len(points) else float("inf")
        if line.startswith("LINK_RECOVER"):
            lost[int(line.split()[1])] = False
        elif line == "RESET_END clk_tx":
            held = False
        if not LOGGING.match(line):
            continue

        # Links that leave service here
        if line.startswith("LINK_LOSS"):
            link = int(line.split()[1])
            leaving = [] if lost[link] or held else [link]
            lost[link] = True
        else:
            leaving = [link for link in range(2) if not lost[link] and not held]
            later = [text for text, _ in points[index + 1:] if text in ("RESET clk_tx", "RESET_END clk_tx")]
            held = bool(later) and later[0] == "RESET_END clk_tx"

        expected = collections.Counter()
        fifo_drops = list(drops[index])
        for link in leaving:
            started = sorted((window["start"], window["flow"]) for window in windows + cuts
                             if window["link"] == link and logged_until[link] < window["start"] <= at + QUALIFY_PS)
            for cut in cuts:
                if cut["link"] == link and logged_until[link] < cut["start"] <= at + QUALIFY_PS \
                        and (cut["flow"], cut["wseq"]) in fifo_drops:
                    fifo_drops.remove((cut["flow"], cut["wseq"]))
            expected.update(flow for _, flow in started[-LOG_WINDOWS:])
            if len(started) > LOG_WINDOWS:
                notes.append(f"cleanup of '{line}': link {link} started {len(started)} windows, its log holds the "
                             f"last {LOG_WINDOWS}")
            logged_until[link] = at + QUALIFY_PS
        expected.update(flow for flow, _ in fifo_drops)
        observed = collections.Counter(flow for event_at, flow in link_log if at <= event_at <= until)
        if first_set is None:
            first_set = observed
        elif case.plant_second_log:
            expected.update(first_set)
        text = (f"cleanup of '{line}' at {at / 1e6:.1f} us: {sum(observed.values())} LINK_LOG events, expected "
                f"{sum(expected.values())} ({len(drops[index])} windows dropped, links leaving service "
                f"{leaving or 'none'})")
        if observed == expected:
            notes.append(text)
        else:
            problems.append(text + f", {sum((observed - expected).values())} unexpected, "
                                   f"{sum((expected - observed).values())} missing")

    # Return of each lost engine's link
    with open(sim_log) as stream:
        returns = re.findall(r"tb: recovery of link (\d): .* after it was back at (\d+) ps", stream.read())
    if not returns:
        problems.append("no engine link returned to service")
    for link, back in returns:
        link, back = int(link), int(back)
        first = next((window["start"] for window in windows if window["link"] == link and window["start"] > back),
                     None)
        if first is None:
            problems.append(f"link {link} carried no window after its status was back")
        elif first - back < case.qualify_ps:
            problems.append(f"link {link} back in service with a window {(first - back) / 1e6:.2f} us after its "
                            f"status, less than {case.qualify_ps / 1e6:.0f} us")
        else:
            notes.append(f"link {link}: first window {(first - back) / 1e6:.2f} us after its status was back")
    return notes, problems


# ONE CASE
def binary_of(case, arguments):
    return {"loop": arguments.loop_binary, "ingress": arguments.ingress_binary, "egress": arguments.egress_binary,
            "standin": arguments.standin_binary}.get(case.binary, arguments.binary)


def run_case(case, arguments):
    folder = os.path.join(arguments.build, case.name)
    os.makedirs(folder, exist_ok=True)
    path = lambda name: os.path.join(folder, name)  # noqa: E731
    notes = []
    overlap_problems = []

    # plan: expected window count from the stimulus as written
    status = run([sys.executable, "-m", "normalizer_ref", case.stimulus, "-o", path("plan.exp")],
                 path("plan.log"), MODEL_ENV)
    if status != 0:
        return False, "the model refused the stimulus", notes
    planned = planned_payload = 0
    idle_balance = []
    with open(path("plan.exp")) as stream:
        for line in stream:
            if line.startswith("WINDOW"):
                planned += 1
                planned_payload += int(line.split(maxsplit=6)[5])
            elif line.startswith("BALANCE end "):
                cells, units = line.split()[2:4]
                idle_balance = [f"+end_cells={cells}", f"+end_units={units}"]

    # The testbench checks the sustained rate with +long. Windows that average
    # less than FULL_RATE_MEAN may be throttled by credits, so a run of them
    # checks only latency and losses.
    plusargs = list(case.plusargs)
    uncounted = list(case.uncounted)
    if any(text.startswith("+full_rate_commands") for text in plusargs + arguments.plusargs):
        uncounted.append("0x0115")
    # A full-length storm writes more events than the log holds.
    if case.rate_rule and case.event_limit is None:
        with open(path("plan.exp")) as stream:
            if sum(1 for line in stream if line.startswith("EVENT ")) > EVENT_LOG:
                case.event_limit = EVENT_LOG
    if case.event_limit is not None:
        with open(path("plan.exp")) as stream:
            events = sum(1 for line in stream if line.startswith("EVENT "))
        plusargs.append(f"+events_lost={max(0, events - case.event_limit)}")
        notes.append(f"event log: {events} events planned, {max(0, events - case.event_limit)} beyond its "
                     f"{case.event_limit} entries")
    if case.rate_rule:
        mean = planned_payload / planned if planned else 0.0
        if mean >= FULL_RATE_MEAN:
            plusargs.append("+long")
            notes.append(f"rate checked: windows average {mean:.1f} payload bytes")
        else:
            notes.append(f"rate not checked: windows average {mean:.1f} payload bytes, "
                         f"the full rate is due from {FULL_RATE_MEAN}")

    binary = binary_of(case, arguments)
    command = [binary, f"+stim={case.stimulus}", f"+sent={path('sent.stim')}", f"+raw={path('raw.txt')}",
               f"+seed={arguments.seed + sum(map(ord, case.name))}", f"+expect_windows={planned}",
               *idle_balance, *plusargs, *arguments.plusargs]
    if case.binary == "loop":
        command += [f"+windows={path('plan.exp')}", f"+cells_out={path('cells.txt')}"]
    if case.binary in ("top", "standin"):
        command.append(f"+windows={path('plan.exp')}")   # read only by the stand-in for the design
    if case.rate_rule:
        command.append(f"+probe={path('probe.txt')}")
    if case.binary == "egress":
        command = [binary, f"+windows={path('plan.exp')}", f"+raw={path('raw.txt')}", *case.plusargs]
    started = time.time()
    simulation = run(command, path("sim.log"), timeout=arguments.timeout)
    elapsed = time.time() - started
    with open(path("sim.log")) as stream:
        log = stream.read()
    failures = [line for line in log.splitlines() if " FAIL " in line or "%Fatal" in line or "%Error" in line]
    summary = [line for line in log.splitlines() if line.startswith(("tb:", "loopback:", "statistics:"))]
    notes.extend(summary)

    compare_status, compare_text = None, ""
    if case.binary == "ingress":
        problems = check_descriptors(path("sent.stim"), path("raw.txt")) if simulation == 0 else failures
        good = simulation == 0 and not problems
        detail = f"sim exit {simulation}, {elapsed:.0f} s" + "".join("\n      " + line for line in problems)
        if case.expect is None:
            return good, detail, notes
        caught = not good and any(case.expect in line for line in problems + [log])
        return caught, f"failed as it must ({case.expect})" if caught else f"expected a failure, {detail}", notes
    if case.binary == "egress" and os.path.exists(path("raw.txt")):
        windows, rest, _ = read_raw(path("raw.txt"))
        write_observed(path("observed.obs"), windows, rest)
        compare_status = run([sys.executable, "-m", "normalizer_ref.compare", path("plan.exp"),
                              path("observed.obs"), *case.sections], path("compare.log"), MODEL_ENV)
        with open(path("compare.log")) as stream:
            compare_text = stream.read()
    elif os.path.exists(path("raw.txt")) and os.path.exists(path("sent.stim")):
        windows, rest, _ = read_raw(path("raw.txt"))
        write_observed(path("observed.obs"), windows, rest)
        sent = path("sent.stim")
        if case.either_outcome:
            sent = path("settled.stim")
            settle_outcome(path("sent.stim"), sent, windows, notes)
        status = run([sys.executable, "-m", "normalizer_ref", sent, "-o", path("sent.exp")],
                     path("model.log"), MODEL_ENV)
        if status == 0:
            complete_as_run(sent, path("as_run.stim"), path("sent.exp"), windows, rest, notes)
            if case.plant:
                plant_as_run(path("as_run.stim"), case.plant, notes)
            status = run([sys.executable, "-m", "normalizer_ref", path("as_run.stim"), "-o",
                          path("expected.exp")], path("model.log"), MODEL_ENV)
        if status != 0:
            compare_status, compare_text = 2, "the model refused the as-run stimulus"
        else:
            adjust_expected(path("expected.exp"), case, notes, uncounted)
            if case.need_disc:
                notes.extend(disc_after_loss(windows, read_raw(path("raw.txt"))[2]))
            if "+latency_through_loss" in plusargs:
                notes.extend(late_windows(windows, read_raw(path("raw.txt"))[2]))
            if isinstance(case, OverlapCase):
                overlap_notes, overlap_problems = check_overlap(case, windows, rest, path("as_run.stim"),
                                                                path("sim.log"))
                notes.extend(overlap_notes)
            compare_status = run([sys.executable, "-m", "normalizer_ref.compare", path("expected.exp"),
                                  path("observed.obs"), *case.sections], path("compare.log"), MODEL_ENV)
            with open(path("compare.log")) as stream:
                compare_text = stream.read()

    probe_problems = []
    if case.rate_rule and os.path.exists(path("raw.txt")):
        windows, figures = long_figures(path("raw.txt"), path("sim.log"))
        notes.extend(figures)
        if os.path.exists(path("probe.txt")):
            rows, lines = breakdown(windows, path("probe.txt"))
            notes.extend(lines)
            if rows is None:
                probe_problems = lines
        else:
            probe_problems = ["probe: no lane events written"]
    failures += probe_problems
    failures += overlap_problems

    good = simulation == 0 and compare_status == 0 and not probe_problems
    good = good and not overlap_problems
    if case.binary == "loop" and os.path.exists(path("cells.txt")):
        failures += check_cells(path("sent.stim"), path("cells.txt"))
        good = good and not any(line.startswith("loopback: cell") for line in failures)
    unchecked = [note for note in notes if "was not logged" in note or "no window with DISC" in note
                 or "with no reset" in note]
    good = good and not unchecked
    problems = failures[:6] + [line for line in compare_text.splitlines()
                               if line.startswith(("flow", "events:", "statistics:", "balance", "reads:"))
                               and ("expected" in line and "observed" in line and " 0 flows" not in line
                                    or "not observed" in line or "differs" in line or "missing" in line
                                    or "unexpected" in line) and " 0 mismatched" not in line][:8]
    detail = f"sim exit {simulation}, compare exit {compare_status}, {elapsed:.0f} s"

    if case.expect is None:
        return good, detail + ("" if good else "\n      " + "\n      ".join(problems + unchecked)), notes
    caught = not good and any(case.expect in text for text in (log, compare_text, *failures))
    return caught, (f"failed as it must ({case.expect})" if caught
                    else f"expected a failure naming '{case.expect}', {detail}"), notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", help="top-level testbench executable")
    parser.add_argument("--loop-binary", help="loopback self-test executable")
    parser.add_argument("--build", required=True)
    parser.add_argument("--ingress-binary", help="ingress receiver bench executable")
    parser.add_argument("--egress-binary", help="link transmitter bench executable")
    parser.add_argument("--standin-binary", help="testbench built on the behavioural stand-in for the design")
    parser.add_argument("--set", choices=["selftest", "ingress", "egress", "short", "open", "reset-full", "long"],
                        action="append",
                        required=True)
    parser.add_argument("--long-stimulus", help="full-length stream for the long set")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1500, help="wall-clock seconds per case")
    parser.add_argument("--plusarg", dest="plusargs", action="append", default=[])
    parser.add_argument("names", nargs="*", help="run only these cases")
    arguments = parser.parse_args()

    cases = [case for name, group in (("selftest", SELFTEST), ("ingress", INGRESS), ("egress", EGRESS),
                                      ("short", SHORT), ("open", OPEN), ("reset-full", RESET_FULL))
             if name in arguments.set for case in group]
    if "long" in arguments.set:
        if not arguments.long_stimulus or not os.path.exists(arguments.long_stimulus):
            print(f"long: stimulus {arguments.long_stimulus} is missing")
            print("0 passed, 1 failed")
            return 1
        arguments.timeout = None
        cases.append(Case("long", os.path.abspath(arguments.long_stimulus),
                          plusargs=["+timeout_us=400000", "+ready_timeout_us=12000"], rate_rule=True))
    if arguments.names:
        cases = [case for case in cases if case.name in arguments.names]
    if not cases and arguments.set == ["open"] and not OPEN and not arguments.names:
        print("open: no listed misses")
        return 0
    if not cases:
        print("no case selected")
        print("0 passed, 1 failed")
        return 1
    for case in cases:
        needed = binary_of(case, arguments)
        if not needed or not os.path.exists(needed):
            print(f"{case.name}: testbench executable {needed} is missing")
            print(f"0 passed, {len(cases)} failed")
            return 1

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {pool.submit(run_case, case, arguments): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            try:
                good, detail, notes = future.result()
            except Exception as error:          # a crash of the runner is a failure of the case
                good, detail, notes = False, f"runner error: {error!r}", []
            print(f"{'PASS' if good else 'FAIL'} {case.name}: {detail}")
            for note in notes:
                print(f"      {note}")
            sys.stdout.flush()
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
