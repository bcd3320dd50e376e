Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it, and the
plan was fixed as below. A second review of the plan found four more cases, settled the same way.
Each row names the test or run that covers it. The benches and runs are those of the
Timbales-SDE verification plan.

Design review of the architecture plan
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With ``smp_ready`` computed from the slot's present state and registered at the port, the
       ready for the beat due 16 cycles after a load is decided while the slot still holds a
       sample, so 16 beats take 18 cycles (14.2 bits per cycle against 16).
     - high
     - Ready is computed ahead on the slot's fixed drain schedule (specification, Sample stream and
       scheduler). The rule stays at the six engines of the design, where the stream runs at 12
       beats per 16 cycles.
     - Channel and top workload runs, ``encode_rate_ratio`` at least 0.975. The channel workload
       run gives 0.992.
   * - DR-2
     - At 10 engines the stream gives each engine 1.6 bits per cycle against a per-engine goal of
       1.95.
     - medium
     - The goal is the ratio of the measured channel rate to min(2 x NUM_ENGINES, 16).
     - The ``encode_rate_ratio`` goal in every sign-off run of ``sde_channel``.
   * - DR-3
     - The engine clock gate opened only on flags behind the gate, so during reset an engine could
       see no edge and keep unknown pointers and enables.
     - high
     - The gate enable also holds during reset.
     - Four-state reset simulation of both levels in CI, channel reset run from a random start
       state.
   * - DR-4
     - A trigger a few cycles after the ARM write found the channel armed with an empty FIFO, so its
       first bits came late or were garbage.
     - high
     - A channel counts as armed only once its FIFO is full or holds the last word of the list, and
       an earlier trigger is ignored and counted as missed.
     - Top arm and trigger run (``trig_in`` at every cycle from before to after the ARM write),
       channel trigger run.
   * - DR-5
     - A descriptor sent mid-segment was encoded as samples into the old segment's words, and the
       rest fell on an idle slot with no defined outcome.
     - medium
     - A descriptor always opens a new segment, drops the partial word and counts a framing error.
       A sample beat at an idle slot is dropped and counted.
     - Channel framing run, against the bench's model.
   * - DR-6
     - A segment ending at +30,000 made the next segment in its slot start with a half-scale step
       into a loop at rest.
     - medium
     - A descriptor clears the held sample together with the loop state.
     - Model tests, directed channel case, channel framing run (segments after full-scale ones).
   * - DR-7
     - The named flops and adders came to about 5,700 um2 before layout growth against 5,500 planned,
       putting a 140 x 130 um partition at 65 to 71%.
     - high
     - Plan 7,300 um2 of placed cells in 150 x 140 um. The first synthesis at eight engines came
       out larger and needed 160 x 150 um. Trial synthesis then set six engines, whose netlist fits
       150 x 140 um at 62.0% with 16% layout growth, and the die is 710 x 355 um (specification,
       Partition size).
     - The sizing record in runs/, the outline script on the synthesized netlist, and the floorplan
       check of the placed partition in CI.
   * - DR-8
     - The plan put partition clock wires on M7, above the partition's top layer M6.
     - medium
     - Partition clocks on M5 and M6, top clocks on M6 and M7.
     - Sign-off routing layer check and the CI layer check.
   * - DR-9
     - About 320 ps of trunk plus a partition tree of about 300 ps left 10 to 30 ps against the
       650 ps insertion limit.
     - medium
     - LVT clock buffers, at most 330 ps to each partition pin and 250 ps inside. The wire estimate
       of about 775 um leaves 20 ps of the top's share (specification, Clocking).
     - Flat insertion and skew script after the first clock tree at both levels (planned).
   * - DR-10
     - Counting the output register's clock latency against the east outputs' 50% budget gave -25
       to -45 ps.
     - none
     - No change. Port budgets count from the mean clock arrival at the interface registers, as
       sign-off times them, and those registers lie within 30 ps of their mean.
     - Sign-off timing and clocks at ``sde_top``.
   * - DR-11
     - A bump pitch from the die's average of 2.2 W/mm2 would starve the partitions at about
       3 W/mm2.
     - low
     - The pitch is derived from the partition's density (specification, Power).
     - Sign-off static drop at both levels.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Entry 0 {repeat 0, length 3, start 0} and entry 1 of length 0. The prefetch stops with three
       words in the four-word FIFO, so the channel is never armed.
     - high
     - A channel is armed when its FIFO is full or holds the last word of the list. An empty list
       returns the reader to idle and sets EMPTY_LIST.
     - Channel playlist run (lists of one to five words, an empty list), channel trigger run
       (one- and two-word sweeps), replay cases of one to three words and the empty list.
   * - 2
     - A timed entry whose time has passed never matches an equality compare again, and blocks the
       queue for good. A greater-or-equal compare would fire it late.
     - high
     - A head whose time has passed is removed without firing and sets the sticky SEQ_LATE.
       Entries at least 4 cycles apart fire on time (interface specification, Timebase and trigger
       sequencer).
     - Top sequencer run (entries 4 apart, a passed entry, an entry that passes behind the head, a
       64-bit compare, overflow and flush), model tests.
   * - 3
     - A large sample can overflow the fourth-order loop, with no defined recovery.
     - high
     - The input is scaled by one half, the state widths and saturation are given bit-exactly, and
       saturation counts in OVERLOADS and FLAGS.OVERLOAD. A full-scale square wave with a half
       period of 8 to 200 samples still saturates. We accept that as a known weakness, reported by
       the flag and bounded by saturation, and the next descriptor restarts from rest.
     - Model tests (full-scale values and step), channel workload (full-scale multi-tone peaks
       without overload), directed case and channel framing run (a square wave that overloads).
   * - 4
     - A list that uses all 64 entries has no defined end.
     - medium
     - The list ends after entry 63 even without an entry of length 0, during the prefetch too.
     - Channel playlist run and the replay case of 64 entries.

