====================================================================
Run r34: Top with Per-Unit Resets and the Output Queue Read at the Port
====================================================================

1. What Changed
===============

The top was built again by ``make top THREADS=8`` from synthesis at commit
e72dfe0, against the signed-off tile of r29. The RTL changes answer r33's
worst setup paths at SS, each named in the commit:

==================================  ============================================
Change                              r33 miss it answers
==================================  ============================================
``rst_n`` registered once per unit  core reset register through about 500 ps
(ten copies)                        of buffer tree into the profile store's
                                    address, -146.1 ps
Output queue read at the port       ``cov_ready`` into 471 head-register data
through eight copies of its         selects, -131.6 ps, 252 of 951 failing
one-hot read select                 endpoints
``head_swap`` registered in the     line queue's head select into ``st_perp``
line queue                          through the swap flag, -118.1 ps
Booth multipliers mapped by ABC     minor-axis multiplier's final addition,
against 500 ps                      -134.1 ps
==================================  ============================================

Before the run, the walker unit bench passed 5 of 5, the return-path unit
bench passed, and ``signoff run --only lock,design,bench,coverage`` passed
with 15 of 15 bench runs and 7.965 stamps per clock. The four-state check
passed. With the ``column_queue`` bench run added (commit cacf1e1),
``signoff run --only lock,design,bench,coverage,mutants`` on commit a4f7e33
passed 5 of 5: 16 of 16 bench items, and mutants 29 of 30 and 20 of 20, with
mutant 26 (argued equivalent) the only survivor.

2. Synthesis, Placement and Clock Tree
======================================

The following table compares the stages with r33.

==================================  ==================  ==================
Figure                              r33                 r34
==================================  ==================  ==================
Cells after synthesis               87,468              84,577
Flops                               15,017              14,587
Synthesis timed without wire        -81.2 ps, 230       -79.6 ps, 106
(SS, WNS and endpoints)
Die (um)                            541.836 x 225.990   539.244 x 224.910
Placement before repair             -99.5 ps            -159.2 ps, 953
Placement after repair              -0.1 ps             -11.4 ps, 1
After the tree's repair             -79.3 ps, 166       -96.0 ps, 229
Hold buffers at the tree            19,980              17,895
Full global routing                 -151.3 ps, 795      -133.6 ps, 887
TNS, full global routing            -21,654 ps          -29,766 ps
After the second routings           -154.1 ps           -134.5 ps
Hold buffers after them             3                   1,014
==================================  ==================  ==================

The one placement miss is ``rst_n`` to ``prim_ready``, a path from port to
port (300 ps in, 360 ps out), whose net now also reaches the ten reset
registers. After the tree, the worst path ran from
``u_setup.along_reverse[1]_reg`` through nine hold buffers and an 11-stage
carry chain into ``s5_along_slope``, with its capture clock 55 ps ahead of
its launch clock.

At full global routing the worst paths ran from ``s9_y1`` into the
minor-axis multiplier's Booth rows (-133.6 ps), with the launch clock at
561.4 ps and the capture clock at 469.2 ps. The clock arrivals behind the
line setup's stage gates, read from the tree's database with placement
parasitics, explain that skew:

==============================  =====  ==========  ==========  ==========
Gate                            Flops  Min (ps)    Mean (ps)   Max (ps)
==============================  =====  ==========  ==========  ==========
``g_stage_gate[5]``             240    481.9       650.2       747.2
``g_stage_gate[6]``             280    537.7       597.3       680.2
``g_stage_gate[8]``             281    517.1       588.5       665.8
``g_stage_gate[10]``            436    522.8       575.7       631.0
``g_stage_gate[11]``            219    518.7       536.7       550.4
``g_stage_gate[17]``            489    517.5       595.8       634.6
==============================  =====  ==========  ==========  ==========

The registers of ``g_stage_gate[5]`` span 283 x 39 um of the strip, and the
tree below the gate is 3 to 4 buffers deep with 25 leaf buffers. Run r35
copies such gates over their registers (``flow/rast_clock_gate_clones.tcl``).

3. Detailed Routing and Finish
==============================

Detailed routing took 1 h 30 min at 8 threads and left 3 markers after its
last pass (50,978, 11,095, 8,072, 450, 25, 9, 9 and then 3 on five passes).
All three are shorts of ``px_coverage[78]`` with ``u_tile_2`` on M4, M5 and
M6 at (224.0, 90.5) um, where the net meets the tile's pin:

.. code-block:: text

   violation type: Short
           srcs: net:px_coverage\[78\] inst:u_tile_2
           bbox = (224.0050, 90.5280) - (224.0760, 90.5520) on Layer M4

The flow's final report, on the extracted routes:

==================================  ==================  ==================
Figure                              r33                 r34
==================================  ==================  ==================
Setup at SS                         -146.1 ps, 964      -150.0 ps, 913
TNS at SS                           not recorded        -36,773 ps
Hold at FF                          -15.0 ps, 243       -23.6 ps, 351
Pins over the slew limit at SS      12                  43
Wire length (um)                    1,249,461           1,203,710
==================================  ==================  ==================

``make top`` ended with the GDS. The worst setup paths at SS run from
``s9_y1`` into the minor-axis multiplier's Booth rows (-150.0 ps) and from
the length multiplier's carry row into ``s11_length_product`` (-148.1 ps).
The paths that the RTL changes addressed no longer appear among the worst.

4. Not Run or Not Checked
=========================

- ``signoff run`` on r34: its three router markers fail the routing check,
  and run r35 followed from the same placement. The figures above are the
  flow's own reports.
- The routed repair (the top has none in the flow yet).
- ``make signoff`` from a clean checkout.
