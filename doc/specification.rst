Timbales-SDE specification
==========================

Timbales-SDE is the eight-channel sigma-delta bitstream encoder of the cryogenic qubit controller,
built in ASAP7 for a 1.1 GHz core clock. Each channel turns a multi-tone drive waveform into a
one-bit pulse-density stream, keeps it in its own bitstream memory and replays it to the qubit's
pulse driver at 16 bits per cycle (17.6 Gb/s) when a trigger arrives. The channel is one hardened
partition, ``sde_channel``, placed eight times in the top level, ``sde_top``.

This specification refines the architecture plan. Where a number differs from the plan, the
section that gives it says why. Every port, register and ordering rule that a testbench checks is
in the Timbales-SDE interface specification, and each rule is given there once.

Names
-----

======================== =========================================================================
Item                     Name
======================== =========================================================================
Levels                   ``sde_channel`` (partition), ``sde_top`` (top)
Clocks                   ``clk_core`` (909 ps, from the PLL), ``clk_fabric`` (2.5 ns, asynchronous)
Modes                    ``func``, ``shift`` (both clocks at 10 ns)
Resets                   ``rst_core_n``, ``rst_fabric_n``, active low, one per clock domain
Sizing parameter         ``NUM_ENGINES`` of ``sde_channel``, 4 to 10, default 6, never overridden
Channel instances        ``u_ch0`` to ``u_ch7``, channel c in column c mod 4 and row c / 4 (row 0 north)
======================== =========================================================================

``NUM_ENGINES`` is 6. Trial synthesis of ``sde_channel`` at the slow corner gave 35,198 cells with
six engines, 40,390 with seven and 45,041 with eight (the sizing record in runs/). Six engines come
nearest the plan's 36,000 cells and keep the partition in the plan's outline of 150 x 140 um.

The cost is encode rate. A channel encodes at most 2 x 6 = 12 bits per cycle and replays at 16, so
it re-encodes its memory at three quarters of its replay rate. Software that rewrites words for a
later replay must allow for this. The encode goal is a ratio against min(2 x ``NUM_ENGINES``, 16)
(DR-2), so it holds at six engines as it did at eight.

The channel partition
---------------------

Data flows from the sample pins through the scheduler, the engines and the crossbar into the eight
banks, and from the banks through the replay reader and the gearbox to the bitstream pins. Every
port of the partition is registered at the boundary in both directions, so each path between the
top and a partition is one register-to-register hop with only wire between.

Sample stream and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat carries eight consecutive 16-bit samples in two's complement, sample 0 (the oldest) in bits
15:0. Accepted beats are dealt round-robin to 2 x ``NUM_ENGINES`` slots, starting at slot 0 after a
core reset. Slot s belongs to engine s mod ``NUM_ENGINES`` as its sub-slot s / ``NUM_ENGINES``.
Each slot encodes its own segment, so the tone synthesizer interleaves up to 12 segments with six
engines.

A descriptor beat opens a segment in its slot, and the following length x 4 sample beats of that
slot are its samples. Four beats (32 raw samples) make one 64-bit word, and the words go to
consecutive addresses from the start address, modulo 2,048. A descriptor always restarts its slot
from rest. It clears the loop state and the held sample (DR-6), drops an unfinished partial word
and counts a framing error if the slot's segment was unfinished (DR-5). A sample beat that reaches
an idle slot is dropped and counted.

Each slot holds one beat register and the last raw sample of its previous beat. An engine serves
its two sub-slots on alternate cycles, so a slot drains one beat in 16 cycles. Because a slot
drains on a fixed schedule once loaded, ``smp_ready`` is computed ahead from that schedule (DR-1).
It is raised only when the slot next in turn, and the one after it while the port's previous ready
may still be taken, will have issued its last sample by the cycle in which a beat accepted now
reaches it through the registered port.

The rule was made for eight engines, where the next beat for a slot arrives exactly 16 cycles after
the previous one and the stream runs at one beat per cycle without a segment buffer. We keep it at
six. Below eight engines the slots are the limit, and the stream runs at 2 x ``NUM_ENGINES`` / 16
beats per cycle on average, 12 beats per 16 cycles with six engines. Above eight engines the stream
itself (16 bits per cycle) limits the rate. The channel workload run measured 11.905 encoded bits
per cycle against the ideal 12, a ratio of 0.992.

Encoder arithmetic
~~~~~~~~~~~~~~~~~~

The model in ``model/sde_model`` and the RTL agree bit for bit. All values are integers, shifts are
arithmetic, and nothing is rounded.

For each raw sample s of a slot, in order, the scheduler makes one engine update from two
interpolated samples and the held sample h (the previous raw sample of the segment, 0 after a
descriptor)::

    m0 = (h + s) >>> 1        17-bit sum, the result fits 16 bits
    m1 = s
    h  <= s

The engine scales both by one half, u = m >>> 1, so the loop input lies in -16,384 to 16,383. With
feedback v = +1 for an output bit 1 and v = -1 for a bit 0, one filter step from the state
(x1, x2, x3, x4) is::

    x1' = sat(x1 + u  - v * 32768,   20)     K1 = 2^15
    x2' = sat(x2 + x1 - v * 262144,  22)     K2 = 2^18
    x3' = sat(x3 + x2 - v * 1310720, 23)     K3 = 2^20 + 2^18
    x4' = sat(x4 + x3 - v * 3670016, 24)     K4 = 2^22 - 2^19

    sat(z, N) = min(max(z, -2^N), 2^N - 1)

Every new value uses the state before the step, so x1 is a 21-bit, x2 a 23-bit, x3 a 24-bit and x4
a 25-bit signed register. This is a fourth-order loop of delaying integrators with distributed
feedback and no multiplier. Its full scale is F = 2^22 state units.

One update decides two bits b0 (first in time) and b1 by look-ahead. For each candidate
k = 0 to 3, with b0 = k >> 1, b1 = k & 1, v0 = 2 b0 - 1 and v1 = 2 b1 - 1, the engine runs
S1 = step(state, u0, v0) and S2 = step(S1, u1, v1), where u0 comes from m0 and u1 from m1. The
cost is abs(x4 - v0 F) + abs(S1.x4 - v1 F), with x4 taken before the update. The candidate with the
lowest cost wins, and of equal costs the lowest index. Its bits are emitted and S2 becomes the
state. The update counts one overload event if saturation acted in either step of the chosen
candidate.

