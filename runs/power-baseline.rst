power-baseline: release 1.3 partition power by class, unit and register group
================================================================================

The starting point of release 1.4 (Release 1.4 section of the specification). The figures are those
of the sign-off command's power check in the release 1.3 run (``make signoff RUN=release-1.3`` on
a886879, runs/release-1.3.rst): the partition's final netlist with its extracted parasitics, the
bench's workload at 0.909 ns, typical corner. The breakdown is ``make power-breakdown`` at the commit
that added it (flow/power/breakdown.py); the enable duties are ``make power-duty``, the workload
bench on the 1.4 source copy with a counter bound into every clock gate, whose enable equals the
load enable of its register group in release 1.3.

The goal's figure
-----------------

The standard cells' dynamic power is the internal plus switching power of every instance but the
nine RAMs. The check reports ``clock``, ``sequential`` and ``combinational`` power for the standard
cells, all parts included, and ``leakage`` for every instance; the RAMs' share of the leakage is
the stand-in Liberty's constant, 128.9 uW a macro (1.1601 mW for nine)::

    cell_dynamic_power_mw = clock_power_mw + sequential_power_mw + combinational_power_mw
                            - (leakage_power_mw - 1.1601)

=========================  =========
Figure                     mW
=========================  =========
power_mw                   77.429
internal_power_mw          39.900
switching_power_mw         7.512
leakage_power_mw           1.217
clock_power_mw             4.087
sequential_power_mw        9.915
combinational_power_mw     6.822
macro_power_mw             56.605
cell_dynamic_power_mw      **20.767**
=========================  =========

The sum of internal and switching power over every row of the check's ``power/instances.tsv`` but
the RAMs gives 20.767 mW too (difference below 0.1 uW). The goal of release 1.4 is therefore at most
17.652 mW (85%), and ``power_mw`` below 77.428 mW. ``macro_power_mw`` holds the RAMs' Liberty power
(26.645 mW internal and switching, 1.160 mW leakage) and the locked estimate of 28.8 mW.

By class
--------

The register clock pins are the registers' power in a second run of the same netlist, parasitics and
activity with every register pin but the clock given no activity (flow/power/clock_split.tcl, in
OpenROAD); the rest of the registers' power is their data and internal power.

=====================================  =========
Class (internal + switching)           mW
=====================================  =========
Clock tree buffers and gates           4.084
Register clock pins                    6.532
Register data and internal             3.357
Combinational                          6.793
Standard cells in all                  20.767
RAM (Liberty, not in the goal)         26.645
=====================================  =========

Clock pins and tree together are 10.6 mW, half of the figure. The tree's 297 leaf buffers take
3.34 mW of it and its 42 upper buffers 0.46 mW; the 30 clock gates 0.08 mW.

By unit
-------

Registers, RAMs and the engines' cells are named by their unit. The other cells were flattened by
synthesis and belong to the unit whose registers their output cone reaches first; cells that reach
only port registers or outputs are counted with the port registers.

===============================  =========  =========  =========
Unit                             Registers  Other      Total
===============================  =========  =========  =========
Engines 0 to 5 (each)            0.80-0.84  0.88-0.96  1.68-1.79
Scheduler                        1.823      0.938      2.761
Crossbar                         1.696      0.138      1.834
Replay reader and gearbox        0.643      0.042      0.685
Register block                   0.468      0.002      0.469
Port registers and top           0.390      0.161      0.551
Clock tree (all units)           -          4.084      4.084
Banks (RAM, not in the goal)     -          23.688     23.688
Playlist (RAM, not in the goal)  -          2.960      2.960
===============================  =========  =========  =========

Register groups and their enables
---------------------------------

Of the 9,058 registers, 4,362 in the engines already sit behind the engine gates (open 58% of the
workload) and the sub-slot gates (29% each), and 1,536 scheduler beat registers behind their gates
(3.6%). The other 3,160 are clocked in every cycle. 2,359 of these, and the engines' 456 second
write entry registers behind the engine gates, load only under an enable; they are listed below with
the clock duty they have and the enable duty they need. The estimated saving of a gate is
the group's clock pin power and its share of the leaf buffers (0.369 uW a register) times one less
the ratio of the two duties, before the gate's own cost.

================================  =====  =====  ==========  ============  ============  =========
Group (1.3 registers)             Gates  Regs   Clock duty  Enable duty   Clock pins    Est. mW
================================  =====  =====  ==========  ============  ============  =========
Crossbar bank input               8      584    1.0         0.0255        0.728         0.920
Crossbar request                  6      486    1.0         0.0180        0.606         0.768
Engine second write entry         6      456    0.579       0.0180        0.333         0.486
Scheduler slot word               12     288    1.0         0.036         0.360         0.444
Replay queue places               4      260    1.0         0.0240        0.324         0.408
Register event counters           1      192    1.0         0.0081        0.239         0.307
Scheduler slot sample             12     240    1.0         0.288-0.324   0.305         0.273
Crossbar read data                1      64     1.0         0.0959        0.080         0.093
Replay pass and read address      1      62     1.0         0.0960        0.077         0.091
Replay playlist port              1      34     1.0         0.0031        0.042         0.055
Register read data                1      32     1.0         0.0219        0.040         0.051
Register playlist access          1      29     1.0         0.0030        0.036         0.047
Register words counter            1      32     1.0         0.1126        0.040         0.046
Replay access return              1      28     1.0         0.0030        0.035         0.045
Replay next entry                 1      28     1.0         0.0001        0.035         0.045
All                               57     2,815                            3.276         4.086
================================  =====  =====  ==========  ============  ============  =========

The other 801 registers clocked in every cycle load in every cycle: the port registers and the
channel's own reset and port stages (232), the scheduler's update registers (246, whose data toggles
in a quarter of the cycles while ``upd_valid`` is high in 58% of them) and its slot state, the
arbiters, the event registers and the replay's control. In the engines the
pipeline registers load on every edge of the engine clock, whose duty (58%) equals the update
valid's.

Levers, ranked
--------------

1. Clock gates on the 57 groups above, through ``sde_clock_gate``, open in test mode: an estimated
   4.09 mW less the gates' own power and that of the new leaves (each gate keeps a leaf tree behind
   it). Register values are unchanged, so the proof against release 1.3 pairs every register.
   Taken (eco/power/rtl.patch).
2. Operands held in idle cycles (the scheduler's update registers and the engines' stage-1 inputs):
   at most the 0.61 mW of the update registers and part of the engines' 5.5 mW of logic. Their
   values would then differ from release 1.3's in idle cycles, so the proof needs invariants beyond
   paired registers. Not taken while lever 1 meets the goal.
3. The tree's levels above the leaves: the 42 upper buffers hold 0.46 mW, so at most that.
4. Sizing recovery on positive slack after routing: the cells' leakage is 0.06 mW at the typical
   corner and their internal power falls with drive; a few tenths of a milliwatt at most.
5. A RAM clock gate: the stand-in Liberty charges 1.345 pJ on every edge (26.6 mW for nine) while a
   bank is accessed in about 2.6% of the cycles; about 26 mW on the stand-in, which does not count
   toward the goal (design review DR-21). Not taken: the RAM wrappers stay as released.
