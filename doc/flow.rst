=================================
Helenor-RAST Physical-Design Flow
=================================

1. Flow
=======

Both levels are built by the same Yosys and OpenROAD scripts, one script a
stage, driven by the top-level ``Makefile``. The sample tile ``rast_tile`` is
built first. Its placed database gives the abstract views through which the
top ``rast`` sees all eight copies: a LEF and a Liberty timing model at each
of the SS, TT and FF corners, each written in a session of its own. Until the
tile is routed, these views rest on ideal clocks and placement parasitics and
are marked as estimates in their first line, so every top figure that uses
them is an estimate too.

Every stage reads the checkpoint of the stage before it and writes its own.
The stages are listed in the following table.

================  =========================  =================  ====================
Stage             Script                     Checkpoint         Target
================  =========================  =================  ====================
Synthesis         ``flow/synth.tcl``         ``synth.v``        ``tile-synth``
Outline           ``flow/outline.py``        ``outline.tcl``    (with the floorplan)
Floorplan         ``flow/floorplan.tcl``     ``floorplan.odb``  ``tile-floorplan``
Power grid        ``flow/pdn.tcl``           ``pdn.odb``        ``tile-pdn``
Global placement  ``flow/global_place.tcl``  ``global.odb``     ``tile-global``
Placement         ``flow/place.tcl``         ``placed.odb``     ``tile-place``
Estimated views   ``flow/abstract.tcl``      ``estimate/``      ``tile-estimate``
Clock tree        ``flow/cts.tcl``           ``cts_func.odb``   (with shift hold)
Shift hold        ``flow/hold_shift.tcl``    ``cts.odb``        ``tile-cts``
Global routing    ``flow/global_route.tcl``  ``grt.odb``        ``tile-grt``
Detailed routing  ``flow/detail_route.tcl``  ``routed.odb``     ``tile-route``
Routed repair     ``flow/eco.tcl``           ``eco.odb``        ``tile-eco``
Finish            ``flow/finish.tcl``        ``final.odb``      ``tile-final``
GDS               ``flow/stream.py``         ``final.gds``      ``tile-gds``
Views             ``flow/abstract.tcl``      LEF and Liberty    ``tile-views``
================  =========================  =================  ====================

The routed repair extracts the routed database. If setup and hold are met,
it passes the database on from its file with at most some threshold-voltage
swaps for slew (section 8). Otherwise it repairs slew, setup and hold,
legalizes and routes the whole block again in up to 40 passes. At the top
the global-routing target also runs ``flow/route_clocks.tcl``,
``flow/route_signals.tcl`` and ``flow/repair_hold.tcl`` on its database,
in that order (section 8).

The top's routed repair, ``flow/rast_eco.tcl``, adds no cell and moves no
wire: it swaps threshold-voltage flavours, which share a cell's footprint
and pins. Its steps run in OpenROAD sessions of their own (``eco_steps``):
extraction of the routed database; the swaps chosen by ``repair_timing``
with the ``vt_swap`` move alone for setup, and drivers of pins within 3% of
the slew limit swapped to a faster flavour (``flow/swaps.tcl``, as in the
tile); the list of swaps applied to the routed database read from its file;
and timing on a new extraction, which stops the stage if setup got worse.
The swaps are chosen and applied in different sessions because, in the
resizer's session, the global router takes every swapped cell's nets for
changed and drops their detailed wires (4,408 nets on r35), and without the
router started the resizer stops with signal 11. Both the apply and the
timing steps stop if a net with two or more pins has no wire; the timing
step stopped on such a database. On r35's routed top the swaps took setup
from -153.4 ps on 875 endpoints to -114.8 ps on 112 (TNS -30.8 ns to
-3.5 ns) with 1,900 cells swapped to SLVT, in 18 minutes. Hold is not
repaired there.

Since run r37 the swap session also moves clock gates' latencies by
flavour (``clock_swaps``, ``eco_clock_swaps``). For each clock gate whose
registers miss setup while their outputs have slack, its own buffers above
the leaves (the delay chain ahead of its clock pin, and the buffers below
its output that drive buffers alone) take a slower flavour; for each gate
whose registers' outputs miss setup while their inputs have slack, a
faster one. A change is kept only if the worst setup does not fall, TNS
rises by more than 1 ps, and hold at FF neither falls below its worst nor
gains endpoints; otherwise the flavours go back. Leaf drivers keep theirs,
so no register's clock-pin slew changes, and gates with a register on a
port path keep theirs for the port skew limit. The flow loads LVT and SLVT
only, so in practice the step makes gates earlier. On r36's routed
database, in a scratch folder, it took setup from -132.8 ps on 31 endpoints
to -111.5 ps on 27 on a new extraction, hold unchanged, with 6 of 10
walker gates kept; the plan gate's copy 3 alone gave 20.9 ps.

