====================================================================
Run r30: Top with its Clock Nets Routed Again on their Own
====================================================================

1. What Changed
===============

The top of r28 was taken from its clock-tree database (placement and tree
unchanged, built against the views of the tile's clock-tree database,
``TOP_TREE_VIEWS=cts``) through global routing, with two flow changes that
r28's figures called for:

- After the global-routing stage, ``flow/route_clocks.tcl`` routes the
  clock nets again on a grid that holds no other net and puts their guides
  in place of those of the full routing (commit f80eb72). In r28 the extra
  iterations that remove overflow had sent clock branches round the crowded
  strip, one of them 75 um up and back.
- The global-routing stage reads the routed tile's views (those of r29's
  first routing), as the routed repair and the finish already did.

The stage ran by ``make top-grt TOP_TREE_VIEWS=cts THREADS=6``.

2. Trials Before the Run, and What They Showed
==============================================

The first version of the clock step (commit 605d389) ran inside the
global-routing stage and read the merged guides back with ``read_guides``
for the stage's reports. It reported setup -86.6 ps and hold -83.3 ps
after the step, against -161.5 and -115.2 ps before it. Those figures are
not valid: loaded from that database, every clock net of the top gave
0.00 fF of wire capacitance to ``estimate_parasitics -global_routing``
(``report_net`` on ``clk``, ``clknet_0_clk_regs`` and a walker branch,
against 15.1, 14.4 and 40.8 fF on a global-route database of r28's tree
written in a scratch session of r28). Register
clock arrivals at SS fell from about 600 ps to about 300 ps, where the
clock-tree database's placement estimate and r28's sign-off put them at
about 500 to 650 ps. The cause is the round trip through
``write_guides`` and ``read_guides`` in the session: the database that the
present step writes straight from its session, loaded the same way, gives
``clk`` 15.1 fF and ``clknet_0_clk_regs`` 13.5 fF of wire (and a tile
database written so keeps its clock wire too). Three scratch sessions on
the first database are void with it: a hold
repair against global routes (which stood at -73.9 ps after 1,610
iterations and 25 minutes and was stopped), a trial that swapped the
top's 15 SLVT clock buffers to LVT, and the path reports that pointed to a
120 ps skew between the register tree and the sideband's gated subtree.

The step was then moved into a script of its own, run by the
global-routing target after the stage, which writes the database from its
own session without the round trip. The stage's reports come from the full
routing; the step reports the clock arrivals at the registers before and
after it.

Two findings stand without those figures:

- The top's clock tree mixes threshold flavours: 15 buffers at the root of
  ``clk`` (``clkbuf_0_clk``, ``delaybuf_45`` to ``delaybuf_48``,
  ``clkbuf_1_0_0_clk`` and others, BUFx12f and BUFx16f) are SLVT, the
  other 1,951 are LVT. They were SLVT already in the clock-tree stage's
  database after its repairs (``cts_func.odb``). A subtree behind SLVT
  buffers and one behind LVT buffers keep their balance at one corner
  only. Not changed in this run.
- ``clock_tree_synthesis`` places the register tree (``clk_regs``) behind
  ten delay buffers to match its macro tree, while the stage gates'
  subtrees hang on the macro tree; ``flow/clock_gates.tcl`` then balances
  the gates' subtrees at SS on placement estimates. How far that balance
  holds on routed parasitics is open.

3. Global Routing
=================

The full global routing ended without overflow after 32 extra iterations
(r28: 17) in 18 minutes, beside the tile's global routing and detailed
routing; the design repair then resized 39 cells and added 162 buffers on
95 nets for slew. The stage's reports, on the full routing's parasitics and
the routed tile's views:

==================================  ==============  ==============
Figure (full routing)               r28             r30
==================================  ==============  ==============
Setup WNS at SS (ps)                -161.5          -209.6
Setup TNS (ps)                      -32,846.8       -36,291.8
Setup failing endpoints             654             810
Hold WNS (ps)                       -115.2          -162.9
==================================  ==============  ==============

r28's figures read the tile's clock-tree views, r30's its routed views,
whose registers see the clock up to 37 ps later at SS; the routing itself
also differs (32 extra iterations against 17).

``flow/route_clocks.tcl`` then routed the 2,023 clock nets again on their
own (5 s, no overflow, 89,311 um of wire). Clock arrivals at the 14,461
``clk`` sinks at SS, in the step's own session (8 of them are the tiles'
clock pins, at 322 to 375 ps; the tiles' own registers come later):

