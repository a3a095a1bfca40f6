====================================================================
Run r36: Top with a Registered cov_valid, Slot-Select Copies and Swaps
====================================================================

1. What Changed
===============

The top was built again by ``make top THREADS=8`` from synthesis, at commit
25ef1b2, against the signed-off tile of r29. Its routed repair then ran as
a make stage of its own at commit 5b43b80. The changes, each with the
report that called for it:

* ``rast_out_queue``: ``cov_valid`` comes from a not-empty register loaded
  with the fill after the edge. Decoded from the pointers it missed its
  450 ps output budget by 30.9 ps at SS (r35). An RTL assertion checks the
  register against the pointers.
* ``rast_walker_broadcast``: the slot selects are held in four kept copies,
  one for each field of a slot's base (perp, low and high axial bits, row
  and column). One register drove 103 select gates through five buffers,
  240 ps, on r35's worst path into ``st_axial``.
* ``flow/rast_clock_leaves.tcl``: a tree's dummy load may be an inverter.
  Inverters had made the leaf split skip 616 leaves of r35's tree, 108 of
  them with a register over 25 um from its buffer (the farthest 101.1 um,
  clock-pin slew up to 103.4 ps at SS).
* ``flow/cts.tcl``: an optional setup margin for the repair after the tree,
  80 ps at the top (``cts_setup_margin``). r35 lost 66.6 ps of worst setup
  from the tree stage to global routing and 66.5 ps more to the routed top.
  The tile keeps 0, and its clock-tree stamp was written back with the new
  MD5 sum of the shared script, whose tile path is unchanged; so was its
  routed-repair stamp after the swap procedures moved to
  ``flow/swaps.tcl``.
* The top's routed repair (``flow/rast_eco.tcl``) swaps threshold-voltage
  flavours alone and keeps every wire, and make runs it (sections 4 and 5).

Walker and top unit benches, and sign-off's bench, coverage and mutants
(``--only``), passed on the new RTL before the run: 16 bench items,
7.965 stamps per clock, mutants 29 of 30 and 20 of 20 with survivor 26.
The tile's sign-off was repeated at this RTL: SIGNOFF PASS rast_tile,
26 checks.

2. Clock Tree and Global Routing
================================

The stages compare with r35 as follows (the flow's own reports at SS; the
gate spread is the range of the mean register arrival behind each of the
180 clock gates and copies, read on the global-route database).

==================================  ==================  ==================
Figure                              r35                 r36
==================================  ==================  ==================
Logic cells, flops after synthesis  69,944, 14,587      69,899, 14,660
Setup after placement               -11.4 ps            -15.4 ps, 5
Clock gates copied                  43, 140 copies      44, 134 copies
Leaves split, repeated (buffers)    31, 26 (87)         86, 67 (198)
Mean register latency (clk)         523.4 ps            562.6 ps
Tile clock pins against target      +39.0 ps            +1.3 ps
After the tree's repair             -20.3 ps, 96        -27.6 ps, 28
Hold buffers at the tree            14,675              14,412
Full global routing                 -86.9 ps, 833       -92.3 ps, 407
TNS, full global routing            -21,384 ps          -9,787 ps
After the second routings           -93.7 ps            -99.2 ps
Hold buffers after them             896                 782
Gate means at global routing        not read            516.4 to 599.1 ps
==================================  ==================  ==================

The setup repair after the tree, with its 80 ps margin, found 2,040
endpoints under the margin and resized 4,774 cells. The number of failing
endpoints at global routing halved and TNS fell by 54%, but the worst path
stayed at the broadcast. There the slot-select copies did their part: the
select drives its first gate through two buffers (50 ps) instead of five
(240 ps). The path is now long in logic, and its clocks are 77 ps apart:
the launching plan-gate copy ends at 555.6 ps, the capturing beat-gate copy
at 478.2 ps (early, with the 5% derate) on that database.

3. Trial: Leaves Split ahead of the Gate Balancing
==================================================

