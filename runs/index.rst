==================
Helenor-RAST Runs
==================

1. Run Table
============

Every run that decided something is listed below, with the stage it reached.
Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and the clock
uncertainty of the limits. Placement runs use ideal clocks. n/r marks a figure that was not recorded.

=====  ===========  ===================  ==========  ========  ==========  ========  =====  ===========
Run    Level        Stage reached        WNS (ps)    TNS (ps)  Hold (ps)   Overflow  DRC    Area (um2)
=====  ===========  ===================  ==========  ========  ==========  ========  =====  ===========
r0     both         synthesis            n/a         n/a       n/a         n/a       n/a    4,367 (tile)
r1     rast_tile    detailed placement   -5.0        -89.4     not run     not run   n/a    4,630
r2     rast         detailed placement   -121.2      -339,198  not run     not run   n/a    13,170
r3     rast         detailed placement   -163.6      -595,499  not run     not run   n/a    n/r
r4     rast         detailed placement   -36.1       -1,182    not run     not run   n/a    13,426
r5     rast         detailed placement   -383.1      -18,211   not run     not run   n/a    13,602
r6     rast         detailed placement   -4.5        -10.7     not run     not run   n/a    12,655
r7     rast         detailed placement   -32.6       -45.1     not run     not run   n/a    12,560
r8     rast_tile    GDS                  6.7         0         -25.3       0         221    5,000
r9     rast         detailed placement   -18.7       -136.8    not run     not run   n/a    13,492
r10    rast         clock tree           -352.2      -12,490   -134.2      not run   n/a    n/r
r11    rast         global route         n/r         n/r       n/r         13,019    n/a    n/r
r12    rast         clock tree           -328.2      -9,219    -106.1      not run   n/a    n/r
r13    rast         detailed placement   -3.2        -12.4     not run     not run   n/a    13,443
r14    rast         detailed placement   -2.1        -4.0      not run     not run   n/a    13,599
r15    rast_tile    detailed routing     6.9         0         -30.5       0         0      n/r
r16    rast         global route         -74.4       -3,857    -71.4       0         n/a    15,303
r17    rast_tile    routed repair        n/r         n/r       n/r         5         1,098  n/r
r18    rast_tile    sign-off             7.1         0         -17.0       0         0      4,865
r19    rast_tile    sign-off             3.0         0         5.2         0         10     4,976
r20    rast         global route         n/r         n/r       n/r         0         n/a    n/r
r21    rast_tile    sign-off             2.8         0         5.3         0         0      4,976
r22    rast         sign-off             -1,594.8    -265,346  -496.9      0         0      16,052
r23    rast         global placement     n/r         n/r       not run     not run   n/a    n/r
r24    rast         sign-off             -231.2      -40,972   -114.7      0         9      16,032
r25    rast_tile    sign-off             3.3         0         -1.1        0         0      4,979
r26    rast_tile    sign-off             6.9         0         -1.4        0         0      4,933
r27    rast_tile    sign-off             6.6         0         -0.55       0         0      4,957
r28    rast         sign-off             -192.0      -41,871   -125.3      0         4      16,231
r29    rast_tile    sign-off             8.45        0         6.88        0         0      4,967
r30    rast         sign-off             -204.5      -34,118   -21.6       0         89     16,233
r31    rast         sign-off             -190.7      -37,770   -17.5       0         0      16,331
r32    rast         detailed placement   -68.9       -14,129   not run     not run   n/a    n/r
r33    rast         sign-off             -146.1      -35,870   -15.0       0         0      16,601
r34    rast         GDS                  -150.0      -36,773   -23.6       0         3      n/r
r35    rast         sign-off             -153.4      -30,760   -13.5       0         0      16,122
r36    rast         sign-off             -132.8      -2,174    -11.1       0         0      16,210
r37    rast         global route         -106.2      -14,258   11.2        0         n/a    n/r
r38    rast         sign-off             -111.5      -1,759    -11.1       0         0      16,210
r39    rast         sign-off             -117.4      -7,782    -7.5        0         0      17,810
r40    rast_tile    sign-off             8.45        0         6.88        0         0      4,967
=====  ===========  ===================  ==========  ========  ==========  ========  =====  ===========

2. Records
==========

* ``r0_first_synthesis.rst``: cell counts at the first synthesis of each unit.
* ``r1_tile_first_place.rst``: the first placed tile.
* ``r2_top_first_place.rst``: the first placed top.
* ``r3_top_walker_stage.rst``: a walker pipeline change that made placed
  timing worse and was reverted.
* ``r4_top_scan_enable_buffer.rst``: the unchanged top placed with
  ``scan_en`` buffered by hand, after the stock stage stalled on it.
* ``r5_top_walker_segment.rst``: a walker column-base stage that placed worse
  under the flow's ABC mapping and was reverted.
* ``r6_top_plain_abc.rst``: runs r6 and r7, the top mapped by one ABC pass
  instead of the ``speed`` script, with and without the walker change.
* ``r8_tile_route.rst``: the tile's clock tree and routing, with the input
  hold budget and pin spacing that cleared global routing.
* ``r9_top_place_flow.rst``: the top placed by the committed flow, with the
  ``scan_en`` buffer tree.
* ``r10_top_clock_tree.rst``: the top's clock tree, stock and with the
  macros and ``aclk`` balanced by script.
* ``r11_top_global_route.rst``: the top's global routing, stopped on
  overflow in the west half, and where it lies.
* ``r12_top_gate_balance.rst``: the top's clock tree with the clock-gate
  subtrees balanced at their registers.
* ``r13_top_outline.rst``: runs r13 and r14, the top placed at the widened
  outline at two densities, and a clock-tree trial.
