#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"sg13g2_buf_|sg13g2_inv_")
STAGE = re.compile(r"^\s+(\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
TIME = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")


def unit(name):
    match = re.match(r"u_core/u_([a-z_]+?)(\d)?/", name)
    return match.group(1) + (match.group(2) or "") if match else "top"


def register(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", name))


def read_placement(def_path):
    places = {}
    scale = 1000.0
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = re.match(r"\s+- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    if not places:
        sys.exit(f"FAIL fast gap: no placed components in {def_path}")
    return places


def read_paths(report_path):
    text = open(report_path).read()
    paths = []
    unread = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        arrival_end = block.index("data arrival time")
        if not slack:
            sys.exit(f"FAIL fast gap: no slack for {start} to {end}")
        launch_part, capture_part = block[:arrival_end], block[arrival_end:]
        stages = [STAGE.match(line) for line in launch_part.splitlines()]
        stages = [stage for stage in stages if stage]
        clock_pin = next((index for index, stage in enumerate(stages) if re.search(r"/(A_)?CLK$", stage.group(4))
                          and stage.group(4).startswith(start)), None)
        if clock_pin is None:
            unread.append(f"{start} to {end}")
            continue
        launch = float(stages[clock_pin].group(3))
        data = stages[clock_pin + 1:]
        edge = float(re.search(r"(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", capture_part).group(1))
        capture = None
        crpr = 0.0
        for line in capture_part.splitlines():
            stage = STAGE.match(line)
            if stage and re.search(r"/(A_)?CLK$", stage.group(4)) and stage.group(4).startswith(end):
                capture = float(stage.group(3)) - edge
            match = TIME.match(line)
            if match and "clock reconvergence pessimism" in match.group(3):
                crpr = float(match.group(1))
        if capture is None:
            unread.append(f"{start} to {end}")
            continue
        paths.append({
            "start": start, "end": end, "slack": float(slack.group(1)),
            "launch": launch, "capture": capture, "crpr": crpr,
            "data": float(data[-1].group(3)) - launch,
            "buffers": sum(float(stage.group(2)) for stage in data if BUFFER.match(stage.group(5))),
            "sram": any(stage.group(5).startswith("RM_IHPSG13") for stage in stages),
            "levels": len(data) - 1,
            "worst_stage": max((float(stage.group(2)), stage.group(4).rsplit("/", 1)[0], stage.group(5)) for stage in data[1:]),
        })
    return paths, unread


def main(report_path, def_path):
    places = read_placement(def_path)
    paths, unread = read_paths(report_path)
    if not paths:
        sys.exit(f"FAIL fast gap: no register paths read from {report_path}")
    groups = defaultdict(list)
    for path in paths:
        groups[(unit(path["start"]), register(path["start"]), unit(path["end"]), register(path["end"]))].append(path)

    print("group  ends  failing  worst  total  skew  data  buffers  levels  distance  sram  worst stage")
    for key, members in sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1])):
        worst = min(members, key=lambda path: path["slack"])
        failing = [path for path in members if path["slack"] < 0]
        start_place = places.get(worst["start"])
        end_place = places.get(worst["end"])
        distance = "-"
        if start_place and end_place:
            distance = f"{abs(start_place[0] - end_place[0]) + abs(start_place[1] - end_place[1]):.0f}"
        skew = worst["capture"] - worst["launch"] + worst["crpr"]
        stage = worst["worst_stage"]
        print(f"{key[0]}:{key[1]} -> {key[2]}:{key[3]}")
        print(f"       {len(members):4d}  {len(failing):7d}  {worst['slack']:+.3f}  {sum(p['slack'] for p in failing):+.3f}"
              f"  {skew:+.3f}  {worst['data']:.3f}  {worst['buffers']:.3f}  {worst['levels']:6d}  {distance:>8}"
              f"  {'yes' if worst['sram'] else 'no':>4}  {stage[0]:.3f} {stage[2]} {stage[1]}")
    failing = [path for path in paths if path["slack"] < 0]
    print(f"{len(paths)} ends read, {len(failing)} failing, worst {min(p['slack'] for p in paths):+.3f} ns, "
          f"total {sum(p['slack'] for p in failing):+.3f} ns")
    if unread:
        print(f"{len(unread)} ends without a register at both sides, not grouped:")
        for name in unread:
            print(f"  {name}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: fast_gap.py REPORT DEF")
    main(sys.argv[1], sys.argv[2])
