#!/usr/bin/env python3
import math
import sys
from pathlib import Path

GRADES = ("standard", "fast")
CORNERS = {"fast": "fast_1p32V_m40C", "slow": "slow_1p08V_125C"}
LAWS = ("law[0]", "law[1]", "law[2]")
PORTS = ("fire",) + LAWS + ("alarm",)
FIELDS = ("clock_min", "clock_max", "min_rise", "min_fall", "max_rise", "max_fall")

# the interface's figures: cycles at the registers and the bounds at the pins
LAW_CYCLES = 4
PULSE_CYCLES = 8
SKEW_LIMIT = 0.6


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not finite")
    return value


def read_corner(path, grade, corner):
    if not path.is_file():
        raise Unreadable(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: no end row, so the timer stopped early")
    header = {}
    ports = {}
    for count, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if fields[0] in ("grade", "corner", "period") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "port" and len(fields) == 3 + len(FIELDS):
            if fields[1] in ports:
                raise Unreadable(f"{where}: {fields[1]} a second time")
            values = dict(zip(FIELDS, (number(text, where) for text in fields[3:])))
            ports[fields[1]] = dict(values, register=fields[2])
        else:
            raise Unreadable(f"{where}: a row that does not parse")
    if header.get("grade") != grade or header.get("corner") != corner:
        raise Unreadable(f"{path}: grade {header.get('grade')} and corner {header.get('corner')}, not {grade} and {corner}")
    missing = [port for port in PORTS if port not in ports]
    if missing:
        raise Unreadable(f"{path}: no row for {', '.join(missing)}")
    period = number(header.get("period", ""), f"{path}: period")
    if period <= 0:
        raise Unreadable(f"{path}: period {period}")
    return period, ports


def read_all(folder):
    periods = {}
    timing = {}
    for grade in GRADES:
        for role, corner in CORNERS.items():
            period, ports = read_corner(folder / f"{grade}_{corner}.tsv", grade, corner)
            periods.setdefault(grade, period)
            if abs(periods[grade] - period) > 1e-6:
                raise Unreadable(f"{grade}: core period {periods[grade]} at one corner and {period} at another")
            timing[grade, role] = ports

    # the grades differ only in their periods, so their timing must agree
    for role in CORNERS:
        for port in PORTS:
            first, second = (timing[grade, role][port] for grade in GRADES)
            if first != second:
                raise Unreadable(f"{port} at the {role} corner is timed differently in the two grades")
    for port in PORTS:
        if timing[GRADES[0], "fast"][port]["register"] != timing[GRADES[0], "slow"][port]["register"]:
            raise Unreadable(f"{port} is driven by different registers at the two corners")
    return periods, {role: timing[GRADES[0], role] for role in CORNERS}


def late_less_early(corner, late, early):
    return corner[late]["clock_max"] - corner[early]["clock_min"]


def main():
    folder = Path(sys.argv[1])
    periods, timing = read_all(folder)
    fast, slow = timing["fast"], timing["slow"]

    print(f"Outputs fire, law and alarm from {folder}, in ns. Clock arrivals are those of the")
    print("rising edge of core_clk at the register's clock pin, delays count from that pin.")
    print()
    header = ("port", "register", "clock fast min", "clock slow max",
              "fast min rise", "fast min fall", "slow max rise", "slow max fall")
    rows = [header] + [(port, fast[port]["register"],
                        *(f"{value:.3f}" for value in (fast[port]["clock_min"], slow[port]["clock_max"],
                                                       fast[port]["min_rise"], fast[port]["min_fall"],
                                                       slow[port]["max_rise"], slow[port]["max_fall"])))
                       for port in PORTS]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()

    # The clock terms take one register's late arrival less the other's
    # early one at the same corner, so the derates count in full.
    skews = []
    for role, corner in timing.items():
        for late in ("fire",) + LAWS:
            for early in ("fire",) + LAWS:
                if late != early and corner[late]["register"] != corner[early]["register"]:
                    skews.append((late_less_early(corner, late, early), role, late, early))
    skew, skew_corner, skew_late, skew_early = max(skews)
    verdicts = [(skew <= SKEW_LIMIT, "clock-skew",
                 f"fire and law registers {skew:.3f} ns apart ({skew_late} late, {skew_early} early, "
                 f"{skew_corner} corner), bound {SKEW_LIMIT} ns")]

    print("core period T: " + ", ".join(f"{grade} grade {period:.3f} ns" for grade, period in periods.items()))
    print()
    for grade, period in periods.items():
        # law's latest settling against fire's earliest rise, each bit with
        # its own clock difference at the worse corner
        gaps = []
        for law in LAWS:
            clock = max(late_less_early(corner, law, "fire") for corner in timing.values())
            law_max = max(slow[law]["max_rise"], slow[law]["max_fall"])
            gaps.append((LAW_CYCLES * period - clock + fast["fire"]["min_rise"] - law_max, law, clock, law_max))
        gap, law, clock, law_max = min(gaps)
        bound = 3 * period - SKEW_LIMIT
        verdicts.append((gap >= bound, f"law-to-fire {grade}",
                         f"law settled {gap:.3f} ns before fire rises at the pins, from {LAW_CYCLES} cycles at the registers "
                         f"({law}: clocks {clock:.3f}, fire rise {fast['fire']['min_rise']:.3f}, law {law_max:.3f}), "
                         f"bound 3 T - {SKEW_LIMIT} = {bound:.3f} ns"))

        # one register drives both edges of the pulse, so its clock cancels
        shortest = PULSE_CYCLES * period + fast["fire"]["min_fall"] - slow["fire"]["max_rise"]
        longest = PULSE_CYCLES * period + slow["fire"]["max_fall"] - fast["fire"]["min_rise"]
        verdicts.append((7 * period <= shortest and longest <= 9 * period, f"fire-pulse {grade}",
                         f"{shortest:.3f} to {longest:.3f} ns at the pin from {PULSE_CYCLES} cycles at the register, "
                         f"bound 7 T to 9 T = {7 * period:.3f} to {9 * period:.3f} ns"))

        longest_path = max((slow[port][f"max_{edge}"], port, edge) for port in PORTS for edge in ("rise", "fall"))
        verdicts.append((longest_path[0] <= period, f"output-path {grade}",
                         f"longest {longest_path[0]:.3f} ns ({longest_path[1]} {longest_path[2]}, slow corner), "
                         f"bound T = {period:.3f} ns"))

    for passed, name, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return all(passed for passed, name, text in verdicts)


try:
    passed = main()
except (OSError, UnicodeDecodeError, IndexError, Unreadable) as error:
    print(f"FAIL output bounds: {error}")
    sys.exit(1)
sys.exit(0 if passed else 1)
