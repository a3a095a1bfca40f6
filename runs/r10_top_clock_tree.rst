==============================
Run r10: Top Clock Tree
==============================

1. Result
=========

The top placed in run r9 was taken through ``flow/cts.tcl`` twice, with the
views of the tile's clock-tree database (``TOP_TREE_VIEWS=cts``), in which a
tile's clock insertion is 182 to 292 ps at SS. Timing is at SS for setup and
FF for hold, with placement parasitics.

=================================  ==============  ==============
Figure                             r10a (stock)    r10b (hung)
=================================  ==============  ==============
clk register latency (ps)          475 to 742      347 to 583
aclk register latency, mean (ps)   about 280       545
Setup WNS after repair (ps)        -210.8          -352.2
Setup failing endpoints            468             276
Hold endpoints before repair       12,953          12,117
Hold buffers, func mode            17,891          13,926
Hold WNS after repair (ps)         -401.0          -134.2
=================================  ==============  ==============

No picture was kept: both databases were overwritten by run r12, whose
picture shows the same floorplan after its tree.

2. Diagnosis
============

In r10a the tree builder put the 55 clock gates and the 8 tiles on one macro
tree, while the SRAMs were held off and hung on the nearest leaf afterwards.
Allowing for the tiles' insertion, it delayed the register tree by 19
``BUFx12f`` buffers (about 340 ps) ahead of ``clk_regs``. The SRAMs
then hung on overloaded leaves (a 246 ps clock slew at the profile macro),
and ``aclk``, built alone, ended about 450 ps ahead of ``clk``. The worst
hold path ran from ``commit_data[76]_reg`` (aclk, 284 ps) to the profile
macro (clk, 742 ps)::

    284.1  commit_data[76]_reg/CLK        (aclk)
    742.0  u_profile_store.u_memory.u_macro/clk
    -397.1 slack (VIOLATED)

For r10b the SRAM and tile clock pins are held off the tree. Each SRAM pin
is hung on its own ``BUFx8`` from the tree net within 40 um whose arrival
comes nearest the mean register latency (481 to 538 ps against 489). The
tiles get a balanced tree of seven ``BUFx12f`` from the ``clk`` port along the
gap under the tile row, with two delay buffers that end it at 274 ps against
the 277 ps that the mean register latency less the tile insertion asks for.
``aclk`` got ten delay buffers at its port and ended within 18 ps of ``clk``
before repair.

The spread that is left, 236 ps across the ``clk`` registers, comes from the
subtrees under the clock gates: the builder balances the gates' clock pins,
not the registers behind them, and the subtrees range from 5 to 613 sinks.
That spread turns the walker's column-queue to broadcast path from -18.7 ps
at placement into -150 ps. The worst setup paths are the tile scan chains
to the top's ``scan_out`` pins in the ``func`` mode (-352 ps from tile 7),
whose 273 ps budget cannot cover 450 um of wire after the tile's own
clock-to-output. Shift-mode hold then needed 19,611 more buffers and left
-72.8 ps.

3. Next Steps
=============

The gated subtrees need balancing at the registers: a delay ahead of each
clock gate that ends its subtree at the same mean latency, measured after the
tree is built, as is done here for the macros and ``aclk``. That step
(``flow/clock_gates.tcl``) was tried once on this placed top in a session of
its own, after the tree and before the macros were hung and before any
repair. It put 214 delay buffers ahead of 56 subtrees:

=========================  ==========  ==========
clk registers (ps)         before      after
=========================  ==========  ==========
Minimum                    399.4       494.4
10th percentile            462.0       551.7
Median                     489.4       563.0
90th percentile            512.7       573.0
Maximum                    566.1       620.5
=========================  ==========  ==========

It is in ``flow/cts.tcl`` from the next run on, and is not part of the r10b
result above. The ``func``
budget of the scan ports should follow what the shift mode needs, since no
functional transfer uses them. Both change the top before the next routed
run.
