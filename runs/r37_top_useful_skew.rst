==============================================================
Run r37: Top with Useful Skew by Gate Subtree and Clock Swaps
==============================================================

1. What Changed
===============

The top was built again by ``make top THREADS=8`` from the clock tree, on
r36's placement (synthesis and placement were unchanged and kept), against
the signed-off tile of r29. The changes, each with the report that called
for it:

* ``flow/rast_clock_skew.tcl`` (new, the last step of the hang script):
  useful skew by clock-gate subtree. In r36 the ``st_axial`` registers
  behind the beat gate's copies failed setup by up to 132.8 ps at sign-off
  while every path from them into the tiles had 314 ps or more to spare,
  and on r36's tree database their clock came 92 ps before the launching
  plan gate's. Each gate subtree whose input slack is under 100 ps moves
  later by half its output slack less its input slack, at most 100 ps and
  at most 20 ps beyond the worst hold slack of its registers.
* ``flow/rast_clock_leaves.tcl``: the tree builder's clock inverters
  (``CKINVDC*``) count as dummy loads. One left the leaf of
  ``u_setup.u_across_delay.g_stage[5].value[22]`` unsplit in r36, its
  farthest register 41 um from the buffer, at 65.1 ps of clock-pin slew at
  TT (60 ps allowed).
* ``late_hold_margin`` 10 to 15 ps: r36 read hold at FF 19.5 ps below this
  repair's global-route figure (+8.4 ps there, -11.1 ps at sign-off).
* The scan-enable design repair after the gate copies (commit 60ee30f) is
  in a full run for the first time.

2. Two Starts Stopped
=====================

The first start counted hold, for the useful skew's bound, at the
critical registers alone. Subtrees moved up to 85 ps (61 of 180, 199 delay
buffers); the tree's hold repair, which runs with setup violations allowed,
put eight hold buffers (175 ps) on the output of ``u_setup.s6_mantissa[12]``,
whose net also starts the Newton multiplier's long paths. Setup after the
tree fell to -78.3 ps on 82 endpoints (r36: -27.6 ps on 28), and 17,269
hold buffers were placed (r36: 14,412). The first form of the script had
also overwritten the tree script's ``$out`` variable, so that start
stopped at writing its checkpoint, after 40 minutes; the script now runs
in a procedure. That start was not continued, and the bound now counts
hold over all of a subtree's registers.

The second start ran the hold repair after the second global routings
with a 25 ps margin. It had not ended after 26 minutes (r36, at 10 ps:
782 buffers in about 2 minutes) and was stopped; make then removed the
stage's checkpoint, so the global routing ran again with a 15 ps margin.

3. Clock Tree and Global Routing
================================

The flow's own reports at SS (hold at FF), against r36:

==================================  ==================  ==================
Figure                              r36                 r37
==================================  ==================  ==================
Gates copied; balancing buffers     44, 134; 639        44, 134; 639
Leaves split, repeated (buffers)    86, 67 (198)        94, 73 (218)
Mean register latency (clk)         562.6 ps            562.9 ps
Useful skew                         none                60 of 180 subtrees, 96 buffers
Before the tree's setup repair      n/r                 -204.9 ps, 1,838
After the tree's repair             -27.6 ps, 28        -27.9 ps, 23
Hold buffers at the tree            14,412              14,463
Full global routing                 -92.3 ps, 407       -106.2 ps, 415
TNS, full global routing            -9,787 ps           -14,258 ps
After the second routings           -99.2 ps            -121.6 ps
Hold repair after them              782 buffers         3,368 buffers
Hold at FF after it                 +8.4 ps             +11.2 ps
==================================  ==================  ==================

The useful skew did not help at global routing: setup there is 14 ps
worse than r36's and TNS 46% worse. Its slacks are read before the tree's
repair, on placement parasitics, and most subtrees were held to one
17 ps stage by the hold bound (the beat gate's copies moved 17 to 51 ps).
The worst paths at global routing are the walker's ``head_swap`` into
``st_perp`` (-106.2 ps), the broadcast's ``plan_axial[0][98]`` into
``st_axial`` (-95.9 ps) and the line setup's ``s9_y1`` into the major-axis
multiplier (-89.6 ps).

4. Trial: a Delay Target for the Walker's Mapping
=================================================

In a scratch folder, the walker was given its own ABC mapping against
650 ps, as the multipliers have against 500 ps. Its netlist came out the
same as without it, byte for byte: the flow's ``speed`` script names no
delay target, and yosys writes ``-D`` only into a script given inline, so
the multipliers' 500 ps target has reached no step of ABC either since
r34 (the separate mapping session is what that setting does). A copy of
the script with the target written into its gate sizing (``upsize`` and
``dnsize -D 650``) also left the walker's mapping unchanged: 14,818
gates at 757.06 ps by ABC's estimate. Neither is kept; the setting's
comment now says so.

5. Routed Repair: Clock Buffers of a Gate by Flavour
====================================================

The routed repair (``flow/rast_eco.tcl``) gained a step in its swap session
after the slew swaps: for each clock gate whose registers miss setup and
whose outputs have slack, its own buffers above the leaves (the delay
chain ahead of its clock pin, and the buffers below its output that drive
buffers alone) take a slower flavour; for each gate whose registers'
outputs miss setup and whose inputs have slack, a faster one. Each change
is kept only if the worst setup does not fall, TNS rises by more than
1 ps, and hold at FF neither falls below its worst nor gains endpoints.
Leaf drivers keep their flavour, so no register's clock-pin slew changes.
The flow loads LVT and SLVT only, so in practice it makes gates earlier
(LVT to SLVT).

A trial on r36's routed database, in a scratch folder, in the resizer's
session: after the setup and slew swaps, -132.8 ps on 31 endpoints; after
the clock swaps, -111.5 ps on 27 (TNS -2,173.8 to -1,758.7 ps), hold
unchanged at -11.1 ps. The first gate, the plan gate's copy 3 (five
buffers), took the worst path from -132.8 to -111.9 ps; 6 of 10 gates
tried were kept, all in the walker.

6. Detailed Routing, Stopped
============================

Detailed routing started from r37's global routes at 8 threads and was
stopped in its third pass, since it would not have ended with time left
for the routed repair, the finish and a sign-off in this session. Its
passes ran beside r38's scratch ECO and finish, a sign-off attempt that
the out-of-memory killer ended, and CI.

==================================  ==================  ==================
Figure                              r36                 r37
==================================  ==================  ==================
Markers after pass 0                52,728              53,230
Markers after pass 1                12,140              12,420
Pass 2 at 90%                       n/r                 8,749 markers
Time of pass 0                      31.7 min            44.3 min
Time of pass 1                      n/r                 60.1 min
==================================  ==================  ==================

The global-route database of r37 is kept in the build folder; the
routed, repaired and finished databases there are still r36's.

7. Outcome and Next Steps
=========================

* The useful skew after the tree is switched off (``cts_skew_max`` 0):
  global routing was worse with it. Its slacks are read before the repair
  and on placement parasitics, and the hold bound held most subtrees to a
  single 17 ps stage. The comparison with r36 also carries the leaf split
  past clock inverters.
* The routed repair's clock-gate swaps do what the tree-stage skew was
  for, on extracted routes and with every change checked: r38 gained
  21.3 ps of worst setup on r36's routing.
* The hold margin after the second routings is 15 ps; r37 placed 3,368
  hold buffers there and ended at +11.2 ps at FF on the global routes.
  Its routed effect is not measured.
* The leaf split past clock inverters and the scan-enable repair after the
  gate copies have not reached a routed top yet.
