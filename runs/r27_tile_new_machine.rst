====================================================================
Run r27: Tile Rebuilt on a New Machine with Larger Hold Margins
====================================================================

1. What Changed
===============

The machine was new, with an empty ``build/``. ``make tile THREADS=8`` was
run in a fresh checkout from synthesis on, with the flow of commit 1c8e450
and two changes that the figures of r26 called for:

- The clock tree's hold repair in the tile leaves 20 ps instead of 8 ps
  (``hold_margin``): in r26 routing moved the subtrees apart by up to 26 ps
  after an 8 ps margin, and the routed repair then placed 1,326 buffers.
- Slew is repaired with 10% in hand at global routing and in the routed
  repair (``slew_margin``), since seven pins of r26 ended up to 7.3 ps over
  the 320 ps limit after the reroute.

The routed repair's hold margin was first raised from 15 to 25 ps (r26's
reroute took 14 ps of its 15 ps back); that repair was stopped (section 3)
and the stage was run again at 18 ps (commit 1784cec).

2. Synthesis to Routing
=======================

==========================================  ==========  ==========
Figure                                      r26         r27
==========================================  ==========  ==========
Placed setup WNS, ideal clocks (ps)         n/r         -3.3
Hold endpoints before repair, func          569         1,885
Hold buffers at the clock tree, func        707         2,386
Hold buffers at the clock tree, shift       24          16
Setup WNS at global route before repair     n/r         -30.3
Setup WNS at global route after repair      -0.2        -0.2
Hold WNS at global route (ps)               n/r         -2.8
Detailed routing passes, markers            10, 0       10, 0
Detailed routing time (min, threads)        23 (12)     54 (8)
Routed setup, hold (ps)                     -0.2, -17.7 +6.6, -7.0
Routed hold endpoints                       n/r         12
==========================================  ==========  ==========

Markers after each pass of the first detailed routing: 18,339, 6,341,
6,335, 887, 205, 39, 14, 9, 9, 0. The larger margin at the tree cost 1,679
more hold buffers there and 30.3 ps of setup before the setup repair at
global route, which recovered it with 540 resizes (454 of them to another
threshold flavour) and 7 buffers. Routing then left hold at -7.0 ps on 12
endpoints, against -17.7 ps in r26.

3. The Routed Repair
====================

The routed repair found setup at +6.6 ps and hold at -7.0 ps on 12
endpoints on the extracted parasitics. It was run three times:

=================================  ===========  ===========  ===========
Figure                             25 ps, full  25 ps, incr. 18 ps, full
=================================  ===========  ===========  ===========
Endpoints under the margin         1,284        1,284        501
Hold buffers                       1,745        1,745        663
Cells added, resized or moved      4,487        4,487        2,901
Signal nets of those cells         6,456        6,456        4,100
Reroute markers after each pass    42,167,      614,888 at   30,100,
                                   29,870,      30% of the   16,410,
                                   30,912,      first pass   16,830,
                                   23,214,                   9,852
                                   21,623,
                                   20,533
Outcome                            stopped      stopped      stopped
=================================  ===========  ===========  ===========

- With a 25 ps margin (commit 1c8e450) the repair placed 1,745 hold
  buffers, and the full reroute after them (every signal wire removed, a
  new global routing) stood at 20,533 markers after six passes of about
  10 minutes each on eight threads; r26's reroute after 1,326 buffers had
  needed 28 passes. It was stopped.
- On a copy of the routed database, the same repair with only the wires of
  the 6,456 nets on added, resized or moved cells removed
  (``ECO_REROUTE=incremental``, an option taken out again after this run; four threads) had 614,888 markers at 30% of
  the router's first pass, the failure of r15 again, and was stopped. The
  installed router does not route a few nets among wires that it read back
  from the database.
- With an 18 ps margin (commit 1784cec) the repair placed 663 buffers, and
  the reroute stood at 9,852 markers after four passes, the fourth alone
  taking 27 minutes beside the top's detailed routing. At that rate it would
  not have ended before the top needed the tile's views, and it was stopped.

The tile was then finished from its routed database unrepaired
(``make tile ROUTED_REPAIR=0 THREADS=6``): fill, extraction, GDS and the
three views, one corner a session.

The full reroute is what makes the routed repair slow and what takes its
margin back: every clock wire is routed again. Repairing hold against the
global routes, with a margin that covers what detailed routing still moves,
is the next step; it would leave the routed repair a few endpoints or none.
In a scratch session on this tile's clock-tree database (not committed),
the global-route stage followed by ``repair_timing -hold -hold_margin 10``
against the global routes found 134 endpoints under the margin (hold
-2.8 ps, 5 endpoints), placed 140 hold buffers in 11 seconds and left hold
at +10.0 ps and setup at -0.2 ps. The flow document's note that such a
repair of an earlier tile had not ended its first pass after 27 minutes
does not hold for this tile. Whether its margin survives detailed routing was not run.

4. Sign-off
===========

``signoff run signoff/rast_tile.toml -j 6 --record`` on the final database
and GDS (12 minutes, beside the top's detailed routing)::

    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  crossings    2 of 2 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 122 s
    PASS  equiv        5 of 5 items passed, 153 s
    PASS  bench        14 of 14 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 287 s
    FAIL  electrical   13 of 14 items passed, 306 s
    PASS  parasitics   3 of 3 items passed, 307 s
    OPEN  slack        28 of 30 items passed, 307 s
    PASS  corners      11 of 11 items passed, 307 s
    PASS  routing      6 of 6 items passed, 510 s
    PASS  rtl          5 of 5 items passed, 510 s
    PASS  exceptions   3 of 3 items passed, 591 s
    PASS  constrained  19 of 19 items passed, 591 s
    PASS  clocks       10 of 10 items passed, 591 s
    PASS  sdc          20 of 20 items passed, 592 s
    PASS  power        3 of 3 items passed, 601 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  gatesim      22 of 22 items passed, 666 s
    PASS  drc          3 of 3 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 689 s
    SIGNOFF FAIL rast_tile (not signed off): 24 passed; failed: electrical; open: slack

- ``electrical`` failed on its pending row alone: "nothing fails under the
  pending row rast_tile:electrical: remove the row". With 10% of slew in
  hand at global routing, no pin is over the limit. The row is removed.
- ``slack``: hold at FF misses by 0.55 ps on 4 of 4,545 endpoints in both
  modes, worst ``offset_profile[172]_reg/QN`` to
  ``lookup_perp_weight[68]_reg/SI``, a shift link; setup is met by 6.6 ps.
  The flow's own final report gave -7.0 ps on 12 endpoints with both
  corners in one session. The row ``rast_tile:slack`` carries the new
  figure.
- Run again after the row was removed (``-j 8 --record``, 10 minutes), the
  tile gave ``SIGNOFF OPEN rast_tile (not signed off): 25 passed; open:
  slack``, with the same figures.
- ``clocks``, ``routing``, ``drc`` (36 of 84 windows, its sample), ``lvs``,
  ``ir`` and every function check passed.

=======================================  ==========  ==========
Sign-off figure                          r26         r27
=======================================  ==========  ==========
Setup WNS at SS (ps)                     +6.9        +6.6
Hold WNS at FF (ps)                      -1.42       -0.55
Hold endpoints missed                    5           4
Pins over the slew limit at SS           7           0
Cell area (um2)                          4,933       4,957
Wire length (um)                         n/r         247,031
Power in the workload at TT (mW)         n/r         14.02
=======================================  ==========  ==========

The final tile is shown in ``tile_final_r27.png``. The top of run r28 holds
this tile.
