==========================================
Run r12: Top Clock Tree with Gate Balancing
==========================================

1. Result
=========

The top of run r9 was taken through ``flow/cts.tcl`` again, now with
``flow/clock_gates.tcl`` between the tree and the hanging of the macros
(``TOP_TREE_VIEWS=cts``, six threads). The shift-mode hold session and
routing were not run. The figures of r10b, the same flow without the gate
balancing, are given beside it. Latencies are the figures of
``scripts/clock_tree.tcl`` on the repaired clock-tree database at SS.

=================================  ==============  ==============
Figure                             r10b            r12
=================================  ==============  ==============
Gate delay buffers                 0               214
clk register latency (ps)          347 to 583      457 to 656
clk register spread (ps)           236             198
aclk register latency, mean (ps)   545             609
Tile clock pins (ps, target)       274 (277)       341 (351)
Setup WNS after repair (ps)        -352.2          -328.2
Setup failing endpoints            276             246
Hold endpoints before repair       12,117          14,234
Hold buffers, func mode            13,926          18,727
Hold WNS after repair (ps)         -134.2          -106.1
=================================  ==============  ==============

The repaired clock-tree database is shown in ``top_cts_r12.png``.

2. Diagnosis
============

The gate balancing narrowed the middle of the latency spread (the 10th to
90th percentile from 51 to 21 ps before repair) but added 74 ps of latency
and left the outliers, so the full spread fell by only 38 ps. Hold did not
improve: 2,117 more endpoints needed repair and 4,801 more buffers went in.
The worst hold path is still from the ``aclk`` staging registers into the
profile macro, whose data pins carry a 50 ps hold requirement under the 10%
derate of its typical-only view, so every short path from those registers
needs that much delay added.
The worst setup paths are still the tile scan
chains to the top's ``scan_out`` pins in the ``func`` mode.

The step stays in the flow for the next run, where the hold budget of the
``aclk`` to SRAM paths and the ``func`` budget of the scan ports are to be
settled first, since those two decide most of the repair here.
