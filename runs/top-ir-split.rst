top-ir-split: where the top's drop lies, and the bumps at the partitions' corners
=================================================================================

Our figures below are from our own grid solve (``signoff/scripts/partition_ir_split.py``, ``make
targets-ir-split``) on the release 1.2 layout, the ECO'd top's final DEF with the partition's
abstract as released. The solve ran on commit 387b206 with the split script that this record
adds. The figures of the sign-off drop check are its own outputs on the same layout, fed at one
point a bump. No layout was changed and no sign-off check was run for this record.

Cause
-----

The sign-off drop check draws each partition's 110.6 mA a rail from the middle of each of its 26
M6 pin straps, so the whole current of a partition converges on its centre line. We set our solve
to that sink and split the drop at the worst node of ``u_ch4`` (VDD), ``u_ch0`` (VSS) and the
worse east partition (``u_ch7`` on both nets) into parts by resistor class. With the feeds held,
the drop at a node w is the sum over resistors of R I J, where I is the branch current of the
load and J the branch current of a unit current drawn at w alone. Each part is therefore also
the drop's first-order sensitivity to the resistance of its class: cutting a class's resistance
by a small fraction f saves about f times its part.

With one point a bump, about half the drop (10.1 to 10.3 mV) lies in M8. Once the current has
come down from the bumps it must travel east or west to the centre line, and M8 is the only mesh
layer that runs that way (M7 and M9 are vertical). The pin straps carry part of the same current
beside M8 (3.5 to 3.6 mV), and the spreading on the fed M9 strap within 10 um of each bump's
point adds 3.3 to 4.4 mV. The M7 bundle and joints hold about 1.5 mV and all the cuts together
about 0.4 mV. The landing removes the spreading and halves the M8 part, since each bump then
feeds three or four straps over 20 um.

Drop at every partition
-----------------------

Worst pin strap middle of each partition, in mV (2% is 14 mV). The check's figures come from its
voltage files, which give one value per partition, at the middle of the strap nearest the
partition's centre. The check's figure under the landing feed is not yet available.

=========  =============  =============  =============  =============  =============  =============
Partition  VDD, one       VDD, check     VSS, one       VSS, check     VDD,           VSS,
           point                         point                         landing        landing
=========  =============  =============  =============  =============  =============  =============
u_ch0      20.73          18.26          21.45          15.62          11.28          10.96
u_ch1      20.71          18.07          20.39          14.76          12.45          10.92
u_ch2      19.84          17.28          21.29          15.35          11.33          11.99
u_ch3      20.44          17.60          21.06          15.22          11.28          10.95
u_ch4      20.70          18.61          21.43          15.53          11.30          10.95
u_ch5      20.71          18.48          20.37          14.67          12.46          10.88
u_ch6      19.84          17.73          21.26          15.24          11.31          11.95
u_ch7      20.52          18.09          21.09          15.17          11.29          10.95
Worst      20.73 (2.96%)  18.61 (2.66%)  21.45 (3.06%)  15.62 (2.23%)  12.46 (1.78%)  11.99 (1.71%)
=========  =============  =============  =============  =============  =============  =============

Our solve reads 2.1 to 2.8 mV above the check on VDD and 5.6 to 6.0 mV above it on VSS. Under
the landing it meets 2% at every partition with 1.5 mV to spare. The middle partitions are then
the worst (VDD at ``u_ch1`` and ``u_ch5``, VSS at ``u_ch2`` and ``u_ch6``), and most of the extra
1.2 mV lies in M8 (6.10 mV at ``u_ch5`` against 5.12 mV at ``u_ch4``).

Split at the worst nodes
------------------------

