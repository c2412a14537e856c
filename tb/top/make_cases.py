#!/usr/bin/env python3
"""Writes the directed top-level stimulus files tests/cases/tb_*.stim."""
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from normalizer_ref.formats import CELL_PAYLOAD, CHANNELS, FLOWS, WINDOW_CELLS, lane_of  # noqa: E402
from normalizer_ref.host import Host  # noqa: E402

WINDOW_BYTES = WINDOW_CELLS * CELL_PAYLOAD

# The CI build clears only the first 4096 state words of SRAM T after a
# reset (CLEAR_WORDS_LOG2 of 12), so a case that resets the clear keeps to
# the flows below this.
CLEARED_FLOWS = 4096 // 8


def data(rng, length):
    return bytes(rng.getrandbits(8) for _ in range(length))


def flows_on_lane(rng, lane, count, limit=FLOWS):
    flows = []
    while len(flows) < count:
        flow = rng.randrange(limit)
        if lane_of(flow) == lane and flow not in flows:
            flows.append(flow)
    return flows


def header(host, text):
    host.lines.append(f"# {text}, written by tb/top/make_cases.py")


# CLEAN TRAFFIC
def smoke(rng):
    host = Host()
    header(host, "packets of 1 byte to two windows on eight channels")
    sizes = [1, 20, 56, 57, 100, 500, 1000, WINDOW_BYTES, WINDOW_BYTES + 1, 3000]
    for round_number in range(2):
        packets = [host.packet_cells(rng.randrange(FLOWS), channel,
                                     data(rng, sizes[(channel * 3 + round_number) % len(sizes)]))
                   for channel in range(8)]
        host.interleave(*packets)
    host.drain()
    return host


def interleave(rng):
    host = Host()
    header(host, "64 channels interleaved, random flows and sizes up to three windows")
    for _ in range(2):
        packets = [host.packet_cells(rng.randrange(FLOWS), channel, data(rng, rng.choice(
            [rng.randint(1, 63), rng.randint(64, 600), rng.randint(600, 3 * WINDOW_BYTES)])))
            for channel in range(64)]
        host.interleave(*packets)
    host.drain()
    return host


def short_packets(rng):
    host = Host()
    header(host, "packets shorter than the tail on four flows")
    flows = [rng.randrange(FLOWS) for _ in range(4)]
    for round_number in range(12):
        packets = [host.packet_cells(flows[(channel + round_number) % 4], channel,
                                     data(rng, rng.randint(1, 63 if round_number % 3 else 130)))
                   for channel in range(8)]
        host.interleave(*packets)
    host.drain()
    return host


def split(rng):
    host = Host()
    header(host, "packets of 36, 37, 72 and 73 cells, split across windows")
    flows = [rng.randrange(FLOWS) for _ in range(2)]
    for cells, tail in ((36, 0), (37, 5), (72, 0), (73, 1)):
        length = (cells - 1) * CELL_PAYLOAD + (tail or CELL_PAYLOAD)
        host.interleave(host.packet_cells(flows[0], 3, data(rng, length)),
                        host.packet_cells(flows[1], 40, data(rng, length - 17)))
    host.drain()
    return host


def lane_order(rng):
    host = Host()
    header(host, "flows f, g and h on one lane: f g f, then f g h f")
    f, g, h = flows_on_lane(rng, rng.randrange(4), 3)
    for length in (200, 30, 1200):
        for flow in (f, g, f):
            host.packet(flow, 5, data(rng, length))
        for flow in (f, g, h, f):
            host.packet(flow, 6, data(rng, length))
    host.drain()
    return host


def flow_commands(rng):
    host = Host()
    header(host, "host invalidation between windows of a flow, and mode writes")
    f, g = rng.randrange(FLOWS), rng.randrange(FLOWS)
    host.packet(f, 1, data(rng, 300))
    host.packet(g, 2, data(rng, 40))
    host.flow_command(f, 1)
    host.packet(f, 1, data(rng, 20))
    host.packet(f, 1, data(rng, 20))
    host.flow_command(g, 2)
    host.packet(g, 2, data(rng, 90))
    host.flow_command(g, 3)
    host.packet(g, 2, data(rng, 90))
    host.drain()
    return host


# ERRORS
def background(host, rng, channels, flows=None):
    packets = [host.packet_cells(rng.choice(flows) if flows else rng.randrange(FLOWS), channel,
                                 data(rng, rng.randint(1, 400))) for channel in channels]
    host.interleave(*packets)


def error_case(rng, text, fault_cells):
    host = Host()
    header(host, text)
    flow = rng.randrange(FLOWS)
    host.packet(flow, 9, data(rng, 150))
    background(host, rng, range(10, 20))
    fault_cells(host, flow)
    background(host, rng, range(20, 30))
    host.packet(flow, 9, data(rng, 100))
    host.packet(flow, 9, data(rng, 10))
    host.drain()
    return host


def hpar_closing(host, flow):
    for index, cell in enumerate(host.packet_cells(flow, 9, bytes(range(160)))):
        host.cell(**cell, fault="HPAR" if index == 2 else "-")


def hpar_middle(host, flow):
    for index, cell in enumerate(host.packet_cells(flow, 9, bytes(range(250)))):
        host.cell(**cell, fault="HPAR" if index == 2 else "-")


def ppar_middle(host, flow):
    for index, cell in enumerate(host.packet_cells(flow, 9, bytes(range(250)))):
        host.cell(**cell, fault="PPAR3" if index == 2 else "-")


def sop_open(host, flow):
    cells = host.packet_cells(flow, 9, bytes(range(250)))
    for cell in cells[:3]:
        host.cell(**cell)
    host.packet(flow, 9, bytes(range(70)))


def abort(host, flow):
    cells = host.packet_cells(flow, 9, bytes(range(250)))
    for cell in cells[:3]:
        host.cell(**cell)
    host.cell(flow, 9, abort=True, valid=CELL_PAYLOAD)


# RESETS AND LOSSES
def disturbed(rng, text, event, flow_limit=FLOWS):
    host = Host()
    header(host, text)
    flows = [rng.randrange(flow_limit) for _ in range(12)]
    background(host, rng, range(0, 24), flows)
    opened = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(300, 1500)))
              for channel in range(30, 42)]
    for cells in opened:
        for cell in cells[:len(cells) // 2]:
            host.cell(**cell)
    for _ in range(3):
        host.packet(rng.choice(flows), 50, data(rng, WINDOW_BYTES))
    event(host)
    background(host, rng, range(30, 50), flows)
    background(host, rng, range(0, 10), flows)
    host.drain()
    return host


def reset(domain):
    return lambda host: host.reset(domain)


def rx_loss(host):
    host.rx_loss()
    host.rx_recover()


def link_loss(host):
    host.link_loss(0)
    host.packet(5, 7, bytes(range(200)))
    host.link_recover(0)


# LOSS AND RECOVERY TIMES
def opened_channels(host, rng, flows):
    """Open windows on channels 30 to 41 and three long windows on channel 50."""
    opened = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(300, 1500)))
              for channel in range(30, 42)]
    for cells in opened:
        for cell in cells[:len(cells) // 2]:
            host.cell(**cell)
    for _ in range(3):
        host.packet(rng.choice(flows), 50, data(rng, WINDOW_BYTES))


def rx_loss_mid_cell(rng):
    host = Host()
    header(host, "ingress clock lost inside a cell, with open windows and busy links")
    flows = [rng.randrange(FLOWS) for _ in range(12)]
    background(host, rng, range(0, 24), flows)
    opened_channels(host, rng, flows)

    # The testbench stops the clock inside the first cell after the idle
    # words, so the rest of that packet reaches a channel with no open window.
    host.idle(32)
    host.packet(rng.choice(flows), 60, data(rng, 200))
    host.rx_loss()
    host.rx_recover()
    background(host, rng, range(30, 50), flows)
    background(host, rng, range(0, 10), flows)
    host.drain()
    return host


def link_recovery(rng):
    host = Host()
    header(host, "engine link 0 lost and back while cells keep arriving")
    flows = [rng.randrange(FLOWS) for _ in range(12)]
    background(host, rng, range(0, 24), flows)
    opened_channels(host, rng, flows)
    host.link_loss(0)

    # About 120 us of cells, so traffic is still flowing when the link is back
    for _ in range(2):
        packets = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(600, 1500)))
                   for channel in range(0, 50)]
        host.interleave(*packets)
    host.link_recover(0)
    background(host, rng, range(30, 50), flows)
    host.drain()
    return host


