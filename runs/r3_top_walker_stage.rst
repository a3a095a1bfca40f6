=========================================
Run r3: Walker Slot Stage, Placed Top
=========================================

1. Result
=========

Run r2 missed by 121.2 ps in the walker's broadcast stage and column
generator. The RTL change tried here added a slot stage in front of the
broadcast register (base select and row-step multiple registered, one add of
the high bits afterwards) and registered the column generator's next
correction decision from four sign-only adds. The top testbench passed all
eleven runs on it. The top was then synthesized and placed again with the
same flow (``make top-place``, four threads).

=====================  ==========  ==========
Figure                 r2          r3
=====================  ==========  ==========
WNS at SS (ps)         -121.2      -163.6
TNS (ps)               -339,198    -595,499
Failing endpoints      6,678       7,828
=====================  ==========  ==========

2. Diagnosis
============

The change made placed timing worse, so it was reverted and the committed
walker is the one of run r2. The worst paths of r3:

::

    -163.6  u_walker.u_column_gen.step_difference[1]_reg -> u_walker.u_column_gen.move_above_reg
    -161.1  u_walker.beat_select[3]_reg -> u_walker.u_broadcast.plan_axial[0][72]_reg
    -161.5  scan_en -> u_tile_7 (and many setup registers)

The four sign-only adds of the new decision logic became a full carry chain
after mapping, and the continuation loop from the column queue through the
packer to the plan register, which the change did not touch, is now as long
as the old broadcast path. The pre-placement estimates that motivated the
change moved by about 100 ps between synthesis runs of unchanged logic, so
they could not predict this. The ``scan_en`` paths come from the flow's own
constraints, which leave ``scan_en`` free so that shift paths get hold
repair; with about 15,000 scan enables on one input they grew from -85 ps in
r2 to -161 ps here.

The next attempt needs placed timing, not mapped estimates, to judge a
change: the continuation loop, the column generator's decision and the setup
stages together, and a buffered ``scan_en`` tree or a multicycle budget for
it in the flow's constraints. The flow files of the working tree at the time
of this run (a tidier Makefile rule for the tile's views and a shorter kit
file) were not yet committed.
