#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = {
    "main": os.path.join(DECK_DIR, "ihp-sg13g2.drc"),
    "maximal": os.path.join(DECK_DIR, "rule_decks/sg13g2_maximal.drc"),
}
RULES = os.path.join(DECK_DIR, "rule_decks/sg13g2_tech_default.json")
TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
METAL1 = (8, 0)
SIDES = ["west", "east", "south", "north"]
LISTED = 3

parser = argparse.ArgumentParser(
    description="Run the kit's main and maximal DRC decks on the band of a chip GDS that holds the pads, "
    "seal ring and core ring, cut into one window a side.")
parser.add_argument("gds")
parser.add_argument("output", help="folder for the windows, the decks' reports and logs")
parser.add_argument("--band", type=float, default=375.0,
                    help="depth of each window from the die edge, past the core's edge on every side, um")
parser.add_argument("--margin", type=float, default=10.0,
                    help="depth copied beyond a window's inner edge, where markers are not judged, um")
parser.add_argument("--jobs", type=int, default=8, help="deck runs at a time")
parser.add_argument("--threads", type=int, default=2, help="threads of each deck run")
parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for each deck run")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)


def fail(message):
    print(f"FAIL ring drc: {message}")
    sys.exit(1)


for name, deck in DECKS.items():
    if not os.path.isfile(deck):
        fail(f"the kit's {name} deck {deck} is missing")