An earlier form of the script repaired with new cells and rerouted the nets
whose pins changed. On r33's routed top it took setup from -146.1 ps to an
estimated -101.9 ps and hold from -15.0 ps to an estimated +12.1 ps with
3,952 new buffers, but its reroute was as slow as a full detailed routing
(r35: its first pass half done in 14 minutes at 24 to 26 GB, the full
routing's in 12) and never completed in the time of a run. That form was
removed from the script after r36; it stands in the history at commit
5b43b80 (steps ``repair``, ``route`` and ``unroute``).

The top has the same targets with the prefix ``top-``. Outputs go to
``build/rast_tile/`` and ``build/rast/``. Each stage depends on a stamp that
holds the MD5 sums of its scripts, settings, constraints and sources, and the
stamp is rewritten only when one of them changes in name or content. A
re-synthesized netlist equal to the last one keeps its date. A fresh
checkout therefore rebuilds nothing, and a change restarts the flow at the
first stage that reads the changed file. The RTL list of each level is read
from its sign-off design file (``designs/rast_tile.json`` and
``design.json``).

Settings are kept by stage in ``flow/settings/LEVEL/`` (``synth.tcl``,
``floorplan.tcl``, ``pdn.tcl`` and ``place.tcl``), so that a placement setting
restarts placement alone. Kit views are referenced where they lie, under
``$FLOW_HOME/platforms/asap7``, by ``flow/kit.tcl``. Tool runs use 8 threads
(``THREADS``), except the top's detailed routing, which uses 12
(``ROUTE_THREADS_rast``). The router repeats exactly only at a fixed thread
count.

CI (``make ci``) builds the tile through global placement and the top through
detailed placement (``make tile-global`` and ``make top-place``), holds both
to the floorplan and scan targets with ``scripts/check_floorplan.py`` and runs
``signoff run --early`` on the same databases. The top is checked after
detailed placement, because global placement leaves tie cells at the SRAM
pins inside the macro halos.

``make top-views`` writes the top's hand-off views into ``build/rast/views/``
from the final database, one corner a session as for the tile (section 9):
the abstract LEF, the timing models at SS and FF, and each mode's SDC as
written out by ``write_sdc``, so that the port budgets of the sourced
clock-arrival procedures stand as plain numbers. Note that ``make -n`` lists every stage, because it does not run the
stamp recipes that decide.

2. Constraints
==============

2.1 Clocks
----------

There is one SDC for each level and mode in ``constraints/``. Times are in ps
and capacitances in fF. The clocks are given in the following table.

=====  =======  ==========  ===========  ==========  =========
Clock  Level    ``func``    ``shift``    Setup unc.  Hold unc.
=====  =======  ==========  ===========  ==========  =========
clk    both     909.09 ps   10,000 ps    27 ps       8 ps
aclk   top      1818.18 ps  10,000 ps    55 ps       8 ps
=====  =======  ==========  ===========  ==========  =========

Both clocks are created on their ports and timed together. The first rising
edge of ``aclk`` is at 0 ps, so its rising edges fall on every other ``clk``
edge and paths between the two are ordinary single-cycle paths. No false path
or clock group is set.

Every mode carries a 5% derate, early and late, on cells and nets. The SRAM
macros have a typical view only and carry 10% on their delays and checks.

``scan_en`` is held by case analysis (0 in ``func``, 1 in ``shift``), in the
flow as in sign-off. Setup is repaired under the ``func`` constraints alone,
so the 10 ns shift paths never compete with the core paths. Hold is repaired
in two passes, one under each mode's constraints, so that the scan paths get
hold repair without a free ``scan_en`` being timed at 1.1 GHz.

2.2 Top port budgets
--------------------

Budgets count from the mean clock arrival at the port registers
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``). Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output carries 4 fF. The minimum delay of
every budget is 0. The budgets of the top are given in the following table.

========================  =========  =====================  =================================
Ports                     Clock      Budget                 Source
========================  =========  =====================  =================================
``prim_`` inputs          clk        360 ps in              requirement
``prim_ready``            clk        360 ps out             proposed, as the ``prim_`` inputs
``cov_`` outputs          clk        450 ps out             requirement
``cov_ready``             clk        450 ps in              requirement
``rst_n``                 clk        300 ps in              proposed, see below
``axi_`` ports            aclk       820 ps in and out      requirement
``aresetn``               aclk       700 ps in              specification
``scan_en``, ``scan_in``  own chain  30% of the period in   proposed
``scan_out``              own chain  10% of the period out  proposed
========================  =========  =====================  =================================

``rst_n`` gates ``cov_valid`` and ``prim_ready`` on its way to their pins, so
its budget and theirs must leave room for that gate within one period. With
300 ps in and 450 ps out, 909 - 27 - 300 - 450 = 132 ps remain for the path
from ``rst_n`` to ``cov_valid``, about 34 um of wire and one gate at the south
centre. ``aresetn`` leaves 1818 - 55 - 700 - 820 = 243 ps for the same gate in
front of the AXI4-Lite ready and valid outputs.

The scan ports are timed in both modes. In ``shift`` the budget is 3,000 ps.
In ``func`` the inputs have 30% of their clock's period (273 ps against
``clk`` for chains 0 to 39 and ``scan_en``, 545 ps against ``aclk`` for chain
40) and the outputs 10% (91 and 182 ps), since the chain outputs are not
sampled in that mode. The chain ports stand on the west edge (section 4.4),
so the chains of the far tiles cross the south strip to reach them.

2.3 Tile port budgets
---------------------

No tile budget is locked. The budgets are derived from the top-level routes.
The broadcast register, the walker and the stall copies sit at the centre of
the south strip. The farthest tile pin lies about 255 um east or west of the
centre and 40 um above the strip's middle, so the worst route is about 295 um
of buffered wire on M6 and M7.

