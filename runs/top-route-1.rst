top-route-1: the top routed with the designed clock trunk
=========================================================

The top was taken from the routed channel's views (its database of 23:31) through its designed
clock tree, routing and the GDS merge with the channel's GDS, at the layout commits up to b6e7787.

.. image:: images/sde_top_final.png
   :width: 480
   :alt: routed top, eight partitions around the spine, east strip and PLL keep-out

Clock tree
----------

The trunk is four BUFx16f repeaters about 124 um apart, north from the south-east pin and west
along the spine's centre line, into an H-tree of BUFx24 whose leaves sit at the column centres and
feed the partition pins above and below. Clock nets are on M6 and M7 at double width and spacing.
The top's own registers hang on five taps, one a column and one for the east strip, each trimmed
at FF to the partition pin latency plus the partition's own latency to its port registers.

Trimming on placement estimates left the east tap 17 ps early and the west tap 11 ps late after
extraction, and hold failed by 10.1 ps on 128 west sample inputs. The trim is now read from a
trial global route, and every tap lands within -9.4 to +1.5 ps of the partition port registers at
FF. The scan ports no longer need the two-cycle exception of the placed runs: their pins leave the
south edge below each column and each channel scan net has one buffer beside its partition pin.

Results
-------

======================================  ==========  ===========  ==========
Figure                                  run A       this run     limit
======================================  ==========  ===========  ==========
setup, SS                               +23.0 ps    +73.5 ps     0
hold, FF                                -13.5 ps    +2.3 ps      0
root to partition pins, SS (mid)                    316.1 ps     330 ps
spread over the eight pins, SS                      5.0 ps
flat insertion, SS                                  575.6 ps     650 ps
flat skew across the hierarchy, SS                  92.7 ps      120 ps
flat skew inside a partition, SS                    47.9 ps      60 ps
hold buffers, share of top cell area    7.0%        4.3%         7%
SLVT share                                          3.6%         28%
global route overflow                   0           0
router DRC                              0           0
======================================  ==========  ===========  ==========

Excerpt of the sign-off command's layout and timing checks on this run::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  placement, macros, grid
    figures: setup_slack_ns=0.073461 hold_slack_ns=0.002254

Flat timing across both levels gave +18.7 ps of setup at SS and +7.6 ps of hold at FF, with
+46.5 ps from the stations to the partition port registers at FF.

Open after this run: the top's own flops are not scan flops yet, hold at FF has only 2.3 ps in
hand, the late derated arrival at the partition pins is 338 to 340 ps against the 330 ps share
(the mid figure meets it), and DRC, LVS, power and drop were not run at the top.