The RTL computes the same choice with two second steps instead of four. For a given b0 the better
b1 is 1 exactly when S1.x4 > 0. The cost of b0 = 1 minus that of b0 = 0 is then
r(S1(1).x4) - r(S1(0).x4) - 2 clamp(x4, -F, F), where r(z) = abs(z - F) for z >= 0 and
abs(z + F) otherwise, and b0 = 1 wins only when this is negative.

Update j of a word (j = 0 to 31) fills bits 2j (b0) and 2j + 1 (b1), so bit 0 is the first bit
in time.

The input scaling keeps full-scale inputs inside the loop's stable range for held values, single
steps and sines. The model tests show no overload for a held full-scale value of either sign and
for a full-scale step, and the channel workload case (multi-tone segments, every fourth one at full
scale) counts none. A full-scale square wave with a half period of 8 to 200 samples still drives
the loop into saturation. We accept this as a known weakness of the loop. Saturation then keeps the
state bounded, the OVERLOAD flag and the OVERLOADS counter report it, and the next descriptor
restarts the slot from rest. The directed channel case contains such a wave and expects 99
overload events.

Engine
~~~~~~

Each engine holds the loop state of its two sub-slots in flops. Stage 1 reads the state and
computes both first-step candidates. Stage 2 computes the second steps, the costs, the choice and
the state write. A sub-slot's state is read in its update cycle and written two cycles later, so
the loop closes in exactly two cycles while the other sub-slot uses the alternate cycle. The loop
cannot take another register. It sets the Vt mix, and each engine is placed as one tight region.

A completed word enters a two-entry write buffer with its address. A sub-slot completes at most one
word per 64 cycles and the crossbar serves a request within a few cycles, so the buffer cannot
overflow, and an assertion checks it. Each engine has its own clock gate. It is enabled while the
engine is in reset (DR-3), while an update is in flight or a word is queued, and always in test
mode. The per-sub-slot state and word registers have gates of their own, opened in the cycle that
writes them.

Crossbar and banks
~~~~~~~~~~~~~~~~~~

Eight single-port banks of 256 x 64 bits (``fakeram_256x64`` behind ``sde_bank_ram``) hold 2,048
words, 128 kbit or 7.4 us of replay. Word address bits 2:0 select the bank and bits 10:3 the row,
so consecutive words of a segment rotate over the banks. The crossbar has a request register per
engine, an arbitration register per bank and a bank-input register at each bank. Each bank has a
round-robin arbiter over the engines' head requests. A replay read to a bank always takes that
bank's cycle, and a granted write then waits in the arbitration register. Read data returns a fixed
three cycles after the read request. With six engines the sustained load is three writes per 16
cycles and one read per four cycles, against eight bank accesses per cycle, so conflicts only delay
writes.

Playlist, replay reader and gearbox
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The playlist is a 64 x 28 macro (``fakeram7_64x28`` behind ``sde_playlist_ram``), written and read
through the channel registers. An entry plays words start to start + length - 1 (modulo 2,048),
repeat + 1 times, then the list moves to the next entry. The list ends at the first entry of
length 0, and in any case after entry 63 (second review, case 4).

An ARM write starts the reader, which loads entry 0. If its length is 0 the list is empty, the
reader returns to idle and EMPTY_LIST is set. Otherwise the reader prefetches words into a four-word
FIFO. The channel counts as armed once the FIFO is full or holds the last word of the whole list,
so lists of one to three words arm as well (second review, case 1). A trigger then finds either an
armed channel with its first words ready or an unarmed channel, and a trigger at an unarmed channel
is counted as missed (DR-4). The reader fetches the next entry while the current one plays, and
the last word of an entry waits for that fetch, which tells whether the list ends there.

A trigger at an armed channel starts the gearbox. It sends 16 bits per cycle, word bits 15:0 first,
and reads one word every four cycles, with no gap between words. At the end of the list the reader
returns to idle and must be armed again. At the partition ports the first 16 bits leave the
``bs_data`` register two edges after the ``trig`` port register samples the trigger (trig port
register, gearbox output register, ``bs_`` port register).

The top
-------

====================== ======= ================================================================ ======================
Unit                   Clock   Function                                                         Place
====================== ======= ================================================================ ======================
``sde_ahb_slave``      fabric  AHB-Lite slave for 32-bit words, ID and CORE_STATUS answered     east strip, north end
                               locally
``sde_reg_cdc``        both    four-phase request and acknowledge crossing, data held stable    east strip
``sde_reg_core``       core    global registers, channel decode, ``cfg_`` requests, flag poll   east strip and spine
``sde_timebase``       core    64-bit counter, atomic read by snapshot                          east strip
``sde_trigger_seq``    core    eight-entry trigger queue, ``trig_in`` port register, issue      east strip
                               register
``sde_station``        core    pipeline registers of the ``bs_``, ``trig``, ``cfg_`` and reset  spine
                               paths
``sde_skid_station``   core    valid/ready sample stations with a two-beat skid                 west edge and spine
``sde_reset_sync``     each    asynchronous assertion, two-stage release, distribution register by its reset pin
====================== ======= ================================================================ ======================

The fabric-to-core register crossing is the only data crossing between the clocks. Its request
fields are held stable while the core side samples them, and the core side holds its response
through a core reset, so an acknowledge seen by the fabric side always carries its own data. The
interrupt ``ahb_irq`` is a level built in the core domain and synchronized into the fabric domain.
``trig_in`` is synchronous to ``clk_core``.

The core side keeps the IRQ_STATUS channel bits by reading every channel's FLAGS register in turn
whenever the channel bus is free. This needs no extra partition port. Accesses from the register
port go ahead of the poll. The channel bits therefore lag the channels' FLAGS by up to one round of
the poll, and longer under register traffic. We accept this because the interrupt only has to
prompt software to read the channel, and the interface specification, Interrupt, gives the bound.

Sample stations take the channel's own reset from the reset stations, so the west port accepts no
beat before the reset has left the stations of its channel. Channels in columns 2 and 3 get one
more sample station than those in columns 0 and 1, which only adds latency to the sample path.

Trigger latency
~~~~~~~~~~~~~~~

Every channel has the same ten register stages from ``trig_in`` to the top's ``bs_data`` pins.

===== ========================================= ============
Edge  Register that holds the trigger or data   Level
===== ========================================= ============
0     ``trig_in`` port register                 top
1     issue register of the sequencer           top
2     trigger station A                         top
3     trigger station B                         top
4     ``trig`` port register                    partition
5     gearbox output register                   partition
6     ``bs_`` port register                     partition
7     bitstream station A                       top
8     bitstream station B                       top
9     ``bs_data`` output register               top
===== ========================================= ============

