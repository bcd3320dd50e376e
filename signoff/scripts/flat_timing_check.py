#!/usr/bin/env python3

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHANNELS = 8


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    report = {"path": path, "boundary": {}, "check_setup": [], "check_setup_items": [], "unannotated": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("mode", "corner", "sdc"):
                report[key] = words[1]
            elif key in ("netlists", "parasitics", "clocks"):
                report[key] = line.split(None, 1)[1]
            elif key == "channels":
                report["channels"] = int(words[1])
            elif key in ("setup", "hold"):
                report[key] = (float(words[1]), float(words[2]))
            elif key == "boundary_hold":
                report["boundary"][words[1]] = None if words[2] == "none" else (float(words[2]), words[3], words[4])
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
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: cannot parse '{line}'")
    needed = ("mode", "corner", "sdc", "netlists", "parasitics", "clocks", "channels", "setup", "hold",
              "unannotated_loaded", "end")
    missing = [key for key in needed if key not in report]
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

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.misses.append(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing report of one mode and corner, its .log beside it")
    parser.add_argument("--signoff", action="store_true",
                        help="also require extracted parasitics and propagated clocks")
    arguments = parser.parse_args()

    reports = {}
    try:
        for path in arguments.reports:
            report = read_report(path)
            report["sdc_messages"] = sdc_messages(path)
            reports[(report["mode"], report["corner"])] = report
    except Unreadable as error:
        print(f"FAIL  cannot judge flat timing: {error}")
        return 2

    verdict = Verdict()
    for mode in MODES:
        for corner in CORNERS:
            verdict.check((mode, corner) in reports, f"report of mode {mode} at the {corner} corner")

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

    for (mode, corner), report in sorted(reports.items()):
        name = f"{mode} {corner}"
        print(f"read {report['path']}: netlists {report['netlists']}")
        print(f"      parasitics {report['parasitics']}")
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
        for side, text in (("into", "top stations to partition port registers"),
                           ("outof", "partition port registers to top stations")):
            path = report["boundary"][side]
            if path is None:
                verdict.check(False, f"{name}: no timed path from {text}")
                continue
            verdict.check(path[0] >= 0.0, f"{name}: worst hold from {text} {path[0]:.1f} ps ({path[1]} -> {path[2]})")

    if verdict.misses:
        print(f"FLAT TIMING FAIL: {len(verdict.misses)} missed")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
