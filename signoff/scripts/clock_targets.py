#!/usr/bin/env python3
import argparse
import sys

INSERTION_MAX_PS = 650.0
PARTITION_SKEW_MAX_PS = 60.0
HIERARCHY_SKEW_MAX_PS = 120.0
CORNERS = ("slow", "fast")


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    report = {"path": path, "sinks": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] in ("corner", "sdc"):
                report[words[0]] = words[1]
            elif words[0] in ("parasitics", "netlists"):
                report[words[0]] = line.split(None, 1)[1]
            elif words[0] == "sink":
                level, kind = words[1], words[2]
                early, late, buffers = float(words[3]), float(words[4]), int(words[5])
                report["sinks"].append((level, kind, early, late, buffers, words[6]))
            elif words[0] == "end":
                report["end"] = True
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: cannot parse '{line}'")
    missing = [key for key in ("corner", "sdc", "parasitics", "netlists", "end") if key not in report]
    if missing:
        raise Unreadable(f"{path}: incomplete report, no {', '.join(missing)}")
    if not report["sinks"]:
        raise Unreadable(f"{path}: no clock sinks of clk_core")
    return report


class Verdict:
    def __init__(self):
        self.misses = []

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.misses.append(text)


def judge(report, verdict, signoff):
    corner = report["corner"]
    print(f"read {report['path']}: corner {corner}, {len(report['sinks'])} sinks of clk_core")
    print(f"      netlists {report['netlists']}")
    print(f"      parasitics {report['parasitics']}")
    if report["parasitics"].startswith("estimated"):
        print(f"NOTE  {corner}: parasitics estimated from placement, not extracted")
    if signoff:
        verdict.check(report["parasitics"].startswith("extracted"), f"{corner}: extracted parasitics at every level")

    levels = {}
    for sink in report["sinks"]:
        levels.setdefault(sink[0], []).append(sink)
    verdict.check("top" in levels and any(level.startswith("u_ch") for level in levels),
                  f"{corner}: sinks at the top and in the partitions ({', '.join(sorted(levels))})")

    # A tree is built at a level when every sink there has a buffer of that level on its clock path.
    untreed = {level: sum(1 for sink in sinks if sink[4] == 0) for level, sinks in levels.items()}
    for level, count in sorted(untreed.items()):
        if count:
            verdict.check(False, f"{corner}: no clock tree at {level}: {count} of {len(levels[level])} sinks have no "
                                 f"buffer of their own level; insertion and skew need built trees at both levels")
    if any(untreed.values()):
        return

    # Insertion counts the late arrival, derate included. Skew compares the arrivals midway between
    # early and late, so that the derate, which the timing checks already carry, is not counted again.
    latest = max(report["sinks"], key=lambda sink: sink[3])
    verdict.check(latest[3] <= INSERTION_MAX_PS,
                  f"{corner}: insertion delay {latest[3]:.1f} ps at {latest[5]} (at most {INSERTION_MAX_PS:.0f} ps)")
    print(f"      {'level':6} {'sinks':>6} {'macros':>6} {'earliest':>9} {'latest':>9} {'skew':>7}  (midway arrivals, ps)")
    middles = []
    for level in sorted(levels, key=lambda name: (name != "top", name)):
        times = [(sink[2] + sink[3]) / 2 for sink in levels[level]]
        middles += times
        macros = sum(1 for sink in levels[level] if sink[1] == "macro")
        print(f"      {level:6} {len(times):6d} {macros:6d} {min(times):9.1f} {max(times):9.1f} "
              f"{max(times) - min(times):7.1f}")
    for level in sorted(levels):
        if level == "top":
            continue
        times = [(sink[2] + sink[3]) / 2 for sink in levels[level]]
        skew = max(times) - min(times)
        verdict.check(skew <= PARTITION_SKEW_MAX_PS,
                      f"{corner}: skew inside {level} {skew:.1f} ps (at most {PARTITION_SKEW_MAX_PS:.0f} ps)")
    skew = max(middles) - min(middles)
    verdict.check(skew <= HIERARCHY_SKEW_MAX_PS,
                  f"{corner}: skew across the hierarchy {skew:.1f} ps (at most {HIERARCHY_SKEW_MAX_PS:.0f} ps)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat clock report of one corner")
    parser.add_argument("--signoff", action="store_true", help="also require extracted parasitics")
    arguments = parser.parse_args()

    try:
        reports = [read_report(path) for path in arguments.reports]
    except Unreadable as error:
        print(f"FAIL  cannot judge the clock tree: {error}")
        return 2

    verdict = Verdict()
    corners = [report["corner"] for report in reports]
    for corner in CORNERS:
        verdict.check(corner in corners, f"clock report at the {corner} corner")
    for report in reports:
        judge(report, verdict, arguments.signoff)

    if verdict.misses:
        print(f"CLOCK TARGETS FAIL: {len(verdict.misses)} missed")
        return 1
    print("CLOCK TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
