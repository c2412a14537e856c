import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CHECKER = ROOT / "scripts" / "check_pins.py"
GENERATOR = ROOT / "scripts" / "gen_pins.py"
LPF = ROOT / "constraints" / "normalizer.lpf"
PLAN = ROOT / "doc" / "pin_plan.rst"

FAULT_CLASSES = {
    "syntax", "duplicate", "unknown-port", "no-pin", "no-standard", "bad-standard", "not-a-ball",
    "shared-ball", "bank-vccio", "lvds-site", "config-pin", "frozen-changed", "frozen-missing",
    "unfrozen", "table",
}
LPF_CASES = sorted(CASES.glob("pins_*.lpf"))
PLAN_CASES = sorted(CASES.glob("pins_table_*.rst"))

sys.path.insert(0, str(ROOT / "scripts"))
from check_pins import find_database  # noqa: E402


def run(*arguments, env=None):
    result = subprocess.run([sys.executable, str(CHECKER), *map(str, arguments)],
                            capture_output=True, text=True, env=env, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def fault_classes(output):
    found = set()
    for line in output.splitlines():
        match = re.match(r"check_pins: ([a-z-]+): ", line)
        if match:
            found.add(match.group(1))
    return found


def directives(lines, marker):
    expect, drops = None, []
    for line in lines:
        match = re.match(rf"{re.escape(marker)} (expect|drop):(.*)", line)
        if match and match.group(1) == "expect":
            expect = set(match.group(2).split())
        elif match:
            drops.append(match.group(2).split())
    assert expect is not None, "case has no expect line"
    return expect, drops


# CASE BUILDERS

def lpf_variant(case, folder):
    lines = case.read_text().splitlines()
    expect, drops = directives(lines, "#")
    base = LPF.read_text().splitlines()
    for kind, port in drops:
        prefix = {"LOCATE": "LOCATE COMP", "IOBUF": "IOBUF PORT"}[kind] + f' "{port}"'
        kept = [line for line in base if not line.startswith(prefix)]
        assert len(kept) == len(base) - 1, f"{case.name}: cannot drop {kind} {port}"
        base = kept
    variant = folder / case.name
    variant.write_text("\n".join(base + lines) + "\n")
    return variant, expect


def plan_variant(case, folder):
    lines = case.read_text().splitlines()
    expect, drops = directives(lines, "..")
    rows = {line.split()[0]: line for line in lines if line.strip() and not line.startswith("..")}
    base = PLAN.read_text().splitlines()
    dropped = {port for (port,) in drops}
    result = []
    for line in base:
        port = line.split()[0] if line.strip() else None
        if port in dropped:
            dropped.discard(port)
            continue
        result.append(rows.pop(port, line) if port else line)
    assert not rows and not dropped, f"{case.name}: rows {sorted(rows)} {sorted(dropped)} not in the plan"
    variant = folder / case.name
    variant.write_text("\n".join(result) + "\n")
    return variant, expect


# GOOD PLAN

def test_plan_passes():
    result = run()
    assert result.returncode == 0
    assert "check_pins: ok, 175 port bits on 215 of 259 balls" in result.stdout


def test_legality_top_has_the_same_ports():
    result = run("--top", CASES / "pins_legal_top.sv")
    assert result.returncode == 0


def test_generator_reproduces_committed_files(tmp_path):
    lpf = tmp_path / "normalizer.lpf"
    plan = tmp_path / "pin_plan.rst"
    lpf.write_text(LPF.read_text())
    plan.write_text(PLAN.read_text())
    result = subprocess.run([sys.executable, str(GENERATOR), "--lpf", lpf, "--plan", plan],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert lpf.read_text() == LPF.read_text()
    assert plan.read_text() == PLAN.read_text()


# BAD INPUTS

@pytest.mark.parametrize("case", LPF_CASES, ids=[case.stem for case in LPF_CASES])
def test_constraint_case(case, tmp_path):
    variant, expect = lpf_variant(case, tmp_path)
    result = run("--lpf", variant)
    assert fault_classes(result.stdout) == expect
    assert result.returncode == (1 if expect else 0)


@pytest.mark.parametrize("case", PLAN_CASES, ids=[case.stem for case in PLAN_CASES])
def test_table_case(case, tmp_path):
    variant, expect = plan_variant(case, tmp_path)
    result = run("--plan", variant)
    assert fault_classes(result.stdout) == expect
    assert result.returncode == 1


def test_every_fault_class_has_a_case(tmp_path):
    covered = set()
    for case in LPF_CASES:
        covered |= directives(case.read_text().splitlines(), "#")[0]
    for case in PLAN_CASES:
        covered |= directives(case.read_text().splitlines(), "..")[0]
    assert covered == FAULT_CLASSES


# NEXTPNR ON BAD INPUTS

@pytest.fixture(scope="module")
def legal_netlist(tmp_path_factory):
    netlist = tmp_path_factory.mktemp("legal") / "legal.json"
    script = f"read_slang {CASES / 'pins_legal_top.sv'}; synth_ecp5 -top normalizer_top -json {netlist}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True)
    return netlist


@pytest.mark.parametrize("case, message", [
    ("pins_lvds_input_site.lpf", "cannot place differential IO at location PIOB"),
    ("pins_vccio_output.lpf", "incompatible IO voltages 2V5 and 3V3 on bank 6"),
])
def test_nextpnr_rejects(case, message, legal_netlist, tmp_path):
    variant, _ = lpf_variant(CASES / case, tmp_path)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                             "--lpf", str(variant), "--json", str(legal_netlist),
                             "--textcfg", str(tmp_path / "legal.config")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


# CHECKS THAT CANNOT RUN

def test_missing_database_fails(tmp_path):
    env = dict(os.environ, TRELLIS_DB=str(tmp_path))
    result = run(env=env)
    assert result.returncode == 2
    assert "Trellis database for LFE5U-85F not found" in result.stdout


def test_missing_yosys_fails(tmp_path):
    database = find_database().parent.parent.parent
    env = dict(os.environ, PATH=str(tmp_path), TRELLIS_DB=str(database))
    result = run(env=env)
    assert result.returncode == 2
    assert "yosys not found" in result.stdout


def test_missing_table_fails():
    result = run("--plan", CASES / "pins_no_table.rst")
    assert result.returncode == 2
    assert "no 'Pin table' section" in result.stdout


def test_missing_module_fails():
    result = run("--module", "normalizer_core")
    assert result.returncode == 2
    assert "module normalizer_core not found" in result.stdout


def test_missing_constraints_fail(tmp_path):
    result = run("--lpf", tmp_path / "absent.lpf")
    assert result.returncode == 2
    assert "cannot read" in result.stdout
