import argparse
import re
import sys

# Clock periods (ns) and the bound of each crossing, from the clock-domain
# crossing table of the clocks and resets document. A pair that carries a
# gray pointer needs every path within one destination period; data held
# still behind a synchronized flag needs two. A pair that carries both is
# bounded by the gray pointer. Pairs that carry only levels, pulses through a
# handshake or reset requests have no bound.
PERIOD = {"clk_core": 11.111, "clk_sram": 7.5, "clk_rx": 8.0, "clk_tx": 6.667, "clk_reg": 20.0}
BOUND = {
    ("clk_rx", "clk_core"): ("cell descriptors, gray pointers", 1),
    ("clk_core", "clk_rx"): ("free slots, gray pointers", 1),
    ("clk_core", "clk_sram"): ("commands and write data, gray pointers", 1),
    ("clk_sram", "clk_core"): ("read data, gray pointers", 1),
    ("clk_core", "clk_tx"): ("window FIFO write pointer, gray", 1),
    ("clk_tx", "clk_core"): ("done pointer and window counts, gray", 1),
    ("clk_core", "clk_reg"): ("events and latency samples, gray pointers", 1),
    ("clk_reg", "clk_core"): ("read pointers of the event log and latency FIFO, gray, and FLOW_CMD", 1),
    ("clk_rx", "clk_reg"): ("statistics snapshot behind its toggle", 2),
    ("clk_tx", "clk_reg"): ("statistics snapshot behind its toggle", 2),
}
HEADER = re.compile(r"Critical path report for cross-domain path '(.+?)' -> '(.+?)':")
TOTAL = re.compile(r"Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing")


def clock_name(text):
    if text == "<async>":
        return text
    match = re.search(r"\$glbnet\$([A-Za-z_]+)", text)
    return match.group(1) if match else text


def main():
    parser = argparse.ArgumentParser(description="Largest routed delay of every clock pair against its crossing bound")
    parser.add_argument("logs", nargs="+", help="nextpnr logs of routed runs")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.logs:
        with open(path) as stream:
            text = stream.read()
        if "Info: Routing complete." not in text:
            print(f"== {path}\n  FAIL the log does not reach the end of routing")
            failed = True
            continue
        print(f"== {path}")
        pairs = {}
        current = None
        for line in text.splitlines():
            header = HEADER.search(line)
            if header:
                current = (clock_name(header.group(1)), clock_name(header.group(2)))
                continue
            total = TOTAL.search(line)
            if total and current is not None:
                pairs[current] = float(total.group(1)) + float(total.group(2))
                current = None
        if not pairs:
            print("  FAIL no cross-domain path in the log")
            failed = True
            continue
        for (source, sink), delay in sorted(pairs.items()):
            if (source, sink) in BOUND:
                content, periods = BOUND[(source, sink)]
                limit = periods * PERIOD[sink]
                verdict = "PASS" if delay < limit else "FAIL"
                failed |= verdict == "FAIL"
                print(f"  {source:>8s} -> {sink:8s} {delay:6.2f} ns  bound {limit:6.2f} ns  {verdict}  {content}")
            else:
                print(f"  {source:>8s} -> {sink:8s} {delay:6.2f} ns  no bound (levels, handshakes or resets)")
        for pair in BOUND:
            if pair not in pairs:
                print(f"  FAIL {pair[0]} -> {pair[1]}: no path reported")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
