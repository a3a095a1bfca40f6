===========================================
Runs r13 and r14: Top at the Widened Outline
===========================================

1. Result
=========

The top's global routing of run r11 overflowed in a strip that the tile row's
width had fixed at 57 um and 0.46 utilization. ``flow/outline.py`` now widens
the die at 2.4:1 until the top's cells fill 28% of the strip, the gap and the
new column west of the tile row. The tile row stands against the east edge.
The coverage FIFO banks spread over 4% to 50% of the core width, each chain's
two scan pins stand side by side, and the RTL checks wait for the first reset
(synthesis changed by ABC's ordering, 70,239 logic cells against 69,737).
Both runs are ``make top-place`` with eight threads on the estimated views of
the placed tile. The runs differ only in the global placement density.

=============================  ==================  ==================
Figure                         r13 (density 0.60)  r14 (density 0.45)
=============================  ==================  ==================
Die                            540.540 x 225.450   540.540 x 225.450
Cells placed                   89,628              91,166
Cell area placed (um2)         13,443              13,599
SLVT share                     0.7%                1.4%
WNS at SS, ideal clocks (ps)   -3.2                -2.1
TNS (ps)                       -12.4               -4.0
Failing endpoints              15                  5
=============================  ==================  ==================

The databases are shown in ``top_placed_r13.png`` and ``top_placed_r14.png``.

2. Diagnosis
============

At 0.60 the placer packed the logic into the middle of the strip at that
local density and left the coverage FIFO channels, the east end and the west
column nearly empty, which would have rebuilt the local congestion of r11 in
a larger die. At 0.45 the cells cover the whole strip, and timing improved
as well.

Two clock-tree trials on the r13 database, with the tile's clock-tree views,
compared the tree builder with and without ``-balance_levels``. Both gave
the same tree, so the option was dropped.

=======================================  =========
Figure (both trials)                     Value
=======================================  =========
clk register latency, min to max (ps)    274.7 to 659.7
10th to 90th percentile (ps)             503.3 to 527.1
Hold endpoints at FF before repair       9,251
Setup WNS before repair (ps)             -179.1
=======================================  =========

Of the first 4,004 hold endpoints, 1,210 lie inside line setup, whose delay
lines pass values from one stage's gated subtree to the next with no logic
between, and 343 inside the output queue.

3. Next Steps
=============

The clock tree of r14 was built next (run r16). Routing of this outline was
not yet run when this record was written.
