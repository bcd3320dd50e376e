release-1.2: make signoff on a clean checkout of 338a746
=========================================================

Release 1.2 is commit 338a746: release 1.1 with the trigger delay ECO (specification, Release
1.2: trigger delay ECO; ``runs/td-eco.rst``). Its figures were recorded first: the ECO'd top's
whole run with ``--record`` on the build of fe493dc (``td-eco``), whose layout the release commit
rebuilds unchanged, and the partition's and the 1.1 top's rows from release 1.1, whose scripts
the ECO leaves as they are. A clean clone of 338a746, with an empty build folder, then ran
``make signoff RUN=release-1.2`` (no ``--record``) from 08:13 to 12:50 UTC on 2026-12-25
(277 minutes): both levels from RTL to GDS, the whole sign-off of the partition and of the
1.1 top, equivalence, four-state reset and scan shift simulations, the bench assertions, the
project's targets, the hold gap, the ECO stage on the routed top, the ECO'd top's whole sign-off
and own checks, and the hand-off. The ``record`` check of each whole run compared its figures
with ``runs/signoff.csv`` and passed.

The rebuild gave the same layouts as the recorded runs: the ECO'd top's DEF and its patched
netlist have the SHA-256 of ``td-eco``'s, the ECO printed the same counts, and the 1.1 levels read
every figure of release 1.1 again.

Sign-off
--------

