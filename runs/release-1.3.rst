release-1.3: make signoff on a clean checkout of a886879
========================================================

Release 1.3 is commit a886879: the layout of release 1.2, signed off with the supply fed at the
bumps' landings (specification, Release 1.3: the top's supply drop at sign-off). Its figures were
recorded first: the whole run of ``sde_top_1_3`` with ``--record`` on the release 1.2 build
(``r13-landing``), and the partition's rows from release 1.1, whose scripts are unchanged. A clean
clone of a886879, with an empty build folder, then ran ``make signoff RUN=release-1.3
SIGNOFF_JOBS=12`` (no ``--record``) from 17:33 to 19:53 UTC on 2026-12-25 (139 minutes): both
levels from RTL to GDS, the trigger delay ECO on the routed top, the whole sign-off of the
partition and of the released top, the drop check alone with one point a bump, the flow's
equivalence, reset, scan, assertion and crossbar wait checks, the released top's own checks
(``make r13-checks``) and the hand-off. The ``record`` check of each whole run compared its
figures with ``runs/signoff.csv`` and passed.

The rebuild gave the recorded layouts: the ECO'd top's DEF and patched netlist have the SHA-256 of
the release 1.2 build, and the ECO printed the same counts (602 cells added, 17 resized, 2 moved,
1,051 nets rerouted).

Sign-off
--------

::

    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  ir           2 of 2 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 4073 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS sde_top_1_3: 31 passed; not applicable: antenna, rebuilt, faults

The partition's whole run ran from 17:47 to 18:08 and the released top's from 18:08 to
19:16, each at ``-j 12``.

=========================  ===================  ===================
Figure                     sde_channel          sde_top_1_3
=========================  ===================  ===================
Verdict                    PASS (29 passed)     PASS (31 passed)
Setup at SS                +27.5 ps             +15.0 ps
Hold at FF                 +4.5 ps              +10.5 ps
Power (typical, workload)  77.43 mW             634.39 mW
Cell area (own cells)      6,701.8 um2          4,581.8 um2
DRC                        pass (42 windows)    pass (519 windows)
Static drop                0.82%                1.363% VDD, 1.209% VSS
Mutants (all, control)     96.7%, 95%           96.7%, 100%
=========================  ===================  ===================

The top's mutant draw leaves one survivor, the engine's second write buffer bit, an entry that no
input allowed by the specification fills (Verification plan, Second write buffer entry). The
partition's draw leaves the two survivors recorded since release 1.1.

Drop under both feeds
---------------------

``make r13-one-point`` ran the drop check alone with the release 1.2 configuration, one point a
bump, on the same build (SIGNOFF PARTIAL, its drop item open on the tool row of
``sde_top_trig_delay``), and ``make r13-drop-table`` read both runs' voltage files. In mV at each
partition's node:

=========  ===============  ===============  ===============  ===============
Partition  VDD, landing     VSS, landing     VDD, one point   VSS, one point
=========  ===============  ===============  ===============  ===============
u_ch0      8.69             7.78             18.26            15.62
u_ch1      9.49             7.78             18.07            14.76
u_ch2      8.57             8.46             17.28            15.35
u_ch3      8.59             7.66             17.60            15.22
u_ch4      8.75             7.76             18.61            15.53
u_ch5      9.54             7.74             18.48            14.67
u_ch6      8.62             8.41             17.73            15.24
u_ch7      8.65             7.65             18.09            15.17
Worst      9.54 (1.363%)    8.46 (1.209%)    18.61 (2.659%)   15.62 (2.231%)
=========  ===============  ===============  ===============  ===============

The drop split in ``make r13-ir`` gave the figures of ``top-ir-split`` again: at ``u_ch4``'s worst
VDD node 20.699 mV with one point a bump (10.093 mV in M8) and 11.296 mV under the landing
(5.121 mV in M8), each sum of parts within 1 uV of the drop. Our solve with the current along the
pin straps reads 1.52% with one point a bump and 0.54% under the landing.

.. image:: images/release-1.3_sde_top_supply.png
   :width: 600
   :alt: the released top's M9 supply from the release GDS, with the feed points of every bump's landing, VDD red and VSS black

Own checks
----------

Excerpt of ``make checks-ci`` and ``make r13-checks``::

    verdict: EQUIVALENT | compare points: 1659 of 1659 | differences: 0
    RESET PASS sde_top: core 32 and fabric 16 reset cycles, no control output X or Z
    SCAN PASS: 72 chains, 2157 shift cycles
    SBY [crossbar_wait_bound] summary: engine_0 (abc bmc3) returned PASS
    SBY [crossbar_wait_limit] summary: engine_0 (abc bmc3) returned FAIL   (the fault copy, as required)
    PASS  sde_top: hold buffers 3061 cells, 217.3 of 4581.8 um2 = 4.74% of cell area (under 7.0%)
    PASS  sde_top: SLVT 2348 of 35344 cells = 6.64% (at most 28.0%)
    LAYOUT TARGETS PASS
    PASS  func slow: setup WNS 14.1 ps, TNS 0.0 ps
    PASS  func fast: hold WNS 8.3 ps, TNS 0.0 ps
    CLOCK TARGETS PASS
    PARTITION DROP PASS: worst 1.52%        (one point a bump)
    PARTITION DROP PASS: worst 0.54%        (landing)
    DROP SPLIT PASS
    func endpoints 400: flow minus sign-off hold slack, max 2.34 ps, mean -0.18 ps, min -12.83 ps
    HANDOFF MANIFEST PASS

The hand-off has 29 files, the 28 of release 1.2 and the bump interface's feed points
(``sde_top/bump_feed_points.toml``), labelled ``release-1.3 + ECO trig_delay (a886879)``.

Release runs
------------

``signoff run --release`` ran on the release build, the partition's from 19:16 to 19:29 and the
released top's from 19:29 to 20:29, each at ``-j 12``. Each started once the released top's
whole run had ended, while the one-point drop run and the own checks of ``make signoff`` still
ran::

    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sde_top_1_3: 31 passed; not applicable: antenna, rebuilt, faults

Not run or departures
---------------------

* The whole runs of the earlier tops (``make signoff-1.1`` and ``signoff-1.2``) were not run in
  this release. Their configurations are unchanged and their drop rows stay in
  ``signoff/pending`` as recorded in release 1.2; the one-point run above read the 1.2 row's
  figures again.
* CI on a886879 passed in 2,507 s (42 minutes), with the release's layouts and partition run on
  the same machine.