The leaf split runs after ``flow/clock_gates.tcl`` has balanced the gate
subtrees, and each split adds a buffer level to its registers. A trial in a
scratch folder (r36's placement, 4 threads) moved the split ahead of the
balancing. It was judged at global routing and not kept.

==================================  ==================  ==================
Figure                              r36                 Trial
==================================  ==================  ==================
Latest gate mean at the balancing   514.4 ps            521.0 ps
Gate means at global routing        516.4 to 599.1 ps   569.7 to 626.6 ps
Their 10th to 90th percentile       549.5 to 577.1 ps   578.1 to 610.2 ps
Full global routing                 -92.3 ps, 407       -97.6 ps, 568
TNS, full global routing            -9,787 ps           -16,301 ps
==================================  ==================  ==================

The gate subtrees drift apart between the placement estimate, against which
the balancing is made, and the global routes of the clock nets: in r36,
means of 537.9 to 662.1 ps on the tree's database became 516.4 to 599.1 ps
at global routing; in the trial they spread over 569.7 to 626.6 ps there.

4. Detailed Routing and the Routed Repair
=========================================

Detailed routing took 2 h 26 min at 8 threads, with the trial, the tile's
sign-off and CI beside it, and ended with no marker after 10 passes
(52,728, 12,140, 8,655, 473, 29, 14, 11, 8, 8, 0), 1,223,753 um of wire.

The routed repair then ran as the top's make stage (``flow/rast_eco.tcl``,
steps extract, swap, apply and timing, about 10 minutes). It swapped 1,032
cells: 1,021 for setup and 11 slew drivers. Its figures at SS, and hold at
FF, all on extracted routes:

==================================  ==================  ==================
Figure                              Routed              After the swaps
==================================  ==================  ==================
Setup at SS                         -155.1 ps, 462      -132.8 ps, 31
TNS at SS                           -13,768 ps          -2,174 ps
Hold at FF                          -11.1 ps, 38        -11.1 ps, 38
Pins over the slew limit at SS      47                  24
SLVT cells                          not read            7,046 (6.2%)
==================================  ==================  ==================

For 21 of the slew pins the swap found a driver with the fastest flavour
already (3 drivers, one a buffer in the length multiplier that drives many
loads). The worst pins left are the scan enables of the output queue's gate
copies, up to 359 ps: one scan-enable net reaches 36 gate pins from x = 38
to 241 um. The copies are made before the tree, after the scan enable's
buffer tree was built at placement, and the repairs after them run with
``scan_en`` held by case analysis, so that net is not buffered again.

The worst setup path after the swaps runs from a slot-select copy into
``st_axial[201]``. Every cell on it is SLVT; an AOI221x1 that selects the
high axial bits drives 19.5 fF of wire toward the register, 114 ps with
289 ps of slew, and the clocks are 77.5 ps apart before the reconvergence
credit of 36.1 ps.

.. code-block:: text

   Startpoint: u_walker.u_broadcast.g_select[1].select_q[20]_reg
   Endpoint: u_walker.st_axial[201]_reg
                         538.3  538.3   clock network delay (propagated)
        5    5.0   25.4   49.0  587.3 v .../select_q[20]_reg/QN (SDFHx4_ASAP7_75t_SL)
        1   19.5  289.3  114.0 1254.7 v _73518_/Y (AOI221x1_ASAP7_75t_SL)
        2    5.0   27.7   54.4 1340.1 v place18719/Y (BUFx6f_ASAP7_75t_SL)
        1    1.3   14.9   29.3 1488.5 ^ _73561_/Y (XNOR2x2_ASAP7_75t_SL)
                         460.8 1369.9   clock network delay (propagated)
                          36.1 1379.0   clock reconvergence pessimism
                               -132.8   slack (VIOLATED)

5. The Routed Repair on r35's Database
======================================

The swap repair was first tried on r35's routed database, in folders of its
own. Its first form swapped in the resizer's session. The re-extraction of
that database read setup at -0.3 ps, which was wrong: the global router had
taken the swapped cells' nets for changed and dropped the detailed wires of
4,408 nets, whether or not its incremental routing was ended. The swaps are
now chosen in one session and applied to the routed database in another,
and both the apply and the timing steps stop on any net with two or more
pins and no wire; the timing step stopped on that first database. The
second form on r35: setup -153.4 ps on 875 endpoints to -114.8 ps on 112
(TNS -30.8 ns to -3.5 ns), 1,900 cells swapped, and with the slew drivers
swapped as well, slew violations at SS 8 to 0; hold unchanged at -13.5 ps.
It was not signed off: the sign-off of that folder was started in a
checkout at r35's commit and stopped, since its synthesized netlist had
been overwritten in place by r36's synthesis through a hard link, which
failed its equivalence check. r36 carries the repair instead.

