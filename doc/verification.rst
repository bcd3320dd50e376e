Verification plan
=================

We verify the design against the Timbales-SDE interface specification with two self-checking
testbenches, one for the partition and one for the top, and against the reference model in
``model/sde_model``. Each bench drives only the ports, checks every output against its own model
of the rules, and ends with BENCH PASS or BENCH FAIL. A run is one plusargs entry of a bench. The
channel has eight runs and the top seven, all within the sign-off command's time budget. The
release 1.2 ECO adds three top runs in a bench patch (Release 1.2 trigger delay).

Reference model and cases
-------------------------

The model is bit-exact for the encoder and transaction-level for the channel and the top registers.
Its tests cover the feedback constants, interpolation and scaling, saturation, the look-ahead
choice, the packing order, full-scale held values of both signs, a full-scale step, the playlist
end rules, the empty list, the sequencer's late and overflow rules and the interrupt. The case
generator writes the vectors in ``tests/cases`` from the model for six engines, so their beats are
dealt over 12 slots. The workload cases carry 72 segments of 32 words, six in every slot, and the
last eight rewrite the words of the first eight. The directed channel case and the replay cases of
one to three words, 64 entries and the empty list come from the same generator.

Runs
----

=================== ================ ==============================================================
Bench               Run              Content
=================== ================ ==============================================================
``sde_channel_tb``  workload         the workload case at full rate, checked word for word against
                                     the reference vectors, then a replay of the whole memory,
                                     prints the encode and stream figures
``sde_channel_tb``  framing          the directed case with random stalls, descriptors mid-segment
                                     and at a word boundary, empty descriptors, beats at idle
                                     slots, junk in ignored descriptor bits, address wrap, segments
                                     after full-scale ones, an overloading wave, flag clears
``sde_channel_tb``  playlist         the replay cases, lists of one to five words, repeats and
                                     wrap, the empty list, 64 entries without a terminator, a
                                     replay of words that are being encoded again, ARM and STOP in
                                     every state, playlist reads during a replay
``sde_channel_tb``  trigger          triggers while idle, sweeps around the ARM write for six-, two-
                                     and one-word lists, back-to-back triggers, triggers in the last
                                     cycles of a replay and just after it
``sde_channel_tb``  reset            random start, resets of minimum length in mid-encode,
                                     mid-replay and while armed with a register write in flight,
                                     back-to-back resets, inputs during the reset, a register
                                     access, a descriptor and a trigger in the first cycle after it
``sde_channel_tb``  random           the register map, then three epochs of random segments with
                                     stalls, framing faults, idle beats, replays and register
                                     traffic, and a final replay
``sde_channel_tb``  saturation       full-scale square waves on every slot that saturate the loop
                                     at both rails, every word replayed bit for bit
``sde_channel_tb``  contention       bursts of one-word segments into bank 0 against prefetch and
                                     replay reads of bank 0, so that every engine's next word waits
                                     in the buffer's first entry while the crossbar still holds the
                                     word before it, every word replayed
``sde_top_tb``      workload         the workload case on all eight channels, one trigger for a
                                     replay of the whole memory, a half replayed twice while the
                                     other half is encoded again, a list of eight entries, prints
                                     the stream, encode and trigger latency figures
``sde_top_tb``      arm_trigger      ``trig_in`` at every core cycle from 10 before to 24 after the
                                     ARM write on channels 0 and 7
``sde_top_tb``      sequencer        timed entries 4 apart, passed entries, an entry that passes
                                     behind the head, a 64-bit compare, overflow, flush, an entry
                                     and ``trig_in`` together, TRIG_MASK, STOP in mid-replay
``sde_top_tb``      registers        the top register map, sizes and alignment, error responses,
                                     channel windows, flags and counters through IRQ_STATUS,
                                     timebase snapshots, pipelined, unselected and IDLE transfers,
                                     full-scale square waves on every slot of every channel with
                                     OVERLOADS, FLAGS.OVERLOAD and IRQ_STATUS checked and every word
                                     replayed
``sde_top_tb``      resets           a fabric reset with a read in flight and a write offered during
                                     the reset, a core reset in mid-traffic with a read in flight,
                                     both resets together, accesses from the first cycle after each,
                                     the resets in test mode and one word per slot encoded there
