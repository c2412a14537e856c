import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flow" / "release_record.py"
HEADER = "# started\t2026-01-01 00:00:00 UTC\ntarget\tstream\tstart_s\twall_s\tstatus\n"
PARTS = "synth\t1\t0\t170\t0\npnr-seeds\t1\t170\t5400\t0\ntb-long-all\t2\t0\t6000\t0\n"
BITSTREAM = b"\xff\x00bitstream of the test\n"


def release(tmp_path, parts=PARTS, bitstream=BITSTREAM, change=False):
    repository = tmp_path / "repository"
    repository.mkdir()
    (repository / "file.txt").write_text("committed\n")
    for command in (["init", "-q"], ["add", "file.txt"],
                    ["-c", "user.name=release", "-c", "user.email=release@localhost", "commit", "-q", "-m", "one"]):
        subprocess.run(["git", "-C", str(repository), *command], check=True)
    if change:
        (repository / "file.txt").write_text("changed\n")

    flow = tmp_path / "flow"
    for seed in (4, 1):
        (flow / f"seed{seed}").mkdir(parents=True)
        (flow / f"seed{seed}" / "nextpnr.log").write_text(
            "Info: SA placement time 287.52s\nInfo: Router1 time 2680.22s\n\nInfo: Program finished normally.\n")
    if bitstream is not None:
        (flow / "seed4" / "normalizer_top.bit").write_bytes(bitstream)
    (tmp_path / "parts.tsv").write_text(HEADER + parts)

    result = subprocess.run([sys.executable, str(SCRIPT), "--parts", str(tmp_path / "parts.tsv"), "--flow", str(flow),
                             "--seed", "4", "--seeds", "4 1", "--repository", str(repository),
                             "--output", str(tmp_path / "record.rst")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    record = (tmp_path / "record.rst").read_text() if (tmp_path / "record.rst").exists() else ""
    return result, record


def test_clean_release_passes(tmp_path):
    result, record = release(tmp_path)
    assert result.returncode == 0
    assert f"{len(BITSTREAM):,} bytes, SHA-256 ``{hashlib.sha256(BITSTREAM).hexdigest()}``" in record
    assert "44.7 min" in record and "finished normally" in record
    assert "1 h 30 min" in record
    assert "Project Trellis ecppack" in record and "SHA-256 of its" in record


def test_failed_part_fails(tmp_path):
    result, record = release(tmp_path, parts=PARTS.replace("5400\t0", "5400\t2"))
    assert result.returncode == 1
    assert "FAIL make pnr-seeds failed" in result.stdout
    assert "**fail** (exit 2)" in record


def test_missing_bitstream_fails(tmp_path):
    result, record = release(tmp_path, bitstream=None)
    assert result.returncode == 1
    assert "No bitstream of seed 4 was written." in record


def test_unparsed_part_fails(tmp_path):
    result, _ = release(tmp_path, parts=PARTS + "units-ooc\t2\tsoon\t\t0\n")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_uncommitted_change_fails(tmp_path):
    result, record = release(tmp_path, change=True)
    assert result.returncode == 1
    assert "with uncommitted changes in the worktree" in record


def parts(tmp_path, make):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "flow" / "release_parts.py"), "--folder",
                             str(tmp_path), "--make", make, "--stream", "synth pnr-seeds", "--stream", "units-ooc"],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result, (tmp_path / "parts.tsv").read_text().splitlines()


def test_every_part_is_timed(tmp_path):
    result, lines = parts(tmp_path, "true")
    assert result.returncode == 0
    assert sorted(line.split("\t")[0] for line in lines[2:]) == ["pnr-seeds", "synth", "units-ooc"]


def test_failed_parts_fail_and_the_rest_still_run(tmp_path):
    result, lines = parts(tmp_path, "false")
    assert result.returncode == 1
    assert len(lines) == 5 and all(line.split("\t")[4] == "1" for line in lines[2:])
    assert "release: FAIL synth, " in result.stdout or "release: FAIL units-ooc, " in result.stdout
