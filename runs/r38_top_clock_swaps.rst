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

3. Sign-off: Timing Only
========================

``signoff run signoff/rast.toml --only timing -j 2 -D top_build=FOLDER``
ran on the finished database, in a folder of its own: SIGNOFF PARTIAL, not
a sign-off. A full run beside r37's detailed routing (28 GB) was stopped
by the kernel's out-of-memory killer after its function checks had
passed; it gave no verdict.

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
parasitics, corners, sdc,          pass                  pass
constrained, exceptions
=================================  ====================  ====================

The worst path is r36's, from the slot-select copy ``g_select[1].select_q[20]``
into ``st_axial[201]``; its launch clock now arrives at 517.1 ps instead of
538.3 ps. Hold, slew and the clock items are as in r36, since the swaps
leave leaf drivers and port-path gates alone.

.. image:: top_final_r38.png
