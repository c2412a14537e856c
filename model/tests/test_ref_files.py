import os
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

from normalizer_ref.compare import compare_events
from normalizer_ref.formats import window_crc
from normalizer_ref.results import Results, read_results

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
MODEL = ROOT / "model"
STIMULI = sorted(path for path in CASES.glob("ref_*.stim") if path.name != "ref_bad.stim")
GENERATED = sorted(CASES.glob("ref_gen_*.stim"))


def python(*arguments):
    environment = dict(os.environ, PYTHONPATH=str(MODEL), PYTHONDONTWRITEBYTECODE="1")
    return subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True,
                          env=environment, cwd=ROOT, timeout=120)


def model(stimulus, output):
    run = python("-m", "normalizer_ref", stimulus, "-o", output)
    assert run.returncode == 0, run.stderr
    return output


def compare(expected, observed, *options):
    return python("-m", "normalizer_ref.compare", expected, observed, *options)


@pytest.fixture
def directed(tmp_path):
    return model(CASES / "ref_directed.stim", tmp_path / "ref_directed.exp")


@pytest.fixture
def bypass(tmp_path):
    return model(CASES / "ref_bypass.stim", tmp_path / "ref_bypass.exp")


def edit_window(path, target, flow, wseq, change):
    lines = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["WINDOW"] and fields[1:3] == [str(flow), str(wseq)]:
            line = change(line)
        if line is not None:
            lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return target


# MODEL COMMAND LINE
def test_model_writes_every_section(directed):
    results = read_results(directed.read_text())
    assert results.window_count == 5
    assert results.lost == [(7, 2, "link1")]
    assert results.events == [[0x88B00008, 0xD8100007, 0xD8100008]]
    assert results.statistics["0x0100"] == (8, "cells_accepted")
    assert results.statistics["0x010B+0x010C"] == (5, "windows_sent")
    assert results.balances == {"drain1": (32, 80), "end": (32, 80)}


def test_model_writes_flow_reads_and_bypass_counters(bypass):
    results = read_results(bypass.read_text())
    assert [(read.tag, read.flow, read.status, read.values) for read in results.reads] == [
        (1, 20, "done", (1, 0, 0, 0, 2, 2, 144)), (2, 20, "dropped", (0,) * 7),
        (3, 20, "done", (1, 0, 0, 0, 3, 3, 4294967316)), (4, 20, "done", (0, 1, 20, 0, 4, 4, 4294967336)),
        (5, 21, "done", (3, 1, 56, 0, 1, 1, 56)), (6, 21, "done", (0, 1, 64, 0, 2, 2, 66))]
    assert [(record.flags, record.tail_length) for record in results.windows[20]] == [
        (0xB, 0), (0xA, 0), (0xA, 0), (0x9, 0)]
    assert results.statistics["0x0119"] == (1, "bypass_windows_sent")
    assert results.statistics["0x011A"] == (30, "bypass_payload_bytes_sent")
    assert results.statistics["0x011B"] == (1, "mode_writes_applied")
    assert results.statistics["0x011C"] == (1, "reserved_modes_found")


def test_model_refuses_bad_stimulus(tmp_path):
    run = python("-m", "normalizer_ref", CASES / "ref_bad.stim", "-o", tmp_path / "out.exp")
    assert run.returncode == 2
    assert "line 2: CELL takes 10 fields" in run.stderr
    assert not (tmp_path / "out.exp").exists()


def test_model_refuses_empty_stimulus(tmp_path):
    empty = tmp_path / "empty.stim"
    empty.write_text("# nothing\n\n")
    run = python("-m", "normalizer_ref", empty, "-o", tmp_path / "out.exp")
    assert run.returncode == 2 and "no events" in run.stderr


