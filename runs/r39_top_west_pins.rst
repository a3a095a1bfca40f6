=======================================================================
Run r39: Top with West AXI4-Lite and Scan Pins and Deeper Walker Queues
=======================================================================

1. What Changed
===============

r39 is the top built by make on a new machine from an empty ``build/``
(``make top-place``, then ``make top-cts``, ``top-grt`` and ``top`` with
``TOP_TREE_VIEWS=cts`` at 8 threads, detailed routing at 12), against the
tile of r40. It carries three changes, laid out together:

* Walker (commit 10964f6): the setup queue holds 6 lines and 6 operand
  entries (4 and 2 before) and the column generator 5 credits (4), so that
  one-word lines run at one a clock and short columns at one column a
  clock. Synthesis: 71,635 logic cells and 16,234 flops (r36: 69,899 and
  14,660).
* Pins (commit 3688c16): the AXI4-Lite group and every scan port on the
  west edge, placed at floorplan. The die grew with the synthesis to
  545.508 x 227.340 um (r36: 539.460 x 224.910 um), and the bump feed
  points were generated again.
* Constraints (commit 3688c16): paths between ``aclk`` and ``clk`` are
  timed with 75 ps of setup and 28 ps of hold uncertainty in both
  directions, the AXI figure and the hold figure plus 20 ps of port-edge
  skew.

2. Placement, Clock Tree and Global Routing
===========================================

The stages compare with r36 as follows (the flow's own reports at SS, hold
at FF).

==================================  ==================  ==================
Figure                              r36                 r39
==================================  ==================  ==================
Logic cells, flops after synthesis  69,899, 14,660      71,635, 16,234
Setup after placement               -15.4 ps, 5         -0.6 ps, 2
Clock gates copied                  44, 134 copies      50, 158 copies
Leaves split, repeated (buffers)    86, 67 (198)        106, 61 (232)
After the tree's repair             -27.6 ps, 28        -46.7 ps, 185
Hold buffers at the tree            14,412              16,339
Full global routing                 -92.3 ps, 407       -203.3 ps, 1,432
TNS, full global routing            -9,787 ps           -64,188 ps
After the second routings           -99.2 ps            -155.1 ps
Hold after the second routings      not read            -10.5 ps on 40
Hold buffers after them             782                 3,689
Hold after their repair             not read            +6.2 ps
Global routing overflow             0                   0
==================================  ==================  ==================

Three groups of paths set the worst figures at global routing:

* The broadcast's select-and-add into ``st_axial``, -203.3 ps from
  ``plan_axial[0][46]`` into ``st_axial[231]``. Its data takes 966 ps, and
  its launch clock arrives at 602.3 ps against 472.7 ps at its capture
  register (27.6 ps of pessimism removed), so the clock costs it 102 ps
  (r36: 77.5 ps).
* The far tiles' chain outputs, -203.1 ps from ``u_tile_7`` into
  ``scan_out[29]`` in the ``func`` mode: the tile's clock to its
  ``scan_out[1]`` pin takes 444.3 ps, and 500 um of strip to the west edge
  700 ps through 14 buffers, against a 10% output budget.
* The AXI4-Lite write address into the staging words at the east end,
  -78.1 ps from ``axi_awaddr[0]`` into ``commit_data[142]``: 520 ps of
  buffered wire across the strip and the decode, with the capture register
  clocked 73 ps before the mean arrival that the port budget counts from.

The run went on to detailed routing with these misses, because each needs
a change of the constraints, the RTL or the floorplan, and so a new layout
(section 5).

3. Detailed Routing and Routed Repair
=====================================

Detailed routing ran at 12 threads in 1 h 57 min (peak 32.1 GB) and ended
with no marker after its passes (63,118, 15,625, 11,456, 913, 221, 94, 72,
then 14 and 0). r36 took 2 h 26 min at 8 threads.

The routed repair (``flow/rast_eco.tcl``) swapped threshold flavours for
setup and slew and then tried eleven clock gates, of which it kept four.
Its own figures at SS, hold at FF:

=====================================  ==========================================
Step                                   Figure
=====================================  ==========================================
Routed, before the repair              -241.9 ps on 1,065 (TNS -45,960 ps), hold -7.5 ps on 9, 57 slew pins
After the setup swaps                  -157.2 ps on 239 (TNS -9,354 ps)
After the slew swaps                   -157.2 ps on 239, 34 slew pins
After the clock swaps                  -157.2 ps on 216 (TNS -8,203 ps)
Final database (``final_timing.txt``)  -157.2 ps on 216, hold -7.5 ps on 9 (TNS -33.0 ps)
SLVT cells                             9,855 of 126,202 (7.8%)
=====================================  ==========================================

The worst paths of the final database are the far tiles' chain ports in the
``func`` mode (``u_tile_7`` into ``scan_out[29]``, -157.2 ps, and
``scan_in[29]`` into ``u_tile_7``, -92.4 ps), the broadcast's
select-and-add (``plan_axial[0][46]`` into ``st_axial[226]``, -117.3 ps),
and ``cov_ready`` into the output queue's read selects (-94.6 ps), whose
capture clock arrives at 466.1 ps against the mean of 519.6 ps that the
port budget counts from.

