#!/usr/bin/env python3
"""Derives the partition outline from the synthesized netlist: cells with scan flops plus macros at 62 %."""

import argparse
import math
import os
import re

UTILIZATION = 0.62
LAYOUT_GROWTH = 0.16  # placement, clock tree and repair: the middle of the 8 to 24 % seen on ASAP7
ASPECT = 140.0 / 150.0  # height over width, as planned
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08


def lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    files += ["fakeram_256x64.lef", "fakeram7_64x28.lef"]
    sizes = {}
    for name in files:
        macro = None
        with open(os.path.join(platform, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes()
    cells = macros = 0.0
    count = flops = 0
    with open(arguments.netlist) as netlist:
        for line in netlist:
            found = re.match(r"\s*(\w+)\s+\S+\s*\($", line)
            if not found or found.group(1) not in sizes:
                continue
            master = found.group(1)
            count += 1
            # Each DFFHQN becomes the SDFH of the same drive after the floorplan.
            scan = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
            if scan:
                flops += 1
                master = f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
            if master.startswith("fakeram"):
                macros += sizes[master]
            else:
                cells += sizes[master]

    placed = cells * (1 + LAYOUT_GROWTH)
    core_area = (placed + macros) / UTILIZATION
    width = math.sqrt(core_area / ASPECT)
    height = ROW_HEIGHT * math.ceil(width * ASPECT / ROW_HEIGHT)
    width = round(core_area / height, 2)
    print(f"cells {count} ({flops} scan flops), cell area {cells:.0f} um2, macro area {macros:.0f} um2")
    print(f"placed cells {placed:.0f} um2 with {100 * LAYOUT_GROWTH:.0f} % growth")
    print(f"core at {100 * UTILIZATION:.0f} %: {width:.2f} x {height:.2f} um")
    print(f"DIE_AREA = 0 0 {width + 2 * CORE_MARGIN:.2f} {height + 2 * CORE_MARGIN:.2f}")


if __name__ == "__main__":
    main()
