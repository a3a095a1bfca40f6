===========================================
Runs r6 and r7: Top Mapped by One ABC Pass
===========================================

1. Result
=========

Run r5 pointed at the top's technology mapping. The flow maps the flattened
top in one ABC run with the ``speed`` script: a first mapping (``&dch``,
``&nf``) followed by five rounds of ``&syn2``, ``&if -g``, ``&synch2`` and
``&nf``. These two runs test the first mapping alone, followed by the same
buffering and sizing as the script's end::

    &get -n; &st; &dch; &nf; &put; buffer -c; topo; stime -c; upsize -c; dnsize -c

Run r6 synthesized the walker change of r5 (commit 7e0a7a1) this way and
run r7 the unchanged RTL. Everything else was the committed synthesis
script. The floorplan, power grid and global placement scripts were run by
hand on each netlist in a build folder of its own, and the placement stage
as in run r4, with ``scan_en`` buffered first. Both netlists pass the outline
script's strip limit (0.460 and 0.449 against 0.50).

The figures of the four runs on this flow are given in the following table.

==========================  ========  ========  ========  ========
Figure                      r4        r5        r6        r7
==========================  ========  ========  ========  ========
RTL                         r2        walker    walker    r2
ABC script                  speed     speed     one pass  one pass
Mapped WNS, no wires (ps)   -124.5    -219.7    +67.9     -101.5
Placed WNS (ps)             -36.1     -383.1    -4.5      -32.6
Placed TNS (ps)             -1,182    -18,211   -10.7     -45.1
Failing endpoints           87        511       4         9
Cells placed                89,498    89,518    78,236    79,356
Cell area placed (um2)      13,426    13,602    12,655    12,560
SLVT share                  3.2%      3.0%      0.1%      1.5%
==========================  ========  ========  ========  ========

2. Diagnosis
============

The single mapping pass is both faster and smaller: with the same RTL, run
r7 has 10,142 fewer cells than r4 and its TNS is 26 times smaller. The five
extra rounds of the ``speed`` script restructure the flattened top and leave
wide adds as chains of majority gates, and the area recovery after them
relaxes every path to the one worst path of the whole top.

The worst paths of r6 are in the walker's broadcast and segment stages::

    -4.5  u_walker.segment_slot_select[18]_reg    -> st_axial[202]_reg
    -1.0  u_walker.u_segment.plan_back_four[2]_reg -> u_walker.segment_axial[43]_reg

The worst path of r7 is the port path from ``rst_n`` through the reset gate
of ``prim_ready``, and the worst core path is in the broadcast stage::

    -32.6  rst_n                                        -> prim_ready
     -5.2  u_walker.u_broadcast.plan_unit_minor[4]_reg  -> st_axial[172]_reg

On core paths the walker change gains little once the mapping is sound
(-4.5 ps against -5.2 ps), and it costs 596 flops. It stays reverted. The
change that closes the top is in the flow: the top's ABC script, and the
buffering of ``scan_en`` of run r4. Neither was made here, because the flow
files belong to another work stream.

3. Not Checked
==============

Neither run can be rebuilt from the committed flow, since both use a
different ABC script and a hand-run placement stage. The ``rst_n`` port path
moved between -32.6 ps and +0.6 ps with placement alone and was not
studied. Clock trees, routing and hold were not run.
