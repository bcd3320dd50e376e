Sizing of the channel partition
===============================

The number of encoder engines was set from trial synthesis of ``sde_channel`` at the slow corner
(SS, 0.63 V, 100 C) with the 909 ps functional constraints, LVT, RVT and SLVT cells, and
registers kept as written. The RTL was that of commit 94cd936, with ``NUM_ENGINES`` given as a
parameter to synthesis for each trial.

==========  ======  =========  =============  ====================================
engines     cells   registers  area (um2)     slack of the layout estimate (ps)
==========  ======  =========  =============  ====================================
6           35,198  9,059      10,900.5       +8
7           40,390  10,281     11,647.2       +5
8           45,041  11,503     12,383.7       +4
==========  ======  =========  =============  ====================================

One engine with its two scheduler slots costs about 4,900 cells, of which the engine itself is
about 3,100 and the two 128-bit beat registers most of the rest. Six engines come nearest the
planned 36,000 cells, so ``NUM_ENGINES`` defaults to 6 from commit b620374 on.

With six engines a channel encodes at most 12 bits per cycle against its replay rate of 16. The
encode goal is a ratio against ``min(2 x NUM_ENGINES, 16)``, so it is unchanged. The workloads
were laid out again for 12 slots, with six segments in every slot, so that no slot idles in the
last turn of dealing.

The top's own logic synthesized to 18,595 cells with 5,921 registers against the planned 30,000
(ceiling 60,000), with the channels as black boxes. The plan's estimate for the top was high by
about 60%, and the specification now plans 19,000 cells for the top's own logic.
