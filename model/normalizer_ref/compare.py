import argparse
import sys
from collections import Counter

from .formats import CRC_BYTES, HEADER_BYTES, window_crc
from .results import READ_FIELDS, ResultsError, read_results

HEADER_FIELDS = [(0, 1, "FLAGS"), (1, 2, "CHANNEL"), (2, 4, "PAYLOAD_LEN"), (4, 8, "FLOW"),
                 (8, 12, "WSEQ"), (12, 13, "TAIL_LEN"), (13, 14, "reserved byte"), (14, 16, "LSEQ")]


def _field_at(offset, tail_length, length):
    for start, end, name in HEADER_FIELDS:
        if start <= offset < end:
            return name, start, end
    if offset < HEADER_BYTES + tail_length:
        return f"tail byte {offset - HEADER_BYTES}", offset, offset + 1
    if offset < length - CRC_BYTES:
        return f"payload byte {offset - HEADER_BYTES - tail_length}", offset, offset + 1
    return "CRC", length - CRC_BYTES, length


def window_mismatch(expected, observed):
    """Return a description of the first difference, or an empty string."""
    if not observed.crc_ok:
        return "observed CRC does not match the observed bytes"

    # LSEQ depends on the link that carried the window, so it is taken from
    # the observed window and the expected CRC is computed again with it.
    body = expected.data[:14] + observed.data[14:16] + expected.data[16:-CRC_BYTES]
    patched = body + window_crc(body)
    if patched == observed.data:
        return ""

    for offset, (want, got) in enumerate(zip(patched, observed.data)):
        if want != got:
            name, start, end = _field_at(offset, expected.tail_length, len(patched))
            return (f"{name} differs, expected 0x{patched[start:end].hex()}, "
                    f"observed 0x{observed.data[start:end].hex()}")
    return (f"length differs, expected {len(patched)} bytes (tail {expected.tail_length}, "
            f"payload {expected.payload_length}), observed {len(observed.data)} bytes "
            f"(tail {observed.tail_length}, payload {observed.payload_length})")


def compare_windows(expected, observed, say):
    mismatched = 0
    for flow in sorted(set(expected.windows) | set(observed.windows)):
        wanted = expected.windows.get(flow, [])
        seen = observed.windows.get(flow, [])
        for index in range(max(len(wanted), len(seen))):
            if index >= len(wanted):
                problem = (f"unexpected window {index} (WSEQ {seen[index].wseq}, "
                           f"observed line {seen[index].line})")
            elif index >= len(seen):
                problem = (f"missing window {index} (WSEQ {wanted[index].wseq}, "
                           f"expected line {wanted[index].line})")
            else:
                problem = window_mismatch(wanted[index], seen[index])
                if problem:
                    problem = (f"window {index} (WSEQ {wanted[index].wseq}, expected line "
                               f"{wanted[index].line}, observed line {seen[index].line}): {problem}")
            if problem:
                say(f"flow {flow}: {problem}")
                mismatched += 1
                break
    say(f"windows: {len(set(expected.windows) | set(observed.windows))} flows, "
        f"{expected.window_count} expected, {observed.window_count} observed, "
        f"mismatches in {mismatched} flows")
    return mismatched == 0


def compare_events(expected, observed, say):
    if len(expected.events) != len(observed.events):
        say(f"events: expected {len(expected.events) - 1} log clears, observed {len(observed.events) - 1}")
        return False
    good = True
    last = len(expected.events) - 1
    for index, (wanted, seen) in enumerate(zip(expected.events, observed.events)):
        wanted, seen = Counter(wanted), Counter(seen)
        # Events not read before a clk_reg reset are lost with the log.
        missing = wanted - seen if index == last else Counter()
        extra = seen - wanted
        for word in sorted(missing.elements()):
            say(f"events: expected {word:08x} in log lifetime {index}, not observed")
        for word in sorted(extra.elements()):
            say(f"events: observed {word:08x} in log lifetime {index}, not expected")
        good = good and not missing and not extra
    say(f"events: {sum(map(len, expected.events))} expected, {sum(map(len, observed.events))} observed")
    return good


