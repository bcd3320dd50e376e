td-eco: the trigger delay ECO on the routed top of release 1.1
=================================================================

Release 1.2 adds TRIG_DELAY as a functional ECO on the routed top of release 1.1 (520d654's
layout, rebuilt by make from the frozen scripts). The figures below are from ``make eco`` and
``make eco-checks`` at fe493dc, and from the sign-off command's whole run on the result. Five trials
decided the method before that round.

Patch plan
----------

The first plan matched the released and the patched netlists gate by gate from the shared
registers, ports and partition pins. It matched 3,202 of 13,206 gates and asked for 10,112 new
gates, 9,970 dead ones and 5,945 rewired register pins, because synthesis maps unchanged logic
differently once anything changes (the sample port registers' cones came out as other cells from
the same inputs). The plan is now found by function. 1,024 random vectors at the shared boundaries
found 30 changed inputs, and ABC's equivalence check of the rest found four more in four rounds
(``c_rdata`` bits 5 and 8, ``ahb_hresp`` and ``state[1]`` of the slave, whose address decode
changed) and then proved every other register input, partition pin and output port unchanged::

    changed register and partition inputs: 34
    changed output ports: 0
    new registers: 72
    new gates: 443
    released gates used by the patch: 233
    dead gates: 146

Layout trials
-------------

* The first round handed its layout to the flow's ``finish`` in a variant of its own. The flow
  found the variant's earlier results out of date and ran every stage again from the released
  netlist, so the GDS held no ECO. The variant now runs only the flow's ``do-finish`` and
  ``do-gds`` steps.
* Its hold repair padded every narrowly met end of the released top: 327 hold buffers and 140
  resized cells for six ends that missed the 10 ps margin, all on the new scan segment and delay
  line. The repair now pads only ends that miss: 10 buffers, and 17 in the last round (below).
* Sign-off then failed ``electrical``: 53 scan enable pins at 394 ps against 320 ps, since every
  new flop took the scan enable net of its nearest released flop and a few nets took dozens of
  loads; and eight register port inputs met logic with no buffer, because their input buffers are
  HB1xp67 cells, which the source lookup did not take for buffers. Clock and scan enable nets now
  take no more pins than the fullest released one (21 and 32), and port buffers are found by cell
  class.
* With each new flop on the leaf of its nearest released flop, the new flops' clock pins read
  56.3 ps at SS. They now join the leaf whose buffer is nearest, with room, and read 51.9 ps.

* The round that moved three clock leaves for review finding R-13 (below) read +0.6 ps of hold
  at sign-off, on a scan hop from a flop of the moved ``clkbuf_leaf_22`` to one on leaf 21, which
  now hang from opposite halves of tap 2's tree. The ECO script's hold repair (``repair_timing``
  in the ECO's session of the router, timed with the released top's parasitics from the flow's
  final stage, ``6_final.spef``) read the same path at exactly its 10 ps margin: that timing gave
  ``clkbuf_2_1_0`` 47.9 ps and leaf 21 28.9 ps, where sign-off's extraction gave 54.6 and 31.5 ps. The capture pins of the 29 flops that take scan hops from the moved leaves now get
  the margin twice, as more hold uncertainty in the repair: 17 hold buffers in place of 10, and
  the worst hold at sign-off is again the released top's +10.5 ps.

Result
------

::

    eco: 136 dead gates and 11 idle cells removed, 10 dead gates already rebuilt by the flow,
         515 cells added (72 registers), 34 register pins rewired, 0 sources found by net name
    eco: clock nets take up to 21 pins, scan enable nets up to 32
    eco: scan segment of 72 registers ends at u_reg.cfg_wdata\[19\]$_SDFFE_PP0P_
    eco: 29 flops take scan hops from the moved leaves
    eco: 602 cells added in all, 17 start cells resized, 2 moved, 1051 nets rerouted
    eco: antenna round 0, 0 diodes

The router left no violation, and the [frozen] table lists the 136 dead gates, the 11 cells swept
with them and the 2 moved cells by name. Equivalence of the ECO'd netlist to the patched RTL::

    verdict: EQUIVALENT
    compare points: 1659 of 1659 | differences: 0