def double_loss(rng):
    host = Host()
    header(host, "both links down with an ingress loss, windows held in the lanes across the recovery")
    flows = [rng.randrange(FLOWS) for _ in range(12)]
    background(host, rng, range(0, 24), flows)
    opened_channels(host, rng, flows)
    host.drain()
    host.link_loss(0)
    host.link_loss(1)

    # Two windows of 18 units wait for a link while the ingress is lost, so
    # the grant at the recovery must leave out their units.
    host.packet(rng.choice(flows), 20, data(rng, 1000))
    host.packet(rng.choice(flows), 21, data(rng, 1000))
    half = host.packet_cells(rng.choice(flows), 22, data(rng, 1500))
    for cell in half[:10]:
        host.cell(**cell)
    host.rx_loss()
    host.rx_recover()

    # More windows than the units left, so the host waits for the links
    packets = [host.packet_cells(rng.choice(flows), channel, data(rng, 500)) for channel in range(0, 8)]
    host.interleave(*packets)
    host.link_recover(0)
    host.link_recover(1)
    background(host, rng, range(30, 50), flows)
    background(host, rng, range(0, 10), flows)
    host.drain()
    return host


# REGISTERS IN MID-TRAFFIC
def error_packets(host, rng, flow, channel):
    """One packet each with SOP on an open window, an abort, PPAR and HPAR."""
    cells = host.packet_cells(flow, channel, data(rng, 250))
    for cell in cells[:2]:
        host.cell(**cell)
    host.packet(flow, channel, data(rng, 70))
    cells = host.packet_cells(flow, channel, data(rng, 250))
    for cell in cells[:3]:
        host.cell(**cell)
    host.cell(flow, channel, abort=True, valid=CELL_PAYLOAD)
    host.packet(flow, channel, data(rng, 250), faults={2: "PPAR4"})
    host.packet(flow, channel, data(rng, 160), faults={1: "HPAR"})


def register_traffic(rng):
    host = Host()
    header(host, "errors and 64 channels of traffic while every register is read or written")
    flows = [rng.randrange(FLOWS) for _ in range(40)]
    error_packets(host, rng, flows[0], 9)
    for round_number in range(4):
        packets = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(40, 1000)))
                   for channel in range(64) if channel != 9]
        host.interleave(*packets)
        error_packets(host, rng, flows[round_number + 1], 9)
        if round_number == 2:
            host.flow_command(flows[1], 1)
    host.drain()
    return host


def event_overflow(rng):
    host = Host()
    header(host, "530 sequence gaps on an idle channel among other traffic, more than the event log holds")
    flows = [rng.randrange(FLOWS) for _ in range(16)]

    # Every cell skips one SEQ value on a channel with no open window, so each
    # writes a SEQ_GAP event without a flow and is dropped at once.
    gaps = [dict(flow=flows[0], channel=9, data=data(rng, CELL_PAYLOAD), seq=(2 * k + 1) & 0xFF)
            for k in range(530)]
    others = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(100, 600)))
              for channel in range(16, 48)]
    host.interleave(gaps, *others)
    host.drain()
    return host


def sop_open_storm(rng):
    host = Host()
    header(host, "a SOP_OPEN on every 33rd cell while 32 channels carry packets, then on every cell, 530 in all, "
                 "on 16 flows")
    flows = [rng.randrange(FLOWS) for _ in range(16)]
    opens = [dict(flow=rng.choice(flows), channel=9, sop=True, data=data(rng, CELL_PAYLOAD)) for _ in range(531)]
    others = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(100, 600)))
              for channel in range(16, 48)]
    host.interleave(opens, *others)
    host.packet(flows[0], 9, data(rng, 90))
    host.drain()
    return host


def sop_open_new_flows(rng):
    host = Host()
    header(host, "a SOP_OPEN on every 33rd cell while 32 channels carry packets, then on every cell, 530 in all, "
                 "each SOP with a flow of its own")
    flows = [rng.randrange(FLOWS) for _ in range(16)]
    opens = [dict(flow=flow, channel=9, sop=True, data=data(rng, CELL_PAYLOAD))
             for flow in rng.sample(range(FLOWS), 531)]
    others = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(100, 600)))
              for channel in range(16, 48)]
    host.interleave(opens, *others)
    host.packet(flows[0], 9, data(rng, 90))
    host.drain()
    return host


# LANE QUEUES, LINK ENABLE, FLOW_CMD WHILE BUSY
def lane_windows(rng, errors=0):
    """One-cell windows of four flows of one lane on 16 channels, and with
    errors that many SOP cells on channel 20, each discarding the window that
    the one before opened, on the same four flows."""
    host = Host()
    text = "600 one-cell windows of four flows on one lane, interleaved on 16 channels"
    if errors:
        text += f", with a SOP_OPEN of those flows on channel 20 after every third window, {errors} in all"
    header(host, text)
    flows = flows_on_lane(rng, rng.randrange(4), 4)
    packets = [[] for _ in range(16)]
    for index in range(600):
        channel = index % 16
        packets[channel].extend(host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(1, 56))))
    if errors:
        packets.append([dict(flow=rng.choice(flows), channel=20, sop=True, data=data(rng, CELL_PAYLOAD))
                        for _ in range(errors)])
    host.interleave(*packets)

    # The flows' next windows show whether their tails were kept
    for channel, flow in enumerate(flows):
        host.packet(flow, channel, data(rng, 100))
    host.drain()
    return host


def link_traffic(rng, rounds, text):
    """Packets of 40 to 1,500 bytes on 24 channels and 32 flows, in rounds."""
    host = Host()
    header(host, text)
    flows = [rng.randrange(FLOWS) for _ in range(32)]
    for _ in range(rounds):
        packets = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(40, 1500)))
                   for channel in range(24)]
        host.interleave(*packets)
    host.drain()
    return host


