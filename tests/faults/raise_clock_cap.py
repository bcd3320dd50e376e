# deliberate test bug: one port register's clock pin node gets extra wire capacitance in a copy of the partition's SPEF
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("--register", default="smp_data_q[0]$_DFF_P_")
parser.add_argument("--pin", default="CLK")
parser.add_argument("--add-pf", type=float, default=0.01)
arguments = parser.parse_args()

# name map
lines = open(arguments.spef).read().split("\n")
index = None
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and words[1].replace("\\", "") == arguments.register:
        index = words[0]
        break
    if line.startswith("*D_NET"):
        break
if index is None:
    sys.exit(f"{arguments.spef}: no name map entry for {arguments.register}")

# clock pin node
node = f"{index}:{arguments.pin}"
net_line = None
for number, line in enumerate(lines):
    words = line.split()
    if line.startswith("*D_NET"):
        net_line = number
    elif len(words) == 3 and words[1] == node and net_line is not None:
        lines[number] = f"{words[0]} {node} {float(words[2]) + arguments.add_pf:g}"
        net = lines[net_line].split()
        lines[net_line] = f"*D_NET {net[1]} {float(net[2]) + arguments.add_pf:g}"
        print(f"{arguments.register}/{arguments.pin} ({node}) on net {net[1]}: {words[2]} pF -> "
              f"{float(words[2]) + arguments.add_pf:g} pF, net total {net[2]} -> {float(net[2]) + arguments.add_pf:g} pF")
        break
else:
    sys.exit(f"{arguments.spef}: no capacitance at {node}")
open(arguments.out, "w").write("\n".join(lines))