* ``r15_tile_reroute.rst``: the tile rerouted with the shift session's clock
  wire model, and the first repair on the routed database.
* ``r16_top_route.rst``: the top's clock tree and its first global routing
  without overflow.
* ``r17_tile_routed_repair.rst``: three runs of the tile's repair with a
  full reroute, and why routing moved the tile's clock.
* ``r18_tile_clock_layers.rst``: the tile routed with its clocks on M4 to
  M6, and its sign-off run without the routed repair.
* ``r19_tile_repair_signoff.rst``: the tile repaired and rerouted, and its
  sign-off runs.
* ``r20_top_global_route.rst``: four runs of the top's global-route stage,
  three stopped in the resizer's own legalization.
* ``r21_tile_reroute_40.rst``: the tile's repair rerouted for up to 40
  passes, routed clean, and its sign-off run.
* ``r22_top_route_signoff.rst``: the top routed to GDS without the routed
  repair, its first sign-off run and its own checks.
* ``r23_top_channel_blockage.rst``: the top's global placement with the
  channels between tiles blocked.
* ``r24_top_pins_supply_reorder.rst``: the top placed and routed again with
  its AXI and scan-chain pins by data flow, the tile channels empty, the
  chains stitched again by clock leaf, and a denser upper supply mesh with
  twice the bumps; its sign-off run, and the traced IR figure of r22.
* ``r25_tile_clean_checkout.rst``: the tile built by make from a clean
  checkout, with registers moved off the clock tree's branch nets, and its
  sign-off run.
* ``r26_tile_chains_by_leaf.rst``: the tile rebuilt by make with its chains
  stitched by clock leaf, the routed repair's crash in the setup repair and
  its fix, and its sign-off run.
* ``r27_tile_new_machine.rst``: the tile rebuilt by make on a new machine
  with larger hold margins; routed repairs at 25 and 18 ps stopped in their
  reroute, the incremental reroute trial failed, and the unrepaired tile
  misses sign-off hold by 0.55 ps on 4 shift links.
* ``r28_top_new_machine.rst``: the top rebuilt by make on a new machine
  with smaller clock clusters and denser M7 straps; the clock detours that
  global routing makes round the strip, and its sign-off run.
* ``r29_tile_grt_hold.rst``: the tile with hold repaired at global routing,
  the routed repair's fault when timing is met (patches lost to
  extraction), slew by threshold-voltage swap, 20 routing passes, and its
  sign-off run: SIGNOFF PASS.
* ``r30_top_clock_routes.rst``: the top with its clock nets routed again
  alone after global routing; hold from -125.3 to -21.6 ps, 89 router
  markers in one spot and LVS shorts, and its sign-off run.
* ``r31_top_signal_routes.rst``: the top with its signal nets routed again
  around the clock nets' own routes and hold repaired after them; no
  router marker, LVS and DRC pass, and its sign-off run.
* ``r32_top_synthesis_draws.rst``: two RTL changes for the top's setup
  misses, taken back after the top's flat synthesis moved by 100 to 200 ps
  with each, in logic that neither touched; the walker's issue path mapped
  on its own misses by 233 ps.
* ``r33_top_units_apart.rst``: the whole top rebuilt by make with its
  units mapped apart, registers ahead of the walker's issue path, wide
  clock leaves split, repeaters on the tile clock tree and M5 straps over
  the 128x64 SRAMs; setup from -190.7 to -146.1 ps, the clocks check
  passes, and its sign-off runs.
* ``r34_top_rtl_fanouts.rst``: the top's core reset registered once per
  unit, the output queue read at the port and the head swap flag
  registered; the setup misses move to the line setup's stage clocks, whose
  registers spread up to 265 ps behind one gate, and three router markers
  stay at a tile pin.
* ``r35_top_gate_copies.rst``: the top's clock gates copied over wide
  register groups; setup after the tree from -96.0 to -20.3 ps and at
  global routing from -133.6 to -86.9 ps, but -153.4 ps at sign-off on
  broadcast registers placed far from their logic, with new clock-slew and
  port-skew misses, and its sign-off runs.
* ``r36_top_swap_eco.rst``: ``cov_valid`` registered, the broadcast's slot
  selects copied, the leaf split past inverter dummy loads, an 80 ps setup
  margin after the tree, and the routed repair as a make stage that swaps
  threshold flavours and keeps every wire; setup -132.8 ps on 31 endpoints
  (TNS -2.2 ns), SIGNOFF OPEN with 25 checks passed.
* ``r37_top_useful_skew.rst``: useful skew by clock-gate subtree after the
  tree, clock-inverter dummy loads in the leaf split, a 15 ps hold margin
  after the second routings; two starts stopped; setup at global routing
  -106.2 ps (r36: -92.3 ps); a delay target for the walker's ABC mapping
  tried and found to reach no step of ABC.
* ``r38_top_clock_swaps.rst``: r36's routed top through the routed repair
  with clock-gate buffers swapped by flavour; setup -111.5 ps on 27
  endpoints (r36: -132.8 ps on 31), SIGNOFF OPEN with 25 checks passed.
* ``r39_top_west_pins.rst``: the top laid out on a new machine with the
  walker's deeper queues, its AXI4-Lite and scan ports on the west edge and
  the crossing uncertainty; setup -117.4 ps on 215 endpoints, the far
  tiles' chain ports missing their functional-mode budgets, hold -7.5 ps,
  the clocks check passing, SIGNOFF OPEN.
* ``r40_tile_rebuild.rst``: the tile rebuilt by make on a new machine at
  r29's inputs; SIGNOFF PASS with r29's figures.
* ``signoff_r8.rst``: the sign-off run of the routed tile.
