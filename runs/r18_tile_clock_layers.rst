==============================================
Run r18: Tile Clocks on M4 to M6, Sign-off
==============================================

1. Result
=========

The tile's clock-tree database of r15 was routed again with the clock nets
kept to M4 to M6 (``make tile-eco``, eight threads, commit 0489d4b), and
the routed database was taken to fill, GDS and views without the routed
repair (``ROUTED_REPAIR=0``, four threads, in a build folder of its own).
``signoff run signoff/rast_tile.toml -j 4`` was then run on it, from a
checkout outside the project folder, so its lock check found no lock to
compare (N/A).

================================  ==========  ==========
Figure                            r15         r18
================================  ==========  ==========
Setup WNS at global route (ps)    +0.1        -0.0
Hold WNS at global route (ps)     -40.9       -16.5
Router markers after the passes   0           0
Router passes                     10          9
Setup WNS, routed (ps)            +6.9        +7.1
Hold WNS at FF, routed (ps)       -30.5       -17.0
Hold endpoints, routed            437         193
Clock wire on M2 and M3           81%         61%
================================  ==========  ==========

The markers fell over the passes as 17,830, 6,199, 5,960, 791, 187, 29, 2,
2 and 0, in 38.5 minutes. The clock-wire shares are from a walk over the
routed wires of the 277 clock nets, which counts the segments that follow
a path statement and skips those after a via, so they are approximate.
The tile after fill is shown in ``tile_final_r18.png``.

2. Sign-off
===========

The verdict was SIGNOFF FAIL. Routing, DRC (36 of 84 windows), LVS and the
electrical check have no miss left, and fail only because their pending
rows from r8 now match nothing. Hold and clocks stay open under their rows,
and the record check fails on the wire length, which the shorter routing
changed.

====================  ========  =============================================
Check                 Verdict   Figure
====================  ========  =============================================
routing               FAIL      no miss; stale pending row
drc                   FAIL      no miss; stale pending row
lvs                   FAIL      no miss; stale pending row
electrical            FAIL      no miss; stale pending row
slack                 OPEN      hold -17.0 ps at FF, 85 of 4,545 endpoints
                                (-14.4 ps at SS, 5 endpoints)
clocks                OPEN      port skew 46.3 ps (45.5 allowed) on
                                ``input_uy[8]``; clock slew 67.6 ps at TT on
                                two pins (60 allowed)
record                FAIL      wire length 241,380 um against 256,821 um
====================  ========  =============================================

Nineteen checks passed, among them gate-level simulation (22 of 22),
equivalence, crossings, parasitics, corners, power (13.89 mW), IR drop,
bench, coverage and mutants. The worst hold path runs from a product
register's ``QN`` to the scan input of ``lookup_end_weight[64]_reg``.

3. Diagnosis
============

Keeping the clocks on M4 and up halved the routed hold miss, but the leaf
connections still reach the flops on M2 and M3, and the clock-tree stage's
8 ps hold margin does not cover the 17 ps left. Every miss is a scan input
fed from a register in another gated subtree.

4. Not Run
==========

The top was not built against this tile's views in this run. No
``--record`` run was made, so ``runs/signoff.csv`` still holds r8's figures.
