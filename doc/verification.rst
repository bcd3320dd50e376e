Verification plan
=================

We verify the design against the Timbales-SDE interface specification with two self-checking
testbenches, one for the partition and one for the top, and against the reference model in
``model/sde_model``. Each bench drives only the ports, checks every output against its own model
of the rules, and ends with BENCH PASS or BENCH FAIL. A run is one plusargs entry of a bench. The
channel has eight runs and the top six, all within the sign-off command's time budget.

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
                                     replay reads of bank 0, so that every engine's write buffer
                                     fills while its request waits, every word replayed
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
                                     timebase snapshots, pipelined, unselected and IDLE transfers
``sde_top_tb``      resets           a fabric reset with a read in flight and a write offered during
                                     the reset, a core reset in mid-traffic with a read in flight,
                                     both resets together, accesses from the first cycle after each
``sde_top_tb``      reset_sweep      a core reset at every core cycle of a channel read and write,
                                     a fabric reset at every fabric cycle of a channel write and read
=================== ================ ==============================================================

The top bench moves the phase of ``clk_fabric`` with its seed, so the crossings meet the core
edges at different points in different runs.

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
Saturation and OVERLOADS                                        channel framing, saturation
Replay order, repeats, wrap and list end after entry 63         channel playlist
Arming of lists of one to three words, empty list               channel playlist, trigger
Trigger while idle, prefetching, armed or playing               channel trigger, top arm_trigger
ARM and STOP in one write, ARM while not idle, STOP             channel playlist, top sequencer
Replay read against encode write on one bank                    channel contention, random, top
                                                                workload
Writes of two engines to one bank, full write buffers           channel contention
Replay read against encode write on one word                    channel playlist
PL_DATA access against the reader's fetches                     channel playlist
Channel registers, counters, FLAGS, PL_INDEX stepping           channel random (register part)
Reset of the partition, first cycle after the reset             channel reset
Trigger latency of 9 and zero spread                            top workload, arm_trigger
Sequencer timing, late entries, overflow, flush                 top sequencer
Register port, error responses, read-only and write-only        top registers
registers
Interrupt and the lag of the IRQ_STATUS channel bits            top registers, resets
Core reset alone, fabric reset alone, both                      top resets
Transfers not taken after the fabric reset                      top resets, reset_sweep
Resets in each cycle of a transfer between the clocks           top reset_sweep
=============================================================== ===================================

Other checks
------------

Our own checks cover what the sign-off command does not. The first four run in ``make ci``.

* A four-state reset simulation of each level with the simulator (``tests/reset``, ``make
  reset-sim-channel`` and ``make reset-sim-top``). The inputs are idle, each reset is held for its
  minimum length with both clocks running, and every control output must be known and at its
  specified idle value afterwards. The scan outputs are left out, because after stitching they
  show the last register of a chain, which has no reset. Each level runs a second time without its
  resets and must fail, which shows that the check can fail. CI runs it on the RTL, and it takes
  the flow's netlists when they are named.
* Equivalence of each level's last netlist from the flow to its RTL, by the equivalence checker,
  with the channels as black boxes at the top. The make targets are in ``tools/``.
* The floorplan and scan check of the placed partition (``flow/sde_channel/check_floorplan.py``).
  It holds the layout to the outline, the utilization, the pin edge and layer, the macro positions
  and orientations and the routing layers, and requires every scan flop on one of the eight chains
  from ``scan_in`` to ``scan_out``.
* The slack gate on the flow's timing reports of each level (``flow/check_slack.py``). It fails on
  negative slack unless ``signoff/pending`` lists it, and on a report without slack figures.
* A scan shift simulation through every chain of the netlist after stitching. Planned.
* Flat timing across both levels, and the insertion, skew, SLVT share and hold buffer figures, by
  our own scripts on the routed layouts. Planned.
* Coverage and mutants by the sign-off command, mutants from the first landing whose benches pass.

Status
------

Both benches are written. The channel runs pass under the sign-off command, and the channel
workload run measured
11.905 encoded bits per cycle against the ideal 12 (ratio 0.992) and 16 replayed bits per cycle.
The top bench does not pass every run yet, so none of its figures is recorded. The scan shift
simulation, flat timing and the clock figures wait for routed layouts. The runs table records each
run as it is made.
