#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from normalizer_ref.formats import (CELL_PAYLOAD, COMMAND_MODE_BYPASS, COMMAND_MODE_NORMAL, FLOWS,  # noqa: E402
                                    MODE_BYPASS, MODE_NORMAL, WINDOW_CELLS, lane_of)
from normalizer_ref.host import Host  # noqa: E402

MODE_COMMANDS = (COMMAND_MODE_NORMAL, COMMAND_MODE_BYPASS)   # by mode
ERROR_KINDS = ("HPAR", "PPAR", "FRAME", "NOCREDIT", "ABORT", "BAD_LENGTH", "SOP_OPEN", "NO_SOP", "FLOW_CMD")


def packet_length(rng, limit):
    roll = rng.random()
    if roll < 0.3:
        length = rng.randint(1, 63)
    elif roll < 0.7:
        length = rng.randint(64, WINDOW_CELLS * CELL_PAYLOAD)
    elif roll < 0.9:
        length = rng.randint(WINDOW_CELLS * CELL_PAYLOAD + 1, 3 * WINDOW_CELLS * CELL_PAYLOAD + CELL_PAYLOAD)
    else:
        length = rng.choice([CELL_PAYLOAD, WINDOW_CELLS * CELL_PAYLOAD, 2 * WINDOW_CELLS * CELL_PAYLOAD,
                             WINDOW_CELLS * CELL_PAYLOAD + 1])
    return min(length, limit)


def pick_flows(rng, count, lane):
    flows = []
    while len(flows) < count:
        flow = rng.randrange(FLOWS)
        if flow not in flows and (lane is None or lane_of(flow) == lane):
            flows.append(flow)
    return flows


def generate(arguments):
    rng = random.Random(arguments.seed)
    host = Host()
    flows = pick_flows(rng, arguments.flows, arguments.lane) if arguments.flows else None
    channels = rng.sample(range(64), arguments.channels)
    active = {}
    started = 0
    links_down = []

    # Mode writes and reads draw from a generator of their own, so the cells
    # are those of the same seed without them.
    commands = random.Random(f"{arguments.seed}/commands")
    modes = {}
    seen = set()

    def mode_write(flow, mode):
        host.flow_command(flow, MODE_COMMANDS[mode])
        modes[flow] = mode

    if flows and arguments.bypass_share:
        for flow in commands.sample(flows, round(arguments.bypass_share * len(flows))):
            mode_write(flow, MODE_BYPASS)

    def new_packet(channel):
        nonlocal started
        flow = rng.choice(flows) if flows else rng.randrange(FLOWS)
        if not flows and arguments.bypass_share and flow not in seen:
            seen.add(flow)
            if commands.random() < arguments.bypass_share:
                mode_write(flow, MODE_BYPASS)
        data = bytes(rng.getrandbits(8) for _ in range(packet_length(rng, arguments.max_bytes)))
        active[channel] = host.packet_cells(flow, channel, data)
        started += 1

    while started < arguments.packets or active:
        idle_channels = [channel for channel in channels if channel not in active]
        if started < arguments.packets and idle_channels and (not active or rng.random() < 0.4):
            new_packet(rng.choice(idle_channels))

        channel = rng.choice(sorted(active))
        cell = active[channel].pop(0)
        if not active[channel]:
            del active[channel]

        kind = rng.choice(ERROR_KINDS) if rng.random() < arguments.error_rate else None
        if kind in ("HPAR", "FRAME", "NOCREDIT"):
            host.cell(**cell, fault=kind)
        elif kind == "PPAR":
            host.cell(**cell, fault=f"PPAR{rng.randrange(7)}")
        elif kind == "ABORT":
            host.cell(cell["flow"], channel, abort=True, valid=CELL_PAYLOAD)
            active.pop(channel, None)
        elif kind == "BAD_LENGTH":
            valid = rng.choice([0, 57, 63] if cell["eop"] else [0, 1, 55, 57])
            host.cell(**cell, valid=valid)
        elif kind == "SOP_OPEN":
            host.cell(**cell)
            if channel in active and started < arguments.packets:
                new_packet(channel)
        elif kind == "NO_SOP":
            host.cell(**cell)
            if idle_channels:
                stray = rng.choice(idle_channels)
                if stray not in active:
                    host.cell(cell["flow"], stray, eop=True, data=bytes(rng.getrandbits(8) for _ in range(9)))
        elif kind == "FLOW_CMD":
            host.cell(**cell)
            flow = rng.choice(flows) if flows else cell["flow"]
            command = rng.choice([1, 1, 1, 2, 3, 0])
            host.flow_command(flow, command)
            if command in MODE_COMMANDS:
                modes[flow] = MODE_COMMANDS.index(command)
        else:
            host.cell(**cell)

        # A quarter of the mode writes repeat the mode the flow has.
        if arguments.mode_rate and commands.random() < arguments.mode_rate:
            flow = commands.choice(flows) if flows else cell["flow"]
            mode = modes.get(flow, MODE_NORMAL)
            mode_write(flow, mode if commands.random() < 0.25 else 1 - mode)
        if arguments.read_rate and commands.random() < arguments.read_rate:
            host.flow_read(commands.choice(flows) if flows else cell["flow"])

        if arguments.losses and rng.random() < arguments.loss_rate:
            event = rng.choice(["rx", "link", "recover"])
            if event == "rx":
                host.rx_loss()
                host.rx_recover()
                active.clear()
            elif event == "link" and len(links_down) < 2:
                link = rng.choice([link for link in (0, 1) if link not in links_down])
                host.link_loss(link)
                links_down.append(link)
            elif links_down:
                host.link_recover(links_down.pop(0))

    for link in links_down:
        host.link_recover(link)
    host.drain()
    return host.text()


