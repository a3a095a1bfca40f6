# ============================================================================
# eco.tcl
# Routed repair settings
# ============================================================================

# Drivers of pins within this margin (%) of the kit's Liberty slew limit
# are swapped to a faster flavour (flow/swaps.tcl)
set eco_slew_limit       320.0
set eco_slew_swap_margin 3

# The top's ECO steps (flow/rast_eco.tcl). A repair with new cells and an
# incremental reroute of their nets took as long as a full detailed routing
# (r35: its first pass 50% done in 14 minutes at 24 to 26 GB, the full
# routing's in 12), and was stopped, so the top's ECO swaps
# threshold-voltage flavours alone, which keeps every wire: extraction, the
# swaps chosen, the swaps applied to the routed database, then timing on a
# new extraction.
set eco_steps            {extract swap apply timing}
set eco_swap_margin      0
# Clock gates' own buffers above their leaves take a slower or faster
# flavour where that moves setup slack from a gate's outputs to its inputs
# or back (flow/rast_eco.tcl, clock_swaps)
set eco_clock_swaps      1
