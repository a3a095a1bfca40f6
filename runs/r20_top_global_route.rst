=============================================
Run r20: Top Global Routing and Its Repair
=============================================

1. Result
=========

The top's clock-tree database of r16 was taken through the global-route
stage four times (``make top-grt TOP_TREE_VIEWS=cts``, eight threads). The
first three stopped in the slew repair, and the fourth was still in its
setup repair when the session's runs ended, so no ``grt.odb`` was written.

=======  =========  ================  ==============================================
Run      Commit     Global routing    End
=======  =========  ================  ==============================================
r20a     8938132    0 overflow        DPL-0036 in repair_design, ``wire54577``
r20b     59f5def    0 overflow        the same, with a wider reach in the flow's
                                      own legalizations
r20c     ac9c3f1    0 overflow        DPL-0036, ``wire54577`` and ``wire54584``,
                                      after a die-wide legalization first
r20d     3b12470    0 overflow, 46    slew repair through in two passes; setup
                    min               repair on 1,547 endpoints not ended
=======  =========  ================  ==============================================

The clocks of r20c and r20d route on M4 to M7. Their global routing ended
without overflow in 51 and 46 minutes::

    Layer  Resource  Demand   Usage   Overflow
    M2     1369957   548337   40.03%  0
    M3     1797977   604947   33.65%  0
    M4     1457159   557611   38.27%  0
    M5     1496433   236612   15.81%  0
    M6     1093972   312687   28.58%  0
    M7     1098092    17289    1.57%  0

2. Diagnosis
============

Against global routes the resizer legalizes each buffer that it inserts,
at the default reach of 500 sites by 100 rows, whatever reach the script's
own legalizations use::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire54577
    [INFO DPL-0035]  wire54584
    [ERROR DPL-0036] Detailed placement failed.

``wire54577`` is a ``BUFx16f`` long-wire repeater at (186.6, 61.3) um,
inside a tile, whose rows are cut. A trial of the slew repair after a short
global routing (two congestion iterations) placed it without error, which
is why the die-wide legalization before the repair was first taken for the
fix (r20c). The stage now catches this one error, legalizes with a
die-wide reach inside an incremental route and runs the repair again. In
r20d the second pass ended the slew repair with 97 cells resized and 57
buffers inserted::

    repair_design pass 1 stopped in its own legalization: DPL-0036
        final |     +0.0% |      97 |      57 |            81 |         0

The setup repair that follows then found 1,547 endpoints below zero against
the global routes (145 after the clock tree of r16) and had not ended its
first iteration after 25 minutes.

3. Not Run
==========

No top detailed routing, repair, GDS or sign-off was reached. The setup
miss against the global routes was not read path by path.
