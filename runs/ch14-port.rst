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

The top's targets on ch14-port-4's layout
-----------------------------------------

The same leaves, rebuilt by make at eight threads (identical figures), were timed with the
released top (``make r14-targets``) and signed off alone:

* The port registers sit about 20 ps earlier than the rest of the 1.4 partition, whose tree stays
  a level deeper, so the skew inside each partition reads 98.6 ps at SS against 60 ps, and the
  insertion to the latest RAM clock pin 663.4 ps against 650 ps.
* The leaves that the search picked include BUFx3 to BUFx6f drives, whose port register pins reach
  65.9 ps of slew at SS against 60 ps: lighter leaves, which design review R-10 and DR-22 rule
  out.
* Flat setup missed by 4.6 ps at SS, the partition's hold buffers came to 7.05% of its cell area,
  and the partition's own sign-off missed hold by 0.54 ps at FF (a gated bank input register to
  its RAM's data pin); it read 17.182 mW for the goal's figure.

The first layout, timed the same way, passed flat timing (setup +8.2 ps at SS, hold +9.2 ps at FF,
67.6 ps of hold from the top's stations to the port registers), hold buffers (6.34%), insertion
(612.6 ps) and skew (59.0 ps inside a partition, 69.4 ps across the levels), and missed only the
clock pin slew at 112 engine pins (60.9 ps at SS).

The port register leaves were therefore taken out of the flow again (their scripts are in commit
da8a3d3, flow/sde_channel_1_4/); the 1.4 partition is the tree builder's with the changes of run
record ``ch14-power``, and the port register window stays open.

Port registers at their release 1.3 places alone (ch14-port-5)
---------------------------------------------------------------

On ch14-route-1, the release 1.4 partition, the sample port registers and their input buffers sit
about 65 um from their pins on the south edge (``input103`` at (10.3, 66.7) um against (10.0, 1.4)
in release 1.3), so the 1.4 abstract gives ``smp_data`` pins up to 15.6 fF against 0.63 fF, and the
top's drivers reach 0.757 ns of slew at SS on 91 pins (the top's ``electrical`` check, run record
``ch14-power``). A scratch layout of the same flow with only the port register placement of
ch14-port-4 (fixed at their 1.3 places before global placement, the tree builder's leaves; overlay
and scripts outside the project, from commit da8a3d3) brought the input buffers back beside the
pins (``input103`` at (10.1, 1.6) um), met the flow's timing (setup +9.8 ps at SS, hold +36.5 ps at
the slow corner's report) with a partition skew of 65.1 ps at SS, and left the port registers
+8.7 ps (SS) and +2.5 ps (FF) late on average with a spread of 7 to 13 ps (2,340 misses).

Next
----

Not closed. The port registers need their release 1.3 places (for the top's input slew as much as
for their clock), and the window needs a 1.4 tree no deeper than release 1.3's, not leaves of their
own for the port registers: the gates driven from a branch of their own near the root (design review
DR-22's levels above the leaves), so that the tree builder need not pad the ungated registers, or a
scripted ECO on the routed partition that moves each port register group by its measured
difference, with the leaves kept at BUFx16f. Neither was tried in this session.