The first valid bits therefore leave the top at the ninth edge after the edge that samples
``trig_in`` high, on every channel, against the limit of 16. A sequencer entry reaches the issue
register two cycles after the timebase equals its time, so its first bits are on ``bs_data`` ten
cycles after that. The station counts are equal on every channel, so the far channels get no extra
stations, and every hop is kept under about 300 um of wire by the station positions below.

Resets
~~~~~~

The core reset is asserted asynchronously at its pin, released through a two-stage synchronizer
and distributed by one more register as a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. It reaches each partition through two reset stations, and the partition
registers it once at its port and once more for each unit. In test mode the synchronizer is
bypassed and the reset follows its pin. The bypass is a module of its own, which synthesis keeps
whole, so that functional mode's case analysis on ``test_mode`` cuts the raw pin from the
distributed reset.

The fabric reset is the AHB bus reset. It rises on a ``clk_fabric`` edge, as the bus master's own
reset does, and is timed as a register port input, so the fabric logic takes it without a
synchronizer and the AHB-Lite slave leaves reset on the same edge as the master. A transfer
sampled at that edge is taken. The minimum lengths and the outcome of each reset alone are in the
interface specification, Resets at the top.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

We size the partition from the six-engine netlist, with cell areas taken from the LEF as the
layout sees them. The outline script (``flow/sde_channel/outline.py``) does the same sum on any
netlist.

========================================== ============ ==========================================
Item                                       Area (um2)   Basis
========================================== ============ ==========================================
Standard cells after synthesis             5,321        six-engine netlist, LEF sizes
Scan flops in place of plain flops         660          9,059 x 0.0729 um2 (SDFH against DFFHQN of
                                                        the same drive)
Placement, clock tree and repair           478 to 1,435 8 to 24% of the above
Placed standard cells                      6,459 to     estimate, 6,938 at 16%
                                           7,416
Eight banks                                5,618        16.72 x 42 um each (LEF)
Playlist                                   88           14.63 x 6 um (LEF)
========================================== ============ ==========================================

At 62% utilization, counted as standard cells and macros over the core, the partition needs 19,620
to 21,170 um2 of core over the range of layout growth, and 20,390 um2 at its middle (16%). Rounded
to rows and sites with a 1.08 um margin, that is the plan's 150 x 140 um, with a core of 147.84 x
137.84 um (20,378 um2). The estimate then gives 59.7 to 64.4% over the range of growth and 62.0% at
its middle. The placed utilization is recorded with the layout runs and held by the floorplan
check in CI.

Inside the partition the eight banks form four mirrored pairs whose pin edges face a shared 8 um
channel, in a 2 x 2 block of pairs (about 83 x 84 um of macros without halos) against the north
edge, because the fakeram pins all lie on one edge on M4 and the banks block only M1 to M4. The
south row is also flipped north to south, so that its clock pins, which lie at the top corner of an
upright bank, come to the foot of the channels beside the engine band. The crossbar reaches the
banks through the channels and on M5 and M6 over the banks. The engines sit in a
band between the banks and the pin edge, the scheduler in the south-west by the sample pins, and
the playlist, replay reader and gearbox in the south-east by the bitstream pins.

The abstract has all 244 signal pins on its south edge on M5: sample pins on the west half,
bitstream pins on the east half, ``cfg_``, ``trig``, reset and scan in between, and ``clk_core`` at
the centre. The pins stand four M5 tracks (0.192 um) apart and the bitstream pins eight, so they
take about 50 um of the 150 um edge.

Die
~~~

With partitions of W x H, channels of 10 um between columns and a 5 um margin, the die is
5 + 4 W + 30 + E wide and 2 H + 75 high (two rows, a 65 um spine and two margins). The 2:1 outline
then fixes the east strip at E = 4 (H - W) + 115 um. The strip must keep 75 um for the 60 um PLL
keep-out and the clock trunk beside it, so W may exceed H by 10 um at most. W = 150 and H = 140
give E = 75 um and a die of 710 x 355 um.

=================================== ====================== ==================================
Region                              x (um)                 y (um)
=================================== ====================== ==================================
Partitions, column c (0 to 3)       5 + 160 c to 155 + 160 c
Row 0 (north, R0), u_ch0 to u_ch3                          210 to 350
Row 1 (south, MX), u_ch4 to u_ch7                          5 to 145
Spine                               5 to 635               145 to 210
East strip                          635 to 710             0 to 355
PLL keep-out (blockage M1 to M9)    650 to 710             0 to 45
Die                                 0 to 710               0 to 355
=================================== ====================== ==================================

Both rows face the spine with the same pin order, the north row placed R0 and the south row
mirrored about the x axis. The top floorplan script derives these regions from the partition
abstract and snaps them to the site grid and the rows.

Spine and west pins
~~~~~~~~~~~~~~~~~~~

The spine carries the buses between the east strip, the west pins and the eight pin edges. The
busiest cut is its west end, where all eight sample buses run (128 data, ``smp_sos``,
``smp_valid`` and ``smp_ready`` per channel, 1,048 wires).

=========================== ======= =================================================
Cut                         Wires   Buses
=========================== ======= =================================================
West end                    1,048   8 sample buses of 131
Between columns 0 and 1     974     6 sample buses, 2 channels of 94 from the east
Between columns 1 and 2     900     4 sample buses, 4 channels from the east
Between columns 2 and 3     826     2 sample buses, 6 channels from the east
East of column 3            752     8 channels from the east
=========================== ======= =================================================

A channel's buses from the east are ``cfg_`` (42 out, 33 back), ``bs_`` (17), ``trig`` and its
reset, 94 wires. The buses run on M4 (48 nm pitch) and M6 (64 nm pitch), 36.5 tracks per um of
spine height. At half of them usable, about 18 tracks per um, the west end needs 58 um of the
65 um spine, a margin of 11%.

The 1,048 west pins lie within the spine's span on M4 and M6 at two tracks per pin. The span holds
677 pins on M4 and 507 on M6, 1,184 in all, which leaves 11% of them spare.

The top floorplan script sets the station positions from the abstract's pin positions, evenly along
each bus. Its longest planned hop is 265 um, on the sample buses of ``u_ch3`` and ``u_ch7`` with
their extra station, against the 300 um that the trigger latency plan allows.

Clocking
--------

