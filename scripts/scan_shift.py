#!/usr/bin/env python3
import re
import subprocess
import sys

from simulate import simulate

# chain k enters at the pad of its scan input and leaves at out_data[k]
SCAN_INPUTS = ["afe0_data[0]", "afe0_data[1]", "afe1_data[0]", "afe1_data[1]"]
SCAN_OUTPUTS = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]"]

# cells that a chain may pass through between two flip-flops; the repair
# also drives scan inputs from inverter pairs that it shares with logic
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
# each chain's first flop reads the scan input through an AND with test_mode
GATE = re.compile(r"scan_in_gate_\d+$")
OUTPUT_PINS = {"Q", "X", "Y", "p2c", "GCLK", "A_DOUT"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    cells = {}
    loads = {}
    with open(path) as file:
        text = file.read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def pad_net(cells, port, pin):
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return pins[pin]
    raise RuntimeError(f"no pad on port {port}")


# the scan inputs that a net reaches through buffers, delay cells, a chain's
# gate and inverters, each with its inversion
def scan_loads(cells, loads, net):
    found = []
    nets = [(net, 0)]
    seen = set()
    while nets:
        net, inverted = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SCD":
                found.append((name, inverted))
            elif (BUFFERS.match(master) or (GATE.match(name) and pin == "A")) and "X" in pins:
                nets.append((pins["X"], inverted))
            elif INVERTERS.match(master) and "Y" in pins:
                nets.append((pins["Y"], 1 - inverted))
    return found


# whether a net reaches another through at most a few cells of logic
def reaches(cells, loads, net, target, depth=4):
    nets = {net}
    for level in range(depth + 1):
        if target in nets:
            return True
        following = set()
        for each in nets:
            for name, pin in loads.get(each, []):
                master, pins = cells[name]
                if pin in ("SCD", "D", "CLK") or master.startswith("RM_"):
                    continue
                following.update(pins[output] for output in OUTPUT_PINS if output in pins)
        nets = following
    return False


def trace(cells, loads, chain):
    net = pad_net(cells, SCAN_INPUTS[chain], "p2c")
    exit_net = pad_net(cells, SCAN_OUTPUTS[chain], "c2p")
    flops = []
    inverted = 0
    visited = set()
    while True:
        found = scan_loads(cells, loads, net)
        if not found:
            break
        if len(found) > 1:
            raise RuntimeError(f"chain {chain}: net {net} feeds {len(found)} scan inputs")
        flop, inversion = found[0]
        if flop in visited:
            raise RuntimeError(f"chain {chain}: loop at {flop}")
        visited.add(flop)
        flops.append(flop)
        inverted ^= inversion
        net = cells[flop][1].get("Q")
        if net is None:
            raise RuntimeError(f"chain {chain}: {flop} has no Q net")
    if not flops:
        raise RuntimeError(f"chain {chain}: no flip-flop after {SCAN_INPUTS[chain]}")
    if not reaches(cells, loads, net, exit_net):
        raise RuntimeError(f"chain {chain}: ends at {flops[-1]}, which does not reach {SCAN_OUTPUTS[chain]}")
    return flops, inverted


# length and inversion of each chain
def chains(path):
    cells, loads = read_netlist(path)
    found = []
    for chain in range(len(SCAN_INPUTS)):
        flops, inverted = trace(cells, loads, chain)
        found.append((len(flops), inverted))
    return found


def main():
    netlist, folder, *models = sys.argv[1:]
    try:
        found = chains(netlist)
        plusargs = []
        for chain, (length, inverted) in enumerate(found):
            plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
        code, log = simulate("scan_shift.sv", models + [netlist], plusargs, folder, "scan_shift.log")
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    results = re.findall(r"^chain (\d+): (\d+) flip-flops, (\d+) bits compared, (\d+) wrong", log, re.M)
    lengths = ", ".join(f"{length}" for length, inverted in found)
    wrong = sum(int(result[3]) for result in results)
    compared = min((int(result[2]) for result in results), default=0)
    if code != 0 or len(results) != len(found) or compared < 256 or wrong:
        print(f"FAIL scan shift: chains of {lengths} flip-flops, {len(results)} of {len(found)} chains "
              f"reported, {wrong} wrong bits, simulator exit {code} (see {folder}/scan_shift.log)")
        return 1
    print(f"PASS scan shift: chains of {lengths} flip-flops, at least {compared} bits each "
          f"flushed through intact at 25 MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
