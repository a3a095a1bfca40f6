# ============================================================================
# eco.tcl
# Routed repair settings
# ============================================================================

# Hold is repaired with more margin than at the clock tree. The reroute
# after the repair moves wires near the new cells, and the flat timing of
# the hierarchy reads hold a few ps worse than the top alone.
set eco_hold_margin      15

# The top's first detailed routing of r24 stalled at 9 markers from its
# seventh pass to its twelfth; the tile's reroute needed 17 passes (r21).
# The reroute after the routed repair is allowed 40.
set eco_route_iterations 40

# Drivers of pins within this margin (%) of the kit's Liberty slew limit
# are swapped to a faster flavour when the routed block meets timing
set eco_slew_limit       320.0
set eco_slew_swap_margin 3

# The top's ECO (flow/rast_eco.tcl) repairs setup by sizing alone. Its new
# and resized cells are legalized among the locked placed ones within this
# reach (um), that of the top's hold repair at global route.
set eco_setup_moves      {sizeup vt_swap}
set eco_max_displacement {2000 1000}

# Reroutes after the router finds a pin without access point (DRT-1231)
set eco_access_retries   4

# The top's ECO steps. The incremental reroute after a repair with new cells
# took as long as a full detailed routing (r35: its first pass 50% done in
# 14 minutes at 24 to 26 GB, the full routing's in 12), and was stopped, so
# the top's ECO swaps threshold-voltage flavours alone, which keeps every
# wire: extraction, the swaps chosen, the swaps applied to the routed
# database, then timing on a new extraction.
set eco_steps            {extract swap apply timing}
set eco_swap_margin      0