Review of the first full pass
-----------------------------

A review of the first full pass (commit a231fcb) found six cases.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-1
     - The AHB port answers OKAY with zero data to every transfer sampled during a fabric reset
       and at the first three fabric edges after ``rst_fabric_n`` rises. A write to TRIG_MASK at
       the first edge gets OKAY and is lost.
     - high
     - ``rst_fabric_n`` is the AHB bus reset, released on a ``clk_fabric`` edge and timed as a
       register port input. The fabric logic takes it without a synchronizer and leaves reset on
       the master's edge. Core-side accesses get ERROR until the core is seen out of reset.
     - Top port_resets run (an access at the first edge after each reset, resets at their minimum
       length in every fabric cycle of a transfer, both resets in either order), which fails on the
       RTL of a231fcb; model test of the fabric reset.
   * - R-2
     - Commit b0c2697 removed the engine's write-buffer overflow and the scheduler's beat-overrun
       assertions.
     - medium
     - Both are bound from outside the RTL (``tb/sde_unit_assertions.sv``) and armed once the unit
       has seen its reset for 16 edges, so runs from a random start do not fire them. The sign-off
       bench refuses a bind into the design, so they run in ``make bench-assertions``.
     - Every run of both benches with the properties bound (``make bench-assertions``); a patched
       RTL copy whose engine never pops, and one whose slot takes a beat early, make each fire
       (``make bench-assertions-fail``).
   * - R-3
     - With mutant seed 2 the top bench catches 23 of 30.
     - medium
     - Survivors 14, 18 and 28 are now caught by the registers and resets runs. Survivors 4, 7,
       13 and 20 cannot be caught by any run (Verification plan, Mutants).
     - Mutant runs: 26 of 30 with seed 2, 29 of 30 with the default draw, 20 of 20 in control.
   * - R-4
     - Port budgets count from the mean clock arrival of their interface, and nothing checks that
       the port registers lie within 30 ps of it.
     - medium
     - The flat clock report gives the spread of clock arrival at the port registers of every
       interface at both levels, SS and FF, and fails over 30 ps.
     - ``make targets`` (flat clock). On ``top-route-5`` the widest is 22.1 ps, the west sample
       port registers at SS.
   * - R-5
     - The top reads hold at the station and partition port registers through the partition's
       views, and the difference to flat hold is not known.
     - low
     - Flat timing reports it for every placement. It is at most 3.7 ps (``u_ch4``), and the
       partition keeps 9.8 ps of hold at FF.
     - ``make targets`` (flat timing, view hold).
   * - R-6
     - The README picture shows the partitions as empty abstracts.
     - low
     - The README shows the merged layout with the partitions' contents and the designed clock
       drawn over it, and runs/ has a picture of the designed clock tree.
     - ``make sde_top-pictures``.

