ch-route-3: the partition's clock tree rebuilt for R-10
=======================================================

Commit 9bfd136 (partition macro placement, tree settings and tree hooks), with the top laid out
again on the new partition views. The figures below are from ``make flow-ci`` and ``make targets``
on that commit. The whole sign-off of both levels ran later, in the release 1.1 run.

Cause
-----

The flat clock report of release 1.0 failed the 60 ps clock pin slew at two groups of pins.

- The clock pin of a fakeram bank sits at the top corner of an upright bank. A south bank's pin
  therefore lay in the 1.08 um gap between the two rows of banks, and its buffer stood at the foot
  of the 8 um channel, 42 um below. That site lies in an engine region, which admits only that
  engine's cells, so detailed placement moved the buffer 23 to 44 um further, and it drove 66 to
  89 um of wire. Bank 5 read 100.0 ps at SS.
- Ten engine leaf nets of 31 to 40 flops, driven by BUFx8 or BUFx4, read up to 66.2 ps. The tree
  builder aims at 50 ps on estimated wires, and the routed leaf wires came out longer.

Fix
---

- The south row of banks is placed MX and R180, so that its clock pins come to the foot of the
  channels. Each south bank's buffer joins the engine region whose top row holds its site, so it
  stays 2 um below the pin.
- Every leaf buffer is a BUFx16f (``-sink_clustering_buffer``).
- The skew bound is 0, which asks the builder for no skew on purpose. With the bound at 40 ps the
  builder's own reserve for routing took up the whole bound (its message CTS-0911), and over the
  variants we built the partition's skew ranged from 30 to 67 ps with small changes of placement.
- With BUFx16f leaves one net of the builder fed seven clock gates across four engine regions and
  read 61.9 ps at a gate. A net whose clock gates spread over more than 30 um now gives the east
  half of its gates to a copy of its driver on the same input. A first version moved half of all
  the net's loads, buffers included, and three input port paths then missed hold by up to 3.4 ps
  at FF. A hold margin of 20 ps closed those but brought hold buffers to 9.6% of the partition's
  cell area, over the 7% target, so the margin stays at 15 ps and only gates move.

Results
-------

==================================  ==================  ==================
Figure (flat clock report)          release 1.0         ch-route-3
==================================  ==================  ==================
Bank RAM clock pins, SS             100.0 ps            36.9 ps
Partition flops, SS                 66.2 ps             55.6 ps
Clock gates, SS                     under 60 ps         42.6 ps
Partition flops, FF                 58.8 ps             51.3 ps
Skew inside a partition, SS         49.9 ps             50.9 ps
Skew across the hierarchy, SS       63.2 ps             68.8 ps
Insertion delay, SS                 574.5 ps            587.6 ps
Partition setup at SS (flow)        +32.4 ps            +31.1 ps
Partition hold at FF (flow)         +9.8 ps             +8.3 ps
Partition hold buffers              5.43%               5.14%
==================================  ==================  ==================

::

    partition flops           72464      0    55.6  u_ch0/g_engine[0].u_engine.calc_first_step[0][92]$_SDFF_PP0_/CLK
    bank RAM clock pins          64      0    36.9  u_ch0/g_bank[1].u_bank.u_ram/clk
    clock gates                 240      0    42.6  u_ch3/g_engine[3].u_engine.g_slot[0].u_slot_gate.u_icg/CLK
    PASS  slow: clk_core skew inside u_ch0 50.9 ps (at most 60 ps)

Global routing ended with one track of overflow on one edge, and the router with no violation.

Not fixed: the clock wires with the double-width rule are still routed at the default width
(taper). The router's setting that would keep them wide marks the nets but is not kept to.

The routed partition, drawn from the final DEF of the build that recorded release 1.1 (520d654) with
``flow/sde_channel/image.tcl``:

.. image:: images/ch-route-3_sde_channel_final.png
   :width: 100%
