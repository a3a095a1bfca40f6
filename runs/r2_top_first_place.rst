===================================
Run r2: First Placed Top
===================================

1. Result
=========

The top was taken from synthesis through detailed placement (``make
top-place``, eight threads) on the floorplan derived from the tile outline
of the same flow: a 511.2 x 213.0 um die (2.4:1), the eight tiles in one row
above a south strip of 56.15 um, the eight coverage-FIFO macros west of
centre, the primitive FIFO and profile macros at the east end. The tiles are
placed as hardened blocks through the abstract of the placed tile (an
estimate at SS with ideal clocks and placement parasitics). Scan flops are in
and the chains are stitched by location: eight ``clk`` chains of 1,805 or
1,806 flops and one ``aclk`` chain of 355. ``scripts/check_floorplan.py``
passes on the placed top.

==========================  ===============
Figure                      Value
==========================  ===============
Cells placed                88,780 (12,246 physical)
Flops                       14,797
Cell area placed            13,170 um2
Utilization of free core    51.2%
SLVT share                  1.0%
WNS at SS, ideal clocks     -121.2 ps
TNS                         -339,198 ps
Failing endpoints           6,678
==========================  ===============

The placed top is shown in ``top_placed_r2.png``.

2. Diagnosis
============

The worst paths are inside the top's own logic, not at the tile pins:

::

    -121.2  u_walker.u_broadcast.plan_slot_select[14]_reg -> st_axial[134]_reg
    -120.5  u_walker.u_broadcast.plan_axial[0][92]_reg    -> st_axial[159]_reg
    -115.3  u_setup.u_squares.carry_row[9]_reg            -> u_setup.t_step_reg
    -115.3  u_walker.u_column_gen.walk_perp[2]_reg        -> u_walker.u_column_gen.walk_row[15]_reg

The broadcast stage selects one of three column bases and adds a row-step
multiple in the same clock, the column generator's correction decision sits
on the carry chain of its perp add, and one setup stage follows a folded
square with a normalization. Paths from the ``scan_en`` input, which the
flow's constraints leave free for hold repair, also show up to -85 ps to the
``aclk`` registers; in sign-off ``scan_en`` is held by case analysis.

The fix is in the RTL: one more register stage in front of the walker's
broadcast register, the decision taken off the column generator's carry chain
and setup work moved across stage boundaries. That change and a new placed
run are the next step. Clock trees, routing and hold repair were not run.
