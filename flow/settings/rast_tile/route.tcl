# ============================================================================
# route.tcl
# Sample tile routing and fill settings
# ============================================================================

set route_layer_adjustments      {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.15}
# The clock tree is built and timed against M5 wire parasitics. Routed on
# M2 to M6, 81% of the clock wire went to M2 and M3, and a product leaf
# arrived 37 ps later than at the clock tree, so clocks keep to M4 and up.
set clock_routing_layers         M4-M6
# The detailed router's later passes stalled at 157 markers for an hour
# on the tile (r17), so it stopped after 12; in r29 it ended its twelfth
# pass at 1 marker (an M3 spacing of net10007 to VSS, which sign-off's
# routing check failed), falling 31, 4, 1 over its last three, so the
# passes that rip up in wider windows get room up to 20
set route_iterations             20
set route_congestion_iterations  200
# Slew is repaired with 10% in hand at global route and in the routed
# repair, since the routing after each moves wires: the tile of r26 left
# 7 pins up to 7.3 ps over the 320 ps limit at SS after its reroute
set slew_margin                  10
set grt_setup_repair             1
# Hold is repaired at global route with this margin (ps), so that the
# routed repair and its full reroute have little or nothing to do: in r27
# hold fell from -2.8 ps at global route to -7.0 ps routed, and the routed
# repair of 663 buffers did not converge in its reroute
set grt_hold_margin              10
# Each flavour fills its own rows
set fill_cells                   {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                                  DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L
                                  DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
                                  DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                                  DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
set fill_cell_patterns           {FILLER* DECAP*}
