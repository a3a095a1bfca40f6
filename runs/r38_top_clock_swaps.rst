===================================================================
Run r38: r36's Routed Top with the Routed Repair's Clock-Gate Swaps
===================================================================

1. What Changed
===============

r38 is r36's routed database (``routed.odb`` and its extraction) taken
through the routed repair of commit d1b1492, whose swap session
also moves clock gates' latencies by flavour (``clock_swaps`` in
``flow/rast_eco.tcl``), then through
``flow/finish.tcl`` and the GDS stream. It ran by hand, step by step, in a
scratch folder at 4 threads, beside r37's detailed routing, with the same
synthesized netlist and RTL as r36. Placement, clock tree and routing are
r36's.

2. Routed Repair
================

The figures of the repair's own sessions at SS (hold at FF):

=====================================  ==================================
Step                                   Figure
=====================================  ==================================
Routed, before the ECO                 -155.1 ps on 462 endpoints
After the setup swaps                  -132.8 ps on 31 (TNS -2,173.9 ps)
After the slew swaps                   -132.8 ps on 31, 24 slew pins
After the clock swaps                  -111.5 ps on 27 (TNS -1,758.7 ps)
New extraction (timing step)           -111.5 ps on 27, hold -11.1 ps on 36
Cells swapped in all                   1,068; SLVT 7,082 cells after
=====================================  ==================================

Ten gates were tried, all in the walker, each to an earlier clock (LVT to
SLVT on its own buffers above the leaves), and six kept:

.. code-block:: text

   u_walker.u_broadcast.u_plan_gate.u_icg_copy_3     5 buffers, setup -132.8 -> -111.9 ps: kept
   u_walker.u_broadcast.u_plan_gate.u_icg_copy_1     9 buffers, TNS -1874.4 -> -1836.9 ps: kept
   u_walker.u_broadcast.u_plan_gate.u_icg            9 buffers, TNS -1836.9 -> -1826.5 ps: kept
   u_walker.u_broadcast.u_plan_gate.u_icg_copy_2     5 buffers, TNS -1826.5 -> -1843.3 ps: undone
   u_walker.u_column_queue.u_control_gate.u_icg      7 buffers, TNS -1826.5 -> -1774.3 ps: kept
   u_walker.u_column_queue.u_control_gate.u_icg_copy_1 10 buffers, TNS -1774.3 -> -1796.4 ps: undone
   u_walker.u_broadcast.u_plan_gate.u_icg_copy_4     9 buffers, TNS -1774.3 -> -1921.1 ps: undone
   u_walker.u_packer.u_control_gate.u_icg_copy_1     3 buffers, TNS -1774.3 -> -1769.5 ps: kept
   u_walker.u_packer.u_control_gate.u_icg            5 buffers, TNS -1769.5 -> -1767.8 ps: undone
   u_walker.u_packer.u_control_gate.u_icg_copy_2     3 buffers, TNS -1769.5 -> -1758.7 ps: kept

The first form of the step asked for RVT masters, which the flow does not
load, and for a faster flavour of SLVT, and stopped on both; the step now
skips a flavour that has no master.

3. Sign-off and Own Checks
==========================

A first full sign-off beside r37's detailed routing (28 GB) was ended by
the kernel's out-of-memory killer after its function checks had passed,
and gave no verdict. ``signoff run signoff/rast.toml --only timing -j 2``
then ran in a folder of its own (SIGNOFF PARTIAL). Once r37's routing was
stopped, ``signoff run signoff/rast.toml -j 8 --record -D top_build=FOLDER``
ran on the finished database: **SIGNOFF OPEN rast, 25 checks passed**;
size, slack, clocks and electrical open under their pending rows. DRC ran
on the windows that it samples, as in r36.

=================================  ====================  ====================
Check                              r36                   r38
=================================  ====================  ====================
Setup at SS                        -132.8 ps, 31         -111.5 ps, 27
TNS at SS                          -2.17 ns              -1.76 ns
Hold at FF                         -11.1 ps, 37          -11.1 ps, 36
Hold at TT                         -5.5 ps, 1            -5.5 ps, 1
Pins over the slew limit at SS     19, 359.0 ps          19, 359.0 ps
Port skew at SS                    66.0 ps, op[257]      66.6 ps, op[257]
Clock-pin slew at TT               65.1 ps on 4          65.1 ps on 4
Static IR, VDD and VSS             1.88% and 1.78%       1.88% and 1.78%
LVS, DRC, routing, equivalence     pass                  pass
Mutants (all, control)             29 of 30, 20 of 20    pass (survivor 26)
=================================  ====================  ====================

The worst path is r36's, from the slot-select copy
``g_select[1].select_q[20]`` into ``st_axial[201]``; its launch clock now
arrives at 517.1 ps instead of 538.3 ps. Hold, slew and the clock items
are as in r36, since the swaps leave leaf drivers and port-path gates
alone.

``make own-checks THREADS=4 OWN_FROM=FOLDER``, beside the sign-off, with a
folder that holds r38's finished files, r36's other databases and the
tile's build: the four-state run, the SLVT share (top 6.2%, tile 4.2%),
the tile's utilization (57.97%) and row (6 um channels), the bump feed
points (297), the scan shift through all 41 chains of the routed top
(32,812 flops) and the tile's four, and the clock report (clk registers
at 449.0 to 597.9 ps, aclk at 490.4 to 516.9 ps) pass. Flat timing of the
routed hierarchy fails, as listed: setup -111.5 ps at SS on 102 endpoints
(TNS -3.7 ns), hold -11.1 ps at FF on 37. It also reads 55.8 ps short on
paths into the tiles (``u_walker.op[157]`` into ``u_tile_0``'s
``input_profile[157]``), which the tile's own timing view does not show;
r36's record gives flat timing's worst only, so this split was not
compared with it.

4. Outcome
==========

The routed repair's clock-gate swaps took 21.3 ps of worst setup and
0.41 ns of TNS from r36's routing with no change to hold, slew or the
clock items. The remaining setup misses are the broadcast's long
select-and-add paths, whose launching gates are now earlier; their
capture gates (the beat gate's copies) could only be made later with a
slower flavour, and the flow loads none (RVT).

.. image:: top_final_r38.png