def busy_command(rng):
    """Two flows with tails, traffic on their lane while FLOW_CMD is written
    twice, then one window each. The testbench names the flows, the first
    and the last of the stream."""
    host = Host()
    header(host, "two flows with tails, windows and SOP_OPEN errors on their lane, then a window of each")
    lane = rng.randrange(4)
    first, second, *others = flows_on_lane(rng, lane, 6)
    host.packet(first, 1, data(rng, 300))
    host.packet(second, 2, data(rng, 300))
    host.drain()
    packets = [[] for _ in range(16)]
    for index in range(400):
        channel = 16 + index % 16
        packets[index % 16].extend(host.packet_cells(rng.choice(others), channel, data(rng, rng.randint(1, 56))))
    packets.append([dict(flow=rng.choice(others), channel=40, sop=True, data=data(rng, CELL_PAYLOAD))
                    for _ in range(130)])
    host.interleave(*packets)
    host.drain()
    host.packet(first, 1, data(rng, 30))
    host.packet(second, 2, data(rng, 30))
    host.drain()
    return host


def rx_loss_back_to_back(rng):
    host = Host()
    header(host, "ingress clock lost inside the second of two back-to-back cells, the first closing a window")
    flows = [rng.randrange(FLOWS) for _ in range(12)]
    background(host, rng, range(0, 24), flows)
    opened_channels(host, rng, flows)

    # After the idle words a one-cell window and a packet follow back to
    # back. The testbench stops the clock inside the packet's first cell.
    closing, cut = rng.sample(flows, 2)
    host.idle(32)
    host.packet(closing, 60, data(rng, 40))
    host.packet(cut, 61, data(rng, 200))
    host.rx_loss()
    host.rx_recover()
    background(host, rng, range(30, 50), flows)
    host.packet(closing, 60, data(rng, 80))
    host.packet(cut, 61, data(rng, 80))
    background(host, rng, range(0, 10), flows)
    host.drain()
    return host


CASES = {
    "tb_smoke": smoke,
    "tb_interleave": interleave,
    "tb_short": short_packets,
    "tb_split": split,
    "tb_lane": lane_order,
    "tb_flow_cmd": flow_commands,
    "tb_err_hpar_closing": lambda rng: error_case(rng, "header parity error on a closing cell", hpar_closing),
    "tb_err_hpar_middle": lambda rng: error_case(rng, "header parity error on a middle cell", hpar_middle),
    "tb_err_ppar": lambda rng: error_case(rng, "payload parity error on a middle cell", ppar_middle),
    "tb_err_sop_open": lambda rng: error_case(rng, "SOP on a channel with an open window", sop_open),
    "tb_err_abort": lambda rng: error_case(rng, "abort in the middle of a packet", abort),
    "tb_reset_rx": lambda rng: disturbed(rng, "clk_rx reset in mid-traffic", reset("clk_rx")),
    "tb_reset_core": lambda rng: disturbed(rng, "clk_core reset in mid-traffic", reset("clk_core"), CLEARED_FLOWS),
    "tb_reset_sram": lambda rng: disturbed(rng, "clk_sram reset in mid-traffic", reset("clk_sram"), CLEARED_FLOWS),
    "tb_reset_tx": lambda rng: disturbed(rng, "clk_tx reset in mid-traffic", reset("clk_tx")),
    "tb_reset_all": lambda rng: disturbed(rng, "reset_n in mid-traffic", reset("all"), CLEARED_FLOWS),
    "tb_rx_loss": lambda rng: disturbed(rng, "ingress clock loss in mid-traffic", rx_loss),
    "tb_link_loss": lambda rng: disturbed(rng, "engine link 0 loss in mid-traffic", link_loss),
}

# Recovery, register and reset cases take seeds of their own, so that a new
# case changes none of the stimuli above. Seeds follow the sorted names, so a
# new case here needs a name that sorts after all the others.
PORT_CASES = {
    "tb_rx_loss_cell": rx_loss_mid_cell,
    "tb_link_recovery": link_recovery,
    "tb_double_loss": double_loss,
    "tb_reg_traffic": register_traffic,
    "tb_reg_overflow": event_overflow,
    "tb_err_sop_open_storm": sop_open_storm,
    "tb_reset_reg": lambda rng: disturbed(rng, "clk_reg reset in mid-traffic", reset("clk_reg")),
    "tb_reset_core_full": lambda rng: disturbed(rng, "clk_core reset in mid-traffic, every flow cleared",
                                                reset("clk_core")),
    "tb_storm_new_flows": sop_open_new_flows,
}

# Cases of the lane queues, link enable, FLOW_CMD while busy and a loss
# behind a cell, with seeds of their own from 300 on
CONTROL_CASES = {
    "tb_lane_windows": lane_windows,
    "tb_lane_fill": lambda rng: lane_windows(rng, 200),
    "tb_links_stopped": lambda rng: link_traffic(rng, 6, "packets of 40 to 1,500 bytes on 24 channels, both link "
                                                 "enable bits cleared by the testbench in the middle for 760 us"),
    "tb_link_enable": lambda rng: link_traffic(rng, 10, "packets of 40 to 1,500 bytes on 24 channels, link 0's "
                                               "enable bit cleared by the testbench in the middle"),
    "tb_flow_cmd_busy": busy_command,
    "tb_rx_loss_back_to_back": rx_loss_back_to_back,
}

# BYPASS MODE, FLOW READS AND MARKS
MODE_BYPASS_WORD = 1 << 12                # state word 1 with mode 1
READ, INVALIDATE, NORMAL, BYPASS = range(4)


def one_cell_windows(host, rng, flows, count, channels=range(16)):
    """One-cell windows of the given flows, one per channel in turn."""
    packets = [[] for _ in channels]
    for index in range(count):
        packets[index % len(packets)].extend(host.packet_cells(rng.choice(flows), channels[index % len(channels)],
                                                               data(rng, rng.randint(1, 44))))
    return packets


def bypass_traffic(rng):
    host = Host()
    header(host, "six of twelve flows set to bypass before their first window, packets of 1 byte to three "
                 "windows on 16 channels, and a read of every flow")
    flows = [rng.randrange(FLOWS) for _ in range(12)]
    for flow in flows[:6]:
        host.flow_command(flow, BYPASS)
    for round_number in range(3):
        packets = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.choice(
            [rng.randint(1, 63), rng.randint(64, 600), rng.randint(600, 3 * WINDOW_BYTES)])))
            for channel in range(16)]
        host.interleave(*packets)
        host.flow_read(flows[round_number])
        host.flow_read(flows[6 + round_number])
    host.drain()
    for flow in flows:
        host.flow_read(flow)
    return host


def mode_change(rng):
    host = Host()
    header(host, "a packet of three windows on one lane with a mode write after each of its first two windows, "
                 "each write behind eleven one-cell windows of the lane, and mode writes between short packets")
    lane = rng.randrange(4)
    flow, *others = flows_on_lane(rng, lane, 5)
    host.packet(flow, 40, data(rng, 300))
    host.drain()

    # The window of the flow closes behind eleven one-cell windows of its
    # lane, so the mode write that follows meets it in the lane.
    cells = host.packet_cells(flow, 40, data(rng, 2 * WINDOW_BYTES + 300))
    for start, end, command in ((0, WINDOW_CELLS, BYPASS), (WINDOW_CELLS, 2 * WINDOW_CELLS, NORMAL),
                                (2 * WINDOW_CELLS, len(cells), None)):
        for cell in cells[start:end - 1]:
            host.cell(**cell)
        host.interleave(*one_cell_windows(host, rng, others, 11))
        host.cell(**cells[end - 1])
        if command is not None:
            host.flow_command(flow, command)
    host.flow_read(flow)

    # Both ways between short packets, an unchanged write, and a read after each
    for command in (BYPASS, BYPASS, NORMAL, NORMAL, BYPASS):
        host.interleave(*one_cell_windows(host, rng, others, 8), host.packet_cells(flow, 40, data(rng, 90)))
        host.flow_command(flow, command)
        host.flow_read(flow)
    host.packet(flow, 40, data(rng, 70))
    host.drain()
    host.flow_read(flow)
    return host