============================================ =============== ===============
Figure                                       release 1.1     td-eco
============================================ =============== ===============
Flat setup WNS at SS (ps)                    +21.5           +14.1
Flat hold WNS at FF (ps)                     +8.3            +8.3
Top's own cells (DEF, std cells)             34,889          35,344
Top hold buffers, share of cell area         4.78%           4.74%
Top SLVT share of cells                      6.39%           6.64%
Clock pin slew, worst at SS / FF (ps)        55.6 / 51.3     55.6 / 51.3
New flops' clock pins at SS (ps)             \-              51.9
Port register spread, u_ch1 bitstream, FF    27.9            3.0
Port register spread, widest, SS / FF        17.5 / 27.9     15.4 / 14.9
Partition drop, our own solve                1.52%           1.52%
============================================ =============== ===============

The reset simulation of the ECO'd netlist passes (no control output X or Z after 32 core and 16
fabric reset cycles, and 128 outputs X or Z without the resets), and the scan shift simulation
traces 72 chains and shifts through all of them (2,157 shift cycles). Every clock, layout and drop
target passes (``make eco-checks``).

.. image:: images/td-eco_sde_top_eco.png
   :width: 400

The picture shows the patch's gates and registers alone among the partitions: most lie at the
east end of the spine, where the sequencer, the trigger stations and the core register block are,
and a few along the east strip by the register port.

Port register spread (R-13)
---------------------------

The 27.9 ps of release 1.1 is the station ``g_lane[1].u_bs_station_a`` at ``u_ch1``'s bitstream
pins. All 17 flops sit on tap 2, but on two leaves that hang from opposite halves of the tap's
tree: six on ``clkbuf_leaf_13`` at 335.0 ps at FF and eleven on ``clkbuf_leaf_20`` at 362.3 to
362.9 ps. The tree builder balanced the halves at SS (1.7 ps apart at the third level) with a
different mix of cell and wire delay, which is 13 ps apart at FF, and leaves 20 to 22 stand 70 to
80 um back from their driver, which adds 15 ps at both corners. Leaf 22 splits ``u_ch5``'s
register bus (27.6 ps) the same way, and leaf 35 of tap 3 ``u_ch2``'s bitstream (19.1 ps). A
rebuild of the tap trees alone on the released placement reproduced the split with the clustering
of 7f23008 and was no better without it, so the clustering is not the cause on this placement; we
could not tell which change between the releases moved the builder to this topology.

The ECO moves each late leaf's input to the net that drives the early leaf of its station, found
by one flop on each side: ``clkbuf_leaf_20`` and ``clkbuf_leaf_22`` of tap 2 to
``clknet_3_1__f_clk_core_tap_2``, and ``clkbuf_leaf_35`` of tap 3 to
``clknet_4_2__f_clk_core_tap_3``. The three interfaces then read 3.0, 2.4 and 0.2 ps at FF, and
the widest interface is a partition's sample port registers at 14.9 ps.

Sign-off
--------

``signoff run signoff/sde_top_trig_delay.toml -j 10 --record`` on this layout, the machine shared
with a CI run for its last hour::

    PASS  slack        42 of 42 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 149 changes
    PASS  routing      6 of 6 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.659 % (at most 2), 18.6 mV at u_ch4 (80.019, 75.653) [open: tool: ...]
            fail drop/VSS: 2.2311 % (at most 2), 15.6 mV at u_ch0 (80.019, 279.153) [open: tool: ...]
    PASS  mutants      2 of 2 items passed
            note: survivor 30 (all): sde_engine.sv:267: bit 3 of the value after 'tail <= incoming;' inverted
    PASS  drc          3 of 3 items passed, 4269 s
    PASS  goals        25 of 25 items passed
    SIGNOFF OPEN sde_top_trig_delay (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup +15.0 ps at SS and hold +10.5 ps at FF (release 1.1's top: +15.7 and +10.5), 634.39 mW at
the workload, 602 cells added, 147 removed, 17 resized, 2 moved and 1,267 nets rerouted, no DRC or
router violation. The mutant draw catches 29 of 30 and 20 of 20 in control logic, and its one
survivor is the engine's second write buffer entry (Verification plan). The goals hold every
channel at 9 + d_c with no first bit off its delay in any round. An earlier whole run of the
round before the hold fix read +0.6 ps of hold and failed its verdict on the drop item, whose
pending row had been added after that run started.

The release itself, one ``make signoff`` on a clean checkout with these figures committed and the
``--release`` runs, had not been run when this record was written; it is ``runs/release-1.2.rst``.
