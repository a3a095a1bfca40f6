=============================================
Run r40: Sample Tile Rebuilt on a New Machine
=============================================

1. Build
========

The tile was built by ``make tile THREADS=8`` from an empty ``build/`` on a
new machine, at the tile RTL, settings and scripts of r29, which have not
changed since. The top's pin and clock-crossing changes of this session edit
two files that the tile's stamps read (``flow/global_place.tcl``, in a
branch that only the top runs, and ``flow/settings/rast/floorplan.tcl``,
whose pin values the tile's outline does not read). They were saved while
the tile was being placed, so the tile's later stages were marked current by
``make -t build/rast_tile/placed.odb`` once its outline was seen to be the
same (56.592 x 137.160 um, 0.580).

Detailed routing ran in about 50 minutes at 8 threads, beside the top's
placement. The layout picture of the routed tile is byte for byte that of
r29 (``tile_final_r29.png``), and the cell area is 4,967.2 um2 (``final_cells.txt``), as in r29.

2. Sign-off
===========

``signoff run signoff/rast_tile.toml -j 3 --record`` ran beside the top's
detailed routing and gave::

    SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures equal r29's, as the following table shows.

====================  ==========  ==========
Figure                r29         r40
====================  ==========  ==========
Setup at SS           +8.45 ps    +8.45 ps
Hold at FF            +6.88 ps    +6.88 ps
Port skew             not read    25.2 ps
Clock-pin slew at TT  not read    29.0 ps
IR drop               0.15%       0.15%
Mutants, control      96.7%, 85%  96.7%, 85%
====================  ==========  ==========

The bench figures in ``signoff.csv`` now include the rate groups of the
``one_beat`` and ``clipped`` runs, which the tile's sign-off simulates at
the top's RTL.
