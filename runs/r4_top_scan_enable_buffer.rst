==============================================
Run r4: Top Placed with a Buffered Scan Enable
==============================================

1. Result
=========

The RTL of run r2 was placed again with the flow that now holds ``scan_en``
by case analysis in the ``func`` constraints and reads the tile views of the
smaller tile (56.592 x 137.160 um), which give a 499.068 x 208.170 um die.
The stock ``make top-place`` (four threads) did not finish. Its setup repair
stayed at the first iteration for 21 minutes on one path and was stopped:

::

    Iter | ... |    WNS     |   StTNS   |  EnTNS   | Viol | Worst
      0* | ... | -15471.256 | -157357.0 | -80638.7 |  720 | u_profile_store.u_memory.u_macro/ce_in

The placement stage was then run by hand from the same ``global.odb`` with
one change ahead of ``flow/place.tcl``: the case analysis on ``scan_en`` was
lifted for one ``repair_design``, which buffered the net (1,006 buffers),
and set again before the stage's own repair. Everything else is the stage
script as committed.

The placed figures are given in the following table.

==========================  ===============
Figure                      Value
==========================  ===============
Cells placed                89,498 (11,893 physical)
Cell area placed            13,426 um2
SLVT share                  3.2%
WNS at SS, ideal clocks     -36.1 ps
TNS                         -1,182 ps
Failing endpoints           87
==========================  ===============

The placed top is shown in ``top_placed_r4.png``.

2. Diagnosis
============

``scan_en`` drives 14,861 pins. Held constant, it is skipped by
``repair_design``, so after global placement it is one unbuffered net of
about 36 pF. Its slew is still propagated through the one gate that uses it
combinationally, the scan gate of the profile macro's enable, which gives a
slew of 145,800 ps and the -15.5 ns path above::

    _87291_/Y (AOI21x1)       slew 145800.7    delay    18.9
    place15440/Y (BUFx2)      slew   3836.5    delay 16005.2

The fix belongs to the flow: the net has to be buffered before the case
analysis holds it, or repaired under the ``shift`` constraints. It is not
part of this record's RTL work and the flow files were not changed.

With the net buffered, the top meets the 45 ps margin at placement without any
RTL change. The worst paths left are:

::

    -36.1  u_setup.s16_step_double_reg                -> line[431]_reg
    -34.8  u_walker.u_broadcast.plan_perp[0][5]_reg   -> u_walker.u_broadcast.plan_perp[0][33]_reg
    -33.0  u_walker.u_column_queue.count[18]_reg      -> u_walker.u_broadcast.plan_axial[0][129]_reg
    -28.5  rst_n                                      -> cov_valid
    -21.9  rst_n                                      -> prim_ready

The second and third are the walker's continuation loop and the packer's
column bases, each with a 34-bit add mapped as a chain of majority gates.

The figures before and after are given in the following table.

=====================  ==========  ==========
Figure                 r2          r4
=====================  ==========  ==========
WNS at SS (ps)         -121.2      -36.1
TNS (ps)               -339,198    -1,182
Failing endpoints      6,678       87
=====================  ==========  ==========

3. Not Checked
==============

The hand-run placement stage is not what ``make top-place`` does, so these
figures cannot be rebuilt from the committed flow until the ``scan_en``
buffering is in it. The last stage of the ``scan_en`` tree still shows eight
slews of about 2.3 ns in ``placed_electrical.txt``. Clock trees, routing and
hold were not run, and the tile views are the placement estimates of the
tile's own flow.
