==========================================
Run r9: Top Placed by the Committed Flow
==========================================

1. Result
=========

The RTL of run r2 was placed by ``make top-place`` (six threads) after the
flow took over the ``scan_en`` repair that run r4 did by hand: global
placement and placement each repair the net's slew and load with its case
analysis released. The die is 499.068 x 208.170 um, from the tile outline of
56.592 x 137.160 um that the corrected outline script gives (58% starting
utilization). The tile views are the estimates of the tile placed with its
pins spread over the whole pin region.

==========================  ===============
Figure                      Value
==========================  ===============
Cells placed                90,098 (11,893 physical)
Flops                       14,797
Cell area placed            13,492 um2
SLVT share                  2.5%
WNS at SS, ideal clocks     -18.7 ps
TNS                         -136.8 ps
Failing endpoints           36
Electrical violations       0
==========================  ===============

``signoff run --early`` on this database passed (placement, constrained,
exceptions and sdc, 68,557 timed endpoints).

The placed top is shown in ``top_placed_r9.png``.

2. Diagnosis
============

Every path worse than -5 ps starts at one register of the walker's
broadcast stage and ends in the top bits of one tile's axial stamp operand::

    -18.7  u_walker.u_broadcast.plan_slot_select[19]_reg -> st_axial[202]_reg
    -17.4  u_walker.u_broadcast.plan_slot_select[19]_reg -> st_axial[201]_reg
    -13.7  u_walker.u_broadcast.plan_slot_select[19]_reg -> st_axial[192]_reg

These are the select and row-step add of run r2 at a sixth of their miss.
The difference from r4 (-36.1 ps) comes from placement alone, since the RTL
and the mapping are the same. The mapping of run r7 (one ABC pass) was not
taken into the flow here, because the synthesis script is shared with the
tile, which was being routed at the time.

=====================  ==========  ==========  ==========
Figure                 r2          r4          r9
=====================  ==========  ==========  ==========
WNS at SS (ps)         -121.2      -36.1       -18.7
TNS (ps)               -339,198    -1,182      -136.8
Failing endpoints      6,678       87          36
=====================  ==========  ==========  ==========

3. Not Checked
==============

Clocks are ideal, and the tile views are estimates from the placed tile.
Hold is not checked at placement.
