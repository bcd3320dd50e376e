top-grid-1: the top's supply mesh and the drop fed at the bumps
===============================================================

Commit b6d65d7 (grid script, supply plan, bump feed points and the drop solve), top level only,
with the partition and its views as released (ch-route-2). The top was laid out again from the
floorplan with the flow's own stages and the hold ECO, and the sign-off command ran its ``ir``
check and its placement, macro, grid, routing and slack checks on the result. The whole sign-off
of both levels was not run on this layout; release 1.1 will do so.

Cause
-----

Release 1.0 drew the mesh as 1.6 um straps every 21.6 um a net, about 7% of M8 and M9, and held
the supply along every M9 strap. Fed only at a bump array, that mesh is about 4.7 ohm per square
and could not meet the 10 mV share that the specification gives it. The kit allows M8 and M9
straps of at most 2 um, 1 um apart, so we drew the widest straps at that spacing, a third of each
layer a net, and derived the bump array again for it (Timbales-SDE specification, Power).

The sign-off drop check draws each partition's current at the middle of each pin strap, so on
release 1.0, 74 of the 110 mA entered through the two M7 straps beside the middle. Each partition
now has M7 pairs 9.5 um apart and a bundle of four pairs on its centre line, which joins every pin
strap within 0.3 um of its middle.

Drop
----

====================================  ==================  ==================  ==================
Figure                                release 1.0         top-grid-1, VDD     top-grid-1, VSS
====================================  ==================  ==================  ==================
Sign-off check, sink at strap middle  4.28% (ideal M9)    2.64% (bumps)       2.22% (bumps)
Own solve, sink at strap middle       \-                  2.94%               3.05%
Own solve, current along the straps   1.74% (ideal M9)    1.51% at worst (both nets)
====================================  ==================  ==================  ==================

The project's solve (``make targets-ir``) reads the layout's DEF and the same feed points as
sign-off, one a bump. With the partition's current drawn evenly along its pin straps it meets 2%
at every partition, worst at ``u_ch0`` and ``u_ch4``. With the sink at the middle of each pin strap
it reads 0.3 to 0.8 points above the sign-off check, and it splits the figure at the pin under the nearest
joint: about 1 mV lies in the pin strap between the bundle and the middle, and 19 to 20 mV in the
top's metal (M9, M8, M7 and their vias), where all 110 mA of a rail converge on the centre line.
The sign-off check reads 18.5 mV on VDD at ``u_ch4`` and 15.5 mV on VSS at ``u_ch0``, both on the
centre line of a west partition, against 14 mV. Wider straps are not allowed, and the bumps stand
on a 40 um grid already, so the item stays open as a tool item for now. Bump columns on the
partitions' centre lines would shorten that path, but left the west partitions' outer corners
above 2% in our solve with the current along the straps.

::

    fail drop/VDD: 2.6437 % (at most 2), 18.5 mV at u_ch4 (80.019, 75.653)
    fail drop/VSS: 2.2181 % (at most 2), 15.5 mV at u_ch0 (80.019, 279.153)
    note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 80 points
    of power.sources

::

    FAIL  u_ch3 VDD: 20.32 mV = 2.90% at (559.971, 282.237) um (at most 2.0%); 19.24 mV in the top's
          metal to the pin at the nearest joint (560.300 um), 1.09 mV along the pin strap
    PARTITION DROP PASS: worst 1.51%         (current along the pin straps)

Layout and timing
-----------------

==============================  ==================  ==================
Figure                          top-route-6         top-grid-1
==============================  ==================  ==================
Setup at SS                     +39.7 ps            +70.9 ps
Hold at FF                      +12.1 ps            +11.0 ps
Router violations               0                   0
ECO cells added                 421                 319
M7 signal wire                  not recorded        34,891 um
Cell area                       4,418.9 um2         4,396.4 um2
==============================  ==================  ==================

The sign-off command's placement, macro, grid, routing and slack checks passed on this layout
(``SIGNOFF PARTIAL``, 5 passed), and so did its DRC on 519 of the die's 2,592 windows, with no marker
in the M8, M9, V7 or V8 spacing and width rules. The markers in the 13 rules that the command does
not judge rose from 300,096 to 576,176, nearly all of it V7.M8.AUX.2 at the new M7 to M8 vias
(330,404 against 63,456). A first try put half-width M8 straps at the core's lower edge,
0.06 um apart, and the ECO's router check failed on them; the plan's offsets now keep the outermost
straps whole inside the core.

.. image:: images/top-grid-1_sde_top_supply.png
   :width: 600
   :alt: the top's M8 and M9 mesh with the checkerboard of VDD (red) and VSS (black) bumps

Not run on this layout: LVS, the flat timing and clock targets, power and the rest of the
whole sign-off, and the partition's levels. The M7 joints over the partitions take about 16% of
its tracks there; the router closed without violations.
