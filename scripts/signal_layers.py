#!/usr/bin/env python3
import re
import sys
from collections import Counter

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def wire_layers(statement):
    # the layer follows each ROUTED, FIXED, COVER or NEW keyword, and a via
    # up to the top metals names its cut
    layers = re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) (\S+)", statement)
    layers += [cut for cut in re.findall(r"\) (\w+)", statement) if cut.lower().startswith("topvia")]
    return layers


def check(path):
    with open(path) as stream:
        text = stream.read()

    per_layer = Counter()
    high = {}
    for statement in section(text, "NETS").split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            if statement:
                raise ValueError(f"unparsed text in NETS: {statement[:60]}")
            continue
        name = statement.split()[1]
        for layer in wire_layers(statement):
            per_layer[layer] += 1
            if layer not in SIGNAL_LAYERS:
                high.setdefault(name, set()).add(layer)
    if not per_layer:
        raise ValueError("no routed signal wire")

    # Ports are the bond pads' pins, drawn by the kit on TopMetal2, and are
    # listed for information only.
    port_layers = Counter(re.findall(r"\+ LAYER (\S+)", section(text, "PINS")))

    wires = ", ".join(f"{layer} {count}" for layer, count in sorted(per_layer.items()))
    ports = ", ".join(f"{layer} {count}" for layer, count in sorted(port_layers.items()))
    if high:
        names = ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(high.items())[:5])
        print(f"FAIL signal layers: {len(high)} signal nets routed above Metal5: {names}")
        return False
    print(f"PASS signal layers: every signal wire on Metal1 to Metal5 (segments and vias by layer: {wires}); port pins by layer: {ports}")
    return True


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: signal_layers.py DEF")
    try:
        passed = check(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL signal layers: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)
