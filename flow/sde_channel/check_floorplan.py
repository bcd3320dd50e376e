#!/usr/bin/env python3
"""Holds a placed channel partition (DEF) and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

MAX_UTILIZATION = 0.70  # placed cells, taps and macros over the core; routable on M1 to M6
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
PIN_LAYER = "M5"
SCAN_CHAINS = 8
BANK = "fakeram_256x64"
PLAYLIST = "fakeram7_64x28"
BANK_COUNT = 8
PIN_CHANNEL_UM = 8.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# LIBRARY SIZES

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += [f"{BANK}.lef", f"{PLAYLIST}.lef"]
    return [os.path.join(platform, name) for name in names]


# DEF READING

def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "net_layers": set()}
    section = None
    entry = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
                entry = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                entry += " " + stripped
                if stripped.endswith(";"):
                    store(design, section, entry.strip())
                    entry = ""
    return design


def store(design, section, entry):
    words = entry.split()
    if section == "COMPONENTS" and words[0] == "-":
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    elif section == "PINS" and words[0] == "-":
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][words[1]] = {
            "net": re.search(r"\+ NET (\S+)", entry).group(1),
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "bottom": int(placed.group(3)) + int(layer.group(3)) if placed and layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS" and words[0] == "-":
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
    elif section == "SPECIALNETS" and words[0] == "-":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# CHECKS

class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def check_settings(report, settings):
    report.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 f"flow routes signals up to {TOP_LAYER} (MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')})")
    clock_layer = settings.get("MIN_CLK_ROUTING_LAYER", "M2")
    report.check(clock_layer in LAYERS and LAYERS.index(clock_layer) <= LAYERS.index(TOP_LAYER),
                 f"clock layers lie within M1 to {TOP_LAYER} (MIN_CLK_ROUTING_LAYER = {clock_layer})")


def check_area(report, design, sizes, settings):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    die = [value / dbu for value in design["die"]]
    wanted = [float(value) for value in settings.get("DIE_AREA", "").split()]
    report.check(len(wanted) == 4 and all(abs(a - b) < 0.01 for a, b in zip(die, wanted)),
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um matches DIE_AREA")
    core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    unknown = set()
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            unknown.add(component["master"])
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_area += size[0] * size[1]
    report.check(not unknown, f"every cell has a LEF size ({len(unknown)} unknown)")
    utilization = cell_area / core_area if core_area else 1.0
    report.check(utilization <= MAX_UTILIZATION,
                 f"utilization {100 * utilization:.1f} % of the core (cells, taps, macros) is at most {100 * MAX_UTILIZATION:.0f} %")
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    return core


def check_pins(report, design):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    centre = (lx + ux) / 2.0
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal_pins.items() if pin["bottom"] != ly]
    report.check(not off_edge, f"every signal pin is on the south edge ({len(off_edge)} elsewhere, such as {off_edge[:3]})")
    off_layer = [name for name, pin in signal_pins.items() if pin["layer"] != PIN_LAYER]
    report.check(not off_layer, f"every signal pin is on {PIN_LAYER} ({len(off_layer)} elsewhere, such as {off_layer[:3]})")
    samples = [pin for name, pin in signal_pins.items() if name.startswith("smp_")]
    bitstream = [pin for name, pin in signal_pins.items() if name.startswith("bs_")]
    report.check(samples and all(pin["x"] is not None and pin["x"] < centre for pin in samples),
                 f"{len(samples)} sample pins lie in the west half")
    report.check(bitstream and all(pin["x"] is not None and pin["x"] > centre for pin in bitstream),
                 f"{len(bitstream)} bitstream pins lie in the east half")
    clock = signal_pins.get("clk_core")
    report.check(clock is not None and clock["x"] is not None and abs(clock["x"] - centre) <= 1.0 * dbu,
                 "clk_core lies within 1 um of the centre of the edge")
    supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.check(supply and all(pin["layer"] == SUPPLY_PIN_LAYER for pin in supply),
                 f"{len(supply)} supply pins on {SUPPLY_PIN_LAYER}")


def check_macros(report, design, sizes, core):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    banks = {name: c for name, c in design["components"].items() if c["master"] == BANK}
    playlists = {name: c for name, c in design["components"].items() if c["master"] == PLAYLIST}
    report.check(len(banks) == BANK_COUNT and len(playlists) == 1,
                 f"{len(banks)} banks and {len(playlists)} playlist macro")
    width, height = sizes[BANK]
    for name, component in list(banks.items()) + list(playlists.items()):
        w, h = sizes[component["master"]]
        x0, y0 = component["x"] / dbu, component["y"] / dbu
        inside = (component["x"] is not None and core[0] - 1e-6 <= x0 and x0 + w <= core[2] + 1e-6
                  and core[1] - 1e-6 <= y0 and y0 + h <= core[3] + 1e-6)
        report.check(inside and component["status"] == "FIXED", f"{name} is fixed inside the core")
    # each west bank (FN or S, pins east) faces an east bank (N or FS, pins west) across the channel,
    # and the south row is flipped north to south so that its clock pins face the logic below
    west = [c for c in banks.values() if c["orient"] in ("FN", "S")]
    east = [c for c in banks.values() if c["orient"] in ("N", "FS")]
    report.check(len(west) == len(east) == BANK_COUNT // 2,
                 f"banks are {len(west)} with pins east (MY, R180) and {len(east)} with pins west (R0, MX)")
    lowest = min((c["y"] for c in banks.values()), default=0)
    south = [c for c in banks.values() if c["y"] == lowest]
    report.check(len(south) == BANK_COUNT // 2 and all(c["orient"] in ("S", "FS") for c in south),
                 f"the south row's {len(south)} banks are flipped north to south (R180, MX)")
    paired = 0
    for bank in west:
        for partner in east:
            gap = (partner["x"] - bank["x"]) / dbu - width
            if partner["y"] == bank["y"] and abs(gap - PIN_CHANNEL_UM) < 0.1:
                paired += 1
    report.check(paired == BANK_COUNT // 2, f"{paired} mirrored pairs with their pin edges {PIN_CHANNEL_UM} um apart")
    top = max((c["y"] / dbu + height for c in banks.values()), default=0.0)
    report.check(top >= core[3] - 0.3, f"bank block reaches the north edge of the core (top at {top:.2f} um)")
    for component in playlists.values():
        report.check(component["x"] > (lx + ux) / 2 and component["y"] < (ly + uy) / 2,
                     "playlist lies in the south-east quarter")


def check_layers(report, design):
    allowed = set(LAYERS[:LAYERS.index(TOP_LAYER) + 1])
    report.check(design["net_layers"] <= allowed, f"signal wiring stays on M1 to {TOP_LAYER}")
    report.check(design["special_layers"] <= allowed, f"supply wiring stays on M1 to {TOP_LAYER}")


def check_scan(report, design):
    components = design["components"]
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
    readers = {}
    for net, terms in design["nets"].items():
        readers[net] = terms
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    port_net = {pin: data["net"] for pin, data in design["pins"].items()}
    chained = set()
    complete = 0

    def loads(net):
        """Flop SI pins and the nets that buffers and inverters carry the net to."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in readers.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if pin == "SI" and instance in flops:
                    found.append(instance)
                elif pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                    output = net_of.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return found, seen

    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        target = port_net.get(f"scan_out[{chain}]")
        length = 0
        reaches = False
        while net is not None:
            following, reached = loads(net)
            if length and target in reached:
                reaches = True
                break
            if len(following) != 1 or following[0] in chained:
                break
            chained.add(following[0])
            length += 1
            net = net_of.get((following[0], "QN"))
        if reaches:
            complete += 1
        print(f"      chain {chain}: {length} flops, {'reaches' if reaches else 'does not reach'} scan_out[{chain}]")
    report.check(complete == SCAN_CHAINS, f"{complete} of {SCAN_CHAINS} scan chains run from scan_in to scan_out")
    report.check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops are on a chain")
    plain = [name for name, c in components.items() if c["master"].startswith("DFF")]
    report.check(not plain, f"no flop is left without scan ({len(plain)} plain flops)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    report = Report()
    settings = read_config(arguments.config)
    sizes = lef_sizes(platform_lefs())
    design = read_def(arguments.def_file)
    check_settings(report, settings)
    core = check_area(report, design, sizes, settings)
    check_pins(report, design)
    check_macros(report, design, sizes, core)
    check_layers(report, design)
    check_scan(report, design)
    if report.failures:
        print(f"FLOORPLAN CHECK FAIL: {len(report.failures)} of the targets missed")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
