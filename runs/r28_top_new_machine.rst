==========================================================================
Run r28: Top Rebuilt by Make on a New Machine; Clock Detours at Routing
==========================================================================

1. What Changed
===============

The machine was new, with an empty ``build/``. The top was rebuilt by make
targets in a fresh checkout, beside the tile of r27: ``make top-synth``,
``make top-place THREADS=6`` (against the placed tile's estimated views),
``make top-grt TOP_TREE_VIEWS=cts THREADS=6`` (the tree built against the
views of the tile's clock-tree database, so that it could start while the
tile was routed) and ``make top-route TOP_TREE_VIEWS=cts THREADS=8``. The
last stages (the routed database taken unrepaired, the finish and the GDS)
were run by hand with the committed scripts on twelve threads, after
``make top ROUTED_REPAIR=0`` had been stopped (section 4). The finish read
the routed tile's views, as the Makefile now has it (commit f42a581: the
routed repair and the finish of the top always read them). Flow changes against r24, each from a figure
of r24:

- Clusters of at most 12 flops within 15 um in the top's tree, as in the
  tile (16 within 25 um in r24, which spread one leaf over 103 um).
- M7 straps at a 5.4 um pitch instead of 10.8 um (r24's IR miss lay at the
  8.36 um wide 128x64 SRAMs, which could fall between two ``VDD`` straps).
- Slew repaired with 10% in hand at global routing.

The routed repair was not run (``ROUTED_REPAIR=0``): it routes the whole top
again, and the tile's reroutes of r27 had shown how long that takes.

2. Placement and Clock Tree
===========================

Synthesis, floorplan and placement gave the figures of r24 to the digit
(96,864 cells after placement, 5,478 long-wire buffers in 3,588 nets,
setup -23.7 ps on 19 endpoints with ideal clocks); the placement stages
took 38 minutes on six threads.

==========================================  ==============  ==============
Figure                                      r24             r28
==========================================  ==============  ==============
Registers moved off branch nets             6               27
Scan inputs joined again by leaf            13,647          13,695
clk register latency, mean (ps)             527.3           532.5
aclk register latency after balancing (ps)  496.4           496.6
Setup endpoints before repair               739             794
Setup WNS after repair (ps)                 -80.4           -102.1
Hold endpoints before repair, func          6,004           6,351
Hold buffers, func                          16,584          17,597
Hold buffers, shift                         284             365
Cells after the tree                        n/r             117,279
==========================================  ==============  ==============

Hold repair met its 10 ps margin on placement parasitics in both modes.

3. Global Routing and the Clock Detours
=======================================

Global routing ended without overflow after 17 extra iterations (grt
runtime 9 min 27 s). Against global-route parasitics the top's hold fell
from -8.3 ps (the clock-tree database on placement parasitics, 10 ps margin
repaired) to -115.2 ps, and setup stood at -161.5 ps. Both worst paths run
through the walker's column generator, whose gated clock
(``u_walker.u_column_gen.u_walk_gate``) drives 16 leaf buffers through one
branch net, ``clknet_1_0_0_u_walker.u_column_gen.u_walk_gate.gated_clk``,
with its driver at (151, 41) um and its loads between x = 78 and 152 um and
y = 44 and 56 um:

==================================  ==============  ==============
Branch net                          clock tree      global route
==================================  ==============  ==============
Wire capacitance (fF)               22.5            50.1
Delay to clkbuf_leaf_10 output (ps) n/r             165.2
==================================  ==============  ==============

Its global route (read from the route guides) runs on M4 and M5 only and
goes from y = 46 um up to y = 84 um and back down on M5 between x = 92.9
and 99.8 um, a detour of about 75 um. The leaves behind it arrive up to
200 ps late: the worst hold path (``beat_mask[2]_reg`` to the SI pin of
``u_walker.u_column_gen.step_sum[5]_reg``, -115.2 ps) captures on such a
leaf, and the worst setup path (``walk_axial_step[2]_reg`` to
``walk_axial_base[37]_reg``, -161.5 ps) launches from one at 681.3 ps
against a capture at 466.9 ps.

The figures come from scratch sessions on the clock-tree and global-route
databases (``report_net``, ``report_checks`` at FF and SS, and the net's
route guides), none of them committed.

A first detailed routing of this global route was started and then
stopped, for this reason and because the machine's memory ran out with the
tile's reroute beside it (46 of 47 GB). The global routing was run again
with the clock nets held to M5 to M7, away from M4, which carries most of
the strip's horizontal signal wire (37.8% against 30.8% on M6). It had not
converged after 30 of the router's extra iterations in 25 minutes, where the
M4-to-M7 routing had needed 17 in all, and was stopped; a scratch trial with
the clocks on M6 and M7 stood at 46 extra iterations when it was stopped.
Holding the clocks to fewer layers leaves them no way around the crowded
strip but the same detours, on fewer tracks. The M4-to-M7 global routing
was taken on unchanged, and the detailed routing below starts from it.