4. Sign-off and Own Checks
==========================

``signoff run signoff/rast.toml -j 8 --record`` ran on the final database
once the hand-off views were written, with ``make own-checks THREADS=4``
beside it. It ended ``SIGNOFF FAIL rast`` with 25 checks passed, because
the clocks check found nothing under its pending row (``fail pending/*:
nothing fails under the pending row rast:clocks: remove the row``). The row
was removed and the full run repeated, which gave::

    SIGNOFF OPEN rast (not signed off): 26 passed; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its open items:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 81253 cells (at most 48000), buffers and ties aside; 32000 planned
   OPEN  slack        32 of 36 items passed
         fail setup/func/SS: -0.11735 ns (at least 0), u_walker.u_broadcast.plan_axial[0][46]_reg/QN
              to u_walker.st_axial[226]_reg/D; 215 of 36755 endpoints miss, by 7.782 ns in all
         fail output_setup/func/SS: -0.14648 ns (at least 0), u_tile_7/scan_out[1] to scan_out[29];
              12 of 553 endpoints miss, by 0.7173 ns in all
         fail hold/func/FF: -0.007536 ns (at least 0), u_setup.s6_mantissa[26]_reg/QN to
              u_setup.u_mantissa_delay.g_stage[0].value[26]_reg/D; 9 of 36755 endpoints miss
         fail hold/shift/FF: the same 9 endpoints
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 25 pins over; worst _84365_/A2 0.3326 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

The other checks pass, among them LVS, DRC (no violation in its windows),
routing, IR (1.72% on ``VDD``, 1.84% on ``VSS``), gate-level simulation
(24 items, with the longer rate runs), equivalence, crossings and mutants.
Coverage is 99.63% of lines and 99.22% of branches.

The clocks check passes every item (port skew 36.6 ps, clock-pin slew
45.8 ps at TT): the leaf split past clock-inverter dummy loads (commit
979c7c8) cleared the clock-pin slew miss of r38, and the new tree has no
port register beyond the skew limit. Of the 25 slew pins, 24 are loads of one
net, ``net21622``, which a ``BUFx10`` drives into 86 gates of the walker's
column queue. The routed repair swaps flavours only and cannot split it.
The scan-enable slew misses of r38 are gone.

The own checks pass except flat timing:

.. code-block:: text

   PASS four_state 3000 cycles, 98 words, 2 lines, 1 write, 1 read
   PASS vt_share build/rast/final.def: SLVT 7.8% of 126202 cells (limit 35%)
   PASS tile_row build/rast/final.odb: 8 tiles, widest channel 6.000 um (limit 10 um)
   check_floorplan rast: PASS
   PASS bumps 297 feed points match the grid
   FAIL flat_timing setup at SS WNS -181.5 ps TNS -12435.3 ps, 338 failing endpoints,
        beyond the margin of 0.0 ps; hold at FF WNS -7.5 ps TNS -37.8 ps, 13 failing endpoints

Flat timing's worst paths are the chain inputs of the far tiles in the
``func`` mode (``scan_in[29]`` into ``u_tile_7``, -181.5 ps, through the
tile's own hold buffers on its scan input), then ``cov_ready`` into the
output queue (-119.7 ps) and the broadcast (-117.3 ps). Out of the tiles
the worst is -92.3 ps.

The clock crossings were read in an OpenROAD session of their own on the
final database and its SPEF, one corner a session, with ``report_checks
-from [get_clocks aclk] -to [get_clocks clk]`` and the reverse. Every path
between the clocks carries the 75 ps setup and 28 ps hold inter-clock
uncertainty of the constraints, and the following table gives the worst.

=====================  ==============================  ==============================
Direction              Setup at SS                     Hold at FF
=====================  ==============================  ==============================
``aclk`` to ``clk``    +145.6 ps, store address        +10.1 ps, store's commit point
``clk`` to ``aclk``    +383.9 ps, ``bvalid``           +38.5 ps, ``commit_req``
=====================  ==============================  ==============================

The ``aclk`` group's worst setup path, the write address into the staging
words, meets by 3.7 ps after the routed repair.

5. Causes and Next Changes
==========================

The pin move set two new misses. The chain ports of the far tiles now run
the length of the strip in the ``func`` mode, in which they are not
sampled, against budgets that were set when they stood under their tiles.
The AXI4-Lite inputs reach the staging words at the east end, next to the
profile store, through 520 ps of wire, and meet only after the routed
repair. Both call for changes that need a new layout: a ``func``-mode
bound on the chain ports that fits ports the mode does not sample, written
with its reason, and for AXI4-Lite either the staging words placed west or
the write captured at the pins a clock earlier, which the specification's
write timing would have to state.

The broadcast and ``cov_ready`` misses rest on the clock tree. Their
capture registers are clocked 50 to 130 ps before their launch registers or
before the mean arrival of the port budgets, while the gate subtrees are
balanced to one mean. Useful skew by subtree at the tree stage made global
routing worse in r37, so the next trial is to be judged on these paths at
global routing.

The slew net of the column queue grew with the queue's fifth entry; a
design repair with a slew margin at global routing, where new buffers are
still routed, is the place for it. Hold at FF is 3.6 ps better than r38 and
still has no repair after detailed routing.