In mV. The spreading class holds the M9 segments on the strap of each bump's one-point feed
whose both ends lie within 10 um (the landing's half-width) of that point, under both feeds. The
M7 bundle is the M7 within 3 um of a partition's centre line, and the joints are the rest of M7.
The pin strap is the partition's own M6 pin, which the check's figure includes.

=========================  =======  =======  =======  =======  =======  =======  =======  =======
Class                      One point                           Landing
-------------------------  ----------------------------------  ----------------------------------
\                          VDD      VDD      VSS      VSS      VDD      VDD      VSS      VSS
                           u_ch4    u_ch7    u_ch0    u_ch7    u_ch4    u_ch7    u_ch0    u_ch3
=========================  =======  =======  =======  =======  =======  =======  =======  =======
M9 spreading at the bump   3.533    3.314    4.358    3.955    0.023    0.023    0.000    0.000
M9 mesh                    1.567    1.513    1.537    1.428    1.577    1.577    1.341    1.335
M8 mesh                    10.093   10.193   10.148   10.296   5.121    5.118    5.071    5.074
V8 (M8-M9)                 0.098    0.093    0.087    0.080    0.033    0.033    0.036    0.036
V7 (M7-M8)                 0.050    0.050    0.049    0.048    0.046    0.046    0.047    0.047
M7 bundle                  1.054    1.051    1.084    1.079    1.056    1.056    1.086    1.084
M7 joints                  0.418    0.396    0.365    0.340    0.195    0.195    0.199    0.198
V6 (M6-M7)                 0.268    0.267    0.268    0.268    0.267    0.267    0.269    0.269
M6 pin strap               3.599    3.617    3.548    3.580    2.976    2.976    2.902    2.901
M6 of the top's rows       0.019    0.027    0.006    0.014    0.002    0.002    0.005    0.005
Sum of parts               20.699   20.520   21.450   21.086   11.296   11.293   10.956   10.949
Drop at the node           20.699   20.520   21.450   21.086   11.296   11.293   10.956   10.949
=========================  =======  =======  =======  =======  =======  =======  =======  =======

The parts add to the drop within 0.01 nV at every node (the report's limit is 1 uV), with the
solver's residual at 1e-10 of the load. The worse east partition under the landing is ``u_ch3``
on VSS, by less than 0.01 mV. At the landing's worst nodes the split reads 6.10 mV of M8 and 3.17 mV of pin
strap at ``u_ch5`` (VDD, 12.46 mV), and 5.90 mV and 3.05 mV at ``u_ch6`` (VSS, 11.95 mV).

::

      split of VDD at u_ch4 (80.019, 72.953) um
        M8 mesh                      10.093 mV
        ...
        sum of parts                 20.699 mV
      PASS  parts against the drop 20.699 mV: +0.00 nV (at most 1000 nV)

Layout levers
-------------

We judged the levers on the one-point figure. None pays more than about 1 mV:

* More M7 bundle pairs of 0.544 um at the bundle's pitch (1.232 um), added to the solve's network
  as copies of the bundle's outer straps with their V6 and V7 cuts, beside the bundle of every
  partition. This is a what-if in the solver only, and it ignores the signal wires in those
  tracks. Two more pairs save 0.08 to 0.09 mV and four save 0.12 to 0.13 mV (table below). The bundle's own part
  is 1.05 mV, so even a bundle of no resistance could not save much more than 1 mV.
* The cuts hold 0.42 mV together (V6, V7 and V8) at ``u_ch4``. They already stand at their
  densest pitch, and halving their resistance would save about 0.2 mV.
* M8 holds 10.1 mV, but its straps are at the kit's widest, at the tightest spacing.
* The pin strap's 3.6 mV lies in the partition's abstract, which is signed off and frozen.

=================  ========  ========  ========  ========  ========  ========
Partition          One point                     Landing
-----------------  ----------------------------  ----------------------------
\                  as built  +2 pairs  +4 pairs  as built  +2 pairs  +4 pairs
=================  ========  ========  ========  ========  ========  ========
VDD at u_ch4       20.70     20.62     20.57     11.30     11.22     11.18
VDD at u_ch7       20.52     20.44     20.40     11.29     11.22     11.18
VSS at u_ch0       21.45     21.37     21.32     10.96     10.87     10.83
VSS at u_ch7       21.09     21.00     20.96     10.95     10.87     10.82
=================  ========  ========  ========  ========  ========  ========

No grid ECO follows. With one point a bump the top cannot reach 14 mV by any layout change that
the kit allows, and the item rests on the feed model.

Bumps at the partitions' corners
--------------------------------

The Timbales-SDE specification (Mesh and bumps) says that the partitions' outer corners have bumps of both
nets within 30 um. We took as outer corners the two corners of each partition on its edge that
faces the die's north edge (``u_ch0`` to ``u_ch3``) or south edge (``u_ch4`` to ``u_ch7``). The
bump centres are the supply plan's and the partitions' corners come from the DEF's placements and
the abstract's 150 x 140 um. Distances are in um, and three corners stand above 30 um (review
finding R-17):

=========  =========  ========  ========  =====  =====
Partition  Corner     x         y         VDD    VSS
=========  =========  ========  ========  =====  =====
u_ch0      northwest  5.040     350.060   19.5   54.6 (over)
u_ch0      northeast  155.040   350.060   27.9   19.6
u_ch1      northwest  165.024   350.060   19.5   28.0
u_ch1      northeast  315.024   350.060   28.0   19.6
u_ch2      northwest  325.056   350.060   19.5   28.0
u_ch2      northeast  475.056   350.060   27.9   19.6
u_ch3      northwest  484.992   350.060   19.6   28.0
u_ch3      northeast  634.992   350.060   28.0   19.6
u_ch4      southwest  5.040     5.130     19.4   54.5 (over)
u_ch4      southeast  155.040   5.130     27.9   19.5
u_ch5      southwest  165.024   5.130     19.4   27.9
u_ch5      southeast  315.024   5.130     27.9   19.5
u_ch6      southwest  325.056   5.130     19.4   27.9
u_ch6      southeast  475.056   5.130     27.8   19.5
u_ch7      southwest  484.992   5.130     19.4   27.9
u_ch7      southeast  634.992   5.130     54.5   19.4
=========  =========  ========  ========  =====  =====

The two west corners lie beside a VDD bump of the first column, and the nearest VSS bumps are the
next ones along that column and row, 40 um farther on. At ``u_ch7``'s southeast
corner the VDD bump that the checkerboard would place there is left out over the PLL keep-out.
Every other outer corner has both nets within 28.0 um.

Feed points
-----------

.. image:: images/top-ir-split_one_point.png
   :width: 600
   :alt: one feed point a bump, each drawn with its 20 um landing, VDD red and VSS black

.. image:: images/top-ir-split_landing.png
   :width: 600
   :alt: the landing's feed points, every 2 um along each strap of the bump's net under its landing

Known differences from the sign-off check
-----------------------------------------

* Our network has a node only where a cut array stands and at each feed point, and a cut array is
  one node at the middle of its 2 x 2 um crossing. The strap's resistance is therefore counted
  across every crossing, where the check sees the other layer and its cuts in parallel. If each
  crossing were a perfect short, M8 and M9 would lose a third of their resistance, worth up to
  about 5 mV at the one-point worst nodes by first order.
* A feed point is one node on the strap's centre line. The check turns each point into a 2 x 2 um
  box on M9. Holding every M9 node within 1 um of a feed point along its strap lowers VSS by
  1.0 mV with one point a bump (21.45 to 20.41 mV at ``u_ch0``), because the VSS feed points lie
  1 um from an M8 crossing, and leaves VDD unchanged, whose crossings lie 2 um away. Under the
  landing the box lowers VDD by 0.3 mV and leaves VSS unchanged. This accounts for only part of
  the larger gap on VSS.
* The top's own cells (about 15 mW) and the top's M1 to M5 are left out.
* Our figure is the worst pin strap middle of each partition, where the check reports one value
  at the middle of the strap nearest the partition's centre.

Run and not run
---------------

* Run: ``make targets-ir-split`` with ``TARGETS_TOP_DEF`` and ``TARGETS_PARTITION_LEF`` set to the
  release 1.2 layout and abstract, once with each supply file (``TARGETS_IR_SOURCES``). It fails on
  an unreadable input, and was seen to fail on a supply file without sources (``FAIL ...: no
  power.sources``, exit 2 from make) and on a missing DEF.
* Run: ``make targets-ir`` on the same layout, whose report is unchanged (1.52% at worst), and the
  tests of ``tests/model``, ``tests/flow`` and ``tests/targets`` (74 passed).
* Not run: the sign-off drop check under the landing feed, any layout change or grid ECO, and a
  model of the cut arrays' extent or of the bump's own landing metal.
