====================================================================
Run r29: Tile with Hold Repaired at Global Routing
====================================================================

1. What Changed
===============

The tile of r27 was taken from its clock-tree database (unchanged: the
tree's scripts and settings were not touched) through global routing,
detailed routing, the routed repair, the finish, the GDS and its views by
``make tile THREADS=8``, with one flow change from a figure of r27:

- Hold is repaired against the global routes with a 10 ps margin
  (``grt_hold_margin``, commit 25e47fd). In r27 hold fell from -2.8 ps at
  global routing to -7.0 ps routed, and the routed repair that followed did
  not converge in its full reroute.

Its first sign-off run failed on two faults of the flow, found by that run
and fixed in commit f80eb72 (section 3), after which the routed repair, the
finish, the GDS and the views were made again from the same routed database.
The routed database then still had one router marker, which sign-off's
routing check failed; the detailed routing was given up to 20 passes
instead of 12 and the tile was routed again from global routing
(section 4).

2. Global and Detailed Routing
==============================

========================================  ==========  ==========
Figure                                    r27         r29
========================================  ==========  ==========
Setup WNS at global route before repair   -30.3       -30.3
Setup WNS at global route after repair    -0.2        -0.1
Hold WNS before the hold repair (ps)      -2.8        -2.8
Hold endpoints under the 10 ps margin     not run     134
Hold buffers at global route              not run     140
Hold WNS at global route, final (ps)      -2.8        +9.5
Detailed routing (min, threads)           54 (8)      39 (8)
Router markers at the end                 0           1
Routed setup, hold (ps), flow's report    +6.6, -7.0  +8.5, +4.1
========================================  ==========  ==========

The hold repair took seconds; the legalization after it moved cells by
0.1 um on average and 24.8 um at most, and added 1% of wire length to the
placement's estimate. Markers after each pass of the detailed routing:
20,165, 7,818, 7,987, 1,310, 392, 222, 124, 63, 32, 32, 31, 4, 1 (peak
memory 14.3 GB). The last marker is an M3 spacing between ``net10007`` and
``VSS`` at (26.39, 41.04) um.

The routed repair found setup at +8.5 ps and hold at +4.1 ps on the
extracted parasitics, both corners in one session, and took the routed
database on without a repair.

3. First Sign-off Run and the Two Faults
========================================

``signoff run signoff/rast_tile.toml -j 8 --record``:
``SIGNOFF FAIL rast_tile (not signed off): 21 passed; failed: routing, drc,
lvs, slack, electrical``.

- ``slack`` failed only on its pending row: "nothing fails under the
  pending row rast_tile:slack: remove the row". Setup and hold were met.
  The row was removed.
- ``routing``, ``drc`` and ``lvs`` failed on the layout itself: 10,231 M2
  and 613 M3 minimum-area markers, 842 to 4,107 corner-spacing markers a
  layer, 15,636 V1 enclosure errors in the kit's deck, and two M2 shapes of
  the database missing from the GDS. The routed repair had written its
  database after extraction, which drops the router's patches (the finish
  already wrote its database ahead of extraction for that reason). That
  branch, taken when timing is met, had not run before. It now writes the
  database from a second copy read from the routed database's file.
- ``electrical`` failed on two pins over the 320 ps slew limit at SS:
  ``place10278/A`` at 321.4 ps and ``place10279/A`` at 320.4 ps, loads of
  one net. The branch that takes a routed database that meets timing now
  swaps the drivers of pins within 3% of the limit to the next faster
  threshold flavour of the same cell, which keeps footprint and pins. Here
  that was one flop, ``index_profile[144]_reg``, to its SLVT flavour; setup
  and hold stayed at +8.5 and +4.1 ps and no pin was over the limit.

