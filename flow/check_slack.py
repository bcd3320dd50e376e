#!/usr/bin/env python3
"""Fails on negative slack in the flow's timing reports unless signoff/pending lists it."""

import argparse
import pathlib
import re
import sys

FIGURE = re.compile(r"^(worst slack|wns|tns) (max|min) (-?[0-9.]+)\s*$")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    key = f"{args.level}.flow_slack"
    waived = key in pending_keys(pathlib.Path(args.pending))
    failed = False
    for report in args.reports:
        figures = []
        for line in pathlib.Path(report).read_text(errors="replace").splitlines():
            match = FIGURE.match(line.strip())
            if match:
                figures.append((f"{match[1]} {match[2]}", float(match[3])))
        if not figures:
            print(f"FAIL {report}: no slack figure found")
            failed = True
            continue
        for name, value in figures:
            if value < 0:
                state = "listed in pending" if waived else "FAIL"
                print(f"{state} {report}: {name} {value}")
                failed = failed or not waived
        print(f"read {report}: " + ", ".join(f"{name} {value}" for name, value in figures))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
