# ============================================================================
# rast_tile_wrong_layers.tcl
# Tile settings that break the layer and utilization targets
# ============================================================================

set core_utilization       0.72
set max_routing_layer      M7
set supply_pin_layer       M5
