#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TIMEOUT_S = 900

JOB = """[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang {sources} --top {harness} {defines}
prep -top {harness}
setundef -zero -init
prep -top {harness}

[files]
{files}
"""


def mutate(case, folder):
    source = ROOT / case["file"]
    module = source.stem
    lines = source.read_text().splitlines(keepends=True)
    index = int(case["line"]) - 1
    if case["original"] not in lines[index]:
        raise ValueError(f"{case['file']}:{case['line']} does not hold '{case['original']}'")
    lines[index] = lines[index].replace(case["original"], case["mutated"], 1)
    header = f"module {module} ("
    if not any(line.startswith(header) for line in lines):
        raise ValueError(f"{case['file']} has no line '{header}'")
    lines = [line.replace(header, f"module {module}_mutant (", 1) if line.startswith(header) else line for line in lines]
    (folder / "gold.v").write_text(source.read_text())
    (folder / "mutant.v").write_text("".join(lines))


def prove(case, out):
    folder = out / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    mutate(case, folder)
    harness = HERE / f"{case['harness']}.sv"
    files = ["gold.v", "mutant.v", str(HERE / "reset_start.sv"), str(HERE / "echo_pair.svh"), str(harness)]
    defines = " ".join(f"-D {name}" for name in case["defines"].split())
    job = JOB.format(sources=f"gold.v mutant.v reset_start.sv {harness.name}", harness=case["harness"],
                     defines=defines, files="\n".join(files))
    (folder / "job.sby").write_text(job)
    try:
        run = subprocess.run(["sby", "-f", "job.sby"], cwd=folder, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    (folder / "sby.log").write_text(run.stdout + run.stderr)
    status = folder / "job" / "status"
    return status.read_text().split()[0] if status.exists() else "ERROR"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: prove.py CASES.tsv OUT_DIR")
    out = Path(sys.argv[2])
    cases = []
    for line in Path(sys.argv[1]).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (6, 7):
            sys.exit(f"unreadable case line: {line}")
        cases.append(dict(zip(["name", "harness", "file", "line", "original", "mutated", "defines"], fields + [""])))
    if not cases:
        sys.exit("no cases")
    failed = 0
    for case in cases:
        result = prove(case, out)
        print(f"{case['name']}: {case['file']}:{case['line']} {result}")
        failed += result != "PASS"
    print(f"{len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
