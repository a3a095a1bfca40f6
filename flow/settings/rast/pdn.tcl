# ============================================================================
# pdn.tcl
# Top power grid settings
# ============================================================================

set supply_pin_layer       M9

# Supply bumps, read by sign-off as the grid's feed points
set bump_layer             M9
set bump_pitch             50.0
set bump_pad               16.0
set bump_feed_offsets      {-6.0 0.0 6.0}
