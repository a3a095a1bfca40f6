=============================================
Run r17: Tile Repair with a Full Reroute
=============================================

1. Result
=========

The routed tile of run r15 (setup +6.9 ps, hold -30.5 ps at FF on 437
endpoints) was taken through the repair stage as rewritten in commit
59f5def: extraction, repair of slew, setup and hold (15 ps margin),
legalization, removal of every signal wire, a new global routing and a full
detailed routing (``make tile-eco -o build/rast_tile/grt.odb``). Three runs
were made, and none reached a clean routing.

=======  ==================================  ===========  ================  ====================
Run      Legalization                        Buffers      Global overflow   Router markers
=======  ==================================  ===========  ================  ====================
r17a     placed cells locked                 1,972        9,467             not run (stopped)
r17b     every cell free                     1,972        5, stage failed   not run
r17c     every cell free, congestion kept    1,972        5                 24,323 to 1,098
=======  ==================================  ===========  ================  ====================

The repair itself worked in each run: 1,247 endpoints were below the margin,
890 repair steps inserted 1,972 ``BUFx2`` cells (2.9% of the cell area), and
the worst hold slack went from -30.5 ps to +15.0 ps on the extracted
parasitics. Legalization with the placed cells locked moved the new buffers
up to 37.4 um (14% more half-perimeter wire length). With every cell free
the largest move was 35.1 um and the wire length rose by 8%. The markers of
r17c over its ten passes were 24,323, 11,700, 11,888, 3,983, 2,622, 1,913,
1,546, 1,324, 1,242 and 1,098, against 18,051 falling to 0 in r15, and the
run was stopped.

2. Diagnosis
============

The router of the installed release routes every net on each call. The
same repair with a second ``detailed_route`` was tried on the kit's small
example design, once in the session of the first routing and once on a
routed database read back. Both routed every net from track assignment on
and ended clean. The million markers of r15's repair therefore came from
the old wires left in place, and the stage now removes them.

The hold miss itself was read from the worst path, at the clock tree
(placement parasitics, M5 clock wires) and after routing (extracted)::

                                        clock tree   routed
    clk port to clkbuf_0_clk            27.2         32.2
    clkbuf_2_1_0_product_clk            22.3         35.7
    clkbuf_leaf_27_product_clk          40.7         58.2
    capture clock at the flop           154.6        191.7
    slack (ps)                          +12.9        -30.5

The launch side, the reset pin register behind the chain of delay buffers,
moved by 5 ps. The capture side, in the product subtree, came 37 ps later.
Of the routed clock wire, 27% lay on M2 and 54% on M3, whose resistance is
far above the M5 of the tree's estimate, so the subtrees with long leaf
wires slowed against those balanced by buffers. About 2,000 hold buffers
placed after routing into a tile at 58% utilization then gave the router a
problem it could not finish in twelve passes.

The global router now takes the clock layers from the level's settings,
M4 to M6 in the tile, so that the routed clock matches the tree's estimate,
and the repair stage passes a block that meets setup and hold unchanged.
The tile was started again from global routing with these changes (run
r18).

3. Not Run
==========

No run of this record reached fill, GDS or sign-off. The small example's
runs were made outside the repository and are not kept.
