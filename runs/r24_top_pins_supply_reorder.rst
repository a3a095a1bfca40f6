=====================================================================
Run r24: Top Placed Again with Pins by Data Flow and a Denser Supply
=====================================================================

1. What Changed
===============

Run r24 takes the top from its floorplan to GDS again with every change
that run r22 called for (r22, section 4) and two that its sign-off figures
traced. The stages were run by hand with the scripts of commit b759a6c
(floorplan to placement ran before that commit, with the same scripts for
those stages as at 847a073). Floorplan to placement read the placed tile's
estimated views, and the clock tree and routing the routed tile's views of
r21, as in r22. Threads: eight for every stage but detailed routing (12).
Their make stamps were not written.

- The AXI4-Lite pins move to the east edge, between the profile store and
  the tile row: the slave serves the profile store alone. In r22 they stood
  on the west edge, 440 um from ``commit_data``.
- Each scan chain's ports are placed once the chains are stitched, on the
  south edge under the chain's first and last element
  (``flow/rast_chain_pins.tcl``); a tile chain's ports stand under its tile.
  In r22 ``scan_in[28]`` reached ``u_tile_7`` through 500 um of wire.
- Long nets are buffered every 60 um before the clock tree
  (``repair_max_wire_length``); in r22 the repeaters stood 90 to 132 um apart.
- Hard placement blockages over the channels between tiles (tried at global
  placement in r23), and rows cut 3 um to each side of every macro, so that
  no row and no end cap is left in the 5.994 um channels. With the r23
  blockage alone, detailed placement failed its check on 7,112 end caps
  there, and the run was started again from the floorplan.