``sde_top_tb``      reset_sweep      a core reset at every core cycle of a channel read and write,
                                     a fabric reset at every fabric cycle of a channel write and read
``sde_top_tb``      port_resets      every response of the register port judged across resets of
                                     minimum length in mid-traffic: a fabric reset at every fabric
                                     cycle of a channel write and read, four core resets with an
                                     access in flight, both resets ending in either order, each
                                     followed by accesses from the first fabric edge after it ends
=================== ================ ==============================================================

The top bench moves the phase of ``clk_fabric`` with its seed, so the crossings meet the core
edges at different points in different runs. It releases ``rst_fabric_n`` 200 ps after a rising
edge of ``clk_fabric``, as it drives the AHB inputs, and asserts ``rst_core_n`` in the low phase of
``clk_core``, because an assertion in the time step of a rising edge races the bench's edge count.

The port_resets run keeps, for TRIG_MASK and the PL_INDEX of channel 7, the set of values that the
register can hold. After a core reset that is its reset value. An OKAY write sets it to the written
value, an ERROR write adds the written value, because a write that ends with ERROR may have taken
effect, and an OKAY read must return one of the values and then fixes it. ID must always read its
value with OKAY. A core-side access must end with ERROR while ``rst_core_n`` is low and the port has
shown it, and with OKAY while the core domain is up. Across the end of a core reset it may end with
ERROR until the first one ends with OKAY, and never after that. Each group of accesses ends with a
read-back of both registers, which shows an OKAY write that was dropped.

Rules and the runs that cover them
----------------------------------

The sections named are those of the interface specification.

=============================================================== ===================================
Rule                                                            Runs
=============================================================== ===================================
Sample stream rate, 2 E beats per 16 cycles                     channel and top workload
Encoded words equal the model, bit for bit                      channel workload, framing, random,
                                                                top workload
Framing errors and dropped beats                                channel framing, random, top
                                                                registers
Descriptor clears the held sample and loop state                channel framing, model tests
Saturation and OVERLOADS                                        channel framing, saturation, top
                                                                registers
Replay order, repeats, wrap and list end after entry 63         channel playlist
Arming of lists of one to three words, empty list               channel playlist, trigger
Trigger while idle, prefetching, armed or playing               channel trigger, top arm_trigger
ARM and STOP in one write, ARM while not idle, STOP             channel playlist, top sequencer
Replay read against encode write on one bank                    channel contention, random, top
                                                                workload
Writes of two engines to one bank, a word waiting behind the    channel contention, crossbar wait
engine's own request                                            check
Replay read against encode write on one word                    channel playlist
PL_DATA access against the reader's fetches                     channel playlist
Channel registers, counters, FLAGS, PL_INDEX stepping           channel random (register part)
Reset of the partition, first cycle after the reset             channel reset
Trigger latency of 9 and zero spread                            top workload, arm_trigger
Sequencer timing, late entries, overflow, flush                 top sequencer
Register port, error responses, read-only and write-only        top registers
registers
Interrupt and the lag of the IRQ_STATUS channel bits            top registers, resets
Core reset alone, fabric reset alone, both                      top resets, port_resets
Transfer sampled at the first edge after the fabric reset       top port_resets, resets,
                                                                reset_sweep
ERROR for core-side accesses until the core is seen up          top port_resets, resets
Resets in each cycle of a transfer between the clocks           top reset_sweep, port_resets
Test mode opens every clock gate                                top resets
=============================================================== ===================================

Unit assertions
---------------

Two properties watch the units whose limits the benches cannot see at the ports. They are bound
into the RTL from ``tb/sde_unit_assertions.sv``.

================================ ==============================================================
Property                         Rule
================================ ==============================================================
``write_buffer_overflow``        an engine never completes a word while both write buffer
(``sde_engine``)                 entries are full and none leaves
``beat_overrun``                 a beat loads into a slot only in the cycle that issues the last
(``sde_scheduler``, every slot)  sample of the slot's previous beat, or later
================================ ==============================================================