The routed repair, the finish, the GDS and the views were made again by
``make tile THREADS=8``, and the second sign-off run gave
``SIGNOFF FAIL rast_tile (not signed off): 25 passed; failed: routing``:
every check passed except ``routing``, which failed on the router's one
marker (``rules/Metal_Spacing/M3``, ``VSS`` and ``net10007`` at 26.387,
41.040 um). Slack, electrical, LVS, DRC, clocks, IR and the function checks
passed.

4. Routed Again with 20 Passes
==============================

The detailed routing's passes rip up in wider windows from the thirteenth
on; r29's last three passes went from 31 to 4 to 1 marker. The limit of 12
passes dates from r17, whose later passes stalled at 157 markers for an
hour. It is 20 in the tile now (``route_iterations``, commit f80eb72). The
change to the tile's routing settings made ``make tile THREADS=8`` run its
global routing again too, which gave the same figures as before. The
detailed routing repeated the first routing's passes to the digit and went
on: 20,165, 7,818, 7,987, 1,310, 392, 222, 124, 63, 32, 32, 31, 4, 1, 1,
0, ending at no marker after its fifteenth pass (41 min 40 s on eight
threads, peak 14.4 GB). The routed repair again met timing (+8.5 ps,
+4.1 ps) and swapped the same flop.

The finish of this make was run twice at the same time for a few seconds:
``make top-route`` had been started beside it and, since the top's
global-routing stamp now lists the routed tile's views, began the tile's
finish too. That second make was stopped, its outputs and the first
make's final DEF, netlist, SPEF and GDS were deleted, and ``make tile
THREADS=8`` ran the finish, the GDS and the views again on their own.

5. Sign-off
===========

``signoff run signoff/rast_tile.toml -j 6 --record`` (10 min)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 0 s
    PASS  placement    4 of 4 items passed, 12 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  lvs          7 of 7 items passed, 80 s
    PASS  equiv        5 of 5 items passed, 123 s
    PASS  crossings    2 of 2 items passed, 157 s
    PASS  bench        14 of 14 items passed, 272 s
    PASS  electrical   13 of 13 items passed, 273 s
    PASS  parasitics   3 of 3 items passed, 273 s
    PASS  slack        30 of 30 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  corners      11 of 11 items passed, 274 s
    PASS  routing      6 of 6 items passed, 372 s
    PASS  rtl          5 of 5 items passed, 441 s
    PASS  exceptions   3 of 3 items passed, 474 s
    PASS  clocks       10 of 10 items passed, 474 s
    PASS  constrained  19 of 19 items passed, 474 s
    PASS  sdc          20 of 20 items passed, 475 s
    PASS  power        3 of 3 items passed, 515 s
    PASS  gatesim      22 of 22 items passed, 553 s
    PASS  ir           2 of 2 items passed, 560 s
    PASS  drc          3 of 3 items passed, 615 s
    PASS  mutants      2 of 2 items passed, 618 s
    SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

``drc`` ran the kit's deck on the windows that it samples, not on the whole
tile.

=======================================  ==========  ==========
Sign-off figure                          r27         r29
=======================================  ==========  ==========
Setup WNS at SS (ps)                     +6.6        +8.45
Hold WNS at FF (ps)                      -0.55       +6.88
Hold endpoints missed                    4           0
Pins over the slew limit at SS           0           0
Router markers                           0           0
Cell area (um2)                          4,957       4,967
Wire length (um)                         247,031     251,170
Power in the workload at TT (mW)         14.02       14.03
=======================================  ==========  ==========

Own checks on the final tile (``make clock-report-tile scan-shift-tile
OWN_FROM=build``): the clock report at SS on the extracted parasitics gives
``clk`` an insertion delay of 216.1 to 298.9 ps, 82.8 ps from the earliest
to the latest register (r27: 80.3 ps), and the scan shift through the
gate-level netlist passes on all 4 chains (2,269 flops, longest 568).

The final tile is shown in ``tile_final_r29.png``. The top of run r30
holds this tile for its detailed routing, finish and sign-off; its global
routing read the views of the first routing of this run (section 1 of
r30).
