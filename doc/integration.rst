Integration notes
=================

The chip takes Timbales-SDE as one top level, ``sde_top``, which contains eight placements of the
hardened partition ``sde_channel``. These notes give what integration needs of both: the partition
abstract and its budgets, the clock, the placements, power, scan and the views we hand over. The
ports and their behaviour are in the Timbales-SDE interface specification.

Partition abstract
------------------

================================ ==================================================================
Item                             Value
================================ ==================================================================
Size                             150 x 140 um
Signal pins                      244, all on the south edge, on M5, four tracks (0.192 um) apart,
                                 the bitstream pins eight
Pin order (west to east)         sample pins, then ``cfg_``, ``trig``, reset and scan, then
                                 bitstream pins, with ``clk_core`` at the centre of the edge
Routing layers                   M1 to M6, all obstructed over the block
Supply pins                      VDD and VSS straps on M6
Macros inside                    eight ``fakeram_256x64`` and one ``fakeram7_64x28``
================================ ==================================================================

The timing views are Liberty models of the routed partition, one for the slow corner (SS, 0.63 V,
100 C) and one for the fast corner (FF). The macros have typical timing only and carry twice the
cell derate in our constraints, so every figure that rests on them is an estimate.

Port budgets
~~~~~~~~~~~~

One budget set holds in all eight placements. Every partition port has 50% of the core period
(454.5 ps) outside the partition, for inputs and outputs alike, with a minimum of 0. The budget
counts from the mean clock arrival at the registers on that interface, and those registers lie
within 30 ps of their mean. Flat timing across both levels confirms the set.

Clock pin and latency
~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters each partition at the centre of its pin edge. The partition's tree balances its
flops and its nine macro clock pins from there, with at most 250 ps of insertion delay and at most
60 ps of skew. The abstract states the latency to the port registers. The top taps each station
and port register from its trunk and H-tree with a delay matched to the top's latency to the
partition pin plus that partition latency, because hold between stations and port registers at the
fast corner rests on the match. Root to partition pin is at most 330 ps, and skew across the
hierarchy at most 120 ps.

Placements
----------

The north row is placed R0 and the south row mirrored about the x axis, so each partition faces
the spine with its pin edge and one pin order. The floorplan snaps these origins to the site grid,
and the placement moves each by at most one M5 track so that the partition pins lie on the top's
M5 tracks.

========== ======= ====== =========== ==================
Instance   Column  Row    Orientation Origin (um)
========== ======= ====== =========== ==================
``u_ch0``  0       north  R0          5, 210
``u_ch1``  1       north  R0          165, 210
``u_ch2``  2       north  R0          325, 210
``u_ch3``  3       north  R0          485, 210
``u_ch4``  0       south  MX          5, 5
``u_ch5``  1       south  MX          165, 5
``u_ch6``  2       south  MX          325, 5
``u_ch7``  3       south  MX          485, 5
========== ======= ====== =========== ==================

The die is 710 x 355 um with the PLL keep-out of 60 x 45 um in its south-east corner, blocked for
placement and routing on M1 to M9. Channels between partitions are 10 um wide. The top routes
signals up to M7 and keeps M8 and M9 for power.

Power
-----

The partition's static drop is held to 1% of the supply inside its own grid, and the top grid to
2%, so the two add to the limit of 3% per rail. The top's M7 straps cross the partition's M6
supply pins and join them to a mesh of 2 um M8 and M9 straps, a VDD and a VSS strap every 6 um on
both layers. The top's supply pins are the M9 straps, and the chip feeds them from 80 VDD and 80
VSS micro-bumps on a 40 um checkerboard (the specification, Mesh and bumps, gives the positions).
The macro powers used for the drop (3.5 mW per bank, 0.8 mW for the playlist) are estimates.

Bump interface
~~~~~~~~~~~~~~

The top is signed off from release 1.3 with each bump feeding its straps over its landing. The chip
must therefore build every supply bump as follows:

* a 20 um square landing, centred on the bump's position;
* cuts from the landing to every M9 strap of the bump's net whose centre line lies under the
  landing (three or four straps), over the strap's full 2 um width and along the landing's whole
  20 um, with at most 2 um between cut groups.