@pytest.mark.parametrize("line, message", [
    ("CELL 131072 0 1 1 0 10 4 0 - " + "00" * 56, "flow 131072 outside"),
    ("CELL 1 64 1 1 0 10 4 0 - " + "00" * 56, "channel 64 outside"),
    ("CELL 1 0 1 1 0 10 4 0 PPAR7 " + "00" * 56, "unknown fault"),
    ("CELL 1 0 1 1 0 10 4 0 - " + "00" * 55, "112 hex digits"),
    ("DROP 1 0", "DROP must follow"),
    ("RESET clk_rx\nDROP 1 0", "DROP must follow"),
    ("RESET clk_core\nLOGGED 1", "LOGGED must follow"),
    ("RESET clk_dsp", "unknown domain"),
    ("FLOW_CMD 5", "takes 2 fields"),
    ("STATE 5 1", "STATE takes 3 fields"),
    ("STATE 5 1 1024", "sets bits outside"),
    ("FLOW_CMD 5 0\nREAD_END 1 aborted", "READ_END aborted must follow"),
    ("RESET clk_reg\nREAD_END 1 dropped", "READ_END 1: the last read before the reset does not exist"),
    ("PAUSE 5", "unknown keyword"),
])
def test_stimulus_errors(tmp_path, line, message):
    stimulus = tmp_path / "bad.stim"
    stimulus.write_text(line + "\n")
    run = python("-m", "normalizer_ref", stimulus, "-o", tmp_path / "out.exp")
    assert run.returncode == 2 and message in run.stderr


# COMPARE
def test_compare_passes_on_good_observed(directed):
    run = compare(directed, CASES / "ref_directed_good.obs", "--events", "--balances")
    assert run.returncode == 0, run.stdout
    assert "statistics: not compared" in run.stdout


def test_compare_fails_on_bad_observed(directed):
    run = compare(directed, CASES / "ref_directed_bad.obs")
    assert run.returncode == 1
    assert "flow 7: window 1 (WSEQ 1" in run.stdout
    assert "payload byte 0 differs, expected 0x33, observed 0x34" in run.stdout
    assert run.stdout.count("flow ") == 1


@pytest.mark.parametrize("name", ["ref_empty.obs", "ref_unparsed.obs"])
def test_compare_refuses_unreadable_observed(directed, name):
    run = compare(directed, CASES / name)
    assert run.returncode == 2


def test_compare_refuses_missing_file(directed, tmp_path):
    assert compare(directed, tmp_path / "absent.obs").returncode == 2


def test_compare_finds_missing_window(directed, tmp_path):
    observed = edit_window(CASES / "ref_directed_good.obs", tmp_path / "obs", 7, 3, lambda line: None)
    run = compare(directed, observed)
    assert run.returncode == 1 and "flow 7: missing window 2 (WSEQ 3" in run.stdout


def test_compare_finds_windows_out_of_order(directed, tmp_path):
    text = (CASES / "ref_directed_good.obs").read_text().splitlines()
    first = next(index for index, line in enumerate(text) if line.startswith("WINDOW 7 0 "))
    second = next(index for index, line in enumerate(text) if line.startswith("WINDOW 7 1 "))
    text[first], text[second] = text[second], text[first]
    observed = tmp_path / "obs"
    observed.write_text("\n".join(text) + "\n")
    run = compare(directed, observed)
    assert run.returncode == 1 and "flow 7: window 0" in run.stdout


def test_compare_finds_bad_crc(directed, tmp_path):
    def spoil(line):
        return line[:-2] + ("00" if line[-2:] != "00" else "01")
    observed = edit_window(CASES / "ref_directed_good.obs", tmp_path / "obs", 8, 1, spoil)
    run = compare(directed, observed)
    assert run.returncode == 1 and "observed CRC" in run.stdout


def test_compare_names_header_fields(directed, tmp_path):
    def set_disc(line):
        fields = line.split()
        data = bytearray.fromhex(fields[6])
        data[0] |= 1
        data[-4:] = window_crc(bytes(data[:-4]))
        fields[3], fields[6] = str(data[0]), data.hex()
        return " ".join(fields)
    observed = edit_window(CASES / "ref_directed_good.obs", tmp_path / "obs", 7, 0, set_disc)
    run = compare(directed, observed)
    assert run.returncode == 1 and "FLAGS differs, expected 0x08, observed 0x09" in run.stdout


def test_compare_statistics_and_balances(directed, tmp_path):
    assert compare(directed, directed, "--all").returncode == 0
    observed = tmp_path / "obs"
    observed.write_text(directed.read_text().replace("STAT 0x0107 1 ", "STAT 0x0107 2 ")
                        .replace("BALANCE end 32 80", "BALANCE end 31 80"))
    run = compare(directed, observed, "--all")
    assert run.returncode == 1
    assert "0x0107 cells_dropped_without_sop expected 1, observed 2" in run.stdout
    assert "balance end: expected cells 32 units 80" in run.stdout