def command_line(arguments):
    words = ["python3 model/gen_cases.py", f"--seed {arguments.seed}", f"--packets {arguments.packets}",
             f"--flows {arguments.flows}", f"--channels {arguments.channels}",
             f"--max-bytes {arguments.max_bytes}", f"--error-rate {arguments.error_rate}"]
    if arguments.lane is not None:
        words.append(f"--lane {arguments.lane}")
    if arguments.losses:
        words.append(f"--losses --loss-rate {arguments.loss_rate}")
    if arguments.bypass_share:
        words.append(f"--bypass-share {arguments.bypass_share}")
    if arguments.mode_rate:
        words.append(f"--mode-rate {arguments.mode_rate}")
    if arguments.read_rate:
        words.append(f"--read-rate {arguments.read_rate}")
    return " ".join(words)


def parser():
    result = argparse.ArgumentParser(description="Seeded random cell streams for the reference model.")
    result.add_argument("--seed", type=int, required=True)
    result.add_argument("--packets", type=int, default=40)
    result.add_argument("--flows", type=int, default=0, help="flows to draw from, 0 for any flow")
    result.add_argument("--lane", type=int, choices=range(4), help="draw every flow from this lane")
    result.add_argument("--channels", type=int, default=64, choices=range(1, 65), metavar="1..64")
    result.add_argument("--max-bytes", type=int, default=6200)
    result.add_argument("--error-rate", type=float, default=0.0, help="chance of an error per cell")
    result.add_argument("--losses", action="store_true", help="add ingress and link losses")
    result.add_argument("--loss-rate", type=float, default=0.01, help="chance of a loss event per cell")
    result.add_argument("--bypass-share", type=float, default=0.0,
                        help="share of flows set to bypass mode before their first packet")
    result.add_argument("--mode-rate", type=float, default=0.0, help="chance of a mode write per cell")
    result.add_argument("--read-rate", type=float, default=0.0, help="chance of a flow read per cell")
    result.add_argument("-o", "--output", help="stimulus file, standard output if absent")
    return result


def main(argv=None):
    arguments = parser().parse_args(argv)
    text = f"# generated by {command_line(arguments)}\n" + generate(arguments)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
