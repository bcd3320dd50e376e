#!/usr/bin/env python3

import argparse
import re
import sys

HOLD_AREA_MAX_PCT = 7.0
SLVT_MAX_PCT = 28.0
CHANNEL_MAX_UM = 12.0

# The partition's core is sized for 62% at the middle of the expected layout growth, which gives
# 59.7 to 64.4% over its whole range, so the placed figure is held to 62 +/- 3 points.
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 3.0

# The die's edges lie on the row and site grid, so 2:1 holds to within two rows (0.54 um) of width.
DIE_RATIO = 2.0
DIE_SNAP_UM = 0.54

# Fill, decap and tap cells carry no logic, so they count in no share of cells.
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
HOLD_NAME = re.compile(r"^(hold\d+|.*_hold\d+)$")
SLVT_SUFFIX = "_ASAP7_75t_SL"


class Unreadable(Exception):
    pass


# LIBRARY SIZES

def read_lefs(paths):
    sizes = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        kind = name = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                kind, name = words
            elif kind and words[0] == "SIZE" and len(words) >= 4:
                (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
            elif kind and words[0] == "END" and words[1:] == [name]:
                kind = name = None
        print(f"read {path}")
    if not sizes:
        raise Unreadable("no MACRO sizes in the LEFs given")
    return sizes, sites


# DEF READING

def read_def(path):
    design = {"path": path, "components": [], "rows": []}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    in_components = False
    entry = ""
    with handle:
        for line in handle:
            stripped = line.strip()
            if in_components:
                if stripped.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                entry += " " + stripped
                if stripped.endswith(";"):
                    component(design, entry)
                    entry = ""
            elif stripped.startswith("COMPONENTS "):
                in_components = True
                design["declared"] = int(stripped.split()[1])
            elif stripped.startswith("DESIGN "):
                design["name"] = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                design["die"] = [int(value) for value in re.findall(r"-?\d+", stripped)]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
    for key in ("name", "dbu", "die", "declared"):
        if key not in design:
            raise Unreadable(f"{path}: no {key} found, not a readable DEF")
    if len(design["die"]) != 4:
        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
    if design["declared"] != len(design["components"]):
        raise Unreadable(f"{path}: {design['declared']} components declared, {len(design['components'])} read")
    print(f"read {path}: design {design['name']}, {len(design['components'])} components, {len(design['rows'])} rows")
    return design


def component(design, entry):
    words = entry.split()
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{design['path']}: cannot parse component '{entry[:80]}'")
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    design["components"].append({
        "name": words[1].replace("\\", ""),
        "master": words[2],
        "x": int(placed.group(1)) if placed else None,
        "y": int(placed.group(2)) if placed else None,
        "orient": placed.group(3) if placed else None,
    })


# FIGURES OF ONE LEVEL

def level_figures(design, sizes, partition):
    figures = {"cells": 0, "slvt": 0, "hold": 0, "cell_area": 0.0, "hold_area": 0.0,
               "macro_area": 0.0, "placed_area": 0.0, "partitions": []}
    unknown = set()
    for cell in design["components"]:
        master = cell["master"]
        if master == partition:
            figures["partitions"].append(cell)
            continue
        size = sizes.get(master)
        if size is None:
            unknown.add(master)
            continue
        area = size[0] * size[1]
        if master.startswith(PHYSICAL_ONLY):
            if master.startswith("TAPCELL"):
                figures["placed_area"] += area
            continue
        if "_ASAP7_75t_" not in master:
            figures["macro_area"] += area
            continue
        figures["cells"] += 1
        figures["cell_area"] += area
        figures["placed_area"] += area
        if master.endswith(SLVT_SUFFIX):
            figures["slvt"] += 1
        if HOLD_NAME.match(cell["name"]):
            figures["hold"] += 1
            figures["hold_area"] += area
    if unknown:
        raise Unreadable(f"{design['path']}: no LEF size for {len(unknown)} masters, such as {sorted(unknown)[:5]}")
    if figures["cells"] == 0:
        raise Unreadable(f"{design['path']}: no standard cells found")
    return figures


def core_box(design, sites):
    if not design["rows"]:
        raise Unreadable(f"{design['path']}: no ROW statements, so no core")
    dbu = design["dbu"]
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise Unreadable(f"{design['path']}: site {row['site']} is in no LEF given")
        height = sites[row["site"]][1] * dbu
        boxes.append((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height))
    low_x = min(box[0] for box in boxes)
    low_y = min(box[1] for box in boxes)
    high_x = max(box[2] for box in boxes)
    high_y = max(box[3] for box in boxes)
    return [value / dbu for value in (low_x, low_y, high_x, high_y)]


def partition_boxes(top, partitions, width, height):
    dbu = top["dbu"]
    boxes = []
    for cell in partitions:
        if cell["x"] is None:
            raise Unreadable(f"{top['path']}: partition {cell['name']} is not placed")
        turned = cell["orient"] in ("E", "W", "FE", "FW")
        across, up = (height, width) if turned else (width, height)
        x = cell["x"] / dbu
        y = cell["y"] / dbu
        boxes.append((cell["name"], x, y, x + across, y + up))
    return boxes


# JUDGEMENT

class Verdict:
    def __init__(self):
        self.misses = []

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.misses.append(text)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--channel-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell, macro or site sizes")
    parser.add_argument("--partition", default="sde_channel", help="master name of the partition at the top")
    arguments = parser.parse_args()

    try:
        sizes, sites = read_lefs(arguments.lef)
        top = read_def(arguments.top_def)
        channel = read_def(arguments.channel_def)
        if channel["name"] != arguments.partition:
            raise Unreadable(f"{arguments.channel_def} holds {channel['name']}, not {arguments.partition}")
        top_figures = level_figures(top, sizes, arguments.partition)
        channel_figures = level_figures(channel, sizes, arguments.partition)
        core = core_box(channel, sites)
        if not top_figures["partitions"]:
            raise Unreadable(f"{arguments.top_def}: no instance of {arguments.partition}")
    except (Unreadable, ValueError, IndexError) as error:
        print(f"FAIL  cannot measure: {error}")
        return 2

    verdict = Verdict()
    copies = len(top_figures["partitions"])
    print(f"partition {arguments.partition} placed {copies} times at the top")

    # HOLD BUFFERS AND SLVT
    levels = [("sde_top", top_figures, 1), (arguments.partition, channel_figures, copies)]
    total = {key: sum(figures[key] * count for _, figures, count in levels)
             for key in ("cells", "slvt", "hold", "cell_area", "hold_area")}
    for name, figures, _ in levels + [("total", total, 1)]:
        hold_pct = share(figures["hold_area"], figures["cell_area"])
        slvt_pct = share(figures["slvt"], figures["cells"])
        verdict.check(hold_pct < HOLD_AREA_MAX_PCT,
                      f"{name}: hold buffers {figures['hold']} cells, {figures['hold_area']:.1f} of "
                      f"{figures['cell_area']:.1f} um2 = {hold_pct:.2f}% of cell area (under {HOLD_AREA_MAX_PCT}%)")
        verdict.check(slvt_pct <= SLVT_MAX_PCT,
                      f"{name}: SLVT {figures['slvt']} of {figures['cells']} cells = {slvt_pct:.2f}% "
                      f"(at most {SLVT_MAX_PCT}%)")

    # PARTITION UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = channel_figures["placed_area"] + channel_figures["macro_area"]
    utilization = share(used, core_area)
    verdict.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{arguments.partition}: utilization {utilization:.2f}% = cells and taps "
                  f"{channel_figures['placed_area']:.1f} + macros {channel_figures['macro_area']:.1f} um2 over core "
                  f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
                  f"({UTILIZATION_PCT} +/- {UTILIZATION_TOLERANCE_PCT}%)")

    # CHANNELS BETWEEN PARTITIONS
    dbu = channel["dbu"]
    width = (channel["die"][2] - channel["die"][0]) / dbu
    height = (channel["die"][3] - channel["die"][1]) / dbu
    boxes = sorted(partition_boxes(top, top_figures["partitions"], width, height), key=lambda box: (box[2], box[1]))
    gaps = []
    for index, left in enumerate(boxes):
        beside = [box for box in boxes if box[1] >= left[3] and min(box[4], left[4]) > max(box[2], left[2])]
        if beside:
            right = min(beside, key=lambda box: box[1])
            gaps.append((right[1] - left[3], left[0], right[0]))
    if not gaps:
        verdict.check(False, "no two partitions stand side by side, so no channel was measured")
    for gap, left, right in gaps:
        verdict.check(gap <= CHANNEL_MAX_UM, f"channel {left} | {right}: {gap:.3f} um (at most {CHANNEL_MAX_UM} um)")
    rows = sorted({(box[2], box[4]) for box in boxes})
    for lower, upper in zip(rows, rows[1:]):
        print(f"INFO  spine between partition rows: {upper[0] - lower[1]:.3f} um (not a plain channel)")

    # DIE OUTLINE
    die = [value / top["dbu"] for value in top["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    verdict.check(abs(die_width - DIE_RATIO * die_height) <= DIE_SNAP_UM,
                  f"die {die_width:.3f} x {die_height:.3f} um, ratio {die_width / die_height:.5f} "
                  f"(2:1 within {DIE_SNAP_UM} um of width)")

    if verdict.misses:
        print(f"LAYOUT TARGETS FAIL: {len(verdict.misses)} missed")
        return 1
    print("LAYOUT TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