Why the router sends a clock net round was not traced; the likely cause,
not confirmed, is the extra iterations that remove overflow in the dense
strip, in which clock nets are ripped up and rerouted like any other. Clock
routes that those iterations leave alone, or gated trees whose leaves stand
where the strip is less crowded, are candidates for the next run; neither
was tried.

4. Detailed Routing
===================

Detailed routing ran its 12 passes on eight threads in 1 h 53 min (peak
30.1 GB), beside the tile's routed repair for its first hour, and ended
with 4 markers: 52,895, 12,350, 9,134, 439, 54, 19, 15, 15, then 4 from the
ninth pass on (r24: 9 after 12 passes). Three are shorts of
``st_axial[218]`` against ``u_tile_7`` at x = 538.1 um, y = 90.2 um, on M4,
M5 and M6, where a tile pin on the tile's east side meets the core's east
edge (r24 had ``st_axial[203]`` at the same spot); the fourth is an M6
spacing marker between ``net33700`` and ``u_tile_3`` at x = 231.4 um,
y = 93.6 um. The tile's LEF blocks M1 to M6 over the whole tile, and its
east-side pins sit in that blockage at the outline.

The routed repair was not run. ``make top ROUTED_REPAIR=0`` was started
next and began to route the tile again: the top's eco stamp lists the
tile's views (commit f42a581), and make passes a target's own variables on
to all its prerequisites, so the setting entered the tile's global-route
and route stamps. It was stopped in the tile's global routing, the two
stamps were written again without the setting and the tile's outputs were
dated after them, since none of their inputs had changed; the tile's
global-route database is the one written again by that make. The setting
is now private to the stamp (commit 69d79d6). The top's last stages, the
routed database taken unchanged, the finish and the GDS stream, were then
run by hand with the committed scripts and the Makefile's stream command.

5. Finish
=========

Fill (187,580 cells), extraction and the GDS stream followed. The flow's
final report, both corners in one session:

==================================  ==================  ==================
Figure                              r24                 r28
==================================  ==================  ==================
Router markers at the end           9 after 12 passes   4 after 12 passes
Setup WNS at SS, final (ps)         -231.2              -192.0
Setup failing endpoints             766                 697
Setup TNS (ps)                      -40,971.9           -41,871.0
Hold WNS, final (ps)                -114.7              -125.3
Hold failing endpoints              1,442               2,002
==================================  ==================  ==================

The worst setup path runs inside line setup, from ``u_minor_mul``'s
``sum_row[23]`` to ``s11_unit_minor_magnitude[20]``; it is launched at
577.3 ps and captured at 446.8 ps, so 130 ps of the 192 ps come from the
clock tree. The worst hold path is the one traced at global routing
(section 3). The top after fill is shown in ``top_final_r28.png``.

6. Sign-off
===========

``signoff run signoff/rast.toml -j 10 --record`` on the final database and
GDS, with the tile of r27 as the hardened block, in both modes at every
corner. The check lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 30 s
    OPEN  size         1 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  crossings    2 of 2 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 154 s
    OPEN  electrical   7 of 13 items passed, 460 s
    PASS  parasitics   3 of 3 items passed, 460 s
    PASS  corners      11 of 11 items passed, 462 s
    OPEN  slack        28 of 36 items passed, 464 s
    PASS  macros       15 of 15 items passed, 546 s
    PASS  gatesim      22 of 22 items passed, 551 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  rtl          7 of 7 items passed, 654 s
    PASS  lvs          7 of 7 items passed, 782 s
    PASS  exceptions   3 of 3 items passed, 909 s
    PASS  constrained  19 of 19 items passed, 910 s
    OPEN  clocks       11 of 16 items passed, 910 s
    PASS  power        4 of 4 items passed, 911 s
    PASS  sdc          21 of 21 items passed, 912 s
    OPEN  ir           0 of 2 items passed, 1226 s
    OPEN  routing      5 of 9 items passed, 2160 s
    PASS  drc          3 of 3 items passed, 2234 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL rast (not signed off): 22 passed; failed: levels; open: size, routing, ir, slack, clocks, electrical

``lock``, ``design`` and ``goals`` passed as well. The run took 37
minutes. ``levels`` failed on the tile's own report, which then still said
FAIL on the stale ``rast_tile:electrical`` row (run r27, section 4). With
that row removed, ``signoff run signoff/rast_tile.toml -j 8 --record`` gave
the tile SIGNOFF OPEN (25 passed; open: slack), and ``signoff run
signoff/rast.toml --only levels`` (its own ``--out``) then gave ``levels``
OPEN: "build/signoff/rast_tile/report.json says OPEN". No check of the top
fails; it stays open on size, routing, IR, slack, clocks, electrical and
levels. The misses, now the rows of ``signoff/pending``:

