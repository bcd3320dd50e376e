release-1.1: make signoff on a clean checkout of 520d654
=========================================================

Release 1.1 is commit 520d654. Its figures were recorded first, on the candidate build in the
working checkout: the partition's whole run and then the top's, each with ``--record``, and
``runs/signoff.csv`` was committed as 520d654. A clean clone of that commit, with an empty build
folder, then ran ``make signoff RUN=release-1.1`` (no ``--record``) in 154 minutes on this
machine, which two release runs and a run of the CI shared with it: both levels from RTL to GDS, the whole sign-off at each level, equivalence, four-state
reset and scan shift simulations, the bench assertions, the project's targets, the hold gap and the
hand-off. ``signoff run --release`` ran at each level on the same build, with its own output
folder, the partition's once the flow had finished and the top's once the partition's whole run
had passed. The top's release run did not finish (Release runs, below). The routed layouts are those of ``ch-route-3`` (partition) and of the top laid out on
it with the tap trees of 7f23008; the clean rebuild gave the same figures as the record run.

The first record run started the two levels side by side. The top's run then read the partition's
power before the partition's run had finished, counted the partitions at 0 mW and read a drop of
0.40%; it was stopped and run again after the partition's, which is the order ``make signoff``
keeps. The release procedure in the README now says so.

Sign-off
--------

::

    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  ir           0 of 2 items passed
    SIGNOFF OPEN sde_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

=========================  =====================  =====================
Figure                     sde_channel            sde_top
=========================  =====================  =====================
setup at SS                +27.5 ps               +15.7 ps
hold at FF                 +4.5 ps                +10.5 ps
power (typical, workload)  77.43 mW               634.25 mW
cell area                  6,701.8 um2            4,520.2 um2 (top's own)
DRC                        pass                   pass (519 of 2,592 windows)
static drop                pass (0.82%)           open, tool item (2.66%)
=========================  =====================  =====================

Drop at the top
---------------

Both figures are fed at the 80 + 80 bumps of the supply plan and measured to the partitions' M6
pins, which the partition's own check holds at the supply.

====================================  ==================  ==================  ==================
Figure                                release 1.0         release 1.1, VDD    release 1.1, VSS
====================================  ==================  ==================  ==================
Sign-off check, sink at strap middle  4.28% (ideal M9)    2.66%, u_ch4        2.23%, u_ch0
Own solve, current along the straps   1.74% (ideal M9)    1.32% at worst      1.52% at worst
====================================  ==================  ==================  ==================

The split of the check's figure was made on ``top-grid-1``, whose grid this release keeps: with the
sink at the middle of each pin strap our solve places about 1 mV in the pin strap between the
centre-line bundle and the middle, and 19 to 20 mV in the top's M9, M8, M7 and their vias, where
all of a partition's current converges on its centre line. The partition's power rose 0.6% with
its new clock tree, and the check's figure by 0.02 points. The check ran again in signoff 1.6d on
this layout, as the sign-off notes ask of every tool item, and still fails, so the row stays
(``signoff/pending``). ``make targets-ir`` stands in, and is seen to fail on a bad input by
``make targets-test``.

::

    fail drop/VDD: 2.659 % (at most 2), 18.6 mV at u_ch4 (80.019, 75.653)
    fail drop/VSS: 2.2311 % (at most 2), 15.6 mV at u_ch0 (80.019, 279.153)

Project targets
---------------

::

    PASS  die 150.00 x 140.00 um matches DIE_AREA
    PASS  utilization 58.9 % of the core (cells, taps, macros) is at most 70 %
    PASS  sde_top: hold buffers 3044 cells, 216.3 of 4520.2 um2 = 4.78% of cell area (under 7.0%)
    PASS  sde_top: SLVT 2231 of 34889 cells = 6.39% (at most 28.0%)
    PASS  sde_channel: SLVT 3027 of 42904 cells = 7.06% (at most 28.0%)
    PASS  total: hold buffers 37676 cells, 2970.8 of 58134.9 um2 = 5.11% of cell area (under 7.0%)
    PASS  total: SLVT 26447 of 378121 cells = 6.99% (at most 28.0%)
    PASS  sde_channel: utilization 61.32% = cells and taps 6773.7 + macros 5705.7 um2 over core 147.80 x 137.70 um (62.0 +/- 3.0%)
    PASS  die 710.046 x 355.050 um, ratio 1.99985 (2:1 within 0.54 um of width)
    LAYOUT TARGETS PASS
    PASS  func fast: hold WNS 8.3 ps, TNS 0.0 ps
    PASS  func slow: setup WNS 21.5 ps, TNS 0.0 ps
    FLAT TIMING PASS
    PASS  slow: clk_core clock pin slew 55.6 ps at u_ch0/g_engine[0].u_engine.calc_first_step[0][92]$_SDFF_PP0_/CLK (at most 60 ps in every sink group)
    PASS  slow: clk_core insertion delay 590.6 ps at u_ch7/g_bank[1].u_bank.u_ram/clk (at most 650 ps)
    PASS  slow: clk_core skew across the hierarchy 61.3 ps (at most 120 ps)
    PASS  fast: clk_core clock pin slew 51.3 ps at u_ch0/g_engine[0].u_engine.calc_first_step[0][92]$_SDFF_PP0_/CLK (at most 60 ps in every sink group)
    PASS  fast: clk_core skew across the hierarchy 47.4 ps (at most 120 ps)
    CLOCK TARGETS PASS
    PARTITION DROP PASS: worst 1.52%
    func endpoints 400: flow minus sign-off hold slack, max 1.59 ps, mean -0.18 ps, min -12.81 ps
    HANDOFF MANIFEST PASS

Clock tree report by sink group (excerpt, SS, ps; clock arrival and slew)::

    group                    level   sinks     min    mean     max   skew  latest   slew
    west port registers      top      2088   526.6   534.5   542.0   15.4   578.9   39.3
    east port registers      top       136   522.9   529.1   531.8    8.9   568.4   33.3
    trigger path             top        25   513.8   526.5   538.7   24.9   574.0   34.7
    top stations             top      2532   511.8   526.1   541.7   29.9   577.8   39.7
    partition flops          u_ch0    9058   489.8   516.4   538.6   48.8   577.7   55.6
    bank RAM clock pins      u_ch0       8   519.5   532.3   540.8   21.2   579.8   36.9
    playlist RAM clock pin   u_ch0       1   525.5   525.5   525.5    0.0   562.3   24.5
    clock gates              u_ch0      30   397.3   429.2   445.3   48.0   476.1   42.6

Hand-off
--------

``build/handoff`` holds both GDS files, the partition's LEF and its Liberty at slow, typical and
fast, both final netlists with scan, both SPEF files, both levels' SDC in func and shift, and the
clock tree and flat timing reports, each listed in ``MANIFEST.tsv`` with level, corner, mode, run,
commit and SHA-256. None is committed. The manifest lists 28 files, each with run release-1.1 and the plain commit 520d654 (R-9).

Release runs
------------

``signoff run signoff/sde_channel.toml --release`` on the same build::

    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/sde_top.toml --release`` on the same build ran with four jobs beside the
whole runs and the CI run, and was stopped before its DRC had finished (at window 266 of 519), so
that the release could be recorded in this session. It gave **no verdict line**. Of its checks, 25
passed (lock, size, structure, design, placement, grid, equiv, crossings, parasitics, electrical,
slack, corners, rtl, power, bench, lvs, macros, coverage, exceptions, clocks, constrained, sdc,
routing, gatesim, mutants), three were not applicable (frozen, rebuilt, antenna), drc, levels,
goals, faults and record did not finish, and ir failed::

    FAIL  ir           0 of 2 items passed, 1774 s
            fail drop/VDD: 2.659 % (at most 2), 18.6 mV at u_ch4 (80.019, 75.653)
            fail drop/VSS: 2.2311 % (at most 2), 15.6 mV at u_ch0 (80.019, 279.153)

The whole run of the same build passed drc on its 519 windows, and levels, goals and record. Under
the release bars nothing may be open, so the drop's tool row counts as a failure there, and the
top's release run cannot end better than SIGNOFF FAIL while that row stands.

For review finding R-12 the top's release run was started again on the same build (a clean
checkout of 520d654 with its build folder kept), with eight jobs, and left to finish. Its first
hour shared the machine with the release 1.2 work, and drc alone took 5,048 s. It gave::

    FAIL  ir           0 of 2 items passed, 1818 s
            fail drop/VDD: 2.659 % (at most 2), 18.6 mV at u_ch4 (80.019, 75.653)
            fail drop/VSS: 2.2311 % (at most 2), 15.6 mV at u_ch0 (80.019, 279.153)
    PASS  drc          3 of 3 items passed, 5048 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sde_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