The repair with new cells and a reroute of the changed nets (steps
``repair`` and ``route``) was started again on r35 and stopped: its first
routing pass was half done after 14 minutes at 24 to 26 GB, as slow as a
full detailed routing.

6. Sign-off and Own Checks
==========================

``signoff run signoff/rast.toml -j 8 --record`` on the finished top (the
routed repair's database) ended with SIGNOFF OPEN rast: 25 checks passed;
size, slack, clocks and electrical open under their pending rows. Against
r35's sign-off:

=================================  ====================  ====================
Check                              r35                   r36
=================================  ====================  ====================
Setup at SS                        -153.4 ps, 873        -132.8 ps, 31
Output budget at SS                -30.9 ps, cov_valid   met
Hold at FF                         -13.5 ps, 146         -11.1 ps, 37
Hold at TT and SS                  -0.8 ps on 4 (TT)     -5.5 ps (TT), -0.6 ps (SS), 1 each
Pins over the slew limit at SS     8, worst 326.6 ps     19, worst 359.0 ps
Port skew at SS (clk)              56.6 ps on 6          66.0 ps on 1
Clock-pin slew at TT               97.4 ps on 39         65.1 ps on 4
Static IR, VDD and VSS             1.87% and 1.77%       1.88% and 1.78%
Cells, buffers and ties aside      78,042                78,124
LVS, DRC, routing, equivalence     pass                  pass
Mutants (all, control)             29 of 30, 20 of 20    29 of 30, 20 of 20
=================================  ====================  ====================

DRC ran on 249 of the die's 1,242 windows, as the command samples them. The
size check counts the synthesized netlist (r36: 78,124 cells); earlier
records called its figure that of the routed netlist, which was wrong. The
one port register over the skew limit is ``u_walker.op[257]``, 66.0 ps
after the port registers' mean at SS.

``make own-checks THREADS=4 OWN_FROM=build``, beside the sign-off: the
four-state run, the SLVT share (top 6.2%, tile 4.2%), the tile's
utilization (57.97%) and row (6 um channels), the bump feed points (297)
and the scan shift through all 41 chains of the routed top (32,812 flops,
longest chain 1,789) and the tile's four pass. Flat timing of the routed
hierarchy fails, as listed: setup -132.8 ps at SS on 106 endpoints
(TNS -4.1 ns), hold -11.1 ps at FF on 38. The clock report gives clk
registers at 456.2 to 597.9 ps and aclk at 490.4 to 516.9 ps at the top.

7. Causes and Next Steps
========================

* Clock skew on the worst paths: the capture clock of the worst path comes
  77.5 ps before its launch clock at SS, with the 5% derate on both, and
  the reconvergence credit returns 36.1 ps of it. The mean register
  latency is 562.6 ps, and the gate subtrees' means spread over 83 ps at
  global routing: the gate balancing is made against placement estimates,
  and the subtrees drift apart once the clock nets are routed (section 3).
  A trial on r36's global-route database (a scratch script, not in the
  flow) balanced the gates again against those routes at SS: 382 delay
  buffers took the gate means from 516.4 to 599.1 ps to 589.9 to 617.1 ps
  (10th to 90th percentile 592.5 to 607.3 ps), but setup went from
  -99.2 ps on 380 endpoints (TNS -6.9 ns) to -134.1 ps on 461 (TNS
  -11.0 ns): the early gates had helped the failing paths, the plan gate's
  registers among them, which launch the broadcast's worst paths. Balance
  alone is therefore not the fix. Skew chosen per path (capture clocks
  later where the capturing registers' own outputs have slack, as the
  ``st_axial`` registers' have over 200 ps into the tiles in r35) and a
  shallower tree are the changes to judge next.
* The broadcast's select-and-add path into ``st_axial`` is long in logic
  even with the select copies; the walker is mapped against the whole
  period. A tighter ABC target for the walker, as for the multipliers, is
  to be tried at synthesis and placement.
* The scan enables of the clock-gate copies (``rast:electrical``): fixed in
  the flow by commit 60ee30f, tried at the tree stage only.
* Hold at FF on 37 endpoints: the routed repair swaps flavours for setup
  and slew only, and adds no hold buffer, since a reroute of changed nets
  was as slow as a full detailed routing.
