#!/usr/bin/env python3
"""Split the clock tree, repair and hold cells of a layout by cause.

usage: buffer_causes.py CELLS.lef FINAL.def [STAGE=EARLIER.def ...]

Cells are told apart by the names that each step gives them, and a used
spare by the role that its connections give it. Repair buffers and
inverters are then grouped into the trees that they form between one
original driver and its original loads, and each tree is put down to the
fanout limit, to a long net or to setup repair. Earlier stages, given as
NAME=DEF in flow order, tell in which stage each cell came in.

The buffers of each fanout tree above the least count that the fanout limit
needs are then put down to the first cause in EXCESS_CAUSES that the tree's
cells show, as many as that cause's cells and the excess left allow.
"""
import re
import sys
from collections import defaultdict

import spare_cells

FANOUT_LIMIT = 8
LONG_NET_UM = 400.0

CLOCK_GROUPS = [
    ("clock: trunk and taps", re.compile(r"clock_(root|repeater|branch|test|sram_\w+|(south|logic|corridor)\d+_\w+|(afe0_clk|afe1_clk|tck)_\w+)$")),
    ("clock: tree builder", re.compile(r"clkbuf_|clkload|clone_clk")),
    ("clock: levelling at taps and gates", re.compile(r"clock_level_(tap|gate)_")),
    ("clock: levelling at last drivers", re.compile(r"clock_level_leaf_")),
    ("clock: levelling of SRAM and shift taps", re.compile(r"clock_level_(sram|shift)_")),
    ("clock: levelling of the groups' registers", re.compile(r"clock_level_group_")),
    ("clock: taps over 8 loads", re.compile(r"clock_split_")),
]
HOLD = re.compile(r"hold\d")
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|buffer|place|input|output)\d")
COPY = re.compile(r"(.*)_copy\d+$")
TIMING_BUFFER = re.compile(r"rebuffer\d")
WIRE_BUFFER = re.compile(r"(load_slew|max_cap|max_length|wire)\d")
PACKED_BUFFER = re.compile(r"split\d")
RESET_PIN = re.compile(r"SET_B$")
EXCESS_CAUSES = [
    "copies of unit-drive drivers",
    "timing repair (rebuffer)",
    "re-split in a later stage",
    f"loads' spread over {LONG_NET_UM:.0f} um (slew, load)",
    "packed tree split again at placement",
    "into reset or SRAM pins, not packed",
    "repair's own tree from placement, not packed",
    "tree built after placement, not packed",
    "unexplained",
]
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)|IOPad|RM_IHP|bondpad|sealring|Filler|Corner")


def fail(message):
    print(f"FAIL buffer causes: {message}")
    sys.exit(1)


