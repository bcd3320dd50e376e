#!/usr/bin/env python3
import argparse
import sys

INSERTION_MAX_PS = 650.0
PARTITION_SKEW_MAX_PS = 60.0
HIERARCHY_SKEW_MAX_PS = 120.0
PORT_SPREAD_MAX_PS = 30.0
SLEW_MAX_PS = 60.0
CORNERS = ("slow", "fast")

# Groups that every report must fill, per clock. Partition groups must be filled in every partition.
TOP_GROUPS = {"clk_core": ("west_port", "east_port", "trigger", "station"), "clk_fabric": ("register_port",)}
PARTITION_GROUPS = ("flop", "bank_ram", "playlist_ram", "clock_gate")
GROUP_ORDER = ("west_port", "east_port", "trigger", "station", "register_port", "top_other", "fabric_other",
               "flop", "bank_ram", "playlist_ram", "clock_gate")
GROUP_TEXT = {
    "west_port": "west port registers", "east_port": "east port registers", "trigger": "trigger path",
    "station": "top stations", "register_port": "register port registers", "top_other": "other top registers",
    "fabric_other": "other fabric registers", "flop": "partition flops", "bank_ram": "bank RAM clock pins",
    "playlist_ram": "playlist RAM clock pin", "clock_gate": "clock gates",
}
TOP_INTERFACES = ("samples", "bitstream", "trigger", "register_port")
PARTITION_INTERFACES = ("samples", "bitstream", "trigger", "register_bus", "reset")
# The trunk and H-tree that the floorplan places, by instance name; the rest are the tap trees.
DESIGNED = ("_trunk_buf_", "_htree_buf", "_branch_buf_", "_leaf_buf_", "_pad_buf_", "_tap_buf_")


class Unreadable(Exception):
    pass


