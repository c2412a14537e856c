import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flow" / "growth_check.py"
BASELINE = ROOT / "runs" / "unit-utilization-release.csv"
CASES = ROOT / "tests" / "cases"


def run(new, baseline=BASELINE):
    result = subprocess.run([sys.executable, str(SCRIPT), str(baseline), str(new)],
                            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("growth_check: FAIL")]


def edited(tmp_path, name, change):
    lines = BASELINE.read_text().splitlines()
    path = tmp_path / name
    path.write_text("\n".join(change(lines)) + "\n")
    return path


def test_baseline_against_itself_passes():
    result = run(BASELINE)
    assert result.returncode == 0
    assert "every column within a tenth of its baseline" in result.stdout


def test_growth_within_a_tenth_passes():
    result = run(CASES / "growth_within.csv")
    assert result.returncode == 0
    assert failures(result) == []
    # The lanes' RAM words sit exactly on the limit.
    assert "Lanes 0 to 3         TRELLIS_RAMW        1240      1364" in result.stdout


def test_lane_flip_flops_over_fail():
    result = run(CASES / "growth_lane_ff_over.csv")
    assert result.returncode == 1
    assert failures(result) == ["growth_check: FAIL Lanes 0 to 3 TRELLIS_FF is 25567 against a baseline "
                                "of 23242, above the limit of 25566.2 (+10.00 %)"]


def test_engine_block_ram_over_fails():
    result = run(CASES / "growth_fse_ram_over.csv")
    assert result.returncode == 1
    assert len(failures(result)) == 1
    assert "Flow-state engine DP16KD is 3 against a baseline of 2" in failures(result)[0]


def test_missing_column_fails():
    result = run(CASES / "growth_missing_column.csv")
    assert result.returncode == 1
    assert failures(result) == [f"growth_check: FAIL {CASES / 'growth_missing_column.csv'}: no column TRELLIS_RAMW"]


def test_missing_column_in_baseline_fails():
    result = run(BASELINE, baseline=CASES / "growth_missing_column.csv")
    assert result.returncode == 1
    assert "no column TRELLIS_RAMW" in result.stdout


def test_missing_lane_fails(tmp_path):
    path = edited(tmp_path, "no_lane.csv", lambda lines: [line for line in lines if not line.startswith("Lane 3,")])
    result = run(path)
    assert result.returncode == 1
    assert "no unit 'Lane 3'" in result.stdout


def test_missing_engine_fails(tmp_path):
    path = edited(tmp_path, "no_engine.csv",
                  lambda lines: [line for line in lines if not line.startswith("Flow-state engine")])
    result = run(path)
    assert result.returncode == 1
    assert "no unit 'Flow-state engine and cache'" in result.stdout


def test_count_that_is_not_a_number_fails(tmp_path):
    path = edited(tmp_path, "text.csv",
                  lambda lines: [line.replace("Reassembly page pool,5210", "Reassembly page pool,52l0") for line in lines])
    result = run(path)
    assert result.returncode == 1
    assert "TRELLIS_COMB of 'Reassembly page pool' is not a count: '52l0'" in result.stdout


def test_short_line_fails(tmp_path):
    path = edited(tmp_path, "short.csv", lambda lines: lines + ["Lane 4,1,2"])
    result = run(path)
    assert result.returncode == 1
    assert "has 3 fields, the header 8" in result.stdout


def test_repeated_unit_fails(tmp_path):
    path = edited(tmp_path, "repeated.csv", lambda lines: lines + [next(line for line in lines if line.startswith("Lane 0,"))])
    result = run(path)
    assert result.returncode == 1
    assert "repeats unit 'Lane 0'" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "absent.csv")
    assert result.returncode == 1
    assert "absent.csv" in failures(result)[0]
