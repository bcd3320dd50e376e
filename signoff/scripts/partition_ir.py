"""Static drop of the top's grid at the partitions' supply pins, with each partition's current
drawn evenly along its pin straps and the supply fed at the bump array.

The top's grid is a resistor network: the partitions' M6 pin straps, the top's M6 to M9 straps
and the vias between them, with cut counts from the DEF. Each bump is one ideal feed point on its
M9 strap, as the sign-off configuration's power sources give them. The partition's current (its
power over the supply) enters evenly along its pin straps, or with --point at the middle of each
strap, where the sign-off drop check draws it. The top's own cells are left out.
"""
import argparse
import bisect
import re
import sys
import tomllib

import numpy

# SHEET AND CUT RESISTANCES (ohm)
# The kit's per-square values; M8 and M9 take M7's, as the sign-off command does.
SHEET = {"M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}
VERTICAL = {"M7", "M9"}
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
                    if int(width) > 0:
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


def read_sources(path):
    """Feed points a net, in um, from the [power] table of a sign-off configuration."""
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    sources = table.get("power", {}).get("sources", {})
    if not sources:
        raise Unreadable(f"{path}: no power.sources")
    points = {}
    for net, entries in sources.items():
        for entry in entries:
            if len(entry) != 3 or entry[0] != "M9":
                raise Unreadable(f"{path}: {net}: {entry} is not a point on M9")
            points.setdefault(net, []).append((float(entry[1]), float(entry[2])))
    return points


def via_layers(name):
    match = re.match(r"via(\d)_(\d)_", name)
    return (f"M{match.group(1)}", f"M{match.group(2)}") if match else None


def merged(stripes):
    """Collinear stripes of one layer and width joined into runs: (layer, width, across, start, end)."""
    lines = {}
    for layer, width, x0, y0, x1, y1 in stripes:
        if layer not in SHEET:
            continue
        if layer in VERTICAL:
            key, span = (layer, width, x0), (min(y0, y1), max(y0, y1))
        else:
            key, span = (layer, width, y0), (min(x0, x1), max(x0, x1))
        lines.setdefault(key, []).append(span)
    runs = []
    for (layer, width, across), spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for a, b in spans[1:]:
            if a <= end:
                end = max(end, b)
            else:
                runs.append((layer, width, across, start, end))
                start, end = a, b
        runs.append((layer, width, across, start, end))
    return runs


class Network:
    def __init__(self):
        self.index = {}
        self.edges = []

    def node(self, layer, x, y):
        return self.index.setdefault((layer, x, y), len(self.index))

    def resistor(self, a, b, ohms):
        self.edges.append((a, b, max(ohms, 1e-6)))


def build(units, cuts, stripes, vias, straps, sources, point=False):
    """The net's network. straps: (x0, y0, x1, y1, partition) in DEF units. Returns the network,
    the feed nodes and, for each strap, its nodes along x."""
    network = Network()
    for name, x, y in vias:
        layers = via_layers(name)
        if layers in CUT:
            if name not in cuts:
                raise Unreadable(f"via {name} is not defined")
            network.resistor(network.node(layers[0], x, y), network.node(layers[1], x, y), CUT[layers] / cuts[name])
    feeds = []
    for x, y in sources:
        feeds.append(network.node("M9", round(x * units), round(y * units)))

    # NODES ON EACH RUN
    by_layer = {}
    for (layer, x, y) in list(network.index):
        across, along = (x, y) if layer in VERTICAL else (y, x)
        by_layer.setdefault(layer, []).append((across, along, (layer, x, y)))
    for layer in by_layer:
        by_layer[layer].sort()
    for layer, width, across, start, end in merged(stripes):
        nodes = by_layer.get(layer, [])
        half = width // 2
        low = bisect.bisect_left(nodes, (across - half,))
        high = bisect.bisect_right(nodes, (across + half, float("inf")))
        on_run = sorted((along, key) for _, along, key in nodes[low:high] if start - half <= along <= end + half)
        for (a, key_a), (b, key_b) in zip(on_run, on_run[1:]):
            network.resistor(network.index[key_a], network.index[key_b], SHEET[layer] * (b - a) / width)

    # PARTITION PIN STRAPS
    strap_nodes = []
    nodes = by_layer.get("M6", [])
    for x0, y0, x1, y1, name in straps:
        low = bisect.bisect_left(nodes, (y0,))
        high = bisect.bisect_right(nodes, (y1, float("inf")))
        on_strap = sorted((along, key) for _, along, key in nodes[low:high] if x0 <= along <= x1)
        width = y1 - y0
        if point and on_strap:
            middle = (x0 + x1) // 2
            key = ("M6", middle, (y0 + y1) // 2)
            network.node(*key)
            on_strap = sorted(on_strap + [(middle, key)])
        for (a, key_a), (b, key_b) in zip(on_strap, on_strap[1:]):
            network.resistor(network.index[key_a], network.index[key_b], SHEET["M6"] * (b - a) / width)
        strap_nodes.append((x0, y0, x1, y1, name, on_strap))
    return network, feeds, strap_nodes


def place_straps(units, placements, rects, height):
    """Each partition's pin straps of one net in DEF units, and the placements whose orientation is not read."""
    straps = []
    unread = []
    for name, (px, py, orient) in sorted(placements.items()):
        if orient not in ("N", "FS"):
            unread.append((name, orient))
            continue
        for lx0, ly0, lx1, ly1 in rects:
            if orient == "FS":
                ly0, ly1 = height - ly1, height - ly0
            straps.append((px + round(lx0 * units), py + round(ly0 * units),
                           px + round(lx1 * units), py + round(ly1 * units), name))
    return straps, unread


def load(network, strap_nodes, per_strap, units, net, point=False):
    """The partitions' current at the strap nodes: at each strap's middle, or shared along it."""
    inject = numpy.zeros(len(network.index))
    for x0, y0, x1, y1, name, on_strap in strap_nodes:
        if not on_strap:
            raise Unreadable(f"{name}: a {net} pin strap at y {(y0 + y1) / 2 / units:.3f} um has no via")
        if point:
            middle = ("M6", (x0 + x1) // 2, (y0 + y1) // 2)
            inject[network.index[middle]] += per_strap
            continue
        alongs = [along for along, _ in on_strap]
        for k, (along, key) in enumerate(on_strap):
            left = x0 if k == 0 else (alongs[k - 1] + along) / 2
            right = x1 if k == len(alongs) - 1 else (along + alongs[k + 1]) / 2
            inject[network.index[key]] += per_strap * (right - left) / (x1 - x0)
    return inject


def solve(network, feeds, inject, tolerance=1e-10, limit=200000):
    """Node voltages below the supply for the injected currents, the feed nodes held at the supply.
    Conjugate gradients with a diagonal preconditioner; raises if it does not converge."""
    size = len(network.index)
    fixed = numpy.zeros(size, dtype=bool)
    fixed[feeds] = True
    a = numpy.array([e[0] for e in network.edges])
    b = numpy.array([e[1] for e in network.edges])
    g = 1.0 / numpy.array([e[2] for e in network.edges])
    diagonal = numpy.bincount(a, g, size) + numpy.bincount(b, g, size)
    free = ~fixed
    if numpy.any(diagonal[free] == 0):
        raise Unreadable("a node of the grid has no resistor")

    def apply(v):
        v = numpy.where(free, v, 0.0)
        flow = g * (v[a] - v[b])
        out = numpy.bincount(a, flow, size) - numpy.bincount(b, flow, size)
        return numpy.where(free, out, 0.0)

    rhs = numpy.where(free, inject, 0.0)
    x = numpy.zeros(size)
    r = rhs - apply(x)
    z = numpy.where(free, r / numpy.where(free, diagonal, 1.0), 0.0)
    p = z.copy()
    rz = r @ z
    norm = numpy.linalg.norm(rhs)
    for step in range(limit):
        ap = apply(p)
        alpha = rz / (p @ ap)
        x += alpha * p
        r -= alpha * ap
        if numpy.linalg.norm(r) <= tolerance * norm:
            return x, step + 1
        z = numpy.where(free, r / numpy.where(free, diagonal, 1.0), 0.0)
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    raise Unreadable(f"the solver did not converge in {limit} steps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--sources", required=True, help="configuration with the bumps as power.sources")
    parser.add_argument("--power-mw", type=float, required=True, help="one partition's power")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--point", action="store_true",
                        help="each strap's current at its middle, as the sign-off drop check draws it")
    arguments = parser.parse_args()

    try:
        units, cuts, placements, nets = read_def(arguments.def_file)
        (width, height), pins = read_lef(arguments.lef)
        sources = read_sources(arguments.sources)
    except (OSError, Unreadable, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1
    amps = arguments.power_mw / 1000.0 / arguments.volts
    model = "at the middle of each pin strap" if arguments.point else "evenly along the pin straps"
    print(f"read {arguments.def_file}: {len(placements)} partitions; {arguments.lef}: {width} x {height} um; "
          f"{arguments.power_mw:.2f} mW a partition, {amps * 1000:.1f} mA at {arguments.volts} V, drawn {model}")
    failed = False
    worst_pct = 0.0
    for net in ("VDD", "VSS"):
        if net not in nets or net not in pins or net not in sources:
            print(f"FAIL  {net}: not in the DEF's supply nets, the partition's pins or the sources")
            failed = True
            continue
        straps, unread = place_straps(units, placements, pins[net], height)
        for name, orient in unread:
            print(f"FAIL  {name}: orientation {orient} is not read")
            failed = True
        try:
            network, feeds, strap_nodes = build(units, cuts, nets[net]["stripes"], nets[net]["vias"], straps,
                                                sources[net], arguments.point)
            inject = load(network, strap_nodes, amps / len(pins[net]), units, net, arguments.point)
            drop, steps = solve(network, feeds, inject)
        except Unreadable as error:
            print(f"FAIL  {net}: {error}")
            failed = True
            continue
        keys = {value: key for key, value in network.index.items()}
        for name in sorted(placements):
            nodes = [network.index[key] for x0, y0, x1, y1, owner, on_strap in strap_nodes if owner == name
                     for _, key in on_strap]
            worst = max(nodes, key=lambda k: drop[k])
            layer, x, y = keys[worst]
            pct = 100.0 * drop[worst] / arguments.volts
            worst_pct = max(worst_pct, pct)
            verdict = "PASS" if pct <= DROP_MAX_PCT else "FAIL"
            failed |= verdict == "FAIL"
            split = ""
            if arguments.point:
                # the pin under the joint nearest the worst sink: the drop up to it is the top's own metal
                strap = next(on_strap for *_, owner, on_strap in strap_nodes if owner == name
                             and any(network.index[key] == worst for _, key in on_strap))
                joint = min((item for item in strap if item[1][0] == "M6" and item[1] != keys[worst]),
                            key=lambda item: abs(item[0] - x))
                top = drop[network.index[joint[1]]]
                split = (f"; {top * 1000:.2f} mV in the top's metal to the pin at the nearest joint "
                         f"({joint[0] / units:.3f} um), {(drop[worst] - top) * 1000:.2f} mV along the pin strap")
            print(f"{verdict}  {name} {net}: {drop[worst] * 1000:.2f} mV = {pct:.2f}% at ({x / units:.3f}, "
                  f"{y / units:.3f}) um (at most {DROP_MAX_PCT}%){split}")
        print(f"      {net}: {len(network.index)} nodes, {len(network.edges)} resistors, {len(feeds)} bumps, "
              f"{steps} solver steps")
    print(f"PARTITION DROP {'FAIL' if failed else 'PASS'}: worst {worst_pct:.2f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
