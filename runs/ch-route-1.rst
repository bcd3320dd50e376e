ch-route-1: first routed channel partition and its first whole sign-off run
===========================================================================

The partition was taken from the six-engine netlist (35,180 cells) through the clock tree,
routing and the GDS merge at the layout commits up to 231ad7e, then signed off whole on that
layout.

.. image:: images/sde_channel_final.png
   :width: 360
   :alt: routed channel partition, banks in the north half, engines below

Clock tree
----------

The first trees missed both clock limits. With stock settings the registers saw 207 to 286 ps of
insertion and 79 ps of skew, because each of the 30 clock gates cost a whole level at ICGx1 and
the nine RAM clock pins sat on a separate macro tree. We upsized the gates to ICGx5, bounded the
leaves to 40 pins within 20 um, took the RAM clock pins off the net before the tree was built and
gave each its own buffer from the nearest ungated leaf afterwards. Scan chains, stitched by
location before the tree, crossed leaves and drew 4,606 hold endpoints; ordering them leaf by leaf
after the tree halved that.

Routing
-------

Double width and spacing on every clock net overflowed M6 by 1,574 edges and left four M4 spacing
markers where the bank rows abut. The rule now covers the 96 nets above the leaves and the RAM
clock nets, the bank rows stand 1.08 um apart, and the global router gets the full capacity of M5
and M6, which carry no cell pins. A second global route after the repair clears the last edge
over capacity.

Results
-------

==========================  ===============  =============  ====================
Figure                      trial tree       this run       limit
==========================  ===============  =============  ====================
setup, SS                   +20.1 ps         +25.9 ps       0
hold, FF                    +7.3 ps          +11.8 ps       0
insertion (mean)            192 to 291 ps    204 ps         250 ps in partition
skew                        99 ps            48.7 ps        60 ps
clock slew                                   56.0 ps        60 ps
hold buffers                777              4,339 (5.2%)   7% of cell area
SLVT share                  8.6%             9.0%           28%
utilization                 51.7%            61.2%          62%
global route overflow                        0
router DRC                                   0
==========================  ===============  =============  ====================

Excerpt of the whole sign-off run::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl, routing, slack, clocks, electrical, sdc, constrained, exceptions, drc, mutants
    FAIL  gatesim      8 of 16 items passed
            fail final/test=workload: ... WORDS_WRITTEN reads 2272, expected 2304
    FAIL  structure    5 of 6 items passed
            fail unread_input: ... cfg_wdata[28], cfg_wdata[29], cfg_wdata[30], cfg_wdata[31]
    ERROR power, ir    the workload test=workload fails on the final netlist
    figures: setup_slack_ns=0.025867 hold_slack_ns=0.011831 cell_area_um2=6680.2 encode_rate_ratio=0.99209

The four data bits that no register stores are now allowed with their reason. The routed netlist
fails every bench run in gate-level simulation while the synthesized one passes, although the two
are proved equal: one segment's descriptor is lost in each run. Power and drop wait on that run.
The cause is open and listed in ``signoff/pending``.

Not checked here: the drop with the real bump sources, and timing of the partition in its eight
placements, which the flat run at the top covers.
