#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

import spare_cells

CORE = "u_core"

# cells that a clock passes unchanged, up to an inversion
BUFFERS = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOPS = re.compile(r"sg13g2_s?df\w*_\d+$")
PADS = re.compile(r"sg13g2_IOPadIn$")
MUXES = re.compile(r"sg13g2_mux2_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "A_DOUT", "L_HI", "L_LO"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
BIT = re.compile(r"\[\d+\]$")


class Fail(Exception):
    pass


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Fail(f"cannot read the netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    ports = set()
    for _, _, high, low, names in PORT.findall(text):
        for name in names.split(","):
            name = name.strip()
            if high:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add(f"{name}[{index}]")
            else:
                ports.add(name)

    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if not cells:
        raise Fail(f"no cell instances in {path}")
    return cells, drivers, ports


def read_activity(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Fail(f"cannot read the activity file {path}: {error.strerror}")
    activity = {}
    depth = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()

        # the block that applies the table in the timer
        if depth or text.startswith("foreach "):
            depth += text.count("{") - text.count("}")
            if depth < 0:
                raise Fail(f"{path} line {number}: unbalanced braces")
            continue
        if not text or text.startswith("#"):
            continue

        found = ACTIVITY.fullmatch(text)
        if not found:
            raise Fail(f"{path} line {number}: unparsed activity line: {text[:100]}")
        name = re.sub(r"\\(.)", r"\1", found[1])
        try:
            rate, duty = float(found[2]), float(found[3])
        except ValueError:
            raise Fail(f"{path} line {number}: rate or duty is no number: {text[:100]}")
        if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
            raise Fail(f"{path} line {number}: rate or duty out of range: {text[:100]}")
        activity[name] = rate
    if depth:
        raise Fail(f"{path}: the block at its end is cut short")
    if not activity:
        raise Fail(f"{path}: no activity entries")
    return activity


def pin_key(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


# the first clock gate and the root behind a clock net, through buffers,
# inverters and delay cells
def trace(net, cells, drivers, ports):
    gate = None
    inverted = False
    seen = set()
    while True:
        if net in seen:
            raise Fail(f"clock loop at net {net}")
        seen.add(net)
        if net not in drivers:
            if net in ports:
                return gate, ("port", net), inverted
            raise Fail(f"clock net {net} has no driver, so its root is unknown")
        name, pin = drivers[net]
        master, pins = cells[name]
        if BUFFERS.match(master) or INVERTERS.match(master):
            inverted ^= bool(INVERTERS.match(master))
            net = pins.get("A")
        elif GATES.match(master):
            if gate is None:
                gate = name
            net = pins.get("CLK")
        elif (PADS.match(master) and pin == "p2c") or (MUXES.match(master) and pin == "X"):
            return gate, ("cell", name, pin), inverted
        else:
            raise Fail(f"clock root not identified: net {net} is driven by {master} {name}")
        if not net:
            raise Fail(f"{master} {name} has no clock input connected")


# the port that names a root, through the functional input of a test clock mux
def clock_name(root, cells, drivers, ports):
    if root[0] == "port":
        return root[1]
    master, pins = cells[root[1]]
    if PADS.match(master):
        if pins.get("pad") not in ports:
            raise Fail(f"pad {root[1]} is not on a port")
        return pins["pad"]
    _, source, _ = trace(pins.get("A0", ""), cells, drivers, ports)
    return clock_name(source, cells, drivers, ports)


def lookup(activity, key, what):
    if key not in activity:
        raise Fail(f"no activity entry for {what} ({key})")
    return activity[key]


def unit_of(name):
    parts = name.split("/")
    if parts[0] == CORE and len(parts) > 2:
        return parts[1].removeprefix("u_")
    return "(top)"


def bank_of(name):
    register = name.split("$")[0]
    return BIT.sub("", register)


def percent(value):
    return f"{100 * value:.2f}%"


def report(netlist, activity_path, cell_library, limit_share, limit_bits):
    cells, drivers, ports = read_netlist(netlist)
    activity = read_activity(activity_path)
    try:
        spares = spare_cells.classify(cells, spare_cells.read_lef(cell_library), ports)
    except (OSError, ValueError) as error:
        raise Fail(f"spare cells: {error}")

    # spare flops not in use are tied off, on no clock
    flops = sorted(name for name, (master, _) in cells.items()
                   if FLOPS.match(master) and (name not in spares or spares[name].state == "used"))
    if not flops:
        raise Fail(f"no flip-flops in {netlist}")

    roots = {}
    units = defaultdict(lambda: {"flops": 0, "gated": 0, "gated_full": 0.0, "gated_seen": 0.0,
                                 "full": 0.0, "seen": 0.0, "gates": set()})
    banks = defaultdict(lambda: {"bits": 0, "highest": 0.0, "sum": 0.0, "cycles": 0.0, "clock": None})
    for flop in flops:
        pins = cells[flop][1]
        clock_net = pins.get("CLK")
        if not clock_net:
            raise Fail(f"flip-flop {flop} has no clock connected")
        seen = lookup(activity, pin_key(flop, "CLK"), f"the clock of {flop}")
        gate, root, _ = trace(clock_net, cells, drivers, ports)
        if root not in roots:
            key = root[1] if root[0] == "port" else pin_key(root[1], root[2])
            roots[root] = (clock_name(root, cells, drivers, ports), lookup(activity, key, f"the clock root {key}"))
        clock, full = roots[root]
        if full <= 0:
            raise Fail(f"clock root of {flop} ({clock}) does not toggle in the workload")

        unit = units[unit_of(flop)]
        unit["flops"] += 1
        unit["full"] += full
        unit["seen"] += seen
        if gate:
            unit["gated"] += 1
            unit["gated_full"] += full
            unit["gated_seen"] += seen
            unit["gates"].add(gate)
            continue

        # an ungated flop: its bank's share of the cycles of its clock
        bank = banks[bank_of(flop)]
        if bank["clock"] not in (None, clock):
            raise Fail(f"bank {bank_of(flop)} has bits on {bank['clock']} and on {clock}")
        bank["clock"] = clock
        bank["cycles"] = full / 2
        bank["unit"] = unit_of(flop)
        rate = lookup(activity, pin_key(flop, "Q"), f"the output of {flop}")
        bank["bits"] += 1
        bank["highest"] = max(bank["highest"], rate)
        bank["sum"] += rate

    clocks = ", ".join(f"{name} {rate:.4g}/s" for name, rate in sorted(set(roots.values())))
    print(f"netlist {netlist}")
    print(f"activity {activity_path}")
    print(f"clock roots (transitions per second): {clocks}")
    print()

    # units
    header = f"{'unit':<16} {'flops':>6} {'gated':>6} {'gates':>6} {'saved of gated':>15} {'saved of unit':>14}"
    print(header)
    print("-" * len(header))
    total = {"flops": 0, "gated": 0, "gates": 0, "gated_full": 0.0, "gated_seen": 0.0, "full": 0.0, "seen": 0.0}
    for name in sorted(units, key=lambda unit: (-units[unit]["flops"], unit)):
        unit = units[name]
        saved_gated = percent(1 - unit["gated_seen"] / unit["gated_full"]) if unit["gated"] else "-"
        saved_unit = percent(1 - unit["seen"] / unit["full"])
        print(f"{name:<16} {unit['flops']:>6} {unit['gated']:>6} {len(unit['gates']):>6} {saved_gated:>15} {saved_unit:>14}")
        for key in total:
            total[key] += len(unit[key]) if key == "gates" else unit[key]
    saved_gated = percent(1 - total["gated_seen"] / total["gated_full"]) if total["gated"] else "-"
    print("-" * len(header))
    print(f"{'total':<16} {total['flops']:>6} {total['gated']:>6} {total['gates']:>6} {saved_gated:>15} "
          f"{percent(1 - total['seen'] / total['full']):>14}")
    print()

    # ungated banks
    print("Ungated banks of two bits or more by unit, with the share of their clock's")
    print("cycles in which the busiest bit toggles (share) and the sum over all bits")
    print(f"(bound, at most 100%). Candidates (*) toggle in under {percent(limit_share)} of cycles and have")
    print(f"{limit_bits} bits or more.")
    print()
    header = f"  {'bank':<52} {'clock':<9} {'bits':>5} {'share':>8} {'bound':>8}"
    candidates = []
    for unit in sorted(units, key=lambda unit: (-units[unit]["flops"], unit)):
        rows = sorted((name for name, bank in banks.items() if bank["unit"] == unit),
                      key=lambda name: (banks[name]["highest"] / banks[name]["cycles"], -banks[name]["bits"], name))
        if not rows:
            continue
        print(f"{unit}")
        print(header)
        singles = []
        for name in rows:
            bank = banks[name]
            share = bank["highest"] / bank["cycles"]
            if bank["bits"] == 1:
                singles.append(share)
                continue
            bound = min(1.0, bank["sum"] / bank["cycles"])
            mark = "*" if share < limit_share and bank["bits"] >= limit_bits else " "
            if mark == "*":
                candidates.append((name, bank["bits"], share))
            print(f"{mark} {name:<52} {bank['clock']:<9} {bank['bits']:>5} {percent(share):>8} {percent(bound):>8}")
        if singles:
            print(f"  {len(singles)} single-bit registers, the busiest at {percent(max(singles))}")
        print()

    bits = sum(count for _, count, _ in candidates)
    print(f"candidates: {len(candidates)} banks, {bits} flip-flops")
    print(spare_cells.summary(spares))


def main():
    parser = argparse.ArgumentParser(description="Clock gating of a flat layout netlist on a workload's activity.")
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--lef", required=True, help="cell library, for the pins of the spare cells")
    parser.add_argument("--share", type=float, default=1 / 3, help="toggle share under which a bank is a candidate")
    parser.add_argument("--bits", type=int, default=4, help="smallest candidate bank")
    args = parser.parse_args()
    try:
        report(args.netlist, args.activity, args.lef, args.share, args.bits)
    except Fail as error:
        print(f"FAIL gating report: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
