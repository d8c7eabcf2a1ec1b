#!/usr/bin/env python3
import re
import subprocess
import sys

from simulate import simulate


def main():
    view, folder, *files = sys.argv[1:]
    try:
        code, log = simulate("reset_xcheck.sv", files, [], folder, f"reset_xcheck_{view}.log")
    except (OSError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset xcheck {view}: {error}")
        return 1

    summary = re.search(r"^reset xcheck: (\d+) of (\d+) control outputs unknown over (\d+) core cycles", log, re.M)
    unknown = re.findall(r"^(\S+): X or Z in (\d+) of", log, re.M)
    if code != 0 or not summary or int(summary.group(1)) or unknown:
        named = ", ".join(f"{name} in {cycles} cycles" for name, cycles in unknown) or "no summary"
        print(f"FAIL reset xcheck {view}: {named}, simulator exit {code} (see {folder}/reset_xcheck_{view}.log)")
        return 1
    print(f"PASS reset xcheck {view}: {summary.group(2)} control outputs known over "
          f"{summary.group(3)} core cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
