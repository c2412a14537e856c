#!/usr/bin/env python3
"""Line coverage of the RTL per file from a merged verilator_coverage info file."""
import argparse
import collections
import glob
import os
import sys


def read_info(path, points=False):
    """Hit count per line of every source file, a line counting once at its
    largest point, or with points set, the count of every point."""
    lines = collections.OrderedDict()
    current = None
    with open(path) as stream:
        for number, text in enumerate(stream, start=1):
            text = text.strip()
            if not text or text.startswith(("TN:", "BRF:", "BRH:", "LF:", "LH:", "FN", "end_of_record")):
                continue
            if text.startswith("SF:"):
                current = os.path.normpath(text[3:])
                lines.setdefault(current, {})
                continue
            if current is None or not text.startswith(("DA:", "BRDA:")):
                sys.exit(f"coverage: {path} line {number} cannot be parsed: {text}")
            fields = text.split(":", 1)[1].split(",")
            try:
                line, count = int(fields[0]), int(fields[-1])
            except (IndexError, ValueError):
                sys.exit(f"coverage: {path} line {number} cannot be parsed: {text}")
            if points and text.startswith("BRDA:"):
                lines[current][(line, ",".join(fields[1:-1]))] = count
            elif not points and text.startswith("DA:"):
                lines[current][line] = max(lines[current].get(line, 0), count)
    return lines


def kind_of(name):
    if name.startswith("rtl/sim/"):
        return "model"
    if name.startswith("rtl/"):
        return "rtl"
    return "testbench"


def table(title, names, lines):
    print(title)
    print(f"  {'file':32s} {'count':>6s} {'hit':>6s} {'cover':>7s}")
    total = hit = 0
    for name in names:
        counts = lines.get(name, {})
        covered = sum(1 for count in counts.values() if count > 0)
        total += len(counts)
        hit += covered
        share = f"{100.0 * covered / len(counts):6.1f}%" if counts else "   none"
        print(f"  {name:32s} {len(counts):6d} {covered:6d} {share:>7s}")
    share = 100.0 * hit / total if total else 0.0
    print(f"  {'total':32s} {total:6d} {hit:6d} {share:6.1f}%")
    return total, hit, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="merged coverage in lcov info format (verilator_coverage --write-info)")
    parser.add_argument("--rtl", default="rtl", help="folder of the image's RTL")
    parser.add_argument("--minimum", type=float, default=90.0, help="least line coverage of the RTL, percent")
    parser.add_argument("--toggle", action="store_true",
                        help="the file holds toggle points: report points per file, with no minimum")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.info):
        print(f"coverage: {arguments.info} is missing")
        return 2
    lines = read_info(arguments.info, points=arguments.toggle)
    rtl = sorted(os.path.normpath(name) for name in glob.glob(os.path.join(arguments.rtl, "*.sv")))
    models = sorted(os.path.normpath(name) for name in glob.glob(os.path.join(arguments.rtl, "sim", "*.sv")))
    if not rtl or not any(lines.get(name) for name in rtl):
        print(f"coverage: no point of {arguments.rtl}/*.sv in {arguments.info}")
        return 2

    # Each point is one direction of one bit, so a bit counts twice.
    if arguments.toggle:
        total, hit, share = table("Toggle points of the RTL of the image", rtl, lines)
        print()
        table("Toggle points of the simulation models (not part of the image)", models, lines)
        print()
        print(f"coverage: RTL toggle coverage {share:.1f}% ({hit} of {total} points)")
        return 0

    # Files without a point hold only declarations, continuous assignments
    # and instances, which line coverage does not count.
    total, hit, share = table("RTL of the image", rtl, lines)
    print()
    table("Simulation models (not part of the image)", models, lines)
    print()

    print("Lines of the RTL that no case reached")
    for name in rtl:
        missed = sorted(line for line, count in lines.get(name, {}).items() if count == 0)
        if not missed:
            continue
        with open(name) as stream:
            source = stream.read().splitlines()
        print(f"  {name} ({len(missed)})")
        for line in missed:
            text = source[line - 1].strip() if line <= len(source) else "(beyond the end of the file)"
            print(f"    {line:5d}  {text}")
    print()

    verdict = "pass" if share >= arguments.minimum else "FAIL"
    print(f"coverage: RTL line coverage {share:.1f}% ({hit} of {total} lines), "
          f"at least {arguments.minimum:.0f}% required: {verdict}")
    return 0 if share >= arguments.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
