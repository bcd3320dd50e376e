"""Static drop of the top's grid at the partitions' supply pins, with each partition's current
drawn evenly along its pin straps.

The top's grid over a placement is a resistor network: the partition's M6 pin straps, the top's M7
straps across them, the M8 straps and the M9 straps, which are held at the supply as the sign-off
command holds them. Vias come from the DEF with their cut counts. The partition's current
(its power over the supply) enters evenly along its straps. Each placement and rail is solved
alone; the M9 straps make the placements independent of one another.
"""
import argparse
import re
import sys

import numpy

# SHEET AND CUT RESISTANCES (ohm)
# M6 and M7 are the platform's per-micron values at minimum width. The platform gives M8 and M9 no
# resistance; they take M7's sheet value.
SHEET = {"M6": 0.380, "M7": 0.401, "M8": 0.401}
CUT = {("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}
DROP_MAX_PCT = 2.0


class Unreadable(Exception):
    pass


def read_def(path):
    """Die units, via cut counts, each partition's placement, and each supply net's stripes and vias."""
    units = None
    cuts = {}
    placements = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                match = re.search(r"ROWCOL (\d+) (\d+)", line)
                cuts[words[1]] = int(match.group(1)) * int(match.group(2)) if match else line.count("RECT V")
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == "sde_channel":
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                placements[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = {"stripes": [], "vias": []}
                    continue
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \)"
                                  r"(?: \( (\S+) (\S+) \))?(?: (\S+))?", line)
                if not match or net is None:
                    continue
                layer, width, x0, y0, x1, y1, via = match.groups()
                x0, y0 = int(x0), int(y0)
                if x1 is not None:
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    nets[net]["stripes"].append((layer, int(width), x0, y0, x1, y1))
                elif via is not None and via != ";":
                    nets[net]["vias"].append((via, x0, y0))
    if units is None or not placements or not nets:
        raise Unreadable(f"{path}: no units, partitions or supply nets")
    return units, cuts, placements, nets


def read_lef(path):
    """The partition's size and the M6 rectangles of each supply pin, in um."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer == "M6":
                pins.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
    if size is None or not pins:
        raise Unreadable(f"{path}: no size or M6 supply pins")
    return size, pins


def via_layers(name):
    match = re.match(r"via(\d)_(\d)_", name)
    return (f"M{match.group(1)}", f"M{match.group(2)}") if match else None


def solve(box, straps, stripes, vias, cuts, amps, units, point=False):
    """The worst drop in volts at a strap node, and its place in um. With point, each strap's share
    enters at its node nearest the partition's middle instead."""
    x0, y0, x1, y1 = box
    # (layer, x, y) in DEF units -> node index
    index = {}

    def node(layer, x, y):
        return index.setdefault((layer, x, y), len(index))

    edges = []   # (a, b, ohms), b None for the supply
    inject = {}

    # STRAPS ACROSS EACH OTHER
    m7 = [s for s in stripes if s[0] == "M7" and s[2] == s[4] and x0 <= s[2] <= x1]
    m8 = [s for s in stripes if s[0] == "M8" and s[3] == s[5] and y0 <= s[3] <= y1]
    m9 = [s for s in stripes if s[0] == "M9" and s[2] == s[4]]
    via_at = {}
    for name, x, y in vias:
        layers = via_layers(name)
        if layers:
            via_at[(layers, x, y)] = cuts[name]

    strap_nodes = {}
    for strap in straps:
        sy = (strap[1] + strap[3]) // 2
        width = strap[3] - strap[1]
        points = []
        for _, _, x, ya, _, yb in m7:
            if min(ya, yb) <= sy <= max(ya, yb) and strap[0] <= x <= strap[2] and (("M6", "M7"), x, sy) in via_at:
                count = via_at[(("M6", "M7"), x, sy)]
                bottom, top = node("M6", x, sy), node("M7", x, sy)
                edges.append((bottom, top, CUT[("M6", "M7")] / count))
                points.append(x)
        points.sort()
        if not points:
            continue
        for a, b in zip(points, points[1:]):
            edges.append((node("M6", a, sy), node("M6", b, sy), SHEET["M6"] * (b - a) / width))
        # even current along the strap, each node taking half of the run to either neighbour
        length = strap[2] - strap[0]
        for k, x in enumerate(points):
            left = strap[0] if k == 0 else (points[k - 1] + x) / 2
            right = strap[2] if k == len(points) - 1 else (x + points[k + 1]) / 2
            inject[node("M6", x, sy)] = inject.get(node("M6", x, sy), 0.0) + (right - left) / length
        strap_nodes[sy] = points

    for _, width, x, ya, _, yb in m7:
        points = sorted({y for (layer, px, y) in index if layer == "M7" and px == x})
        for _, _, xa, y, xb, _ in m8:
            if min(xa, xb) <= x <= max(xa, xb) and min(ya, yb) <= y <= max(ya, yb) and (("M7", "M8"), x, y) in via_at:
                edges.append((node("M7", x, y), node("M8", x, y), CUT[("M7", "M8")] / via_at[(("M7", "M8"), x, y)]))
                points.append(y)
        points = sorted(set(points))
        for a, b in zip(points, points[1:]):
            edges.append((node("M7", x, a), node("M7", x, b), SHEET["M7"] * (b - a) / width))

    for _, width, xa, y, xb, _ in m8:
        points = sorted({x for (layer, x, py) in index if layer == "M8" and py == y})
        if not points:
            continue
        reach = (min(points) - 30 * units, max(points) + 30 * units)
        for _, _, x, ya, _, yb in m9:
            if reach[0] <= x <= reach[1] and min(ya, yb) <= y <= max(ya, yb) and (("M8", "M9"), x, y) in via_at:
                edges.append((node("M8", x, y), None, CUT[("M8", "M9")] / via_at[(("M8", "M9"), x, y)]))
                points.append(x)
        points = sorted(set(points))
        for a, b in zip(points, points[1:]):
            edges.append((node("M8", a, y), node("M8", b, y), SHEET["M8"] * (b - a) / width))

    if not inject or not any(b is None for _, b, _ in edges):
        raise Unreadable("no strap reaches the supply")
    if point:
        centre = (x0 + x1) / 2
        keys = {value: key for key, value in index.items()}
        nearest = {}
        for k in inject:
            layer, x, y = keys[k]
            if y not in nearest or abs(x - centre) < abs(keys[nearest[y]][1] - centre):
                nearest[y] = k
        inject = {k: 1.0 for k in nearest.values()}
    size = len(index)
    conductance = numpy.zeros((size, size))
    for a, b, ohms in edges:
        g = 1.0 / ohms
        conductance[a, a] += g
        if b is not None:
            conductance[b, b] += g
            conductance[a, b] -= g
            conductance[b, a] -= g
    current = numpy.zeros(size)
    share = sum(inject.values())
    for k, weight in inject.items():
        current[k] = amps * weight / share
    drop = numpy.linalg.solve(conductance, current)
    worst = max(inject, key=lambda k: drop[k])
    place = next(key for key, value in index.items() if value == worst)
    return float(drop[worst]), (place[1] / units, place[2] / units), len(index), len(edges)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--power-mw", type=float, required=True, help="one partition's power")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--point", action="store_true",
                        help="each strap's current at its node nearest the partition's middle, for comparison")
    arguments = parser.parse_args()

    try:
        units, cuts, placements, nets = read_def(arguments.def_file)
        (width, height), pins = read_lef(arguments.lef)
    except (OSError, Unreadable) as error:
        print(f"FAIL  {error}")
        return 1
    amps = arguments.power_mw / 1000.0 / arguments.volts
    print(f"read {arguments.def_file}: {len(placements)} partitions; {arguments.lef}: {width} x {height} um; "
          f"{arguments.power_mw:.2f} mW a partition, {amps * 1000:.1f} mA at {arguments.volts} V")
    failed = False
    worst_pct = 0.0
    for net in ("VDD", "VSS"):
        if net not in nets or net not in pins:
            print(f"FAIL  {net}: not in the DEF's supply nets or the partition's pins")
            failed = True
            continue
        for name, (px, py, orient) in sorted(placements.items()):
            if orient not in ("N", "FS"):
                print(f"FAIL  {name}: orientation {orient} is not read")
                failed = True
                continue
            straps = []
            for lx0, ly0, lx1, ly1 in pins[net]:
                if orient == "FS":
                    ly0, ly1 = height - ly1, height - ly0
                straps.append((px + round(lx0 * units), py + round(ly0 * units),
                               px + round(lx1 * units), py + round(ly1 * units)))
            box = (px, py, px + round(width * units), py + round(height * units))
            try:
                drop, place, nodes, edges = solve(box, straps, nets[net]["stripes"], nets[net]["vias"], cuts,
                                                  amps, units, arguments.point)
            except Unreadable as error:
                print(f"FAIL  {name} {net}: {error}")
                failed = True
                continue
            pct = 100.0 * drop / arguments.volts
            worst_pct = max(worst_pct, pct)
            verdict = "PASS" if pct <= DROP_MAX_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {name} {net}: {drop * 1000:.2f} mV = {pct:.2f}% at ({place[0]:.1f}, {place[1]:.1f}) um "
                  f"(at most {DROP_MAX_PCT}%), {nodes} nodes, {edges} resistors")
    print(f"PARTITION DROP {'FAIL' if failed else 'PASS'}: worst {worst_pct:.2f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
