====================================================================
Run r32: Two Top RTL Changes and the Synthesis They Gave
====================================================================

1. What Was Tried
=================

Run r31's reports named two RTL causes of the top's setup misses at SS:

- ``cov_ready``, with its 450 ps input budget, into the enable of the
  output queue's head clock gate (``u_out_queue.u_head_gate.u_icg/ENA``),
  -197.3 ps on r31's global routes. The gate's clock pin sits about 250 ps
  ahead of its registers in the tree.
- The walker's stamp broadcast into ``st_axial``, -170.2 ps there: a row
  offset adder, the 34-bit low sum and then a 14-bit add of the low sum's
  carry into the high bits.

Three changes were written (commits 2145af8, 0dd1e4a, 4dfcbaa):

- The head gate opens on registered state only, and ``cov_ready`` drives
  the head registers' data selects instead.
- Each slot's distance as one carry-save level ahead of one carry-propagate
  adder (``rast_tile_add3``), and the high axial bits chosen among base,
  base + 1 and base - 1, formed beside the low sum.
- The carry-save adders taken back, the carry select kept.

Each passed ``signoff run --only lock,design,bench,coverage,mutants``
(bench 15 of 15, 7.965 stamps per clock, mutant 26 surviving as before).
The broadcast changes were proved equal to the module before them by a
Yosys equivalence proof (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``: 3,927 cells proven); a copy with one carry case wrong
left 196 unproven.

2. Placement of the Carry-Save Version
======================================

The RTL of 0dd1e4a was taken through synthesis and placement in a scratch
build (``make top-cts`` with a build folder of its own, stopped in the
clock-tree stage). Its placement against that of r28, which r30 and r31
reuse, same flow:

=================================  ==============  ==============
Figure (placement, ideal clocks)   r28             0dd1e4a
=================================  ==============  ==============
WNS before repair (ps)             -255.5          -315.4
Endpoints before repair            618             1,075
WNS after repair (ps)              -23.7           -68.9
TNS after repair (ps)              -177.9          -14,129.1
Failing endpoints                  19              623
=================================  ==============  ==============

Synthesis had mapped the carry-propagate adders behind the carry-save
level as chains of ``MAJx2`` cells: ``plan_slot_select[12]`` to
``st_axial[139]`` passed eleven of them and reached its flop 63.3 ps late.
The carry-save adders were taken back (4dfcbaa).

3. Synthesis Draws
==================

Each RTL was then synthesized by ``make top-synth`` in a build folder of
its own and timed on the netlist in OpenSTA at SS with ideal clocks and no
wire (``constraints/rast.func.sdc``):

==================================  ========  ==========  ========  ===============
RTL                                 WNS (ps)  TNS (ps)    Failing   st_axial (ps)
==================================  ========  ==========  ========  ===============
r31's (df02ef0)                     -69.6     -4,278.7    133       -60.2
``cov_ready`` change alone          -166.0    -37,293.8   622       -144.3
carry select alone                  -286.3    -99,794.0   792       -267.2
both (4dfcbaa)                      -179.0    -20,948.3   405       -153.3
==================================  ========  ==========  ========  ===============

In every netlist the worst endpoints are the walker's plan register
(``u_walker.u_broadcast.plan_perp[0][96]`` at -69.6 ps for r31's RTL,
``plan_perp[0][98]`` at -286.3 ps with the carry select alone), whose
input logic in the walker's column queue and packer neither change
touches. The synthesis itself repeats: r31's RTL
gave the same netlist byte for byte. The top is mapped flat in one ABC
run, and a change anywhere moves the mapping of the walker by 100 to
200 ps, so one synthesis cannot show what an RTL change of the top is
worth.

4. Units Kept Apart in Synthesis
================================

Synthesized again with the walker, the line setup and the output queue
kept as modules of their own (``synth_keep_modules`` set to
``rast_booth_mul rast_walker rast_setup rast_out_queue`` in a scratch
copy of the settings, not committed), r31's RTL and the ``cov_ready``
change gave the same walker timing to the digit:

==================================  ========  ==========  ========  ===============
RTL, units kept apart               WNS (ps)  TNS (ps)    Failing   st_axial (ps)
==================================  ========  ==========  ========  ===============
r31's (df02ef0)                     -233.4    -12,751.9   115       -6.4
``cov_ready`` change alone          -233.4    -12,752.1   115       -6.4
==================================  ========  ==========  ========  ===============

Both worst endpoints are ``u_walker/u_broadcast/plan_axial[0][132]`` and
``[134]`` at -233.4 and -231.8 ps. Kept apart, a change stays where it is
made, but the walker's path from its column queue into the plan register
then misses by 233 ps, where the flat draw of r31 gave -69.6 ps. The
hierarchical netlist also renames every cell (``u_walker/u_broadcast/...``),
which the flow's scripts and constraints would have to follow. Timed again
with its full path, the worst one runs from the column queue's
``head_select[0]`` through the window's counts into the packer, where the
count sum gives each column's start slot, the start's two radix-4 digits
pick shifted row steps, a four-operand sum forms the segment's axial base
and its high bits are chosen by the carry, and then into
``plan_axial[0][132]``: 31 cells and 1,098.4 ps with no wire, against
882.1 ps required.

5. Outcome
==========

The RTL went back to r31's (ae5d057), which is the netlist that r31
routes. The two causes stand as r31 reports them. The walker's issue path into
its plan register needs a pipeline change of its own: mapped alone it
misses by 233 ps. With the units kept apart in synthesis, such a change
and the two of this run can each be judged on its own unit's timing; that
change to the flow and to its names was not made.
