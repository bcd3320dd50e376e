#!/usr/bin/env python3

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHANNELS = 8

CLASSES = (
    ("west_inputs", "west inputs to port registers"),
    ("west_ready", "west port registers to smp_ready"),
    ("stations_to_partitions", "top stations to partition port registers"),
    ("partitions_to_stations", "partition port registers to top stations"),
    ("partitions_to_east", "partition bitstream registers to east stations"),
    ("east_outputs", "east port registers to bs_ outputs"),
    ("trigger_input", "trig_in to its port register"),
    ("trigger_path", "trigger sequencer and stations to partitions"),
    ("register_bus_into", "register bus, top to partitions"),
    ("register_bus_outof", "register bus, partitions to top"),
    ("register_port_inputs", "AHB inputs"),
    ("register_port_outputs", "AHB outputs"),
    ("fabric_to_core", "crossing clk_fabric to clk_core"),
    ("core_to_fabric", "crossing clk_core to clk_fabric"),
    ("scan_inputs", "scan_in ports"),
    ("scan_outputs", "scan_out ports"),
)
# The crossings carry no hold check by constraint.
NO_HOLD = ("fabric_to_core", "core_to_fabric")


class Unreadable(Exception):
    pass


def read_report(path, view=False):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    report = {"path": path, "boundary": {}, "check_setup": [], "check_setup_items": [], "unannotated": [],
              "groups": {}, "classes": {}, "pins": {}, "sources": [], "mean_arrival": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("mode", "corner", "sdc", "commit"):
                report[key] = words[1]
            elif key in ("netlists", "parasitics", "clocks"):
                report[key] = line.split(None, 1)[1]
            elif key == "channels":
                report["channels"] = int(words[1])
            elif key == "source":
                report["sources"].append(words[1:])
            elif key == "mean_arrival":
                report["mean_arrival"][words[1]] = float(words[2])
            elif key in ("setup", "hold"):
                report[key] = tuple(map(float, words[1:3]))
            elif key == "group":
                found = re.match(r"group (max|min) \{(.*)\} (.*)$", line)
                values = found.group(3).split()
                report["groups"][(found.group(1), found.group(2))] = (
                    None if values == ["none"] else (float(values[0]), float(values[1]), int(values[2])))
            elif key == "class":
                report["classes"][(words[1], words[2])] = (
                    None if words[3] == "none" else (float(words[3]), words[4], words[5]))
            elif key == "boundary_hold":
                report["boundary"][words[1]] = None if words[2] == "none" else (float(words[2]), words[3], words[4])
            elif key == "pin_hold":
                report["pins"][words[3]] = (words[1], words[2], float(words[4]), words[5], words[6])
            elif key == "unannotated_loaded":
                report["unannotated_loaded"] = int(words[1])
            elif key == "unannotated":
                report["unannotated"].append(words[1])
            elif key == "check_setup":
                report["check_setup"].append(line.split(None, 1)[1])
            elif key == "check_setup_item":
                report["check_setup_items"].append(line.split(None, 1)[1])
            elif key == "end":
                report["end"] = True
        except (IndexError, ValueError, AttributeError):
            raise Unreadable(f"{path}: cannot parse '{line}'")
    if view:
        needed = ("mode", "corner", "netlists", "channels", "hold", "end")
    else:
        needed = ("mode", "corner", "sdc", "netlists", "parasitics", "clocks", "channels", "setup", "hold",
                  "unannotated_loaded", "end")
    missing = [key for key in needed if key not in report]
    if not view:
        missing += [f"boundary_hold {side}" for side in ("into", "outof") if side not in report["boundary"]]
    if missing:
        raise Unreadable(f"{path}: incomplete report, no {', '.join(missing)}")
    return report


def sdc_messages(report_path):
    log = os.path.splitext(report_path)[0] + ".log"
    try:
        text = open(log).read()
    except OSError as error:
        raise Unreadable(f"cannot read the session log {log}: {error}")
    found = re.search(r"^flat sdc begin:.*?$(.*?)^flat sdc end$", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{log}: no complete SDC read in the session log")
    return [line for line in found.group(1).splitlines() if "[WARNING" in line or "[ERROR" in line]


class Verdict:
    def __init__(self):
        self.misses = []

    def check(self, passed, text, quiet=False):
        if not (passed and quiet):
            print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.misses.append(text)
        return passed


def print_summary(reports):
    print()
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>9} {'hold WNS':>9} {'TNS':>9} "
          f"{'top->part':>10} {'part->top':>10}  parasitics, clocks")
    for (mode, corner), report in sorted(reports.items()):
        into = report["boundary"]["into"]
        outof = report["boundary"]["outof"]
        print(f"{mode:6} {corner:6} {report['setup'][0]:10.1f} {report['setup'][1]:9.1f} "
              f"{report['hold'][0]:9.1f} {report['hold'][1]:9.1f} "
              f"{into[0] if into else float('nan'):10.1f} {outof[0] if outof else float('nan'):10.1f}  "
              f"{report['parasitics'].split()[0]}, {report['clocks'].split(',')[0]}")
    print()
    print("path groups (ps; one path an endpoint)")
    print(f"{'mode':6} {'corner':6} {'check':6} {'group':14} {'WNS':>9} {'TNS':>9} {'failing':>8}")
    for (mode, corner), report in sorted(reports.items()):
        for (delay, group), values in report["groups"].items():
            if values is None:
                continue
            print(f"{mode:6} {corner:6} {'setup' if delay == 'max' else 'hold':6} {group:14} {values[0]:9.1f} "
                  f"{values[1]:9.1f} {values[2]:8d}")
    print()


