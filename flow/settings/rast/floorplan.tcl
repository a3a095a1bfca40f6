# ============================================================================
# floorplan.tcl
# Top floorplan settings
# ============================================================================

# Outline
set die_aspect             2.4
set core_margin            2.16
set strip_height_min       56.0
set strip_utilization_max  0.28
set tile_row_gap           10.0
set tile_channel           6.0

# Pins, as fractions of the die width (south) and height (west). The AXI
# slave and the scan ports face the channel below the tile row from the west
# edge, where the top routes under M7.
set pin_layer_south        M5
set pin_layer_west         M6
set south_spans            {cov 0.06 0.44 clock 0.495 0.505 prim 0.70 0.80}
set west_spans             {axi 0.06 0.36 scan 0.40 0.60}

# Macros, spans as fractions of the core width
set macro_halo             2.0
# Rows are cut 3 um to each side of every macro, so that no row is left in
# the 5.994 um channels between tiles, where the placement blockage of
# flow/rast_macros.tcl stands. With the 2 um halo, 2 um of rows stayed in
# each channel, and their end caps failed the placement check (run r24).
set tap_halo_x             3.0
set coverage_fifo_pattern  *u_cov_fifo*
set primitive_fifo_pattern *u_prim_fifo*
set coverage_fifo_span     {0.04 0.50}
set macro_channel          10.0
set profile_channel        16.0

# Routing
set min_routing_layer      M2
set max_routing_layer      M7
