# ============================================================================
# route.tcl
# Top routing and fill settings
# ============================================================================

set route_layer_adjustments      {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.15 M7 0.15}
# Clocks keep to the layers of the tree's M5 estimate, as in the tile
set clock_routing_layers         M4-M7
# The detailed router's later passes stalled at 157 markers for an hour
# on the tile, so it stops after 12
set route_iterations             12
set route_congestion_iterations  200
# Against global-route parasitics the setup repair of the top found 1,547
# violating endpoints (145 after the clock tree, on placement parasitics)
# and had not ended its first iteration after 25 minutes (run r20), so the
# top routes with the clock-tree stage's setup repair and the design repair
# here, and its setup is judged on extracted parasitics
# Slew is repaired with 10% in hand at global route and in the routed
# repair, since the routing after each moves wires: the tile of r26 left
# 7 pins up to 7.3 ps over the 320 ps limit at SS after its reroute
set slew_margin                  10
set grt_setup_repair             0
# Against the full routing's parasitics the top's hold repair had not ended
# its first iteration after 17 minutes with 2,893 endpoints (r28, a scratch
# session), so the top repairs hold after the clock and signal nets' second
# routings instead (flow/repair_hold.tcl); at the tile's margin of 10 ps
# 1,355 buffers took 2 minutes (r31). The routed top read hold 19.5 ps
# below this repair's global-route figure at FF (run r36: +8.4 ps with a
# 10 ps margin, -11.1 ps on 37 endpoints at sign-off). With a margin of
# 25 ps the repair had not ended after 26 minutes (r37, stopped), so the
# margin is 15.
set grt_hold_margin              0
set late_hold_margin             15
# Each flavour fills its own rows
set fill_cells                   {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                                  DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L
                                  DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
                                  DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                                  DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
set fill_cell_patterns           {FILLER* DECAP*}
