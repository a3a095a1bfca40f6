==============================
Helenor-RAST Own Design Checks
==============================

1. Checks
=========

The ``signoff`` command does not measure the targets below, so the project
checks them with short scripts of its own. Each script ends with one line,
``PASS name`` or ``FAIL name`` followed by the figure, and exits non-zero on a
failure. An input that is missing or cannot be parsed, a missing tool and a
compile error are failures as well.

The checks and their inputs are listed in the following table.

====================  =========================  ===============================  =================================
Check                 Target                     Script                           Input
====================  =========================  ===============================  =================================
``four_state``        No unknown control output  ``scripts/check_four_state.py``  RTL of ``design.json`` and the
                      after reset                                                 macro models
``vt_share``          SLVT at most 35% of cells  ``scripts/check_vt_share.py``    Verilog netlist, DEF or cell list
                      at each level                                               of one level
``tile_row``          Eight tiles in one row,    ``scripts/check_tile_row.py``    DEF or database of the top, tile
                      channels at most 10 um     ``row``                          LEF
``tile_utilization``  Starting utilization 58%   ``scripts/check_tile_row.py``    Floorplan DEF or database of the
                      within 0.5 points          ``utilization``                  tile, kit LEF
``flat_timing``       Setup at SS and hold at    ``scripts/flat_timing.py`` and   Netlists and SPEF of both levels
                      FF across the hierarchy    ``scripts/flat_timing.tcl``
``scan_shift``        Every chain shifts,        ``scripts/scan_shift.py``        Netlist of one level, with the
                      exactly at its length                                       tile netlist at the top
``clock_tree``        Insertion delay and skew   ``scripts/clock_tree.tcl``       Database after the clock tree,
                      of every clock, no                                          tile timing view at the top
                      unclocked register
``bumps``             Sign-off's feed points     ``scripts/check_bumps.py``       Committed feed points, and those
                      are those of the top's                                      generated again from the top's
                      grid                                                        power grid by ``flow/bumps.tcl``
``top_floorplan``     Floorplan and scan         ``scripts/check_floorplan.py``   Placed database of the top, pin
                      targets, pins on their                                      order file
                      edges in order
====================  =========================  ===============================  =================================

``flat_timing``, ``scan_shift`` and ``clock_tree`` read the final views of a
level, which exist only after routing. Before that they can be run on
stand-ins of the placed or clock-tree stage, as given in section 8.

2. Four-State Simulation
========================

The testbench ``tests/four_state/four_state_tb.sv`` runs the top ``rast`` in
Icarus (``iverilog -g2012``, version 13 or later) for 3,000 ``clk`` cycles. No
register has an initial value, and every data input is unknown while its valid
is low. ``clk`` is 909 ps and ``aclk`` rises at every other ``clk`` edge. Both
resets start asserted and last their minimum lengths, 8 ``clk`` cycles for
``rst_n`` and 4 ``aclk`` cycles for ``aresetn``. ``scan_en`` and ``scan_in``
are held at 0, and ``cov_ready`` is high in 9 of every 16 cycles. The traffic
is one write to ``COMMIT``, one read of ``ID`` and two primitives.

From the release of the resets the outputs are sampled at every ``clk`` edge
and 300 ps after it. The signals checked are listed in the following table.

=======================================================  ==============================
Signals                                                  Checked
=======================================================  ==============================
``cov_valid``, ``prim_ready``                            Always
``axi_awready``, ``axi_wready``, ``axi_bvalid``,         Always
``axi_arready``, ``axi_rvalid``
``cov_last``, ``cov_mask``                               While ``cov_valid`` is high
``axi_bresp``                                            While ``axi_bvalid`` is high
``axi_rresp``                                            While ``axi_rvalid`` is high
=======================================================  ==============================

The run fails at the first unknown or high-impedance value, with the signal
and the time. It also fails when the write, the read or the last word of
either line does not complete, and when an RTL assertion reports an error.
Icarus has no ``$past``, so the assertions of the collector and the output
queue keep their own one-clock copies of the signals they compare.

3. Vt Share
===========

Cells are counted by their ASAP7 flavour suffix (``_L``, ``_R``, ``_SL`` and
``_SRAM``). Tap, filler and decap cells and every macro are left out. A
Verilog netlist is counted from its top module down, each submodule once per
instance. An unmapped cell fails the check.

4. Tile Row and Starting Utilization
====================================

The row check takes every ``rast_tile`` instance of the top DEF with its size
from the tile LEF, and requires eight of them with equal bottom and top edges.
Each gap between neighbours must lie between 0 and 10 um.

The starting utilization is the area of the standard cells of the floorplan
stage, taps left out, over the area of the rows. Cell and site sizes come from
the kit's LEF files under ``$FLOW_HOME/platforms/asap7/lef``. A database is
first written out as DEF by OpenROAD.