def read_counts(rng):
    host = Host()
    header(host, "windows of 44, 100 and 2,016 bytes on two normal and two bypass flows, read after each size "
                 "among traffic of other flows")
    flows = [rng.randrange(FLOWS) for _ in range(4)]
    others = [rng.randrange(FLOWS) for _ in range(8)]
    for flow in flows[2:]:
        host.flow_command(flow, BYPASS)
    for size, count in ((44, 10), (100, 10), (WINDOW_BYTES, 3)):
        packets = [host.packet_cells(flow, channel, data(rng, size)) for channel, flow in enumerate(flows)]
        for _ in range(count - 1):
            for channel, flow in enumerate(flows):
                packets[channel].extend(host.packet_cells(flow, channel, data(rng, size)))
        background = [host.packet_cells(rng.choice(others), channel, data(rng, rng.randint(40, 1200)))
                      for channel in range(8, 20)]
        host.interleave(*packets, *background)
        for flow in flows:
            host.flow_read(flow)
    host.drain()
    return host


def reserved_mode(rng):
    host = Host()
    header(host, "modes 2 and 3 planted in the state of idle flows, with counts near their wrap, then reads, "
                 "windows, a mode write and an invalidation that find them")
    two, three, other = rng.sample(range(1, FLOWS), 3)
    host.state(two, 1, 2 << 12)
    host.state(three, 1, 3 << 12)
    host.state(three, 0, 0xFFFFFFFE)
    host.state(three, 2, 0xFFFFFFFF)
    host.state(three, 3, 0xFFFFFF00)
    host.state(other, 1, 3 << 12)
    background = [rng.randrange(FLOWS) for _ in range(6)]
    host.flow_read(two)
    host.flow_read(three)
    host.flow_read(other)
    host.interleave(host.packet_cells(two, 1, data(rng, 300)), host.packet_cells(three, 2, data(rng, 150)),
                    *[host.packet_cells(rng.choice(background), channel, data(rng, rng.randint(40, 900)))
                      for channel in range(8, 16)])
    host.flow_command(other, BYPASS)
    host.flow_read(two)
    host.flow_read(three)
    host.flow_read(other)
    host.interleave(host.packet_cells(two, 1, data(rng, 40)), host.packet_cells(three, 2, data(rng, 300)),
                    host.packet_cells(other, 3, data(rng, 80)))
    host.drain()
    for flow in (two, three, other):
        host.flow_read(flow)
    return host


def error_reads(rng):
    host = Host()
    header(host, "an error, a read, then a window of an idle flow; an error right behind a read and behind an "
                 "unchanged mode write of flows whose items wait behind eleven windows of their lane")
    lane = rng.randrange(4)
    idle, behind_read, behind_mode, *others = flows_on_lane(rng, lane, 8)
    for channel, flow in enumerate((idle, behind_read, behind_mode)):
        host.packet(flow, 10 + channel, data(rng, 200))
    host.drain()

    # Nothing of the flow is in the lane, so the error sets its bit, and the
    # read that clears it must write back.
    host.packet(idle, 10, data(rng, 250), faults={2: "PPAR4"})
    host.flow_read(idle)
    host.packet(idle, 10, data(rng, 50))
    host.flow_read(idle)
    host.drain()

    # The read or mode write waits behind the windows of its lane, and the
    # error follows it at once: a SOP on the flow's open channel, an abort.
    for flow, channel, command in ((behind_read, 11, READ), (behind_mode, 12, NORMAL)):
        opened = host.packet_cells(flow, channel, data(rng, 250))
        for cell in opened[:2]:
            host.cell(**cell)
        host.interleave(*one_cell_windows(host, rng, others, 11))
        host.flow_command(flow, command)
        if command == READ:
            host.packet(flow, channel, data(rng, 30))
        else:
            host.cell(flow, channel, abort=True, valid=CELL_PAYLOAD)
            host.packet(flow, channel, data(rng, 30))
        host.flow_read(flow)
        host.drain()
    return host


def read_across_reset(rng, domain):
    """Both engine links lost, so 20 one-cell windows fill their lane's
    output buffer and hold a read of the lane behind them across the reset,
    and a read in the first register cycle after the reset ends."""
    host = Host()
    after = "another lane's flow" if domain == "clk_core" else "a flow of the same lane"
    header(host, f"a read held behind 20 windows of its lane while both links are lost, across a {domain} reset, "
                 f"then a read of {after} in the first register cycle after the reset")
    lane = rng.randrange(4)
    held, same, *others = flows_on_lane(rng, lane, 7, CLEARED_FLOWS)
    second = same if domain != "clk_core" else flows_on_lane(rng, (lane + 1) % 4, 1, CLEARED_FLOWS)[0]
    background_flows = [rng.randrange(CLEARED_FLOWS) for _ in range(12)]
    host.packet(held, 30, data(rng, 300))
    host.packet(second, 31, data(rng, 300))
    background(host, rng, range(0, 16), background_flows)
    host.drain()
    host.link_loss(0)
    host.link_loss(1)
    host.interleave(*one_cell_windows(host, rng, others, 20))
    host.flow_read(held)
    host.reset(domain)
    host.flow_read(second)
    host.link_recover(0)
    host.link_recover(1)
    background(host, rng, range(0, 24), background_flows)
    host.packet(held, 30, data(rng, 100))
    host.packet(second, 31, data(rng, 100))
    host.drain()
    host.flow_read(held)
    host.flow_read(second)
    return host


def bypass_losses(rng):
    host = Host()
    header(host, "bypass and normal flows through an ingress clock loss and an engine link loss in mid-traffic")
    flows = [rng.randrange(FLOWS) for _ in range(12)]
    for flow in flows[:6]:
        host.flow_command(flow, BYPASS)
    for event in (rx_loss, link_loss):
        background(host, rng, range(0, 24), flows)
        opened_channels(host, rng, flows)
        event(host)
        background(host, rng, range(30, 50), flows)
        background(host, rng, range(0, 10), flows)
        host.drain()
        for flow in flows[:3] + flows[6:9]:
            host.flow_read(flow)
    return host