With the M6 values of the kit's RC table (11.9 ohm/um, 0.18 fF/um) and
``BUFx4`` repeaters at the slow corner, the optimum repeater spacing is about
45 um and the delay about 0.7 ps/um. The route then takes about 205 ps, and
with the launching register (about 50 ps), the broadcast fan-out to eight
tiles (about 40 ps) and the 5% derate, about 310 ps, or 34% of the period.
The tile budgets are given in the following table.

========================  =======  =====  ===================================
Ports                     Budget   In ps  Inside the tile
========================  =======  =====  ===================================
``op_*``, ``st_*``        60% in   545    pin buffer to input register
``rst_n``                 60% in   545    pin buffer to reset register
``stall``                 55% in   500    pin to the stage clock-gate enables
``px_*``                  60% out  545    output register to pin
``scan_en``, ``scan_in``  30% in   273    pin to scan enables and inputs
``scan_out``              30% out  273    last chain register to pin
========================  =======  =====  ===================================

Every tile input leaves a register of the top (the broadcast register, the
stall copies and the registered core reset), so none changes earlier than
that register's clock-to-output. At FF this is at least 26.8 ps (``SDFHx1``
at its smallest load), or 25 ps after the 5% early derate, which is the
minimum delay of every tile input budget. The top's own hold checks hold it
to that minimum, because the tile's Liberty views carry the hold arcs of
its input registers.

The top then has 545 ps for a route estimated at 310 ps, and the tile keeps
909 - 545 - 27 = 337 ps for its pin-to-register paths, which need about 60 ps.
The stall budget is 45 ps shorter because it ends at the clock-gate enable,
whose clock arrives earlier than the flops' by the delay of the gated subtree.
In ``shift`` the functional ports keep these values in ps. Inputs are driven
by ``BUFx2_ASAP7_75t_L`` and outputs carry 4 fF, as at the top.

3. Synthesis
============

Each level is read by ``read_slang`` and synthesized by Yosys. The booth
multipliers (``rast_booth_mul``) keep their own hierarchy. At the top, the
walker, its packer, the line setup and the output queue are mapped by ABC
each on its own and flattened afterwards, so that their cells carry the
names of a flat synthesis. Mapped in one ABC run, any RTL change moved the
walker's timing by 100 to 200 ps (run r32). Every other module is
flattened. The stock adder map is not used, ``synth -booth`` maps
multiplications, and carries use a Kogge-Stone tree. ABC maps with the
delay-oriented ORFS script to LVT cells only. SLVT cells are added later by
the placement's timing repair, on the paths that need them, which keeps the
SLVT share far under the 35% cap.

Flops are mapped to ``DFFHQNx1`` from the LVT sequential library, with
``DFFHQx4`` barred because it has no scan twin. The floorplan stage rebuilds
each ``DFFHQNx*`` as the ``SDFHx*`` of the same drive, whose ``SE`` pin is
tied to ``scan_en``. Every ``rast_clock_gate`` is read from
``flow/synth_clock_gate.sv`` in place of its behavioural latch and becomes one
``ICGx1_ASAP7_75t_L`` (``CLK``, ``ENA``, ``SE``, ``GCLK``). Flops are renamed
after the registers that they drive, so that path reports name RTL signals.

At the top, ``rast_tile`` is a black box. The SRAM macros are black boxes
through their Liberty views, and the behavioural models in ``rtl/models/`` are
never read.

4. Floorplan
============

4.1 Tile outline
----------------

The tile outline is derived by ``flow/outline.py`` from the synthesized cell
area, with every flop taken at the area of its scan twin, at the starting
utilization of 58%. The core is 1.08 um (four rows) inside the outline. The
tile's width w follows from the die's 2.4:1 aspect ratio. With the top margin
m = 2.16 um, the tile margin t = 1.08 um, the channel c = 6 um, the strip s
and the gap g = 10 um, the die is 2m + 8(w + 2t) + 7c wide and
2m + s + g + h + 2t tall, and the core area wh is fixed, which gives a
quadratic in w. The width is rounded up to four sites and the height to whole
rows.

The derivation at the first synthesis is given in the following table.

==================================  ==================
Item                                Value
==================================  ==================
Synthesized cell area               4,386.7 um2
Flops                               2,269
Cell area with scan flops           4,552.1 um2
Core area at 58%                    7,848.5 um2
Core outline                        55.944 x 140.400 um
Tile outline                        58.104 x 142.560 um
==================================  ==================

4.2 Die and south strip
-----------------------

The die is the tile row above the strip, at 2.4:1 with the long edge south.
``flow/outline.py`` starts from the narrowest die that holds the tile row and
widens it, with the height following at 2.4:1, until the top's cells with
scan flops fill at most 28% of the free area. That area is the strip and the
gap, plus the column west of the tile row, less the macros and their 2 um
halos. The tile row stands against the east edge, so the column lies under
the west pins. The outline script stops the flow if the strip falls below
56 um. The derivation at the current synthesis is given in the following
table (``build/rast/outline.txt``, synthesis of run r39).

