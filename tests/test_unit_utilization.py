import csv
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flow" / "unit_utilization.py"

# unit_utilization_run_n.json and .txt are written by
# scripts/flow/trim_routed.py from the routed image and log of run N seed 4
# (commit 5256020): a sample of 1,128 of its 94,847 cells, and the log's
# device utilisation with the counts of the cells kept.
CASE = ROOT / "tests" / "cases" / "unit_utilization_run_n"
ROUTED = CASE.with_suffix(".json")
LOG = CASE.with_suffix(".txt")


def run(design, log=LOG, *options):
    command = [sys.executable, str(SCRIPT), str(design), *options]
    if log is not None:
        command += ["--log", str(log)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def written(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_run_n_passes(tmp_path):
    table = tmp_path / "units.csv"
    result = run(ROUTED, LOG, "--csv", str(table))
    assert result.returncode == 0
    assert "totals equal the log's device utilisation" in result.stdout
    rows = {row["unit"]: row for row in csv.DictReader(table.open())}
    assert rows["Total"]["TRELLIS_COMB"] == "786"
    assert rows["Total"]["TRELLIS_FF"] == "324"
    assert rows["Total"]["DP16KD"] == "16"
    lanes = sum(int(rows[f"Lane {lane}"]["TRELLIS_COMB"]) for lane in range(4))
    assert lanes == int(rows["Rotator-merger lanes (4)"]["TRELLIS_COMB"])
    assert int(rows["Flow-state engine and cache"]["assigned_by_net"]) > 0
    assert rows["Unassigned"]["TRELLIS_COMB"] == "1"


def test_statistics_stage_counts_for_registers(tmp_path):
    design = json.loads(ROUTED.read_text())
    cells = {name: cell for name, cell in design["modules"]["top"]["cells"].items() if name.startswith("event_word_")}
    netlist = {"creator": "Yosys", "modules": {"normalizer_top": {"cells": cells}}}
    table = tmp_path / "units.csv"
    result = run(written(tmp_path, "netlist.json", json.dumps(netlist)), None, "--csv", str(table))
    assert result.returncode == 0
    rows = {row["unit"]: row for row in csv.DictReader(table.open())}
    assert int(rows["Registers, QSPI port, statistics"]["TRELLIS_FF"]) == len(cells) > 0


def test_routed_without_log_fails():
    result = run(ROUTED, None)
    assert result.returncode == 1
    assert "a routed image needs its nextpnr log" in result.stdout


def test_truncated_json_fails(tmp_path):
    text = ROUTED.read_text()
    result = run(written(tmp_path, "routed.json", text[: len(text) // 2]))
    assert result.returncode == 1
    assert "FAIL cannot read" in result.stdout


def test_cell_without_type_fails(tmp_path):
    text = ROUTED.read_text().replace('"type":"DP16KD"', '"kind":"DP16KD"', 1)
    result = run(written(tmp_path, "routed.json", text))
    assert result.returncode == 1
    assert "has no type or connections" in result.stdout


def test_cells_without_unit_fail(tmp_path):
    design = json.loads(ROUTED.read_text())
    cells = design["modules"]["top"]["cells"]
    for index in range(8):
        cells[f"spare_{index}_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "connections": {}}
    log = LOG.read_text().replace("TRELLIS_FF:     324/", "TRELLIS_FF:     332/")
    result = run(written(tmp_path, "routed.json", json.dumps(design)), written(tmp_path, "nextpnr.log", log))
    assert result.returncode == 1
    assert "FAIL 9 cells without a unit, more than 8" in result.stdout
    assert "spare_0_TRELLIS_FF_Q" in result.stdout


def test_total_other_than_log_fails(tmp_path):
    log = LOG.read_text().replace("TRELLIS_COMB:     786/", "TRELLIS_COMB:     787/")
    result = run(ROUTED, written(tmp_path, "nextpnr.log", log))
    assert result.returncode == 1
    assert "FAIL TRELLIS_COMB 786 in the table, 787 in the log" in result.stdout


def test_log_without_utilisation_fails(tmp_path):
    log = LOG.read_text().replace("Device utilisation", "Device use")
    result = run(ROUTED, written(tmp_path, "nextpnr.log", log))
    assert result.returncode == 1
    assert "no 'Device utilisation' section" in result.stdout


def test_log_without_ramw_row_fails(tmp_path):
    log = "\n".join(line for line in LOG.read_text().splitlines() if "TRELLIS_RAMW" not in line)
    result = run(ROUTED, written(tmp_path, "nextpnr.log", log + "\n"))
    assert result.returncode == 1
    assert "has no row for TRELLIS_RAMW" in result.stdout


def test_unparsed_utilisation_line_fails(tmp_path):
    log = LOG.read_text().replace("TRELLIS_FF:     324/  83640", "TRELLIS_FF:     324 of 83640")
    result = run(ROUTED, written(tmp_path, "nextpnr.log", log))
    assert result.returncode == 1
    assert "unparsed line in the utilisation section" in result.stdout


def test_missing_log_fails():
    result = run(ROUTED, ROOT / "tests" / "cases" / "no_such.log")
    assert result.returncode == 1
    assert "FAIL cannot read" in result.stdout
