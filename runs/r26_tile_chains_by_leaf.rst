============================================================
Run r26: Tile Rebuilt by Make with the Chains Stitched by Leaf
============================================================

1. Result
=========

The clean clone of r25 was brought to commit e0b63ce and ``make tile
THREADS=12`` was run in it. Make took the tile up at its clock tree, the
first stage whose scripts had changed (``flow/scan_reorder.tcl``); the
synthesis, floorplan and placement of r25 were kept. The routed repair of
that make crashed (section 2); with the fix of commit 8afe484 the clone was
brought to that commit and ``make tile THREADS=12`` took the tile up again
at the routed repair.

==========================================  ==========  ==========
Figure                                      r25         r26
==========================================  ==========  ==========
Scan inputs joined again by leaf            not run     2,067
Hold endpoints before repair, func          1,027       569
Hold buffers at the clock tree, func        1,131       707
Hold buffers at the clock tree, shift       24          24
Setup WNS at global routing (ps)            n/r         -0.2
Detailed routing passes, markers            10, 0       10, 0
Detailed routing time (min, threads)        51 (6)      23 (12)
Routed repair: setup, hold before (ps)      +9.7, -14.3 -0.2, -17.7
Routed repair buffers                       1,576       1,326
Reroute passes, markers                     22, 0       28, 0
Reroute time (min, threads)                 70 (6)      47 (12)
Setup WNS, sign-off (ps)                    +3.3        +6.9
Hold WNS at FF, sign-off (ps)               -1.06       -1.42
Hold endpoints missed                       2           5
Slew over 320 ps at SS                      0           7 pins
Port skew at SS (ps, limit 45.5)            25.7        26.1
Clock-pin slew at TT (ps, limit 60)         25.6        28.2
==========================================  ==========  ==========

Markers after each pass of the first detailed routing: 17,651, 6,107,
6,286, 1,082, 261, 78, 3, 2, 2, 0.

2. The Routed Repair's Crash
============================

At e0b63ce the routed repair found setup at -0.244 ps on 3 endpoints and
called the setup repair, which r25 had never reached (its setup was met
before the repair). At its first resize OpenROAD stopped with signal 11::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

On a copy of the routed database, the same repair run between
``global_route -start_incremental`` and ``-end_incremental`` resized one
cell and met setup (+4.7 ps), with no crash. ``flow/eco.tcl`` now runs the
repair that way (commit 8afe484). The top's routed repair, not yet run,
would have met the same crash.

3. Sign-off
===========

``signoff run signoff/rast_tile.toml -j 12`` in the clone (5 minutes)::

    SIGNOFF FAIL rast_tile (not signed off): 23 passed; failed: clocks, electrical; open: slack

- ``clocks``: every item passed again (port skew 26.1 ps, clock-pin slew
  28.2 ps); it failed only on the pending row written for r21, which was
  then removed from ``signoff/pending``.
- ``slack``: hold at FF misses by 1.42 ps on 5 of 4,545 endpoints, worst
  ``offset_profile[22]_reg/QN`` to ``index_profile[74]_reg/SI``, again a
  shift link. The routed repair had met hold with its 15 ps margin (+12.6 ps)
  before the reroute; the reroute moved it back by 14 ps. Stitching the
  chains by leaf halved the hold buffers at the clock tree but did not
  remove these few misses, which the reroute makes.
- ``electrical``: 7 pins over the 320 ps slew limit at SS, worst 327.3 ps at
  ``_32690_/A1``; r25 had none.
- Routing (no marker after 28 reroute passes), DRC, LVS, IR, equivalence,
  gate-level simulation and mutants passed.

Neither r25 nor r26 replaces r21 as the tile under the top yet: each passes
the clocks check that r21 misses, and misses hold by about 1.5 ps, which
r21 meets. The next step is a routed repair whose hold margin survives the
reroute, or a second, local pass after it.