def test_compare_refuses_nothing_to_compare(tmp_path):
    expected = tmp_path / "exp"
    expected.write_text("STAT 0x0100 0 cells_accepted\n")
    assert compare(expected, expected).returncode == 2
    assert compare(expected, expected, "--statistics").returncode == 0


def edit_reads(path, target, change):
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("FLOW_READ"):
            line = change(line)
        if line is not None:
            lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return target


def test_compare_reads_passes_on_good_observed(bypass):
    run = compare(bypass, CASES / "ref_bypass_good.obs", "--all")
    assert run.returncode == 0, run.stdout
    assert "reads: 6 expected, 6 observed, 0 mismatched" in run.stdout


def test_compare_reads_fails_on_bad_observed(bypass):
    run = compare(bypass, CASES / "ref_bypass_bad.obs", "--reads")
    assert run.returncode == 1
    assert ("reads: read 2 (tag 3, flow 20, expected line 16, observed line 12): bytes differs, "
            "expected 4294967316, observed 20") in run.stdout
    assert run.stdout.count("differs") == 1


def test_reads_are_compared_only_when_chosen(bypass):
    run = compare(bypass, CASES / "ref_bypass_bad.obs")
    assert run.returncode == 0 and "reads: not compared" in run.stdout


@pytest.mark.parametrize("change, message", [
    (lambda line: None if line.startswith("FLOW_READ 6 ") else line, "missing read 5 (tag 6, flow 21"),
    (lambda line: line + "\nFLOW_READ 7 21 done 0 0 0 0 0 0 0" if line.startswith("FLOW_READ 6 ") else line,
     "unexpected read 6 (tag 7, flow 21"),
    (lambda line: line.replace(" dropped ", " aborted "), "read 1 (tag 2, flow 20, expected line 15, observed line "
                                                          "11): status differs, expected dropped, observed aborted"),
    (lambda line: line.replace("FLOW_READ 5 21 done 3 1 56", "FLOW_READ 5 21 done 0 1 56"),
     "mode differs, expected 3, observed 0"),
])
def test_compare_finds_each_read_difference(bypass, tmp_path, change, message):
    observed = edit_reads(CASES / "ref_bypass_good.obs", tmp_path / "obs", change)
    run = compare(bypass, observed, "--reads")
    assert run.returncode == 1 and message in run.stdout, run.stdout


def test_compare_finds_a_missing_bypass_flag(bypass, tmp_path):
    def clear_bypass(line):
        fields = line.split()
        data = bytearray.fromhex(fields[6])
        data[0] &= ~0x2
        data[-4:] = window_crc(bytes(data[:-4]))
        fields[3], fields[6] = str(data[0]), data.hex()
        return " ".join(fields)
    observed = edit_window(CASES / "ref_bypass_good.obs", tmp_path / "obs", 20, 2, clear_bypass)
    run = compare(bypass, observed)
    assert run.returncode == 1 and "flow 20: window 2 (WSEQ 2" in run.stdout
    assert "FLAGS differs, expected 0x0a, observed 0x08" in run.stdout


@pytest.mark.parametrize("line, message", [
    ("FLOW_READ 1 20 done 1 0 0 0 2 2", "FLOW_READ takes 10 fields"),
    ("FLOW_READ 1 20 lost 1 0 0 0 2 2 144", "unknown read status"),
    ("FLOW_READ 16 20 done 1 0 0 0 2 2 144", "tag 16 or flow 20 out of range"),
    ("FLOW_READ 1 20 done 4 0 0 0 2 2 144", "mode 4 outside 0 to 3"),
    ("FLOW_READ 1 20 done 1 0 0 0 2 2 18446744073709551616", "bytes 18446744073709551616 outside"),
])
def test_flow_read_record_errors(tmp_path, line, message):
    observed = tmp_path / "obs"
    observed.write_text(line + "\n")
    run = compare(observed, observed, "--reads")
    assert run.returncode == 2 and message in run.stderr


def test_reads_alone_are_something_to_compare(tmp_path):
    expected = tmp_path / "exp"
    expected.write_text("FLOW_READ 1 20 done 1 0 0 0 2 2 144\n")
    assert compare(expected, expected).returncode == 2
    assert compare(expected, expected, "--reads").returncode == 0