Review of release 1.0
---------------------

A review of release 1.0 (commit a08238f) found four cases.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-7
     - The top's M8 and M9 straps cover 7% of each layer a net, against a derivation that assumes
       40%, and the drop is judged with the supply held along every M9 strap. With the planned
       bumps as the only feed, the mesh would exceed its 10 mV share about five times.
     - medium
     - The mesh takes the widest straps that the kit allows at their spacing (2 um every 6 um a
       net, a third of each layer), the bump array is derived again for that coverage (40 um
       checkerboard), and both the sign-off check and the project's grid solve are fed at the bumps,
       from the supply plan that the grid script reads. Over each partition, M7 joints stand
       9.5 um apart, with a bundle on the centre line (Power).
     - ``make targets-ir`` (1.52% on release 1.1, 1.51% on ``top-grid-1``) and the sign-off drop
       check, which stays open as a tool item at 2.66% because of its sink placement (runs/,
       signoff/pending).
   * - R-8
     - Test inputs that the project writes itself lie outside ``tests/cases``. The hand-written
       DEFs, LEF and clock and timing reports of the layout target tests sit in ``tests/targets``
       beside the test code.
     - low
     - They were moved to ``tests/cases/targets`` with their history, and the folder's README
       describes its hand-written subfolders. The test code stays in ``tests/targets``.
     - ``make targets-test``, 36 tests passing on the moved inputs.
   * - R-9
     - The release run wrote runs/signoff.csv in its own checkout, so the hand-off manifest names
       a08238f+local.
     - low
     - The release procedure records the figures with ``--record`` on a candidate commit first,
       commits them, and then runs ``make signoff`` without ``--record`` on a clean checkout of
       that commit (README, Release procedure).
     - The release 1.1 run (runs/), whose hand-off manifest names the plain commit 520d654.
   * - R-10
     - At SS the flat clock report gives 33.0 ps at the clock pin of ``g_bank[0]`` of ``u_ch0`` and
       34.9 ps at ``g_bank[3]``, but 73.1 to 100.0 ps at ``g_bank[4]`` to ``g_bank[7]``, against
       about 46 ps at the partition flops, and no slew target for the clock trees is stated.
     - low
     - The clock buffer of a south bank was given a site 2 um under the bank at the foot of its
       pin channel. That site lies in an engine region, so detailed placement moved the buffer 23
       to 44 um away, and it drove 66 to 89 um of wire into the 25 fF RAM pin at the top of the
       bank. The specification now states the slew each tree is built to (50 ps at SS in the
       partition) and holds every sink clock pin to 60 ps at SS and FF. The partition was rebuilt
       for release 1.1: the south row of banks is flipped so that its clock pins face the engine
       band, each south bank's buffer joins the engine region below it, every leaf is a BUFx16f,
       the tree is built without skew on purpose, and clock gate nets over 30 um are split
       (``ch-route-3`` in runs/).
     - ``make targets`` (flat clock, slew by sink group); ``make targets-test`` with a report whose
       bank pins read 100 ps.

Review of the release 1.2 plan
------------------------------

