seq-route: the release 1.3.1 top
================================

Release 1.3.1 lays the top out again from the RTL with release 1.2's trigger delay and the mended
sequencer head, under release 1.3's partition (specification, Release 1.3.1). This record gives
the runs that decided the method and the layout, on a build rebuilt from e7b3a1a (``make flow-ci``
and ``make eco-src eco``, which reproduced release 1.2's ECO counts and [frozen] table).

Cause
-----

Release 1.1's sequencer compared the timebase with its head entry alone and cleared the compare in
the cycle after every pop, so each entry held the head for two cycles, whether it fired or was
removed. k removed entries ahead of an entry delayed its first compare by 2 k cycles, and an entry
that met the on-time rule could pass its time before it was compared and be removed as late: an
entry 4 after a head with two late entries between them never fired, nor one 7 after four entries
at T to T + 3, nor one behind entries that passed while a later head waited. A head that moves on
by one entry a cycle still loses such an entry behind four or more removed ones.

Sequencer
---------

The first patch moved the queue to fixed slots with a compare per slot and a head pointer, and
synthesis alone gave the head's pointer a fanout of 145 and a path 9.5 ps over the period. The
decision was moved into slot order with a one-hot head and a "from the head" mask, and the
popcount of the leaving slots feeds only ``depth``: 19.5 ps of slack in synthesis alone. A full
64-bit compare a slot, in place of the registered 16-bit segments, lost 29 ps and was dropped.

ECO on the released top
-----------------------

The release 1.2 ECO's rules run on the released (ECO'd) layout with the sequencer's patch gave::

    plan: registers or partitions of the released netlist are gone: u_seq.compare_eq[0] ...

and, with the head compare's register names kept, a plan of 590 changed register inputs, 2,030
new gates, 80 new registers and 1,533 dead gates, which stopped at its first source::

    eco: neither _32751_ nor its net _19357_ is in the layout

The plan matches the patched netlist against a synthesized netlist whose gate names are the
layout's. The released layout is release 1.1's netlist with the release 1.2 ECO's cells, and no
synthesized netlist names it, so the ECO was not taken and the top was laid out again.

Layouts
-------

============  =======================================================  ===========================
Layout        Change                                                   Result
============  =======================================================  ===========================
seq-route-1   the top's flow on the copy with both patches             slack and electrical
                                                                       pass; [frozen] fails:
                                                                       1,230 pins moved, pin
                                                                       order changed
seq-route-2   the released pins by ``place_pin`` at their centres      pin order kept; 613 M7
                                                                       pins one unit short
seq-route-3   each pin's box, placed                                   the io placement step
                                                                       moved them all again
seq-route-4   each pin's box, FIRM (``flow/sde_top_1_3_1/pins.tcl``)   [frozen] 4 of 4 pass
============  =======================================================  ===========================

seq-route-4 is the layout of commit b966558's scripts. Synthesis gives 19,726 cells with 6,070
registers (release 1.1's top 19,132 and 5,918); the layout's own cells take 4,752.6 um2 (release
1.3's top 4,581.8). The hold ECO on the routed top added 361 cells.

The project's own checks on it (``make seq-checks``) pass but the hold gap, which needs the whole
run: flat timing setup +21.9 ps at SS and hold +8.3 ps at FF; insertion 586.0 ps; skew 50.9 ps in
each partition and 59.0 ps across the levels; clock pin slew 55.6 ps (SS) and 51.3 ps (FF); port
registers within 13.3 ps (SS) and 14.9 ps (FF) an interface; hold buffers 5.75% of the top's cell
area (5.19% in all) and SLVT 4.00% of its cells (6.76% in all); the routed netlist EQUIVALENT to
the patched RTL (eqcheck, registers free, scan_en at 0); RESET PASS with no control output X or Z,
and 128 outputs X or Z without the resets; SCAN PASS through 72 chains (6,068 top flops on eight
chains).

Sign-off
--------

The whole run of ``sde_top_1_3_1`` at 6efa56c (``-j 12``), with the partition's whole run report of
the same build (SIGNOFF PASS, 29 passed), passed every check and failed ``record``, since
``runs/signoff.csv`` had no row for the new configuration. The whole run with ``--record`` that
followed wrote its rows::

    PASS  ir           2 of 2 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  goals        23 of 23 items passed, 0 s
    SIGNOFF PASS sde_top_1_3_1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +16.3 ps at SS, hold +10.1 ps at FF, power 634.69 mW at the workload, drop
1.36% on VDD (9.54 mV) and 1.21% on VSS (8.46 mV) at the landings, 19,718 synthesis cells, and from
the bench trigger latency 9 with spread 0, channel c's latency 9 + c with 7 stored as 6, offset
error 0, 16 bits a cycle. The flow's hold slack against the run's, over the 200 worst ends of each
mode (``make sde_top-hold-gap``), is at most 1.93 ps more optimistic, inside the hold ECO's 10 ps
margin.

The mutant draw catches 27 of 31 (two hung, one equivalent) and 20 of 20 in control logic; its one
survivor is the engine's second write buffer bit, as on release 1.3's top (Verification plan,
Second write buffer entry). The sequencer's mutant (``overflow``) is caught by the sequencer run.

.. image:: images/sde_top_1_3_1_merged.png
   :width: 600
   :alt: the merged layout of the release 1.3.1 top
