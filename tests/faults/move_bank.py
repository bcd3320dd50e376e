#!/usr/bin/env python3
# deliberate test bug: bank 0 of a copy of the partition's DEF one placement site (54 nm) east
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"^( *- g_bank\\\[0\\\]\.u_bank\.u_ram \S+ \+ \w+ \( )(-?\d+)", re.M)
moved, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 54}", text)
if count != 1:
    sys.exit(f"bank 0 found {count} times in {source}")
open(target, "w").write(moved)
