=================================================
Run r25: Tile Built by Make from a Clean Checkout
=================================================

1. Result
=========

A clean clone of commit 847a073, with ``build/`` linked to an empty folder,
was taken through ``make tile-grt THREADS=6`` and then ``make tile
THREADS=6``: synthesis, floorplan, power grid, placement, the estimated
views, clock tree, shift hold, global and detailed routing, the routed
repair with its full reroute, fill, extraction, GDS and the three views, one
corner a session. The make was stopped once after detailed routing, so that
the routed repair (14 GB) would not run beside the top's detailed routing of
r24 (32 GB), and started again afterwards; make took it up at the routed
repair. ``signoff run signoff/rast_tile.toml -j 6`` was then run in the same
clone. This is the first tile built end to end by make; it is the tile of
r21's flow plus ``flow/clock_sinks.tcl`` and the rows cut around macros
(which the tile has none of), and without the scan reorder of b759a6c.

The views' LEF equals the estimate's and the LEF of r21, so the top's
floorplan and routing hold for this tile too. The top of r24 was signed off
with the tile of r21.

================================  ==========  ==========
Figure                            r21         r25
================================  ==========  ==========
Registers moved off branch nets   not run     5
Detailed routing passes, markers  n/r         10, 0
Routed repair hold buffers        1,520       1,576
Reroute passes, markers           17, 0       22, 0
Reroute time (min)                56          70 (6 threads)
Setup WNS, sign-off (ps)          +2.8        +3.3
Hold WNS at FF, sign-off (ps)     +5.3        -1.06
Port skew at SS (ps, limit 45.5)  50.7        25.7
Clock-pin slew at TT (ps, 60)     86.3        25.6
Cell area (um2)                   4,976.0     4,979.2
Wire length (um)                  253,500     253,990
================================  ==========  ==========

Markers after each pass of the first detailed routing: 17,502, 6,249, 5,964,
787, 184, 41, 6, 5, 5, 0. After the routed repair's reroute: 20,622, 8,833,
8,690, 1,860, 791, 395, 269, 234, 231, 195, 109, 63, 50, 50, 4, 2, 2, 2, 1, 1,
1, 0. The tile after fill is shown in ``tile_final_r25.png``.

2. Sign-off
===========

``SIGNOFF FAIL rast_tile (not signed off): 24 passed; failed: slack,
clocks``. ``lock`` printed N/A, since the clean clone had no locked limits
beside it; the limits in ``signoff/`` were read.

- ``clocks``: every item passed (port skew 25.7 ps at SS on 416 port
  registers, clock-pin slew 25.6 ps at TT at ``input_uy[15]_reg``). It
  fails only because the pending row ``rast_tile:clocks``, written for r21,
  has nothing left under it. The row was removed after r26 passed the
  same items.
- ``slack``: hold at FF misses by 1.06 ps on 2 of 4,545 endpoints, worst
  ``offset_profile[223]_reg/QN`` to ``lookup_end_weight[62]_reg/SI``, a
  shift link (row ``rast_tile:slack``). Setup passes (+3.3 ps). This tile
  was built before the scan reorder, which at the top lowered the shift hold
  buffers from 9,709 to 284. The tile at commit fc46c54, with the reorder,
  was started from its clock tree in the same clone: its clock-tree stage
  crashed (signal 11) in ``repair_design`` right after the reorder had taken
  26 buffers without a load out of the database. The reorder now leaves
  such buffers in place; with that change the tile's clock-tree stage was
  run once more in a scratch folder (section 3).
- Routing, DRC, LVS, IR, electrical, equivalence, gate-level simulation,
  mutants and the record check (within 2% of ``runs/signoff.csv``) passed.