====================  =====================================================
Check                 Figure (r24 in brackets)
====================  =====================================================
slack                 setup -192.0 ps at SS on 697 endpoints (-231.2 ps,
                      766); hold -125.3 ps at FF on 2,004 endpoints
                      (-114.7 ps, 1,445); output setup -6.3 ps at SS on
                      ``cov_valid``
routing               4 markers: 3 shorts of ``st_axial[218]`` at
                      ``u_tile_7`` on M4 to M6 and one M6 spacing marker at
                      ``u_tile_3`` (9 shorts at three tile pins)
electrical            59 pins over the 320 ps slew limit at SS, worst
                      417.0 ps at the column generator's gated-clock leaf
                      inputs; 26 at TT and FF, worst 433.4 ps at FF on
                      scan-enable pins (102 pins, 410.6 ps)
clocks                clock-pin slew 161.8 ps at TT on 243 of 14,797 pins
                      (241.9 ps on 337); port skew 93.2 ps on 6 of 627 port
                      registers (129.8 ps on 138)
ir                    2.08% on VDD and 2.05% on VSS (2.45% and 2.51%), at
                      the 128x64 SRAMs
size                  78,926 cells, buffers and ties aside, against 48,000
                      (unchanged)
====================  =====================================================

The smaller clusters cut the clock-pin slew misses by a third and the port
skew misses from 138 registers to 6; the denser M7 straps took the drop
from 2.45% to 2.08%, still over the limit by 0.6 mV at one SRAM of each
rail. LVS, DRC (253 of 1,265 windows, its sample), grid, macros,
equivalence, gate-level simulation, mutants and the function checks
passed.

7. Own Checks
=============

``make own-checks THREADS=4`` on the final views of both levels (the top of
this run, the tile of r27), run beside the sign-off run::

    PASS four_state 3000 cycles, 98 words, 2 lines, 1 write, 1 read
    PASS vt_share build/rast_tile/final.def: SLVT 4.2% of 40071 cells (limit 35%)
    PASS vt_share build/rast/final.def: SLVT 4.1% of 117793 cells (limit 35%)
    PASS tile_utilization build/rast_tile/floorplan.odb: utilization 57.97% (target 58 +- 0.5%)
    PASS tile_row build/rast/final.odb: 8 tiles, widest channel 6.000 um (limit 10 um)
    PASS bumps 297 feed points match the grid
    FAIL flat_timing setup at SS WNS -192.0 ps TNS -42674.1 ps, 716 failing endpoints, beyond the margin of 0.0 ps; hold at FF WNS -125.3 ps TNS -31502.4 ps, 1964 failing endpoints, beyond the margin of 0.0 ps
    PASS scan_shift 4 chains, 2269 flops, longest 568, 632 shift cycles
    PASS scan_shift 41 chains, 32949 flops, longest 1806, 1870 shift cycles
    PASS clock_tree clk insertion 215.4 to 295.7 ps, skew 80.3 ps
    PASS clock_tree clk insertion 432.9 to 655.9 ps, skew 222.9 ps; aclk insertion 453.9 to 479.7 ps, skew 25.8 ps

Flat timing across the hierarchy gives the sign-off figures of the top;
its pending row ``flat_timing`` is updated. The top's clock report
(extracted parasitics) gives ``clk`` insertion delays of 432.9 to 655.9 ps
(r24: 424.7 to 679.6 ps). The scan shift through all 41 chains of the
routed netlist passed.

8. Next
=======

- The top's clock detours (section 3) set its worst setup and hold paths
  and its worst slews: the gated trees' branch nets need routes that keep
  to their estimate before any repair is worth its reroute.
- The routed repair at both levels routes the whole block again, which is
  slow and moves the clock wires; hold repaired against the global routes,
  with a margin for what detailed routing moves, would leave it little to
  do (run r27, section 3).
- Hold repair against the global routes, which took 11 seconds on the
  tile (run r27, section 3), is slow at the top while the detours stand: in
  a scratch session on this run's clock-tree database (not committed), the
  global-route stage gave the same hold figure as the flow's (-115.2 ps on
  1,634 endpoints), and ``repair_timing -hold -hold_margin 10`` found 2,893
  endpoints under the margin and had not ended its first iteration after
  17 minutes on twelve threads; it was stopped.
- The tile's east-side pins at the core's east edge: ``u_tile_7``'s
  ``st_axial`` pins have now been shorted in two runs at the same spot.
