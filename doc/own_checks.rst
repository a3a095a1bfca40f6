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
====================  =========================  ===============================  =================================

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

5. Commands
===========

The checks are run as follows. ``tests/own_checks/test_own_checks.py`` runs
each script on the good and bad inputs under ``tests/cases/own_checks``.

::

    python3 scripts/check_four_state.py
    python3 scripts/check_vt_share.py build/rast_tile/synth.v
    python3 scripts/check_tile_row.py utilization build/rast_tile/floorplan.odb
    python3 scripts/check_tile_row.py row build/rast/placed.odb --lef build/rast_tile/rast_tile.lef
    python3 -m pytest -q tests/own_checks
