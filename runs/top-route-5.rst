top-route-3 to top-route-5: reset crossings, the hold ECO and the west sample inputs
=====================================================================================

Three routed tops, each built by ``make`` from the partition of ``ch-route-2``, which did not
change. The first two ran the ECO stage from the working tree before it was committed, on top of
the commits the table gives. ``top-route-5`` is the content of commit c49d013. Each was judged by sign-off's slack and crossings checks (``--only``) and, for
``top-route-5``, by the project's flat timing, clock and layout targets.

Reset crossings
---------------

On ``top-route-2`` the raw ``rst_core_n`` pin reached 969 core registers past its synchronizer in
func mode. The first fix kept the test-mode bypass as a module of its own (``top-route-3``), and
sign-off then counted 1,983 such paths. Synthesis had built the kept mux as one OA222 with the
consensus term of its two data inputs::

    OA222x2 u_rst_core.u_bypass._03_ (.A1(~test_mode) .A2(rst_core_n) .B1(test_mode)
                                      .B2(distribute_n) .C1(distribute_n) .C2(rst_core_n))

With ``test_mode`` held at 0 the output still depends on the pin through the C term, so case
analysis cannot cut it. The bypass is now an inverter and an AO22 instantiated from the kit, one
AND term for each data input (``top-route-4``), and sign-off finds no unlisted crossing in either
mode with the existing entries.

Hold gap and the ECO
--------------------

On ``top-route-2`` we timed the routed database in the flow's own timer, FF alone, on the flow's
extracted parasitics (``make sde_top-hold-gap``), and compared the worst 200 hold endpoints of each
path group with sign-off's table for the same layout. The flow read hold up to 7.7 ps better than
sign-off (mean -0.6 ps), on the west sample port registers and the scan inputs of the stations.
The flow's hold ECO (``make sde_top-eco``, run by ``sde_top-final``) now repairs the routed
layout with 10 ps in hand, then routes the changed nets incrementally and runs the final stage
again for parasitics, reports and GDS.

The first ECO (``top-route-3``) loaded FF alone and put two HB1 buffers in front of the D pin of
west port registers. The same pin takes the ``smp_valid`` enable, whose fan-out to 256 registers
binds setup at SS, and setup missed by 44 ps. Loading SS as well (``top-route-4``) kept those
buffers off the ECO, but the clock-tree stage's hold repair, at 20 ps of margin, had already
padded 2,405 endpoints with 2,835 buffers, two HB2 in front of each west port register::

    smp_valid[0] (in)                        0.9240
    rebuffer6277/Y (BUFx4_ASAP7_75t_R)       1.1756   fan-out 44
    _21638_/Y (AO32x2_ASAP7_75t_R)           1.2598
    hold7715/Y (HB2xp67_ASAP7_75t_R)         1.3367
    hold7716/Y (HB2xp67_ASAP7_75t_R)         1.3857
    g_lane[0].u_smp_port.out_data[75]/D      slack -0.0462 (setup, func, SS)

Each ``smp_data`` bit now gets two HB2 hold buffers behind its input buffer, which serve both
registers of the bit and leave the enable alone, and the clock-tree stage repairs with the
measured 10 ps (``top-route-5``). That stage then padded 110 endpoints with 233 buffers, and the
ECO found 2 endpoints under 10 ps and added 332 buffers, most of them the router's own padding of
208 narrow endpoints, with no DRC marker left. On ``top-route-5`` the gap is 2.2 ps at most
(mean -0.1 ps), inside the margin.

Figures
-------

=============================  ===============  ===============  ===============  ===============
Figure                         top-route-2      top-route-3      top-route-4      top-route-5
=============================  ===============  ===============  ===============  ===============
setup, SS (sign-off)           +36.8 ps         -44.0 ps         -46.2 ps         +25.0 ps
hold, FF (sign-off)            -1.6 ps          +17.5 ps         +15.9 ps         +10.3 ps
unlisted reset crossings       969              1,983            0                0
hold buffers at the top        not counted      not counted      4,386 of the     3,624, 5.85%
                                                                  repair's         of cell area
ECO buffers                    none             161              899              332
flow minus sign-off hold       7.7 ps at most   not measured     not measured     2.2 ps at most
=============================  ===============  ===============  ===============  ===============

The project's targets on ``top-route-5`` (``make targets``, flat with the partition's extracted
netlist at each placement): flat setup at SS +20.0 ps and hold at FF +11.0 ps in func (shift
alike), insertion 573.2 ps at SS, skew 47.8 ps inside a partition and 75.1 ps across the
hierarchy, the widest interface spread 22.1 ps (the west sample port registers, SS), hold buffers
5.46% of the cell area in all, SLVT 6.61%. Through the partition's fast view the top reads hold
at the station and port registers at most 3.7 ps better than flat timing, at ``u_ch4``; the
partition keeps 9.8 ps of hold at FF (``ch-route-2``), more than that difference.

Excerpt of sign-off on ``top-route-5``::

    PASS  electrical   13 of 13 items passed
    FAIL  crossings    7 of 8 items passed
            fail pending/unlisted/func: nothing fails under the pending row
            sde_top:crossings:unlisted/func: remove the row
    FAIL  slack        42 of 43 items passed
            fail pending/hold/*: nothing fails under the pending row sde_top:slack:hold/*: remove the row

Both rows were removed. The whole sign-off run of this layout is recorded separately.

.. image:: images/top-route-5_sde_top_clock.png
   :width: 100%

The designed part of ``clk_core`` on ``top-route-5``: the trunk from the south pin beside the PLL
keep-out, the H-tree along the spine and the leaves to the partition pins and tap chains.

Placed slack gate and top-route-6
---------------------------------

The clean rebuild of the release candidate (commit 5f51680) stopped at the flow's placed slack
gate, which ``make`` had not run on these layouts: before the tree, ``g_lane[1].u_smp_port.skid_valid``
missed setup at SS by 8.8 ps. Legalizing the 2,048 west hold buffers, which the port hook adds after
the placement repair, had moved the ``smp_valid`` enable's buffers. The same hook now repairs setup
once more, which brings the placed top to +65.5 ps. On the routed ``top-route-6`` sign-off reads
setup +39.7 ps at SS and hold +12.1 ps at FF, with the slack and crossing checks passing, the ECO
added 421 cells, hold buffers are 4.32% of the top's cell area, and flat timing reads +25.3 ps
setup at SS and +11.4 ps hold at FF.