def reset_commands(rng, command):
    """Every domain reset alone in mid-traffic with bypass flows, each
    followed by a command in the first register cycle after it ends."""
    host = Host()
    what = "a mode write" if command == BYPASS else "a read"
    header(host, f"bypass and normal flows through each domain reset alone, each followed by {what} in the first "
                 "register cycle after the reset ends")
    flows = rng.sample(range(1, CLEARED_FLOWS), 12)
    bypass = flows[:6]
    for flow in bypass:
        host.flow_command(flow, BYPASS)
    for number, domain in enumerate(("clk_rx", "clk_tx", "clk_reg", "clk_core", "clk_sram", "all")):
        background(host, rng, range(0, 16), flows)
        opened = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(300, 1500)))
                  for channel in range(30, 36)]
        for cells in opened:
            for cell in cells[:len(cells) // 2]:
                host.cell(**cell)
        host.reset(domain)
        host.flow_command(flows[6 + number] if command == BYPASS else bypass[number], command)
        if domain in ("clk_core", "clk_sram", "all"):
            for flow in bypass:
                host.flow_command(flow, BYPASS)
        background(host, rng, range(0, 24), flows)
        host.drain()
    for flow in flows:
        host.flow_read(flow)
    return host


def storm(rng, lanes):
    """A one-cell window of the flows of the given lanes in every fifth cell,
    and in the others errors on the same flows: SOP cells on a channel with
    an open window, SOP cells with a payload parity error and aborts of the
    open window, about 13 errors in every 20 cells."""
    host = Host()
    where = "one lane" if len(lanes) == 1 else "four lanes"
    header(host, f"error storm on eight flows of {where}: every fifth cell a one-cell window, the others "
                 "mostly SOP_OPEN, payload parity and abort errors")
    flows = [flow for lane in lanes for flow in flows_on_lane(rng, lane, 8 // len(lanes))]
    kinds = ("sop", "ppar", "sop", "abort")
    turn = 0
    for index in range(2000):
        if index % 5 == 0:
            host.packet(rng.choice(flows), (index // 5) % 16, data(rng, rng.randint(1, 44)))
            continue
        kind = kinds[turn % len(kinds)]
        turn += 1
        flow = rng.choice(flows)
        if kind == "sop":
            host.cell(flow, 20, sop=True, data=data(rng, CELL_PAYLOAD))
        elif kind == "ppar":
            host.cell(flow, 21, sop=True, data=data(rng, CELL_PAYLOAD), fault="PPAR3")
        else:
            host.cell(flow, 20, abort=True, valid=CELL_PAYLOAD)
    host.cell(rng.choice(flows), 20, sop=True, eop=True, data=data(rng, 30))
    for channel, flow in enumerate(flows):
        host.packet(flow, channel, data(rng, 100))
    host.drain()
    return host


# Seeds from 400 on, in the order of the sorted names
RELEASE_CASES = {
    "tb_bypass": bypass_traffic,
    "tb_mode_change": mode_change,
    "tb_read_counts": read_counts,
    "tb_reserved_mode": reserved_mode,
    "tb_error_reads": error_reads,
    "tb_read_reset_core": lambda rng: read_across_reset(rng, "clk_core"),
    "tb_read_reset_reg": lambda rng: read_across_reset(rng, "clk_reg"),
    "tb_bypass_losses": bypass_losses,
    "tb_reset_mode_writes": lambda rng: reset_commands(rng, BYPASS),
    "tb_reset_reads": lambda rng: reset_commands(rng, READ),
    "tb_storm_lane": lambda rng: storm(rng, [2]),
    "tb_storm_lanes": lambda rng: storm(rng, [0, 1, 2, 3]),
}

# Random streams come from the reference model's generator.
GENERATED = {
    "tb_random": ["--seed", "31", "--packets", "80", "--channels", "64", "--max-bytes", "4200"],
    "tb_random_lane": ["--seed", "32", "--packets", "60", "--flows", "3", "--lane", "1", "--channels", "12",
                       "--max-bytes", "900"],
}


# RESETS AND LOSSES IN THE MIDDLE OF WORK, ERROR BURSTS
def reset_in_work(rng):
    """Short packets on 32 channels, then a clk_core reset and later a
    clk_sram reset, each followed by one 20-byte window on each of 16 flows,
    four per lane. The testbench lands each reset while the lanes and the
    flow-state engine still work on the windows before it."""
    host = Host()
    header(host, "packets of 1 to 300 bytes on 32 channels, a clk_core reset and then a clk_sram reset landing while "
                 "the flow-state engine writes back, each followed by a 20-byte window on 16 flows, four per lane")
    flows = rng.sample(range(CLEARED_FLOWS), 64)
    for domain in ("clk_core", "clk_sram"):
        for _ in range(3):
            packets = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(1, 300)))
                       for channel in range(32)]
            host.interleave(*packets)
        host.reset(domain)
        cleared = [flow for lane in range(4) for flow in flows_on_lane(rng, lane, 4, CLEARED_FLOWS)]
        host.interleave(*[host.packet_cells(flow, channel, data(rng, 20)) for channel, flow in enumerate(cleared)])
        host.drain()
    return host


def rx_loss_last_word(rng):
    """Traffic through every slot of the pool, so that each slot holds old
    payload, then a lone one-cell packet of 52 bytes. The testbench stops
    the forwarded clock a set number of words behind it."""
    host = Host()
    header(host, "2,400 cells through the pool, then a lone one-cell packet of 52 bytes with the ingress clock lost "
                 "behind it, then traffic of other flows")
    flows = [rng.randrange(FLOWS) for _ in range(24)]
    while sum(1 for line in host.lines if line.startswith("CELL")) < 2400:
        packets = [host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(1, 2016)))
                   for channel in range(32)]
        host.interleave(*packets)
    host.drain()
    lone = rng.choice([flow for flow in range(FLOWS) if flow not in flows])
    host.idle(32)
    host.packet(lone, 60, data(rng, 52))
    host.rx_loss()
    host.rx_recover()
    background(host, rng, range(0, 16), flows)
    host.drain()
    return host


def hpar_burst(rng):
    """One-cell packets at the full rate with a burst of header parity
    errors longer than the window credit pool can cover (80 units, 20
    one-cell windows), then good packets again."""
    host = Host()
    header(host, "one-cell packets of 1 to 56 bytes on 32 channels and random flows: 200 good, 188 in a row with a "
                 "wrong HPAR (12 us of cells at the full rate), then 200 good")
    for count, fault in ((200, "-"), (188, "HPAR"), (200, "-")):
        for index in range(count):
            host.packet(rng.randrange(FLOWS), index % 32, data(rng, rng.randint(1, CELL_PAYLOAD)), faults={0: fault})
    host.drain()
    return host


# Seeds from 500 on, in the order of the sorted names
WORK_CASES = {
    "tb_hpar_burst": hpar_burst,
    "tb_reset_in_work": reset_in_work,
    "tb_rx_loss_last_word": rx_loss_last_word,
}


# LOOPBACK SELF-TEST
def loopback(rng):
    host = Host()
    header(host, "loopback of the testbench's own link models")
    packets = [host.packet_cells(rng.randrange(FLOWS), channel, data(rng, rng.randint(1, 300)))
               for channel in range(12)]
    host.interleave(*packets)
    host.drain()
    return host


def loopback_hpar(rng):
    host = loopback(rng)
    host.lines.insert(-1, host.lines.pop(-2).replace(" - ", " HPAR ", 1))
    return host


SELFTEST = {"tb_loop": loopback, "tb_loop_hpar": loopback_hpar}


