# ============================================================================
# rast_tile_pins.tcl
# Tile pins on the south edge
# ============================================================================

# Pins face the south strip: the south edge and the lowest part of each side
set side_exclude [format "%.3f-%.3f" $pin_side_reach $die_height]
set centre       [expr {$die_width / 2.0}]

set_io_pin_constraint -pin_names {clk} \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 1.0}] [expr {$centre + 1.0}]]

# Left to itself the placer packs the pins into one corner, where the wires
# into the core then overflow. The spacing is set so that the pins fill
# the whole region.
set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
set region_length [expr {$die_width + 2 * $pin_side_reach}]
set spacing [expr {floor(100.0 * $pin_spread * $region_length / $signal_pins) / 100.0}]
puts "Tile pins: $signal_pins over [format %.1f $region_length] um, $spacing um apart"

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -min_distance $spacing \
  -exclude top:* \
  -exclude left:$side_exclude \
  -exclude right:$side_exclude