def compare_statistics(expected, observed, say):
    good = True
    for address, (value, name) in expected.statistics.items():
        if address not in observed.statistics:
            say(f"statistics: {address} {name} not observed")
            good = False
        elif observed.statistics[address][0] != value:
            say(f"statistics: {address} {name} expected {value}, observed {observed.statistics[address][0]}")
            good = False
    say(f"statistics: {len(expected.statistics)} expected")
    return good


def compare_balances(expected, observed, say):
    good = True
    for point, value in expected.balances.items():
        if observed.balances.get(point) != value:
            say(f"balance {point}: expected cells {value[0]} units {value[1]}, "
                f"observed {observed.balances.get(point, 'nothing')}")
            good = False
    say(f"balances: {len(expected.balances)} expected")
    return good


def read_mismatch(expected, observed):
    wanted = (("tag", expected.tag), ("flow", expected.flow), ("status", expected.status),
              *zip((name for name, _ in READ_FIELDS), expected.values))
    seen = (observed.tag, observed.flow, observed.status, *observed.values)
    for (name, value), other in zip(wanted, seen):
        if value != other:
            return f"{name} differs, expected {value}, observed {other}"
    return ""


def compare_reads(expected, observed, say):
    mismatched = 0
    for index in range(max(len(expected.reads), len(observed.reads))):
        if index >= len(expected.reads):
            seen = observed.reads[index]
            problem = f"unexpected read {index} (tag {seen.tag}, flow {seen.flow}, observed line {seen.line})"
        elif index >= len(observed.reads):
            wanted = expected.reads[index]
            problem = f"missing read {index} (tag {wanted.tag}, flow {wanted.flow}, expected line {wanted.line})"
        else:
            wanted, seen = expected.reads[index], observed.reads[index]
            problem = read_mismatch(wanted, seen)
            if problem:
                problem = (f"read {index} (tag {wanted.tag}, flow {wanted.flow}, expected line {wanted.line}, "
                           f"observed line {seen.line}): {problem}")
        if problem:
            say(f"reads: {problem}")
            mismatched += 1
    say(f"reads: {len(expected.reads)} expected, {len(observed.reads)} observed, {mismatched} mismatched")
    return mismatched == 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m normalizer_ref.compare",
                                     description="Compare observed windows with the reference model.")
    parser.add_argument("expected")
    parser.add_argument("observed")
    parser.add_argument("--events", action="store_true", help="also compare the event log")
    parser.add_argument("--statistics", action="store_true", help="also compare the statistics counters")
    parser.add_argument("--balances", action="store_true", help="also compare the idle credit balances")
    parser.add_argument("--reads", action="store_true", help="also compare the flow read answers")
    parser.add_argument("--all", action="store_true", help="compare every section")
    arguments = parser.parse_args(argv)

    files = {}
    for role in ("expected", "observed"):
        path = getattr(arguments, role)
        try:
            with open(path) as handle:
                files[role] = read_results(handle.read())
        except OSError as error:
            print(f"{path}: {error.strerror}", file=sys.stderr)
            return 2
        except ResultsError as error:
            print(f"{path}: {error}", file=sys.stderr)
            return 2
        if files[role].records == 0:
            print(f"{path}: no records, nothing to compare", file=sys.stderr)
            return 2

    expected, observed = files["expected"], files["observed"]
    sections = [("events", compare_events), ("statistics", compare_statistics),
                ("balances", compare_balances), ("reads", compare_reads)]
    chosen = [(name, check) for name, check in sections if arguments.all or getattr(arguments, name)]
    if expected.window_count == 0 and observed.window_count == 0 and not chosen:
        print("no windows in either file and no other section chosen, nothing compared", file=sys.stderr)
        return 2

    good = compare_windows(expected, observed, print)
    for name, check in sections:
        if (name, check) in chosen:
            good = check(expected, observed, print) and good
        else:
            print(f"{name}: not compared")
    print("PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
