Integration notes
=================

The chip takes Timbales-SDE as one top level, ``sde_top``, which contains eight placements of the
hardened partition ``sde_channel``. These notes give what integration needs of both: the partition
abstract and its budgets, the clock, the placements, power, scan and the views we hand over. The
ports and their behaviour are in the Timbales-SDE interface specification.

Partition abstract
------------------

================================ ==================================================================
Item                             Value
================================ ==================================================================
Size                             150 x 140 um
Signal pins                      244, all on the south edge, on M5, four tracks (0.192 um) apart,
                                 the bitstream pins eight
Pin order (west to east)         sample pins, then ``cfg_``, ``trig``, reset and scan, then
                                 bitstream pins, with ``clk_core`` at the centre of the edge
Routing layers                   M1 to M6, all obstructed over the block
Supply pins                      VDD and VSS straps on M6
Macros inside                    eight ``fakeram_256x64`` and one ``fakeram7_64x28``
================================ ==================================================================

The timing views are Liberty models of the routed partition, one for the slow corner (SS, 0.63 V,
100 C) and one for the fast corner (FF). The macros have typical timing only and carry twice the
cell derate in our constraints, so every figure that rests on them is an estimate.

Port budgets
~~~~~~~~~~~~

One budget set holds in all eight placements. Every partition port has 50% of the core period
(454.5 ps) outside the partition, for inputs and outputs alike, with a minimum of 0. The budget
counts from the mean clock arrival at the registers on that interface, and those registers lie
within 30 ps of their mean. Flat timing across both levels confirms the set.

Clock pin and latency
~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters each partition at the centre of its pin edge. The partition's tree balances its
flops and its nine macro clock pins from there, with at most 250 ps of insertion delay and at most
60 ps of skew. The abstract states the latency to the port registers. The top taps each station
and port register from its trunk and H-tree with a delay matched to the top's latency to the
partition pin plus that partition latency, because hold between stations and port registers at the
fast corner rests on the match. Root to partition pin is at most 330 ps, and skew across the
hierarchy at most 120 ps.

Placements
----------

The north row is placed R0 and the south row mirrored about the x axis, so each partition faces
the spine with its pin edge and one pin order. The floorplan snaps these origins to the site grid,
and the placement moves each by at most one M5 track so that the partition pins lie on the top's
M5 tracks.

========== ======= ====== =========== ==================
Instance   Column  Row    Orientation Origin (um)
========== ======= ====== =========== ==================
``u_ch0``  0       north  R0          5, 210
``u_ch1``  1       north  R0          165, 210
``u_ch2``  2       north  R0          325, 210
``u_ch3``  3       north  R0          485, 210
``u_ch4``  0       south  MX          5, 5
``u_ch5``  1       south  MX          165, 5
``u_ch6``  2       south  MX          325, 5
``u_ch7``  3       south  MX          485, 5
========== ======= ====== =========== ==================

The die is 710 x 355 um with the PLL keep-out of 60 x 45 um in its south-east corner, blocked for
placement and routing on M1 to M9. Channels between partitions are 10 um wide. The top routes
signals up to M7 and keeps M8 and M9 for power.

Power
-----

The partition's static drop is held to 1% of the supply inside its own grid, and the top grid to
2%, so the two add to the limit of 3% per rail. The top's M7 straps cross the partition's M6
supply pins and join them to the M8 and M9 mesh. The mesh is fed from a bump array on M9 at a
90 um pitch for each of VDD and VSS, derived from the partition's power density in the
specification, Power. The macro powers used for the drop (3.5 mW per bank, 0.8 mW for the
playlist) are estimates.

Scan
----

Each partition has eight scan chains, stitched by location after placement, with ``scan_in`` and
``scan_out`` on its pin edge. At the top, chain 8 c + k is chain k of channel c, and chains 64 to
71 are the top's own. No chain mixes ``clk_core`` and ``clk_fabric`` flops. Shift mode runs both
clocks at 10 ns with ``scan_en`` high. ``test_mode`` opens every clock gate and drives the core reset
from its pin, so its synchronizer does not stand in the way of capture. The fabric reset has no
synchronizer.

The six-engine partition has 9,059 scan flops, so its chains hold 1,132 or 1,133 flops each, as the
floorplan check counts them after stitching. The top's own 5,921 flops come to about 740 per top
chain. Loading the longest chain therefore takes about 11.3 us of shift.

Hand-off views
--------------

================================ ==================================================================
View                             Content
================================ ==================================================================
GDS                              ``sde_top`` with the eight partitions merged
LEF                              the partition abstract, and the top's own
Liberty                          the partition at the slow and the fast corner
Netlist                          the final Verilog netlist of each level
SPEF                             extracted parasitics of each level
SDC                              the constraints of each level, one file per mode (``func``,
                                 ``shift``)
Clock tree report                insertion delay and skew from the root to every flop and macro
                                 clock pin, flat across both levels
Flat timing                      setup at the slow corner and hold at the slow and fast corners,
                                 with extracted parasitics of both levels
================================ ==================================================================

The Makefile builds every view from a clean checkout. At the time of writing both levels are
synthesized and placed on their floorplans, and no layout has been signed off, so the clock, drop
and timing figures above are budgets and estimates until the runs record measured ones.
