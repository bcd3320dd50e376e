release-1.0: make signoff on a clean checkout of a08238f
=========================================================

Release 1.0 is commit a08238f. A clean clone of it, with an empty build folder, ran
``make signoff RUN=release-1.0 SIGNOFF_FLAGS=--record`` in 84 minutes on this machine: both levels
from RTL to GDS, the whole sign-off at each level, equivalence, four-state reset and scan shift
simulations, the bench assertions, the project's targets, the hold gap and the hand-off. Every
step passed but the top's supply drop, which is a tool item. ``signoff run --release`` then ran at
each level on the same build (below). The routed layouts are those of ``ch-route-2`` and
``top-route-6``: the clean rebuild gave the same figures to the last digit, and the channel's
recorded figures did not change.

The ``--record`` flag of the whole runs rewrote ``runs/signoff.csv`` in the clone before the
targets ran, so the targets' reports carry the commit as ``a08238f+local``; the file is committed
after the release with those figures.

Sign-off
--------

::

    SIGNOFF PASS sde_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed
    SIGNOFF OPEN sde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
                 rebuilt, faults, record

=========================  =====================  =====================
Figure                     sde_channel            sde_top
=========================  =====================  =====================
setup at SS                +32.4 ps               +39.7 ps
hold at FF                 +9.8 ps                +12.1 ps
power (typical, workload)  76.98 mW               630.36 mW
cell area                  6,686.9 um2            4,418.9 um2 (top's own)
DRC                        pass                   pass (519 of 2,592 windows)
static drop                pass (0.82%)           open, tool item (4.28% at one node)
=========================  =====================  =====================

The top's open item is its drop check, which draws each partition's 110 mA from one node at the
partition's centre (``signoff/pending``). ``make targets-ir`` stands in for it.

Project targets
---------------

::

    LAYOUT TARGETS PASS
      sde_top: hold buffers 2696 cells, 191.0 of 4418.9 um2 = 4.32% of cell area (under 7.0%)
      total: hold buffers 39368 cells, 3095.8 of 57914.3 um2 = 5.35% of cell area (under 7.0%)
      total: SLVT 25587 of 381972 cells = 6.70% (at most 28.0%)
      sde_channel: utilization 61.25% (62.0 +/- 3.0%)
      channels 9.936 to 10.032 um (at most 12.0 um); die 710.046 x 355.050 um, ratio 1.99985
    FLAT TIMING PASS
      func slow: setup WNS 25.3 ps      func fast: hold WNS 11.4 ps     (shift alike)
    CLOCK TARGETS PASS
      slow: clk_core insertion delay 574.5 ps at u_ch7/g_bank[6].u_bank.u_ram/clk (at most 650 ps)
      slow: clk_core skew inside u_ch0 47.8 ps (at most 60 ps), across the hierarchy 63.2 ps (at most 120 ps)
      fast: clk_core skew inside u_ch0 49.9 ps, across the hierarchy 62.7 ps
    PARTITION DROP PASS: worst 1.74%
    func endpoints 400: flow minus sign-off hold slack, max 2.43 ps, mean -0.11 ps, min -12.81 ps
    HANDOFF MANIFEST PASS: 28 files

Clock tree report (excerpt, SS, ps; arrival early and late at input and output, and slew)::

    root   clk_core clk_core                               0.00    0.00   22.49
    buffer clk_core_trunk_buf_0   BUFx16f   5.58   7.56  22.53   28.33   33.33  22.97
    buffer clk_core_htree_buf     BUFx24  160.87 184.76  46.49  196.77  224.96  38.22
    buffer clk_core_branch_buf_1  BUFx24  215.19 246.35  73.08  255.06  291.21  27.88
    partition_pin u_ch3/clk_core                          298.74  341.78  39.25

    group                    level   sinks     min    mean     max   skew  latest   slew
    west port registers      top      2088   498.7   507.9   515.5   16.8   550.9   45.4
    east port registers      top       136   491.3   496.6   499.8    8.5   534.2   34.5
    trigger path             top        25   478.4   497.9   512.8   34.4   547.4   36.5
    top stations             top      2532   474.5   502.0   513.3   38.8   548.4   38.0
    partition flops          all     72464   480.2   507.5   532.3   52.2   569.7   66.2
    bank RAM clock pins      all        64   514.5   522.7   537.8   23.2   574.5  100.0

The widest spread of an interface's port registers is 17.9 ps, the west sample port registers at
FF (limit 30 ps).

Flat timing (excerpt, func, worst path of each interface class, ps)::

    class                      SS setup   FF hold
    west inputs                    25.7      23.5
    stations to partitions        525.8      61.3
    partitions to stations        487.8      56.6
    partitions to east            562.8      56.6
    east outputs                  311.9      36.4
    trigger path                  547.4      43.3
    register bus, in and out      537.1      63.8
    crossings fabric/core         767.1         -

Through the partition's fast view the top reads hold at the partition pins at most 3.7 ps better
than flat timing (``u_ch4``); the partition keeps 9.8 ps of hold at FF.

Hand-off
--------

``build/handoff`` holds both GDS files, the partition's LEF and its Liberty at slow, typical and
fast, both final netlists with scan, both SPEF files, both levels' SDC in func and shift, and the
clock tree and flat timing reports, each listed in ``MANIFEST.tsv`` with level, corner, mode, run,
commit and SHA-256. None is committed.

Release runs
------------

``signoff run signoff/sde_channel.toml --release`` on the same build::

    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/sde_top.toml --release`` on the same build::

    FAIL  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL sde_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
                 rebuilt, faults

Under the release bars nothing may be open, so the drop's tool row counts as a failure there.
Every other check of the top passed, its recorded figures among them.

.. image:: images/release-1.0_sde_top_merged.png
   :width: 100%
