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
against 15.1, 14.4 and 40.8 fF on r28's global-route database). Register
clock arrivals at SS fell from about 600 ps to about 300 ps, where the
clock-tree database's placement estimate and r28's sign-off put them at
about 500 to 650 ps. Why the clock nets lose their wire there was not
traced. Three scratch sessions on that database are void with it: a hold
repair against global routes (which stood at -73.9 ps after 1,610
iterations and 25 minutes and was stopped), a trial that swapped the
top's 15 SLVT clock buffers to LVT, and the path reports that pointed to a
120 ps skew between the register tree and the sideband's gated subtree.

The step was then moved into a script of its own, run by the
global-routing target after the stage. The stage's reports come from the
full routing; the step reports the clock arrivals at the registers from
its own session, where the clock nets have their routes and the signal
nets do not matter to them.

Two findings stand without those figures:

- The top's clock tree mixes threshold flavours: 15 buffers at the root of
  ``clk`` (``clkbuf_0_clk``, ``delaybuf_44`` to ``delaybuf_48``,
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

(Figures follow.)
