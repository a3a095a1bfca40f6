=====================================
Run r1: First Placed Sample Tile
=====================================

1. Result
=========

The tile was taken from synthesis through detailed placement with the
project's own flow (``make tile-place``, eight threads). Scan flops and the
seven stage clock gates are in, and the four chains (567 or 568 flops) are
stitched by location. An earlier pass of the same RTL, before stitching,
read -6.2 ps and -57.6 ps. The figures below are from the flow's reports in
``build/rast_tile`` of this run.

==========================  ===============
Figure                      Value
==========================  ===============
Outline                     58.104 x 142.560 um
Cells after synthesis       36,065
Cells placed                36,788 (1,562 physical)
Flops                       2,269
Cell area placed            4,629.6 um2
Design utilization          59%
SLVT share                  0.9%
WNS at SS, ideal clocks     -5.0 ps
TNS                         -89.4 ps
Failing endpoints           39
==========================  ===============

The placed tile is shown in ``tile_placed_r1.png`` (pins on the south edge
and the lowest part of the side edges).

2. Notes
========

The worst paths end in the index stage (stage 3), whose four three-input sums
and clamps per sample are the deepest logic of the tile. At -5.0 ps the tile
is well inside the target of about 5% of the period, so no RTL change
follows from this run. Clock tree, routing and hold repair were not run.

The outline is sized from the synthesized cell area at 58%, but the floorplan
stage then removes synthesis buffers, so the starting utilization measured on
``floorplan.odb`` is 54.4% (``scripts/check_tile_row.py``). This is an open
item of the flow.