4.1 Bump Feed Points
--------------------

Sign-off reads the supply feed points from the committed file
``signoff/rast.bumps.toml``, which ``flow/bumps.tcl`` generates from the top's
power database (``make top-bumps``). ``make bumps`` generates them again from
the current ``pdn.odb`` of the top into ``build/own_checks`` and compares the
two files point by point; a point missing from either side fails. The check
was added after the committed file was found to date from an earlier, smaller
outline (no bump east of 459 um on a 540.5 um die), which had made run r22's
IR figure 10.6% instead of 6.1%. That stale file is one of its bad inputs.

5. Flat Timing
==============

5.1 Run
-------

``scripts/flat_timing.tcl`` times the top and all eight tiles as one netlist
in OpenSTA (``sta``). The tile netlist and the top netlist are read and linked
flat. The top's SPEF is read once, and the tile's SPEF once for each copy with
``read_spef -path u_tile_N``. A session loads the standard-cell Liberty of one
corner (``kit_liberty`` of ``flow/kit.tcl``) and the SRAM views, and reads
``constraints/rast.func.sdc``. Setup is timed at SS and hold at FF, each in a
session of its own. ``scripts/flat_timing.py`` runs both sessions and prints
the verdict. Clocks are propagated, and ``::clock_tree_built`` is set before
the SDC is read, so that the port budgets count from the built tree. The
stand-ins of the placed stage are timed with ideal clocks.

The inputs are given in the following table.

=================  ===============================  ============================
Input              Path in ``make flat-timing``     Option
=================  ===============================  ============================
Top netlist        ``build/rast/final.v``           ``--top-netlist``
Tile netlist       ``build/rast_tile/final.v``      ``--tile-netlist``
Top parasitics     ``build/rast/final.spef``        ``--top-spef``
Tile parasitics    ``build/rast_tile/final.spef``   ``--tile-spef``
Constraints        ``constraints/rast.func.sdc``    ``--sdc``
Allowed slack      0 ps (``FLAT_MARGIN``)           ``--margin``
=================  ===============================  ============================

5.2 Results
-----------

Each session prints WNS, TNS and the count of failing endpoints, the worst
slack of the paths into the tiles and of those out of them, and the 20 worst
paths with the level of each start and end point (``top`` or ``u_tile_N``). A
path between two tiles, or between a tile and the top, crosses the tile edge.
The full report of the worst paths is written to
``build/own_checks/flat_timing/setup_paths.txt`` and ``hold_paths.txt``. For
a run record, each session also prints the lines ``FIGURE flat_setup_wns_ps``,
``_tns_ps``, ``_failing_endpoints``, ``_into_tiles_wns_ps`` and
``_out_of_tiles_wns_ps`` with their values, and the same with ``flat_hold_``.

The run fails in the cases listed in the following table.

================================================  ================================
Case                                              Message
================================================  ================================
Input file missing                                ``FILE not found``
Driver with no parasitics, or with some pins      ``N unannotated and M partially
not annotated                                     annotated drivers``
Unconstrained endpoint, register with no clock,   first line of ``check_setup``
combinational loop
WNS below minus the allowed slack                 the figures and the margin
No verdict from ``sta``, or a time-out            ``sta stopped``
================================================  ================================

A driver whose net has no load is not counted as unannotated, because
extraction writes no such net. The number of those drivers is printed.

5.3 Limits
----------

The shift mode and the TT corner are not timed. One SPEF for each level
serves both corners, because the kit's extraction rules have one corner.
Crosstalk is not analysed. The tile's Liberty view is not compared with the
flat result, so a difference between the tile's budgets and the top's routes
shows only as a flat path that misses.

6. Scan Shift
=============

6.1 Trace
---------

``scripts/scan_shift.py`` first traces every chain in the netlist of a level.
From ``scan_in[i]`` it follows the net through buffers, inverters and tile
edges to the ``SI`` pin of the next scan flop, then from that flop's ``QN``
onwards, until it reaches ``scan_out[i]``. Exactly one ``SI`` pin or scan
output must be reached at each step. The number of flops is the chain length.
The parity of the chain is the number of inversions, one for every ``SDFH``
flop (which has only ``QN``) and one for every inverter. Buffers and inverters
are recognized from the kit's cell models.

Each chain flop must be clocked from a top clock port through buffers,
inverters and clock gates, with one clock a chain. Its ``SE`` pin and the
``SE`` pin of every clock gate on its clock path must be driven by
``scan_en``. Every flop and latch of the level must be on a chain.

6.2 Simulation
--------------

