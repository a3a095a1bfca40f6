=========================================
Run r5: Walker Column-Base Stage, Placed
=========================================

1. Result
=========

In run r4 the walker's worst paths were the packer's column bases and the
continuation loop of the broadcast stage, each a three-term sum with a select
in front. The change tried here moved that work into a stage of its own:

1. The packer only decides the beat and passes the window bases on.
2. A new segment stage (``rast_walker_segment``) forms each column base from
   one carry-save row and one add, keeps the continuation of a partly used
   column in its own register, and registers the eight slot offsets.
3. The broadcast stage is one select and one add a slot.
4. Axial sums are full 45-bit adds instead of a 31-bit add followed by a carry
   add into the high bits, which synthesis had turned into two carry chains
   in series.
5. The column generator walks the band's first row and end with the centre
   row, so its clip needs no add ahead of the compares.

The walker unit tests (five cases, no bubble on short and CAD lines) and the
top testbench (15 items, 7.965 stamps per clock) passed, and so did the model
tests. The top was then synthesized by ``make top-global`` and placed as in
run r4, with ``scan_en`` buffered ahead of the stage script.

The figures before and after are given in the following table.

==========================  ==========  ==========
Figure                      r4          r5
==========================  ==========  ==========
ABC delay of ``rast`` (ps)  948.6       1032.7
Mapped WNS, no wires (ps)   -124.5      -219.7
Placed WNS (ps)             -36.1       -383.1
Placed TNS (ps)             -1,182      -18,211
Failing endpoints           87          511
Flops                       14,797      15,393
==========================  ==========  ==========

2. Diagnosis
============

The change made placed timing worse, so it was reverted. The worst paths of
r5:

::

    -383.1  aresetn                                         -> axi_awready
    -150.6  u_walker.u_segment.plan_unit_major[3]_reg       -> u_walker.segment_perp_step[96]_reg
    -148.2  u_walker.u_line_queue.load_select[0]_reg        -> u_walker.u_column_gen.step_difference[28]_reg
    -141.7  u_walker.u_segment.segment_partial_select[1]_reg -> u_walker.segment_perp[101]_reg

The AXI4-Lite ready paths come from placement: the reset gate of the ready
outputs landed far from the west pins, with slews of 246 ps and 252 ps on
two of its wires. The core paths come from mapping. The flow maps the
flattened top in one ABC run with the ``speed`` script, whose area recovery
keeps only the delay of the single worst path, so every other path is
relaxed up to it, and whose five restructuring rounds map wide adds as
chains of majority gates. A 34-bit add that maps to 373 ps alone takes about
850 ps inside the top. The new stages are each shallower when mapped alone
(segment 673 ps, broadcast 629 ps, column generator 712 ps, against 906 ps
for the old packer and 793 ps for the old broadcast stage), but the
flattened top came out deeper.

The same RTL mapped with the first pass of that script only (``&dch``,
``&nf``, then the buffering and sizing) gives 761 ps in ABC and a mapped WNS
of +67.9 ps with no failing endpoint, against -101.5 ps for the unchanged
RTL. The walker change is therefore worth trying again once the top's ABC
script changes. That script belongs to the flow and was not changed here.

3. Not Checked
==============

The mapped figures are OpenSTA on the synthesized netlist with no wires. The
placement stage was run by hand as in r4, so the figures cannot be rebuilt
from the committed flow. Clock trees, routing and hold were not run.
