=====================================
Run r0: First Synthesis of Both Levels
=====================================

1. Result
=========

Both levels were synthesized with ``flow/synth.tcl`` (Yosys with
``read_slang``, ASAP7 SS Liberty, Kogge-Stone adders, ABC speed script). The
tile's SRAM-free logic and the top with the tiles and macros as black boxes
give the counts below, against the plan's estimates.

===========  ==========  ==========  ========  ==========  ===========
Level        Cells       Logic       Flops     Area (um2)  Plan
===========  ==========  ==========  ========  ==========  ===========
rast_tile    36,174      33,898      2,269     4,367       26,000
rast         86,789      71,945      14,789    11,786      16,000
===========  ==========  ==========  ========  ==========  ===========

The tile's first synthesis gave 49,623 cells with the hierarchy kept and
LVT and SLVT mixed. Flattening and LVT alone gave the 36,174 above, which the
placed tile of run r1 uses.

2. Cause
========

The tile is 1.4 times the plan. Its 64 index sums, 32 lookups of 32 weights
and 16 Booth products are the function itself, so the lever is
``PIXELS_PER_STAMP``. Setting it to 2 would halve the sample datapath and
bring the tile near 26,000 cells, at half the pixel rate, with a 1x2 stamp
whose geometry, walk and word format are not yet specified. It stays at 4
in this run, and the choice is open.

The top is 5.4 times the plan. In the unit synthesis before integration, line
setup mapped to about 55,000 cells (twelve wide Booth products of about 3,500
cells each) and the walker to 29,199 (the per-slot sums of its broadcast
stage hold 16,043). In this run setup has ten products and about 30,000 cells
in them. Both units are being reduced; the top will still exceed the limit's
1.5 times 32,000 logic cells, and the size check is expected to fail until a
later change of the setup arithmetic.

3. Not run
==========

Timing was not judged at this stage. The top's count comes from RTL that
still held uncommitted area changes of line setup, so it will be measured
again on the committed RTL.