``clk_core`` enters at the south edge next to the PLL keep-out, at about x = 644 um. A designed
trunk runs north to the spine's centre line (y = 177.5 um) and west along it for 324 um to the
centre of an H-tree at x = 320 um. The H-tree has two levels (160 and 80 um) with its four leaves
above the column centres, and each leaf drops 32.5 um to the ``clk_core`` pins of the partitions
above and below it. All eight pins see one wire length of about 775 um.

Inside each partition one tree balances the flops and the nine macro clock pins from the pin at the
centre of the south edge, over at most about 215 um. Every top flop on ``clk_core``, the port
registers and stations included, is tapped from the trunk and H-tree with its delay matched to the
partition port registers, which is the top's latency to the partition pin plus the partition's own
latency to its port registers as the abstract states. Hold between the stations and the port
registers at the fast corner rests on that match, and so does the sign-off rule that port registers
lie within 30 ps of their mean arrival.

Clock wires use double width and spacing, on M6 and M7 in the top and on M5 and M6 in a partition
(DR-8). Clock buffers are LVT (DR-9). Note that in the partition the router writes every segment of
the clock nets with that rule at the default width, marked as taper, and the extracted resistance
(about 19 ohm/um on M5) agrees, so the partition's clock wires are not double width. The router's
setting that turns tapering off marks the nets but is not kept to, so this stays open.

Each tree is built to a slew at the register clock pins at the slow corner. Inside a partition the
tree builder aims at 50 ps, with a BUFx16f at every leaf and no skew on purpose. The nine RAM clock
pins are not part of the builder's tree. Each RAM has a BUFx16f of its own 2 um from its clock pin,
because a RAM clock pin (25 fF) loads as much as 40 flops, and the south banks' buffers stand in the
top row of the engine region below them. A net of the builder whose clock gates spread over more
than 30 um gives the east half of its gates to a copy of its driver on the same input. In the top
the trunk, the H-tree, the leaves and the taps are placed buffers of fixed size, and the tap trees
behind them are built to the tree builder's default aim, 37.5 ps at the slow corner, with leaves of
at most 20 flops within 20 um so that the registers of one interface stay within 30 ps of each
other. The flat clock report holds every sink clock pin of both levels (flops, clock gates and RAM
clock pins) to 60 ps at SS and at FF, and fails over it. The 10 ps between the partition's aim and
the limit is kept for routing, since the builder works on estimated wires.

============================================== ============ ======================================
Clock figure                                   Budget       Derivation
============================================== ============ ======================================
Root to each partition pin                     330 ps       775 um at about 40 ps per 100 um
                                                            gives 310 ps
Partition pin to its flops and macro pins      250 ps       DR-9
Root to any flop or macro clock pin            580 ps       against the limit of 650 ps (70 ps
                                                            margin)
Skew within a partition                        60 ps        limit
Skew across the hierarchy                      120 ps       limit
Clock pin slew, every flop, gate and RAM       50 ps        partition tree's aim at SS, against
                                                            the limit of 60 ps at SS and FF
============================================== ============ ======================================

The wire estimate leaves 20 ps of the top's share, and the sum keeps 70 ps against the limit. We
keep the split of DR-9. The flat clock report (``make targets``) checks it. If the top exceeds its
share, the partition's share is the one to shrink, since the sum has the margin.

``clk_fabric`` has its own small tree at the north end of the east strip. In shift mode both clocks
run at 10 ns, ``test_mode`` opens every clock gate and bypasses the core reset synchronizer, and no scan
chain mixes the two clock domains.

Power
-----

Each partition has M1 rails and M5 and M6 straps, with its supply pins on M6. The top has M8 and M9
straps for the mesh, fed from a bump array on M9, and M7 straps that join the mesh to the partition
straps and to the M6 straps of the top's own rows. The static drop limit of 3% per rail is shared
out as 1% inside a partition and 2% in the top grid, 7 mV and 14 mV of the 0.7 V supply, because
the two drops add. The partition's 1% is judged with its M6 pins held at the supply, so the top's
figure is measured from the bumps to those pins.

We scale the plan's logic power (35 mW per partition at 36,000 cells) by the six-engine cell count
(35,198) to 34.2 mW, and add 28.8 mW of macros (3.5 mW per bank, 0.8 mW for the playlist, both
estimates). That is 63.0 mW over 0.021 mm2. The partition's sign-off run measured 76.98 mW on
release 1.0, or 110 mA a rail, which is 3.7 W/mm2 or 5.2 A/mm2 at 0.7 V; the rebuilt partition of
release 1.1 measures 77.43 mW, 0.6% more, which the bump margin below covers. The die carries 630 mW in all over
0.252 mm2, so the bump array is derived from the partition's density (DR-11).

Mesh and bumps
~~~~~~~~~~~~~~

The kit limits M8 and M9 to 2 um of width, and straps of that width must stand 1 um apart. Since no
signal is routed above M7, the mesh takes the widest straps at that spacing, a VDD and a VSS strap
every 6 um on both layers, which covers a third of each layer a net. At 0.40 ohm per square on both
layers (the values that sign-off uses), the mesh is about 1.2 ohm per square a net in each
direction.

