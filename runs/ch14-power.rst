ch14-power: the 1.4 partition's power, clock and sign-off
=========================================================

The first layout of ``sde_channel_1_4`` (commit cd58525's patch, the partition's own settings, no
overlay change; ``make sde_channel_1_4-views``, eight threads), its power from the sign-off
command's power check (``signoff run signoff/sde_channel_1_4.toml --only power``, typical corner,
the workload at 0.909 ns) and its breakdown by the same script as run record ``power-baseline``.

Goal
----

============================  ==========  ==========  ==========
Figure (mW)                   1.3         1.4         Change
============================  ==========  ==========  ==========
cell_dynamic_power_mw         20.767      17.237      -3.530
  share of 1.3                100%        83.0%       goal 85%
power_mw                      77.429      73.896      -3.533
clock_power_mw                4.087       3.418       -0.669
sequential_power_mw           9.915       6.904       -3.011
combinational_power_mw        6.822       6.969       +0.147
leakage_power_mw              1.217       1.214       -0.003
============================  ==========  ==========  ==========

The goal is met with 0.415 mW in hand. The RAMs are unchanged (26.645 mW internal and switching
in both), so the whole saving is in the standard cells.

By class and unit
-----------------

======================================  ==========  ==========
Class (mW)                              1.3         1.4
======================================  ==========  ==========
Clock tree buffers and gates            4.084       3.413
Register clock pins                     6.532       3.459
Register data and internal              3.357       3.418
Combinational                           6.793       6.946
Standard cells                          20.767      17.237
======================================  ==========  ==========

==============================  ==========  ==========
Unit (mW)                       1.3         1.4
==============================  ==========  ==========
Scheduler                       2.761       2.399
Crossbar                        1.834       0.491
Replay reader and gearbox       0.685       0.152
Register block                  0.469       0.087
Engines 0 to 5 (each)           1.68-1.79   1.65-1.76
Port registers and top          0.551       0.573
Clock tree (all units)          4.084       3.413
==============================  ==========  ==========

The 57 gates took 3.07 mW off the register clock pins and 0.67 mW off the tree, against the
breakdown's estimate of 4.09 mW before the gates' own cost; the new gates and leaves cost about
0.2 mW of that, and the combinational power rose 0.15 mW with the new layout. The crossbar, replay
reader and register block now hold a quarter of their 1.3 power.

Layout and clock
----------------

Synthesis gave 32,944 cells against 35,221 (the enable multiplexers went), with the same 9,058
registers, and the layout 87 clock gates (30 before), 585 tree buffers (337), and a tree of seven
levels (six). At SS the registers' clock latency is 193.1 to 246.4 ps (178.3 to 227.1 in 1.3),
skew 53.3 ps (48.8). The flow's final timing met setup by 8.3 ps at SS and hold by 9.2 ps at FF.