def print_classes(reports, verdict):
    print("worst path of each interface class (ps)")
    for (mode, corner), report in sorted(reports.items()):
        print(f"  {mode} {corner}")
        for key, text in CLASSES:
            for delay in ("max", "min"):
                check = "setup" if delay == "max" else "hold"
                if (key, delay) not in report["classes"]:
                    verdict.check(False, f"{mode} {corner}: no line for {text}, {check}")
                    continue
                values = report["classes"][(key, delay)]
                if values is None:
                    if not (delay == "min" and key in NO_HOLD):
                        verdict.check(False, f"{mode} {corner}: no timed path for {text}, {check}")
                    continue
                print(f"    {text:48} {check:5} {values[0]:8.1f}  {values[1]} -> {values[2]}")
    print()


def print_view_differences(reports, views, verdict):
    # Positive differences are hold that the timing views promise beyond the flat design.
    print("hold at the partition pins, read through the partition's timing view and flat (ps)")
    print(f"{'mode':6} {'corner':6} {'placement':9} {'pins':>5} {'flat worst':>10} {'view worst':>10} "
          f"{'view-flat max':>13} {'at pin':24} {'min':>7}")
    for (mode, corner), view in sorted(views.items()):
        flat = reports.get((mode, corner))
        if flat is None:
            verdict.check(False, f"{mode} {corner}: no flat report to set against the view report {view['path']}")
            continue
        placements = {}
        for pin, values in flat["pins"].items():
            if pin in view["pins"]:
                placements.setdefault(pin.split("/")[0], []).append((view["pins"][pin][2] - values[2], pin,
                                                                     values[2], view["pins"][pin][2]))
        unpaired = sorted(set(flat["pins"]) ^ set(view["pins"]))
        if unpaired:
            print(f"NOTE  {mode} {corner}: {len(unpaired)} pins timed in one session only, first {unpaired[0]}")
        verdict.check(len(placements) == CHANNELS,
                      f"{mode} {corner}: view and flat hold paired at {len(placements)} of {CHANNELS} placements")
        for placement in sorted(placements):
            pairs = sorted(placements[placement])
            print(f"{mode:6} {corner:6} {placement:9} {len(pairs):5d} {min(pair[2] for pair in pairs):10.1f} "
                  f"{min(pair[3] for pair in pairs):10.1f} {pairs[-1][0]:13.1f} {pairs[-1][1]:24} {pairs[0][0]:7.1f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing report of one mode and corner, its .log beside it")
    parser.add_argument("--view", action="append", default=[],
                        help="report of the top timed through the partition's timing view")
    parser.add_argument("--signoff", action="store_true",
                        help="also require extracted parasitics and propagated clocks")
    arguments = parser.parse_args()

    reports = {}
    views = {}
    try:
        for path in arguments.reports:
            report = read_report(path)
            report["sdc_messages"] = sdc_messages(path)
            reports[(report["mode"], report["corner"])] = report
        for path in arguments.view:
            report = read_report(path, view=True)
            views[(report["mode"], report["corner"])] = report
    except Unreadable as error:
        print(f"FAIL  cannot judge flat timing: {error}")
        return 2

    verdict = Verdict()
    for mode in MODES:
        for corner in CORNERS:
            verdict.check((mode, corner) in reports, f"report of mode {mode} at the {corner} corner")
        verdict.check((mode, "fast") in views, f"report of mode {mode} through the partition views at the fast corner")

    print_summary(reports)

    for (mode, corner), report in sorted(reports.items()):
        name = f"{mode} {corner}"
        print(f"read {report['path']}: netlists {report['netlists']}")
        print(f"      parasitics {report['parasitics']}, commit {report.get('commit', '-')}")
        for source in report["sources"]:
            print(f"      copy {source[0]} of {source[1]}")
        for clock, value in sorted(report["mean_arrival"].items()):
            print(f"      port budgets count from the mean {clock} arrival, {value:.1f} ps")
        if report["parasitics"].startswith("estimated"):
            print(f"NOTE  {name}: parasitics estimated from placement, not extracted")
        if report["clocks"].startswith("ideal"):
            print(f"NOTE  {name}: {report['clocks']}")
        if arguments.signoff:
            verdict.check(report["parasitics"].startswith("extracted"), f"{name}: extracted parasitics at every level")
            verdict.check(report["clocks"] == "propagated", f"{name}: propagated clocks behind trees at every level")
        verdict.check(report["channels"] == CHANNELS, f"{name}: {report['channels']} channels linked with their parasitics")
        verdict.check(not report["sdc_messages"],
                      f"{name}: the top's SDC reads flat without warnings ({len(report['sdc_messages'])})")
        for message in report["sdc_messages"][:5]:
            print(f"      {message}")
        verdict.check(report["unannotated_loaded"] == 0,
                      f"{name}: {report['unannotated_loaded']} loaded nets without parasitics")
        for pin in report["unannotated"][:5]:
            print(f"      {pin}")
        for text in report["check_setup"]:
            print(f"INFO  {name}: check_setup: {text}")
        if report["check_setup_items"]:
            print(f"      {' '.join(report['check_setup_items'][:12])}")
        for check in ("setup", "hold"):
            worst, total = report[check]
            verdict.check(worst >= 0.0, f"{name}: {check} WNS {worst:.1f} ps, TNS {total:.1f} ps")
        for (delay, group), values in report["groups"].items():
            if values is not None and values[2]:
                verdict.check(False, f"{name}: {'setup' if delay == 'max' else 'hold'} of path group {group}: "
                                     f"{values[2]} failing endpoints, WNS {values[0]:.1f} ps")
        for side, text in (("into", "top stations to partition port registers"),
                           ("outof", "partition port registers to top stations")):
            path = report["boundary"][side]
            if path is None:
                verdict.check(False, f"{name}: no timed path from {text}")
                continue
            verdict.check(path[0] >= 0.0, f"{name}: worst hold from {text} {path[0]:.1f} ps ({path[1]} -> {path[2]})")
        print()

    print_classes(reports, verdict)
    print_view_differences(reports, views, verdict)

    if verdict.misses:
        print(f"FLAT TIMING FAIL: {len(verdict.misses)} missed")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