def sections(path):
    with open(path) as handle:
        text = handle.read()
    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"no {name} section in {path}")
        return match.group(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no units in {path}")
    return section, int(units.group(1))


def read_components(path, want_places=False):
    section, units = sections(path)
    cells = {}
    places = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            if entry.strip():
                fail(f"unparsed component in {path}: {entry.strip()[:80]}")
            continue
        name, master = match.groups()
        cells[name] = master
        if want_places:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if place:
                places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    if not cells:
        fail(f"no components in {path}")
    return cells, places, section


def read_nets(section):
    pins = {}
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        pins[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not pins:
        fail("no nets")
    return pins


def leaf(name):
    return name.replace("\\", "").split("/")[-1]


def main():
    if len(sys.argv) < 3:
        fail("usage: buffer_causes.py CELLS.lef FINAL.def [STAGE=EARLIER.def ...]")
    try:
        masters = spare_cells.read_lef(sys.argv[1])
    except ValueError as error:
        fail(error)
    areas = {name: master.area for name, master in masters.items() if master.area}
    cells, places, section = read_components(sys.argv[2], want_places=True)
    stages = []
    for argument in sys.argv[3:]:
        if "=" not in argument:
            fail(f"stage without a name: {argument}")
        stage, path = argument.split("=", 1)
        stages.append((stage, set(read_components(path)[0])))
    nets = read_nets(section)
    pins = defaultdict(dict)
    ports = set()
    for net, terminals in nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                ports.add(net)
            else:
                pins[instance][pin] = net
    try:
        spares = spare_cells.classify({name: (master, pins[name]) for name, master in cells.items()}, masters, ports)
    except ValueError as error:
        fail(error)

    missing = sorted({master for master in cells.values() if master not in areas and not PHYSICAL.search(master)})
    if missing:
        fail(f"no size for {', '.join(missing[:5])}")

    def area(name):
        return areas.get(cells[name], 0.0)

    def first_stage(name):
        if name in spares:
            return "spare in use"
        for stage, names in stages:
            if name in names:
                return stage
        return "after " + stages[-1][0] if stages else "final"

    group_of = {}
    for name, master in cells.items():
        if PHYSICAL.search(master):
            continue
        if name in spares:
            spare = spares[name]
            if spare.state == "used" and spare.role in ("hold", "repair"):
                group_of[name] = spare.role
            elif spare.state == "used" and spare.role == "clock":
                group_of[name] = "clock: spare cells in use"
            continue
        short = leaf(name)
        for group, pattern in CLOCK_GROUPS:
            if pattern.match(short):
                group_of[name] = group
                break
        else:
            if short.startswith("clock_level_"):
                fail(f"levelling cell {name} of no known kind")
            if HOLD.match(short) and BUFFER_CELL.match(master):
                group_of[name] = "hold"
            elif REPAIR.match(short) and BUFFER_CELL.match(master):
                group_of[name] = "repair"

    # repair trees: from each repair cell up to its original driver
    driver = {}
    loads = defaultdict(list)
    load_pins = defaultdict(list)
    for net, terminals in nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                continue
            if pin in ("X", "Y", "Q", "Q_N", "GCLK") or pin.startswith("A_DOUT") or pin == "p2c":
                driver[net] = instance
            else:
                loads[net].append(instance)
                load_pins[net].append((instance, pin))
    output_net = {}
    input_net = {}
    for net, instance in driver.items():
        output_net[instance] = net
    for net, instances in loads.items():
        for instance in instances:
            if group_of.get(instance) == "repair":
                input_net[instance] = net

    def root_of(name):
        seen = set()
        while group_of.get(name) == "repair" and name not in seen:
            seen.add(name)
            net = input_net.get(name)
            if net is None or net not in driver:
                return name
            name = driver[net]
        return name

    trees = defaultdict(list)
    for name, group in group_of.items():
        if group == "repair":
            trees[root_of(name)].append(name)

    def original_pins(root):
        found = []
        queue = [output_net.get(root)]
        while queue:
            net = queue.pop()
            for instance, pin in load_pins.get(net, []):
                if group_of.get(instance) == "repair":
                    queue.append(output_net.get(instance))
                else:
                    found.append((instance, pin))
        return found

    def original_loads(root):
        return [instance for instance, _ in original_pins(root)]

    stage_order = [stage for stage, _ in stages]

    def stage_rank(name):
        stage = first_stage(name)
        return stage_order.index(stage) if stage in stage_order else len(stage_order)

    copied = {COPY.match(leaf(name)).group(1) for name in cells if COPY.match(leaf(name))}

    # The excess of one fanout tree over the least count, by cause. Packing
    # at placement drops a tree's repair buffers and builds it again from
    # split buffers alone, so any other buffer of a packed tree from the
    # same stage came in after the packing.
    def excess_causes(root, members, excess, span):
        sinks = original_pins(root)
        shorts = {name: leaf(name) for name in members}
        first = min(stage_rank(name) for name in members)
        far = span > LONG_NET_UM
        packed = any(PACKED_BUFFER.match(short) for short in shorts.values())
        evidence = [
            len(members) if COPY.match(leaf(root)) or leaf(root) in copied else 0,
            sum(bool(TIMING_BUFFER.match(short)) for short in shorts.values()),
            sum(stage_rank(name) > first and not TIMING_BUFFER.match(short) for name, short in shorts.items()),
            sum(stage_rank(name) == first and bool(WIRE_BUFFER.match(short)) for name, short in shorts.items()) if far else 0,
            sum(stage_rank(name) == first and not PACKED_BUFFER.match(short) and not TIMING_BUFFER.match(short)
                and not (far and WIRE_BUFFER.match(short)) for name, short in shorts.items()) if packed else 0,
            excess if any("RM_IHP" in cells.get(instance, "") or RESET_PIN.search(pin) for instance, pin in sinks) else 0,
            excess if not packed and first == 0 else 0,
            excess if not packed and first > 0 else 0,
            excess,
        ]
        split = {}
        for cause, count in zip(EXCESS_CAUSES, evidence):
            taken = min(excess, count)
            if taken:
                split[cause] = taken
                excess -= taken
        return split

    cause_of = {}
    fanout_needed = 0
    excess_by_cause = defaultdict(lambda: [0, 0])
    excess_trees = 0
    below_least = 0
    copy_loads = 0
    copy_trees = 0
    for root, members in trees.items():
        sinks = original_loads(root)
        points = [places[name] for name in [root] + sinks if name in places]
        span = 0.0
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            span = max(xs) - min(xs) + max(ys) - min(ys)
        if len(sinks) > FANOUT_LIMIT:
            cause = f"repair: fanout over {FANOUT_LIMIT}"
            least = -(-(len(sinks) - FANOUT_LIMIT) // (FANOUT_LIMIT - 1))
            fanout_needed += least
            copies = sum(bool(COPY.match(leaf(name))) for name in sinks)
            if copies:
                copy_trees += 1
                copy_loads += copies
            if len(members) < least:
                below_least += least - len(members)
            elif len(members) > least:
                excess_trees += 1
                for excess_cause, count in excess_causes(root, members, len(members) - least, span).items():
                    excess_by_cause[excess_cause][0] += 1
                    excess_by_cause[excess_cause][1] += count
        elif span > LONG_NET_UM:
            cause = f"repair: net over {LONG_NET_UM:.0f} um (slew, capacitance)"
        else:
            cause = "repair: setup"
        for name in members:
            cause_of[name] = cause

    totals = defaultdict(lambda: [0, 0.0])
    by_stage = defaultdict(lambda: [0, 0.0])
    for name, group in group_of.items():
        cause = cause_of.get(name, group)
        if group == "hold":
            cause = f"hold: {first_stage(name)}"
        totals[cause][0] += 1
        totals[cause][1] += area(name)
        stage_key = (cause.split(":")[0], first_stage(name))
        by_stage[stage_key][0] += 1
        by_stage[stage_key][1] += area(name)

    if not totals:
        fail("no clock, repair or hold cells found")
    logic = sum(area(name) for name, master in cells.items() if not PHYSICAL.search(master))
    print(f"{'cause':<48} {'cells':>7} {'area um2':>11}")
    for kind in ("clock", "repair", "hold"):
        kind_total = [0, 0.0]
        for cause in sorted(totals):
            if cause.split(":")[0] == kind:
                count, cause_area = totals[cause]
                kind_total[0] += count
                kind_total[1] += cause_area
                print(f"{cause:<48} {count:>7} {cause_area:>11.0f}")
        print(f"{kind + ' total':<48} {kind_total[0]:>7} {kind_total[1]:>11.0f}")
    if stages:
        print()
        print(f"{'kind, stage it came in':<48} {'cells':>7} {'area um2':>11}")
        for (kind, stage), (count, stage_area) in sorted(by_stage.items()):
            print(f"{kind + ', ' + stage:<48} {count:>7} {stage_area:>11.0f}")
    print()
    print(f"the fanout limit alone needs {fanout_needed} buffers for the same trees")
    excess_total = sum(count for _, count in excess_by_cause.values())
    print()
    print(f"{'excess over the least count, by cause':<48} {'trees':>7} {'buffers':>11}")
    for excess_cause in EXCESS_CAUSES:
        trees_of_cause, count = excess_by_cause.get(excess_cause, (0, 0))
        print(f"{excess_cause:<48} {trees_of_cause:>7} {count:>11}")
    if below_least:
        print(f"{'trees below the least count':<48} {'':>7} {-below_least:>11}")
    print(f"{'excess total':<48} {excess_trees:>7} {excess_total - below_least:>11}")
    print(f"unit-drive copies: {copy_loads} among the loads of {copy_trees} fanout trees, inside the least count")
    print()
    print(f"standard cell area {logic:.0f} um2, of which clock, repair and hold {sum(v[1] for v in totals.values()):.0f} um2")
    print(spare_cells.summary(spares))


if __name__ == "__main__":
    main()
