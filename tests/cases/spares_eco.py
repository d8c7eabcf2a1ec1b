#!/usr/bin/env python3
"""Copy a layout with spares of island 37 connected as a metal-only change would.

usage: spares_eco.py used|half IN.def OUT.def [IN.v OUT.v]

used: spare_37_nor2_1_1 takes the D net of the nearest flop on A, with B
left on its tie, and drives that flop's D pin, which inverts the bit;
spare_37_dlygate4sd3_1_1 goes ahead of the D pin of the next flop, as a
hold fix would. half: spare_37_nor2_1_1 takes the same net on A and its
output stays open. The netlist, when given, gets the same changes.
"""
import re
import sys

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
INVERTER = "spare_37_nor2_1_1"
DELAY = "spare_37_dlygate4sd3_1_1"


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section")
    return match


def read_layout(text):
    masters = {}
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section(text, "COMPONENTS").group(2), re.M):
        name, master, x, y = match.groups()
        masters[name] = master
        places[name] = (int(x), int(y))
    pins = {}
    for entry in section(text, "NETS").group(2).split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" +")[0]):
                pins[(instance, pin)] = match.group(1)
    return masters, places, pins


class Layout:
    def __init__(self, text):
        self.text = text

    def entry(self, net):
        pattern = re.compile(rf"^    - {re.escape(net)} .*?;\n", re.S | re.M)
        match = pattern.search(self.text, section(self.text, "NETS").start(2))
        if not match:
            sys.exit(f"no net {net}")
        return match

    def move(self, instance, pin, old, new=None):
        token = f" ( {instance} {pin} )"
        match = self.entry(old)
        head, plus, tail = match.group(0).partition(" +")
        if token not in head:
            sys.exit(f"{instance} {pin} is not on {old}")
        self.text = self.text[:match.start()] + head.replace(token, "", 1) + plus + tail + self.text[match.end():]
        if new:
            at = self.entry(new).start() + len(f"    - {new}")
            self.text = self.text[:at] + token + self.text[at:]

    def add_net(self, net, terminals):
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in terminals)
        self.text = self.text.replace("END NETS\n", f"    - {net} {pins} + USE SIGNAL ;\nEND NETS\n", 1)
        count = int(section(self.text, "NETS").group(1))
        self.text = self.text.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;", 1)


class Netlist:
    def __init__(self, text):
        self.text = text

    def instance(self, name):
        plain = name.replace("\\", "")
        escaped = re.escape(plain if PLAIN.match(plain) else f"\\{plain} ")
        match = re.search(rf"^ \w+ {escaped} ?\((.*?)\);\n", self.text, re.S | re.M)
        if not match:
            sys.exit(f"no instance {plain} in the netlist")
        return match

    def rewire(self, name, pin, old, new):
        match = self.instance(name)
        body, found = re.subn(rf"\.{pin}\({re.escape(old)}\)", f".{pin}({new})", match.group(1))
        if not found:
            sys.exit(f"{name} {pin} is not on {old} in the netlist")
        self.text = self.text[:match.start(1)] + body + self.text[match.end(1):]

    def add_pin(self, name, pin, net):
        match = self.instance(name)
        self.text = self.text[:match.end(1)] + f",\n    .{pin}({net})" + self.text[match.end(1):]

    def add_wire(self, net):
        self.text = re.sub(r"^ wire ", f" wire {net};\n wire ", self.text, count=1, flags=re.M)


def main():
    if len(sys.argv) not in (4, 6) or sys.argv[1] not in ("used", "half"):
        sys.exit(__doc__.strip().splitlines()[2])
    mode = sys.argv[1]
    with open(sys.argv[2]) as file:
        layout = Layout(file.read())
    netlist = None
    if len(sys.argv) == 6:
        with open(sys.argv[4]) as file:
            netlist = Netlist(file.read())
    masters, places, pins = read_layout(layout.text)

    # flops nearest the island whose D net has a plain name in both views
    x0, y0 = places[INVERTER]
    flops = sorted((abs(x - x0) + abs(y - y0), name) for name, (x, y) in places.items()
                   if FLOP.match(masters[name]) and not name.startswith("spare_")
                   and PLAIN.match(pins.get((name, "D"), "")))
    if len(flops) < 2:
        sys.exit("fewer than two flops to connect")

    moves = [(INVERTER, "A", "Y", flops[0][1], "eco_spare_1")]
    if mode == "used":
        moves.append((DELAY, "A", "X", flops[1][1], "eco_spare_2"))
    for spare, input_pin, output_pin, flop, net in moves:
        tie = pins[(spare, input_pin)]
        data = pins[(flop, "D")]
        layout.move(spare, input_pin, tie, data)
        if netlist:
            netlist.rewire(spare, input_pin, tie, data)
        if mode == "half":
            print(f"{spare} {input_pin} from {tie} to {data}, {output_pin} open")
            continue
        layout.move(flop, "D", data)
        layout.add_net(net, [(spare, output_pin), (flop, "D")])
        if netlist:
            netlist.rewire(flop, "D", data, net)
            netlist.add_pin(spare, output_pin, net)
            netlist.add_wire(net)
        print(f"{spare} {input_pin} from {tie} to {data}, {output_pin} to {flop} D on {net}")

    with open(sys.argv[3], "w") as file:
        file.write(layout.text)
    if netlist:
        with open(sys.argv[5], "w") as file:
            file.write(netlist.text)


if __name__ == "__main__":
    main()