A property is armed once its unit has seen ``rst_n`` low for 16 edges in a row, more than any reset
path has registers. A random start state in the reset path can therefore not arm it, which matters
for the gate-level runs of the top, where the partitions are simulated as their RTL from a random
start. Both the simulator and Verilator accept the file.

The sign-off command refuses a bench that binds into the design (its bench/inside rule), so the
file is not in the benches' file lists. ``make bench-assertions`` runs every run of both benches
with the file bound in, and passes only if each ends with BENCH PASS and no property fails.
``make bench-assertions-fail`` copies ``rtl/`` under ``build/checks/bench``, applies one fault with
sed, runs the channel contention run on the copy and passes only if the expected property fires:

========================================= ======================= =================================
Fault                                     Property                Result
========================================= ======================= =================================
the engine never pops its write buffer    write_buffer_overflow   the run fails, the property fires
(``pop`` tied to 0)                                               1,100 times
a slot takes its next beat with four      beat_overrun            the run fails, the property fires
samples left (``slot_free`` thresholds 4                          4,416 times
and 5 in place of 6 and 7)
========================================= ======================= =================================

Dropping a single pop, when a word completes in the cycle that the crossbar takes the head, does not
overflow the buffer. No run of either bench puts a second word into an engine's write buffer, and
no input that the specification allows can (Second write buffer entry).

Second write buffer entry
-------------------------

A word takes an engine's second write buffer entry only when it completes while the head waits
behind the engine's own request in the crossbar (``done_valid`` high, ``queue_valid[0]`` set,
``wr_ready`` low). The specified inputs do not cause this, for the reasons below, so the entry is
a known limit of the benches and is not exercised.

* Three words take part: the one in the request register, the head and the completing one. Two of
  them belong to one sub-slot, which completes at most one word per 64 cycles, so the first and the
  third complete at least 64 cycles apart. In between, the first word sits in the head or in the
  request register, and the head leaves in the first cycle with ``wr_ready`` high. ``wr_ready`` is
  therefore low in all but one of at least 63 cycles, and one request waits at least 32 cycles in
  a row.
