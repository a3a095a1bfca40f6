# ============================================================================
# eco.tcl
# Routed repair settings
# ============================================================================

# The reroute after the repair moves the clock wires too: in r26 it took
# 14 ps of the 15 ps margin back and left five shift links 1.42 ps short.
# A margin of 25 ps took 1,745 hold buffers in r27, after which the reroute
# was at 20,533 markers after its sixth pass (r26: 28 passes to none) and
# was stopped; 18 ps is used
set eco_hold_margin      18

# After its 1,520 hold buffers the tile's reroute ended its 12 passes at
# 10 markers, down from 12 two passes before (run r19). The unrepaired
# route had reached none in 9 passes (run r18), so the router's later
# passes, which rip up in wider windows, are given room.
set eco_route_iterations 40

# Drivers of pins within this margin (%) of the kit's Liberty slew limit
# are swapped to a faster flavour when the routed block meets timing
set eco_slew_limit       320.0
set eco_slew_swap_margin 3
