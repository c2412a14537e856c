#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Each domain clock must appear in the routed timing report of the image
DOMAINS = ("clk_rx", "clk_core", "clk_sram", "clk_tx", "clk_reg")

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock|path) ('[^']+'(?: -> '[^']+')?)")
ROUTED = "Routing complete."
NO_FMAX = "No Fmax available"
FINISHED = "Program finished normally."


class Summary:
    def __init__(self, name):
        self.name = name
        self.clocks = {}
        self.hold = None            # stays None unless the log shows hold met or missed
        self.hold_paths = []
        self.faults = []


def summarise(path, required):
    path = pathlib.Path(path)
    log = path / "nextpnr.log" if path.is_dir() else path
    summary = Summary(str(path))
    if not log.is_file():
        summary.faults.append(f"no log at {log}")
        return summary
    text = log.read_text(errors="replace")

    # nextpnr writes the final timing report once routing is complete, so
    # nothing before the last completion line counts.
    routed = text.rfind(ROUTED)
    if routed < 0:
        summary.faults.append("routing did not complete")
        return summary
    tail = text[routed:]

    for match in FMAX.finditer(tail):
        summary.clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    counts = [int(match.group(1)) for match in HOLD_COUNT.finditer(tail)]
    summary.hold_paths = [match.group(1) for match in HOLD_PATH.finditer(tail)]

    # The hold section is printed ahead of the Fmax lines, so a report that
    # reached them and a log that reached its last line have shown every
    # hold violation there is.
    complete = FINISHED in tail and (summary.clocks or (not required and NO_FMAX in tail))
    if not complete:
        summary.faults.append("the log ends before the final timing report")
    if counts or summary.hold_paths:
        summary.hold = counts[-1] if counts else len(summary.hold_paths)
        summary.faults.append(f"{summary.hold} hold violations")
        summary.faults.extend(f"hold violation {name}" for name in summary.hold_paths)
    elif complete:
        summary.hold = 0

    for domain in required:
        if not any(domain == name or domain in name.split("$") for name in summary.clocks):
            summary.faults.append(f"clock {domain} missing from the routed report")
    for name, (fmax, verdict, target) in summary.clocks.items():
        if verdict != "PASS":
            summary.faults.append(f"{name} {fmax:.2f} MHz, target {target:.2f} MHz")
    if re.search(r"^ERROR:", text, re.MULTILINE):
        summary.faults.append("nextpnr reported an error")
    return summary


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Routed timing of nextpnr-ecp5 runs: Fmax and hold")
    parser.add_argument("paths", nargs="+", help="run folder holding nextpnr.log, or a nextpnr log")
    parser.add_argument("--clocks", help="comma-separated clocks the report must have (default: the image's "
                        "five domains, empty for none)")
    parser.add_argument("--table", action="store_true", help="one row per clock, named after the log")
    options = parser.parse_args(arguments)
    if options.clocks is None:
        required = DOMAINS
    else:
        required = tuple(name for name in options.clocks.split(",") if name)

    failed = False
    for path in options.paths:
        summary = summarise(path, required)
        failed |= bool(summary.faults)
        if options.table:
            print_rows(summary)
            continue
        print(f"== {summary.name}")
        for name, (fmax, verdict, target) in sorted(summary.clocks.items()):
            print(f"  {name:40} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}")
        print(f"  hold violations: {'not reported' if summary.hold is None else summary.hold}")
        for fault in summary.faults:
            print(f"  FAIL {fault}")
    return 1 if failed else 0


def print_rows(summary):
    path = pathlib.Path(summary.name)
    name = path.name if path.is_dir() else path.stem
    hold = "-" if summary.hold is None else str(summary.hold)
    rows = sorted(summary.clocks.items()) or [("-", (None, "-", None))]
    for clock, (fmax, verdict, target) in rows:
        fmax_text = "-" if fmax is None else f"{fmax:.2f}"
        target_text = "-" if target is None else f"{target:.2f}"
        print(f"{name:18} {clock:10} {fmax_text:>8} {target_text:>8}  {verdict:4}  hold {hold}")
    for fault in summary.faults:
        print(f"{name:18} FAIL {fault}")


if __name__ == "__main__":
    sys.exit(main())
