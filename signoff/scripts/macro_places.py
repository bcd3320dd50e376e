#!/usr/bin/env python3
"""The macros of two DEFs of one block: same instances, masters, places and orientations.

macro_places.py RELEASED.def CANDIDATE.def [--masters fakeram_256x64 fakeram7_64x28]
"""
import argparse
import re
import sys


def macros(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"MACRO PLACES FAIL: cannot read {path}: {error}")
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"MACRO PLACES FAIL: {path} has no COMPONENTS section")
    found = {}
    for entry in match.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            sys.exit(f"MACRO PLACES FAIL: {path}: macro {words[1]} is not placed")
        found[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released")
    parser.add_argument("candidate")
    parser.add_argument("--masters", nargs="+", default=["fakeram_256x64", "fakeram7_64x28"])
    args = parser.parse_args()
    released = macros(args.released, set(args.masters))
    candidate = macros(args.candidate, set(args.masters))
    if not released:
        sys.exit(f"MACRO PLACES FAIL: no macro of {' '.join(args.masters)} in {args.released}")
    misses = 0
    for name in sorted(set(released) | set(candidate)):
        old, new = released.get(name), candidate.get(name)
        if old != new:
            print(f"FAIL  {name}: {old or 'missing'} -> {new or 'missing'}")
            misses += 1
    if misses:
        print(f"MACRO PLACES FAIL: {misses} of {len(released)} macros differ between {args.released} and {args.candidate}")
        return 1
    print(f"MACRO PLACES PASS: {len(released)} macros at the same places and orientations in {args.released} "
          f"and {args.candidate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
