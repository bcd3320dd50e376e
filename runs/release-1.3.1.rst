release-1.3.1: make signoff on a clean checkout of 47fb786
==========================================================

Release 1.3.1 is commit 47fb786: release 1.3's partition and a new layout of the top from the RTL
with release 1.2's trigger delay and the mended trigger sequencer head (specification, Release
1.3.1), fed at the bumps' landings. Its figures were recorded first by the whole run of
``sde_top_1_3_1`` with ``--record`` (run record ``seq-route``); the partition's rows are release
1.3's, whose scripts are unchanged. A clean clone of 47fb786, with an empty build folder, then ran
``make signoff RUN=release-1.3.1 SIGNOFF_JOBS=12`` (no ``--record``) from 14:29 to 15:21 UTC on
2026-12-26 (52 minutes): the partition, the released top (release 1.1's flow and the release 1.2
ECO) and the 1.3.1 top from RTL to GDS, the check of the committed pin file against the released
top, the whole sign-off of the partition and of ``sde_top_1_3_1``, the flow's equivalence, reset,
scan, sequencer rule, assertion and crossbar checks, the 1.3.1 top's own checks (``make
seq-checks``) and the hand-off. The ``record`` check of the top's whole run compared its figures
with ``runs/signoff.csv`` and passed.

The rebuild gave the recorded layouts: the partition's and the 1.3.1 top's final DEFs have the
SHA-256 of the build of run ``seq-route``, the release 1.2 ECO printed its counts (602 cells
added, 17 resized, 2 moved, 1,051 nets rerouted) and its [frozen] table, and the pin file equals
the released top's pins.

Sign-off
--------

::

    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed, 1125 s
    SIGNOFF PASS sde_top_1_3_1: 31 passed; not applicable: antenna, rebuilt, faults

The layouts were done by 14:37; the partition's whole run ended at 14:43 and the top's at 15:17,
each at ``-j 12``.

=========================  ===================  ===================
Figure                     sde_channel          sde_top_1_3_1
=========================  ===================  ===================
Verdict                    PASS (29 passed)     PASS (31 passed)
Setup at SS                +27.5 ps             +16.3 ps
Hold at FF                 +4.5 ps              +10.1 ps
Power (typical, workload)  77.43 mW             634.69 mW
Cell area (own cells)      6,701.8 um2          4,752.6 um2
Static drop                0.82%                1.36% VDD, 1.21% VSS
Mutants                    two survivors        one survivor
=========================  ===================  ===================

The top's mutant draw keeps one survivor, the engine's second write buffer bit (Verification plan,
Second write buffer entry); the partition's keeps the two recorded since release 1.1.

Own checks
----------

``make checks-ci`` and ``make seq-checks`` passed: layout targets (channels 9.9 to 10.0 um, die
710.0 x 355.1 um), flat timing (setup +21.9 ps at SS, hold +8.3 ps at FF), clock targets
(insertion 586.0 ps, skew 50.9 ps in each partition and 59.0 ps across levels, clock pin slew 55.6
ps and 51.3 ps, port registers within 14.9 ps), the partitions' drop at the top (0.54% at worst),
the routed top EQUIVALENT to the patched RTL, RESET PASS and SCAN PASS through 72 chains, the
sequencer rule bench (every mended run passes, a released run fails), the benches with the unit
assertions (all eleven top runs, ``seq_head`` among them), the crossbar wait check and proof, and
the hold gap (flow at most 1.93 ps optimistic). The hand-off manifest lists 29 files with run
``release-1.3.1`` and commit 47fb786.

Release runs
------------

On the same build, ``signoff run signoff/NAME.toml --release -j 12`` then ran for each level, one
after the other::

    SIGNOFF PASS sde_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sde_top_1_3_1: 31 passed; not applicable: antenna, rebuilt, faults

Nothing is open under either: ``signoff/pending`` holds only the one-point drop rows of the release
1.1 and 1.2 configurations (run record ``drop-rows``).
