=============================================
Run r15: Tile Rerouted with the Shift Fix
=============================================

1. Result
=========

The tile of run r8 was taken again from its clock tree (``make tile-views``,
four threads), after two flow changes: the shift-mode hold session now
estimates clock wires on M5 as the clock-tree stage does, and a repair stage
(``flow/eco.tcl``) runs on the routed database before fill. Placement and
pins are those of r8, so the tile's LEF is unchanged.

================================  ==========  ==========
Figure                            r8          r15
================================  ==========  ==========
Hold buffers, func mode           969         1,133
Hold buffers, shift mode          1,415       26
Setup WNS at global route (ps)    n/r         +0.1
Router markers after the passes   221         0
Setup WNS, routed (ps)            +6.7        +6.9
Hold WNS at FF, routed (ps)       -25.3       -30.5
Hold endpoints, routed            369         437
================================  ==========  ==========

The routed database is shown in ``tile_routed_r15.png``. The detailed
router's markers fell over its passes as follows: 18,051,
6,313, 6,173, 1,155, 462, 185, 51, 16, 6 and 0.

2. Diagnosis
============

With the platform's clock wire resistance in the shift session, the gated
subtrees drifted apart and 1,415 shift paths were repaired for hold that the
clock-tree stage did not see. With the M5 estimate 26 remained. The 1,389
cells fewer in the south-west, where r8's markers lay over a dense cluster
of the profile lookup's OAI22 and OR cells, let the router finish clean.

The first run of the repair stage inserted 468 hold buffers for 850
endpoints (8 ps margin) and then stopped in the detailed router with a
segmentation fault after ``checkConnectivity break, net scan_out[0]``. The
incremental global router had moved the guides of nets that the repair did
not touch, to make room, and kept their old wires, which the new guides no
longer covered. A second run compared every net's guides before and after
the incremental route, to remove the wires of the nets whose guides
changed. No net's guides had changed, so that diagnosis was wrong, and the
comparison was taken out of the stage again. The detailed router then ran without the crash but ended
its first pass with 1,121,241 markers, where routing from scratch started at
18,051, and the run was stopped. Keeping the untouched wires does not work
as written. Removing every signal wire and routing again from the new
guides is the next attempt.

3. Not Run
==========

Fill, GDS, views and sign-off of this tile were not reached in this run.
