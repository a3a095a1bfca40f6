# ============================================================================
# eco.tcl
# Routed repair settings
# ============================================================================

# The reroute after the repair moves the clock wires too, so hold is
# repaired with more margin than at the clock tree
set eco_hold_margin      15

# The top's first detailed routing of r24 stalled at 9 markers from its
# seventh pass to its twelfth; the tile's reroute needed 17 passes (r21).
# The reroute after the routed repair is allowed 40.
set eco_route_iterations 40

# Drivers of pins within this margin (%) of the kit's Liberty slew limit
# are swapped to a faster flavour when the routed block meets timing
set eco_slew_limit       320.0
set eco_slew_swap_margin 3
