================================
Run r11: Top Global Routing
================================

1. Result
=========

The top's clock-tree database of run r10b (140,535 instances, about 33,500 of
them hold buffers) did not route globally. ``make top-route`` (eight threads)
ran pin access for about 20 minutes and then the router's extra iterations
to remove overflow, 44 of the 200 allowed in about 60 minutes, without
ending. It was stopped. A session of its own then routed the same database
with five extra iterations and congestion allowed, to see where the overflow
lies (three threads, 45 minutes):

::

    Layer   Resource   Demand    Usage   Overflow (H / V / total)
    M2      913226     448063    49.06%  5 / 2 / 6032
    M3      1229879    520750    42.34%  1 / 8 / 921
    M4      992415     509131    51.30%  5 / 1 / 3286
    M5      1040650    235783    22.66%  1 / 4 / 212
    M6      774457     325010    41.97%  4 / 3 / 2483
    M7      770163     26251      3.41%  1 / 3 / 85
    Total   5720790    2064988   36.10%  17 / 21 / 13019

``top_grt_r11.png`` shows the diagnostic database's cells and macros. The
global routes are not part of the DEF that the picture is drawn from, so the
congestion is given by the report above and the windows below.

2. Diagnosis
============

The overflow is in the west half. Counted in 50 x 25 um windows, the worst
are over the coverage FIFO banks in the strip (x 50 to 150 um, y 0 to 75 um,
4,700 of the 13,019) and at the west edge above the strip (x 0 to 50 um, y
125 to 175 um, 1,275), where the scan pins stand. The nets that pass most
often through overflowing cells are the coverage FIFO macro pins (1,788),
``scan_out`` (1,429), the tile operands ``op_*`` (1,034), the sideband delay
line (870), the tile coverage outputs (837) and ``scan_in`` (545).

Three causes follow from that. The eight coverage FIFO banks stand in a
row over 6% to 44% of the core width with all their signal pins on their
west edges, so the channels between them carry the FIFO's write data, the
read data to the output queue and the tiles' coverage on its way to the
collector at once. The 32 tile scan chains each cross the die twice to the
west edge, where the scan pins of all 41 chains share 60% of its height. And
the hold buffers of the skewed tree (run r10) add about 33,500 cells.

3. Next Steps
=============

The clock-gate balancing of ``flow/clock_gates.tcl`` should cut most of the
hold buffers. The coverage FIFO banks need wider channels or pins turned to
the logic, and the scan ports of the tiles should stand nearest their tiles
within the west-edge order. Each change is to be judged at global routing.
Detailed routing, GDS and sign-off of the top were not run in this pass.
