import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "flow" / "timing_summary.py"

# The logs are the tails of real nextpnr-ecp5 0.11.1 logs, from the line
# "Routing complete." on: timing_unit_clean.txt of the link monitor timed
# out of context at 120 MHz, timing_hold_planted.txt of `make hold-planted`,
# timing_unit_setup_fail.txt of the link transmitter missing 200 MHz on
# clk_tx. timing_unit_cut.txt is the clean log cut before its Fmax line,
# and timing_unit_unrouted.txt stops in the router's progress table.


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def test_clean_log_passes_with_hold_zero():
    result = run("--clocks", "clk_core", CASES / "timing_unit_clean.txt")
    assert result.returncode == 0
    assert "hold violations: 0" in result.stdout
    assert "278.40 MHz" in result.stdout


def test_run_folder_reads_its_log(tmp_path):
    shutil.copy(CASES / "timing_unit_clean.txt", tmp_path / "nextpnr.log")
    result = run("--clocks", "clk_core", tmp_path)
    assert result.returncode == 0
    assert "hold violations: 0" in result.stdout


def test_planted_hold_violation_fails():
    result = run("--clocks", "", CASES / "timing_hold_planted.txt")
    assert result.returncode == 1
    assert "hold violations: 1" in result.stdout
    assert "FAIL 1 hold violations" in result.stdout
    assert "FAIL hold violation 'posedge clk_copy' -> 'posedge clk$TRELLIS_IO_IN'" in result.stdout


def test_hold_line_without_its_count_fails(tmp_path):
    lines = (CASES / "timing_hold_planted.txt").read_text().splitlines(keepends=True)
    log = tmp_path / "no_count.log"
    log.write_text("".join(line for line in lines if "Hold/min time violations" not in line))
    result = run("--clocks", "", log)
    assert result.returncode == 1
    assert "FAIL 1 hold violations" in result.stdout


def test_log_cut_before_final_report_is_not_hold_zero():
    result = run("--clocks", "clk_core", CASES / "timing_unit_cut.txt")
    assert result.returncode == 1
    assert "hold violations: not reported" in result.stdout
    assert "FAIL the log ends before the final timing report" in result.stdout


def test_log_without_final_line_is_not_hold_zero(tmp_path):
    text = (CASES / "timing_unit_clean.txt").read_text()
    log = tmp_path / "unfinished.log"
    log.write_text(text.replace("Info: Program finished normally.\n", ""))
    result = run("--clocks", "clk_core", log)
    assert result.returncode == 1
    assert "hold violations: not reported" in result.stdout


def test_unrouted_log_fails():
    result = run("--clocks", "clk_core", CASES / "timing_unit_unrouted.txt")
    assert result.returncode == 1
    assert "FAIL routing did not complete" in result.stdout
    assert "hold violations: not reported" in result.stdout


def test_setup_failure_fails():
    result = run("--clocks", "clk_core,clk_tx", CASES / "timing_unit_setup_fail.txt")
    assert result.returncode == 1
    assert "FAIL clk_tx" in result.stdout
    assert "target 200.00 MHz" in result.stdout


def test_image_needs_every_domain():
    result = run(CASES / "timing_unit_clean.txt")
    assert result.returncode == 1
    for domain in ("clk_rx", "clk_sram", "clk_tx", "clk_reg"):
        assert f"FAIL clock {domain} missing from the routed report" in result.stdout
    assert "FAIL clock clk_core missing" not in result.stdout


def test_missing_log_fails(tmp_path):
    result = run("--clocks", "clk_core", tmp_path)
    assert result.returncode == 1
    assert "FAIL no log at" in result.stdout


def test_table_rows():
    result = run("--table", "--clocks", "clk_core", CASES / "timing_unit_clean.txt")
    assert result.returncode == 0
    assert result.stdout.split() == ["timing_unit_clean", "clk_core", "278.40", "120.00", "PASS", "hold", "0"]