class Sink:
    def __init__(self, clock, group, level, early, late, slew, buffers, pin):
        self.clock, self.group, self.level, self.pin = clock, group, level, pin
        self.early, self.late, self.slew, self.buffers = early, late, slew, buffers
        self.middle = (early + late) / 2


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    report = {"path": path, "sinks": [], "roots": {}, "buffers": [], "partition_pins": [], "interfaces": {},
              "port_registers": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("corner", "sdc", "commit"):
                report[key] = words[1]
            elif key in ("parasitics", "netlists"):
                report[key] = line.split(None, 1)[1]
            elif key in ("channels", "unclocked"):
                report[key] = int(words[1])
            elif key == "root":
                report["roots"][words[1]] = (words[2], *map(float, words[3:6]))
            elif key == "buffer":
                report["buffers"].append((words[1], words[2], words[3], *map(float, words[4:10])))
            elif key == "partition_pin":
                report["partition_pins"].append((words[1], words[2], *map(float, words[3:6])))
            elif key == "sink":
                early, late, slew = map(float, words[4:7])
                report["sinks"].append(Sink(words[1], words[2], words[3], early, late, slew, int(words[7]), words[8]))
            elif key == "interface":
                report["interfaces"][words[1]] = int(words[2])
                report["port_registers"].setdefault(words[1], [])
            elif key == "port_register":
                report["port_registers"].setdefault(words[1], []).append(words[2])
            elif key == "end":
                report["end"] = True
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: cannot parse '{line}'")
    missing = [key for key in ("corner", "sdc", "parasitics", "netlists", "channels", "unclocked", "end")
               if key not in report]
    missing += [f"root of {clock}" for clock in TOP_GROUPS if clock not in report["roots"]]
    if missing:
        raise Unreadable(f"{path}: incomplete report, no {', '.join(missing)}")
    if not any(sink.clock == "clk_core" for sink in report["sinks"]):
        raise Unreadable(f"{path}: no clock sinks of clk_core")
    return report


class Verdict:
    def __init__(self):
        self.misses = []

    def check(self, passed, text, quiet=False):
        if not (passed and quiet):
            print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.misses.append(text)
        return passed


def spread(values):
    return max(values) - min(values)


def summary(sinks):
    middles = [sink.middle for sink in sinks]
    return (f"{len(sinks):6d} {min(middles):7.1f} {sum(middles) / len(middles):7.1f} {max(middles):7.1f} "
            f"{spread(middles):6.1f} {max(sink.late for sink in sinks):7.1f} {max(sink.slew for sink in sinks):6.1f}")


def print_tree(report, clock):
    name, early, late, slew = report["roots"][clock]
    print(f"      {clock} tree (ps; arrival early:late, slew)")
    print(f"      root at port {name}: {early:.1f}:{late:.1f}, slew {slew:.1f}")
    buffers = [entry for entry in report["buffers"] if entry[0] == clock]
    # A small tree is listed whole, a large one by its designed buffers and a summary of the rest.
    designed = [entry for entry in buffers if len(buffers) <= 20 or any(part in entry[1] for part in DESIGNED)]
    for _, name, cell, in_early, in_late, in_slew, out_early, out_late, out_slew in designed:
        print(f"      {name:28} {cell:20} in {in_early:6.1f}:{in_late:6.1f} slew {in_slew:5.1f}   "
              f"out {out_early:6.1f}:{out_late:6.1f} slew {out_slew:5.1f}")
    others = [entry for entry in buffers if entry not in designed]
    if others:
        worst = max(others, key=lambda entry: max(entry[5], entry[8]))
        print(f"      tap trees: {len(others)} buffers, outputs {min(entry[6] for entry in others):.1f} to "
              f"{max(entry[7] for entry in others):.1f}, worst slew {max(worst[5], worst[8]):.1f} at {worst[1]}")
    pins = [entry for entry in report["partition_pins"] if entry[0] == clock]
    for _, pin, early, late, slew in pins:
        print(f"      partition pin {pin:14} {early:6.1f}:{late:6.1f} slew {slew:5.1f}")
    if pins:
        middles = [(entry[2] + entry[3]) / 2 for entry in pins]
        print(f"      partition pins: mean {sum(middles) / len(middles):.1f}, spread {spread(middles):.1f}")


def judge_clock(report, clock, verdict, corner):
    sinks = [sink for sink in report["sinks"] if sink.clock == clock]
    print()
    print_tree(report, clock)
    if not sinks:
        verdict.check(False, f"{corner}: no sinks of {clock}")
        return

    # groups
    groups = {}
    for sink in sinks:
        groups.setdefault(sink.group, {}).setdefault(sink.level, []).append(sink)
    levels = sorted({sink.level for sink in sinks}, key=lambda name: (name != "top", name))
    partitions = [level for level in levels if level != "top"]
    print(f"      {clock} sink groups (ps; arrivals midway between early and late, latest is the late arrival)")
    print(f"      {'group':24} {'level':6} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} "
          f"{'latest':>7} {'slew':>6}")
    for group in sorted(groups, key=lambda name: GROUP_ORDER.index(name) if name in GROUP_ORDER else 99):
        members = groups[group]
        for level in sorted(members, key=lambda name: (name != "top", name)):
            print(f"      {GROUP_TEXT.get(group, group):24} {level:6} {summary(members[level])}")
        if len(members) > 1:
            print(f"      {GROUP_TEXT.get(group, group):24} {'all':6} "
                  f"{summary([sink for level in members for sink in members[level]])}")
    for group in TOP_GROUPS.get(clock, ()):
        count = len(groups.get(group, {}).get("top", []))
        verdict.check(count > 0, f"{corner}: {clock} {GROUP_TEXT[group]}: {count} sinks", quiet=True)
    if clock == "clk_core":
        verdict.check(len(partitions) == report["channels"] and len(partitions) > 0,
                      f"{corner}: clk_core sinks in {len(partitions)} of {report['channels']} partitions")
        for group in PARTITION_GROUPS:
            for level in partitions:
                count = len(groups.get(group, {}).get(level, []))
                verdict.check(count > 0, f"{corner}: {GROUP_TEXT[group]} in {level}: {count} sinks", quiet=True)

    # Every clock pin of every group is held to the one slew limit, at both corners.
    print(f"      {clock} clock pin slew by sink group (ps, worse edge; at most {SLEW_MAX_PS:.0f} ps)")
    print(f"      {'group':24} {'sinks':>6} {'over':>6} {'worst':>7}  pin")
    passed = True
    for group in sorted(groups, key=lambda name: GROUP_ORDER.index(name) if name in GROUP_ORDER else 99):
        text = GROUP_TEXT.get(group, group)
        members = [sink for level in groups[group] for sink in groups[group][level]]
        worst = max(members, key=lambda sink: sink.slew)
        over = sum(1 for sink in members if sink.slew > SLEW_MAX_PS)
        print(f"      {text:24} {len(members):6d} {over:6d} {worst.slew:7.1f}  {worst.pin}")
        passed &= verdict.check(over == 0, f"{corner}: {clock} {text}: slew {worst.slew:.1f} ps at {worst.pin}, "
                                           f"{over} of {len(members)} pins over {SLEW_MAX_PS:.0f} ps", quiet=True)
    if passed:
        worst = max(sinks, key=lambda sink: sink.slew)
        verdict.check(True, f"{corner}: {clock} clock pin slew {worst.slew:.1f} ps at {worst.pin} "
                            f"(at most {SLEW_MAX_PS:.0f} ps in every sink group)")

    # A tree is built at a level when every sink there has a buffer of that level on its clock path.
    timed = [sink for sink in sinks if sink.group != "clock_gate"]
    for level in levels:
        untreed = sum(1 for sink in timed if sink.level == level and sink.buffers == 0)
        if untreed:
            verdict.check(False, f"{corner}: no clock tree at {level}: {untreed} of "
                                 f"{sum(1 for sink in timed if sink.level == level)} {clock} sinks have no buffer of "
                                 f"their own level; insertion and skew need built trees at both levels")
    if any(sink.buffers == 0 for sink in timed):
        return

    # Insertion counts the late arrival, derate included. Skew compares the arrivals midway between
    # early and late, so that the derate, which the timing checks already carry, is not counted again.
    # Clock gates are no sinks of the tree and count in neither.
    latest = max(timed, key=lambda sink: sink.late)
    verdict.check(latest.late <= INSERTION_MAX_PS,
                  f"{corner}: {clock} insertion delay {latest.late:.1f} ps at {latest.pin} "
                  f"(at most {INSERTION_MAX_PS:.0f} ps)")
    for level in partitions:
        skew = spread([sink.middle for sink in timed if sink.level == level])
        verdict.check(skew <= PARTITION_SKEW_MAX_PS,
                      f"{corner}: {clock} skew inside {level} {skew:.1f} ps (at most {PARTITION_SKEW_MAX_PS:.0f} ps)")
    skew = spread([sink.middle for sink in timed])
    verdict.check(skew <= HIERARCHY_SKEW_MAX_PS,
                  f"{corner}: {clock} skew across the hierarchy {skew:.1f} ps "
                  f"(at most {HIERARCHY_SKEW_MAX_PS:.0f} ps)")


def interface_text(key):
    parts = key.split(":")
    if parts[0] == "top":
        return f"top {parts[1]} ports"
    if len(parts) == 3:
        return f"top registers at {parts[0]} {parts[1]}"
    return f"{parts[0]} {parts[1]} port registers"


def judge_interfaces(report, verdict, corner):
    arrivals = {}
    for sink in report["sinks"]:
        arrivals.setdefault(sink.pin, sink)
    print()
    print("      port registers by interface (ps; arrivals midway between early and late)")
    print(f"      {'interface':40} {'clock':10} {'regs':>5} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}")
    partitions = sorted({sink.level for sink in report["sinks"] if sink.level != "top"})
    expected = [f"top:{name}" for name in TOP_INTERFACES]
    expected += [f"{partition}:{name}{side}" for partition in partitions for name in PARTITION_INTERFACES
                 for side in ("", ":top")]
    absent = [key for key in expected if key not in report["interfaces"]]
    verdict.check(not absent, f"{corner}: port registers listed for {len(expected) - len(absent)} of "
                              f"{len(expected)} interfaces{'' if not absent else ', none for ' + ' '.join(absent[:4])}")
    for key, declared in report["interfaces"].items():
        found = [arrivals[pin] for pin in report["port_registers"][key] if pin in arrivals]
        text = interface_text(key)
        if not found or len(found) != declared:
            verdict.check(False, f"{corner}: {text}: {len(found)} of {declared} registers with a clock arrival")
            continue
        middles = [sink.middle for sink in found]
        width = spread(middles)
        passed = verdict.check(width <= PORT_SPREAD_MAX_PS,
                               f"{corner}: {text}: spread {width:.1f} ps (at most {PORT_SPREAD_MAX_PS:.0f} ps)",
                               quiet=True)
        print(f"      {text:40} {found[0].clock:10} {len(found):5d} {min(middles):7.1f} "
              f"{sum(middles) / len(middles):7.1f} {max(middles):7.1f} {width:7.1f}{'' if passed else '  over'}")


def judge(report, verdict, signoff):
    corner = report["corner"]
    counts = {}
    for sink in report["sinks"]:
        counts[sink.clock] = counts.get(sink.clock, 0) + 1
    print(f"read {report['path']}: corner {corner}, "
          f"{', '.join(f'{count} sinks of {clock}' for clock, count in sorted(counts.items()))}")
    print(f"      netlists {report['netlists']}")
    print(f"      parasitics {report['parasitics']}, commit {report.get('commit', '-')}")
    if report["parasitics"].startswith("estimated"):
        print(f"NOTE  {corner}: parasitics estimated from placement, not extracted")
    if signoff:
        verdict.check(report["parasitics"].startswith("extracted"), f"{corner}: extracted parasitics at every level")
    if report["unclocked"]:
        print(f"NOTE  {corner}: {report['unclocked']} register clock pins reached by no clock")
    for clock in TOP_GROUPS:
        judge_clock(report, clock, verdict, corner)
    judge_interfaces(report, verdict, corner)
    print()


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
