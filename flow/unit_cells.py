#!/usr/bin/env python3
"""Cells of a hierarchical netlist by unit of the core, buffers aside."""

import re
import sys
from collections import Counter

netlist, core, liberty = sys.argv[1], sys.argv[2], sys.argv[3:]

area = {}
for path in liberty:
    cell = None
    for line in open(path, errors="replace"):
        if found := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
            cell = found[1]
        elif cell and (found := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
            area.setdefault(cell, float(found[1]))
            cell = None

text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist).read(), flags=re.S)
modules = {}
for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?;(.*?)\bendmodule", text, flags=re.S):
    modules[name.strip("\\")] = [(kind.strip("\\"), inst.strip("\\")) for kind, inst in
                                 re.findall(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M)
                                 if kind not in ("input", "output", "inout", "wire", "assign", "module")]


def tally(module):
    total = Counter()
    for kind, _ in modules.get(module, []):
        if kind in modules:
            total += tally(kind)
        else:
            total[kind] += 1
    return total


def kind_of(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    if cell.startswith("sg13g2_buf_"):
        return "buffer"
    return "logic"


def row(name, counts):
    logic = sum(n for cell, n in counts.items() if kind_of(cell) == "logic")
    buffers = sum(n for cell, n in counts.items() if kind_of(cell) == "buffer")
    registers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
    gates = sum(n for cell, n in counts.items() if cell == "sg13g2_slgcp_1")
    macros = sum(n for cell, n in counts.items() if kind_of(cell) == "macro")
    cell_area = sum(area.get(cell, 0) * n for cell, n in counts.items() if kind_of(cell) in ("logic", "buffer"))
    return f"{name:<18} {logic:>8} {buffers:>8} {registers:>8} {gates:>6} {macros:>6} {cell_area:>12.0f}"


core_module = next(name for name in modules if name == core or name.startswith(core + "$") or name.startswith(core + "__"))
print(f"{'unit':<18} {'logic':>8} {'buffers':>8} {'flops':>8} {'gates':>6} {'macros':>6} {'area_um2':>12}")
everything = Counter()
loose = Counter()
units = Counter()
for kind, inst in modules[core_module]:
    if kind in modules:
        counts = tally(kind)
        units[inst.removeprefix("u_")] = 0
        print(row(inst.removeprefix("u_"), counts))
        everything += counts
    else:
        loose[kind] += 1
print(row("(core glue)", loose))
everything += loose
print(row("core", everything))
top = [name for name in modules if name not in {k for body in modules.values() for k, _ in body}]
for name in top:
    print(row(f"chip ({name})", tally(name)))
