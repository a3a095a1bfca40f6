==============================================
Run r19: Tile Repaired and Rerouted, Sign-off
==============================================

1. Result
=========

The routed tile of r18 (hold -17.0 ps at FF, 193 endpoints) was taken
through the routed repair with its full reroute (``make tile-eco``, eight
threads, commit 0489d4b), then fill, GDS and views (four threads), and
``signoff run signoff/rast_tile.toml -j 4``. Its views are those that the
top reads from this run on.

================================  ==========  ==========
Figure                            r18         r19
================================  ==========  ==========
Hold repair buffers               none        1,520
Cell area (um2)                   4,865.2     4,976.0
Wire length (um)                  241,380     253,490
Router markers after the passes   0           10
Setup WNS, final (ps)             +7.1        +3.0
Hold WNS at FF, final (ps)        -17.0       +5.2
Power, workload at TT (mW)        13.89       14.00
================================  ==========  ==========

The repair found 1,248 endpoints below its 15 ps margin and inserted 1,520
``BUFx2`` cells (2.3% of the cell area). Legalization moved cells by up to
30.6 um and added 5% of half-perimeter wire length. The new global routing
ended without overflow. The detailed router's markers over its 12 passes
went from 20,204 after the first to 12, 10 and 10 in the last three. The tile after fill is shown in
``tile_final_r19.png``.

2. Sign-off
===========

The verdict was SIGNOFF FAIL, with 20 checks passed. Hold and setup are met
in both modes at every corner, and DRC found nothing in the 36 of 84
windows it ran. Slack, DRC and electrical failed only on their stale
pending rows, and the record check failed on the hold slack, which the
repair moved.

====================  ========  =============================================
Check                 Verdict   Figure
====================  ========  =============================================
routing               OPEN      10 markers: six M3 shorts and four M3 spacing
                                faults, five shorts to VSS
lvs                   OPEN      1 short of VSS with ``clk``, ``net10072``
                                and ``net10150``
clocks                OPEN      port skew 50.7 ps (45.5 allowed), 2 of 416
                                port registers; clock slew 86.3 ps at TT on
                                two pins (60 allowed)
slack                 FAIL      no miss; stale pending row
drc                   FAIL      no miss; stale pending row
electrical            FAIL      no miss; stale pending row
record                FAIL      hold slack +5.2 ps against -25.3 ps
====================  ========  =============================================

The pending rows were then set to this run's misses, and the run was
repeated with ``--record`` (section 4).

3. Diagnosis
============

The 1,520 hold buffers, 15 ps of margin against a 17 ps miss, made the
reroute harder than r18's. The markers were still falling when the 12
passes ran out, so the repair's reroute now runs up to 20 passes. A run
with 20 passes was started and did not finish in the session.
The clock-pin slew and port skew are the leaf-level misses of r8 again, now
on a product multiplier leaf and the ``input_uy`` port registers.

4. Record Run
=============

With the pending rows set to the misses above, ``signoff run
signoff/rast_tile.toml -j 4 --record`` gave SIGNOFF OPEN: 23 checks passed,
among them slack, DRC, electrical, IR and gate-level simulation, and
routing, LVS and clocks stand open under their rows. The run rewrote the
tile's rows of ``runs/signoff.csv`` with this run's figures (setup +3.0 ps,
hold +5.2 ps, 14.00 mW, 253,489 um of wire).

5. Own Checks
=============

The project's own checks were run on the final tile of r19. The clock-tree
report (``make clock-report-tile``, extracted parasitics at SS) and the scan
shift simulation (``make scan-shift-tile``) both pass::

    Clock  Sinks        Count   Min (ps)  Mean (ps)   Max (ps)  Skew (ps)
    clk    registers     2269      194.5      261.9      292.9       98.4

    PASS scan_shift 4 chains, 2269 flops, longest 568, 632 shift cycles

Flat timing across both levels was not run, since the top has no final
database yet.
