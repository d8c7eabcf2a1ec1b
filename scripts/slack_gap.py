#!/usr/bin/env python3
"""Compare the router's setup slack of register ends with sign-off's.

usage: slack_gap.py FLOW.tsv SIGNOFF.tsv GAP_LIMIT

The gap of an end is sign-off's slack less the router's, so a negative gap
is an end that reads worse at sign-off. Every end of FLOW.tsv must have a
sign-off slack, and none may read more than GAP_LIMIT ns worse there.
"""
import statistics
import sys

SHOWN = 8
KINDS = ("register", "sram read", "sram write")


def fail(message):
    print(f"FAIL slack gap: {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"unparsed line {number} of {path}: {line[:100]}")
        rows.append(dict(zip(columns, fields)))
    return rows


def slack(value, path, end):
    try:
        return float(value)
    except ValueError:
        fail(f"unparsed slack '{value}' of {end} in {path}")


def main():
    if len(sys.argv) != 4:
        fail("usage: slack_gap.py FLOW.tsv SIGNOFF.tsv GAP_LIMIT")
    flow_path, signoff_path = sys.argv[1:3]
    try:
        limit = float(sys.argv[3])
    except ValueError:
        fail(f"gap limit '{sys.argv[3]}' is not a number")
    flow = read_table(flow_path, ["end", "start", "kind", "launch", "capture", "slack_ns"])
    signoff = {row["end"]: row for row in read_table(signoff_path, ["end", "start", "slack_ns"])}
    if not flow:
        fail(f"no ends in {flow_path}")

    gaps = []
    missing = []
    for row in flow:
        end = row["end"]
        other = signoff.get(end)
        if other is None or other["slack_ns"] == "-":
            missing.append(end)
            continue
        flow_slack = slack(row["slack_ns"], flow_path, end)
        signoff_slack = slack(other["slack_ns"], signoff_path, end)
        if row["kind"] not in KINDS:
            fail(f"unknown kind '{row['kind']}' of {end} in {flow_path}")
        gaps.append((signoff_slack - flow_slack, flow_slack, signoff_slack, end, row["kind"], other["start"] != row["start"]))

    failures = []
    if missing:
        failures.append(f"no sign-off slack for {len(missing)} of {len(flow)} ends, first {missing[0]}")
    if gaps:
        values = [gap[0] for gap in gaps]
        print(f"ends compared {len(gaps)}, router slack {min(g[1] for g in gaps):+.3f} to {max(g[1] for g in gaps):+.3f} ns, "
              f"sign-off {min(g[2] for g in gaps):+.3f} to {max(g[2] for g in gaps):+.3f} ns")
        print(f"gap (sign-off less router): worst {min(values):+.3f} ns, median {statistics.median(values):+.3f} ns, "
              f"best {max(values):+.3f} ns")
        print(f"{'kind':<16} {'ends':>5} {'worst':>7} {'median':>7} {'< -0.1':>7}")
        for kind in KINDS:
            part = [gap[0] for gap in gaps if gap[4] == kind]
            if part:
                print(f"{kind:<16} {len(part):>5} {min(part):>+7.3f} {statistics.median(part):>+7.3f} "
                      f"{sum(value < -0.1 for value in part):>7}")
        print(f"ends more than 0.1 ns worse at sign-off: {sum(value < -0.1 for value in values)}")
        print(f"ends whose worst path at sign-off starts elsewhere: {sum(gap[5] for gap in gaps)}")
        print(f"{'gap':>7} {'router':>7} {'sign-off':>8}  {'kind':<10}  end")
        for gap in sorted(gaps)[:SHOWN]:
            print(f"{gap[0]:>+7.3f} {gap[1]:>+7.3f} {gap[2]:>+8.3f}  {gap[4]:<10}  {gap[3]}")
        over = [value for value in values if value < -limit]
        if over:
            failures.append(f"{len(over)} ends more than {limit:g} ns worse at sign-off, worst {min(over):+.3f} ns")
    for failure in failures:
        print(f"FAIL slack gap: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS slack gap: {len(gaps)} ends, none more than {limit:g} ns worse at sign-off")


if __name__ == "__main__":
    main()
