# ============================================================================
# eco.tcl
# Routed repair settings
# ============================================================================

# The reroute after the repair moves the clock wires too: in r26 it took
# 14 ps of the 15 ps margin back and left five shift links 1.42 ps short,
# so the routed repair leaves 25 ps
set eco_hold_margin      25

# After its 1,520 hold buffers the tile's reroute ended its 12 passes at
# 10 markers, down from 12 two passes before (run r19). The unrepaired
# route had reached none in 9 passes (run r18), so the router's later
# passes, which rip up in wider windows, are given room.
set eco_route_iterations 40

# full: every signal wire is removed and the block routed again;
# incremental: only the nets of added, resized or moved cells
set eco_reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "full"}]
