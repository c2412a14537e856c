#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

PARTS = {
    "synth": "Synthesis",
    "pnr-seeds": "Place and route, every release seed side by side",
    "bitstream": "Bitstream of the committed seed (ecppack)",
    "io-budget": "Interface timing budgets",
    "unit-utilization": "Cells per unit",
    "tb-long-all": "Full-length kinds",
    "tb-reset-full": "clk_core reset with the full SRAM T clear",
    "model-lane": "Lane cycle model",
    "model-protocol": "Message model",
    "creditloop": "Credit-loop model",
    "verif-coverage": "Line coverage",
    "verif-xstate": "Four-state run",
    "verif-netlist": "Netlist smoke test",
    "units-ooc": "Units alone",
}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def duration(seconds):
    minutes = round(seconds / 60)
    return f"{minutes // 60} h {minutes % 60:02d} min" if minutes >= 60 else f"{seconds / 60:.1f} min"


def command_output(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    text = (result.stdout + result.stderr).strip().splitlines()
    return (text[0].strip() if text and result.returncode == 0 else None), " ".join(text)


# The database has no version file or commit here, so it is named by a
# digest of the ECP5 files that ecppack reads.
def trellis_database():
    ecppack = shutil.which("ecppack")
    if not ecppack:
        return None, None, 0
    folder = os.path.normpath(os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis",
                                           "database"))
    digest = hashlib.sha256()
    count = 0
    for root, folders, files in os.walk(os.path.join(folder, "ECP5")):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            digest.update(os.path.relpath(path, folder).encode() + b"\0")
            digest.update(open(path, "rb").read())
            count += 1
    return folder, (digest.hexdigest() if count else None), count


def main():
    parser = argparse.ArgumentParser(description="Record of a release run")
    parser.add_argument("--parts", required=True, help="parts table of release_parts.py")
    parser.add_argument("--flow", required=True, help="flow build folder with the seed folders")
    parser.add_argument("--seed", required=True, help="the committed seed")
    parser.add_argument("--seeds", required=True, help="every seed routed, in quotes")
    parser.add_argument("--top", default="normalizer_top")
    parser.add_argument("--units", help="CSV of unit_utilization.py, the flow folder's by default")
    parser.add_argument("--output", required=True)
    parser.add_argument("--repository", default=".", help="worktree whose commit is recorded")
    arguments = parser.parse_args()
    problems = []

    # PARTS
    try:
        lines = open(arguments.parts).read().splitlines()
    except OSError as error:
        print(f"release_record: FAIL cannot read {arguments.parts}: {error}")
        return 1
    started = lines[0].split("\t")[1] if lines and lines[0].startswith("# started") else "unknown"
    rows = []
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 5 or not all(field.isdigit() for field in fields[2:4]):
            problems.append(f"unparsed line in {arguments.parts}: {line}")
            continue
        target, stream, begin, wall, status = fields
        result = "pass" if status == "0" else f"**fail** (exit {status})"
        if status != "0":
            problems.append(f"make {target} failed")
        rows.append((int(stream), int(begin), target, wall, result))
    rows.sort(key=lambda row: row[:2])
    part_rows = [[PARTS.get(target, target), f"``make {target}``", str(stream), duration(int(begin)),
                  duration(int(wall)), result] for stream, begin, target, wall, result in rows]

    # SEEDS
    seed_rows = []
    for seed in arguments.seeds.split():
        log = os.path.join(arguments.flow, f"seed{seed}", "nextpnr.log")
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        router = re.findall(r"Router1 time ([\d.]+)s", text)
        placer = re.findall(r"placement time ([\d.]+)s", text)
        finished = "finished normally" if "Program finished normally" in text else "no" if text else "no log"
        seed_rows.append([seed + (" (committed)" if seed == arguments.seed else ""),
                          duration(float(placer[-1])) if placer else "-",
                          duration(float(router[-1])) if router else "-", finished])
        if seed == arguments.seed and finished != "finished normally":
            problems.append(f"nextpnr did not finish the committed seed {seed}")

    # BITSTREAM
    bitstream = os.path.join(arguments.flow, f"seed{arguments.seed}", f"{arguments.top}.bit")
    if os.path.exists(bitstream):
        data = open(bitstream, "rb").read()
        bitstream_lines = [f"``{os.path.basename(bitstream)}`` of seed {arguments.seed}: {len(data):,} bytes, "
                           f"SHA-256 ``{hashlib.sha256(data).hexdigest()}``."]
    else:
        bitstream_lines = [f"No bitstream of seed {arguments.seed} was written."]
        problems.append(f"no bitstream at {bitstream}")

    # TOOLS
    tool_rows = []
    for name, command in (("Yosys", ["yosys", "-V"]), ("nextpnr", ["nextpnr-ecp5", "--version"]),
                          ("ecppack", ["ecppack", "--version"])):
        version, text = command_output(command)
        tool_rows.append([name, f"``{version}``" if version else f"**unknown** ({text})"])
        if not version:
            problems.append(f"no version from {' '.join(command)}")
    folder, digest, count = trellis_database()
    if digest:
        tool_rows.append(["Trellis database", f"``{folder}``, no commit recorded; SHA-256 of its {count} ECP5 files "
                                              f"``{digest}``"])
    else:
        tool_rows.append(["Trellis database", "**not found**"])
        problems.append("no Trellis database beside ecppack")

    commit, _ = command_output(["git", "-C", arguments.repository, "rev-parse", "HEAD"])
    changes = subprocess.run(["git", "-C", arguments.repository, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    if not commit:
        problems.append("no git commit")
    if changes:
        problems.append("the worktree has uncommitted changes")

    # UNITS
    unit_lines = []
    units = arguments.units or os.path.join(arguments.flow, "unit_utilization.csv")
    if os.path.exists(units):
        records = list(csv.reader(open(units)))
        unit_lines = table(records[0], records[1:])
    else:
        unit_lines = ["No unit table was written.", ""]

    title = f"Release run at commit {commit[:7] if commit else 'unknown'}"
    text = [title, "=" * len(title), "",
            "Written by ``scripts/flow/release_record.py`` at the end of ``make release``.",
            "",
            f"The run started at {started} on commit ``{commit}``"
            + (", with uncommitted changes in the worktree." if changes else ", from a clean worktree.")
            + " Parts of one stream ran one after another, and the streams ran side by side, so every"
              " wall time includes the load of the other stream.",
            ""]
    text += table(["Part", "Target", "Stream", "Started after", "Wall time", "Result"], part_rows)
    text += ["Seeds", "-----", "",
             "Place and route of every seed ran side by side, so the part took as long as the slowest seed.", ""]
    text += table(["Seed", "SA placement", "Router1", "nextpnr"], seed_rows)
    text += ["Bitstream", "---------", ""] + bitstream_lines + [""]
    text += ["Tools", "-----", ""] + table(["Tool", "Version"], tool_rows)
    text += ["Cells per unit", "--------------", ""] + unit_lines
    text += ["Problems", "--------", ""]
    text += [f"* {problem}" for problem in problems] if problems else ["None."]

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print(f"release_record: {arguments.output} written, {len(problems)} problems")
    for problem in problems:
        print(f"release_record: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
