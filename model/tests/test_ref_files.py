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
                                  "ref_gen_short.stim"])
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
