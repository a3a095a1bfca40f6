====================================================================
Run r31: Top with its Signal Nets Routed around the Clock Routes
====================================================================

1. What Changed
===============

The top of r30 was taken from the same clock-tree database (r28's
placement and tree, ``TOP_TREE_VIEWS=cts``) through global routing again
by ``make top-grt TOP_TREE_VIEWS=cts THREADS=6`` at commit 891d012, with
one new step after the clock nets' second routing:

- ``flow/route_signals.tcl`` puts a routing blockage on the guide's layer in
  every gcell that a clock guide crosses, as many tracks wide as the clock
  nets take there (two for a root net's double width and spacing), routes
  the signal nets again on their own in a session of their own, and removes
  the blockages before it writes the database. In r30 the signal nets had
  kept the guides of the full routing, which had laid the clock nets
  elsewhere, and the detailed router ended with 88 markers where seven
  gated-clock root nets of the sideband crossed them on M6 above the fourth
  coverage FIFO SRAM.

After the global routing, hold was repaired by ``flow/repair_hold.tcl``
(commit df02ef0), and the detailed routing, finish and GDS followed from
the same commit; section 2 and section 4 say which steps ran by hand.

2. Global Routing
=================

The full routing and its repairs gave r30's figures to the digit (setup
-209.6 ps, TNS -36,291.8 ps, 810 endpoints, both corners in one session),
and the clock nets' second routing r30's arrivals (97.1% of the 14,461
``clk`` sinks within 475 to 575 ps at SS). The signal nets' routing:

==================================  ==================  ==================
Figure                              full routing        signal nets alone
==================================  ==================  ==================
Nets routed                         118,186             116,325
Blockages over the clock wire       none                112,205 gcells
Tracks held for the clock nets      none                163,896 gcell tracks
Derated resources                   8,210,459           8,094,558
Extra iterations to no overflow     31                  13
Overflow                            0                   0
Wire length (um)                    1,519,455           1,416,509
Run time                            18 min              4 min 20 s
==================================  ==================  ==================

The clock nets kept the guides of their own routing (73,790 guides,
checked by the step). Over the r30 marker spot (x 120 to 140 um, y 25 to
36 um) the M6 guides fell from 481 to 368, of which 33 are clock guides
in both.