The plan of the per-channel trigger delay, made as an ECO on release 1.1, was reviewed the same
way before its RTL was written and fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-12
     - With d_c up to 7, an entry of time T gave its first bits at T + 17, over the 16-cycle
       budget. The bound covered only ``trig_in``.
     - medium
     - d_c is 0 to 6 and a written 7 is stored as 6, so the latency is at most n + 15 from
       ``trig_in`` and T + 16 from an entry (interface specification, Trigger delay).
     - The bench run ``test=delay_values``: every d_c from 0 to 6 and a write of 7 on every
       channel, from ``trig_in`` and from an entry.
   * - DR-13
     - With channels 0 to 3 at d_c = 0 and 4 to 7 at 3, the spread is 3 cycles, and a workload run
       that set such delays would fail the locked spread goal of 0.
     - medium
     - The delay is a programmed offset. The latency less d_c is equal on every channel, and the
       workload runs that give the locked latency and spread keep the reset value.
     - The workload run (latency 9, spread 0) and ``test=delay_values`` with eight different
       delays, each channel at 9 + d_c (the ECO's latency goals).
   * - DR-14
     - At d_c = 2, a trigger issued at m and a write to 1 that lands before a trigger issued at
       m + 1 reach the first station in one cycle and become one. A line built as a select on the
       present d_c also drops a trigger in slot 0 when d_c is written to 0.
     - low
     - Slot 0 is ORed with the issue output gated by d_c = 0, each slot ORs its upstream slot with
       its entry, and the interface specification states the merge rule for a lowered delay.
     - ``test=delay_write``: a lower and a higher delay written in every cycle around a trigger in
       flight.
   * - DR-15
     - Routing before the setup and hold repair leaves repair buffers without wires, and the filled
       1.1 layout has no free sites for about 220 new cells with the rest locked.
     - medium
     - One round removes the fillers and opens incremental routing first, repairs before the
       detailed route, and fills last. Every removed or moved cell is a [frozen] exception with its
       reason (specification, Release 1.2: trigger delay ECO).
     - The ECO's sign-off (routing, placement, frozen, lvs) and the CI's routing check on the
       ECO's layout.

Review of release 1.1
---------------------

A review of release 1.1 (commit 520d654) found three cases.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-11
     - The verification plan's Other checks still listed the scan shift simulation and the flat
       timing and clock figures as planned, though both run.
     - low
     - Other checks now has a table of every own check, its make target and where it runs.
     - The Timbales-SDE verification plan, Other checks.
   * - R-12
     - The top's ``--release`` run was stopped at DRC window 266 of 519 and gave no verdict.
     - low
     - It was run again to its end on the release build: SIGNOFF FAIL with the drop's tool row as
       its only failure, 29 checks passed and DRC clean. Release runs of later releases start
       first on the release build, before other work.
     - runs/release-1.1.rst, Release runs.
   * - R-13
     - The port register spread rose from 17.9 ps (release 1.0) to 27.9 ps at FF, 2.1 ps inside
       its 30 ps limit, and no record named the interface or the cause.
     - low
     - The interface is ``u_ch1``'s bitstream station, split over two leaves that hang from
       opposite halves of tap 2's tree, balanced at SS but 27 ps apart at FF; two more stations
       share the cause. The release 1.2 ECO moves the three late leaves to the early halves: 3.0,
       2.4 and 0.2 ps, and 14.9 ps at the widest interface.
     - runs/td-eco.rst, Port register spread; ``make eco-checks`` (clock targets).

Review of the release 1.3 plan
------------------------------

The plan for the top's drop at sign-off was reviewed the same way before its work began and fixed
as below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-16
     - Bump columns on every partition centre line, with rows re-phased for each partition row at
       a 40 um minimum pitch, fit 135 bumps at most (152 with the columns alone) against 160, about
       13.5 mA a bump in place of 11.3, and leave the second net 63 to 79 um from ``u_ch4``'s outer
       corner against 55 um.
     - high
     - The array keeps its 160 bumps on the release 1.1 grid, and nothing is re-phased.
     - The released top's drop item, and our solve with the check's sink at every partition
       (run record ``top-ir-split``), with the distances at every outer corner.
   * - DR-17
     - Several feed points a bump change the model, not the layout, and the sign-off notes show
       one point a bump at 2.7% against 1.3% for points under a pad, so the feed alone could turn
       the verdict.
     - high
     - The chip draws the landing and its cuts, and one point on one strap is not what it builds.
       The feed follows the interface that the integration notes require of the chip, stated with
       its figures (20 um landing, every strap of the net whose centre line lies under it, cut
       groups at most 2 um apart). The figure with one point a bump is reported beside it in the
       specification, the run records and the README, the layout levers are judged on that
       figure, and the earlier releases keep their records and their one-point configurations.
     - The released top's whole sign-off (``sde_top_1_3``), our solve under both feeds (``make
       r13-checks``), and the integration notes (Power, Bump interface).
   * - DR-18
     - V6 and V7 stand at every crossing at their densest pitch, about 0.05 ohm a crossing, so
       denser cuts save about 0.1 mV against the 4.6 mV needed.
     - medium
     - Cuts are no lever unless the split shows more than 1 mV in them. It shows 0.42 mV in all
       cuts together at ``u_ch4`` (V6 0.27, V7 0.05, V8 0.10 mV), so no cut was changed.
     - The split in run record ``top-ir-split``.
   * - DR-19
     - More bundle pairs over the south partitions take M7 tracks beside the scan port nets, an
       ECO's detailed route also moves neighbouring nets, and the top's hold margin is +10.5 ps
       at sign-off; a [frozen] table of ports, pins, outline and placement would not see a moved
       clock wire.
     - medium
     - A grid ECO would reroute only displaced nets, under a [frozen] table that also keeps the
       netlist, the clock tree and M1 to M6. The split shows no layout lever worth more than
       0.13 mV, so no grid ECO was made and the released top is the routed 1.2 layout unchanged.
     - The split and the what-if of two and four more pairs in run record ``top-ir-split``; the
       released top's [frozen] check against the 1.1 database, as in release 1.2.
   * - DR-20
     - M7 straps cannot be wider than 0.544 um in the technology LEF, which the joints already use.
     - low
     - Only more pairs of 0.544 um would be added. Four more pairs beside every bundle save
       0.12 to 0.13 mV in our solve, so none were added.
     - The what-if in run record ``top-ir-split``.