So the top of release 1.1 fails the release bars on the drop's tool row alone.

.. image:: images/release-1.1_sde_top_merged.png
   :width: 100%

.. image:: images/release-1.1_sde_top_supply.png
   :width: 100%

Release account
---------------

The README's account of the release, kept here with its figures.

**Release 1.1 is commit 520d654.** Its figures were recorded with ``--record`` on the candidate
and committed first; one ``make signoff RUN=release-1.1`` on a clean checkout of that commit then
built both levels to GDS and ran the whole sign-off at each level, the project's own checks and
targets, the hold gap and the hand-off (this record). ``signoff run --release`` on the same build
gave SIGNOFF PASS at the partition, and SIGNOFF FAIL at the top with the drop check as its only
failure (29 passed), as the open tool row must under the release bars. That top run was first
stopped before its DRC had finished and then run again to its end (R-12).

- **Closed.** The partition ``sde_channel`` is signed off (SIGNOFF PASS). Its clock tree was
  rebuilt for review finding R-10 (``ch-route-3``): every clock pin is now under 60 ps at SS and FF.
  The top's grid was rebuilt to its derivation and is fed at an 80 + 80 micro-bump array, in the
  sign-off check and in the project's own solve alike (R-7, ``top-grid-1``). Test inputs moved to
  ``tests/cases`` (R-8), and the hand-off manifest names a plain commit (R-9).
- **Open.** The top ``sde_top`` is **not signed off**: its run is SIGNOFF OPEN, with every check
  passing but the supply drop, a tool item. The drop check draws each partition's 111 mA a rail
  from the middle of each of its 26 pin straps and reads 2.66% on VDD and 2.23% on VSS against 2%;
  no partition draws its current so. Our own solve of the top grid, fed at the same bumps with the
  current drawn along the pin straps, stands in for it and reads 1.52% (``make targets-ir``).
  ``signoff/pending`` lists the item with its figures and cause, and the specification (Power,
  Drop at the top) gives the split of the check's figure.
- **Mutants.** The channel bench's own mutant draw leaves two survivors. By analysis and
  side-by-side simulation neither can change a port under inputs that the specification allows,
  and one of the two arguments is not a proof (Verification plan, Mutants).
