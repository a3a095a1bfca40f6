=====================================
Run r8: Tile Clock Tree and Routing
=====================================

1. Result
=========

The tile was taken from synthesis through detailed routing by ``make tile``
(six threads), on the outline that the corrected outline script gives:
56.592 x 137.160 um, 57.97% utilization at the floorplan. Three attempts
decided the settings. Each was judged at global routing, and only the last
was routed in detail, filled, extracted and streamed to GDS.

=================================  ==========  ==========  ==========
Figure                             r8a         r8b         r8c
=================================  ==========  ==========  ==========
Minimum input budget (ps)          0           25          25
Pins spread over the region        no          no          yes
Placed WNS at SS (ps)              -4.9        -4.9        -5.3
WNS after the tree (ps)            +0.1        -0.8        +1.3
Register clock skew (ps)           172         98          67
Hold buffers, func / shift         2,762/467   974/1,189   969/1,415
Global route overflow              7,165       1,076       0
Setup WNS at global route (ps)     n/r         n/r         -0.0
Hold WNS at global route, FF (ps)  n/r         n/r         -19.1
=================================  ==========  ==========  ==========

The routed r8c is given in the following table, at SS for setup and FF for
hold, with the parasitics that OpenRCX extracted (``final_timing.txt``).

=================================  ==============
Figure                             r8c, routed
=================================  ==============
Setup WNS / TNS (ps)               +6.7 / 0
Hold WNS / TNS (ps)                -25.3 / -3,778
Hold failing endpoints             369
Router markers after 12 passes     221
Wire length (um)                   256,821
Vias                               503,770
Utilization with repair buffers    68%
GDS cells, top-level pin labels    171, 423
=================================  ==============

The skew of r8c is the figure of ``scripts/clock_tree.tcl`` on the clock-tree
database (insertion 218.6 to 285.2 ps at SS).

2. Diagnosis
============

In r8a all overflow lay in the bottom 30 um of the tile, where 3,000 of the
3,229 hold buffers stood. The tile's inputs had a minimum budget of 0 against
the mean clock arrival, and the input registers sit on the latest clock-gate
subtree (294 ps against a mean near 200 ps), so nearly every input bit needed
two hold buffers at the pins. Every tile input leaves a register of the top,
so a minimum of 25 ps (the clock-to-output of ``SDFHx1`` at FF, less the
early derate) is now the budget, and the top's own hold check holds it. The
tree's clusters were cut from 20 flops within 25 um to 12 within 15 um.

The overflow of r8b sat in the south-west corner, x below 20 um and y below
15 um. The pin placer had packed 295 of the 421 pins there::

    S0 74, S10 104, W0 34, W4 42, W8 41 pins   (south edge by 10 um, west by 4 um)
    S30 21, S40 1, S50 2 pins

The pins now get a minimum spacing that spreads them over the whole region
(0.13 um, 541 slots), and r8c routed globally without overflow. Its first
global route ended with an overflow of 1, which 200 congestion iterations
removed.

Hold is no longer repaired at global routing: in r8c that repair had not
ended its first pass after 27 minutes, so the hold misses of -19.1 ps at FF
that the routes bring are left to a later repair on the routed database.

The router's markers after 12 passes are shorts (58), end-of-line keep-outs
(86), spacing and cut-spacing faults, spread over M2 to M5. A first detailed
route of the same database had stood at 157 markers over its last passes,
about six minutes each, and was stopped after 17 passes. The routed tile is
shown in ``tile_routed_r8.png``.

3. Not Checked
==============

Hold was not repaired after the tree, so the 369 hold misses at FF are open
until a repair on the routed database is scripted. The router's 221 markers
are open. The LEF of the routed tile differs from the estimate that the top
was placed with (obstructions to 136.139 instead of 136.103 um), which the
make rule caught. The views that the top reads in run r10 are those of the
clock-tree database. The sign-off run of this database is recorded in
``signoff_r8.rst``.