Review of release 1.2
---------------------

A review of release 1.2 (commit 338a746) found four cases.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-14
     - No run puts a second word into an engine's write buffer, although the contention run's row
       said that every engine's buffer fills, and the mutant that inverts a bit of the second
       entry survives every draw.
     - medium
     - The second entry fills only with three words of one engine in flight, which needs a
       request to wait at least 32 cycles at the crossbar. A bounded model check of the crossbar
       and replay reader with free requests and reader controls holds every wait to 11 cycles
       (48 cycles from reset, and once to 80); beyond that bound the argument is written, not
       proved. The entry is listed as a known limit, the RTL stays frozen, and the contention
       row now says what the run does. A scratch copy with a slowed crossbar fills the entry and
       catches the mutant, so the benches would see it if the entry could fill.
     - ``make formal-crossbar-wait`` and ``formal-crossbar-wait-fail`` in ``checks-ci``; the
       Verification plan, Second write buffer entry.
   * - R-15
     - The ECO's run record said "this session" and "its parasitics" for the flow's own timing.
     - low
     - The record names the step: the ECO script's hold repair, timed with the released top's
       parasitics from the flow's final stage.
     - runs/td-eco.rst.
   * - R-16
     - CI took about 72 minutes against the 30-minute aim, with ``make ci`` running its steps one
       after another.
     - medium
     - Each step was measured on the serial CI run, and ``make ci`` now runs the independent
       steps in four lanes with pinned thread counts (15 cores), every check kept. It took
       4,624 s before. After, it took 1,593 s (27 minutes) alone on the machine, and 2,096 s and
       2,507 s beside other runs. The README gives these times, and the release 1.3 record the
       time of every step.
     - The README, CI time, and the release 1.3 record (runs/), CI time. Every CI run prints its
       steps' times.
   * - R-17
     - The specification said that the partitions' outer corners have bumps of both nets within
       30 um, but on the array VSS stands about 55 um from ``u_ch4``'s corner.
     - low
     - The distances were measured at all 16 outer corners: 13 have both nets within 28 um, and
       three have one net at 54.5 um (VSS at ``u_ch0`` and ``u_ch4``, VDD at ``u_ch7`` beside the
       keep-out). The specification now gives these figures. The array keeps its 160 bumps
       (DR-16).
     - Run record ``top-ir-split``, Bumps at the partitions' corners; the specification, Mesh and
       bumps.

Review of the release 1.4 plan
------------------------------

