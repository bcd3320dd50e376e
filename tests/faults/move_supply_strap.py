# deliberate test bug: one supply strap of the partition's abstract moves one M6 track north in a copy
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", default="VDD")
parser.add_argument("--layer", default="M6")
parser.add_argument("--strap", type=int, default=12, help="index of the strap among the pin's shapes on the layer")
parser.add_argument("--shift", default="0.064", help="um north, one M6 pitch")
arguments = parser.parse_args()

lines = open(arguments.lef).read().split("\n")
pin = layer = None
count = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin == arguments.pin and layer == arguments.layer:
        if count == arguments.strap:
            x1, y1, x2, y2 = words[1:5]
            moved = [f"{float(value) + float(arguments.shift):.3f}" for value in (y1, y2)]
            lines[number] = re.sub(r"RECT.*", f"RECT  {x1} {moved[0]} {x2} {moved[1]} ;", line)
            print(f"{arguments.pin} {arguments.layer} strap {count}: {line.strip()} -> {lines[number].strip()}")
            break
        count += 1
else:
    sys.exit(f"{arguments.lef}: {arguments.pin} has no strap {arguments.strap} on {arguments.layer}")
open(arguments.out, "w").write("\n".join(lines))