The sign-off command's whole run on this layout (before the overlay) passed 28 checks and failed
``electrical``: the scan enable reached 51 register pins at 446 ps of slew at SS against 320 ps,
through a resizer buffer whose input the repair at global routing had met on its estimates. The
mutant check left survivors 17 and 100, known from release 1.3, and a new one, 30 (bit 6 of a
scheduler slot's word count stuck at 0), which the locked bench cannot reach since no segment of
its data is longer than 32 words; ``make power-long-segments`` kills it outside the bench.

With the released top (``make r14-targets``), flat timing passed (setup +8.2 ps at SS, hold +9.2 ps
at FF, 67.6 ps of hold from the top's stations to the port registers), as did hold buffers (6.34%
of the partition's cell area, 6.21% in all), SLVT (5.63%), insertion (612.6 ps) and skew (59.0 ps
inside a partition, 69.4 ps across the levels). The clock pin slew reached 60.9 ps at SS at 112
engine registers against 60 ps, and the port registers moved by +16.9 ps (SS) and +7.6 ps (FF) on
average (run record ``ch14-port``).

Changes that followed
---------------------

* Port register leaves of their own: tried and taken out (``ch14-port``).
* A 45 ps aim for the tree (``ch14-slew45``): latency 224.9 to 295.1 ps and skew 70.1 ps at SS,
  the port registers at 263.5 ps, and hold at -5.1 ps at FF in the flow's own timing. Dropped.
* The overlay's slew and load repairs keep 20% in hand (``SLEW_MARGIN``, ``CAP_MARGIN``) against
  the scan enable's miss; its effect is in the release 1.4 partition's run.

The 1.4 partition (ch14-route-1)
--------------------------------

The layout of the flow as committed in e9539f8 (the partition's tree settings, slew and load
repairs with 20% in hand), rebuilt by ``make sde_channel_1_4-views`` at eight threads, and the
sign-off command's whole run on it with ``--record`` (figures in runs/signoff.csv):

============================  ===========  =================  ==================
Figure                        1.3          1.4 first layout   1.4 (ch14-route-1)
============================  ===========  =================  ==================
Sign-off                      PASS (29)    FAIL (electrical)  PASS (29)
cell_dynamic_power_mw         20.767       17.237             17.185 (82.75%)
power_mw                      77.429       73.896             73.853
Clock tree buffers and gates  4.084        3.413              3.338
Register clock pins           6.532        3.459              3.451
Register data and internal    3.357        3.418              3.405
Combinational                 6.793        6.946              6.991
Setup at SS (ps)              +27.5        +13.0              +35.2
Hold at FF (ps)               +4.5         +5.7               +2.0
Cell area (um2)               6,702        6,650.7            6,636.0
Clock latency at SS (ps)      178.3-227.1  193.1-246.4        183.7-254.1
Skew at SS (ps)               48.8         53.3               70.4
============================  ===========  =================  ==================

With the released top (``make r14-targets``): flat timing passes (setup +11.6 ps at SS, hold
+3.4 ps at FF), as do hold buffers (6.37% of the partition's cell area, 6.24% in all), SLVT and
insertion (616.3 ps). Three clock targets miss: the skew inside each partition (70.4 ps at SS
against 60 ps, its latest sinks behind the crossbar's bank input gates), the clock pin slew at 64
engine registers (60.3 ps at SS against 60 ps) and the spread of the sample port registers
(30.7 ps against 30 ps). ``make port-clock`` reads the port registers +7.3 ps (early) and +8.3 ps
(late) later at SS and -0.3 ps at FF on average, with a spread of 5 to 8 ps; 1,994 of 3,536
register-corner pairs miss the 5 ps window, the worst by 28.4 ps. The skew and the port register
window rest on the same cause (run record ``ch14-port``, Next), and stay open.

.. image:: images/ch14-route-1_sde_channel_1_4.png
   :width: 400
   :alt: the routed 1.4 partition, the eight banks and the playlist with the engines around them

The picture is ``make sde_channel_1_4-picture`` on this layout. The sign-off command's verdict
lines of the whole run::

    PASS  electrical   13 of 13 items passed, 207 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  power        3 of 3 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 733 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sde_channel_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant check's survivors are 17 and 100, as in release 1.3, and 30 (the scheduler word count,
killed outside the bench by ``make power-long-segments``).

A fault in test mode, found by the top's whole run
--------------------------------------------------

The whole run of ``sde_top_1_4`` on ch14-route-1 failed ``gatesim`` and could not start
``mutants``: the top bench's resets run (seed 4), which encodes a word per slot in test mode, lost
crossbar requests and found a gap in the bitstream of every channel, on the RTL as Yosys reads it
and on both netlists (``build/signoff/sde_top_1_4/gatesim``). ``make power-bench-assertions`` had
shown the same miss and it was overlooked. The patch had dropped the load conditions of the
registers behind nine of the new gates, and test mode opens every gate, so those registers loaded
in every cycle there. The equivalence job holds test mode low and did not see it. Commit 98603d1
gives every gated register its load condition back (and the scheduler's slot registers their hold
in reset); all 18 bench runs then pass on the RTL. ch14-route-1's figures above are of the faulty
patch and are not the release's.

The same top run also failed ``electrical`` on the input slew at the partition's sample pins (run
record ``ch14-port``).

ch14-route-2
------------

The fixed patch (35,261 cells after synthesis, the enable multiplexers back) laid out by the same
flow gave 17.113 mW (82.4%) and ``power_mw`` 73.775 mW in its whole run with ``--record``, which
failed setup by 0.8 ps at one register port input and the port register skew (53.5 ps against
45.5 ps) and clock pin slew (62.5 ps at TT) checks; those rows stand in signoff/pending. Its tree
reaches 209 to 320 ps at SS (skew 110.5 ps), with the crossbar's arbitration and bank input
registers last: a bank input gate sits 70 um from its registers, beside its enable's logic, and its
clock pin sees 172 ps of slew at FF. With the released top (``make r14-targets``) flat setup misses
by 93.5 ps at SS, the partition's hold buffers reach 10.2% of its cell area and the port registers
arrive 48 ps (SS) and 32 ps (FF) late. The next layout moves every gate that placement left more
than 10 um from its registers to their centre before the tree is built
(flow/sde_channel_1_4/cts_setup.tcl).

ch14-route-3: the 1.4 partition of this session
-----------------------------------------------

The fixed patch, with the clock gates moved to their registers before the tree (commit 449ae84),
laid out by ``make sde_channel_1_4-views`` at eight threads, and its whole run with ``--record``
(figures in runs/signoff.csv):

========================  ==================  ==================
Figure                    1.3                 1.4 (ch14-route-3)
========================  ==================  ==================
cell_dynamic_power_mw     20.767              16.825 (81.0%)
power_mw                  77.429              73.485
Cells after synthesis     35,221              35,261
Cell area (um2)           6,702               6,822.1
Setup at SS (ps)          +27.5               +20.9
Hold at FF (ps)           +4.5                +0.9
Clock latency at SS (ps)  178.3-227.1         191.6-261.5
Skew at SS, FF (ps)       48.8, 32.4          69.8, 46.2
Mutants caught            29 of 30, 19 of 20  28 of 30, 18 of 20
========================  ==================  ==================

Every check of the whole run passed but ``slack`` and ``clocks``, which failed only on the three
pending rows of ch14-route-2, under which nothing failed any more; the rows were removed after the
run (commit 26536d2). A whole run without ``--record`` on the same layout at 85148dc then gave
``SIGNOFF PASS sde_channel_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the
record check comparing its figures with runs/signoff.csv.

With the released top (``make r14-targets``): flat timing passes (setup +13.3 ps at SS, hold +4.8
ps at FF), as do the hold buffers (6.07% of the partition's cell area), SLVT (5.74%), insertion
(631.4 ps) and the skew across the levels (90.3 ps at SS). The skew inside each partition is
80.1 ps at SS against 60 ps (57.1 ps at FF), and 256 engine clock pins reach 63.1 ps of slew at SS
against 60 ps. ``make port-clock`` reads the port registers +14.3 ps (SS) and +3.4 ps (FF) late on
average with a spread of 7 to 11 ps; 2,480 of 3,536 register-corner pairs miss the 5 ps window.