We estimate the mesh as one sheet fed at a square array of bumps of pitch p. For a feed area of a
tenth of the pitch, a finite-difference solution of one bump cell gives a worst drop of
0.29 J R p^2 at the centre between four bumps. Of the top's 14 mV we give 10 mV to the mesh and
4 mV to the M7 joints and vias. At 5.2 A/mm2 and 1.2 ohm per square this allows p of at most 74 um
a net. Each bump is a single feed point on one strap rather than a feed area, so we keep margin and
use micro-bumps on a 40 um grid with the two nets in a checkerboard, which gives each net one bump
per 3,200 um2 (an equivalent pitch of 57 um). The array covers the whole die. At 13 of the 16
outer corners of the partitions (those on the die's north and south edges) the nearest bump of
each net stands within 28 um. At the other three the checkerboard leaves the nearest bump of one
net 54.5 um away: VSS at ``u_ch0``'s north-west and ``u_ch4``'s south-west corner, and VDD at
``u_ch7``'s south-east corner, whose bump the keep-out removes (run record ``top-ir-split``). The
earlier plan of 90 um a net assumed 40% strap coverage, which the kit's width and spacing rules for
M8 and M9 do not allow.

=============================== ============================================================
Bump array                      Value
=============================== ============================================================
Grid                            40 um in x and y, 18 columns by 9 rows
First bump (VDD)                x = 20 um, y = 17.5 um from the die origin
Nets                            checkerboard: VDD where column plus row is even, else VSS
Landing                         20 um, on M9
Feed point                      releases 1.1 and 1.2: the centre line of the nearest M9
                                strap of the bump's net; from release 1.3: the bump
                                interface (Release 1.3, below)
Keep-out                        none over the PLL corner (x at least 650 um, y at most 45 um)
Count                           80 VDD and 80 VSS
=============================== ============================================================

The grid script (``flow/sde_top/pdn.tcl``) draws the mesh from the supply plan
(``flow/sde_top/supply_plan.tcl``), and ``flow/sde_top/bumps.py`` writes the same bumps as the
sign-off feed points (``signoff/sde_top.power.toml``). The M9 landing pads and the cuts from a bump
to its straps belong to the package interface and are not drawn, since sign-off allows no supply
above M9. Release 1.3 states that interface as a requirement on the chip.

Joints over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Over each partition, M7 pairs of 0.544 um straps stand 9.5 um apart on either side of the centre
line, the outermost 3.5 um inside the partition's edge, so no part of a pin strap is more than
5 um from a joint. On the centre line a bundle of four pairs 1.232 um apart joins every pin strap
within 0.3 um of its middle. The bundle is there for the sign-off drop check, which draws each
rail's partition current from the middle of each pin strap (see below). The joints take about 16% of
the M7 tracks over a partition. In the spine and the east strip, M7 pairs every 10 um join the M6
straps of the top's rows to the mesh.

Drop at the top
~~~~~~~~~~~~~~~

Two figures are measured on the final layout of release 1.1 (the record run ahead of the
release, ``release-1.1`` in runs/), both fed at the bumps and both measured to the partitions' M6
pins, which the partition's own 1% holds at the supply (Power, above):

* The project's own grid solve (``make targets-ir``) draws each partition's current evenly along its
  pin straps, as the partition's cells draw it. It reads 1.52% at worst (VSS at ``u_ch0``); 1.51% on
  ``top-grid-1``.
* The sign-off drop check draws each partition's 111 mA a rail from the middle of each of its 26
  pin straps. It reads 2.66% on VDD (``u_ch4``) and 2.23% on VSS (``u_ch0``), against 4.28% and
  3.98% on release 1.0 and 2.64% and 2.22% on ``top-grid-1``. Our solve with that placement on
  ``top-grid-1`` reads up to 3.05%. The split of run top-ir-split (Where the drop lies, below)
  places 10.1 of 20.7 mV in M8, 3.5 mV in the M9 spreading at the one-point feed, 3.6 mV in the
  pin strap, 1.6 mV in the M9 mesh, 1.5 mV in the M7 bundle and joints and 0.4 mV in all cuts, at
  ``u_ch4``'s worst VDD node. With straps at the kit's maximum width, this item stays open as a
  tool item for the release 1.1 and 1.2 configurations, which keep one feed point a bump. Run
  again with each partition's 77.43 mW from the partition's whole run, the check reads 2.659% on
  VDD and 2.231% on VSS for both, and 113.5 to 116.0 mA a rail cross the M6 to M7 cuts inside each
  partition's outline in its solve (run record ``drop-rows``). Release 1.3 (below) signs off the
  same layout with the bump interface.

Budgets and checks
------------------

==================================== ============================ ===================================
Figure                               Planned                      Limit or goal
==================================== ============================ ===================================
Cells, partition                     35,198 (trial synthesis,     locked ceiling 72,000
                                     six engines)
Cells, top own                       19,000 (18,595 synthesized)  locked ceiling 60,000
Encode rate at the channel           min(2 x 6, 16) = 12 bits     ``encode_rate_ratio`` at least
                                     per cycle                    0.975 (DR-2)
Replay rate                          16 bits per cycle            ``bench_stream_bits_per_cycle``
                                                                  at least 16
Trigger to first bit                 9 cycles on every channel    at most 16, spread 0
Insertion delay                      580 ps                       650 ps
Partition utilization                62.0% (estimate)             62%
Static drop                          1% partition, 2% top         3% per rail
SLVT share, hold buffers                                          at most 28% of cells, under 7% of
                                                                  cell area
==================================== ============================ ===================================

The encode rate counts the bits of all segments over the cycles from the first beat accepted to the
last word written, on the workload of 72 segments of 32 words in ``tests/cases``. The benches print the figures
``stream_bits_per_cycle``, ``encode_bits_per_cycle``, ``encode_ideal_bits_per_cycle`` (from the
ENGINES register), and at the top ``trigger_latency_cycles`` (the largest over the channels) and
``trigger_latency_spread_cycles``. The Timbales-SDE verification plan lists the runs.

RTL freeze
----------

The RTL is frozen at commit b1d5e4b, after the first routed layouts of both levels, their first
whole sign-off run at the partition and the bench runs at both levels. The frozen RTL builds the
layouts of the runs ``ch-route-1`` and ``top-route-1``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit message.

Changes after the freeze:

* Commit b0c2697 removed the engine's write-buffer and the scheduler's beat-overrun assertions,
  which fired in gate-level runs from a random start before the unit's reset. Both properties are
  now bound from outside the RTL and run on every run of both benches in the simulator
  (Verification plan, Unit assertions), since the sign-off bench refuses a bind into the design.
* The fabric reset's synchronizer was removed, for review finding R-1. Behind it the slave answered
  OKAY with zero data to every transfer sampled in the first three fabric edges after the reset, so
  a master could not tell a lost write from a done one.
* The core reset's test bypass became a kept module in the same change, because synthesis had
  merged it into the reset logic, where the raw pin reached 969 core registers past the
  synchronizer in functional mode.

Release 1.2: trigger delay ECO
------------------------------

Release 1.2 adds the per-channel trigger delay TRIG_DELAY (interface specification, Trigger delay)
to the released top as a functional ECO. The partition, its layout and its sign-off stay as
released in 1.1, and so do ``rtl/``, ``tb/``, ``model/`` and the 1.1 flow, so that make still
rebuilds the 1.1 databases.

Logic
~~~~~

``sde_trigger_delay`` sits between the sequencer's issue register and trigger station A of each
channel, next to the sequencer in the east strip. Each channel has a line of six slots. An issued
trigger enters slot d_c - 1, every slot takes its upstream neighbour ORed with what enters there,
and station A takes slot 0 ORed with the issue output gated by d_c = 0. A trigger in the line
therefore still leaves when d_c is lowered, down to 0, and two triggers that meet merge into one.
The core reset clears the slots. TRIG_DELAY is a core-side register in ``sde_reg_core`` behind the
existing crossing, like TRIG_MASK, and the slave maps its address.

========================================= =========== ===========================================
Item                                      Count       Basis
========================================= =========== ===========================================
Delay line flops                          48          8 channels x 6 slots
TRIG_DELAY flops                          24          8 channels x 3 bits
New gates and flops in the patch          about 500   synthesis of the patched RTL, see below
========================================= =========== ===========================================

The trigger latency becomes 9 + d_c edges from ``trig_in`` (at most 15) and T + 10 + d_c from an
entry (at most 16), within the budget of 16. At d_c = 0 every path is that of release 1.1, and the
workload runs that give the locked latency and spread figures keep the reset value.

Method
~~~~~~

* The RTL, bench and model changes are patches in ``eco/trig_delay``. ``make eco-src`` applies them
  to a copy under ``build/trig_delay/src``.
* The patched top is synthesized with the release's script and settings. Synthesis maps unchanged
  logic differently once anything changes, so the patch is found by function, not by structure:
  both netlists are simulated from the same random values at the registers, ports and partition
  pins that they share, and ABC's equivalence check then proves every input found unchanged. A
  register input, partition pin or output port that differs is changed. The patched netlist's
  fan-in cones of the changed inputs are copied, gates equal to released ones cell for cell are
  reused, and the released gates that feed nothing unchanged are dead.
* One round on the routed 1.1 database: fillers out and incremental global routing open; dead
  gates removed and their idle drivers swept; new cells placed at the mean of their neighbours and
  legalized with every other cell locked; new flops joined to the clock net of the nearest released
  flop on an ungated ``clk_core`` branch and to its scan enable, and cut as one segment into the
  core-domain chain at that flop; slew and capacitance, then setup and hold repaired in each mode,
  by sizing and buffering alone and for hold only where it misses its margin; detailed placement of
  new and resized cells; detailed routing, antenna repair, fill and supplies. The flow's final
  stages then write the parasitics, netlist and GDS. Nothing is added after routing.
* ``signoff/sde_top_trig_delay.toml`` signs off the result with the top's locked limits and supply
  plan, the patched RTL as its design and the resynthesized patched netlist as its synthesis
  netlist. Its [frozen] table keeps the released top's ports, pins, pin order, outline and
  placement. The exceptions are the dead gates and their swept drivers, and the few cells that
  legalization moved after a resize, each listed by name from the ECO's log. Fill cells are not
  counted.

Targets
~~~~~~~

================================= ================ ============================================
Target                            Bound            Derivation
================================= ================ ============================================
Channel c's trigger latency       exactly 9 + d_c  the delay line adds d_c stages, at d_c = 0
                                                   none; measured with eight different delays
Cells added                       at most 800      about 500 patch cells, 10% repair buffers and
                                                   a 40% allowance for the copied cones
Start cells moved                 at most 10       only resized cells legalize; a moved start
                                                   cell is one whose neighbour grew
Trigger port register spread      at most 30 ps    the locked limit; new flops join existing
                                                   taps, so the trigger interface's taps stay
Every locked limit of the top     as released
================================= ================ ============================================

Release 1.3: the top's supply drop at sign-off
----------------------------------------------

Release 1.2 signs off everything at the top but the static drop, which the sign-off check reads at
2.66% on VDD (``u_ch4``) and 2.23% on VSS (``u_ch0``) against the top's 2%. Release 1.0's straps and
release 1.1's mesh with its 160-bump array were the first two attempts. Release 1.3 keeps the locked
limits, the 1% and 2% shares, the partition and its power, the bump array and the check's sink
model (each partition's current at the middle of each of its M6 pin straps), and changes how the
bumps feed the top's M9.

Bump interface
~~~~~~~~~~~~~~

A supply micro-bump lands on a 20 um square pad that the chip draws above the top's M9, and the pad
reaches the M9 straps below it through cuts. Since no supply may be drawn above M9 in the top, the
landing and its cuts are not in the top's layout, and the top's sign-off models them as feed
points. A single point on one 2 um strap, as in releases 1.1 and 1.2, is not what the chip builds.
ASAP7's M9 is thin (0.40 ohm per square at sign-off), so the width over which a bump feeds the mesh
counts.

From release 1.3 the chip must build every supply bump's interface as follows, and the top is signed
off with that feed:

======================================= ==========================================================
Item                                    Requirement
======================================= ==========================================================
Landing                                 20 um square, centred on the bump (positions as in the
                                        bump array table above)
Straps joined                           every M9 strap of the bump's net whose centre line lies
                                        under the landing, within 10 um of the bump's centre in x
Cuts                                    over the strap's full 2 um width, along the landing's whole
                                        20 um, with at most 2 um between cut groups
Feed points at sign-off                 one every 2 um along each strap joined, 10 a strap
======================================= ==========================================================

The straps stand 6 um apart a net, so a 20 um landing covers three or four straps of its net: 54 + 54
bumps join three and 26 + 26 join four. The east column's VSS bumps lose the fourth strap, which
the core cannot hold, so the feed has 2,660 VDD and 2,620 VSS points. The sign-off check gives
each point a 2 um square source on M9, so the points tile each strap under the landing.
``flow/sde_top/bumps.py --feed landing`` writes them from the supply plan into
``signoff/sde_top_1_3.power.toml``, and the release 1.1 and 1.2 configurations keep their one point
a bump. The integration notes state the interface as a requirement on the chip.

Drop under both feeds
~~~~~~~~~~~~~~~~~~~~~

The sign-off drop check on the release 1.2 layout, at each partition's node (the middle of the pin
strap nearest its centre), in mV. The landing figures are from run ``r13-landing`` (the check
alone, with ``signoff/sde_top_1_3.toml``), the one-point figures from the ECO'd top's whole run of
release 1.2. The check's worst node on each net lies inside a partition, at 9.54 mV on VDD
(``u_ch5``) and 8.46 mV on VSS (``u_ch2``) under the landing.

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

Under the landing the top meets its 2% (14 mV) on both nets with 4.5 mV to spare, and with the
partition's own 0.82% the rail stays under 2.2% of the 3%. With one point a bump it would not.

Where the drop lies
~~~~~~~~~~~~~~~~~~~

Our grid solve, set to the check's sink model, splits the drop at a node exactly into parts by
resistor class, by reciprocity (run record ``top-ir-split``). At ``u_ch4``'s worst VDD node, with
one point a bump, 10.1 of 20.7 mV lie in M8, the only mesh layer that carries the current east and
west to the partitions' centre lines. The spreading on M9 within 10 um of each bump's point adds
3.5 mV, the pin strap 3.6 mV, M9 along the mesh 1.6 mV, the M7 bundle and joints 1.5 mV and all
cuts together 0.4 mV. The landing removes the spreading and halves the M8 part (11.3 mV in all).
Our solve reads 2 to 6 mV above the check with one point a bump, since it counts the strap's
resistance across every crossing, so its shares are firmer than its levels.

Layout levers were judged on the one-point figure. Two or four more M7 bundle pairs of 0.544 um
beside every bundle save 0.08 to 0.13 mV, the cuts hold 0.4 mV in all at their densest pitch, M8
and M9 are at the kit's widest straps and tightest spacing, and the pin strap is the frozen
partition's. No layout change pays the 1 mV that would justify a grid ECO, so release 1.3 keeps
the routed 1.2 layout unchanged.

Sign-off of the released top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/sde_top_1_3.toml`` is the release 1.2 configuration with the landing supply file: the
top's locked limits, the patched RTL, the ECO's netlist and layout, its [frozen] table against the
1.1 database and the ECO's goals. ``make signoff-1.3`` signs off the partition and this top, runs
the drop check alone with one point a bump beside it, and then the released top's own checks
(``make r13-checks``). The earlier tops' whole runs are ``make signoff-1.1`` and ``make
signoff-1.2``. Each top configuration whose drop check counts the partition's power names the
partition's whole run report, and each of these targets makes that run first where the report is
missing.

Release 1.3.1: the trigger sequencer's head
-------------------------------------------

Release 1.3.1 mends the trigger sequencer's head, so that the on-time rule (interface
specification, Timebase and trigger sequencer) holds whatever entries stand ahead of an entry:
every entry whose time has passed ahead of the first one that has not leaves without spending
that entry's time, up to seven of them in one cycle. The partition is release 1.3's.

