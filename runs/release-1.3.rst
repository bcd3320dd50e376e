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

Pictures
--------

The released layout's merged picture is that of release 1.2
(``runs/images/release-1.2_sde_top_merged.png``). After the release, ``flow/images/merged_image.py``
was run on this build's ECO'd GDS and DEF at the same width and gave the same file, byte for byte.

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

Release account
---------------

The README's account of the release, kept here with its figures.

**Release 1.3 is commit a886879.** It closes the top's supply drop at sign-off, the one item that
releases 1.0 to 1.2 left open. The layout is that of release 1.2, unchanged: a supply micro-bump
lands on a 20 um pad that the chip draws above the top's M9, and the top is now signed off with
the feed that this landing gives, on every M9 strap of the bump's net under it, as the integration
notes require of the chip (specification, Release 1.3: the top's supply drop at sign-off). The
split of the drop shows no layout lever worth more than 0.13 mV (run record ``top-ir-split``), so
no grid ECO was made. ``make signoff`` now signs off the partition and the released top,
``sde_top_1_3``; the earlier tops' whole runs are ``make signoff-1.1`` and ``make signoff-1.2``.

Its figures were recorded first (``r13-landing``). One ``make signoff RUN=release-1.3
SIGNOFF_JOBS=12`` on a clean checkout of a886879 then rebuilt both levels and the ECO (the same
layouts, to the SHA-256), signed off the partition and the released top, ran the drop check again
with one point a bump, the own checks and the hand-off in 139 minutes (this record).
``signoff run --release`` on the same build followed for both levels.

The drop check on the released layout, at each partition's node, from that run:

==========================  ============================  ===========================
Feed                        VDD, worst                    VSS, worst
==========================  ============================  ===========================
Landing (release 1.3)       1.363% (9.54 mV, ``u_ch5``)   1.209% (8.46 mV, ``u_ch2``)
One point a bump            2.659% (18.61 mV, ``u_ch4``)  2.231% (15.62 mV, ``u_ch0``)
Limit, top's share          2% (14 mV)                    2% (14 mV)
==========================  ============================  ===========================

- **Closed.** The partition ``sde_channel`` and the released top ``sde_top_1_3`` are signed off:
  SIGNOFF PASS at both levels (29 and 31 checks passed), and SIGNOFF PASS with ``--release`` at
  the partition and at the released top (31 passed). Every own check of the released top passes
  (equivalence, reset and scan simulation, flat timing, the clock targets, hold buffers and SLVT
  share, the drop solve and split, the hold gap and the bump files). Review findings DR-16 to
  DR-20 and R-14 to R-17 have their rows in the Design review.
- **Open.** The configurations of releases 1.1 and 1.2 keep one feed point a bump, and their drop
  rows stay in ``signoff/pending`` as tool items; their whole runs were not run in this release.
  The bump interface is a requirement on the chip (integration notes, Bump interface): a chip that
  feeds a bump at one point of one strap gets the one-point figure above.
- **Known weaknesses.** The engine's second write buffer entry cannot be filled by any input that
  the specification allows: a bounded model check holds the crossbar's wait to 11 cycles for 48
  cycles from reset (once 80), where the entry needs 32, and beyond that bound the argument is
  written, not proved. The top's mutant draw keeps that entry's bit as its one survivor
  (Verification plan, Second write buffer entry). CI takes 27 minutes alone on the machine and 35
  to 42 minutes beside other runs (CI time, below). Our drop solve reads 2 to 6 mV above the
  check, so its split gives shares more firmly than levels.

Targets
-------

Every figure in the table below is from the run of release 1.3 (commit a886879), ``release-1.3``
in ``runs/table.rst``: the partition's from its whole run and the top's from the released top
(``sde_top_1_3``, the ECO'd layout of release 1.2) and its own checks. ``runs/release-1.1.rst``
gives the 1.1 top's.

=========================================  =====================  =========================
Target                                     Limit                  Measured
=========================================  =====================  =========================
Core clock, setup at SS, routed            909 ps, slack >= 0     +27.5 ps (channel),
                                                                  +15.0 ps (top)
Hold at FF, routed                         slack >= 0             +4.5 ps (channel),
                                                                  +10.5 ps (top)
Flat timing across both levels             slack >= 0             setup +14.1 ps (SS),
                                                                  hold +8.3 ps (FF)
Insertion delay, root to any clock pin     <= 650 ps              590.8 ps (flat, SS)
Skew inside a partition, across levels     <= 60 ps, <= 120 ps    50.9 ps, 61.3 ps (SS)
Clock pin slew, every sink group           <= 60 ps, SS and FF    55.6 ps (SS), 51.3 ps (FF)
Port registers of each interface           within 30 ps           15.4 ps (SS), 14.9 ps (FF)
Hold buffers                               < 7% of cell area      5.14% (channel), 4.74%
                                                                  (top), 5.11% in all
SLVT share                                 <= 28% of cells        7.06% (channel), 6.64%
                                                                  (top), 7.02% in all
Partition utilization                      62%                    61.32% at 150 x 140 um
Die                                        2:1, <= 252,200 um2    710.0 x 355.1 um, 252,102 um2
Channels between partitions                <= 12 um               9.9 to 10.0 um
Encode rate at the channel                 ratio >= 0.975         11.905 of 12 bits per
                                                                  cycle (0.992)
Replay rate                                >= 16 bits per cycle   16.0 at both levels
Trigger to first bit, reset value          <= 16 cycles, equal    9 cycles, spread 0
Trigger to first bit, with d_c (ECO)       9 + d_c, exactly       9 to 15 on channels 0 to 7
                                                                  with d_c = c (7 stored as
                                                                  6), offset error 0
ECO cells added, cells moved               <= 800, <= 10          602 (147 removed, 17
                                                                  resized), 2
ECO frozen ports, pins, outline, places    kept, exceptions       kept; 149 listed exceptions
                                           listed
Cells, partition (six engines)             planned 36,000         35,212
Static IR drop, partition                  1% a rail              0.82% VDD, 0.73% VSS
Static IR drop, top                        2% a rail              sign-off 1.363% VDD,
                                                                  1.209% VSS at the landings
                                                                  (2.659%, 2.231% with one
                                                                  point a bump)
Power at the workload                      \-                     77.43 mW a partition,
                                                                  634.39 mW in all
Scan, reset, equivalence                   every chain, no X      72 chains shift; both levels
                                                                  leave reset with no X; both
                                                                  netlists equal their RTL
                                                                  (the ECO'd top's its
                                                                  patched RTL)
=========================================  =====================  =========================

CI time
-------

The README's account of CI time, kept here with its figures. The lanes of ``make ci`` were
planned for review finding R-16, closed in this release. CI aims at 30 minutes on a machine of 15
cores. ``make ci`` runs its fourteen steps in four lanes of one step at a time, with every thread
count pinned so that the lanes together never ask for more than the 15 cores:

=========  =======  ===================================================================
Lane       Threads  Steps, in order
=========  =======  ===================================================================
sources    3        model tests, the ECO's bench, the partition's bench, the top's
                    bench, the top's early check, the partition's layout checks
mutants    4        coverage and mutants of the partition, then of the top
layout     8, 4     the partition's layout (8 threads, which holds the checks lane as
                    well), the top's layout, the ECO with its layout checks
checks     4        the partition's early check, the equivalence, reset, scan and
                    assertion checks, the top's layout checks
=========  =======  ===================================================================

A step also waits for the files that it reads. The top's layout needs the partition's views, the
early checks need the placed layouts, and the own checks, the layout checks and the ECO need the
routed layouts. The ECO's layout step also waits for the ECO's bench, because ``make eco`` copies
the patched sources again. Each step writes its log and its start and end times to ``build/ci``
(``NAME.log``, ``NAME.time``). The other steps run on when one fails. ``make ci`` then prints a
table of the steps with their times, the last lines of each failed step's log, and fails with the
names of the failed steps and of those that never started.

Before is the serial ``make ci`` of commit 20a572d. Its step times are read from the times at
which each step wrote its reports, and the sign-off command's own group times agree with them.
After is one run of the lanes from an empty build folder, from the first step's start to the last
step's end. Other jobs kept the machine's load average between 9 and 32 during that run, so its
times are longer than on an idle machine.

=====================================  ==========  ==========  ==================
Step                                   Before (s)  After (s)   Threads after
=====================================  ==========  ==========  ==================
CI set-up and model tests              112         18          1
Partition's bench                      23          68          3
Top's bench                            231         221         3
Partition's coverage and mutants       178         341         4 (8 before)
Top's coverage and mutants             626         985         4 (8 before)
Partition's layout                     191         338         8
Top's layout                           300         454         4
Partition's early check                147         245         4
Top's early check                      98          254         3
Equivalence, reset, scan, assertions   120         208         4
Partition's layout checks              411         667         3 (4 before)
Top's layout checks                    819         1096        4
ECO's sources, tests and bench         360         400         3
ECO and its layout checks              994         1276        4
**Whole run**                          **4,624**   **2,096**
=====================================  ==========  ==========  ==================

By lane, the run after took 1,713 s for the sources (with 85 s spent waiting for the top's
layout), 1,326 s for the mutants, 2,068 s for the layout and 2,096 s for the checks lane. The
layout lane is the longest chain. At the serial run's step times it would take about 1,490 s
(25 minutes), and the checks lane about 1,430 s. These two figures are estimates for an idle
machine that we have not measured. CI on the release 1.3 commit (a886879) passed in 2,507 s
(42 minutes), with the release run's layouts and the partition's whole sign-off on the same
machine; its longest steps were the ECO with its checks (1,693 s) and the top's layout checks
(1,334 s). CI on the records commit after it (a225187), with nothing else on the machine, passed
in 1,593 s (27 minutes), within the 30-minute aim: the ECO with its checks took 897 s, the top's
layout checks 706 s and the top's mutants 682 s.
