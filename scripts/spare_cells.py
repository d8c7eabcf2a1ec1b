"""Spare cells told by their connections, as scripts/spare_cells.tcl does.

A spare is unused while every input is on a tie net of its own island and
its output drives nothing, and used once its output drives a load and every
input is on a net. Anything between is half connected, which is a fault. A
cell without an output (the antenna diode) is used once its pin leaves the
ties. A tie cell is used once its net reaches a used spare or a cell outside
its island.
"""
import re
from collections import defaultdict
from dataclasses import dataclass, field

ISLAND = re.compile(r"(spare_\d+)_")
TIE = re.compile(r"sg13g2_tie")


@dataclass
class Master:
    area: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)


@dataclass
class Spare:
    state: str
    master: str
    island: str
    loads: list
    problems: list
    role: str


def read_lef(path):
    masters = {}
    macro = pin = None
    direction = use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = Master()
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro].area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("SIGNAL", "CLOCK") and direction == "INPUT":
                    masters[macro].inputs.append(pin)
                elif use in ("SIGNAL", "CLOCK") and direction == "OUTPUT":
                    masters[macro].outputs.append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not masters:
        raise ValueError(f"no cells in {path}")
    return masters


def role(master, loads):
    if master.startswith("sg13g2_dlygate"):
        return "hold"
    if master.startswith("sg13g2_buf_"):
        return "clock" if any(load.endswith("/CLK") for load in loads) else "repair"
    if re.match(r"sg13g2_s?df", master):
        return "register"
    if TIE.match(master):
        return "tie"
    return "logic"


def classify(cells, masters, ports=()):
    """cells: {name: (master, {pin: net})}, with an empty net for an open pin;
    ports: the nets that reach a port of the top."""
    members = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                members[net].append((name, pin))

    # a pin on a net is a load unless it is a known output
    def loads_of(net):
        found = [f"{name}/{pin}" for name, pin in members[net]
                 if cells[name][0] not in masters or pin not in masters[cells[name][0]].outputs]
        return found + ([net] if net in ports else [])

    islands = {}
    ties = {}
    for name, (master, pins) in cells.items():
        island = ISLAND.match(name)
        if not island:
            continue
        if master not in masters:
            raise ValueError(f"spare {name} is of {master}, which the library lacks")
        islands[name] = island.group(1)
        if TIE.match(master):
            for pin in masters[master].outputs:
                if pins.get(pin):
                    ties[pins[pin]] = island.group(1)

    # gates and flops
    spares = {}
    for name, island in islands.items():
        master, pins = cells[name]
        if TIE.match(master):
            continue
        outputs = masters[master].outputs
        loads = [load for pin in outputs if pins.get(pin) for load in loads_of(pins[pin])]
        off = [f"{pin} on {pins[pin]}" for pin in masters[master].inputs
               if pins.get(pin) and ties.get(pins[pin]) != island]
        open_pins = [f"{pin} open" for pin in masters[master].inputs if not pins.get(pin)]
        driving = bool(loads) if outputs else bool(off)
        if driving and not open_pins:
            state = "used"
        elif not driving and not off and not open_pins:
            state = "unused"
        else:
            state = "half"
        problems = off + open_pins
        if state == "half" and not driving and outputs:
            problems.append("output open")
        spares[name] = Spare(state, master, island, loads, problems, role(master, loads))

    # tie cells, once the cells on their nets are known
    for name, island in islands.items():
        master, pins = cells[name]
        if not TIE.match(master):
            continue
        loads = []
        for pin in masters[master].outputs:
            for load in loads_of(pins[pin]) if pins.get(pin) else []:
                cell = spares.get(load.rsplit("/", 1)[0])
                if not (cell and cell.state != "used" and cell.island == island):
                    loads.append(load)
        spares[name] = Spare("used" if loads else "unused", master, island, loads, [], "tie")
    return spares


def in_state(spares, state):
    return [name for name, spare in spares.items() if spare.state == state]


def summary(spares):
    used = in_state(spares, "used")
    roles = ", ".join(f"{name} {spares[name].role}" for name in used)
    return f"spares in use: {len(used)}" + (f" ({roles})" if used else "")