Logic
~~~~~

* An entry stays in its slot from its push until it fires or is removed. A one-hot head and a
  held bit per slot give the queue's order; a push fills the slot after the last held one.
* Every slot's time is compared with the timebase in 16-bit segments registered each cycle, as the
  head's was, so a decision still uses the timebase of the cycle before, and the latency (first bits
  at T + 10 + d_c) is unchanged. A slot's compare is valid from the second cycle after its push.
* In each cycle every entry whose time has passed, with only such entries ahead of it, is removed,
  and the first entry that has not passed fires if the timebase was at its time. Entries behind a
  firing entry are judged in the next cycle. SEQ_LATE, overflow and flush are as before:
  ``late`` pulses in the cycle after any removal, a push to eight entries is dropped, and a flush
  empties the queue.
* Slot 0's compare segments and the scalar valid bit carry the names of release 1.1's head compare;
  the other slots' compares, the held bits, the head and the filled slot add 80 registers. The top with
  both patches synthesizes to 19,726 cells with 6,070 registers, against 19,132 and 5,918 for
  release 1.1's top (run record ``seq-route``).

Method
~~~~~~

* The RTL, bench and model changes are patches in ``eco/trig_seq``, applied after release 1.2's to
  a copy under ``build/trig_seq/src`` (``make seq-src``).
