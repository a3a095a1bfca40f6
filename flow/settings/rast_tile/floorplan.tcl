# ============================================================================
# floorplan.tcl
# Sample tile floorplan settings
# ============================================================================

set core_utilization       0.58
set core_margin            1.08
set macro_halo             0.0
set pin_side_reach         12.0
set pin_spread             0.7
set pin_layer_vertical     M5
set pin_layer_horizontal   M4
set min_routing_layer      M2
set max_routing_layer      M6