- The upper supply mesh: M8 and M9 straps of 2.0 um (the kit's widest) at a
  12.5 um pitch instead of 1.6 um at 25 um, and a staggered bump array in
  which each rail's bumps stand on a 50 um grid (55 ``VDD``, 44 ``VSS``)
  instead of a 50 um checkerboard (28 and 27). See section 2.
- ``flow/clock_sinks.tcl``: registers that the tree builder leaves on branch
  nets are moved to the nearest leaf below (six at the top).
- ``flow/scan_reorder.tcl``: each chain is stitched again by clock leaf once
  the tree exists (section 4).

2. The IR Figure of r22
=======================

The feed points that sign-off reads, ``signoff/rast.bumps.toml``, had been
generated from an earlier, smaller outline and had no bump east of 459 um
on the 540.5 um die, nor above 185 um. Generated again from r22's own grid,
they gave on the routed r22 (``signoff run signoff/rast.toml --only ir``,
two cores)::

    fail drop/VDD: 6.1044 % (at most 2), 42.7 mV at u_cov_fifo.gen_macro[4].u_sram.u_macro
    fail drop/VSS: 5.3086 % (at most 2), 37.2 mV at u_cov_fifo.gen_macro[2].u_sram.u_macro

The solver's own summary for ``VDD`` gave an average drop of 16.1 mV, so the
whole grid, not only the macros, was over the 14 mV of the top's share. With
M8 and M9 at 0.401 ohm per square, a 1.6 um strap has 0.25 ohm/um, and each
of the 28 ``VDD`` bumps fed about 12.6 mA into it; spreading that current
25 um along the strap alone costs about 40 mV. The new mesh has 2.5 times
the metal per rail on M8 and M9 and the new array twice the bumps per rail,
half as far apart. ``make bumps`` now generates the feed points from the
current grid and compares them with the committed file; the stale file is
its bad test input (``tests/cases/own_checks/bumps_stale_outline.toml``).

3. Placement
============

=====================================  ==============  ==============
Figure                                 r22 (r16)       r24
=====================================  ==============  ==============
Buffers for long wires before the      4,483 in        5,478 in
timing-driven placement                1,338 nets      3,588 nets
Placed setup WNS, ideal clocks (ps)    n/r             -23.7
Placed failing endpoints               n/r             19
Cells between tiles                    594 at grt      0
Cells after placement                  n/r             96,864
Half-perimeter wire, legalized (um)    n/r             876,385
=====================================  ==============  ==============

The placed top is shown in ``top_placed_r24.png``: no cell stands between
the tiles, and the AXI pins sit on the east edge beside the profile store.
The placer's setup repair ended at -27.9 ps with 14 endpoints (``place.log``).

4. Clock Tree
=============

The clock tree was built twice. The first build, with the chains as
global placement stitched them, found 13,960 ``func`` hold misses after the
tree, almost one a flop, worst -132.6 ps at an SI pin, and its repair placed
17,722 hold buffers and ended at -90.0 ps, short of its margin. On that
database, ``flow/scan_reorder.tcl`` taking every chain leaf by leaf joined
13,658 scan inputs again, removed 5,379 buffers left without a load and
still lowered the hold misses from 2,315 to 1,352. The clock tree was then
run again with the reorder in the flow.

==========================================  ==============  ==============
Figure                                      r16 (for r22)   r24
==========================================  ==============  ==============
Registers moved off branch nets             not run         6
Scan inputs joined again by leaf            not run         13,647
clk register latency, mean (ps)             553.6           527.3
aclk register latency after balancing (ps)  529.9           496.4
Setup endpoints before repair               n/r             739
Setup WNS after repair (ps)                 -74.4 (grt)     -80.4
Hold endpoints before repair, func          13,744          6,004
Hold buffers, func                          17,355          16,584
Hold WNS after repair, func (ps)            -71.4           met (margin 10)
Hold buffers, shift                         9,709           284
==========================================  ==============  ==============

The own clock report on the clock-tree database (placement parasitics,
``make clock-report-top OWN_STAGE=cts``) gave register insertion delays of
444.4 to 643.8 ps for ``clk`` (199.4 ps of skew) and 454.9 to 486.3 ps for
``aclk``.

5. Routing and Finish
=====================

Global routing ended without overflow, its first pass in 7 min 20 s and the
whole stage (with the slew repair, 96 buffers in 60 nets) in 13 min 22 s;
r22's took 50 min 55 s. Setup repair at this stage stays off at the top
(``grt_setup_repair 0``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1380251        556826           40.34%             0 /  0 /  0
    M3             1809931        528404           29.19%             0 /  0 /  0
    M4             1460140        551245           37.75%             0 /  0 /  0
    M5             1496805        223563           14.94%             0 /  0 /  0
    M6             1093972        332807           30.42%             0 /  0 /  0
    M7             1096387         27754            2.53%             0 /  0 /  0
    Total          8337486       2220599           26.63%             0 /  0 /  0

Against global-route parasitics, setup was -193.3 ps with 687 failing
endpoints (TNS -31,136.6 ps) and hold -128.0 ps.

Detailed routing ran its 12 passes in 1 h 33 min on 12 threads (peak
31.7 GB) and ended with 9 markers: 52,227, 11,877, 9,407, 487, 54, then 10
and 9 from the seventh pass on. All nine are shorts where three nets meet
tile pins on a tile's east side, the router's via stacks overlapping the
tile's obstruction: ``st_axial[70]`` and ``st_axial[75]`` at ``u_tile_2``
(x = 225.2 um, y = 90.0 and 91.2 um, on M4 to M6) and ``st_axial[203]`` at
``u_tile_7`` (x = 538.1 um, y = 90.8 um), the last against the core's east
edge. r22 had reached no marker after 8 passes with the same tile pins. The
routed repair was not run (``ROUTED_REPAIR=0``): its second routing of the
whole top would not have ended in the session. Fill (187,505 cells),
extraction and GDS followed.

==================================  ==================  ==================
Figure                              r22                 r24
==================================  ==================  ==================
Router markers at the end           0 after 8 passes    9 after 12 passes
Setup WNS at SS, final (ps)         -1,594.8            -231.2
Setup failing endpoints             1,641               766
Setup TNS (ps)                      -265,345.6          -40,971.9
Hold WNS, final (ps)                -496.9              -114.7
Hold failing endpoints              3,260               1,442
Slew, capacitance and fanout        1,086 pins          about 100 pins,
                                                        worst 410.6 ps slew
clk latency (ps)                    248.3 to 1,058.0    237.1 to 578.1
Cells of the top (um2)              16,052.4            16,032.4
==================================  ==================  ==================

The final figures are from ``flow/finish.tcl`` (extracted parasitics, both
corners in one session). The top after fill is shown in
``top_final_r24.png``.

The worst setup paths are no longer port paths. They run from the walker's
broadcast plan to the ``st_axial`` registers that feed the tiles (-231.2 ps;
three hold buffers on the start flop's output add 131 ps, and the last net,
43.6 fF, adds 121.3 ps of wire delay at 364 ps of slew) and inside line
setup from ``u_minor_mul`` to the ``s11_unit_minor_magnitude`` registers
(-227.2 ps). These are for the routed repair, which sizes and buffers on
extracted parasitics.

6. Sign-off
===========

``signoff run signoff/rast.toml -j 6 --record`` was run on the final
database and GDS of this run, with the routed tile of r21 as the hardened
block, in both modes at every corner (57 minutes). It wrote the top's rows
of ``runs/signoff.csv``. The check lines::

    OPEN  size         1 of 2 items passed, 40 s
    PASS  bench        15 of 15 items passed, 49 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  crossings    2 of 2 items passed, 119 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  parasitics   3 of 3 items passed, 555 s
    OPEN  electrical   7 of 13 items passed, 556 s
    PASS  corners      11 of 11 items passed, 566 s
    OPEN  slack        28 of 36 items passed, 568 s
    PASS  lvs          7 of 7 items passed, 794 s
    PASS  macros       15 of 15 items passed, 823 s
    PASS  power        4 of 4 items passed, 910 s
    PASS  exceptions   3 of 3 items passed, 1023 s
    OPEN  clocks       11 of 16 items passed, 1024 s
    PASS  constrained  19 of 19 items passed, 1024 s
    PASS  sdc          21 of 21 items passed, 1025 s
    PASS  gatesim      22 of 22 items passed, 1069 s
    OPEN  ir           0 of 2 items passed, 1309 s
    PASS  rtl          7 of 7 items passed, 1465 s
    FAIL  routing      5 of 8 items passed, 2284 s
    PASS  mutants      2 of 2 items passed, 2391 s
    PASS  drc          3 of 3 items passed, 3329 s
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL rast (not signed off): 22 passed; failed: routing; open: size, ir, slack, clocks, electrical, levels

``lock``, ``design`` and ``goals`` passed as well. ``levels`` is open on the
tile's own verdict (OPEN, r21). The misses, now the rows of
``signoff/pending``:

====================  =====================================================
Check                 Figure (r22 in brackets)
====================  =====================================================
slack                 setup -231.2 ps at SS on 766 endpoints (-1,621.3 ps,
                      1,610); hold -114.7 ps at FF on 1,445 endpoints
                      (-496.9 ps, 3,255), worst from the output queue's
                      ``word_q`` to the ``cov_pixel`` registers; setup at TT
                      -4.4 ps on one clock-gate enable
routing               9 shorts at three tile pins (0 markers)
electrical            102 pins over the 320 ps slew limit at SS, worst
                      410.6 ps (1,083 pins, worst 2.439 ns)
clocks                clock-pin slew 241.9 ps at TT on 337 pins (1,464.9 ps
                      on 415); port skew 129.8 ps on 138 of 625 port
                      registers (62.2 ps on 16)
ir                    2.45% on VDD and 2.51% on VSS (6.10% and 5.31% with
                      r22's own feed points)
size                  78,926 cells, buffers and ties aside, against 48,000
                      (unchanged)
====================  =====================================================

The IR miss now lies at the 128x64 SRAMs alone on ``VDD``: six SRAM
terminals are over 14 mV and no cell; the average drop is 4.4 mV. Each SRAM
draws its 3 mW through its M4 pins and the 0.12 um M5 straps over it, and
the M5, M6 and M7 segments around it each add 2 to 4 mV (the solver's
currents over bank 3, read from ``ir/VDD.current.csv``). Denser M7 straps
(5.4 um pitch instead of 10.8) and straps of the SRAM grid of its own over
each macro are the next step; neither was tried here.

The clock-pin slew is worst on ``clknet_leaf_115_clk_regs``, a leaf net
that the tree builder spread over 103 um between the coverage FIFO banks
(16 loads, driver at x = 245.3 um, loads from 154.7 to 257.4 um; the same
on the clock-tree database, so it is the builder's cluster, not the later
legalization). The port registers that miss their skew are led by
``cov_origin[47]_reg``, 130 ps late on a 44 um leaf of the output queue's
head clock. Smaller clusters at the top (the tile's 12 flops within 15 um
instead of 16 within 25 um) are the next step for both.

7. Own Checks
=============

``make own-checks THREADS=4`` on the final views of both levels (the top of
this run, the tile of r21):

::

    PASS four_state 3000 cycles, 98 words, 2 lines, 1 write, 1 read
    PASS vt_share build/rast_tile/final.def: SLVT 3.4% of 40346 cells (limit 35%)
    PASS vt_share build/rast/final.def: SLVT 4.2% of 115917 cells (limit 35%)
    PASS tile_utilization build/rast_tile/floorplan.odb: utilization 57.97% (target 58 +- 0.5%)
    PASS tile_row build/rast/final.odb: 8 tiles, widest channel 6.000 um (limit 10 um)
    PASS bumps 297 feed points match the grid
    FAIL flat_timing setup at SS WNS -231.2 ps TNS -42068.5 ps, 788 failing endpoints, beyond the margin of 0.0 ps; hold at FF WNS -114.7 ps TNS -26800.3 ps, 1415 failing endpoints, beyond the margin of 0.0 ps
    PASS scan_shift 4 chains, 2269 flops, longest 568, 632 shift cycles
    PASS scan_shift 41 chains, 32949 flops, longest 1806, 1870 shift cycles
    PASS clock_tree clk insertion 194.6 to 293.0 ps, skew 98.5 ps
    PASS clock_tree clk insertion 424.7 to 679.6 ps, skew 254.9 ps; aclk insertion 450.7 to 480.8 ps, skew 30.1 ps

The scan shift through all 41 chains of the routed netlist shows that the
chains stitched again by clock leaf still shift at their lengths. Flat
timing across the hierarchy gives the sign-off figures of the top, and
-159.3 ps of setup and -41.3 ps of hold on paths into the tiles (r22:
-76.9 ps of hold); its pending row ``flat_timing`` is updated. The top's
clock report (extracted parasitics) gives ``clk`` insertion delays of
424.7 to 679.6 ps against 442.6 to 1,007.7 ps in r22.