* The crossbar wait check (``tests/formal``) bounds that wait. It takes the crossbar and the replay
  reader of a channel. Every engine's head may request any bank in any cycle, and ARM, STOP, the
  trigger, the playlist data and the register accesses of the reader are free, resets included. A
  bounded model check (ABC's bmc3, 48 cycles from reset) finds no request that waits more than 11
  cycles in a row, and a cover trace reaches 11 after 13 cycles, with all six engines on bank 0
  and the four prefetch reads of bank 0 in a row. One run to 80 cycles (8 minutes) found no longer
  wait either.

The crossbar wait proof (``make formal-crossbar-wait-proof``, run record ``r21-unbounded``) holds
the same limit for traces of any length, on the same harness. PDR proves the replay reader's
invariants (credits, gearbox phase, the list's last word) on the reader alone. A 12-step induction
then proves the crossbar's invariants (one grant per bank, held by a waiting request, a granted flag
only under a held grant, and a mask above the last grant) and the wait limit, with the reader's
invariants assumed, and a cover under the same assumptions reaches 11. It runs in about a minute,
and ``make formal-crossbar-wait-proof-fail`` runs it on the fixed-order arbiter copy, where it must
fail. The step from a wait of at least 32 cycles to the second entry is the argument above and is
not proved.

In the contention run every engine's head waits behind its request (2 to 21 cycles per engine), the
longest wait is 7 cycles and no word reaches the second entry. A monitor bound into the engines saw
these figures, and it is not kept in the project. ``make formal-crossbar-wait`` runs the check (3
minutes), and ``make formal-crossbar-wait-fail`` runs it on a copy under ``build/checks/formal``
with a fault and a limit of 31, where it must fail:

========================================= ==========================================================
Fault                                     Result
========================================= ==========================================================
the bank arbiters keep a fixed order      the check fails at step 34, a request of engine 4 waits 32
(round-robin mask never updated)          cycles in a row while engines 0 to 3 take its bank
========================================= ==========================================================

The benches would catch a fault in the second entry if the entry could fill. We ran the contention
run once on a scratch copy of the RTL whose crossbar holds every ``wr_ready`` low for 40 cycles in
each 128, so that requests wait up to 49 cycles. The second entry then took a word 40 to 49 times
per engine and the run passed. With survivor 29 put into the same copy, the run failed on replayed
words with bit 3 wrong::

    ERROR cycle 12451: replay chunk 388 (word 97 bits 15:0): bs_data 0xaea3, expected 0xaeab

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the top
bench must catch 26 and 14 of them. With seed 2 it caught 23 of 30 before the tests below. Their
numbers are those of the draw at the time; the present RTL draws the same mutants, with the
first-step clip as 19, the OVERLOADS bit as 29 and the arbitration mask as 21.

======= ======================================================= =============================================
Mutant  Change                                                  Test that catches it
======= ======================================================= =============================================
14      clock gate test pin stuck at 0 on the sub-slot 0 gate   resets: one word per slot encoded in test
        of engine 4, channel 6                                  mode must differ from the reference on every
                                                                sub-slot, because test mode opens every gate
18      first-step clip of one candidate not counted, engine    registers: full-scale square waves of half
        4, channel 0                                            periods 6, 8, 9 and 10 saturate every slot in
                                                                a first step alone with either first bit, and
                                                                OVERLOADS must equal the model's count
28      OVERLOADS increment loses bit 4, channel 5              registers: the same square waves count about
                                                                2,000 overloads on every channel
4       positive saturation value of x1 in the second step      survives, see below
        is 0, engine 4, channel 1
7       timebase carry into bits 32 to 47 taken from the        survives, see below
        wrong segment
13      core-side capture of the request fields in every        survives, see below
        cycle
20      round-robin mask of one bank never updated, channel 4   survives, see below
======= ======================================================= =============================================

The four that survive change nothing that a run within the time budget, or any input that the
specification allows, can show:

* 4: x1 never reaches its rail. A search over full-scale, zero and half-scale inputs that drives
  x1 as high as it can from reset reaches 204,404 against the rail of 1,048,575, so the saturated
  value is never used.
* 7: the wrong carry shows only when the timebase passes 2^32, after 3.9 s of ``clk_core``.
* 13: the request fields change only at ``f_start``, which waits until the core side is idle
  again, so capturing them in every cycle captures the same values.
* 20: without the mask the bank arbiter gives fixed priority. The order of two engines' writes to
  one bank is free, and the load (three writes per 16 cycles on eight banks) never starves an
  engine long enough to fill its write buffer.

=========== ============= ================
Draw        All (bar 26)  Control (bar 14)
=========== ============= ================
seed 2      26 of 30      20 of 20
default     29 of 30      20 of 20
=========== ============= ================

In the default draw one mutant is proved equivalent, and the one survivor (29) inverts bit 3 of the
value written into the second write buffer entry (``tail``) of engine 1 in channel 3. No input that
the specification allows fills that entry (Second write buffer entry), so no test is added for it.
Seed 2 meets its bar with no mutant to spare, because the four survivors above cannot be caught.
Coverage of the same runs is 98.8% of lines and 98.3% of branches. The lines not reached include the
x1 saturation, the move from the second write buffer entry to the head and the port's ERROR from the
ISSUE state when the core domain goes down while an access waits for the crossing.

The partition's own draw (the channel bench, default seed) catches 29 of 30 over all modules and
19 of 20 in control logic in the record run of release 1.1, against bars of 85% and 70%. Neither of
its two survivors can change a port under inputs that the specification allows, so no test is
added for them:

* 15: bit 4 of the negative saturation value of x4 in the first step of engine 1 stuck at 1. The
  fault sits on the first step of the candidate whose first bit is 1. That step saturates low only
  when x4 is already below the negative rail, so the clamped first bit adds 2^23 to that
  candidate's cost, and the candidate with first bit 0 wins by at least 8,388,592 even with the
  fault. Nothing downstream reads the losing candidate's state. The saturation run already reaches
  this case in engine 1. An SMT query over our own transcription of the engine's two steps (a
  scratch check, not kept in the project) found no input or state for which the next state, the
  bits or the clip flag differ, and found one when the same fault was put on the other candidate.
  A side-by-side simulation of the channel and a faulty copy on random full-scale input with
  resets saw the faulty value taken 259 times and no difference.