==================================  ==================
Item                                Value
==================================  ==================
Tile row width                      494.736 um
Die width                           545.508 um
Die height                          227.340 um
South strip height                  75.860 um
West column width                   46.452 um
Top cell area with scan flops       12,959.2 um2
Macro area with halos               6,539.7 um2
Free area of strip, gap and column  46,298.1 um2
Strip utilization                   0.280
==================================  ==================

The first floorplan held the die to the tile row's width, which left a 57 um
strip at 0.46 before hold buffers. Its global routing overflowed over the
coverage FIFO banks and at the west scan pins (run r11), so the share was
lowered to 0.28. The strip needs at least 52 um, because the profile macro is
46.8 um tall.

4.3 Macros
----------

``flow/rast_macros.tcl`` places every macro by a query on its master and
instance name. The tiles stand in instance order from west to east, 6 um
apart, with their south edges 10 um above the strip and tile 7 against the
east edge. Every SRAM stands upright
(R0) on the strip's south edge, so that its pins on the west edge face a
channel of logic, and is never turned by 90 degrees. The coverage FIFO banks
are spread evenly over 4% to 50% of the core width, bank 0 westmost, under
the coverage pins. The profile store sits at the east edge, under tile 7. The
two primitive FIFO banks stand west of it, with a 16 um channel in front of
the profile store's 521 pins and 10 um in front of each bank. Macros block M1
to M4, so over them the top routes on M5 to M7. Rows are cut 2 um above
and below every macro and tile and 3 um to each side, so that no row is left
in the 5.994 um channels between tiles. A hard placement blockage covers
those channels too: in run r22, 594 cells stood there, 34 of them flops,
whose leaf clock nets reached 1.46 ns of slew down the channel.

4.4 Pins
--------

The tile's pins sit on its south edge (M5) and in the lowest 12 um of its
side edges (M4), with ``clk`` at the middle of the south edge. Their order
within that region is left to the pin placer after a first placement, with a
minimum spacing that spreads the 421 pins over the whole region (0.13 um,
541 slots).
Without it, the placer packed 295 pins into the south-west corner, where
global routing then overflowed.

The top's pin order is ``flow/rast.pins``, generated by
``flow/make_pins.py`` from the ports of the synthesized netlist
(``make top-pins``). South pins run west to east on M5, and west pins south to
north on M6. Each group is spread evenly over its own span, as given in the
following table. Spans are fractions of the die width (south) or height
(west).

=====  =====  ======================================  ==============
Group  Edge   Ports                                   Span
=====  =====  ======================================  ==============
cov    south  ``cov_*``, 473 pins                     6% to 44%
clock  south  ``clk``, ``rst_n``                      49.5% to 50.5%
prim   south  ``prim_*``, 130 pins                    70% to 80%
axi    west   ``aclk``, ``aresetn``, ``axi_*``        6% to 36%
scan   west   ``scan_en``, ``scan_in``, ``scan_out``  40% to 60%
=====  =====  ======================================  ==============

The AXI4-Lite pins face the south strip, below the tile row's lower edge at
38% of the height, and the scan pins the column west of the tile row, which
joins the strip. The top has only M7 over the tiles, so every route to the
west edge runs through the strip and the column. The AXI4-Lite slave serves the profile store at
the east end of the strip, so its input paths and the staging words cross
the strip. The chain inputs carry their ``func`` budget of 30% of the period
over up to 500 um of wire to the far tiles.

5. Power Grid
=============

