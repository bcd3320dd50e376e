#!/usr/bin/env python3

import argparse
import math
import re
from pathlib import Path

SITE_X = 0.054
ROW_Y = 0.270
CORE_INSET = 2.16         # 40 sites, 8 rows
EDGE_MARGIN = 5.0         # die edge to the partitions
CHANNEL = 10.0            # between partition columns
SPINE = 65.0              # between the two partition rows
STRIP_MIN = 75.0          # east strip: PLL keep-out and clock trunk
KEEPOUT = (60.0, 45.0)    # PLL and its filter, south-east corner
COLUMNS = 4
HOP_LIMIT = 300.0


def snap(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def read_abstract(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if rect and "USE POWER" not in body and "USE GROUND" not in body:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def mean_x(pins, prefixes):
    xs = [x for name, (x, _) in pins.items() if name.startswith(prefixes)]
    return sum(xs) / len(xs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of sde_channel")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    width, height, pins = read_abstract(args.lef)

    # DIE
    die_h = 2 * EDGE_MARGIN + 2 * height + SPINE
    strip_x = EDGE_MARGIN + COLUMNS * width + (COLUMNS - 1) * CHANNEL
    die_w = max(2 * die_h, strip_x + STRIP_MIN)
    die_w = math.ceil(die_w / SITE_X) * SITE_X
    die_h = math.ceil(die_h / ROW_Y) * ROW_Y
    core = (CORE_INSET, CORE_INSET, die_w - CORE_INSET, die_h - CORE_INSET)

    # PARTITIONS
    # Channel c sits in column c mod 4 and row c / 4, row 0 north and placed R0, row 1 mirrored
    # about x, so both rows face the spine with their pin edge.
    south_y = snap(EDGE_MARGIN, ROW_Y, CORE_INSET)
    north_y = snap(EDGE_MARGIN + height + SPINE, ROW_Y, CORE_INSET)
    partitions = []
    for channel in range(2 * COLUMNS):
        column, row = channel % COLUMNS, channel // COLUMNS
        x = snap(EDGE_MARGIN + column * (width + CHANNEL), SITE_X, CORE_INSET)
        y, orient = (north_y, "R0") if row == 0 else (south_y, "MX")
        partitions.append((f"u_ch{channel}", x, y, orient))
    spine = (EDGE_MARGIN, south_y + height, strip_x, north_y)
    strip = (strip_x, 0.0, die_w, die_h)
    keepout = (die_w - KEEPOUT[0], 0.0, die_w, KEEPOUT[1])

    # PLANNED HOPS
    # Stations sit evenly between the partition pins on the spine edge and the units they
    # serve: the west port registers, the east port registers and the east strip.
    spine_mid = (spine[1] + spine[3]) / 2
    west_port = (EDGE_MARGIN, spine_mid)
    east_port = (die_w - 5.0, spine_mid)
    strip_unit = ((strip_x + die_w) / 2, spine_mid)
    hops = []
    for name, x, y, orient in partitions:
        channel = int(name[4:])
        edge_y = y if orient == "R0" else y + height
        def pin(prefixes):
            return (x + mean_x(pins, prefixes), edge_y)
        def chain(start, end, stations):
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            return length / (stations + 1)
        far = 1 if channel % COLUMNS >= 2 else 0
        hops.append((name, "sample", chain(west_port, pin(("smp_",)), far)))
        hops.append((name, "bitstream", chain(pin(("bs_",)), east_port, 2)))
        hops.append((name, "trigger", chain(strip_unit, pin(("trig",)), 2)))
        hops.append((name, "register bus", chain(strip_unit, pin(("cfg_",)), 2)))

    # OUTPUT
    with open(args.mk, "w") as mk:
        mk.write(f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}\n")
        mk.write(f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
    with open(args.tcl, "w") as tcl:
        tcl.write(f"set floorplan_die {{0 0 {die_w:.3f} {die_h:.3f}}}\n")
        tcl.write(f"set floorplan_spine {{{' '.join(f'{v:.3f}' for v in spine)}}}\n")
        tcl.write(f"set floorplan_strip {{{' '.join(f'{v:.3f}' for v in strip)}}}\n")
        tcl.write(f"set floorplan_keepout {{{' '.join(f'{v:.3f}' for v in keepout)}}}\n")
        tcl.write(f"set floorplan_scan_offset {mean_x(pins, ('scan_in', 'scan_out')):.3f}\n")
        tcl.write(f"set floorplan_clock_offset {pins['clk_core'][0]:.3f}\n")
        tcl.write("set floorplan_partitions {\n")
        for name, x, y, orient in partitions:
            tcl.write(f"  {{{name} {x:.3f} {y:.3f} {orient}}}\n")
        tcl.write("}\n")

    print(f"partition {width:.3f} x {height:.3f} um, die {die_w:.3f} x {die_h:.3f} um "
          f"(ratio {die_w / die_h:.2f}), east strip {die_w - strip_x:.1f} um")
    worst = max(hops, key=lambda hop: hop[2])
    for name, bus, hop in hops:
        print(f"  {name:6s} {bus:13s} hop {hop:6.1f} um")
    print(f"longest planned hop {worst[2]:.1f} um ({worst[0]} {worst[1]}), limit {HOP_LIMIT:.0f} um")


if __name__ == "__main__":
    main()