* 99: the output port's second reset register ``rst_ports_q`` stuck at 1, so that the output
  registers leave reset one edge early. On that edge their inputs are still cleared, because the
  scheduler's ready is held by its own reset register and the register block and replay cleared
  their outputs an edge before, provided ``rst_core_n`` was low for two edges. The specification
  asks for 32 cycles. A side-by-side simulation (about 250 resets of 2 to 40 cycles, many during
  replays or register accesses) saw no difference, and one-cycle resets, which the specification
  does not allow, do show one. This is reasoning and simulation, not a proof.

The release 1.4 partition's draw (``sde_channel_1_4``, the channel bench, default seed, run
ch14-route-3) catches 28 of 30 over all modules and 18 of 20 in control logic, against the same
bars. Its survivors:

* 17 and 101 are 15 and 99 above (the same faults on the same logic).
* 30: bit 6 of a scheduler slot's word count stuck at 0 after its decrement. No segment in the
  bench's data is longer than 32 words, so the locked bench cannot reach it. ``make
  power-long-segments`` (``tests/power``, a unit bench of the scheduler written from the
  specification) runs segments of 65 to 2,047 words on every slot and checks each update's address,
  word end and segment end; it catches the fault (``make power-long-segments-fault``) and passes on
  release 1.3's scheduler too.
* 102: the word gate's inner condition ``sample_index == 3'd7`` on a slot's word position stuck at
  1. The condition repeats a term of the gate's enable, so in the functional mode the position sees
  an edge with an issue only at the last sample of a beat, and a descriptor in the same cycle sets
  it to 0 after the increment. In test mode, where every gate is open, the position advances at
  every issue; the resets run, which encodes in test mode, checks only that each word differs from
  the reference there, which it does either way. No port differs in the functional mode; this is
  reasoning, not a proof.

Release 1.2 trigger delay
-------------------------

The ECO's bench is the top bench with the patch in ``eco/trig_delay``, written from the interface
specification (Trigger delay), and it runs on the patched RTL copy. The seven runs of release 1.1
run unchanged at the reset value of TRIG_DELAY, so the workload still measures latency 9 and
spread 0. The registers run no longer counts 0x0034 as unmapped. Three runs are added, and the ten
runs take 45 s together in the sign-off command, 5 s over its time budget.

================ ==============================================================================
Run              Content
================ ==============================================================================
delay_values     reset value; writes of every pattern with 7 stored as 6 and the reserved bits
                 reading 0; refused sizes and offsets; every d_c from 0 to 6 and a write of 7 on
                 every channel at once, then eight different delays rotated over the channels,
                 each from ``trig_in`` and from an entry; ``trig_in`` and an entry in one issue
                 cycle (one trigger) and one cycle apart (a missed trigger)
delay_write      trials in which each channel gets a burst on ``trig_in``, one entry or two entries
                 four cycles apart, and one write moves its d_c from an old to a new value, lower
                 or higher; the write's edge E is swept over every cycle from one before to seven
                 after the issue cycle, and each first bit, merge and counter step is checked
                 against the delay of its issue cycle
delay_resets     a core reset in each cycle from a trigger's issue to just before its bits at
                 d_c = 6; a core reset in each core cycle of a TRIG_DELAY write and read, and a
                 fabric reset in each fabric cycle of them, each with a trigger in flight; an
                 access to TRIG_DELAY in the first cycle after each reset ends
================ ==============================================================================

delay_values prints ``trigger_delay_latency_chN_cycles`` for the round with d_c = c written on
every channel (channel 7 written 7), and ``trigger_delay_offset_error_cycles``, the largest
distance of any first bit in its rounds from 9 + d_c. The ECO's sign-off configuration holds them
to 9 + d_c exactly and to 0.

Each new run fails on the release 1.1 RTL (692, 6 and 256 errors), and port-level faults put
in front of the patched top (bits late, a channel a cycle late, TRIG_DELAY decoded as TRIG_MASK, a
burst cycle dropped, a stretched ``trig_in``, an extra trigger after a core reset) each fail the
check written for them. delay_write finds E without looking inside: it tries every edge from the
write's data phase to ``ahb_hreadyout`` and fails when no single E explains all eight channels;
on seed 8, 37 of its 38 trials pin E to one edge. Known weaknesses:

* A core reset that left the lines shifting but uncleared would pass, since the lines empty
  during the 32-cycle reset, and so would a leaked trigger in the channel's first two cycles.
* "Performed at most once" under a fabric reset is checked as the register holding the old or the
  new value, so a write done twice looks the same.
* Where a core and a fabric edge coincide, the window for E can be one edge too wide.
* One seed a run; both resets together are not run with TRIG_DELAY, and a ``trig_in`` meeting an
  entry is run only at fixed delays.
* The ten runs take 45 s together in the sign-off command, over its 40 s budget, which slows
  gatesim and mutants.

The ECO's mutant draw (the sign-off command's, default seed, on the patched RTL) catches 29 of 30
and 20 of 20 in control logic (run td-eco).
Its one survivor is the same mutant as the default draw's survivor above, the inverted bit of an
engine's second write buffer entry, which no allowed input fills. No mutant in the new or changed
logic survives.

Release 1.3.1 sequencer head
----------------------------

The top bench of release 1.3.1 is release 1.2's with the patch in ``eco/trig_seq``, written from
the interface specification (Timebase and trigger sequencer), and it runs on the copy with both
patches. Release 1.2's ten runs are unchanged, and one run is added.

================ ==============================================================================
Run              Content
================ ==============================================================================
seq_head         eight rounds with every d_c at 0: a head, two late entries (time 0) and an
                 entry X 4 after the head on channel 7; entries at T to T + 3 and X at T + 7;
                 two to six late entries between a head and X 4 after it; T, T + 3, four
                 entries at T + 1 that pass while T + 3 waits, and X at T + 7. In each, channel
                 7's first bits must leave ``bs_data`` in the cycle in which the timebase is
                 T_X + 10, channel 7 counts one trigger and no missed one, the rule's other
                 entries start at T + 10 or not at all, and SEQ_STATUS, SEQ_LATE and SEQ_OVERFLOW
                 end as the rule gives
================ ==============================================================================

seq_head fails on release 1.1's sequencer in all eight rounds (24 errors, seeds 1 to 12) and passes
on the mended one, in the simulator and in Verilator. ``make seq-rule`` adds a unit bench of the
sequencer against the rule with random late, close and later pushes and flushes (four runs of
200,000 cycles); every run passes on the mended sequencer and each fails on the released one (146
to 844 errors), which ``make seq-rule-fail`` checks. Known weaknesses:

* seq_head keeps at least 950 cycles between a push's end and its entry's time, so it never tries
  the edge of the on-time rule; the unit bench does, against the cycle of the push at the
  sequencer rather than the end of the AHB write.
* In case 2 the close entries share channel 0, so a wrong-time start there is bounded only by its
  MISSED_TRIGGERS count; case 4 puts them on separate armed channels.
* The interface specification does not say when a late entry that waits behind a later head
  leaves the queue, so SEQ_STATUS is not checked before the head fires.
* One seed a run, as for release 1.2's runs.

Other checks
------------