Both levels have M1 and M2 rails on every row, M5 straps (0.12 um, 2.16 um
pitch) and M6 straps (0.288 um, 4.32 um pitch). The tile's supply pins are its
M6 straps. The top adds M7 straps (0.544 um, 5.4 um pitch; 10.8 um up to run r24, when an 8.36 um wide 128x64 SRAM could lie between two ``VDD`` straps and the IR miss lay at those SRAMs) and a mesh of M8
and M9 straps (2.0 um, the kit's widest, at a 12.5 um pitch). M7 meets the
strip's M6 straps and the M6 pins of every tile, and the M5 straps meet the
SRAMs' M4 supply pins. Over each 128x64 SRAM the grid lays M5 straps of its
own, 0.216 um wide at a 1.08 um pitch, since with the core's straps the
static drop was 2.07% on ``VDD`` and 2.04% on ``VSS`` at those SRAMs (run
r31). A trial with OpenROAD's grid analysis, with only the SRAMs and tiles
drawing power and the bumps' feed points as sources, gave 9 to 17% less drop
at every 128x64 SRAM; M6 straps of their own made it worse, since pdngen
then cut the core's M6 round each SRAM. The M6-to-M7 and M8-to-M9 via arrays use a cut pitch
of 0.078 um and 0.114 um to meet the kit's cut spacing.

The bump array and its feed points are described in the specification,
section 11. ``make bumps`` generates the feed points again from the top's
grid and compares them with the committed ``signoff/rast.bumps.toml``, which
sign-off reads.

Until run r22 the mesh had 1.6 um straps at a 25 um pitch, and the bumps
stood in a checkerboard on a 50 um grid, each rail's bumps 70.7 um apart. The
committed feed points had also been generated from an earlier, smaller
outline and had no bump east of 459 um, which gave r22's figure of 10.6%. With
feed points generated from r22's own grid, sign-off's static analysis of the
routed r22 gave 6.10% on VDD (42.7 mV at coverage FIFO bank 4, 16.1 mV on
average) and 5.31% on VSS. The drop lies mostly in the upper mesh: a bump
feeds about 12.6 mA into a 1.6 um M9 strap of 0.25 ohm/um. From run r24 each
rail has twice the bumps (each rail on a 50 um grid, the two grids staggered
by 25 um) and the upper mesh 2.5 times the metal per rail.

6. Placement and Scan
=====================

A first global placement ignores the pins. The tile's pins are then placed,
and the scan chains of each clock are stitched by location: the scan flops
are cut into one vertical slice a chain, and each slice is taken in a snake of
1.35 um bands. Chains never mix clocks, and ``SI`` of each flop is driven by
``QN`` of the one before it, so data is inverted at every stage. The chains
are given in the following table.

=====  =======  ==========  =============================
Level  Clock    Chains      Ports
=====  =======  ==========  =============================
tile   clk      4           ``scan_in[3:0]``, ``scan_out[3:0]``
top    clk      8           ``scan_in[39:32]``, ``scan_out[39:32]``
top    aclk     1           ``scan_in[40]``, ``scan_out[40]``
=====  =======  ==========  =============================

Ports are then buffered and the design is placed again, timing-driven.
Before that, ``scan_en`` gets its buffer tree with its case analysis
released for one electrical repair, because a constant net is skipped by the
repair, yet its slew still spreads into every gate that it feeds. Unbuffered,
its 14,861 loads at the top gave the profile macro's enable a slew of over
100 ns and a path of -11.4 ns that timing repair could not move. The
placement stage repairs slew, capacitance and fanout, repairs setup, and
legalizes. Clocks are still ideal at this point.

7. Clock Trees
==============

The tree is built by ``flow/cts.tcl`` from the placed database, with the slow
and fast corners loaded together. Clock wires are estimated on M5, because
the platform's default clock wire (51 ohm/um) is almost three times M5's
resistance. The tree uses ``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers with a
``BUFx12f`` root, clusters of at most 12 flops within 15 um at both levels (at
the top 16 within 25 um up to run r24, which spread one leaf over 103 um), and a clock-path slew limit of 70 ps at SS, which
keeps the typical clock-pin slew under sign-off's 60 ps. The stage clock
gates split the tile's tree into seven subtrees, which the builder balances
by delay inserted at their roots.

The builder leaves a few registers on branch nets, which also drive clock
buffers, where they see the branch's long wire. ``flow/clock_sinks.tcl``
moves each to the leaf net, below the same branch through buffers only, whose
driver stands nearest to it. In the tile of run r21 five registers hung on
branch nets, among them ``carry_row[15]_reg`` of product multiplier 7 on a
127 um level-2 net with 86 ps of clock slew and ``input_uy[8]_reg``, a port
register that arrived 51 ps before the mean of the port registers; both are
sign-off misses of that run. Macros, tiles and clock gates are not moved.

The builder balances the clock pins of the stage clock gates, not the
registers behind them, so subtrees of 5 and 600 flops end far apart.
``flow/clock_gates.tcl`` therefore measures, after the tree is built, the
mean register latency behind every clock gate and behind the root of every
ungated register tree, and puts a chain of ``BUFx12f`` buffers ahead of each
that ends it at the latest subtree's mean.

At the top, the line setup's stage gates drove registers spread over up to
283 um of the south strip, and the builder's tree below one of them spread
its registers' clocks from 482 to 747 ps at SS (run r34). Before the tree is
built, ``flow/rast_clock_gate_clones.tcl`` therefore copies every clock gate
whose registers span more than 60 um in x (``cts_gate_span``) once for each
60 um, splits its registers into equal shares in x order and places each copy
at the centre of its share. The copies share the gate's enable, test enable
and clock. On r34's placement this added 140 copies to 43 of the 47 gates,
and setup at SS after the tree's repair went from -96.0 ps on r34's tree to
-20.3 ps, and on the full global routes from -133.6 ps (TNS -29,766 ps) to
-86.9 ps (TNS -21,384 ps).

At the top, the builder puts the clock gates, the SRAMs and the tiles on one
macro tree and delays the whole register tree to the latest of them. In the
first top run this gave register latencies of 475 to 742 ps at SS and hold
misses of up to 430 ps at the SRAMs. The clock pins of the SRAMs and tiles
are therefore taken off before the tree is built (``flow/rast_clock_hold.tcl``)
and hung on the built tree afterwards (``flow/rast_clock_hang.tcl``). Each
pin gets a ``BUFx8`` of its own beside it, driven from the tree net within
40 um whose arrival, with that buffer and the wire, comes nearest to the mean
register latency less the macro's own insertion. A tile's insertion is the
mean of the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its
SS view.

The tiles need their clock a tile insertion ahead of the registers, which no
leaf near them gives, so they get a binary tree of their own from the
``clk`` port along a spine 4 um below the tile row, with a delay chain
between the port and the tree's root that ends it at that latency. Since
run r33 a branch longer than 50 um (``tile_clock_reach``) has repeaters
along the spine, and the delay chain's buffers are spread from the port to
the root. In run r31 the branches reached 140 um, and the tiles' clock came
21 ps later at FF on the extracted routes than on the global routes, which
undid the global-route hold repair at the tile inputs.

The builder also gives the sparse registers behind some of the top's clock
gates leaf nets that reach 100 um or more from their buffer: on the tree of
run r31, 136 leaf nets had a register over 30 um away, and the line queue's
unit registers ended at 195.8 ps of clock-pin slew at TT (60 ps allowed).
``flow/rast_clock_leaves.tcl`` groups the registers of each leaf within
25 um (``cts_leaf_reach``). A group out of reach of the leaf buffer gets a
copy of that buffer, driven from the same net, or a repeater on the leaf
when no group is within reach. On r31's tree this took the clock pins over
60 ps at SS, with placement parasitics, from 182 to 62, with 153 buffers.

``aclk`` is divided from the ``clk`` source outside the block, so both trees
must end at the same mean register latency. The earlier tree gets a chain of
``BUFx12f`` buffers (about 17 ps each at SS) at its port, one for every 17 ps
of difference.

In run r37 the top's gate subtrees also got useful skew
(``flow/rast_clock_skew.tcl``, the last step of the hang script, ahead of the
repair). It is off since (``cts_skew_max`` 0; the script still prints its
table): with it, setup at r37's global routing was -106.2 ps, TNS
-14.3 ns, against r36's -92.3 ps and -9.8 ns, with the leaf split past
clock inverters also new in r37. The routed repair's clock-gate swaps
(below) took its place. For each clock gate and copy, the script reads the worst setup
slack into its registers and its enable (input slack), the worst slack of
the paths launched by its registers (output slack), and the worst hold
slack of its registers. A
subtree whose input slack is under 100 ps (``cts_skew_in_limit``) gets a
chain of ``BUFx12f`` buffers ahead of its gate for half of its output slack
less its input slack, at most 100 ps (``cts_skew_max``) and at most 20 ps
(``cts_skew_hold_allow``) beyond that hold slack. The hold repair after the
tree runs with setup violations allowed and may put its buffers where a
short and a long path share a net: with hold counted at the critical
registers alone, the first start of r37 moved subtrees by 85 ps, the
repair put eight hold buffers (175 ps) on the output of
``u_setup.s6_mantissa[12]``, which also starts the Newton multiplier's long
paths, and setup after the tree fell to -78.3 ps (r36: -27.6 ps); that
start was stopped. The paths out of a moved
subtree then keep at least its new input slack. Subtrees with a register
on a ``prim_``, ``cov_`` or ``axi_`` port path, or on the resets, keep
their latency for sign-off's port skew limit, and so does a subtree with
another gate below it. In run r36 the ``st_axial`` registers behind the
beat gate's copies failed setup by up to 132.8 ps with 314 ps or more of
output slack into the tiles, and on the tree's database their clock came
92 ps before the launching plan gate's. The slacks are read before the
repair, on placement parasitics, so they are rough: an output path that
the repair would have mended can hold a subtree back.

After the tree is built, ``flow/scan_reorder.tcl`` stitches each chain
again by clock leaf: the chain keeps its flops and its ports, but is taken
leaf by leaf, the leaves in the snake order of their centres and the flops of
each leaf in snake order, so that most links join two flops of one leaf.
Buffers that fed only a scan input are left in place without a load: taken
out of the database, they crashed the tile's next ``repair_design`` in the
timer, and ``remove_buffers`` given the list removed every buffer of the tile
(the top of r24 ran with the database removal of its 143 and did not
crash). Stitched by location alone,
the chain neighbours at the top hung on different leaves, and the QN-to-SI
links saw the skew between them: after the tree of run r24 there were 13,960
hold misses in the ``func`` mode, almost one a flop, worst -132.6 ps at an SI
pin, and the repair placed 17,722 hold buffers without clearing them. On that
database the reorder joined 13,658 scan inputs again, removed the 5,379
buffers left without a load, and still lowered the hold misses from 2,315 to
1,352.

Once the tree exists, the constraints are read again, so that the port
budgets count from the mean arrival of the built tree. Setup is repaired
first, then hold at FF with a margin of 20 ps in the tile (10 ps at the top),
which covers the few picoseconds by which a tile's hold is worse in flat
timing than alone and most of the 26 ps by which routing moved the tile's
subtrees apart after an 8 ps margin (run r26, hold -17.7 ps before the
routed repair).

Hold on the shift paths is repaired in a second session
(``flow/hold_shift.tcl``) under the ``shift`` constraints. There,
``scan_en`` is released from its case analysis and its own arcs are
disabled instead, because OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, which would leave every gated flop untimed.
The clock wires are estimated on M5 there as in the clock-tree stage. With
the platform's clock resistance the gated subtrees drifted apart by up to
180 ps and the top took about 19,600 shift hold buffers for misses that did
not exist (the tile took 1,415, and 26 with the M5 estimate).

8. Routing and Finish
=====================

``flow/global_route.tcl`` routes globally on M2 to M6 in the tile (M2 to M7
at the top), with the capacity of M2 reduced by 30%, M3 by 25%, M4 by 20% and
the layers above by 15%, and stops on any overflow. Clock nets are kept to M4
and above (M4 to M6 in the tile, M4 to M7 at the top), so that the routed tree
matches its M5 estimate. Routed on every layer, 81% of the tile's clock wire
lay on M2 and M3 and one product leaf arrived 37 ps later than at the clock
tree (run r17). At the top the routes of some gated clock branches do not
keep to their estimate: in run r28 one 16-load branch net of the walker's
column generator went 75 um round the crowded strip (50 fF of wire against
22.5 fF at the clock tree), and its leaves arrived up to 200 ps late, which
set the top's worst setup and hold paths. Holding the top's clocks to M5 to
M7 did not converge within 30 of the router's extra iterations and was
dropped. Since run r30 the top's global-routing target runs
``flow/route_clocks.tcl`` after the stage: it routes the clock nets again on
a grid that holds no other net (``set_nets_to_route`` through
``grt::add_net_to_route``) and writes the database with their new guides in
place of those of the full routing. The step writes its database from its
own session. A first version read the merged guides back with
``read_guides`` inside the global-route stage; loaded from that database,
every clock net gave 0.00 fF of wire to ``estimate_parasitics
-global_routing``, so its slack figures were void (run r30). Written as
now, the clock nets keep their wire. In run r30 the signal nets kept the
guides of the full routing, which had not allowed for the clock nets'
new routes, and the detailed router ended with 88 markers where seven
gated-clock root nets of the sideband crossed the signal guides on M6
above the fourth coverage FIFO SRAM. Since run r31 ``flow/route_signals.tcl``
follows in a session of its own: it puts a routing blockage on the
guide's layer in every gcell that a clock guide crosses, as many tracks
wide as the clock nets take there (two for a root net's double width and
spacing), routes the signal nets again on their own and removes the
blockages before it writes the database. The global router keeps its list
of nets to route for the whole session, so the two routings cannot share
one. In r31 this made 112,205 blockages over 163,896 gcell tracks (2% of
the routing resources) and routed 116,325 signal nets without overflow in
4 minutes. The clock nets keep the guides of their own routing, which the
step checks. The global-route stage's reports are made before these
steps, on the full routing; the clock step reports the
registers' clock arrivals before and after it. Slew, capacitance and setup are then repaired against the
global routes, each followed by an incremental route. Against global routes
the resizer legalizes each buffer it inserts at the default reach of 500
sites by 100 rows, and a long-wire buffer of the top that landed inside a
tile stopped it three times (run r20). A repair stopped by that one error
has its buffers legalized with a reach over the whole die and runs once
more. Setup repair at this stage is set per level (``grt_setup_repair``):
the tile runs it, and the top skips it, since against global routes it found
1,547 violating endpoints and had not ended its first iteration after 25
minutes (run r20); the top's setup is then judged on extracted parasitics,
and the stage logs the worst and total setup slack before any setup repair.
Hold is repaired against the global routes where a level sets a margin
(``grt_hold_margin``): 10 ps in the tile, where in run r27 hold fell from
-2.8 ps at global routing to -7.0 ps routed. In run r29 this took 140
buffers on 134 endpoints in seconds and the routed tile met hold by 4.1 ps.
The top sets no margin there: at r28's global routing the repair had not
ended its first iteration after 17 minutes (2,893 endpoints), against
routes whose clock branches had gone round the crowded strip. The top
repairs hold instead after its clock and signal nets' second routings, in
``flow/repair_hold.tcl``, with a margin of 15 ps since run r37
(``late_hold_margin``; 10 ps before, with which r36 read +8.4 ps there and
-11.1 ps at sign-off; with 25 ps the repair had not ended after 26 minutes
in r37 and was stopped), after a slew repair with the stage's 10% margin,
since the signal nets' second routing moves wires after the stage's own
slew repair (r31: 102 pins over the slew limit at sign-off, against 47 in
r30). In run r31 it inserted 1,355 buffers in 2 minutes,
and hold at FF on the global routes went from -6.2 ps on 44 endpoints to
-0.3 ps on 3 (one corner a session). That session loads the routes from
the database's guides, and the global router's incremental routing does
not load their usage, so the buffers' nets are routed without regard to
the other nets' congestion; they are short nets beside their sinks. The hold misses that routing leaves are repaired on
the routed database by ``flow/eco.tcl``, against parasitics extracted by
OpenRCX, with 18 ps of margin in the tile (15 ps at the top), because the
block is routed again afterwards and its clock wires move with it: the
tile's reroute of run r26 took 14 ps of a 15 ps margin back. A margin of
25 ps took 1,745 hold buffers in run r27, and the reroute after them stood
at 20,533 markers after six passes and was stopped. Slew is
repaired there and at global routing with a margin of 10%
(``slew_margin``), since seven pins of that tile ended up to 7.3 ps over
the 320 ps limit after the reroute. The
repair runs inside an incremental global routing (``global_route
-start_incremental`` and ``-end_incremental``): without it the first cell
that the setup repair resized crashed the session in the global router's
database callback (run r26). The detailed router of the installed release routes every net on each call, and
a first version of the stage that kept the old wires and gave new guides to
the changed nets ended the router's first pass with 1,121,241 markers on the
tile (run r15). The stage therefore removes every signal wire and runs a new global
routing, which may end with a few congested cells, and a full detailed
routing. A trial that removed only the wires of the nets on cells that the
repair added, resized or moved failed the same way: on a copy of the tile's
routed database of run r27, with 6,456 such nets, the first pass had
614,888 markers at 30% and the trial was stopped; its option was taken out
again. At the top the global routing's repairs, the routed repair and the finish
read the routed tile's views, also where the tree started from the views of
the tile's clock-tree database (``TOP_TREE_VIEWS=cts``): the routed tile's
clock reaches its registers up to 37 ps later at SS than those views say.
A routed block that meets setup and hold is taken from its database file,
not from the session: extraction drops the router's patches from the
session's copy, and the tile of run r29, first written from there, had
10,231 M2 minimum-area markers and 15,636 V1 enclosure errors at sign-off.
Before that, the drivers of pins within 3% of the kit's 320 ps slew limit
at SS are swapped to the next faster threshold flavour of the same cell
(R to L, L to SL), which keeps footprint and pins and so needs no new
wiring; in r29 one flop, ``index_profile[144]_reg``, was swapped, and the
two pins that sign-off had read at 321.4 and 320.4 ps passed. With ``ROUTED_REPAIR_rast_tile=0`` or ``ROUTED_REPAIR_rast=0`` the stage
passes that level's routed database to the finish unchanged. The setting
enters the stage's stamp, so a change of it repeats the stage. The tile
repairs by default; the top does not, since its repair routes the whole top
again and that reroute did not end in the time of a run (r24, r28). Until
run r31 one setting served both levels, and a top run without the repair
would have routed the signed-off tile again with it. ASAP7 states
no antenna rules, so the antenna check finds nothing by construction.
``flow/detail_route.tcl`` runs the detailed router for at most 12
iterations at the top and 20 in the tile, and stops if a net is left
unrouted. The tile's first routing of r29 ended its twelfth pass at one
M3 spacing marker (31, 4 and 1 over the last three passes), which
sign-off's routing check failed. The top of run r31, with its signal nets
routed around the clock routes, reached no marker after 9 passes (r30:
89 after 12). The repair's reroute of the
tile runs up to 40 passes (``eco_route_iterations``): its reroute ended 12
passes at 10 markers (run r19) and reached none after 17 (run r21). The
top's reroute is allowed 40 passes too, since its first routing of r24
stalled at 9 markers from the seventh pass to the twelfth.

``flow/finish.tcl`` inserts filler and decap cells, connects every supply pin
and writes the final database, DEF and netlist before extraction, which would
drop the router's patches. The parasitics are extracted by OpenRCX with the
platform's rules into one SPEF, which is read for each corner. The final
timing reports of both corners come from that session.

``flow/stream.py`` writes the GDS in KLayout from the final DEF with the kit's
cell layouts and the platform's layer map. It fails on a cell without a
layout (the fake SRAMs, which ship none, aside) and on a top without pin
labels. The top's GDS takes the tile's GDS as the layout of all eight tiles.

9. Tile Views
=============

The tile's abstract LEF and its Liberty views at SS, TT and FF are written by
``flow/abstract.tcl``, one corner a session, because a model written with
several corners loaded takes the slow clock-to-output at every corner. The
clock port's driving cell is removed first, so that it is not counted into
every arc. The estimates of the placed tile (``build/rast_tile/estimate/``)
rest on ideal clocks and placement parasitics, and are read by the top's
floorplan and placement only. The views of the routed tile rest on the built
tree and the extracted parasitics, and are read by the top's clock tree,
routing and sign-off. Each occupied layer is blocked over the extent of its shapes.
The top's layout must be made with the LEF that sign-off reads, so the make
rule of the routed views stops when their LEF differs from the estimate. In
run r8 it did: routing raised the obstructions from 136.103 to 136.139 um, so
the top placed in run r9 must take the routed tile's LEF before sign-off.

10. Checks
==========

``scripts/check_floorplan.py`` runs on the newest placed database of a level
(it starts itself again under OpenROAD's Python) and holds it and the flow's settings to the floorplan and scan
targets, as listed in the following table. It exits with 1 on any failure.

==================  =========================================================
Item                Rule
==================  =========================================================
Settings            top routing and supply layers as in the level's limits
Utilization         cells over the core outside macro halos, at most the
                    setting ``utilization_max``
Vt mix              SLVT cells at most 35% of the cells
Keep-outs           no cell within the halo of a macro
Macros              never turned, SRAM pins facing west, SRAMs in the strip
Pins                tile pins south or low on the sides; every top pin on the
                    edge of its row of ``flow/rast.pins``, in the file's
                    order on each edge, and every row naming a pin
Layers              no pin above the top routing layer, supply pins on their
                    layer
Scan                every flop a scan flop on one chain, at most 2,000 flops
                    a chain, one clock a chain
==================  =========================================================

``tests/cases/check_floorplan/rast_tile_wrong_layers.tcl`` sets wrong layers
and a wrong starting utilization. Given as the third argument, it makes the
check fail::

    python3 scripts/check_floorplan.py rast_tile build/rast_tile/placed.odb \
      tests/cases/check_floorplan/rast_tile_wrong_layers.tcl

``tests/cases/check_floorplan/rast_wrong_pins.pins``, a pin order file with an
AXI4-Lite pin marked east, two pins swapped, a missing row and a row that
names no pin, makes the top's check fail when given after the database. CI requires each bad input to
end with status 1 and to print every line of its ``.fails`` list.
