# ============================================================================
# eco.tcl
# Routed repair settings
# ============================================================================

# The reroute after the repair moves the clock wires too, so hold is
# repaired with more margin than at the clock tree
set eco_hold_margin  15
