#!/usr/bin/env python3
"""Power breakdown of a partition's sign-off power run: the goal's figure, power by class and by unit,
and each register group's enable duty with the estimated saving of a gate.

breakdown.py --run SIGNOFF_RUN --netlist FINAL.v --clock-split SPLIT.tsv [--duty GATE_DUTY.txt]
"""
import argparse
import collections
import csv
import json
import re
import sys

# The RAMs' Liberty leakage, a constant of the stand-in views (128.9 uW each, nine macros), stands in
# the goal's formula for the RAMs' share of the run's leakage figure.
RAM_LEAKAGE_MW = 9 * 0.1289
CELL_DYNAMIC_FORMULA = "clock_power_mw + sequential_power_mw + combinational_power_mw - (leakage_power_mw - 1.1601)"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

# REGISTER GROUPS
# Each group of release 1.3 registers with a load enable, and the 1.4 gate whose enable it is.
GROUPS = [
    (r"u_xbar\.req_(bank|row|data|seg_last)_q\[(\d+)\]", "crossbar request, engine {}", "u_xbar.g_req[{}].u_req_gate"),
    (r"u_xbar\.(bank_addr|bank_wdata|bank_seg_last_q)\[(\d+)\]", "crossbar bank input, bank {}", "u_xbar.g_bank_in[{}].u_bank_gate"),
    (r"u_xbar\.(rd_data)\[", "crossbar read data", "u_xbar.u_read_gate"),
    (r"u_replay\.queue_(data|last)_q\[(\d+)\]", "replay queue place {}", "u_replay.g_queue[{}].u_place_gate"),
    (r"u_replay\.(nxt)_(start|length|repeat)_q", "replay next entry", "u_replay.u_next_gate"),
    (r"u_replay\.(cur_(addr|start|length|left|repeat)_q|rd_addr|rd_last_q)", "replay pass and read address", "u_replay.u_pass_gate"),
    (r"u_replay\.(pl_addr|pl_wdata)\[", "replay playlist port", "u_replay.u_port_gate"),
    (r"u_replay\.(acc_rdata)\[", "replay access return", "u_replay.u_return_gate"),
    (r"u_scheduler\.g_slot\[(\d+)\]\.(held|sample_index|first)", "scheduler slot {} sample", "u_scheduler.g_slot[{}].u_sample_gate"),
    (r"u_scheduler\.g_slot\[(\d+)\]\.(word_addr|words_left|beat_in_word)", "scheduler slot {} word", "u_scheduler.g_slot[{}].u_word_gate"),
    (r"u_regs\.(words_written_q)", "register words counter", "u_regs.u_words_gate"),
    (r"u_regs\.(segments|framing_errors|dropped_beats|triggers|missed_triggers|overloads)_q", "register event counters", "u_regs.u_events_gate"),
    (r"u_regs\.(acc_write|acc_wdata)", "register playlist access", "u_regs.u_access_gate"),
    (r"u_regs\.(cfg_rdata)\[", "register read data", "u_regs.u_read_gate"),
    (r"g_engine\[(\d)\]\.u_engine\.(tail)\[", "engine {} second entry", "g_engine[{}].u_engine.u_tail_gate"),
]
# Bits of one group member in a flattened vector: the member is the bit index over this width.
MEMBER_WIDTH = {"bank": 8, "row": 8, "data": 64, "seg_last": 1, "bank_addr": 8, "bank_wdata": 64, "bank_seg_last_q": 1,
                "last": 1}