The top's sign-off then reads 1.36% on VDD and 1.21% on VSS at worst, against the top's 2%
(release 1.3 record). A bump that reaches one strap at one point would give 2.66% and 2.23%, as the
release 1.2 record shows, so a chip that cannot build the interface above must run the top's drop
again with its own feed. The landing and its cuts lie above the top's M9 and are not in the top's
GDS.

Scan
----

Each partition has eight scan chains, stitched by location after placement, with ``scan_in`` and
``scan_out`` on its pin edge. At the top, chain 8 c + k is chain k of channel c, and chains 64 to
71 are the top's own. No chain mixes ``clk_core`` and ``clk_fabric`` flops. Shift mode runs both
clocks at 10 ns with ``scan_en`` high. ``test_mode`` opens every clock gate and drives the core reset
from its pin, so its synchronizer does not stand in the way of capture. The fabric reset has no
synchronizer.

The six-engine partition has 9,059 scan flops, so its chains hold 1,132 or 1,133 flops each, as the
floorplan check counts them after stitching. The top's own 6,068 scan flops (release 1.3.1) fill
seven core-domain chains of 847 or 848 and one fabric chain of 137. Loading the longest chain
therefore takes about 11.3 us of shift.

Hand-off package
----------------

``make handoff`` copies the views into ``build/handoff/``, one folder a level. ``make
handoff-manifest`` then adds the clock tree and flat timing reports of ``make targets`` under
``reports/`` and writes ``MANIFEST.tsv``, which lists every file with its level, corner and mode,
the run and commit it came from, its size and its SHA-256 sum. The goal fails when a file below is
missing, or when a report was made on other netlists or parasitics than those handed over. ``make
signoff RUN=NAME`` names the run and takes the checkout's commit for both levels. Left empty, they
are taken from the last final row of that level in the runs table, which is right only once the
run is recorded there. The
SDC files carry the commit of the checkout that copied them.

=============================================  ============  =================  ==========
File                                           Level         Corner             Mode
=============================================  ============  =================  ==========
``sde_top/final.gds`` (partitions merged)      top           \-                 \-
``sde_channel/final.gds``                      partition     \-                 \-
``sde_channel/sde_channel.lef``                partition     \-                 \-
``sde_channel/sde_channel_CORNER.lib``         partition     slow, typical,     \-
                                                             fast
``LEVEL/6_final.v`` (final, with scan)         both          \-                 \-
``LEVEL/6_final.spef``                         both          \-                 \-
``LEVEL/LEVEL_MODE.sdc``                       both          \-                 func, shift
``sde_top/bump_feed_points.toml`` (the bump    top           \-                 \-
interface's feed points)
``reports/flat_clock_CORNER.txt``,             flat          slow, fast         func
``reports/clock.txt``
``reports/flat_timing_MODE_CORNER.txt`` and    flat          slow, fast         func, shift
``.paths``, ``reports/flat_timing.txt``
``reports/view_hold_MODE_fast.txt``            top, views    fast               func, shift
=============================================  ============  =================  ==========

Both reports read the final netlist of the top with the channel's final netlist and extracted
parasitics at each of the eight placements, one session a corner (and a mode, for timing), from
copies taken at the start so that a layout run in progress cannot mix two databases. Each report names the copies'
sources and the commit that ran it.

- The clock tree report gives the arrival and slew at the clock ports, at the input and output of
  each trunk, H-tree, delay and tap buffer, and at each partition clock pin. It then gives the sinks
  of each group (west port registers, east port registers, trigger path, top stations, partition
  flops, bank and playlist RAM clock pins, clock gates) with their count, insertion and skew per
  partition and across the hierarchy, for ``clk_core`` and ``clk_fabric``. Groups are found from the
  netlist by the ports that registers serve and by instance names, and an empty group fails.
- It also gives the spread of clock arrival at the port registers of every interface: the top's
  west, east, trigger and register ports, the top registers that drive and take each partition's
  pins, and each partition's own port registers. A spread over 30 ps fails, because every budget of
  an interface counts from one mean arrival, which fits its registers only while they lie close
  together.
- The flat timing report gives WNS, TNS and failing endpoints per path group, and the worst setup
  and hold path of each interface class, at SS and FF in both modes. For every partition pin it also
  compares the hold that the top reads through the partition's fast timing view, as in its own
  timing, with the flat hold, and prints the largest difference per placement.

Port budget table
~~~~~~~~~~~~~~~~~

Every partition port has half the core period outside the partition, in both modes, with a minimum
of 0. Each budget counts from the mean ``clk_core`` arrival over the partition's registers (the SDC
takes the register nearest that mean as reference pin, leaving out RAMs and clock gates), and ends
at the port registers below. In the flat design the top registers in the last column sit on the
other side of the same hop.

