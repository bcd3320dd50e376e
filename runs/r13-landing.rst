r13-landing: the released top's drop at sign-off, fed at the bumps' landings
============================================================================

Release 1.3 keeps the routed layout of release 1.2 and changes only the feed of the top's supply in
its sign-off: each bump feeds every M9 strap of its net under its 20 um landing, one point every
2 um along it (specification, Release 1.3: bump interface). Two runs on the release 1.2 build
decided it, both with ``signoff/sde_top_1_3.toml`` at commit 387b206: the drop check alone
(``signoff run --only ir``), and then the whole sign-off with ``--record``.

Cause
-----

With one point a bump, the drop check reads 2.66% on VDD and 2.23% on VSS (release 1.2). The split
of the drop (run record ``top-ir-split``) puts 3.5 to 4.4 mV of it in the spreading on the fed M9
strap within 10 um of each bump's point and 10.1 mV in M8, which carries the current from the
bumps' straps east and west to the partitions' centre lines. A landing that feeds three or four
straps over 20 um removes the first part and halves the second. No layout lever pays more than
0.13 mV, so the layout stays as released.

Drop at every partition
-----------------------

The check's own voltage at each partition's node (the middle of the pin strap nearest its centre),
in mV, before (one point a bump, the ECO'd top's whole run of release 1.2) and after (the landing,
``r13-landing``), from ``make r13-drop-table``:

=========  ===============  ===============  ===============  ===============
Partition  VDD, one point   VDD, landing     VSS, one point   VSS, landing
=========  ===============  ===============  ===============  ===============
u_ch0      18.26            8.69             15.62            7.78
u_ch1      18.07            9.49             14.76            7.78
u_ch2      17.28            8.57             15.35            8.46
u_ch3      17.60            8.59             15.22            7.66
u_ch4      18.61            8.75             15.53            7.76
u_ch5      18.48            9.54             14.67            7.74
u_ch6      17.73            8.62             15.24            8.41
u_ch7      18.09            8.65             15.17            7.65
Worst      18.61 (2.659%)   9.54 (1.363%)    15.62 (2.231%)   8.46 (1.209%)
=========  ===============  ===============  ===============  ===============

The check's log lines and its items in ``report.json`` under the landing::

    PASS  ir           2 of 2 items passed, 1711 s
            note: static, with ideal supplies: VDD at the 2660 points of power.sources; VSS at the 2620 points of power.sources
    drop/VDD  pass  1.3631 % (at most 2), 9.54 mV at u_ch5 (240.003, 75.653)
    drop/VSS  pass  1.2089 % (at most 2), 8.46 mV at u_ch2 (400.035, 279.153)

Our own solve with the check's sink reads 12.46 mV (VDD, ``u_ch5``) and 11.99 mV (VSS, ``u_ch6``)
at worst under the landing, against 20.73 and 21.45 mV with one point a bump. It reads above the
check under both feeds, for the reasons given in ``top-ir-split``. With the current drawn along
the pin straps (``make r13-ir``) it reads 0.54% at worst under the landing, against 1.52% with one
point a bump.

.. image:: images/top-ir-split_landing.png
   :width: 600
   :alt: the top's M9 supply with the landing's feed points, every 2 um along each strap of the bump's net under its landing, VDD red and VSS black

Whole sign-off
--------------

The whole run with ``--record`` (16:04 to 17:31 UTC at ``-j 8``, on the release 1.2 build) wrote
the configuration's 28 figures to ``runs/signoff.csv``. An earlier attempt at 15:27 was ended by
the kernel's out-of-memory killer while other runs shared the machine, and gave no verdict. The
figures equal the ECO'd top's of release 1.2, since only the feed changed::

    PASS  ir           2 of 2 items passed, 2055 s
    PASS  drc          3 of 3 items passed, 5189 s
    PASS  goals        25 of 25 items passed, 0 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sde_top_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================================  ====================  ====================
Figure                                 Release 1.2 (ECO'd)   ``sde_top_1_3``
=====================================  ====================  ====================
Verdict                                OPEN (drop only)      PASS
Drop, VDD and VSS                      2.659%, 2.231%        1.363%, 1.209%
Setup at SS, hold at FF                +15.0 ps, +10.5 ps    +15.0 ps, +10.5 ps
Power at the workload                  634.39 mW             634.39 mW
Cells added and moved (frozen)         602, 2                602, 2
Mutants (all, control)                 96.7%, 100%           96.7%, 100%
=====================================  ====================  ====================

The mutant draw's one survivor is the engine's second write buffer bit, an entry that no input
allowed by the specification fills (Verification plan, Second write buffer entry).

Not run
-------

* No layout was changed, so no [frozen] table beyond release 1.2's was needed, and flat timing,
  the clock targets and hold stand as recorded for the ECO'd top in ``td-eco``; ``make
  r13-checks`` runs them again in the release.
* The chip's landing and cuts are not drawn or checked in the top. The integration notes state
  them as a requirement.
