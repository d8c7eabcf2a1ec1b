#!/usr/bin/env python3
"""Copy a flat netlist with a chain of delay cells ahead of an output's pad.

usage: output_chain.py IN.v OUT.v PORT COUNT
"""
import re
import sys

source, target, port, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()

pad = re.compile(r"(sg13g2_IOPadOut\w+\s+\S+\s+\(\.c2p\()([^)]+)(\),\s*\.pad\(" + re.escape(port) + r"\)\);)")
found = pad.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} output pads drive {port}")
driver = found[0][1]

names = [f"output_chain_{index}" for index in range(count)]
text = pad.sub(lambda match: match.group(1) + names[-1] + match.group(3), text)

# declared ahead of the pad, their first use
first = re.search(r"^ wire ", text, re.M)
if not first:
    sys.exit("no wire declarations")
text = text[:first.start()] + "".join(f" wire {name};\n" for name in names) + text[first.start():]

lines = []
for index, name in enumerate(names):
    previous = names[index - 1] if index else driver
    lines.append(f" sg13g2_dlygate4sd3_1 {name}_cell (.A({previous}), .X({name}));")
end = text.rindex("endmodule")
text = text[:end] + "\n".join(lines) + "\n" + text[end:]

open(target, "w").write(text)
print(f"{port}: {count} delay cells between {driver} and its pad")