The plan for the partition's dynamic power was reviewed the same way before its work began and fixed
as below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-21
     - The stand-in RAM Liberty charges 1.345 pJ on every clock edge whatever ``ce_in`` is, about
       26.6 mW for nine macros, while a bank is accessed in about 2.6% of the cycles, so a goal on
       the whole partition's internal and switching power could be met by one gate a RAM.
     - high
     - The goal is on the standard cells' dynamic power, every instance but the RAMs, by a formula
       of the check's figures with the RAMs' Liberty leakage as a constant. Release 1.3 gives
       20.767 mW by the same formula, equal to the instance table's sum. No RAM gate is made.
     - ``cell_dynamic_power_mw`` in ``signoff/sde_channel_1_4.toml``; run records
       ``power-baseline`` and ``ch14-power``.
   * - DR-22
     - A lighter tree undoes R-10, and a port register's leaf moves its arrival against the 5 ps
       window of the top's tree.
     - high
     - The partition's tree settings are unchanged (50 ps aim, BUFx16f leaves, 40 pins within
       20 um), every new gate gets a leaf tree behind it and sits by its registers; savings come
       from gating only. Not met: the 1.4 tree is deeper, so in the top's flat timing the skew
       inside a partition is 80.1 ps, 256 engine clock pins reach 63.1 ps and the port registers
       arrive 14.3 ps (SS) and 3.4 ps (FF) late on average. Leaves of their own for the port
       registers and a 45 ps aim were tried and taken out again (run records ``ch14-port`` and
       ``ch14-power``). Open.
     - The top's clock targets at SS and FF on the 1.4 partition (``make r14-targets``); ``make
       port-clock``, flat, all eight placements, SS and FF.
   * - DR-23
     - A ``sde_top_1_4`` built like ``sde_top_1_3`` would simulate the 1.3 partition files, and the
       levels check, which compares files by path, would pass.
     - medium
     - One 1.4 source copy (``make power-src``) with the trigger delay and then the power patches;
       ``designs/sde_channel_1_4.json`` and ``eco/power/design.json`` name its partition files at
       the same paths.
     - The levels check of ``sde_top_1_4`` against the ``sde_channel_1_4`` run named as the
       macro's report; ``make power-bench-assertions``.
   * - DR-24
     - A RAM gate outside its wrapper would make the RTL-to-RTL proof read not equivalent at the
       RAMs' clock pins in idle cycles.
     - medium
     - No RAM gate is made and the wrappers are unchanged, so the proof compares the RAMs at their
       pins. A wrapper with a gate would be proved alone against the locked RAM model.
     - ``make eqcheck-rtl-1-4``.
   * - DR-25
     - The [frozen] pins item compares signal pins only, and the top's M7 bundle lands cuts on the
       partition's 26 M6 supply straps.
     - low
     - A project check compares the VDD and VSS pin shapes of the 1.4 abstract with release
       1.3's, and fails on a strap moved one track in a copy (``make power-pins-fault``).
     - ``make power-pins`` in CI and in the partition's own checks.

Review of release 1.3
---------------------

A review of release 1.3 (commit a886879) found four cases.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-18
     - The README had grown into a release log of about 320 lines.
     - low
     - The README keeps the design, one picture, the targets table of the latest release run,
       what is closed and open, how to build and test, and the pointer to tools/. Each release's
       account moved to its record in runs/, with a short table of releases in the README.
     - README; runs/release-1.1.rst to runs/release-1.3.rst.
   * - R-19
     - The README's picture was release 1.1's merged GDS, while the released layout is the ECO'd
       top of release 1.2.
     - low
     - The README shows the ECO'd top's merged GDS, drawn by the release 1.2 run; the picture
       script on the release 1.3 build's GDS gives the same file.
     - README; runs/release-1.3.rst, Pictures.
   * - R-20
     - The pending drop rows of ``sde_top`` and ``sde_top_trig_delay`` still gave the cause from
       ``top-grid-1``.
     - low
     - Both rows and the specification's Drop at the top give the split of ``top-ir-split`` (10.1
       of 20.7 mV in M8, 3.5 mV of spreading at the one-point feed, 3.6 mV in the pin strap) and
       say that the released top closes the item under the landing feed. Run again with each
       partition's power from the partition's whole run report, which each of these
       configurations now names, the check reads 2.659% on VDD and 2.231% on VSS on both tops,
       and both rows stand with that figure.
     - The specification, Drop at the top; run record ``drop-rows``.
   * - R-21
     - The engine's second write buffer entry was shown unreachable only within a bounded check
       (48 cycles from reset, once 80).
     - low
     - The 11-cycle limit on every engine's crossbar wait is proved for traces of any length, on
       the bounded check's harness with free engine requests and free reader controls: PDR proves
       the replay reader's invariants on the reader alone, and a 12-step induction then proves the
       crossbar's invariants and the wait limit with those assumed. Z3 and ABC's induction each
       confirmed it once. That the second entry needs a wait of at least 32 cycles stays the
       written argument of the Verification plan, not a proof, and the bounded check stays.
     - ``make formal-crossbar-wait-proof`` and ``formal-crossbar-wait-proof-fail`` in
       ``checks-ci``; run record ``r21-unbounded``.
