#!/usr/bin/env python3
import argparse
import re
import sys

from clock_targets import Unreadable, read_report

WINDOW_PS = 5.0
PARTITION_INSERTION_PS = 250.0
PARTITION_SKEW_PS = 60.0
CORNERS = ("slow", "fast")
LISTED = 10
FAILS_LISTED = 20
OWN_INTERFACE = re.compile(r"^(u_ch\d+):([a-z_]+)$")


# PORT REGISTERS OF ONE REPORT
# The partitions' own port registers by clock pin, with their clk_core arrivals, and each
# partition's clk_core pin.
def port_registers(report):
    arrivals = {sink.pin: sink for sink in report["sinks"] if sink.clock == "clk_core"}
    registers = {}
    for key, pins in report["port_registers"].items():
        match = OWN_INTERFACE.match(key)
        if not match:
            continue
        if len(pins) != report["interfaces"][key]:
            raise Unreadable(f"{report['path']}: {key} lists {len(pins)} of {report['interfaces'][key]} clock pins")
        for pin in pins:
            if pin not in arrivals:
                raise Unreadable(f"{report['path']}: no clk_core arrival at port register {pin}")
            registers[pin] = (match.group(1), match.group(2), arrivals[pin])
    pins = {pin.split("/")[0]: late for clock, pin, early, late, slew in report["partition_pins"] if clock == "clk_core"}
    if not registers:
        raise Unreadable(f"{report['path']}: no partition port registers")
    if not report["parasitics"].startswith("extracted"):
        raise Unreadable(f"{report['path']}: parasitics {report['parasitics']}, not extracted at both levels")
    return registers, pins


def read_corners(paths, name):
    corners = {}
    for path in paths:
        report = read_report(path)
        corners[report["corner"]] = (report, *port_registers(report))
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        raise Unreadable(f"no {name} report at {' or '.join(missing)}")
    return corners


# SHARE OF THE PARTITION
# Insertion is the late arrival from the partition's clk_core pin. Skew compares arrivals midway
# between early and late, as the clock targets do.
def share(registers, pins, channel):
    members = [sink for level, interface, sink in registers.values() if level == channel]
    insertion = max(sink.late for sink in members) - pins[channel]
    middles = [sink.middle for sink in members]
    return insertion, max(middles) - min(middles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", nargs="+", required=True, help="flat clock reports with the 1.3 partition")
    parser.add_argument("--candidate", nargs="+", required=True, help="flat clock reports with the 1.4 partition")
    arguments = parser.parse_args()

    try:
        released = read_corners(arguments.released, "released")
        candidate = read_corners(arguments.candidate, "candidate")
    except Unreadable as error:
        print(f"FAIL  port register clock arrivals not compared: {error}")
        return 2

    misses = []
    worst = {}
    shares = []
    for corner in CORNERS:
        old_report, old, old_pins = released[corner]
        new_report, new, new_pins = candidate[corner]
        for name, report in (("released", old_report), ("candidate", new_report)):
            print(f"{corner}: {name} netlists {report['netlists']}")
            print(f"{corner}: {name} parasitics {report['parasitics']}")

        # register by register
        for pin in sorted(set(old) ^ set(new)):
            misses.append(f"{corner}: {pin} is a port register only in the {'released' if pin in old else 'candidate'} run")
        rows = []
        for pin in sorted(set(old) & set(new)):
            early = new[pin][2].early - old[pin][2].early
            late = new[pin][2].late - old[pin][2].late
            rows.append((max(abs(early), abs(late)), early, late, pin))
        rows.sort(reverse=True)
        over = [row for row in rows if row[0] > WINDOW_PS]
        for _, early, late, pin in over:
            misses.append(f"{corner}: {pin} arrival moved by {early:+.2f} ps early, {late:+.2f} ps late "
                          f"(at most {WINDOW_PS:.0f} ps)")
        worst[corner] = rows[0] if rows else (0.0, 0.0, 0.0, "-")
        print(f"{corner}: {len(rows)} port registers in both runs, {len(over)} moved by more than {WINDOW_PS:.0f} ps; "
              f"largest differences (ps, candidate minus released)")
        print(f"      {'early':>7} {'late':>7}  clock pin")
        for _, early, late, pin in rows[:LISTED]:
            print(f"      {early:+7.2f} {late:+7.2f}  {pin}")
        print(f"{corner}: largest difference by interface, all partitions (ps)")
        for interface in sorted({new[pin][1] for pin in new}):
            members = [row for row in rows if new[row[3]][1] == interface]
            if members:
                print(f"      {interface:14} {len(members):5d} registers {members[0][0]:6.2f}  {members[0][3]}")

        # partition share
        print(f"{corner}: port registers against the partition's share (ps; released / candidate)")
        print(f"      {'partition':10} {'pin arrival':>17} {'insertion':>17} {'skew':>13}")
        for channel in sorted({level for level, interface, sink in new.values()}):
            if channel not in new_pins or channel not in old_pins:
                misses.append(f"{corner}: no clk_core pin arrival of {channel}")
                continue
            old_insertion, old_skew = share(old, old_pins, channel)
            new_insertion, new_skew = share(new, new_pins, channel)
            shares.append((new_insertion, new_skew))
            print(f"      {channel:10} {old_pins[channel]:8.1f} / {new_pins[channel]:6.1f} {old_insertion:8.1f} / "
                  f"{new_insertion:6.1f} {old_skew:6.1f} / {new_skew:4.1f}")
            if new_insertion > PARTITION_INSERTION_PS:
                misses.append(f"{corner}: {channel} port register insertion {new_insertion:.1f} ps "
                              f"(at most {PARTITION_INSERTION_PS:.0f} ps)")
            if new_skew > PARTITION_SKEW_PS:
                misses.append(f"{corner}: {channel} port register skew {new_skew:.1f} ps "
                              f"(at most {PARTITION_SKEW_PS:.0f} ps)")

    for corner in CORNERS:
        mine = sorted((line for line in misses if line.startswith(f"{corner}:")), key=lambda line: "arrival moved" in line)
        for line in mine[:FAILS_LISTED]:
            print(f"FAIL  {line}")
        if len(mine) > FAILS_LISTED:
            print(f"FAIL  {corner}: and {len(mine) - FAILS_LISTED} more")
    summary = ", ".join(f"{corner} {worst[corner][0]:.2f} ps at {worst[corner][3]}" for corner in CORNERS)
    if misses:
        print(f"PORT CLOCK FAIL: {len(misses)} misses; largest arrival differences {summary}")
        return 1
    print(f"PORT CLOCK PASS: {len(released['slow'][1])} port registers within {WINDOW_PS:.0f} ps of the released "
          f"arrivals at SS and FF, largest {summary}; insertion from the partition pin at most "
          f"{max(entry[0] for entry in shares):.1f} ps, skew at most {max(entry[1] for entry in shares):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
