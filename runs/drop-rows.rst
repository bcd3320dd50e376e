drop-rows: the one-point drop rows with the partitions' current
===============================================================

The run record ``tool-retry`` removed the pending drop rows of ``sde_top`` and ``sde_top_trig_delay``
on a drop run that read 0.40% on VDD, with its worst nodes at the top's clock tap buffers. Those two
configurations named no run report for their ``sde_channel`` macro, so the check took each
partition's power from a partition run in the same sign-off output folder, and that folder held
none: the top was solved with its own 15 mW alone. Each of ``sde_top``, ``sde_top_trig_delay``
and ``sde_top_1_3`` now names ``build/signoff/sde_channel/report.json``, and ``make signoff-1.1``,
``signoff-1.2`` and ``r13-one-point`` make the partition's whole run first where that report is
missing (``make channel-report``).

Runs
----

On a rebuilt release 1.3 build (``make flow-ci`` and ``make eco-src eco`` at e7b3a1a, which
reproduced the ECO's counts and its [frozen] table), the partition's whole run gave SIGNOFF PASS
(29 passed, ``power_mw`` 77.429). The drop check then ran alone (``--only ir -j 4``) on each
one-point configuration, with the report line of this record's commit:

==========================  ==================================  ==================================
Configuration               VDD                                 VSS
==========================  ==================================  ==================================
``sde_top``                 2.659% (18.6 mV at ``u_ch4``)       2.2311% (15.6 mV at ``u_ch0``)
``sde_top_trig_delay``      2.659% (18.6 mV at ``u_ch4``)       2.2311% (15.6 mV at ``u_ch0``)
==========================  ==================================  ==================================

Both end SIGNOFF FAIL on ``ir`` against the top's 2%, the figures of releases 1.1 to 1.3. The
check's scripts set 0.0774 W on each ``u_chN``, and ``signoff/scripts/partition_current.py`` sums
the solve's branch currents between M6 and M7 inside each partition's outline, where the pin straps
meet the top's grid::

    VDD u_ch0 115.3 mA u_ch1 114.0 mA u_ch2 113.5 mA u_ch3 114.7 mA u_ch4 115.3 mA u_ch5 114.2 mA u_ch6 113.6 mA u_ch7 115.1 mA
    VSS u_ch0 114.7 mA u_ch1 114.0 mA u_ch2 115.8 mA u_ch3 113.9 mA u_ch4 114.8 mA u_ch5 114.1 mA u_ch6 116.0 mA u_ch7 114.1 mA

about the partition's 110.6 mA a rail (77.43 mW at 0.7 V) with the top cells' current that crosses
the same cuts. Both runs give the same currents, as the ECO keeps the grid.

Result
------

Neither run meets 2%, so both rows are back in ``signoff/pending`` with these figures and their
cause: the check draws each partition's current from one node at the middle of each of its M6 pin
straps, and these configurations feed each bump at one point. The released top signs off fed at
the bumps' landings (release 1.3, and release 1.3.1's top). The README, the specification (Drop at
the top) and design review row R-20 give this run's figures; the integration notes already gave
2.66% and 2.23% for this feed.