def test_events_cleared_with_the_log_may_be_missing():
    expected, observed = Results(), Results()
    expected.events = [[1, 2, 3], [4]]
    observed.events = [[2], [4]]
    assert compare_events(expected, observed, lambda text: None)
    observed.events = [[2, 5], [4]]
    assert not compare_events(expected, observed, lambda text: None)
    observed.events = [[1, 2, 3], []]
    assert not compare_events(expected, observed, lambda text: None)


# CASES AND GENERATOR
@pytest.mark.parametrize("stimulus", STIMULI, ids=lambda path: path.name)
def test_every_case_runs_and_matches_itself(stimulus, tmp_path):
    expected = model(stimulus, tmp_path / "case.exp")
    assert compare(expected, expected, "--all").returncode == 0


@pytest.mark.parametrize("stimulus", GENERATED, ids=lambda path: path.name)
def test_generated_cases_are_reproducible(stimulus, tmp_path):
    first = stimulus.read_text().splitlines()[0]
    prefix = "# generated by python3 model/gen_cases.py "
    assert first.startswith(prefix)
    run = python(MODEL / "gen_cases.py", *shlex.split(first[len(prefix):]), "-o", tmp_path / "again.stim")
    assert run.returncode == 0, run.stderr
    assert (tmp_path / "again.stim").read_text() == stimulus.read_text()


@pytest.mark.parametrize("name", ["ref_gen_clean.stim", "ref_gen_lane.stim", "ref_gen_split.stim",
                                  "ref_gen_short.stim", "ref_gen_bypass.stim"])
def test_clean_generated_cases_end_with_every_credit_back(name, tmp_path):
    results = read_results(model(CASES / name, tmp_path / "case.exp").read_text())
    assert results.balances["end"] == (32, 80)
    assert results.events == [[]]


def test_generator_interleaves_and_shares_lanes():
    from normalizer_ref.formats import lane_of
    from normalizer_ref.stimulus import parse
    cells = [item for item in parse((CASES / "ref_gen_lane.stim").read_text()) if hasattr(item, "seq")]
    assert {lane_of(cell.flow) for cell in cells} == {2}
    assert len({cell.flow for cell in cells}) == 3
    channels = [cell.channel for cell in cells]
    assert sum(1 for left, right in zip(channels, channels[1:]) if left != right) > len(cells) // 3


def test_error_case_returns_the_credit_of_every_framing_error(tmp_path):
    results = read_results(model(CASES / "ref_gen_errors.stim", tmp_path / "case.exp").read_text())
    framing_errors = results.statistics["0x0101"][0]
    assert framing_errors > 0
    assert results.balances["end"] == (32, 80)


def generated(tmp_path, *options):
    run = python(MODEL / "gen_cases.py", *options, "-o", tmp_path / "case.stim")
    assert run.returncode == 0, run.stderr
    return (tmp_path / "case.stim").read_text().splitlines()


def test_generator_sets_a_share_of_flows_to_bypass_and_adds_reads(tmp_path):
    lines = generated(tmp_path, "--seed", "41", "--packets", "40", "--flows", "6", "--bypass-share", "0.5",
                      "--mode-rate", "0.02", "--read-rate", "0.02")
    assert lines[0].endswith("--bypass-share 0.5 --mode-rate 0.02 --read-rate 0.02")
    first_cell = next(index for index, line in enumerate(lines) if line.startswith("CELL"))
    assert lines[1:first_cell] == [line for line in lines[1:first_cell] if line.endswith(" 3")]
    assert len(lines[1:first_cell]) == 3
    later = [line.split() for line in lines[first_cell:] if line.startswith("FLOW_CMD")]
    assert {fields[2] for fields in later} == {"0", "2", "3"}

    without = generated(tmp_path, "--seed", "41", "--packets", "40", "--flows", "6")
    assert [line for line in lines[1:] if line.startswith("CELL")] == [line for line in without[1:]
                                                                      if line.startswith("CELL")]


def test_generator_puts_new_flows_in_bypass_before_their_first_cell(tmp_path):
    lines = generated(tmp_path, "--seed", "5", "--packets", "20", "--max-bytes", "200", "--bypass-share", "1.0")
    bypass, first = set(), {}
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "FLOW_CMD":
            bypass.add(fields[1])
        elif fields[0] == "CELL":
            first.setdefault(fields[1], fields[1] in bypass)
    assert first and all(first.values())