One corner a session, on the global routes (scratch sessions,
``estimate_parasitics -global_routing``, the routed tile's views):

==================================  ==============  ==============  ==============
Figure                              r30             r31             r31, hold
                                                                    repaired
==================================  ==============  ==============  ==============
Setup WNS at SS (ps)                -174.2          -197.3          -197.3
Setup TNS at SS (ps)                -24,734.5       -28,652.3       -28,587.9
Setup failing endpoints at SS       783             839             835
Hold WNS at FF (ps)                 -6.2            -6.2            -0.3
Hold failing endpoints at FF        43              44              3
==================================  ==============  ==============  ==============

Routed around the held tracks, the signal nets lost 23 ps of setup: the
worst path is again ``cov_ready`` into the output queue's head gate
enable (-197.3 ps, r30 -174.2 ps), then ``st_axial[107]`` (-170.2 ps, r30
-163.5 ps).

``flow/repair_hold.tcl`` (both corners, 10 ps margin) found 1,166
endpoints, inserted 1,355 buffers in 2 minutes, and left setup as it was.
It ran by hand on the database that ``make top-grt`` had written, with
four threads; the database was put in place and the stage's stamp
written by ``make build/rast/grt.stamp``, so that make takes the stage as
built from the committed scripts (commit df02ef0).

3. Detailed Routing
===================

``make top-route TOP_TREE_VIEWS=cts THREADS=8`` ran the detailed router at
commit df02ef0. It reached no marker after 9 of its 12 passes, in 1 h 50
min on eight threads (peak 29.9 GB):

========  ==========  ==========
Pass      r30         r31
========  ==========  ==========
0         55,468      56,682
1         12,472      12,551
2         9,265       9,555
3         623         483
4         181         57
5         159         28
6         146         15
7         143         15
8         138         0
11        89          (stopped at 0)
========  ==========  ==========

r28's routing, whose signal and clock guides came from one full routing,
went 52,895, 12,350, 9,134, 439, 54, 19, 15, 15, then 4.

The routed top has 1,289,645 um of wire and 1,452,028 vias. The r30 spot
above the fourth coverage FIFO SRAM routed clean.

4. Finish and Sign-off
======================

The last stages ran by hand in a checkout of df02ef0 with the committed
scripts (``ROUTED_REPAIR=0`` for ``flow/eco.tcl``, then ``flow/finish.tcl``
and the GDS stream, twelve threads), reading the routed tile of r29. Make
was not used there, because one ``ROUTED_REPAIR`` setting then served both
levels and would have routed the signed-off tile again; the setting is
per level since commit 6008789, with the top unrepaired by default. The
top after fill is shown in ``top_final_r31.png``. The flow's final
report, both corners in one session:

==================================  ==================  ==================
Figure                              r30                 r31
==================================  ==================  ==================
Router markers at the end           89 after 12 passes  0 after 9 passes
Setup WNS at SS, final (ps)         -204.5              -190.7
Setup failing endpoints             883                 871
Setup TNS (ps)                      -34,117.6           -37,831.9
Hold WNS, final (ps)                -23.1               -17.5
Hold failing endpoints              609                 251
Hold TNS (ps)                       -3,674.8            -1,316.5
Cell area (um2)                     16,233              16,331
==================================  ==================  ==================

``signoff run signoff/rast.toml -j 10 --record`` on the final database and
GDS, with the tile of r29 as the hardened block, in both modes at every
corner (33 min)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 30 s
    OPEN  size         1 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  crossings    2 of 2 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 121 s
    OPEN  electrical   7 of 13 items passed, 382 s
    PASS  parasitics   3 of 3 items passed, 386 s
    OPEN  slack        28 of 36 items passed, 394 s
    PASS  corners      11 of 11 items passed, 396 s
    PASS  gatesim      22 of 22 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 487 s
    PASS  power        4 of 4 items passed, 595 s
    PASS  macros       15 of 15 items passed, 638 s
    PASS  lvs          7 of 7 items passed, 708 s
    PASS  rtl          7 of 7 items passed, 729 s
    PASS  exceptions   3 of 3 items passed, 997 s
    OPEN  clocks       14 of 16 items passed, 998 s
    PASS  constrained  19 of 19 items passed, 998 s
    PASS  sdc          21 of 21 items passed, 998 s
    OPEN  ir           0 of 2 items passed, 1018 s
    FAIL  routing      6 of 7 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 1970 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL rast (not signed off): 23 passed; failed: routing; open: size, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``lvs`` and ``drc`` pass (r30: 16 shorts and the marker spot); the DRC
  deck ran on 253 of the die's 1,265 windows, as in r30.
- ``routing`` fails on one item only: "nothing fails under the pending row
  rast:routing: remove the row". The row was removed after the run.
- ``slack``: setup -190.7 ps at SS on 870 endpoints (TNS -37.77 ns), worst
  ``u_walker.u_broadcast.plan_slot_select[9]_reg`` to ``st_axial[107]_reg``;
  next ``core_rst_n_q_reg`` to ``u_stall.gen_tile[].stall_tile_q_reg``
  (-179.3 ps, through a wire with a 582 ps slew), the line setup's
  minor-axis multiplier (-162.5 ps) and ``cov_ready`` into the head gate's
  enable (-120.7 ps); no output port misses setup (r30: ``cov_valid``
  -82.8 ps). Setup at TT -36.2 ps on 4 endpoints (the stall registers).
  Hold -17.5 ps at FF on 272 endpoints, worst ``st_axial[28]_reg`` into
  ``u_tile_0``, -3.2 ps at TT on 17 and -0.2 ps at SS on 1 (r30: -21.6 ps
  on 458 at FF).
- ``electrical``: 102 pins over the slew limit at SS (r30: 47), worst
  581.9 ps at ``wire29842/A``. The signal nets' second routing follows the
  slew repair of the global-route stage, and no slew repair follows it;
  the nets were not traced one by one.
- ``clocks``: clock-pin slew 195.8 ps at TT on 152 pins; port skew passes.
- ``ir``: 2.07% on ``VDD`` and 2.04% on ``VSS`` against 2%, as in r30.
- Own checks (``make own-checks THREADS=4 OWN_FROM=build`` in the same
  checkout): flat timing FAILS (setup -190.7 ps at SS on 925 endpoints,
  hold -16.2 ps at FF on 224, worst operand shift links into ``op[]``);
  four-state, threshold-flavour share (top 4.1% SLVT), tile utilization,
  tile row, bumps and the scan shift through the tile's 4 and the top's
  41 chains (32,949 flops) pass.
  The top's clock report at SS on the extracted parasitics: ``clk``
  registers 413.2 to 559.1 ps (145.9 ps apart; r30: 413.5 to 559.6 ps),
  macros 509.8 to 585.5 ps, the tiles 519.4 to 622.4 ps; ``aclk`` 455.5
  to 481.5 ps.

The pending rows of ``rast:slack``, ``rast:electrical``, ``rast:clocks``,
``rast:ir`` and ``flat_timing`` carry r31's figures. ``rast:routing`` is
removed, and ``signoff run signoff/rast.toml --only routing`` then passed
(6 of 6 items, 14 min).

5. What Is Left
===============

- Setup at the top needs RTL work in the walker's issue and broadcast
  paths and in the line setup's multipliers, judged with the units kept
  apart in synthesis (run r32).
- A slew repair after the signal nets' second routing. In a scratch
  session on r31's global routes (both corners), ``repair_design`` with
  10% in hand found 35 nets (56 buffers, 39 s) and left 10 pins over;
  setup stayed at -197.3 ps and hold went from +7.9 ps to -15.7 ps on a
  few shift links (TNS -26.2 ps). It is not in the flow.
- Hold into the tiles' inputs and along the operand shift links, about
  17 ps at FF after detailed routing from -0.3 ps at global routing.
- The static drop at the 128x64 SRAMs, unchanged.