.. list-table::
   :header-rows: 1
   :widths: 12 26 9 9 24 20

   * - Port group
     - Ports
     - Input
     - Output
     - Partition registers
     - Top registers
   * - Samples
     - ``smp_data[127:0]``, ``smp_valid``, ``smp_sos`` in; ``smp_ready`` out
     - 454.5 ps
     - 454.5 ps
     - ``smp_data_q``, ``smp_sos_q``, ``smp_accept_q``; ``smp_ready``
     - the lane's ``u_smp_port`` (columns 0 and 1) or ``g_far.u_smp_station`` (columns 2 and 3)
   * - Bitstream
     - ``bs_data[15:0]``, ``bs_valid`` out
     - \-
     - 454.5 ps
     - ``bs_data``, ``bs_valid``
     - ``u_bs_station_a``
   * - Trigger
     - ``trig`` in
     - 454.5 ps
     - \-
     - ``trig_q``
     - ``u_trig_station_b``
   * - Register bus
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]`` in; ``cfg_ack``,
       ``cfg_rdata[31:0]`` out
     - 454.5 ps
     - 454.5 ps
     - ``cfg_req_q``, ``cfg_write_q``, ``cfg_addr_q``, ``cfg_wdata_q[27:0]``; ``cfg_ack``,
       ``cfg_rdata``
     - ``u_cfg_station_b`` in, ``u_ret_station_a`` out
   * - Reset
     - ``rst_core_n`` in
     - 454.5 ps
     - \-
     - ``rst_port_q``
     - ``u_rst_station_b``
   * - Scan
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode`` in; ``scan_out[7:0]`` out
     - 454.5 ps
     - 454.5 ps
     - first and last flop of each chain; ``scan_en`` and ``test_mode`` reach every flop and clock
       gate
     - the top's scan port buffers, no station

Bits 31:28 of ``cfg_wdata`` load no register in the partition, so those four pins are untimed.

The top defines ``clk_core`` at its port with the same 909 ps period, 25 ps and 8 ps of uncertainty
and 5% derates, and names no partition pin. Its own timing reads the partition pins through the
timing views, and flat timing reads them through the partition's netlist. The top's ports have
these budgets outside, each with a minimum of 0, counted from the mean arrival of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 20 34 14 18 14

   * - Interface
     - Ports
     - Clock
     - func
     - shift
   * - Samples (west)
     - ``smp_data``, ``smp_valid``, ``smp_sos`` in; ``smp_ready`` out
     - ``clk_core``
     - 364 ps (40%)
     - 4,000 ps
   * - Bitstream (east)
     - ``bs_data``, ``bs_valid`` out
     - ``clk_core``
     - 455 ps (50%)
     - 4,000 ps
   * - Trigger (north)
     - ``trig_in`` in
     - ``clk_core``
     - 319 ps (35%)
     - 4,000 ps
   * - Register port (north)
     - ``ahb_*`` and ``rst_fabric_n`` in; ``ahb_*`` out
     - ``clk_fabric``
     - 1,125 ps (45%)
     - 4,000 ps
   * - Scan chains 0 to 70
     - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 364 ps (40%)
     - 4,000 ps
   * - Scan chain 71
     - ``scan_in[71]``, ``scan_out[71]``
     - ``clk_fabric``
     - 1,000 ps (40%)
     - 4,000 ps

In shift mode the top's chains 64 to 71 are timed against both clocks. ``rst_core_n`` has no budget:
it is bounded to one period of its mode and carries no hold check.

The bank and playlist RAMs have a typical timing view only, which our constraints derate by 10%
early and late at every corner. Every figure that rests on them is therefore an estimate: the RAM
clock pins' insertion delay, the partition skew that includes them, and every path into or out of
a RAM.