::

    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  ir           0 of 2 items passed
    SIGNOFF OPEN sde_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    OPEN  ir           0 of 2 items passed
    SIGNOFF OPEN sde_top_trig_delay (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

=========================  ===================  ===================  ===================
Figure                     sde_channel          sde_top (1.1)        sde_top, ECO'd
=========================  ===================  ===================  ===================
setup at SS                +27.5 ps             +15.7 ps             +15.0 ps
hold at FF                 +4.5 ps              +10.5 ps             +10.5 ps
power (typical, workload)  77.43 mW             634.25 mW            634.39 mW
cell area (own cells)      6,701.8 um2          4,520.2 um2          4,581.8 um2
DRC                        pass (42 windows)    pass (519 windows)   pass (519 windows)
static drop                pass (0.82%)         open, tool item      open, tool item
                                                (2.66%)              (2.66%)
=========================  ===================  ===================  ===================

The drop item of both tops is the tool row of ``signoff/pending``: the check draws each
partition's current from the middle of each of its pin straps, and reads 2.66% on VDD (u_ch4) and
2.23% on VSS (u_ch0) against 2%. It ran again in this release's runs, as the sign-off notes ask of
every tool item, and gave the same figures. Our own solve of the top grid with the current drawn
along the pin straps stands in and reads 1.52% on both tops (``make targets-ir``).

The ECO'd top
-------------

``make eco`` on the rebuilt 1.1 top gave the counts of ``td-eco``, and its [frozen] table equalled
the committed one (``make eco-frozen-check``)::

    eco: 136 dead gates and 11 idle cells removed, 10 dead gates already rebuilt by the flow, 515 cells added (72 registers), 34 register pins rewired, 0 sources found by net name
    eco: clock nets take up to 21 pins, scan enable nets up to 32
    eco: scan segment of 72 registers ends at u_reg.cfg_wdata\[19\]$_SDFFE_PP0P_
    eco: 602 cells added in all, 17 start cells resized, 2 moved, 1051 nets rerouted
    eco: antenna round 0, 0 diodes
    frozen table: 136 removed, 11 swept, 2 moved cells excepted

Its whole run (excerpt)::

    PASS  frozen       6 of 6 items passed, 230 s
    PASS  slack        42 of 42 items passed, 944 s
    PASS  bench        14 of 14 items passed, 1109 s
    OPEN  ir           0 of 2 items passed, 2192 s
            fail drop/VDD: 2.659 % (at most 2), 18.6 mV at u_ch4 (80.019, 75.653) [open: tool: ...]
            fail drop/VSS: 2.2311 % (at most 2), 15.6 mV at u_ch0 (80.019, 279.153) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 2385 s
    PASS  gatesim      20 of 20 items passed, 2425 s
    PASS  mutants      2 of 2 items passed, 3165 s
            note: survivor 30 (all): .../trig_delay/src/rtl/sde_engine.sv:267: bit 3 of the value after 'tail <= incoming;' inverted
    PASS  drc          3 of 3 items passed, 7021 s
    PASS  goals        25 of 25 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF OPEN sde_top_trig_delay (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

The goals hold 602 cells added (at most 800) and 2 moved (at most 10), each channel's latency at
9 + d_c (9, 10, 11, 12, 13, 14, 15 and 15 cycles, channel 7 written 7 and stored as 6), no first
bit off its delay, and the reset value's latency of 9 with spread 0.

Own checks on the ECO'd top (``make eco-checks``, excerpt)::

    PASS  sde_top: hold buffers 3061 cells, 217.3 of 4581.8 um2 = 4.74% of cell area (under 7.0%)
    PASS  sde_top: SLVT 2348 of 35344 cells = 6.64% (at most 28.0%)
    PASS  total: hold buffers 37693 cells, 2971.9 of 58196.6 um2 = 5.11% of cell area (under 7.0%)
    PASS  total: SLVT 26564 of 378576 cells = 7.02% (at most 28.0%)
    LAYOUT TARGETS PASS
    PASS  func fast: hold WNS 8.3 ps, TNS 0.0 ps
    PASS  func slow: setup WNS 14.1 ps, TNS 0.0 ps
    FLAT TIMING PASS
    PASS  slow: clk_core clock pin slew 55.6 ps at u_ch0/g_engine[0].u_engine.calc_first_step[0][92]$_SDFF_PP0_/CLK (at most 60 ps in every sink group)
    PASS  slow: clk_core insertion delay 590.8 ps at u_ch7/g_bank[1].u_bank.u_ram/clk (at most 650 ps)
    PASS  slow: clk_core skew across the hierarchy 61.3 ps (at most 120 ps)
    PASS  fast: clk_core clock pin slew 51.3 ps at u_ch0/g_engine[0].u_engine.calc_first_step[0][92]$_SDFF_PP0_/CLK (at most 60 ps in every sink group)
    PASS  fast: clk_core skew across the hierarchy 47.4 ps (at most 120 ps)
    PASS  fast: port registers listed for 84 of 84 interfaces
    CLOCK TARGETS PASS
    PARTITION DROP PASS: worst 1.52%
    verdict: EQUIVALENT | compare points: 1659 of 1659 | differences: 0
    RESET PASS sde_top: core 32 and fabric 16 reset cycles, no control output X or Z
    SCAN CHAINS PASS: 72 chains traced from scan_in to scan_out
    SCAN PASS: 72 chains, 2157 shift cycles

The widest port register spread is 15.4 ps at SS (the top's sample ports) and 14.9 ps at FF (the
partitions' sample port registers); the top registers at ``u_ch1``'s bitstream, 27.9 ps at FF in
release 1.1, read 3.0 ps (R-13).

============================================ =============== ===============
Figure                                       sde_top (1.1)   sde_top, ECO'd
============================================ =============== ===============
Sign-off setup at SS / hold at FF (ps)       +15.7 / +10.5   +15.0 / +10.5
Flat setup WNS at SS / hold WNS at FF (ps)   +21.5 / +8.3    +14.1 / +8.3
Top's own cells (DEF) and cell area          34,889, 4,520.2 35,344, 4,581.8
Top hold buffers, share of cell area         4.78%           4.74%
Top SLVT share of cells                      6.39%           6.64%
Port register spread, widest, SS / FF (ps)   17.5 / 27.9     15.4 / 14.9
Power at the workload                        634.25 mW       634.39 mW
============================================ =============== ===============

The 1.1 levels
--------------

Both levels of release 1.1 were built again from their unchanged scripts and read the release
1.1 figures to the last digit (``runs/release-1.1.rst``)::

    PASS  sde_top: hold buffers 3044 cells, 216.3 of 4520.2 um2 = 4.78% of cell area (under 7.0%)
    PASS  sde_top: SLVT 2231 of 34889 cells = 6.39% (at most 28.0%)
    PASS  sde_channel: hold buffers 4329 cells, 344.3 of 6701.8 um2 = 5.14% of cell area (under 7.0%)
    PASS  sde_channel: utilization 61.32% = cells and taps 6773.7 + macros 5705.7 um2 over core 147.80 x 137.70 um (62.0 +/- 3.0%)
    PASS  die 710.046 x 355.050 um, ratio 1.99985 (2:1 within 0.54 um of width)
    LAYOUT TARGETS PASS
    PASS  func fast: hold WNS 8.3 ps, TNS 0.0 ps
    PASS  func slow: setup WNS 21.5 ps, TNS 0.0 ps
    FLAT TIMING PASS
    CLOCK TARGETS PASS
    PARTITION DROP PASS: worst 1.52%
    RESET PASS sde_channel: 32 reset cycles, 24 cycles after, no control output X or Z
    RESET PASS sde_top: core 32 and fabric 16 reset cycles, no control output X or Z
    SCAN PASS: 8 chains, 2157 shift cycles
    SCAN PASS: 72 chains, 2157 shift cycles

Equivalence of the last netlists to their RTL: 778 of 778 compare points at the partition and
1,659 of 1,659 at the top, no difference. The bench assertions passed in all 15 runs, and both
planted faults failed them as they must (the engine's write buffer, 1,100 reports; the
scheduler's beat count, 4,416). The flow's hold slack at the 1.1 top's 400 worst
endpoints differed from sign-off's by +1.59 to -12.81 ps (mean -0.18 ps), as in release 1.1.

Hand-off
--------

``build/handoff`` holds the partition's GDS, LEF, Liberty at slow, typical and fast, final netlist
with scan, SPEF and SDC in both modes, and the ECO'd top's GDS, netlist, SPEF and SDC, with the
clock tree and flat timing reports of the ECO'd top. ``MANIFEST.tsv`` lists 28 files, each with
level, corner, mode, run, commit and SHA-256: the partition's with run ``release-1.2`` and the
ECO'd top's with ``release-1.2 + ECO trig_delay``, all at the plain commit 338a746, and the SDC
files at the checkout. None is committed.

Release runs
------------

Each release run had its own output folder on the release build. The partition's started once the
1.1 top's whole run had ended (10:40 to 11:06 UTC, six jobs). The plan was to run it in the gap
before the ECO'd top's whole run, as in the 1.1 log; but the checks, targets, hold gap and ECO
stage took only eight minutes here, so the ECO'd top's whole run started at 10:48 and the two
whole runs shared the machine for 18 minutes, against the practice of one whole run at a time.
Both passed every check that they share with the recorded runs, with the same figures.

``signoff run signoff/sde_channel.toml --release`` (excerpt)::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  ir           2 of 2 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 1446 s
    PASS  mutants      2 of 2 items passed, 1528 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/sde_top_trig_delay.toml --release`` started once the ECO'd top's whole run
had ended, beside ``make eco-checks`` and the hand-off, with twelve jobs (12:45 to 13:46 UTC)
(excerpt)::

    PASS  slack        42 of 42 items passed, 194 s
    PASS  frozen       6 of 6 items passed, 269 s
    PASS  routing      6 of 6 items passed, 1309 s
    FAIL  ir           0 of 2 items passed, 1377 s
            fail drop/VDD: 2.659 % (at most 2), 18.6 mV at u_ch4 (80.019, 75.653)
            fail drop/VSS: 2.2311 % (at most 2), 15.6 mV at u_ch0 (80.019, 279.153)
    PASS  mutants      2 of 2 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 3622 s
    PASS  goals        25 of 25 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL sde_top_trig_delay (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Under the release bars nothing may be open, so the drop's tool row counts as a failure, and the
ECO'd top's release run cannot end better than SIGNOFF FAIL while that row stands. Every other
check passed, [frozen] and the goals among them, as in its whole run.

Pictures
--------

.. image:: images/release-1.2_sde_top_merged.png
   :width: 100%

The merged GDS of the ECO'd top from this build, drawn as in release 1.1: the partitions' cells
and routing (M1 to M3, the RAMs white) and, in black, the designed part of ``clk_core``. The
patch's own cells are shown alone in ``runs/images/td-eco_sde_top_eco.png``; the DEF that it was
drawn from and this build's are equal.

Release account
---------------

The README's account of the release, kept here with its figures.

**Release 1.2 is commit 338a746.** It adds a per-channel trigger delay, TRIG_DELAY at 0x0034 (0 to
6 cycles a channel), to make up for the cable lengths after the ``bs_data`` pins. It is made as a
functional ECO on the routed top of release 1.1: the RTL, bench and model changes are patches in
``eco/trig_delay``, the partition and the 1.1 scripts are unchanged, and ``make eco`` patches the
routed top in one round (specification, Release 1.2: trigger delay ECO; ``runs/td-eco.rst``). The
ECO also moves three clock leaves of the top for review finding R-13.

Its figures were recorded first (``td-eco``). One ``make signoff RUN=release-1.2`` on a clean
checkout of 338a746 then rebuilt both levels of release 1.1, ran the whole sign-off of the
partition and of the 1.1 top and their own checks, applied the ECO, ran the ECO'd top's whole
sign-off and own checks, and collected the hand-off from the ECO'd top (this record).
``signoff run --release`` on the same build gave SIGNOFF PASS at the partition, and SIGNOFF FAIL at
the ECO'd top with the drop's tool row as its only failure (30 passed).

- **Closed.** The partition ``sde_channel`` is signed off as released (SIGNOFF PASS); the ECO does
  not touch it. The ECO'd top passes every check of its sign-off configuration but the drop item:
  [frozen] (ports, pins, pin order, outline and placement kept; 602 cells added against at most
  800, 147 removed, 17 resized, 2 moved against at most 10), setup +15.0 ps and hold +10.5 ps, the
  bench with each channel's latency at 9 + d_c, and the mutant draw. Its netlist is equivalent to
  the patched RTL, leaves reset with no X, and shifts through all 72 chains; flat timing, the
  clock targets, hold buffers, SLVT share and our drop solve pass (``make eco-checks``). The
  widest port register spread is 15.4 ps (SS) and 14.9 ps (FF), against 27.9 ps in release 1.1
  (R-13). Review findings DR-12 to DR-15 and R-11 to R-13 are closed (Design review).
- **Open.** The ECO'd top, like the 1.1 top, is **not signed off**: its run is SIGNOFF OPEN, with
  every check passing but the supply drop, the tool item of ``signoff/pending`` (2.66% on VDD and
  2.23% on VSS against 2%, with each partition's current drawn from the middle of its pin straps;
  our own solve, with the current along the straps, reads 1.52%). Under the release bars that row
  is a failure, so the top's release run cannot pass while it stands.
- **Known weaknesses** of the ECO's bench are listed in the Verification plan (the
  trigger delay runs), among them: one seed a run; the ten top runs take 45 s against the
  sign-off's 40 s budget; a core reset that left the delay lines uncleared but still shifting would
  pass; and "at most once" under a fabric reset is not fully observable. The mutant draw's one
  survivor is the engine's second write buffer bit, as in release 1.1.
