r21-unbounded: the crossbar wait for traces of any length
=========================================================

A word can take an engine's second write buffer entry only after the engine's request has waited 32
cycles in a row at the crossbar. The crossbar wait check holds every such wait to 11 cycles, but
only for 48 cycles from reset (once 80). This run proves the same limit for traces of any length.
The RTL is that of 991a513, and no RTL file changed.

Model
-----

The proof takes the bounded check's harness (``tests/formal/crossbar_wait.sv``) as it is: the
crossbar and the replay reader of a channel with one reset, six engine heads that may request any
bank in any cycle, and free ARM, STOP, trigger, playlist data and register accesses. The property
is the harness's own assertion, a wait of at most 11 cycles for every engine. The engines are not
modelled, since their requests are free inputs, so every request sequence that ``sde_engine`` can
give is covered and no assumption on the engine is needed.

Plain PDR and plain induction did not close on this model (see the attempts below), so we bound
two checkers into the RTL modules. Their invariants are part of the proof.

========================  =================================================================  ==========
Unit                      Invariant                                                          Proved by
========================  =================================================================  ==========
Crossbar                  an arbitration register is valid exactly when it holds one grant   induction
Crossbar                  a granted engine holds a full request register with that bank as   induction
                          its target, and its granted flag is set only while it is granted
Crossbar                  a full request register targets exactly one bank                   induction
Crossbar                  each bank's mask is zero or a run of ones ending at the top         induction
                          engine, and while a grant is held it covers exactly the engines
                          above that grant
Replay reader             free credits, the read in flight, the three return stages and the  PDR
                          queued words add up to four
Replay reader             while playing, and before the list's last word is read, at most    PDR
                          one credit is free, and while armed none is
Replay reader             the gearbox phase is 0 outside playing and with the queue empty,   PDR
                          and the queue is never empty while armed
Replay reader             once the list's last word is read, returning or queued, the        PDR
                          address generator is done, and the queue pointers agree with the
                          count
========================  =================================================================  ==========

``make formal-crossbar-wait-proof`` runs three tasks of ``crossbar_wait_proof.sby``:

* ``replay``: PDR (ABC's ``pdr``) proves the reader's invariants on the reader alone, with every
  input free, bank data included, and the reset in the first cycle.
* ``induction``: 12-step induction proves the crossbar's invariants and the wait limit, with the
  reader's invariants assumed. The reader sees the same free inputs and reset there, so every
  reachable state meets the assumptions.
* ``reach``: a cover under the same assumptions reaches a wait of 11, so they do not exclude the
  worst case.

Induction needs 12 steps, because the wait counter is free in the first step. With 11 steps it
fails on a counter that starts part-way into a wait. The model's widest sum is 11 bits (the reader's
address and length counters) and the data buses are held at zero, so no 64-bit sum is in the
proof, and the induction runs on Yices.

Result
------

::

    SBY [crossbar_wait_proof_replay] summary: engine_0 (abc pdr) returned PASS
    SBY [crossbar_wait_proof_reach] summary:   reached cover statement ... crossbar_wait.sv:145.5-145.28 step 13
    SBY [crossbar_wait_proof_induction] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY [crossbar_wait_proof_induction] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY [crossbar_wait_proof_induction] summary: successful proof by k-induction.

The target took 77 s (PDR 1 s, cover 2 s, induction 73 s). The bounded check stays as it was.

We checked the induction once more with a bit-level engine that does not depend on an SMT solver.
ABC's own base case and induction, run on the AIG that SBY writes for the same model (constraints
folded, all outputs joined into one), agree::

    read_aiger design_aiger.aig; fold; orpos; bmc3 -F 13; ind -F 14 -v
    No output asserted in 13 frames.
    Frame   12 : PI =  612. PO =  301. AIG = 5246. Var =  35730. Clau = 112612. Conf = 308238. Time =   115.93 sec
    Networks are equivalent.  Time =   117.71 sec

Attempts
--------

=====================================================  ==============  ===========================================
Model                                                  Engine          Result
=====================================================  ==============  ===========================================
harness alone                                          PDR             undecided, frame 13 after 11 min, stopped
harness alone, 20 steps                                induction, Z3   stopped after 5 min, undecided
harness with the crossbar invariants and the reader's  PDR             undecided, frame 13 after 9 min, stopped
credit sum assumed, not yet proved
crossbar invariants, reader credit sum and phase,      induction, Z3   fails after 12 min: the list's last word
16 steps                                                               is popped while the reader still reads
and the last-word invariants, 14 steps                 induction, Z3   fails after 5 min: playing with two free
                                                                       credits and one queued word, five reads to
                                                                       one bank in ten cycles
and at most one free credit while playing (reader      PDR             undecided, frame 14 after 20 min, stopped
invariants assumed)
the same, 14 steps                                     induction, Z3   undecided after 23 min, stopped
the same, 14 steps                                     induction,      proved in 97 s
                                                       Yices
the same, 12 and 11 steps                              induction,      proved in 94 s, and fails at 11 steps
                                                       Yices
the same, 12 steps                                     induction, Z3   proved in 38 min 51 s (base case to 14
                                                                       steps in 3 min 43 s)
=====================================================  ==============  ===========================================

The last five rows ran on the checkers as committed but for an unused reset port of the reader's
checker, removed afterwards. Each failing induction trace started in a state of the reader that no trace from reset reaches, and
the invariant that followed excludes it. One free credit at most while playing holds because the
address generator waits for no more than one playlist fetch before it takes a free credit, while
the gearbox frees one at most every four cycles.

Faults
------

=============================================================  =========================================
Input                                                          Result
=============================================================  =========================================
bank arbiters keep a fixed order (the bounded check's fault,   base case fails at step 3: the mask no
``make formal-crossbar-wait-proof-fail``)                      longer covers the engines above the grant
arbiter that ignores its mask, which keeps the invariants      wait assertion fails at step 14: engine 5
(once, 20-step base case)                                      waits 12 cycles
reader credits reset to 5 (once)                               ``replay`` fails at step 1 on the credit
                                                               sum
=============================================================  =========================================

Not covered
-----------

* The proof bounds the wait. That a word needs a 32-cycle wait to reach the second entry is still
  the written argument of the Verification plan (Second write buffer entry), not a proof.
* The crossbar and the reader leave reset together, as in the channel. A reset of one without the
  other is not in the model.
* The proof reads the RTL through Yosys's SystemVerilog frontend (``read_slang``), which the bound
  checkers need. The bounded check reads it through ``read_verilog``.
* The make target runs Yices, because Z3 takes 39 minutes for the same induction (see Attempts).
  Z3 and ABC's induction each proved it once, outside the target.
