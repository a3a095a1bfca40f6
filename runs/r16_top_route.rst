==================================================
Run r16: Top Clock Tree and Global Routing
==================================================

1. Result
=========

The top of run r14 was taken through its clock tree, the shift-mode hold
session and global routing (``make top-grt TOP_TREE_VIEWS=cts``, eight
threads), against the clock-tree views of the r15 tile, since the routed
tile was not ready. Those views give the tile's clock insertion as 194.5 to
266.9 ps at SS, against 187.7 to 301.3 ps from the routed tile of r8.

==========================================  ==========  ==========
Figure                                      r12 / r11   r16
==========================================  ==========  ==========
clk register latency, mean (ps)             n/r         553.6
aclk register latency after balancing (ps)  609         529.9
Tile clock pins (ps, target)                341 (351)   342.8 (360.3)
Setup WNS after repair (ps)                 -328.2      -74.4
Setup failing endpoints                     246         145
Hold endpoints before repair, func          14,234      13,744
Hold buffers, func                          18,727      17,355
Hold WNS after repair, func (ps)            -106.1      -71.4
Hold buffers, shift                         19,611      9,709
Cells after the tree                        n/r         110,757
Global-route overflow                       13,019      0
Global-route runtime                        n/r         48 min 33 s
==========================================  ==========  ==========

The database after the clock tree and the shift session is shown in
``top_cts_r16.png``. The global routes themselves were not saved, since the
stage stopped before writing its checkpoint. Final congestion report of the
global router::

    Layer  Resource  Demand   Usage   Overflow
    M2     1369957   553067   40.37%  0
    M3     1797977   611135   33.99%  0
    M4     1457159   557822   38.28%  0
    M5     1496433   223341   14.92%  0
    M6     1093972   310303   28.36%  0
    M7     1098092    17120    1.56%  0

2. Diagnosis
============

The wider outline, the lower placement density and the shift session's
clock wire model took the global routing from 13,019 overflow to none.

The stage then stopped after its slew repair, in legalization::

    [ERROR DPL-0036] Detailed placement failed.

Repair buffers on nets that cross a tile land over it, more than the
default 100 rows from a free row, as in the shift session. Both
legalizations of the global-route stage now allow the same displacement as
that session, and the stage was started again.

The worst setup path runs from the walker's beat select into the broadcast
stage, whose capture subtree arrives 114 ps before the launch one (546.5 ps
against 432.2 ps). The hold repair left -71.4 ps on scan-in pins of the
collector's FIFO write registers, whose chain neighbours sit in other gated
subtrees. Both are left to the repair on the routed database, which now
also repairs setup where it is missed.

3. Not Run
==========

Detailed routing, fill, GDS and sign-off of the top were not reached in
this run.
