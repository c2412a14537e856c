import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flow" / "io_budget.py"

# io_paths_run_n.txt is the output of scripts/flow/io_paths.py on the routed
# image of run N seed 4, with the SRAM pins left out.
ROUTED = ROOT / "tests" / "cases" / "io_paths_run_n.txt"


def run(path, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True,
                            cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def edited(tmp_path, text):
    path = tmp_path / "paths.txt"
    path.write_text(text)
    return path


def test_run_n_passes():
    result = run(ROUTED)
    assert result.returncode == 0
    assert "four output registers in I/O logic of tile X0/Y86" in result.stdout
    assert "link 0: 2 of 9 data and frame pairs on the other bank's edge clock" in result.stdout
    assert "io-budget: every margin positive" in result.stdout


def test_credit_register_in_fabric_fails(tmp_path):
    lines = [line for line in ROUTED.read_text().splitlines() if "crd_win$tr_io$IOL" not in line]
    lines.append("arc\tcrd_win$TRELLIS_IO_OUT\tcredits.crd_win_q_TRELLIS_FF_Q\tQ\tcrd_win$tr_io\tI\t1.500")
    result = run(edited(tmp_path, "\n".join(lines) + "\n"))
    assert result.returncode == 1
    assert "FAIL crd_win: its register is not in an I/O logic cell" in result.stdout


def test_late_ingress_fabric_path_fails(tmp_path):
    lines = []
    for line in ROUTED.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "arc" and fields[2:4] == ["rx_data[3]$tr_io$IOL", "RXDATA0"]:
            fields[6] = "7.900"
        lines.append("\t".join(fields))
    result = run(edited(tmp_path, "\n".join(lines) + "\n"))
    assert result.returncode == 1
    assert "clk_rx setup, I/O logic to first fabric register" in result.stdout
    assert "-0.253 ns  FAIL" in result.stdout


def test_pair_off_the_edge_clock_fails(tmp_path):
    text = ROUTED.read_text().replace(
        "receiver.phy.eclk$eclk6_0\treceiver.phy.eclk$eclk6_0$buffer\tECLKO\trx_data[5]$tr_io$IOL\tECLK",
        "$glbnet$clk_rx\t$gbuf$clk_rx\tCLKO\trx_data[5]$tr_io$IOL\tECLK")
    result = run(edited(tmp_path, text))
    assert result.returncode == 1
    assert "FAIL rx_data[5]: ECLK is not rx_clk through ECLKSYNCB" in result.stdout


def test_missing_port_fails(tmp_path):
    text = "\n".join(line for line in ROUTED.read_text().splitlines() if "tx1_data[2]" not in line)
    result = run(edited(tmp_path, text + "\n"))
    assert result.returncode == 1
    assert "FAIL tx1_data[2]: no I/O cell" in result.stdout


def test_unrouted_net_fails(tmp_path):
    result = run(edited(tmp_path, ROUTED.read_text() + "unrouted\tcredits.falling\n"))
    assert result.returncode == 1
    assert "FAIL net credits.falling is not routed" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(edited(tmp_path, ROUTED.read_text() + "Info: routing complete\n"))
    assert result.returncode == 1
    assert "unparsed: Info: routing complete" in result.stdout


def test_missing_database_fails(tmp_path):
    result = run(ROUTED, "--database", str(tmp_path))
    assert result.returncode == 1
    assert "FAIL Trellis timing database" in result.stdout
