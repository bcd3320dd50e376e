Runs
====

One row a run that decided something. Slack is in ps at SS (setup) and FF (hold) with the 25 ps
and 8 ps uncertainty and 5% derates; before the clock tree the clocks are ideal. Area is the
standard-cell area in um2 without macros. A run's record in this folder gives its paths and causes.

==============  ==========  ============  ===========  =======  =======  ========  =====  ==========  ===============================
Run             Level       Stage         Commit       WNS      TNS      Hold      Over-  Router      Area (um2), notes
                                                                                   flow   DRC
==============  ==========  ============  ===========  =======  =======  ========  =====  ==========  ===============================
sizing          channel     synthesis     94cd936      +8 est.  \-       \-        \-     \-          5,194 (6 engines), 35,198 cells
ch-place-8      channel     placement     1775af3      +44.0    0        +16.8     \-     \-          6,674, 8 engines, 59.0% util.
ch-place-6      channel     placement     b620374      +47.5    0        +16.7     \-     \-          6 engines at 160 x 150 um, 51.7%
top-place-1     top         placement     4a991c5      +78.1    0        +14.2     \-     \-          18,595 cells, 750 x 375 um die
ch-route-1      channel     final (GDS)   231ad7e      +25.9    0        +11.8     0      0           6,680, 150 x 140 um, 61.2%
top-route-A     top         final (GDS)   69d6ce0      +23.0    0        -13.5     0      0           35,401 cells, 710 x 355 um
top-route-1     top         final (GDS)   b6e7787      +73.5    0        +2.3      0      0           32,181 cells, 3,907 um2
ch-route-2      channel     final (GDS)   61415a7      +32.4    0        +9.8      0      0           6,687, M5 straps at 2.7 um
top-route-2     top         final (GDS)   61415a7      +36.8    0        -1.6      0      0           4,452, full scan
top-route-3     top         final (GDS)   3d0f3a4      -44.0    -121     +17.5     0      0           kept bypass; FF-only hold ECO
top-route-4     top         final (GDS)   1ae0486      -46.2    -279     +15.9     0      0           kit-cell bypass; SS+FF ECO
top-route-5     top         final (GDS)   c49d013      +25.0    0        +10.3     0      0           west sample hold buffers
top-route-6     top         final (GDS)   a08238f      +39.7    0        +12.1     0      0           setup repair after port cells
release-1.0     both        make signoff  a08238f      +39.7    0        +12.1     0      0           top; channel as ch-route-2
top-grid-1      top         final (GDS)   b6d65d7      +70.9    0        +11.0     0      0           mesh and bumps; drop in record
ch-route-3      channel     final (GDS)   9bfd136      +31.1    0        +8.3      1      0           6,702, clock tree for R-10
release-1.1     both        make signoff  520d654      +15.7    0        +10.5     0      0           top; channel as ch-route-3
td-eco          top         ECO (GDS)     fe493dc      +15.0    0        +10.5     0      0           4,582, 602 cells added, 2 moved
release-1.2     both        make signoff  338a746      +15.0    0        +10.5     0      0           ECO'd top; channel as ch-route-3
top-ir-split    top         drop split    387b206      \-       \-       \-        \-     \-          1.2 layout; no lever over 0.13 mV
r13-landing     top         sign-off      387b206      +15.0    0        +10.5     0      0           PASS at landings; drop 1.363%
release-1.3     both        make signoff  a886879      +15.0    0        +10.5     0      0           PASS both levels; top at landings
power-base      channel     power check   a886879      \-       \-       \-        \-     \-          1.3 partition: 20.767 mW cell dyn.
r21-unbounded   channel     formal proof  991a513      \-       \-       \-        \-     \-          crossbar wait at most 11 cycles
ch14-power-1    channel     final (GDS)   cd58525      +13.0    0        +5.7      0      0           6,651; 17.237 mW; electrical miss
ch14-port-4     channel     final (GDS)   da8a3d3      +40.5    0        -0.5      0      0           6,746; port leaves; dropped
ch14-route-1    channel     final (GDS)   e9539f8      +35.2    0        +2.0      0      0           6,636; PASS; patch with test-mode fault
ch14-route-2    channel     final (GDS)   4b72af8      -0.8     -0.8     +5.8      0      0           7,159; 17.113 mW; tree skew 110 ps
ch14-route-3    channel     final (GDS)   449ae84      +20.9    0        +0.9      0      0           6,822; 16.825 mW (81.0%)
tool-retry      top         drop check    85148dc      \-       \-       \-        \-     \-          1.1 and 1.2 tops: 0.40% VDD
drop-rows       top         drop check    e7b3a1a      \-       \-       \-        \-     \-          1.1 and 1.2 tops: 2.659% VDD
seq-route-1     top         final (GDS)   \-           pass     0        pass      0      0           before the pin file; [frozen] fails
seq-route-4     top         final (GDS)   b966558      +16.3    0        +10.1     0      0           4,752.6; PASS (1.3.1 top)
release-1.3.1   both        make signoff  47fb786      +16.3    0        +10.1     0      0           PASS both levels; 1.3.1 top
==============  ==========  ============  ===========  =======  =======  ========  =====  ==========  ===============================