=============  ==================  ==================
Arrival (ps)   full routing        clocks alone
=============  ==================  ==================
475 to 500     0                   707
500 to 525     46                  3,682
525 to 550     4,574               5,803
550 to 575     3,773               3,848
575 to 600     1,858               349
600 to 625     1,446               59
625 to 650     1,111               5
650 to 700     1,384               0
700 to 775     261                 0
Range          332.5 to 757.7      321.9 to 640.1
=============  ==================  ==================

With the clocks routed alone, 97.1% of the sinks' arrivals lie within
100 ps (475 to 575 ps), against 525 to 775 ps in the full routing. The
guides that the detailed routing reads are those of the second routing for
the clock nets and of the first for every other net; the signal nets' guides
do not allow for the clock wires, which take 1.65% of the routing resources.

4. Slack on the Global Routes with the Clocks Routed Alone
==========================================================

The database that the step wrote was read in two scratch sessions, one
corner each, as sign-off reads (``estimate_parasitics -global_routing``,
the routed tile's views; ``report_net`` gives the clock nets their wire,
``clk`` 15.1 fF):

==================================  ==============  ==============
Figure                              full routing    clocks alone
==================================  ==============  ==============
Setup WNS at SS (ps)                -209.6          -174.2
Setup TNS at SS (ps)                -36,291.8       -24,734.5
Setup failing endpoints at SS       810             783
Hold WNS at FF (ps)                 -162.9          -6.2
Hold failing endpoints at FF        n/r             43
Hold WNS at SS (ps)                 n/r             +6.5
==================================  ==============  ==============

The full routing's figures are the stage's own reports, with the slow and
the fast corner in one session. With the clocks routed alone, hold is
within 6.2 ps at FF on 43 endpoints (TNS -76.4 ps), against -125.3 ps at
r28's sign-off. Setup is set by logic depth and one port budget, not by
the clock:

- ``st_axial[107]_reg/D``, -163.5 ps, and the other ``st_axial`` bits of
  the stamp broadcast: 27 cells, all SLVT, from
  ``u_walker.u_broadcast.plan_slot_select[9]_reg``, about 1,000 ps of
  logic in a 909 ps period, launched at 494.1 ps and captured at 456.5 ps.
- ``u_out_queue.u_head_gate.u_icg/ENA``, -174.2 ps: ``cov_ready`` with
  its 450 ps input budget, counted from the mean clock latency (585.6 ps),
  two wire buffers (91.2 ps on one), an OR3 and the clock gate's enable,
  timed against the gate's own clock pin at 283.4 ps.

Both call for RTL or constraint changes (a register in the broadcast
path, and ``cov_ready`` registered ahead of the gate's enable); neither is
made in this run.

5. Detailed Routing
===================

The detailed routing was started by hand at 20:38 with the command that
make runs (``THREADS=8 DESIGN=rast OUT=build/rast
TILE_VIEWS=build/rast_tile/cts_views openroad ... flow/detail_route.tcl``):
``make top-route`` would have run the global routing again, since the
tile's views had been written again by r29's second routing after the
top's global routing had read them (their Liberty files differ; the LEF is
the same).

It ran its 12 passes in 2 h 15 min on eight threads (peak 29.9 GB) and
ended with 89 markers, against 4 in r28: 55,468, 12,472, 9,265, 623, 181,
159, 146, 143, 138, 127, 91, 89, 89 (r28: 52,895, 12,350, 9,134, 439, 54,
19, 15, 15, then 4). 88 of the 89 lie in one spot, x = 100 to 200 um and
y = 25 to 50 um, 67 of them on M6 (41 shorts, 27 metal spacings, 10 cut
spacings and 11 others); 38 name a clock net. r28's shorts at
``u_tile_7``'s east pin are gone. The likely cause, not confirmed by a
congestion map: the signal nets' guides were made without the clock wires,
which the second routing then laid through that spot. A routing of the
signal nets that counts the clock nets' routes is the next step.

6. Finish
=========

The last stages ran by hand with the committed scripts (the routed
database taken unrepaired with ``ROUTED_REPAIR=0``, the finish and the
GDS stream, twelve threads), reading the routed tile of r29. Fill placed
187,579 cells. The flow's final report, both corners in one session:

==================================  ==================  ==================
Figure                              r28                 r30
==================================  ==================  ==================
Router markers at the end           4 after 12 passes   89 after 12 passes
Setup WNS at SS, final (ps)         -192.0              -204.5
Setup failing endpoints             697                 883
Setup TNS (ps)                      -41,871.0           -34,117.6
Hold WNS, final (ps)                -125.3              -23.1
Hold failing endpoints              2,002               609
Hold TNS (ps)                       -32,805.2           -3,674.8
Pins over the slew limit            n/r                 47
==================================  ==================  ==================

The worst slew is 526.0 ps at the scan-enable pins of the output queue's
registers (``u_out_queue.gen_place[0].word_q[251]_reg/SE``) and at the
``load_slew10191`` buffer. The top after fill is shown in
``top_final_r30.png``.

7. Sign-off
===========

``signoff run signoff/rast.toml -j 10 --record`` on the final database and
GDS, with the tile of r29 as the hardened block, in both modes at every
corner (34 min)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 29 s
    OPEN  size         1 of 2 items passed, 39 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  crossings    2 of 2 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 414 s
    OPEN  electrical   7 of 13 items passed, 415 s
    OPEN  slack        28 of 36 items passed, 420 s
    PASS  corners      11 of 11 items passed, 423 s
    PASS  gatesim      22 of 22 items passed, 477 s
    PASS  macros       15 of 15 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  power        4 of 4 items passed, 556 s
    FAIL  lvs          6 of 7 items passed, 746 s
    PASS  rtl          7 of 7 items passed, 761 s
    PASS  exceptions   3 of 3 items passed, 837 s
    OPEN  clocks       14 of 16 items passed, 838 s
    PASS  constrained  19 of 19 items passed, 838 s
    PASS  sdc          21 of 21 items passed, 838 s
    OPEN  ir           0 of 2 items passed, 1082 s
    OPEN  routing      4 of 19 items passed, 1972 s
    FAIL  drc          3 of 7 items passed, 2064 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL rast (not signed off): 21 passed; failed: drc, lvs; open: size, routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``drc`` FAILS on the same spot, in the windows that it samples (253 of
  1,265): one M4 bend, two M6 spacings, five V5 and three V6 spacings, all
  at x = 125 to 135 um, y = 28 to 33 um, above the coverage FIFO's fourth
  SRAM (``u_cov_fifo.gen_macro[3]``). ``routing`` is open there too (the
  router's markers, among them clock nets of the sideband's and the output
  queue's gated subtrees).
- ``lvs`` FAILS on 16 shorts, the router's shorts of section 5 (for
  example ``VDD`` to ``u_sideband.gen_stage[6].origin_q[95]``, and clock
  nets of the sideband's gated subtrees to signal nets). r28's LVS passed.
  No pending row stands for it.
- ``slack``: setup -204.5 ps at SS on 881 endpoints, worst
  ``u_walker.u_broadcast.plan_unit_minor[3]_reg`` to ``st_axial[107]_reg``
  (section 4); output setup -82.8 ps on ``cov_valid``; hold -21.6 ps at FF
  on 458 endpoints (r28: -125.3 ps on 2,004), worst a shift link into
  ``st_axial[151]_reg/SI``, and -9.0 ps at SS on 2 tile inputs
  (``u_tile_7/op_profile[148]``).
- ``clocks``: port skew passes (r28: 93.2 ps on 6 registers); clock-pin
  slew 195.1 ps at TT on 151 pins (r28: 161.8 ps on 243).
- ``electrical``: 47 pins over the slew limit at SS, worst 502.7 ps at the
  output queue's scan-enable pins.
- ``ir``: 2.07% on ``VDD`` and 2.04% on ``VSS`` against 2%.
- Own checks (``make own-checks THREADS=4 OWN_FROM=build``): flat timing
  FAILS (setup -204.5 ps at SS on 931 endpoints, hold -21.6 ps at FF on
  404); four-state, threshold-flavour share (top 4.1% SLVT), tile
  utilization, tile row, bumps, and the scan shift through the tile's 4
  and the top's 41 chains (32,949 flops) pass. The top's clock report at
  SS on the extracted parasitics: ``clk`` registers 413.5 to 559.6 ps
  (146.2 ps apart; r28: 432.9 to 634.5 ps, 201.5 ps), macros 510.0 to
  585.4 ps, the tiles' registers 518.9 to 620.7 ps; ``aclk`` 456.1 to
  482.0 ps.

The pending rows of ``rast:slack``, ``rast:electrical``, ``rast:clocks``,
``rast:ir``, ``rast:routing`` and ``flat_timing`` carry r30's figures.