* The top is laid out again from that RTL by the top's own flow and settings, in a build folder of
  its own (``make seq-flow``), under release 1.3's partition and its views. An ECO on the released
  top was not taken: its patch plan matches a synthesized netlist whose names are the layout's, and
  the released layout is release 1.1's netlist with the release 1.2 ECO's cells, of which no
  synthesized netlist exists. The new layout also carries the trigger delay logic as synthesized
  RTL.
* The floorplan takes every signal pin with its layer and box from the released top
  (``flow/sde_top_1_3_1/pins.tcl``, written by ``make seq-pins`` from the released layout and
  checked against it by ``make seq-pins-check``), so the chip sees the released top's ports, pins,
  pin order and outline.
* ``signoff/sde_top_1_3_1.toml`` signs it off with the top's locked limits and the landing supply
  file of release 1.3, the patched RTL as its design, release 1.3's partition with its whole run's
  report, the bench's trigger delay goals, and a [frozen] table that keeps the released top's ports,
  pins, pin order and outline.
* The release 1.2 ECO's scripts and patches stay in the tree. ``make eco`` still builds the released
  top, and ``make signoff-1.1``, ``-1.2`` and ``-1.3`` sign off the earlier configurations.

Verification
~~~~~~~~~~~~

* The top bench's test ``seq_head`` (bench patch in ``eco/trig_seq``) runs the four failing inputs of
  the released sequencer: two to six late entries between a head and an entry 4 after it, entries
  at T to T + 3 before one at T + 7, and entries that pass while a later head waits. In each,
  channel 7's first bits must leave ``bs_data`` in the cycle in which the timebase is T_X + 10.
* ``make seq-rule`` runs a unit bench of the sequencer with random late, close and later pushes and
  flushes, at four seeds and two push rates, and checks every issue against the rule: each entry
  that meets the on-time rule fires at T, and no entry fires at another time. ``make
  seq-rule-fail`` runs it on release 1.1's sequencer, where it fails.
* The model's sequencer removes every passed entry ahead of the first one that has not at each
  timebase value, with a model test of the same inputs.

Targets
~~~~~~~

================================= ================ ============================================
Target                            Bound            Derivation
================================= ================ ============================================
Every locked limit of the top     as released      the new layout is signed off as a whole
Ports, pins, pin order, outline   the released     the chip's connections to the top do not
                                  top's            change
Channel c's trigger latency       exactly 9 + d_c  release 1.2's, measured by the same bench
Supply drop at the landings       2%               release 1.3's bump interface
================================= ================ ============================================

Release 1.4: dynamic power at the workload
------------------------------------------

The subsystem sits on the 4 K stage, where the standard cells' dynamic power is the figure that
counts. Release 1.4 recovers it inside the partition and keeps the function, the ports, the
partition's abstract, the top's layout and every target of release 1.3. NUM_ENGINES stays 6, and
each engine keeps its own clock gate.

Goal
~~~~

The standard cells' dynamic power at the workload is the internal plus switching power of every
instance but the nine RAMs, from the sign-off command's power check (typical corner, the bench's
workload at 0.909 ns, extracted parasitics)::

    cell_dynamic_power_mw = clock_power_mw + sequential_power_mw + combinational_power_mw
                            - (leakage_power_mw - 1.1601)

