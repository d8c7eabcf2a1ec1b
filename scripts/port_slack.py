#!/usr/bin/env python3
import sys
from pathlib import Path

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]


def read_session(path):
    ports = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "port" and fields[2] == "setup" and fields[4] == "hold":
            ports[fields[1]] = {"setup": fields[3], "hold": fields[5]}
    return ports


def main(folder):
    sessions = {}
    for mode, corner in SESSIONS:
        path = Path(folder) / f"{mode}_{corner}.log"
        if not path.is_file():
            sys.exit(f"FAIL port slack: no log {path}")
        sessions[(mode, corner)] = read_session(path)
        if not sessions[(mode, corner)]:
            sys.exit(f"FAIL port slack: no port lines in {path}")

    names = sorted({name for ports in sessions.values() for name in ports},
                   key=lambda name: (name.rstrip("]0123456789["), len(name), name))
    header = ["port"] + [f"{mode} {corner} {check}" for mode, corner in SESSIONS for check in ("setup", "hold")]
    rows = []
    missed = []
    for name in names:
        row = [name]
        for session in SESSIONS:
            for check in ("setup", "hold"):
                value = sessions[session].get(name, {}).get(check, "-")
                row.append(value)
                if value != "-" and float(value) < 0:
                    missed.append(f"{name} {' '.join(session)} {check} {value}")
        rows.append(row)

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if column else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    if missed:
        print("FAIL port slack: " + ", ".join(missed))
        return 1
    timed = sum(1 for row in rows if any(cell != "-" for cell in row[1:]))
    print(f"PASS port slack: {timed} timed ports met in both modes at both corners")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: port_slack.py FOLDER")
    sys.exit(main(sys.argv[1]))
