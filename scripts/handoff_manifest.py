#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--run", default="")
arguments = parser.parse_args()

handoff = Path(arguments.handoff)
final = arguments.final
signoff = arguments.signoff
odb = f"{final}/{arguments.top}.odb"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# where each file comes from, by name
sources = [
    (r"\.gds$", f"copy of {final}/{arguments.top}.gds, GDS stage with seal ring and fill"),
    (r"\.lef$", f"write_abstract_lef on {odb}"),
    (r"\.pg\.v$", f"write_verilog -include_pwr_gnd on {odb}, pad ring and fill cells left out"),
    (r"^[^/]*\.v$", f"write_verilog on {odb}, pad ring and fill cells left out"),
    (r"_(slow|typ|fast)_[^/]*\.lib$", f"write_timing_model on {odb} with the corner's SPEF, work/func_model.sdc"),
    (r"\.spef$", f"copy of the sign-off's {signoff}/parasitics"),
    (r"^source_.*\.sdc$", "copy of constraints/"),
    (r"^[^/]*\.sdc$", f"write_sdc on {odb} after the source constraints"),
    (r"^pads\.rst$", "copy of doc/pads.rst"),
    (r"^pads\.csv$", f"pad cells of {odb}, by side and position"),
    (r"^clock_.*\.log$", "clock report of the project checks"),
    (r"^work/func_model\.sdc$", "constraints/func.sdc without drivers and the forwarded clock"),
    (r"^work/func_nodrive\.sdc$", "the hand-off func SDC without drivers"),
    (r"^readback/ports_.*\.v$", "board top around the chip model, written by the read-back"),
    (r"^readback/", "read-back"),
]

failures = []
rows = []
for path in sorted(handoff.rglob("*")):
    name = path.relative_to(handoff).as_posix()
    if path.is_dir() or name == "MANIFEST":
        continue
    source = next((text for pattern, text in sources if re.search(pattern, name)), None)
    if source is None:
        failures.append(f"{name}: no known source")
        continue
    rows.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{source}")

# the final database must be the one that the sign-off judged
report = json.loads(Path(signoff, "report.json").read_text())
for suffix in (".gds", ".odb"):
    # the report also lists a frozen check's start database by the same name
    target = Path(final, f"{arguments.top}{suffix}").resolve()
    signed = [value for key, value in report["inputs"].items() if Path(key).resolve() == target]
    built = sha256(target)
    if signed != [built]:
        failures.append(f"{final}/{arguments.top}{suffix} is not the file that {signoff}/report.json judged")

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
if not commit:
    failures.append("no git commit")

# the layout's commit: the last one that changed a file the layout is built from
layout_inputs = ["rtl", "flow", "constraints", "tools/synth.tcl", "tools/tools.mk", "Makefile"]
layout_commit = subprocess.run(["git", "log", "-1", "--format=%H", "--", *layout_inputs],
                               capture_output=True, text=True).stdout.strip()
if not layout_commit:
    failures.append("no commit of the layout's inputs")

for failure in failures:
    print(f"FAIL manifest: {failure}")
if failures:
    sys.exit(1)

with open(handoff / "MANIFEST", "w") as manifest:
    manifest.write(f"# {arguments.top} hand-off views\n")
    manifest.write(f"# checkout at commit {commit}{', with local changes' if changed else ''}\n")
    manifest.write(f"# layout of commit {layout_commit}, the last to change {', '.join(layout_inputs)}\n")
    if arguments.run:
        manifest.write(f"# layout of {arguments.run}\n")
    manifest.write(f"# final database {final}, the one judged by {signoff}/report.json"
                   f" (sign-off {report['version']}, verdict {report['verdict']})\n")
    manifest.write("file\tbytes\tsha256\tsource\n")
    manifest.write("\n".join(rows) + "\n")
print(f"MANIFEST: {len(rows)} files")