# FULL LENGTH
def window_sizes(rng, kind, windows, payload, sizes):
    """Payload of every window, or None when all are the same."""
    if kind == "bimodal":
        # Enough large windows are drawn to bring the mean to at least the
        # payload, because the full rate is due only from that mean upwards.
        small, large = sizes
        large_count = -(-windows * (payload - small) // (large - small))
        order = [small] * (windows - large_count) + [large] * large_count
        rng.shuffle(order)
        return order
    if kind == "mixed":
        # Sizes spread evenly on a log scale between the two bounds, whose mean
        # is close to 512 bytes; the smallest are raised to the largest size
        # until the mean reaches the payload.
        small, large = sizes
        order = [min(large, max(small, round(small * (large / small) ** rng.random()))) for _ in range(windows)]
        shortfall = payload * windows - sum(order)
        for index in sorted(range(windows), key=lambda i: order[i]):
            if shortfall <= 0:
                break
            shortfall -= large - order[index]
            order[index] = large
        return order
    return None


def long_stream(path, windows, payload, seed, channels=16, kind="fixed", sizes=None, flows=None, bypass_share=0.0,
                mode_writes=0, storm_share=0.0):
    """Packets start on free channels and their cells interleave at random.

    A round robin stream sends one cell of every open channel in channel order,
    so with windows of one size on every channel all windows end together.
    A share of the flows can start in bypass mode (planted with STATE before
    the first cell), mode writes can toggle flows at even spacing, and a
    share of the cells can be errors on the flows of lane 0.
    """
    rng = random.Random(seed)
    host = Host()
    order = window_sizes(rng, kind, windows, payload, sizes)
    population = sorted(rng.sample(range(FLOWS), flows)) if flows else None
    flow_text = f" of {flows} flows" if flows else ""

    # Extras draw from a generator of their own, so the cells of a stream
    # without them stay as they were.
    extras = random.Random(f"{seed}/extras")
    modes = {}
    if bypass_share:
        for flow in extras.sample(population, round(bypass_share * len(population))):
            modes[flow] = 1
    command_points = {(index + 1) * windows // (mode_writes + 1) for index in range(mode_writes)}
    storm_flows = [flow for flow in population if lane_of(flow) == 0] if storm_share else []
    storm_kinds = ("sop", "ppar", "sop", "abort")
    storm_turn = 0
    if kind == "bimodal":
        mean = sum(order) / windows if windows else 0.0
        header(host, f"{windows} windows of {sizes[0]} and {sizes[1]} bytes ({order.count(sizes[1])} large, "
                     f"mean {mean:.1f}) in random flow order{flow_text} on {channels} channels")
    elif kind == "mixed":
        mean = sum(order) / windows if windows else 0.0
        header(host, f"{windows} windows of {sizes[0]} to {sizes[1]} bytes (mean {mean:.1f}) in random flow "
                     f"order{flow_text} on {channels} channels")
    elif kind == "roundrobin":
        header(host, f"{windows} windows of {payload} bytes in random flow order{flow_text} on {channels} "
                     "channels in round robin")
    else:
        header(host, f"{windows} windows of {payload} bytes in random flow order{flow_text} on {channels} channels")
    if modes:
        host.lines.append(f"# {len(modes)} flows in bypass mode from the start")
    if mode_writes:
        host.lines.append(f"# {mode_writes} mode writes at even spacing")
    if storm_share:
        host.lines.append(f"# {100 * storm_share:.0f} % of the cells errors on {len(storm_flows)} flows of lane 0")
    for flow in sorted(modes):
        host.state(flow, 1, MODE_BYPASS_WORD)

    started = 0
    turn = 0
    active = {}
    with open(path, "w") as stream:
        while started < windows or active:
            for channel in range(channels):
                if channel not in active and started < windows:
                    if started in command_points:
                        toggled = extras.choice(population)
                        modes[toggled] = 1 - modes.get(toggled, 0)
                        host.flow_command(toggled, BYPASS if modes[toggled] else NORMAL)
                    flow = rng.choice(population) if population else rng.randrange(FLOWS)
                    length = order[started] if order else payload
                    active[channel] = host.packet_cells(flow, channel, data(rng, length))
                    started += 1
            if kind == "roundrobin":
                channel = turn % channels
                turn += 1
                if channel not in active:
                    continue
            else:
                channel = rng.choice(sorted(active))
            host.cell(**active[channel].pop(0))
            if not active[channel]:
                del active[channel]
            while storm_flows and extras.random() < storm_share:
                kind_now = storm_kinds[storm_turn % len(storm_kinds)]
                storm_turn += 1
                flow = extras.choice(storm_flows)
                if kind_now == "ppar":
                    host.cell(flow, 63, sop=True, data=data(extras, CELL_PAYLOAD), fault="PPAR3")
                elif kind_now == "abort":
                    host.cell(flow, 62, abort=True, valid=CELL_PAYLOAD)
                else:
                    host.cell(flow, 62, sop=True, data=data(extras, CELL_PAYLOAD))
            if len(host.lines) >= 4096:
                stream.write("\n".join(host.lines) + "\n")
                host.lines.clear()
        # The storm ends with an abort, so that channel 62 holds no window.
        while storm_flows and storm_turn % len(storm_kinds) != 0:
            kind_now = storm_kinds[storm_turn % len(storm_kinds)]
            storm_turn += 1
            if kind_now == "abort":
                host.cell(extras.choice(storm_flows), 62, abort=True, valid=CELL_PAYLOAD)
            else:
                host.cell(extras.choice(storm_flows), 62, sop=True, data=data(extras, CELL_PAYLOAD))
        host.drain()
        stream.write("\n".join(host.lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--long", metavar="FILE", help="write the full-length stream to FILE instead")
    parser.add_argument("--windows", type=int, default=100000)
    parser.add_argument("--payload", type=int, default=512, help="window payload, the mean for bimodal")
    parser.add_argument("--kind", choices=["fixed", "bimodal", "mixed", "roundrobin"], default="fixed")
    parser.add_argument("--channels", type=int, default=16)
    parser.add_argument("--sizes", metavar="SMALL,LARGE",
                        help="the two window payloads of a bimodal stream, the bounds of a mixed one")
    parser.add_argument("--flows", type=int, help="draw from this many random flows instead of all")
    parser.add_argument("--seed", type=int, default=41, help="random seed of the full-length stream")
    parser.add_argument("--bypass-share", type=float, default=0.0,
                        help="share of the flows in bypass mode from the start (needs --flows)")
    parser.add_argument("--mode-writes", type=int, default=0, help="mode writes at even spacing (needs --flows)")
    parser.add_argument("--storm", type=float, default=0.0,
                        help="share of cells that are errors on the flows of lane 0, below 1 (needs --flows)")
    arguments = parser.parse_args()

    if arguments.long:
        sizes = None
        if arguments.kind in ("bimodal", "mixed"):
            try:
                sizes = tuple(int(text) for text in (arguments.sizes or "").split(","))
            except ValueError:
                sizes = ()
            if len(sizes) != 2 or not sizes[0] <= arguments.payload <= sizes[1] or sizes[0] == sizes[1]:
                parser.error(f"a {arguments.kind} stream needs --sizes SMALL,LARGE with SMALL <= --payload <= LARGE")
        elif arguments.sizes:
            parser.error("--sizes is for a bimodal or mixed stream only")
        if not all(1 <= size <= WINDOW_BYTES for size in sizes or (arguments.payload,)):
            parser.error(f"window payloads must be 1 to {WINDOW_BYTES} bytes")
        if not 1 <= arguments.channels <= CHANNELS:
            parser.error(f"--channels must be 1 to {CHANNELS}")
        if arguments.flows is not None and not 1 <= arguments.flows <= FLOWS:
            parser.error(f"--flows must be 1 to {FLOWS}")
        if (arguments.bypass_share or arguments.mode_writes or arguments.storm) and not arguments.flows:
            parser.error("--bypass-share, --mode-writes and --storm need --flows")
        if not 0.0 <= arguments.bypass_share <= 1.0 or not 0.0 <= arguments.storm < 1.0:
            parser.error("--bypass-share must be 0 to 1 and --storm 0 to below 1")
        long_stream(arguments.long, arguments.windows, arguments.payload, arguments.seed, arguments.channels,
                    arguments.kind, sizes, arguments.flows, arguments.bypass_share, arguments.mode_writes,
                    arguments.storm)
        return 0

    for first_seed, group in ((100, {**CASES, **SELFTEST}), (200, PORT_CASES), (300, CONTROL_CASES),
                              (400, RELEASE_CASES), (500, WORK_CASES), (500, CLEANUP_CASES), (600, ORDER_CASES)):
        for seed, (name, build) in enumerate(sorted(group.items()), start=first_seed):
            with open(os.path.join(arguments.out, name + ".stim"), "w") as stream:
                stream.write(build(random.Random(seed)).text())
    for name, options in GENERATED.items():
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), *options,
                        "-o", os.path.join(arguments.out, name + ".stim")], check=True)
    return 0


# ENGINE LOSS AND CLK_TX RESET TOGETHER
def half_open(host, rng, flows, channels):
    """Opens a window on every channel and keeps the rest of its packet."""
    rests = []
    for channel in channels:
        cells = host.packet_cells(rng.choice(flows), channel, data(rng, rng.randint(300, 900)))
        for cell in cells[:len(cells) // 2]:
            host.cell(**cell)
        rests.append(cells[len(cells) // 2:])
    return rests


def loss_then_reset(rng):
    host = Host()
    header(host, "engine link 0 lost, then a clk_tx reset held while it is out of service and released "
                 "before its status returns")
    flows = [rng.randrange(FLOWS) for _ in range(12)]
    background(host, rng, range(0, 24), flows)
    opened_channels(host, rng, flows)
    host.link_loss(0)

    # Link 1 alone carries these, and the reset takes the windows still in
    # its FIFO and the windows left open on channels 42 to 47.
    background(host, rng, range(0, 16), flows)
    half_open(host, rng, flows, range(42, 48))
    host.reset("clk_tx")
    host.reset_end("clk_tx")
    host.link_recover(0)
    background(host, rng, range(30, 50), flows)
    background(host, rng, range(0, 10), flows)
    host.drain()
    return host


def reset_then_loss(rng):
    host = Host()
    header(host, "clk_tx reset held, engine link 0 lost while it is held, the reset released, then the "
                 "status back")
    flows = [rng.randrange(FLOWS) for _ in range(12)]
    background(host, rng, range(0, 24), flows)
    opened_channels(host, rng, flows)
    host.reset("clk_tx")

    # Both links are out of service, so these windows wait in the lanes. The
    # windows opened on channels 42 to 47 must stay open across the loss.
    background(host, rng, range(0, 6), flows)
    rests = half_open(host, rng, flows, range(42, 48))
    host.link_loss(0)
    host.reset_end("clk_tx")
    host.link_recover(0)
    host.interleave(*rests)
    background(host, rng, range(30, 50), flows)
    background(host, rng, range(0, 10), flows)
    host.drain()
    return host


PORT_CASES.update({
    "tb_tx_loss_then_reset": loss_then_reset,
    "tb_tx_reset_then_loss": reset_then_loss,
})


# LINK CLEANUPS, WINDOW FATES AND UNUSED TAILS
def fill_link(host, rng, count, low, high):
    """One-packet windows of as many new flows, one after another on 16
    channels, and the flows in closing order."""
    flows = rng.sample(range(FLOWS), count)
    for index, flow in enumerate(flows):
        host.packet(flow, index % 16, data(rng, rng.randint(low, high)))
    return flows


def logged_flows_after_loss(rng):
    host = Host()
    header(host, "128 windows of as many flows on link 0 alone, link 0 lost with both links enabled, then a "
                 "20 and a 30-byte packet of 24 of the logged flows, newest and oldest first, a flow every 400 ns")
    flows = fill_link(host, rng, 128, 20, 79)
    host.drain()
    host.link_loss(0)

    # The testbench lets these go 0.8 us after the loss is found at the pins.
    # Two one-cell packets take 128 ns, so 34 idle words make up the 400 ns.
    for index in range(12):
        for channel, flow in ((16 + 2 * index, flows[-1 - index]), (17 + 2 * index, flows[index])):
            host.packet(flow, channel, data(rng, 20))
            host.packet(flow, channel, data(rng, 30))
            host.idle(34)
    host.drain()
    host.link_recover(0)
    for channel, flow in enumerate(flows[:8] + flows[-8:]):
        host.packet(flow, channel, data(rng, 40))
    host.drain()
    return host


def staggered_packets(host, rng, count, length, first_channel):
    """Packets whose cells share the ingress in turn at its full rate, a new
    packet joining every 16 cells (about 1 us)."""
    packets = [host.packet_cells(rng.randrange(FLOWS), first_channel + index, data(rng, length))
               for index in range(count)]
    turn = 0
    sent = 0
    while any(packets):
        joined = [cells for cells in packets[:sent // 16 + 1] if cells]
        if not joined:
            joined = [next(cells for cells in packets if cells)]
        cells = joined[turn % len(joined)]
        host.cell(**cells.pop(0))
        turn += 1
        sent += 1


def tx_reset_full_logs(rng):
    host = Host()
    header(host, "130 windows on link 0 alone, 130 on link 1 alone, a clk_tx reset of 1 us with both links "
                 "enabled, then 1,500-byte packets on 15 channels begun 0 to 14 us after it")
    background_flows = fill_link(host, rng, 130, 20, 79)
    host.drain()
    background_flows += fill_link(host, rng, 130, 20, 79)
    host.drain()
    host.reset("clk_tx")
    staggered_packets(host, rng, 15, 1500, 40)
    host.drain()
    for channel in range(40, 55):
        host.packet(rng.randrange(FLOWS), channel, data(rng, 100))
    host.drain()
    return host


def tx_resets_cut(rng):
    host = Host()
    header(host, "twelve 2,016-byte windows of new flows on link 0 alone, each cut by a clk_tx reset that the "
                 "testbench times 0 to 200 ns before its end at the pins")
    for index in range(12):
        host.packet(rng.randrange(FLOWS), index % 16, data(rng, WINDOW_BYTES))
        host.reset("clk_tx")
    for channel in range(4):
        host.packet(rng.randrange(FLOWS), channel, data(rng, 300))
    host.drain()
    return host


def link_losses_at_window_end(rng):
    host = Host()
    header(host, "six rounds of six 2,016-byte windows of new flows on link 1 alone, its engine's status held "
                 "still so that the loss is found within a few words of a window's end")
    for round_number in range(6):
        for index in range(6):
            host.packet(rng.randrange(FLOWS), index, data(rng, WINDOW_BYTES))
        host.link_loss(1)
        host.link_recover(1)
    for channel in range(4):
        host.packet(rng.randrange(FLOWS), channel, data(rng, 300))
    host.drain()
    return host


def unused_tail_parity(rng):
    host = Host()
    header(host, "a 200-byte window of flow f, an invalidation of f, 40 windows of other flows of its lane, a bit "
                 "flipped in each SRAM B tail word of f, then a window of f")
    lane = rng.randrange(4)
    flow, *others = flows_on_lane(rng, lane, 9)
    host.packet(flow, 1, data(rng, 200))
    host.flow_command(flow, INVALIDATE)
    packets = one_cell_windows(host, rng, others, 40)
    host.interleave(*packets)

    # The testbench flips the bits at this drain, the first.
    host.drain()
    host.packet(flow, 1, data(rng, 100))
    host.drain()
    return host


def fifo_windows_log(rng):
    host = Host()
    header(host, "140 windows of 20 to 59 bytes and three 2,016-byte windows on link 0 alone, its status held "
                 "still while a 2,016-byte window is on the wire")
    fill_link(host, rng, 140, 20, 59)
    for channel in range(3):
        host.packet(rng.randrange(FLOWS), 20 + channel, data(rng, WINDOW_BYTES))
    host.link_loss(0)
    host.link_recover(0)
    for channel in range(8):
        host.packet(rng.randrange(FLOWS), channel, data(rng, 300))
    host.drain()
    return host


CLEANUP_CASES = {
    "tb_loss_logged_flows": logged_flows_after_loss,
    "tb_tx_reset_full_logs": tx_reset_full_logs,
    "tb_tx_reset_cut": tx_resets_cut,
    "tb_loss_window_end": link_losses_at_window_end,
    "tb_tail_parity_unused": unused_tail_parity,
    "tb_loss_fifo_windows": fifo_windows_log,
}

# FLOW_CMD ORDER AND LATENCY AROUND A LINK CLEANUP
def lane_windows_on_link(host, rng, flows, low, high):
    """One window of each flow, one after another on 16 channels."""
    for index, flow in enumerate(flows):
        host.packet(flow, index % 16, data(rng, rng.randint(low, high)))


def other_lane(rng, lane):
    return (lane + rng.randint(1, 3)) % 4


def command_after_loss(rng):
    host = Host()
    header(host, "128 windows of one lane on link 0 alone, a window of flow f of another lane on link 1 alone, link 0 "
                 "lost with both links enabled, then the closing cell of f's next window and an invalidation of f "
                 "while the link log is worked through, and traffic with one more window of f after the recovery")
    lane = rng.randrange(4)
    lane_windows_on_link(host, rng, flows_on_lane(rng, lane, 128), 20, 59)
    host.drain()
    flow = flows_on_lane(rng, other_lane(rng, lane), 1)[0]
    host.packet(flow, 20, data(rng, rng.randint(150, 249)))
    host.drain()

    # The testbench sends the cell 0.3 us after the loss is found at the pins
    # and times the write from the cell's end.
    host.link_loss(0)
    host.packet(flow, 20, data(rng, rng.randint(20, 49)))
    host.flow_command(flow, INVALIDATE)
    host.drain()
    host.link_recover(0)
    for channel in range(8):
        host.packet(rng.randrange(FLOWS), channel, data(rng, rng.randint(100, 300)))
    host.packet(flow, 20, data(rng, rng.randint(20, 49)))
    host.drain()
    return host


def command_behind_full_lane(rng, command):
    host = Host()
    header(host, f"a window of flow f, both links disabled, 17 one-cell windows and 4 bypass mode writes on another "
                 f"lane, then SOP_OPEN errors of that lane until its queue is full, the closing cell of f's next "
                 f"window and a {'read' if command == READ else 'invalidation'} of f, the links enabled again, and "
                 f"one more window of f")
    lane = rng.randrange(4)
    flow = flows_on_lane(rng, other_lane(rng, lane), 1)[0]
    others = flows_on_lane(rng, lane, 29)
    windows, modes, errors = others[:17], others[17:21], others[21:]

    # Four cells, so that f's window holds a 64-byte tail
    host.packet(flow, 1, data(rng, rng.randint(169, 224)))
    host.drain()

    # With both links disabled the lane's output buffer keeps 16 windows and
    # the 17th stops the merger. The mode writes take the prefetch places and
    # R, because they cost no window units, and the invalidations then fill
    # the lane queue and hold up the cell path.
    for index, other in enumerate(windows):
        host.packet(other, 16 + index % 16, data(rng, rng.randint(1, 20)))
    for other in modes:
        host.flow_command(other, BYPASS)
    for index in range(26):
        host.cell(errors[index % len(errors)], 40, sop=True, data=data(rng, CELL_PAYLOAD))
    host.packet(flow, 1, data(rng, rng.randint(20, 49)))
    host.flow_command(flow, command)
    host.packet(flow, 1, data(rng, rng.randint(20, 49)))
    host.drain()
    return host


def cleanup_latency(rng, same_lane):
    host = Host()
    late_text = "of the same lane" if same_lane else "of another lane"
    header(host, f"128 windows of one lane on link 0 alone, 63 packets of 3,000 bytes of that lane begun on as many "
                 f"channels, link 0's status held still, 16 one-cell packets of the lane behind it, then one-cell "
                 f"packets {late_text} every 150 ns around the loss, and traffic after the recovery")
    lane = rng.randrange(4)
    flows = flows_on_lane(rng, lane, 207 + (10 if same_lane else 0))
    logged, opened, queued = flows[:128], flows[128:191], flows[191:207]
    late = flows[207:] if same_lane else flows_on_lane(rng, other_lane(rng, lane), 10)
    lane_windows_on_link(host, rng, logged, 20, 59)
    host.drain()
    host.interleave(*[host.packet_cells(flow, channel, data(rng, 3000))[:2] for channel, flow in enumerate(opened)])

    # The testbench sends these from 0.4 us after the status's last edge, so
    # the late packets span the loss, which is found 2.02 us after that edge.
    host.link_loss(0)
    for flow in queued:
        host.packet(flow, 63, data(rng, rng.randint(1, 20)))
    for flow in late:
        host.packet(flow, 63, data(rng, rng.randint(1, 20)))
        host.idle(11)
    host.drain()
    host.link_recover(0)
    for channel in range(8):
        host.packet(rng.randrange(FLOWS), channel, data(rng, rng.randint(100, 300)))
    host.drain()
    return host


# Seeds from 600 on, in the order of the sorted names
ORDER_CASES = {
    "tb_command_after_loss": command_after_loss,
    "tb_command_lane_full": lambda rng: command_behind_full_lane(rng, INVALIDATE),
    "tb_read_lane_full": lambda rng: command_behind_full_lane(rng, READ),
    "tb_cleanup_latency": lambda rng: cleanup_latency(rng, False),
    "tb_cleanup_latency_lane": lambda rng: cleanup_latency(rng, True),
}

if __name__ == "__main__":
    sys.exit(main())
