#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--readback", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--checks", nargs="+", default=["slack", "ports", "layout"])
parser.add_argument("--record-percent", type=float, default=2.0)
parser.add_argument("--pads")
parser.add_argument("--pad-list")
arguments = parser.parse_args()

readback = Path(arguments.readback)
share = arguments.record_percent / 100
failures = []
lines = []


def result(log_name):
    path = readback / log_name
    if not path.exists():
        failures.append(f"{log_name}: missing")
        return None
    text = path.read_text()
    for pattern in (r"^Error", r"not found", r"black box", r"^FAIL"):
        for line in re.findall(f"{pattern}.*$", text, re.MULTILINE)[:3]:
            failures.append(f"{log_name}: {line}")
    found = re.findall(r"^RESULT (.*)$", text, re.MULTILINE)
    if len(found) != 1:
        failures.append(f"{log_name}: {len(found)} RESULT lines")
        return None
    words = found[0].split()
    return dict(zip(words[0::2], words[1::2]))


def port_table(name):
    path = readback / name
    if not path.exists():
        failures.append(f"{name}: missing")
        return {}
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            failures.append(f"{name} line {number}: unparsed: {line}")
            continue
        port, delay, slack, period = fields
        table[port, delay] = (float(slack), None if period == "-" else float(period))
    return table


# flat slack from the hand-off netlist, SPEF and SDC against the sign-off's
if "slack" in arguments.checks:
    report = json.loads(Path(arguments.report).read_text())
    figures = report["figures"]
    lines.append("mode   corner            check   sign-off  read-back  difference  tolerance")
    for mode in arguments.modes:
        for corner in arguments.corners:
            measured = result(f"timing_{mode}_{corner}.log")
            if measured is None:
                continue
            period = float(measured["period"])
            tolerance = share * period
            for check, key in (("setup", "setup_slack"), ("hold", "hold_slack")):
                figure = figures.get(f"{key}_{mode}_{corner}_ns")
                if figure is None:
                    failures.append(f"{key}_{mode}_{corner}_ns: not in {arguments.report}")
                    continue
                difference = float(measured[check]) - figure
                lines.append(f"{mode:6} {corner:17} {check:6} {figure:9.3f} {float(measured[check]):10.3f}"
                             f" {difference:+11.3f} {tolerance:10.3f}")
                if abs(difference) > tolerance:
                    failures.append(f"{check} {mode} {corner}: read back {float(measured[check]):.3f} ns, "
                                    f"sign-off {figure:.3f} ns, more than {tolerance:.3f} ns apart")

# chip model against the flat netlist, port by port
if "ports" in arguments.checks:
    for corner in arguments.corners:
        flat = port_table(f"ports_flat_{corner}.tsv")
        model = port_table(f"ports_model_{corner}.tsv")
        result(f"ports_flat_{corner}.log")
        result(f"ports_model_{corner}.log")
        worst = {}
        for (port, delay), (slack, period) in sorted(flat.items()):
            if period is None:
                continue
            if (port, delay) not in model:
                failures.append(f"{corner}: {port} {delay} has no path through the chip model")
                continue
            difference = model[port, delay][0] - slack
            count, largest, where = worst.get(period, (0, 0.0, ""))
            if abs(difference) >= abs(largest):
                largest, where = difference, f"{port} {delay}"
            worst[period] = (count + 1, largest, where)
            if abs(difference) > share * period:
                failures.append(f"{corner}: {port} {delay} slack {model[port, delay][0]:.3f} ns in the model, "
                                f"{slack:.3f} ns flat, more than {share * period:.3f} ns apart")
        if not worst:
            failures.append(f"{corner}: no clocked port compared")
        for period, (count, largest, where) in sorted(worst.items()):
            lines.append(f"model {corner}: {count:2} port checks on a {period:g} ns clock, largest difference"
                         f" {largest:+.3f} ns at {where} (tolerance {share * period:.3f})")

# abstract, netlists and GDS
if "layout" in arguments.checks:
    layout = result("layout.log")
    netlist = result("netlist_pg.log")
    abstract = result("lef.log")
    gds = result("gds.log")
    if layout and netlist:
        if layout["instances"] != netlist["instances"]:
            failures.append(f"supply netlist holds {netlist['instances']} instances, the database {layout['instances']}")
        if netlist["open_supplies"] != "0":
            failures.append(f"supply netlist leaves {netlist['open_supplies']} supply pins open")
        lines.append(f"netlists: {netlist['instances']} instances, {netlist['ports']} ports with supplies,"
                     f" {netlist['open_supplies']} open supply pins")
    if abstract:
        lines.append(f"abstract: {abstract['width']} by {abstract['height']} um, {abstract['pins']} pins,"
                     f" {abstract['shapes']} pad shapes")
    if gds:
        lines.append(f"gds: top {gds['top']}, {gds['layers']} layers, {gds['seal_shapes']} seal ring shapes")

# pad table of the database against the board order of the floorplan
if "layout" in arguments.checks:
    if not arguments.pads or not arguments.pad_list:
        failures.append("pad table or pad list not given")
    elif not Path(arguments.pads).exists():
        failures.append(f"{arguments.pads}: missing")
    else:
        order = re.search(r"set board_order \{(.*?)\n\}", Path(arguments.pad_list).read_text(), re.DOTALL)
        planned = {side: names.split() for side, names in re.findall(r"(\w+) \{([^}]*)\}", order.group(1))} if order else {}
        built = {}
        for row in Path(arguments.pads).read_text().splitlines()[1:]:
            side, _, _, _, signal = row.split(",")
            built.setdefault(side, []).append(signal)
        if not planned:
            failures.append(f"{arguments.pad_list}: no board order")
        for side in sorted(set(planned) | set(built)):
            if planned.get(side) != built.get(side):
                failures.append(f"pads on the {side} side differ from the board order of {arguments.pad_list}")
        lines.append(f"pad table: {sum(len(names) for names in built.values())} pads,"
                     f" {'in' if planned == built else 'not in'} the board order")

for line in lines:
    print(line)
for failure in failures:
    print(f"FAIL handoff: {failure}")
print("handoff read-back " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
