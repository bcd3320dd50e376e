#!/usr/bin/env python3
"""Opens the partition's pins in its abstract: obstructions over a pin and its spacing halo are cut out."""

import argparse
import re

# Minimum spacing of the routing layers, from the ASAP7 technology LEF.
SPACING = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}


def subtract(rect, hole):
    """Pieces of rect outside hole, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    arguments = parser.parse_args()
    text = open(arguments.lef).read()
    start = text.index("  OBS")
    end = text.index("  END", start)

    holes = {}
    for pin in re.finditer(r"  PIN (\S+)\n(.*?)  END \1", text[:start], re.S):
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", pin.group(2)):
            halo = SPACING.get(layer, 0.0)
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                x1, y1, x2, y2 = map(float, rect)
                holes.setdefault(layer, []).append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))

    lines = []
    layer = None
    cut = 0
    for line in text[start:end].splitlines():
        found = re.match(r"\s+LAYER (\S+) ;", line)
        rect = re.match(r"(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            layer = found.group(1)
        if rect and layer in holes:
            pieces = [tuple(map(float, rect.groups()[1:]))]
            for hole in holes[layer]:
                pieces = [piece for item in pieces for piece in subtract(item, hole)]
            if pieces != [tuple(map(float, rect.groups()[1:]))]:
                cut += 1
            for x1, y1, x2, y2 in pieces:
                if x2 - x1 > 1e-6 and y2 - y1 > 1e-6:
                    lines.append(f"{rect.group(1)}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
            continue
        lines.append(line)

    with open(arguments.lef, "w") as lef:
        lef.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    print(f"abstract pins opened: {cut} obstruction rectangles cut back from {sum(map(len, holes.values()))} pin shapes")


if __name__ == "__main__":
    main()
