#!/usr/bin/env python3
"""Current into each partition in a drop run of the sign-off command: the sum of the solve's branch
currents between M6 and M7 inside each partition's outline, where its pin straps meet the top's grid.
Arguments: the run's out folder and the top's DEF."""
import csv, re, sys
run, deff = sys.argv[1], sys.argv[2]
parts = {}
for m in re.finditer(r"- (u_ch\d) sde_channel \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", open(deff).read()):
    x, y = int(m.group(2)) / 1000, int(m.group(3)) / 1000
    parts[m.group(1)] = (x, y, x + 150, y + 140)
for rail in ("VDD", "VSS"):
    total = {p: 0.0 for p in parts}
    with open(f"{run}/ir/{rail}.current.csv") as f:
        rows = csv.reader(f); next(rows)
        for l0, x0, y0, l1, x1, y1, cur in rows:
            if {l0, l1} != {"M6", "M7"}:
                continue
            x, y = float(x0), float(y0)
            for p, (a, b, c, d) in parts.items():
                if a <= x <= c and b <= y <= d:
                    total[p] += float(cur)
    print(rail, " ".join(f"{p} {total[p]*1e3:.1f} mA" for p in sorted(total)))
