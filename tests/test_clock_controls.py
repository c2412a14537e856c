import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flow" / "clock_controls.py"

# clock_controls_decoded.json holds the egress edge clock start as the
# synthesized image had it: STOP and RST from LUT decodes of the start
# counter, and a flip-flop for each that the other tests rewire them to.
DECODED = ROOT / "tests" / "cases" / "clock_controls_decoded.json"


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def rewired(tmp_path, stop, reset):
    netlist = json.loads(DECODED.read_text())
    cells = netlist["modules"]["clock_controls_decoded"]["cells"]
    cells["clocks.egress_sync"]["connections"]["STOP"] = [stop]
    cells["clocks.egress_divider"]["connections"]["RST"] = [reset]
    path = tmp_path / "rewired.json"
    path.write_text(json.dumps(netlist))
    return path


def test_decoded_controls_fail():
    result = run(DECODED)
    assert result.returncode == 1
    assert "FAIL ECLKSYNCB clocks.egress_sync STOP: driven by LUT4 clocks.edge_stop_LUT4_Z Z" in result.stdout
    assert "FAIL CLKDIVF clocks.egress_divider RST: driven by LUT4 clocks.divider_reset_LUT4_Z Z" in result.stdout


def test_registered_controls_pass(tmp_path):
    result = run(rewired(tmp_path, 30, 31))
    assert result.returncode == 0
    assert "PASS ECLKSYNCB clocks.egress_sync STOP: TRELLIS_FF clocks.edge_stop_TRELLIS_FF_Q Q" in result.stdout
    assert "PASS CLKDIVF clocks.egress_divider RST: TRELLIS_FF clocks.divider_reset_TRELLIS_FF_Q Q" in result.stdout


def test_constant_controls_pass(tmp_path):
    result = run(rewired(tmp_path, "0", "0"))
    assert result.returncode == 0


def test_one_decode_left_fails(tmp_path):
    result = run(rewired(tmp_path, 30, 14))
    assert result.returncode == 1
    assert "FAIL CLKDIVF clocks.egress_divider RST" in result.stdout


def test_port_or_undriven_net_fails(tmp_path):
    result = run(rewired(tmp_path, 2, 99))
    assert result.returncode == 1
    assert "STOP: driven by top-level port ref_clk input" in result.stdout
    assert "RST: no driver" in result.stdout


def test_missing_cell_fails(tmp_path):
    netlist = json.loads(DECODED.read_text())
    del netlist["modules"]["clock_controls_decoded"]["cells"]["clocks.egress_divider"]
    path = tmp_path / "no_divider.json"
    path.write_text(json.dumps(netlist))
    result = run(path)
    assert result.returncode == 1
    assert "FAIL no CLKDIVF in the netlist" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "cut.json"
    path.write_text(DECODED.read_text()[:200])
    result = run(path)
    assert result.returncode == 1
    assert result.stdout.startswith(f"FAIL {path}")
