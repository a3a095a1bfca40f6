# ============================================================================
# rast_tile_pins.tcl
# Tile pins on the south edge
# ============================================================================

# Pins face the south strip: the south edge and the lowest part of each side
set side_exclude [format "%.3f-%.3f" $pin_side_reach $die_height]
set centre       [expr {$die_width / 2.0}]

set_io_pin_constraint -pin_names {clk} \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 1.0}] [expr {$centre + 1.0}]]

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -exclude top:* \
  -exclude left:$side_exclude \
  -exclude right:$side_exclude