The chains are then shifted in Icarus, with the kit's cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. Only RVT models are shipped,
so each LVT and SLVT cell is simulated by the RVT model of the same function.
At the top the tile netlist is linked in, so that each tile chain is flushed
from its own pin pair, and the SRAMs are the models in ``rtl/models``. The
settings are given in the following table.

==========================  ==================================================
Item                        Value
==========================  ==================================================
``scan_en``                 1 throughout
Other inputs                0
Clocks                      every clock of a chain, 10 ns period, in phase
Pattern                     random bits for each ``scan_in``, fixed seed
Cycles                      longest chain plus 64
Flop output delay           20 ps
==========================  ==================================================

A zero-delay clock tree would race the data, so every flop output is delayed
by 20 ps in a wrapper around the kit model. ``scan_out[i]`` is sampled before
each rising edge. From cycle L on, where L is the traced length of the chain,
it must equal the bit applied to ``scan_in[i]`` L cycles earlier, inverted when
the parity is odd. A chain of any other length fails with a mismatch.

The top at global placement, with 32,949 flops on 41 chains (longest 1,806),
took 25 minutes and 6.9 GB in one run. Flat timing of the same stand-ins took
about a minute and 2.5 GB a corner.

6.3 Failures and limits
-----------------------

The run fails on an unknown or wrong bit at any compared cycle, a chain that
forks, ends or cannot be traced, a chain that ends at another scan output, a
flop or clock gate whose ``SE`` is not driven by ``scan_en``, a flop off every
chain, a cell without a kit model, a netlist that cannot be parsed, a compile
error and a simulation that does not finish.

Capture is not simulated, and shift timing is left to the ``shift`` mode of
sign-off. The functional logic runs with unknown values, which the shift does
not read.

7. Clock Tree
=============

7.1 Run
-------

``scripts/clock_tree.tcl`` runs in OpenROAD on a level's database after the
clock tree: ``cts.odb`` with placement parasitics, or ``final.odb`` with
``final.spef``. It reads the level's ``func`` constraints, propagates every
clock and removes the constraints' derates, so that the figures are nominal at
SS. For each clock it takes the clock pins of the registers, of the SRAMs and
of the tiles. A tile's registers are counted at its clock pin plus the
``min_clock_tree_path`` (early) and ``max_clock_tree_path`` (late) latency of
the tile's SS timing view. A view written before the tile's tree has no such
latency, which a note reports.

7.2 Results
-----------

One row is printed for each clock and group of sinks, and one for all of them.
The columns are given in the following table.

==========  ===========================================================
Column      Meaning
==========  ===========================================================
Count       clock pins reached
Min         earliest arrival
Mean        mean of the latest arrival at each pin
Max         latest arrival
Skew        Max minus Min
==========  ===========================================================

The figures are printed for each clock as ``FIGURE clock_clk_insertion_min_ps``,
``_mean_ps``, ``_max_ps`` and ``FIGURE clock_clk_skew_ps``. The run fails on a
missing input, a clock missing from the constraints, a clock that reaches no
register, and a register clock pin that no clock reaches.

7.3 Limits
----------

No skew limit is applied, because sign-off judges the skew of each level's own
registers. The skew shown is the spread of all arrivals of a clock, not the
skew between launching and capturing registers. Clock slew and the skew inside
a tile are not reported.

8. Commands
===========

The checks are run as follows. ``tests/own_checks/`` runs each script on the
good and bad inputs under ``tests/cases/own_checks``, ``tests/cases/flat_timing``,
``tests/cases/scan_shift`` and ``tests/cases/clock_tree``.

::

    python3 scripts/check_four_state.py
    python3 scripts/check_vt_share.py build/rast_tile/synth.v
    python3 scripts/check_tile_row.py utilization build/rast_tile/floorplan.odb
    python3 scripts/check_tile_row.py row build/rast/placed.odb --lef build/rast_tile/rast_tile.lef
    make flat-timing
    make scan-shift
    make clock-report
    make bumps
    python3 -m pytest -q tests/own_checks

``make own-checks`` runs them all in turn, from ``make four-state``,
``make vt-share`` (the final DEF of each level), ``make tile-utilization`` and
``make tile-row`` (the top's final database) and ``make bumps`` to the three
below, and fails if
any one of them failed. ``make signoff`` calls it after the ``signoff`` runs.

``make scan-shift`` and ``make clock-report`` run the tile and then the top
(targets ``-tile`` and ``-top``). With ``OWN_STAGE=placed`` the checks read a
netlist and placement parasitics that ``scripts/stage_views.tcl`` writes from
``placed.odb`` into ``build/own_checks/placed/``, and ``make clock-report
OWN_STAGE=cts`` reads ``cts.odb``. ``OWN_FROM`` names another build folder to
read the levels from.
