Verification plan
=================

We verify the design against the Timbales-SDE interface specification with two self-checking
testbenches, one for the partition and one for the top, and against the reference model in
``model/sde_model``. Each bench drives only the ports, checks every output against its own model
of the rules, and ends with BENCH PASS or BENCH FAIL. A run is one plusargs entry of a bench, and
each level has six runs, all within the sign-off command's time budget.

Reference model and cases
-------------------------

The model is bit-exact for the encoder and transaction-level for the channel and the top registers.
Its tests cover the feedback constants, interpolation and scaling, saturation, the look-ahead
choice, the packing order, full-scale held values of both signs, a full-scale step, the playlist
end rules, the empty list, the sequencer's late and overflow rules and the interrupt. The case
generator writes the vectors in ``tests/cases`` from the model, among them the directed channel
case and the replay cases of one to three words, 64 entries and the empty list.

Runs
----

=================== ================ ==============================================================
Bench               Run              Content
=================== ================ ==============================================================
``sde_channel_tb``  workload         64 segments of 32 words at full rate, then a replay of the
                                     whole memory, prints the encode and stream figures
``sde_channel_tb``  framing          descriptors mid-segment and at a word boundary, beats at idle
                                     slots, address wrap, segments after full-scale ones, an
                                     overloading square wave, flag clears
``sde_channel_tb``  playlist         lists of one to five words, repeats and wrap, the empty list,
                                     64 entries without a terminator, ARM and STOP in every state
``sde_channel_tb``  trigger          triggers while idle, sweeps around the ARM write for six-, two-
                                     and one-word lists, triggers while playing and at the end
``sde_channel_tb``  reset            random start, resets of minimum length in mid-encode,
                                     mid-replay and during an access, accesses and a descriptor in
                                     the first cycle after each reset, back-to-back resets
``sde_channel_tb``  random           register map, then random segments, stalls, replays and
                                     register traffic
``sde_top_tb``      workload         all eight channels encoding and replaying on one trigger,
                                     prints the stream, encode and trigger latency figures
``sde_top_tb``      arm_trigger      ``trig_in`` at every cycle from before to after an ARM write on
                                     two channels
``sde_top_tb``      sequencer        timed entries 4 apart, passed entries, a 64-bit compare,
                                     overflow, flush, an entry and ``trig_in`` together, TRIG_MASK
``sde_top_tb``      registers        the top register map, error responses, channel windows,
                                     interrupt
``sde_top_tb``      resets           each reset alone and both together in mid-traffic, accesses
                                     in flight and right after each reset
``sde_top_tb``      reset_sweep      a core reset at every core cycle and a fabric reset at every
                                     fabric cycle of a channel read and write
=================== ================ ==============================================================

The top bench moves the phase of ``clk_fabric`` with its seed, so the crossings meet the core
edges at different points in different runs.

Rules and the runs that cover them
----------------------------------

The sections named are those of the interface specification.

=============================================================== ===================================
Rule                                                            Runs
=============================================================== ===================================
Sample stream, one beat per cycle at eight engines              channel and top workload
Encoded words equal the model, bit for bit                      channel workload, framing, random,
                                                                top workload
Framing errors and dropped beats                                channel framing, random
Descriptor clears the held sample and loop state                channel framing, model tests
Saturation and OVERLOADS                                        channel framing, registers part of
                                                                channel random
Replay order, repeats, wrap and list end after entry 63         channel playlist
Arming of lists of one to three words, empty list               channel playlist, trigger
Trigger while idle, prefetching, armed or playing               channel trigger, top arm_trigger
ARM and STOP in one write, ARM while not idle, STOP             channel playlist
Replay read against encode write on one bank                    channel random
Replay read against encode write on one word                    not covered yet
PL_DATA access against the reader's fetches                     channel playlist
Channel registers, counters, FLAGS, PL_INDEX stepping           channel random (register part)
Reset of the partition, first cycle after the reset             channel reset
Trigger latency of 9 and zero spread                            top workload, arm_trigger
Sequencer timing, late entries, overflow, flush                 top sequencer
Register port, error responses, read-only and write-only        top registers
registers
Interrupt and IRQ_STATUS mirror                                 top registers, resets
Core reset alone, fabric reset alone, both                      top resets
Resets in each cycle of a transfer between the clocks           top reset_sweep
=============================================================== ===================================

Other checks
------------

* A four-state simulation of each level from reset, with the simulator, in which no control output
  may be unknown after the reset. Planned.
* A scan shift simulation through every chain of the netlist after stitching. Planned.
* Flat timing across both levels, and the insertion, skew, SLVT share and hold buffer figures, by
  our own scripts on the routed layouts. Planned.
* Coverage and mutants by the sign-off command, mutants from the first landing whose benches pass.

Status
------

Both benches are written. The sign-off configurations do not list every run yet, and no bench run
has been recorded, so no figure of this plan is measured. The runs table records each run as it
is made.