try:
    with open(RULES) as rules_file:
        kit_rules = json.load(rules_file)["drc_rules"]
    wide_space = {key: float(kit_rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")}
except (OSError, ValueError, KeyError) as error:
    fail(f"the kit's TM2.bR values are unread from {RULES}: {error}")
if not os.path.isfile(arguments.gds):
    fail(f"{arguments.gds} is missing")
arguments.output = os.path.abspath(arguments.output)
os.makedirs(arguments.output, exist_ok=True)


def run_deck(deck, path, cell_name, stem, switches=()):
    for old in (stem + ".lyrdb", stem + ".log", stem + ".out"):
        if os.path.exists(old):
            os.remove(old)
    command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"input={path}", "-rd", f"topcell={cell_name}",
               "-rd", f"report={stem}.lyrdb", "-rd", f"log={stem}.log", "-rd", f"threads={arguments.threads}",
               "-rd", "run_mode=deep"]
    for switch in switches:
        command += ["-rd", switch]
    with open(stem + ".out", "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {arguments.timeout:.0f} s", None, None
    if status != 0:
        return f"exit status {status}, see {stem}.out", None, None
    with open(stem + ".out") as out:
        if "completed in" not in out.read():
            return f"no completion line in {stem}.out", None, None
    try:
        root = ElementTree.parse(stem + ".lyrdb").getroot()
    except (OSError, ElementTree.ParseError) as error:
        return f"report {stem}.lyrdb unread: {error}", None, None
    categories = {category.findtext("name") for category in root.iter("category")}
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").split(":")[0]
        values = [value.text or "" for value in item.iter("value")]
        if not rule or not values:
            return f"a marker without a rule or a place in {stem}.lyrdb", None, None
        markers.append((rule, cell, values[0]))
    if not categories:
        return f"no rule in {stem}.lyrdb", None, None
    return None, categories, markers


# The rules that each deck runs with the kit's recommended rules off, from a
# run on a one-shape layout; the rest of a default run's rules are the
# recommended ones.
probe = db.Layout()
probe_cell = probe.create_cell("ring_probe")
probe_cell.shapes(probe.layer(*METAL1)).insert(db.Box(0, 0, 1000, 1000))
probe_path = os.path.join(arguments.output, "probe.gds")
probe.write(probe_path)
recommended = {}
for deck in DECKS:
    rules = {}
    for setting in ("true", "false"):
        stem = os.path.join(arguments.output, f"probe.{deck}.{setting}")
        error, categories, _ = run_deck(deck, probe_path, "ring_probe", stem, [f"no_recommended={setting}"])
        if error:
            fail(f"the {deck} deck's rule list: {error}")
        rules[setting] = {name.strip("'") for name in categories}
    recommended[deck] = rules["false"] - rules["true"]
    print(f"ring drc: {deck} deck: {len(rules['false'])} rules, {len(recommended[deck])} of them recommended")

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells")
top = tops[0]
die = top.dbbox()
band = arguments.band
margin = arguments.margin
windows = {
    "west": db.DBox(die.left, die.bottom, die.left + band, die.top),
    "east": db.DBox(die.right - band, die.bottom, die.right, die.top),
    "south": db.DBox(die.left, die.bottom, die.right, die.bottom + band),
    "north": db.DBox(die.left, die.top - band, die.right, die.top),
}
print(f"ring drc: {top.name} is {die.width():.2f} x {die.height():.2f} um, windows {band:.1f} um deep "
      f"with {margin:.1f} um copied beyond")


# Instances and shapes that touch a window or its margin are copied whole, so
# that no shape is cut into a sliver. A shape in the margin may still miss
# its neighbours, so markers wholly in the margin are not judged.
def write_window(side, box):
    cell = layout.create_cell(f"{top.name}_{side}")
    copied_box = box.enlarged(margin, margin) & die
    search = copied_box.to_itype(layout.dbu)
    copied = 0
    for instance in top.each_overlapping_inst(search):
        array = instance.cell_inst
        if array.is_regular_array():
            child = layout.cell(array.cell_index)
            for element in array.each_trans():
                if search.overlaps(child.bbox().transformed(element)):
                    cell.insert(db.CellInstArray(array.cell_index, element))
                    copied += 1
        else:
            cell.insert(array)
            copied += 1
    shapes = 0
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each_overlapping(search):
            cell.shapes(layer).insert(shape)
            shapes += 1
    path = os.path.join(arguments.output, f"{side}.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)
    print(f"ring drc: window {side} {box.left:.1f},{box.bottom:.1f} to {box.right:.1f},{box.top:.1f}: "
          f"{copied} instances, {shapes} shapes")
    return side, cell.name, path, box


targets = [write_window(side, windows[side]) for side in SIDES]


def corners(value):
    points = []
    for part in value.replace("|", ";").replace("/", ";").replace("(", ";").replace(")", ";").split(";"):
        numbers = part.split(",")
        if len(numbers) == 2:
            try:
                points.append(db.DPoint(float(numbers[0]), float(numbers[1])))
            except ValueError:
                return []
    return points


# A marker in a lower cell is placed in that cell alone, so it is judged if
# any placement of the cell reaches the window. An SRAM in the margin then
# brings no marker of its own cells.
def reaches(window_cell, name, box):
    if not layout.has_cell(name):
        return True
    iterator = db.RecursiveInstanceIterator(layout, layout.cell(window_cell))
    iterator.targets = [layout.cell(name).cell_index()]
    search = box.to_itype(layout.dbu)
    while not iterator.at_end():
        placed = iterator.inst_cell().bbox().transformed(iterator.trans() * iterator.inst_trans())
        if placed.overlaps(search):
            return True
        iterator.next()
    return False


def run_window(side, cell_name, path, box, deck):
    stem = os.path.join(arguments.output, f"{side}.{deck}")
    error, _, markers = run_deck(deck, path, cell_name, stem)
    if error:
        return side, deck, error, None, 0
    judged = []
    outside = 0
    inside_cells = {}
    for rule, cell, value in markers:
        if cell == cell_name:
            points = corners(value)
            if not points:
                return side, deck, f"a marker's place is unread: {value}", None, 0
            inside = any(box.contains(point) for point in points)
        else:
            if cell not in inside_cells:
                inside_cells[cell] = reaches(cell_name, cell, box)
            inside = inside_cells[cell]
        if not inside:
            outside += 1
            continue
        judged.append((rule, cell, value))
    return side, deck, None, judged, outside


runs = [(side, cell_name, path, box, deck) for side, cell_name, path, box in targets for deck in DECKS]
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(lambda run: run_window(*run), runs))

errors = []
required = Counter()
advised = Counter()
for side, deck, error, markers, outside in results:
    if error:
        errors.append(f"{side} {deck}: {error}")
        print(f"ring drc: {side} {deck}: {error}")
        continue
    print(f"ring drc: {side} {deck}: {len(markers)} markers, {outside} more wholly in the margin")
    rules = Counter(rule for rule, _, _ in markers)
    for rule in sorted(rules):
        kind = "recommended" if rule in recommended[deck] else "required"
        places = [f"{cell} {value}" for name, cell, value in markers if name == rule][:LISTED]
        print(f"  {rule}: {rules[rule]} ({kind}), at {'; '.join(places)}")
        (advised if kind == "recommended" else required)[rule] += rules[rule]

# The deck reads TM2.bR between TopMetal2 and its own wide part with
# shielding, so each wide line's copy shields the gap and the rule never
# fires, even on two lone lines. It is read again over the whole die without
# shielding, and judged like a required rule.
dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL2)))
metal -= db.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
half = int(round(wide_space["TM2_bR_w"] / 2 / dbu))
wide = metal.sized(-half).sized(half)
pairs = metal.separation_check(wide, int(round(wide_space["TM2_bR"] / dbu)), False, db.Metrics.Euclidian, None,
                               int(round(wide_space["TM2_bR_cr"] / dbu)) + 1, None, False)
places = sorted({(round(pair.bbox().center().x * dbu, 2), round(pair.bbox().center().y * dbu, 2)) for pair in pairs.each()})
print(f"ring drc: die TM2.bR without shielding: {len(places)} markers")
if places:
    print(f"  TM2.bR: {len(places)}, at {'; '.join(f'({x:.2f}, {y:.2f})' for x, y in places[:LISTED])}")
    required["TM2.bR"] += len(places)

if errors:
    fail(f"{len(errors)} of {len(runs)} deck runs did not finish")
if advised:
    print("ring drc: recommended rules, not judged: " + ", ".join(f"{rule} {count}" for rule, count in sorted(advised.items())))
if required:
    fail(", ".join(f"{rule} {count}" for rule, count in sorted(required.items())))
print(f"PASS ring drc: {len(runs)} deck runs and TM2.bR without shielding, no marker of a required rule")
