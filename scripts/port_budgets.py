#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def bits(name, high, low=0):
    return {f"{name}[{index}]" for index in range(low, high + 1)}


AFE0 = {"afe0_frame"} | bits("afe0_data", 11)
AFE1 = {"afe1_frame"} | bits("afe1_data", 11)
HOST = {"out_valid", "out_frame"} | bits("out_data", 7)
TAP_INPUTS = {"tms", "tdi"}

# The four chains enter on afe0_data[1:0] and afe1_data[1:0] and leave on
# out_data[3:0].
SCAN_INPUTS = bits("afe0_data", 1) | bits("afe1_data", 1)
SCAN_OUTPUTS = bits("out_data", 3)

# group label, mode, ports, port side, capture edge of input paths or None
GROUPS = [
    ("``afe0_frame``, ``afe0_data[11:0]``, rising capture", "func", AFE0, "input", "rising"),
    ("``afe0_frame``, ``afe0_data[11:0]``, falling capture", "func", AFE0, "input", "falling"),
    ("``afe1_frame``, ``afe1_data[11:0]``, rising capture", "func", AFE1, "input", "rising"),
    ("``afe1_frame``, ``afe1_data[11:0]``, falling capture", "func", AFE1, "input", "falling"),
    ("``out_valid``, ``out_frame``, ``out_data[7:0]``", "func", HOST, "output", None),
    ("``irq``", "func", {"irq"}, "output", None),
    ("``tms``, ``tdi``", "func", TAP_INPUTS, "input", None),
    ("``tdo``", "func", {"tdo"}, "output", None),
    ("scan inputs ``afe0_data[1:0]``, ``afe1_data[1:0]``", "shift", SCAN_INPUTS, "input", None),
    ("scan outputs ``out_data[3:0]``", "shift", SCAN_OUTPUTS, "output", None),
]

CHECKS = {
    ("input", "setup"): ("max", "setup"),
    ("input", "hold"): ("min", "hold"),
    ("output", "setup"): ("max", "output setup"),
    ("output", "hold"): ("min", "output hold"),
}


class Unreadable(Exception):
    pass


def capture_edge(pin):
    # synthesis keeps the cell type in each register's name, and its first
    # letter after the type is the clock polarity ($_DFF_NN0_ is clocked on
    # the falling edge)
    match = re.search(r"\$_[A-Z]*DFF[A-Z]*_([NP])", pin)
    if not match:
        raise Unreadable(f"no clock edge in the register name of {pin}")
    return "falling" if match.group(1) == "N" else "rising"


def read_slacks(path):
    rows = []
    worst = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: no end row, so the file is not whole")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if not fields[0]:
            raise Unreadable(f"{path}:{number}: no row kind")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                raise Unreadable(f"{path}:{number}: a slack row that does not parse")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {fields[4]!r} is not a number")
            if not math.isfinite(slack):
                raise Unreadable(f"{path}:{number}: slack {fields[4]!r} is not finite")
            rows.append((fields[1], fields[2], slack, fields[5], fields[6]))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{path}:{number}: a worst row that does not parse")
            try:
                worst[fields[1]] = float(fields[2])
            except ValueError:
                raise Unreadable(f"{path}:{number}: worst slack {fields[2]!r} is not a number")

    # the rows must hold every endpoint, so their least slack on each side is
    # the worst that the timer reported
    for side in ("max", "min"):
        slacks = [row[2] for row in rows if row[0] == side]
        if side not in worst or not slacks:
            raise Unreadable(f"{path}: no {side} slack rows or no worst {side} slack")
        if abs(min(slacks) - worst[side]) > 1e-6:
            raise Unreadable(f"{path}: the least {side} slack of the rows, {min(slacks)}, is not the worst, {worst[side]}")
    return rows


def read_delays(path):
    delays = []
    pattern = re.compile(r"set_(input|output)_delay\s+(\S+)\s+(.*)\[get_ports\s+\{([^}]*)\}\]\s*$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        match = pattern.match(line)
        clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]+)\}\]", line)
        if not match or not clock:
            raise Unreadable(f"{path}:{number}: a port delay that does not parse")
        try:
            value = float(match.group(2))
        except ValueError:
            raise Unreadable(f"{path}:{number}: delay {match.group(2)!r} is not a number")
        options = match.group(3).split()
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        for port in match.group(4).split():
            for side in sides:
                delays.append((match.group(1), side, port, value, clock.group(1)))
    return delays


def budget(delays, direction, side, ports):
    found = [(value, clock) for kind, each, port, value, clock in delays
             if kind == direction and each == side and port in ports]
    if not found:
        return None
    values = sorted({value for value, clock in found})
    clocks = ", ".join(sorted({clock for value, clock in found}))
    span = f"{values[0]:.3f}" if len(values) == 1 else f"{values[0]:.3f} to {values[-1]:.3f}"
    return f"{side} {direction} delay {span} ns, ``{clocks}``"


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/maladeta")
    timing = folder / "timing"
    slacks = {}
    delays = {}
    for mode in MODES:
        for corner in CORNERS:
            run = timing / mode / corner
            if not run.is_dir():
                raise Unreadable(f"missing folder {run}")
            for name in ("sta.tsv", "effective.sdc"):
                if not (run / name).is_file():
                    raise Unreadable(f"missing file {run / name}")
            slacks[mode, corner] = read_slacks(run / "sta.tsv")
            delays[mode, corner] = read_delays(run / "effective.sdc")

    table = []
    for label, mode, ports, direction, edge in GROUPS:
        for check in ("setup", "hold"):
            side, role = CHECKS[direction, check]
            worst = None
            for corner in CORNERS:
                if budget(delays[mode, corner], direction, side, ports) is None:
                    raise Unreadable(f"no {side} {direction} delay on {label} in {mode}, {corner}")
                for each, kind, slack, endpoint, startpoint in slacks[mode, corner]:
                    if each != side or kind != role:
                        continue
                    port = startpoint if direction == "input" else endpoint
                    if port not in ports:
                        continue
                    # scan data pins are timed in the shift mode
                    if mode == "func" and endpoint.endswith("/SCD"):
                        continue
                    if edge and capture_edge(endpoint) != edge:
                        continue
                    if worst is None or slack < worst[0]:
                        worst = (slack, corner, port)
            if worst is None:
                raise Unreadable(f"no slack row for the {check} of {label} in {mode}")
            slack, corner, port = worst
            table.append((label, check, budget(delays[mode, corner], direction, side, ports), mode, corner, slack, port))
    return folder, table


try:
    folder, table = main()
except (OSError, UnicodeDecodeError, Unreadable) as error:
    print(f"FAIL port budgets: {error}")
    sys.exit(1)

print(f"Worst slack of each port budget over the three corners, from the slack rows of {folder}/timing.")
print("A port's path is seen where it is the worst path to its endpoint.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
header = ("Ports", "Check", "Budget", "Mode", "Corner", "Worst slack (ns)", "Pin")
for row in [header] + [(label, check, text, mode, corner, f"{slack:+.3f}", f"``{port}``")
                       for label, check, text, mode, corner, slack, port in table]:
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}")
