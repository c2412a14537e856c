import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flow" / "crossings.py"

# crossings_routed.txt holds the end-of-routing line and the cross-domain
# critical paths of a routed nextpnr-ecp5 0.11.1 log of the whole image
# (run E seed 3 of the SRAM floorplan series), each path cut to its first
# and last lines.
ROUTED = ROOT / "tests" / "cases" / "crossings_routed.txt"


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def test_routed_log_passes():
    result = run(ROUTED)
    assert result.returncode == 0
    assert "clk_rx -> clk_core   1.12 ns  bound  11.11 ns  PASS" in result.stdout


def test_gray_pointer_over_one_period_fails(tmp_path):
    text = ROUTED.read_text().replace("Info: 0.40 ns logic, 0.72 ns routing", "Info: 0.40 ns logic, 10.90 ns routing")
    (tmp_path / "late.log").write_text(text)
    result = run(tmp_path / "late.log")
    assert result.returncode == 1
    assert "clk_rx -> clk_core  11.30 ns  bound  11.11 ns  FAIL" in result.stdout


def test_unrouted_log_fails(tmp_path):
    text = ROUTED.read_text().replace("Info: Routing complete.\n", "")
    (tmp_path / "unrouted.log").write_text(text)
    result = run(tmp_path / "unrouted.log")
    assert result.returncode == 1
    assert "does not reach the end of routing" in result.stdout


def test_missing_pair_fails(tmp_path):
    text = ROUTED.read_text().replace("'posedge $glbnet$clk_tx' -> 'posedge $glbnet$clk_core'", "'removed'")
    (tmp_path / "missing.log").write_text(text)
    result = run(tmp_path / "missing.log")
    assert result.returncode == 1
    assert "FAIL clk_tx -> clk_core: no path reported" in result.stdout


def test_register_pair_over_one_core_period_fails(tmp_path):
    # The pair carries the event log's and the latency FIFO's read pointers,
    # so a path between one and two clk_core periods must fail.
    text = ROUTED.read_text().replace("Info: 0.86 ns logic, 4.44 ns routing", "Info: 0.86 ns logic, 15.44 ns routing")
    (tmp_path / "register_late.log").write_text(text)
    result = run(tmp_path / "register_late.log")
    assert result.returncode == 1
    assert "clk_reg -> clk_core  16.30 ns  bound  11.11 ns  FAIL" in result.stdout
