#!/usr/bin/env python3
"""Drop at each partition's supply node, as the sign-off drop check's voltage files give it, for
one or more runs of that check side by side."""
import argparse
import csv
import re
import sys

PARTITION = re.compile(r"u_ch\d+")


def read_drops(folder, net, volts):
    path = f"{folder}/ir/{net}.voltage.csv"
    drops = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if PARTITION.fullmatch(row["Instance"]):
                voltage = float(row["Voltage"])
                drops[row["Instance"]] = volts - voltage if net == "VDD" else voltage
    if not drops:
        raise ValueError(f"{path}: no partition node")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "FOLDER"),
                        help="a label and the out folder of a run of the drop check")
    parser.add_argument("--volts", type=float, default=0.7)
    arguments = parser.parse_args()

    columns = []
    try:
        for label, folder in arguments.run:
            for net in ("VDD", "VSS"):
                columns.append((f"{net}, {label}", read_drops(folder, net, arguments.volts)))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    names = sorted(set().union(*(drops for _, drops in columns)), key=lambda name: int(name[4:]))
    print("partition  " + "  ".join(f"{title:>22}" for title, _ in columns))
    for name in names:
        cells = []
        for _, drops in columns:
            if name not in drops:
                print(f"FAIL  {name} is missing from a run")
                return 1
            cells.append(f"{drops[name] * 1000:8.2f} mV {100 * drops[name] / arguments.volts:6.3f}%")
        print(f"{name:<9}  " + "  ".join(f"{cell:>22}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
