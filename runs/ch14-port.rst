ch14-port: the 1.4 partition's first layouts and its port registers' clock arrival
====================================================================================

Release 1.4 keeps the top's layout, whose tree was balanced against release 1.3's clock arrival at
the partition's port registers, so each port register must stay within 5 ps of release 1.3's
arrival at SS and FF (design review DR-22). The check is ``make port-clock``: the released top's
netlist and SPEF with each partition's netlist and SPEF at all eight placements, timed flat in one
session a corner, early and late rise arrival at the 221 port registers of each placement (1,768
registers, 3,536 register-corner pairs). The runs below were made at the commits named, with six
or eight threads; ``ch14-port-*`` layouts were made in scratch build folders with the same make
targets (``make sde_channel_1_4-views CH14_BUILD=...``).

Runs
----

============  ===================================================  ============  ============  ======
Run           Port register leaves                                 SS early      FF early      Misses
                                                                   mean (sd) ps  mean (sd) ps
============  ===================================================  ============  ============  ======
ch14-power-1  the tree builder's, as release 1.3                   +16.9 (4.1)   +7.6 (3.1)    3,269
ch14-port-1   own leaves at the 1.3 leaf places, nearest 12 taps,  +13.2 (4.4)   +3.0 (3.0)    2,008
              three drives, one pass
ch14-port-2   eight drives, three rounds                           +9.3 (2.9)    +2.5 (4.9)    2,210
ch14-port-3   aim moved by the routing shift of ch14-port-2,       +2.7 (6.4)    +0.3 (4.7)    1,504
              taps ranked over the whole tree
ch14-port-4   wires estimated again after each choice, two rounds  +2.1 (5.8)    +0.7 (6.0)    1,876
============  ===================================================  ============  ============  ======

(The late arrivals follow the early ones within 2 ps in the mean.) ``ch14-power-1`` is the first
1.4 layout, whose power run met the goal (run record ``ch14-power``).

Cause
-----

With 57 more gates, each with a leaf tree behind it, the tree builder's tree came out one level
deeper (seven levels against six, 585 buffers against 337) and every sink later: the earliest gate
pins arrive at 107.8 ps against 92.8 ps at SS, the port registers at depth 6 in place of 5. The
builder balances every branch to the slowest, so the port registers followed.

The port registers now keep their 1.3 places and get their own leaves. The targets are the release
1.3 partition's arrivals at its clock tree stage, with the wires estimated as the tree builder
estimates them (``port_targets.tcl``). On ``ch14-port-2`` routing moved the 1.3 port registers by
-5.1 ps (SS) and -2.3 ps (FF) from those estimates and the 1.4 leaves by -0.2 ps and +1.0 ps, each
with a spread of 1.2 to 1.8 ps, so the leaves aim 4.9 ps and 3.3 ps earlier from ``ch14-port-3``
on. That brought the means to within 3 ps.

What limits it: a group's arrival has to meet its target at both corners at once, and the taps and
eight drives on offer give points that miss one corner or the other by 2 to 11 ps at the estimate
stage (``port tree:`` lines of the flow's clock tree log), and routing adds a spread of about 2 ps.
The ratio of cell to wire delay differs between the 1.3 paths (four buffers above a loaded leaf)
and the 1.4 leaves, so the SS and FF misses do not move together.

``ch14-port-3`` searched with the parasitics of the last net tried, not of the net kept; the final
measurement there read up to 27 ps at the estimate stage. ``ch14-port-4`` estimates the wires again
after each choice.

Next
----

Not closed. A leaf that copies the release 1.3 leaf whole, with the same driver and the loads of
its other registers as dummy loads, and a tap matched at the leaf's input, would leave only the
tree above it to match; a second buffer stage with its own drive would give a finer choice of
points. Neither was tried in this session.