def group_of(name):
    for pattern, label, gate in GROUPS:
        match = re.match(pattern, name)
        if not match:
            continue
        if "{}" not in label:
            return label, gate
        first, second = match.group(1), match.group(2)
        if first.isdigit():
            member = first
        else:
            member = str(int(second) // MEMBER_WIDTH[first])
        return label.format(member), gate.format(member)
    return None


def clean(name):
    return name.replace("\\", "")


def read_power(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[clean(row["instance"])] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                            float(row["leakage_w"]))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[clean(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instances with their cell and pin nets, from a flat netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin.group(1)] = clean(pin.group(2).strip())
        instances[clean(name).strip()] = (cell, connections)
    return instances


def is_register(cell):
    return cell.startswith(("SDFH", "DFF", "SDFL"))


def is_ram(cell):
    return cell.startswith("fakeram")


def unit_of(name):
    match = re.match(r"g_engine\[(\d)\]", name)
    if match:
        return f"engine {match.group(1)}"
    for prefix, unit in (("u_scheduler.", "scheduler"), ("u_xbar.", "crossbar"), ("u_replay.", "replay reader and gearbox"),
                         ("u_regs.", "register block"), ("g_bank[", "banks"), ("u_playlist.", "playlist")):
        if name.startswith(prefix):
            return unit
    return None


def clock_tree(name, cell):
    return name.startswith(("clkbuf_", "clkload", "macro_clock_buffer_")) or cell.startswith("ICG")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-split", required=True)
    parser.add_argument("--duty")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    power = read_power(f"{args.run}/power/instances.tsv")
    split = read_power(args.clock_split)
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    netlist = read_netlist(args.netlist)
    status = 0

    # GOAL FIGURE
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    for name in names:
        if name not in figures:
            print(f"FAIL the run has no figure {name}")
            return 1
    goal = (figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
            - (figures["leakage_power_mw"] - RAM_LEAKAGE_MW))
    table_sum = sum(i + s for cell, i, s, _ in power.values() if not is_ram(cell)) * 1e3
    print(f"run {args.label} {args.run}")
    for name in names:
        print(f"  {name:24s} {figures[name]:9.3f}")
    print(f"  cell_dynamic_power_mw    {goal:9.3f}   = {CELL_DYNAMIC_FORMULA}")
    print(f"  instances.tsv check      {table_sum:9.3f}   internal + switching of every instance but the RAMs "
          f"(differs by {goal - table_sum:+.4f} mW)")
    if abs(goal - table_sum) > 0.01:
        print("FAIL the formula and the instance table differ by more than 0.01 mW")
        status = 1

    # CLASSES
    classes = collections.OrderedDict((name, 0.0) for name in (
        "clock tree buffers and gates", "register clock pins", "register data and internal", "combinational",
        "RAM (Liberty internal and switching)"))
    for name, (cell, internal, switching, _) in power.items():
        dynamic = (internal + switching) * 1e3
        if is_ram(cell):
            classes["RAM (Liberty internal and switching)"] += dynamic
        elif clock_tree(name, cell):
            classes["clock tree buffers and gates"] += dynamic
        elif is_register(cell):
            clock_part = sum(split.get(name, (cell, 0.0, 0.0, 0.0))[1:3]) * 1e3
            if name not in split:
                print(f"FAIL register {name} is missing from the clock split")
                status = 1
            classes["register clock pins"] += clock_part
            classes["register data and internal"] += dynamic - clock_part
        else:
            classes["combinational"] += dynamic
    cells_total = sum(value for key, value in classes.items() if not key.startswith("RAM"))
    print("\npower by class (mW, internal + switching)")
    for key, value in classes.items():
        print(f"  {key:40s} {value:8.3f}")
    print(f"  {'standard cells':40s} {cells_total:8.3f}")

    # UNITS
    # A register, RAM or engine cell belongs to its unit by name. A flattened cell belongs to the unit
    # of the registers that its output cone reaches first, or to the port logic where it reaches none.
    readers = collections.defaultdict(list)
    drives = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (is_ram(cell) and pin.startswith("rd_out")):
                drives.setdefault(name, []).append(net)
            else:
                readers[net].append(name)
    memo = {}

    def cone_unit(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = None
        votes = collections.Counter()
        frontier = [name]
        seen = {name}
        while frontier and len(seen) < 4000:
            current = frontier.pop()
            for net in drives.get(current, []):
                for reader in readers.get(net, []):
                    if reader in seen:
                        continue
                    seen.add(reader)
                    cell = netlist[reader][0]
                    unit = unit_of(reader)
                    if is_register(cell) or is_ram(cell) or unit:
                        votes[unit or "port registers and top"] += 1
                    else:
                        frontier.append(reader)
        result = votes.most_common(1)[0][0] if votes else "port registers and top"
        memo[name] = result
        return result

    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, _) in power.items():
        dynamic = (internal + switching) * 1e3
        if dynamic == 0.0:
            continue
        unit = unit_of(name)
        if clock_tree(name, cell):
            unit = "clock tree (all units)"
        elif unit is None:
            unit = "port registers and top" if is_register(cell) else cone_unit(name)
        entry = units[unit]
        if is_register(cell):
            entry[0] += dynamic
        else:
            entry[1] += dynamic
        entry[3] += 1
    print("\npower by unit (mW, internal + switching; the clock tree is one row)")
    print(f"  {'unit':32s} {'registers':>9s} {'other':>9s} {'total':>9s}")
    for unit in sorted(units, key=lambda key: -(units[key][0] + units[key][1])):
        registers, other, _, _ = units[unit]
        print(f"  {unit:32s} {registers:9.3f} {other:9.3f} {registers + other:9.3f}")

    # REGISTER GROUPS
    clock_rate = activity.get("clk_core", (0.0, 0.0))[0]
    if clock_rate <= 0.0:
        print("FAIL the activity has no clock rate for clk_core")
        return 1
    duty = {}
    if args.duty:
        for line in open(args.duty):
            path, enabled, cycles = line.split()
            duty[re.sub(r"^\w+\.dut\.|\.u_duty$", "", path)] = int(enabled) / int(cycles)
    leaf_power = sum((i + s) * 1e3 for name, (cell, i, s, _) in power.items() if name.startswith("clkbuf_leaf"))
    sinks = sum(1 for name, (cell, _, _, _) in power.items() if is_register(cell))
    leaf_per_sink = leaf_power / sinks
    groups = collections.OrderedDict()
    for name, (cell, internal, switching, _) in power.items():
        if not is_register(cell):
            continue
        key = group_of(name)
        if key:
            entry = groups.setdefault(key, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += sum(split[name][1:3]) * 1e3
            entry[2] += activity.get(f"{name}.CLK", (0.0, 0.0))[0] / clock_rate
    print(f"\nregister groups with a load enable (leaf tree share {leaf_per_sink * 1e3:.3f} uW a register)")
    print(f"  {'group':36s} {'regs':>5s} {'clock duty':>10s} {'enable duty':>11s} {'clock pins mW':>13s} {'est. saving mW':>14s}")
    total = 0.0
    for (label, gate), (count, clock_pins, clock_duty) in groups.items():
        clock_duty /= count
        enable = duty.get(gate)
        if enable is None:
            saving_text, enable_text = "-", "-"
        else:
            saving = (clock_pins + count * leaf_per_sink) * max(0.0, 1.0 - enable / clock_duty)
            total += saving
            saving_text, enable_text = f"{saving:.3f}", f"{enable:.4f}"
        print(f"  {label:36s} {count:5d} {clock_duty:10.4f} {enable_text:>11s} {clock_pins:13.3f} {saving_text:>14s}")
    if args.duty:
        print(f"  {'all groups':36s} {sum(v[0] for v in groups.values()):5d} {'':10s} {'':11s} "
              f"{sum(v[1] for v in groups.values()):13.3f} {total:14.3f}")
        missing = [gate for (_, gate) in groups if gate not in duty]
        if missing:
            print(f"FAIL no duty for {len(missing)} gates, such as {missing[0]}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
