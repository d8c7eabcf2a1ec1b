#!/usr/bin/env python3
"""The FIGURE lines of bench runs, side by side, as a reStructuredText table.

    bench_figures.py [--title T] [--compare-logs] LABEL=DIR [LABEL=DIR ...]

Each DIR holds BENCH/RUN.log files, as tests/bench/grade_runs.py writes them
under OUT/BENCH/PERIOD (give OUT/*/PERIOD through a {bench} in DIR, for
example "after 8.680=build/bench_grades/after/{bench}/8.68"). A row is one
bench, run and figure; each run also gets a verdict row (its last line, Verilator's report aside) and,
with --compare-logs, a row that says whether its whole log equals the first
column's. The last column says whether every column agrees. A figure that
is missing from a log stands as a dash.
"""
import argparse
import glob
import os
import re
import sys

BENCHES = ["main", "eco2", "extra", "extra_eco2"]
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)")


def simulator_line(line):
    """Verilator's own report after $finish (wall time, the source line of
    $finish), which neither the verdict nor the comparison of logs counts."""
    return line.startswith("- ") and ("Verilator" in line or "S i m u l a t i o n" in line or "Verilog $finish" in line)


def read(path):
    with open(path, errors="replace") as handle:
        lines = [line for line in handle.read().splitlines() if not simulator_line(line)]
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match and match.group(1) not in figures:
            figures[match.group(1)] = match.group(2)
    verdict = lines[-1].strip() if lines else "(empty)"
    return figures, verdict, lines


def table(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("columns", nargs="+", metavar="LABEL=DIR")
    parser.add_argument("--title", default="")
    parser.add_argument("--compare-logs", action="store_true")
    args = parser.parse_args()
    columns = []
    for column in args.columns:
        label, _, folder = column.partition("=")
        if not folder:
            sys.exit(f"bench_figures: {column} is not LABEL=DIR")
        columns.append((label, folder))

    rows = []
    for bench in BENCHES:
        runs = {}
        for index, (label, folder) in enumerate(columns):
            for log in sorted(glob.glob(os.path.join(folder.format(bench=bench), "*.log"))):
                runs.setdefault(os.path.basename(log)[:-4], [None] * len(columns))[index] = read(log)
        for run in runs:
            seen = runs[run]
            names = []
            for entry in seen:
                for name in (entry[0] if entry else {}):
                    if name not in names:
                        names.append(name)
            items = [(name, [entry[0].get(name, "-") if entry else "-" for entry in seen]) for name in names]
            items.append(("verdict", [entry[1] if entry else "no log" for entry in seen]))
            if args.compare_logs:
                first = seen[0][2] if seen[0] else None
                items.append(("whole log", ["-" if not entry else ("reference" if i == 0 else
                                            ("identical" if entry[2] == first else "differs"))
                                            for i, entry in enumerate(seen)]))
            for name, values in items:
                if name == "whole log":
                    agree = "yes" if all(v in ("reference", "identical") for v in values) else "no"
                else:
                    agree = "yes" if len(set(values)) == 1 and "-" not in values else "no"
                rows.append([bench, run, name] + values + [agree])
    if not rows:
        sys.exit("bench_figures: no logs found")

    header = ["bench", "run", "figure"] + [label for label, _ in columns] + ["same"]
    out = []
    if args.title:
        out += [args.title, "~" * len(args.title), ""]
    out += table(rows, header)
    differing = sum(1 for row in rows if row[-1] == "no")
    out += ["", f"{len(rows)} rows, {differing} with a difference between the columns.", ""]
    print("\n".join(out))


if __name__ == "__main__":
    main()
