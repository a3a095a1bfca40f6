=====================================
Sign-off of the Routed Tile (Run r8)
=====================================

1. Result
=========

``signoff run signoff/rast_tile.toml`` was run on the routed tile of run r8
(``final.odb``, ``final.gds``, ``synth.v``) in both modes. The verdict was
SIGNOFF FAIL, and the misses below were then entered in ``signoff/pending``.
The run was repeated with ``--record``, with the same result, and once more
with the pending rows in place, which gave SIGNOFF OPEN: 20 checks passed
(the record check among them) and the seven listed misses stand open.
Nineteen checks passed, among them equivalence, crossings, corners,
parasitics, power, IR drop, the bench on the final netlist's level, coverage
and mutants. The figures of the run are in ``runs/signoff.csv``.

==================  ========  ==============================================
Check               Verdict   Miss
==================  ========  ==============================================
gatesim             FAIL      22 of 22 runs; see below
routing             FAIL      221 router markers
drc                 FAIL      24 spacing faults on M4, M5, V4 and V5
lvs                 FAIL      25 shorts, at the router's markers
slack               FAIL      hold -25.3 ps at FF, 368 of 4,545 endpoints
clocks              FAIL      port skew 47.1 ps (45.5 allowed), clock slew
                              90.6 ps at TT on two flops (60 allowed)
electrical          FAIL      10 pins at up to 334.5 ps slew (320 allowed)
==================  ========  ==============================================

The main figures are given in the following table.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack                +0.5 ps
Hold slack                 -25.3 ps
Power (workload, TT)       14.04 mW
Static IR drop             0.15% (1.03 mV) on VSS
Cell area                  4,956.5 um2
Die area                   7,762.2 um2
Wire length                256,821 um
=========================  ==============

2. Diagnosis
============

Every gate-level run fails the same way, from the all-ones start and the
second random start::

    %Error: rast_walker_column_gen.sv:346: Assertion failed in
    rast_tb.dut.u_walker.u_column_gen: line record perp outside (-2 unit_major, 0]

The assertion is in the walker, which the tile's gate-level runs simulate as
RTL. It is enabled by the registered core reset, which holds its random start
value until the first clock edge, so it judges the walker's unreset state at
that edge. The tile's netlist is not implicated, and the assertions need an
enable that starts known before the check is repeated.

The routing, DRC and LVS misses lie at the router's markers, all in the
south-west pin region below 20 um, where the tile's inputs enter. The hold
misses are those that global routing brought and that no stage repairs yet.
The port-skew miss is one input register, 1.6 ps over.

3. Not Checked
==============

The top was not signed off in this pass: its global routing did not converge
(run r11).