where 1.1601 mW is the stand-in RAM Liberty's leakage, 128.9 uW a macro. Release 1.3 gives
20.767 mW (run record ``power-baseline``), so the goal of ``sde_channel_1_4`` is at most 17.652 mW
(85%) with ``power_mw`` below 77.428 mW. A saving in the RAMs would count only as an estimate on the
typical-only stand-in model and not toward the goal; release 1.4 makes none.

Clock gates
~~~~~~~~~~~

The breakdown of release 1.3 (``power-baseline``) puts 6.53 mW in the registers' clock pins and
4.08 mW in the tree, half of the figure, and finds 2,815 registers that load only under an enable
while their clock runs in every cycle (or, for the engines' second write entry, whenever the engine
runs). Release 1.4 (``eco/power/rtl.patch``, applied after the trigger delay patches to one source
copy, ``make power-src``) clocks each such group through ``sde_clock_gate`` with the group's own
load enable, open in test mode. Each register keeps its load condition behind its gate, so no
register changes its value in any cycle, in test mode too, where every gate is open. The signals
that the bound unit assertions name keep their names; the registers of per-engine, per-bank and per-place
groups move into the generate blocks of their gates (``g_req[e].data_q`` in place of
``req_data_q[e]``, which stays as a wire).

======================================  =====  =======================================  ====================
Group                                   Gates  Enable                                   Duty (1.3 registers)
======================================  =====  =======================================  ====================
Crossbar request, each engine           6      ``wr_valid & !req_valid_q``              1.8% (486)
Crossbar bank input, each bank          8      ``read_sel | write_take``                2.6% (584)
Crossbar read data                      1      ``read_done_q != 0``                     9.6% (64)
Replay queue, each place                4      ``push`` to the place                    2.4% (260)
Replay next entry                       1      ``entry_read_q2``                        0.01% (28)
Replay pass and read address            1      ``cur_load | issue``                     9.6% (62)
Replay playlist port and return         2      ``fetch_go | acc_go``; ``acc_stage_q2``  0.3% (62)
Scheduler slot word, each slot          12     last sample of a word, or a descriptor   3.6% (288)
Scheduler slot sample, each slot        12     issue or load                            29-32% (240)
Register counters and read data         3      reset, a write, an event or data held    0.8-11% (256)
Register playlist access                1      ``pl_access``                            0.3% (29)
Engine second write entry, each engine  6      ``done_valid``                           1.8% (456)
======================================  =====  =======================================  ====================

Each gate and the flops that it drives get a leaf tree of their own from the tree builder, with
the partition's settings of release 1.1 (design review R-10): a 50 ps aim, BUFx16f leaf drivers,
clusters of at most 40 pins within 20 um. Operands held in idle cycles, the tree's levels above
the leaves, sizing recovery and a RAM gate were ranked below the gates in ``power-baseline`` and
are not part of release 1.4.

Partition
~~~~~~~~~

``sde_channel_1_4`` is a new layout of the partition by its own scripts, on the 1.4 copy, with
``flow/sde_channel_1_4/config.mk`` as an overlay of its settings, in ``build/sde_channel_1_4``. Its
configuration includes the locked partition limits and the same port budgets. A [frozen] table keeps
the ports, pins, pin order and outline of the released partition's DEF. Two project checks stand
beside it: the VDD and VSS pin shapes of the 1.4 abstract against release 1.3's (``make
power-pins``, design review DR-25) and every RAM's place (``make power-macros``). The cell area
falls and the outline stays, so the utilization is reported, not padded back.

The top's tree was balanced against the partition's clock arrival at its port registers, so each
port register must stay within 5 ps of release 1.3's at SS and FF (``make port-clock``, flat, all
eight placements). With the gates, the tree builder's tree comes out deeper: on the 1.4 partition of
this release so far (run ``ch14-route-3``) the registers' latency is 191.6 to 261.5 ps at SS
against 178.3 to 227.1 ps, and the port registers arrive 14.3 ps (SS) and 3.4 ps (FF) later than
release 1.3's on average. Leaves of their own for the port registers brought the mean within 3 ps
but left a spread of about 6 ps and broke the skew inside the partition, the insertion delay and
the clock pin slew (run record ``ch14-port``); they are not in the flow. The window is open, as
are the skew inside a partition (80.1 ps at SS) and the clock pin slew at 256 engine pins (63.1 ps)
in the top's flat timing.

The overlay keeps the partition's tree settings of release 1.1 (a 50 ps aim, BUFx16f leaf
drivers, 40 pins within 20 um); a 45 ps aim made the tree deeper still and was dropped. Before the
tree is built it moves every clock gate more than 10 um from its registers to their centre
(``cts_setup.tcl``), since a bank input gate left beside its enable's logic gave 110 ps of skew.
Its slew and load repairs keep 20% in hand, since the first layout routed the scan enable to 51
register pins past the 320 ps limit (run record ``ch14-power``).

Equivalence
~~~~~~~~~~~

The equivalence checker takes no second RTL reference as the candidate, so ``make eqcheck-rtl-1-4``
proves a netlist of the 1.4 copy against the release 1.3 partition RTL at every output and RAM pin,
with clock gates taken as load enables and scan enable and test mode held low (with test mode
free the job ends with no answer; the top bench's resets run, which encodes in test mode, covers
it by simulation). The sign-off
command's own check proves the same netlist against the 1.4 RTL, so both releases' RTL describe
it; for the release the job names the layout's final netlist. Registers are compared free, not
paired, because synthesis drops four unread ``cfg_wdata_q`` bits and joins bits of the engines'
``calc_y0_clamped``. The RAM wrappers are unchanged and compared at the macros' pins.

Top
~~~

``sde_top_1_4`` is the released top's layout (release 1.2's, fed at the landings) with the 1.4
partition's views, written by the top's own rules from the 1.4 partition's database (``make
sde_top_1_4-views``), and its GDS with the 1.4 partition's GDS in place of the released one
(``make sde_top_1_4-gds``). It keeps the locked limits, the supply file and the [frozen] table of
``sde_top_1_3``, and its design (``eco/power/design.json``) names the partition files of the 1.4
copy at the same paths as ``sde_channel_1_4``, so that the top's bench, gate simulation and mutants
run the 1.4 partition and the levels check compares the two runs file by file (design review
DR-23).
