#!/usr/bin/env python3
import pathlib
import re
import sys

# Each domain clock must appear in the routed timing report
DOMAINS = {"clk_rx": 125.0, "clk_core": 90.0, "clk_sram": 133.33, "clk_tx": 150.0, "clk_reg": 50.0}

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")


def summarise(folder):
    log = folder / "nextpnr.log"
    if not log.exists():
        return None, [f"{folder}: no nextpnr.log"]
    text = log.read_text(errors="replace")
    route = text.rfind("Routing")
    if route < 0:
        return None, [f"{folder}: the run did not reach routing"]
    clocks = {}
    for match in FMAX.finditer(text, route):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    hold = [int(match.group(1)) for match in HOLD.finditer(text, route)]
    faults = []
    if not clocks:
        faults.append(f"{folder}: no post-route Fmax lines")
    for domain in DOMAINS:
        if not any(domain in name for name in clocks):
            faults.append(f"{folder}: domain {domain} missing from the routed report")
    for name, (fmax, verdict, target) in clocks.items():
        if verdict != "PASS":
            faults.append(f"{folder}: {name} {fmax:.2f} MHz, target {target:.2f} MHz")
    # A run whose log has no hold count has not shown hold met
    if not hold:
        faults.append(f"{folder}: no hold report in the log")
    elif hold[-1]:
        faults.append(f"{folder}: {hold[-1]} hold violations")
    if "ERROR" in text:
        faults.append(f"{folder}: nextpnr reported an error")
    return (clocks, hold[-1] if hold else None), faults


def main(folders):
    failed = False
    for folder in map(pathlib.Path, folders):
        result, faults = summarise(folder)
        print(f"== {folder}")
        if result:
            clocks, hold = result
            for name, (fmax, verdict, target) in sorted(clocks.items()):
                print(f"  {name:40} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}")
            print(f"  hold violations: {'not reported' if hold is None else hold}")
        for fault in faults:
            print(f"  FAIL {fault}")
        failed |= bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: timing_summary.py RUN_FOLDER...")
    main(sys.argv[1:])
