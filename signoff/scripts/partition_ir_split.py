"""The top's drop at the worst node of chosen partitions, split into parts by resistor class.

With the feeds held, the drop at node w is the sum over resistors of R * I * J, where I is the
branch current of the partitions' load and J the branch current for a unit current drawn at w
alone (reciprocity). Each part is also the drop's first-order sensitivity to the resistance of its
class. The load is the sign-off drop check's: each partition's current at the middle of each of its
M6 pin straps.
"""
import argparse
import math
import sys
import tomllib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import partition_ir as grid  # noqa: E402

CLASSES = ["M9 spreading at the bump", "M9 mesh", "M8 mesh", "V8 (M8-M9)", "V7 (M7-M8)", "M7 bundle",
           "M7 joints", "V6 (M6-M7)", "M6 pin strap", "M6 top rows"]
VIA_CLASS = {("M8", "M9"): "V8 (M8-M9)", ("M7", "M8"): "V7 (M7-M8)", ("M6", "M7"): "V6 (M6-M7)"}
SPREAD_UM = 10.0
BUNDLE_UM = 3.0
FEED_BOX_UM = 1.0
CORNER_MAX_UM = 30.0
PARTS_TOLERANCE_V = 1e-6


def bundle_pairs(units, stripes, vias, placements, width, height, extra):
    """The net's stripes and vias with extra M7 pairs on each partition's centre-line bundle, added
    alternately west and east at the bundle's own pitch, each a copy of the bundle's outer strap
    with its cuts."""
    stripes = list(stripes)
    vias = list(vias)
    for px, py, _ in placements.values():
        centre = px + width * units / 2
        top = py + height * units
        inside = [s for s in stripes if s[0] == "M7" and abs(s[2] - centre) <= BUNDLE_UM * units
                  and min(s[3], s[5]) < top and max(s[3], s[5]) > py]
        columns = sorted({s[2] for s in inside})
        if len(columns) < 2:
            raise grid.Unreadable(f"no M7 bundle at the centre line x {centre / units:.3f} um")
        pitch = columns[1] - columns[0]
        for k in range(extra):
            template = columns[0] if k % 2 == 0 else columns[-1]
            x = template + (k // 2 + 1) * pitch * (-1 if k % 2 == 0 else 1)
            stripes += [(layer, w, x, y0, x, y1) for layer, w, x0, y0, x1, y1 in inside if x0 == template]
            vias += [(name, x, y) for name, vx, y in vias if vx == template and py <= y <= top]
    return stripes, vias


def feed_box(network, feeds, units):
    """The feed nodes widened to every M9 node of the feed's strap within the box's half-size along it."""
    reach = round(FEED_BOX_UM * units)
    keys = list(network.index)
    by_strap = {}
    for key in keys:
        if key[0] == "M9":
            by_strap.setdefault(key[1], []).append(key[2])
    widened = set(feeds)
    for feed in feeds:
        _, x, y = keys[feed]
        widened.update(network.index[("M9", x, other)] for other in by_strap[x] if abs(other - y) <= reach)
    return sorted(widened)


def classify(network, strap_nodes, bump_points, placements, width, units):
    """The class of each resistor, by the layers of its two nodes and where it lies."""
    keys = list(network.index)
    pin_edges = set()
    for *_, on_strap in strap_nodes:
        for (_, key_a), (_, key_b) in zip(on_strap, on_strap[1:]):
            pin_edges.add(frozenset((network.index[key_a], network.index[key_b])))
    centres = [px + width * units / 2 for px, _, _ in placements.values()]
    spread = round(SPREAD_UM * units)
    bumps = {}
    for x, y in bump_points:
        bumps.setdefault(round(x * units), []).append(round(y * units))
    classes = []
    for a, b, _ in network.edges:
        (layer_a, xa, ya), (layer_b, xb, yb) = keys[a], keys[b]
        if layer_a != layer_b:
            classes.append(VIA_CLASS[tuple(sorted((layer_a, layer_b)))])
        elif layer_a == "M9":
            near = any(abs(ya - y) <= spread and abs(yb - y) <= spread for y in bumps.get(xa, []))
            classes.append("M9 spreading at the bump" if near else "M9 mesh")
        elif layer_a == "M8":
            classes.append("M8 mesh")
        elif layer_a == "M7":
            bundle = any(abs(xa - centre) <= BUNDLE_UM * units for centre in centres)
            classes.append("M7 bundle" if bundle else "M7 joints")
        elif frozenset((a, b)) in pin_edges:
            classes.append("M6 pin strap")
        else:
            classes.append("M6 top rows")
    return numpy.array(classes)


def network_for(arguments, units, cuts, placements, nets, size, pins, net, extra=0, box=False):
    width, height = size
    stripes, vias = nets[net]["stripes"], nets[net]["vias"]
    if extra:
        stripes, vias = bundle_pairs(units, stripes, vias, placements, width, height, extra)
    straps, unread = grid.place_straps(units, placements, pins[net], height)
    if unread:
        raise grid.Unreadable(f"orientation {unread[0][1]} of {unread[0][0]} is not read")
    network, feeds, strap_nodes = grid.build(units, cuts, stripes, vias, straps, arguments.sources_points[net],
                                             point=True)
    if box:
        feeds = feed_box(network, feeds, units)
    amps = arguments.power_mw / 1000.0 / arguments.volts
    inject = grid.load(network, strap_nodes, amps / len(pins[net]), units, net, point=True)
    return network, feeds, strap_nodes, inject


def worst_nodes(network, strap_nodes, drop):
    """Each partition's worst strap node."""
    worst = {}
    for *_, owner, on_strap in strap_nodes:
        for _, key in on_strap:
            node = network.index[key]
            if owner not in worst or drop[node] > drop[worst[owner]]:
                worst[owner] = node
    return worst


def split(network, feeds, drop, node, classes):
    """Parts of the drop at node by class, and the drop from the unit solve (reciprocity)."""
    unit = numpy.zeros(len(network.index))
    unit[node] = 1.0
    response, _ = grid.solve(network, feeds, unit)
    a = numpy.array([e[0] for e in network.edges])
    b = numpy.array([e[1] for e in network.edges])
    ohms = numpy.array([e[2] for e in network.edges])
    parts = (drop[a] - drop[b]) * (response[a] - response[b]) / ohms
    return {name: parts[classes == name].sum() for name in CLASSES}


def corner_distances(plan_path, placements, size, die, units):
    """Each partition's two die-facing corners and their distances to the nearest bump of each net."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "sde_top"))
    import bumps as bump_plan
    plan = bump_plan.read_plan(plan_path)
    bumps = {"VDD": [], "VSS": []}
    for column in range(int(plan["bump_columns"])):
        for row in range(int(plan["bump_rows"])):
            x = plan["bump_origin_x"] + column * plan["bump_pitch"]
            y = plan["bump_origin_y"] + row * plan["bump_pitch"]
            if x >= plan["bump_keepout_x"] and y <= plan["bump_keepout_y"]:
                continue
            bumps["VDD" if (column + row) % 2 == 0 else "VSS"].append((x, y))
    rows = []
    for name, (px, py, _) in sorted(placements.items()):
        x0, y0 = px / units, py / units
        x1, y1 = x0 + size[0], y0 + size[1]
        north = (y0 + y1) / 2 > die[1] / 2
        y = y1 if north else y0
        for side, x in (("west", x0), ("east", x1)):
            corner = ("north" if north else "south") + side
            distances = {net: min(math.dist((x, y), bump) for bump in points) for net, points in bumps.items()}
            rows.append((name, corner, x, y, distances))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--sources", required=True, help="configuration with the feed points as power.sources")
    parser.add_argument("--bumps", help="configuration with one feed point a bump, for the spreading class "
                                        "(default: --sources)")
    parser.add_argument("--power-mw", type=float, required=True, help="one partition's power")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--split", nargs="+", default=["VDD:u_ch4", "VSS:u_ch0", "VDD:east", "VSS:east"],
                        help="NET:PARTITION to split; east is the worse of u_ch3 and u_ch7")
    parser.add_argument("--extra-pairs", type=int, nargs="*", default=[],
                        help="what-if: this many more M7 pairs on every partition's centre-line bundle")
    parser.add_argument("--feed-box", action="store_true",
                        help="also solve with each feed held over the strap within 1 um of it along the strap")
    parser.add_argument("--plan", help="the supply plan, for the bumps' distances to the partitions' corners")
    arguments = parser.parse_args()

    # INPUTS
    try:
        units, cuts, placements, nets = grid.read_def(arguments.def_file)
        size, pins = grid.read_lef(arguments.lef)
        arguments.sources_points = grid.read_sources(arguments.sources)
        bump_points = grid.read_sources(arguments.bumps) if arguments.bumps else arguments.sources_points
    except (OSError, grid.Unreadable, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1
    for net in ("VDD", "VSS"):
        if net not in nets or net not in pins or net not in arguments.sources_points or net not in bump_points:
            print(f"FAIL  {net}: not in the DEF's supply nets, the partition's pins, the sources or the bumps")
            return 1
    amps = arguments.power_mw / 1000.0 / arguments.volts
    print(f"read {arguments.def_file}: {len(placements)} partitions; {arguments.lef}: {size[0]} x {size[1]} um; "
          f"{arguments.sources}: {len(arguments.sources_points['VDD'])} VDD and "
          f"{len(arguments.sources_points['VSS'])} VSS feed points; {arguments.power_mw:.2f} mW a partition, "
          f"{amps * 1000:.1f} mA at {arguments.volts} V, drawn at the middle of each pin strap")
    print(f"spreading class: M9 segments on a bump's strap within {SPREAD_UM:g} um of its feed point in "
          f"{arguments.bumps or arguments.sources}")

    failed = False
    requests = []
    for request in arguments.split:
        net, _, name = request.partition(":")
        if net not in ("VDD", "VSS") or not (name == "east" or name in placements):
            print(f"FAIL  --split {request}: not NET:PARTITION")
            return 1
        requests.append((net, name))

    for net in ("VDD", "VSS"):
        try:
            network, feeds, strap_nodes, inject = network_for(arguments, units, cuts, placements, nets, size,
                                                              pins, net)
            drop, steps = grid.solve(network, feeds, inject)
        except grid.Unreadable as error:
            print(f"FAIL  {net}: {error}")
            failed = True
            continue
        keys = list(network.index)
        worst = worst_nodes(network, strap_nodes, drop)
        variants = {}
        try:
            for extra in arguments.extra_pairs:
                other = network_for(arguments, units, cuts, placements, nets, size, pins, net, extra=extra)
                other_drop, _ = grid.solve(other[0], other[1], other[3])
                variants[f"+{extra} pairs"] = (other[0], other[2], other_drop)
            if arguments.feed_box:
                other = network_for(arguments, units, cuts, placements, nets, size, pins, net, box=True)
                other_drop, _ = grid.solve(other[0], other[1], other[3])
                variants["2 um feed box"] = (other[0], other[2], other_drop)
        except grid.Unreadable as error:
            print(f"FAIL  {net}: {error}")
            failed = True
            continue

        # DROP AT EVERY PARTITION
        print(f"\n{net}: {len(network.index)} nodes, {len(network.edges)} resistors, {len(feeds)} feed points, "
              f"{steps} solver steps")
        header = f"  {'partition':10} {'drop mV':>8} {'%':>6}  {'worst node (um)':22}"
        for label in variants:
            header += f" {label + ' mV':>18}"
        print(header)
        for name in sorted(placements):
            node = worst[name]
            _, x, y = keys[node]
            line = (f"  {name:10} {drop[node] * 1000:8.2f} {100 * drop[node] / arguments.volts:6.2f}  "
                    f"({x / units:.3f}, {y / units:.3f})".ljust(52))
            for other_network, other_straps, other_drop in variants.values():
                other_worst = worst_nodes(other_network, other_straps, other_drop)[name]
                line += f" {other_drop[other_worst] * 1000:18.2f}"
            print(line)

        # SPLIT AT THE WORST NODES
        classes = classify(network, strap_nodes, bump_points[net], placements, size[0], units)
        chosen = []
        for wanted_net, name in requests:
            if wanted_net != net:
                continue
            if name == "east":
                east = [candidate for candidate in ("u_ch3", "u_ch7") if candidate in worst]
                if not east:
                    print(f"FAIL  {net}: neither u_ch3 nor u_ch7 is placed")
                    failed = True
                    continue
                name = max(east, key=lambda candidate: drop[worst[candidate]])
            chosen.append(name)
        for name in chosen:
            node = worst[name]
            parts = split(network, feeds, drop, node, classes)
            total = sum(parts.values())
            error = total - drop[node]
            _, x, y = keys[node]
            verdict = "PASS" if abs(error) <= PARTS_TOLERANCE_V else "FAIL"
            failed |= verdict == "FAIL"
            print(f"\n  split of {net} at {name} ({x / units:.3f}, {y / units:.3f}) um")
            for label in CLASSES:
                print(f"    {label:26} {parts[label] * 1000:8.3f} mV")
            print(f"    {'sum of parts':26} {total * 1000:8.3f} mV")
            print(f"  {verdict}  parts against the drop {drop[node] * 1000:.3f} mV: {error * 1e9:+.2f} nV "
                  f"(at most {PARTS_TOLERANCE_V * 1e9:g} nV)")

    # CORNER DISTANCES
    if arguments.plan:
        try:
            with open(arguments.def_file) as handle:
                die = next([int(word) / units for word in line.split()[6:8]] for line in handle
                           if line.startswith("DIEAREA"))
            rows = corner_distances(arguments.plan, placements, size, die, units)
        except (OSError, StopIteration, ValueError, SystemExit, KeyError) as error:
            print(f"FAIL  {arguments.plan}: {error}")
            return 1
        print(f"\ndie-facing corners and the nearest bump of each net (over {CORNER_MAX_UM:g} um flagged)")
        print(f"  {'partition':10} {'corner':10} {'x um':>8} {'y um':>8} {'VDD um':>8} {'VSS um':>8}")
        for name, corner, x, y, distances in rows:
            flags = " ".join(f"{net} over" for net in ("VDD", "VSS") if distances[net] > CORNER_MAX_UM)
            print(f"  {name:10} {corner:10} {x:8.3f} {y:8.3f} {distances['VDD']:8.1f} {distances['VSS']:8.1f}  "
                  f"{flags}".rstrip())

    print(f"\nDROP SPLIT {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