Our own checks cover what the sign-off command does not. ``make ci`` runs the model tests, the
benches, coverage and mutants, the flow of both levels through the final layout, the early sign-off
on the placed layouts, the netlist checks and the sign-off command's layout checks on the routed
levels. ``make signoff`` clears the build folders, runs the partition's flow, the released top's
(release 1.1's flow and the trigger delay ECO) and the release 1.3.1 top's, the whole sign-off of
the partition and of ``sde_top_1_3_1``, the same netlist checks, the 1.3.1 top's own checks
(``seq-checks``) and the hand-off. ``make signoff-1.1``, ``signoff-1.2`` and ``signoff-1.3`` run the
earlier tops' whole sign-off with their own checks, and ``signoff-1.4`` release 1.4's.

=============================================== ============================================ ===================
Check                                           Make target                                  Runs in
=============================================== ============================================ ===================
Four-state reset simulation of each level       ``reset-sim-channel``, ``reset-sim-top``     ``make ci``,
                                                (1.3.1 RTL), and on the 1.3.1 top's netlist  ``make signoff``
                                                in ``seq-netlist-checks``
Scan shift through every chain of each level    ``scan-sim-channel``; ``scan-sim-top`` in    ``make ci``,
                                                ``seq-netlist-checks``                       ``make signoff``
Equivalence of each level's last netlist        ``eqcheck-channel``; the 1.3.1 top against   ``make ci``,
                                                its patched RTL in ``seq-netlist-checks``    ``make signoff``
Sequencer against the on-time rule              ``seq-rule``, ``seq-rule-fail``              ``make ci``,
                                                                                             ``make signoff``
Benches with the unit assertions bound in       ``bench-assertions`` (the 1.3.1 top's        ``make ci``,
                                                runs), ``bench-assertions-fail``             ``make signoff``
Crossbar wait of an engine's request            ``formal-crossbar-wait``,                    ``make ci``,
                                                ``formal-crossbar-wait-fail``                ``make signoff``
Floorplan and scan check of the placed          ``sde_channel-check``, in ``flow-ci``        ``make ci``,
partition                                                                                    ``make signoff``
Slack gate on the flow's timing reports         ``flow/check_slack.py``, in ``flow-ci``      ``make ci``,
                                                and ``seq-flow``                             ``make signoff``
Bump feed points against the supply plan        ``sde_top-bumps-check``,                     ``make ci``,
                                                ``sde_top_1_3-bumps-check``                  ``make signoff``
Released top's pins in the 1.3.1 floorplan      ``seq-pins-check``                           ``make signoff``
Layout targets, flat timing, clock tree         ``targets-layout``, ``targets-flat-timing``, ``make signoff``
figures, partition supply drop at the top       ``targets-clock``, ``targets-ir``, in
                                                ``seq-checks``
Flow's hold slack against sign-off's            ``sde_top-hold-gap``, in ``seq-checks``;     ``make signoff``,
                                                ``r13-hold-gap`` (release 1.3 top)           ``signoff-1.1``,
                                                                                             ``signoff-1.3``
Split of the top's drop by resistor class       ``targets-ir-split``, in ``r13-ir``          ``signoff-1.3``
Check's drop at every partition, both feeds     ``r13-drop-table``                           ``signoff-1.3``
Release 1.2 ECO: patched model tests, bench,    ``eco-ci``                                   outside both
ECO stage, routing, slack and frozen checks
Release 1.2 ECO: targets, equivalence to the    ``eco-checks``, in ``r13-checks``            ``signoff-1.2``,
patched RTL, reset and scan simulations                                                      ``signoff-1.3``
=============================================== ============================================ ===================

* The reset simulation (``tests/reset``) holds each reset for its minimum length with both clocks
  running and idle inputs, and every control output must then be known and at its specified idle
  value. The scan outputs are left out, because after stitching they show the last register of a
  chain, which has no reset. Each level runs a second time without its resets and must fail. Both
  runs simulate the RTL, and the make targets take netlists when they are named.
* The scan shift simulation (``tests/scan``) traces the chains in the last netlist of each level,
  which ``make last-netlists`` writes from the newest layout stage, so after the flow it is the
  routed netlist. A random pattern is shifted through every chain in shift mode, and each scan
  output must repeat its input after the traced length. The top's trace follows its chains through
  the eight partitions. The channel's run also checks two faults that must fail: a chain table with
  chain 3 one flop longer, and a copy of the netlist with two scan inputs swapped. A missing netlist
  fails.
* Equivalence compares the same last netlists with their RTL, with the channels as black boxes at
  the top. The make targets are in ``tools/``.
* The bench assertion runs and their faults are described under Unit assertions, and the crossbar
  wait check and its fault under Second write buffer entry.
* The floorplan and scan check (``flow/sde_channel/check_floorplan.py``) holds the placed partition
  to the outline, the utilization, the pin edge and layer, the macro positions and orientations and
  the routing layers, and requires every scan flop on one of the eight chains from ``scan_in`` to
  ``scan_out``.
* The slack gate reads the partition's routed timing in both modes at SS and FF and the top's
  placed timing on the partition views. It fails on negative slack unless ``signoff/pending`` lists
  it, and on a report without slack figures.
* The bump check writes the feed points from the supply plan again and compares them with the
  committed ones that the top's sign-off configurations include, one point a bump for releases
  1.1 and 1.2 and the landing for release 1.3, whose straps it takes inside the floorplan's core.
* The drop split (``signoff/scripts/partition_ir_split.py``) solves the top's grid with the
  sign-off check's sink and splits the drop at the worst nodes into parts by resistor class. It
  fails when the parts and the drop differ by more than 1 uV, and on an unreadable input. The drop
  table (``signoff/scripts/drop_table.py``) reads the check's own voltage files of the released
  top's whole run and of the one-point run and fails when a file or a partition is missing.
* The targets (``signoff/scripts``) take both levels' final layouts. The flat timing and clock
  reports read one copy of them taken at the start. In ``make signoff`` both also require extracted
  parasitics at every level, and flat timing requires propagated clocks. ``make targets`` runs the
  same four by hand, and times a level that has no extracted parasitics on estimates from its
  placed DEF.

  - Layout: the 2:1 die, the partition's utilization of 62% within 3%, channels of at most 12 um,
    and hold buffers under 7% of cell area and SLVT at most 28% of cells at each level and in all.
  - Flat timing: setup and hold in both modes at SS and FF on the flattened netlists with both
    levels' parasitics, with the worst path of each interface class. At every partition pin it
    also compares the hold that the top reads through the partition's fast timing view with the
    flat hold.
  - Clock tree: insertion from the root to every clock pin, skew inside each partition and across
    the hierarchy, clock pin slew in every sink group at SS and FF, and the spread of clock arrival
    at the port registers of every interface, against the limits of the specification.
  - Partition supply drop: our own solve of the top's grid fed at the bumps, with each partition's
    current drawn along its pin straps. It stands in for the sign-off command's drop item at the
    top, which ``signoff/pending`` lists.

* The hold gap sets the flow's hold slack at FF on the 200 worst endpoints of each mode against the
  sign-off run's slack at the same endpoints. It reports the difference, and fails only when it
  cannot match the endpoints.
* The failing cases of the slack gate, the floorplan check and the targets (``tests/flow`` and
  ``tests/targets``) run with the model tests in ``make ci``.
* Coverage and mutants come from the sign-off command, in ``make ci`` and in the whole sign-off
  run.
* The release 1.2 ECO's own checks take the ECO'd top in place of the released one: the same
  targets (with the new flops in their clock sink groups), equivalence of its netlist to the
  patched RTL, the reset simulation and the scan shift simulation through its 72 chains. The patch
  plan's own proof (ABC's equivalence check of every input that it leaves unchanged) runs in the
  ECO stage. CI runs the ECO stage too (about ten minutes) and the sign-off command's routing,
  slack and frozen checks on it; the ECO's whole sign-off, its targets and these simulations run
  in ``make signoff``.

Status
------

Both benches are written. The channel runs pass under the sign-off command, and the channel
workload run measured
11.905 encoded bits per cycle against the ideal 12 (ratio 0.992) and 16 replayed bits per cycle.
The seven top runs pass under the sign-off command in 22.3 s of simulation together, against the
limit of 40 s, with 11.863 encoded bits per cycle against the ideal 12, 16 replayed bits per cycle
and a trigger latency of 9 cycles on every channel. They also pass from zero, all-ones and random
start states with the unit assertions bound in.

The port_resets run was written against the fabric reset as the AHB bus reset before the RTL
took it without a synchronizer. On the RTL before that change it failed at the first fabric
reset::

    fabric reset 0 cycles into a read: access 1, read TRIG_MASK gives OKAY with 00000000,
    expected 0000008f (the write of access 0 completed with OKAY)

The write sampled at the first edge after the reset had been answered OKAY and dropped. The run
passes on the present RTL, and 12 seeds of it were run without a failure. The scan shift
simulations and equivalence run on the routed layouts in ``make ci`` and ``make signoff``, and the
four-state reset simulations on the RTL there. Flat timing and the clock figures run in
``make signoff`` alone (Other checks). The runs table and the release record give their results.
