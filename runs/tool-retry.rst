tool-retry: the one-point drop rows tried again
===============================================

The tool notes of this session asked for every ``tool:`` row to be tried again. The two rows were
the drop check of the release 1.1 top (``sde_top``) and of the release 1.2 ECO'd top
(``sde_top_trig_delay``), fed at one point a bump (signoff/sde_top.power.toml), on the layouts that
``make signoff`` builds (the release 1.3 build's copies). Each ran alone with ``--only ir`` at
85148dc (signoff 1.6d as installed on 2026-12-26), about 18 minutes each:

==========================  ==============================  ==============================
Configuration               Before (release 1.3 run)        Now
==========================  ==============================  ==============================
``sde_top``                 2.66% VDD, 2.23% VSS            0.398% VDD (2.79 mV),
                                                            0.360% VSS (2.52 mV)
``sde_top_trig_delay``      2.66% VDD, 2.23% VSS            0.398% VDD (2.79 mV),
                                                            0.366% VSS (2.56 mV)
==========================  ==============================  ==============================

The worst nodes are now top cells (``clkbuf_0_clk_core_tap_2`` at (323.9, 183.3) um for VDD and
``clkbuf_0_clk_core_tap_4`` at (673.2, 143.1) um for VSS), no longer the middles of the partitions'
pin straps, so the check no longer draws each partition's current from one node a strap. Both runs
ended with ``nothing fails under the pending row ...: remove the row if its fault is mended``, and
the rows were removed. The release 1.1 and 1.2 tops' whole runs were not made again.
