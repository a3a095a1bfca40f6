# ============================================================================
# route_signals.tcl
# Signal nets routed again around the clock routes
# ============================================================================

# After flow/route_clocks.tcl the clock nets' guides come from their own
# routing and the signal nets' guides from the full routing, which had laid
# the clock nets elsewhere. In r30 seven gated-clock root nets of the
# sideband (double width and spacing) took a straight path on M6 above the
# fourth coverage FIFO SRAM, through gcells that the signal guides already
# filled, and the detailed router ended with 88 markers there. Here every
# gcell that a clock guide crosses gets a routing blockage on the guide's
# layer, as many tracks wide as the clock nets take there, the signal nets
# are routed again on their own, and the blockages are removed before the
# database is written. The clock nets keep the guides of their own routing.
#
# This runs in a session of its own: the global router keeps its list of
# nets to route for the whole session, so a second global_route after the
# clock nets' routing would have routed them again with the signal nets.

set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint grt {SS}
set block [ord::get_db_block]

# ============================================================================
# Tracks taken by the clock routes
# ============================================================================

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "route_signals: the database has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set columns [llength $grid_x]
set rows [llength $grid_y]

# A net takes (width + spacing) / pitch tracks, at least one
proc net_tracks {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 1
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 1
  }
  set pitch [$layer getPitch]
  return [expr {max(1, int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / $pitch)))}]
}

# Guides that stay in one gcell hold vias and pin access, not wires, and
# take no edge capacity
set used [dict create]
set clock_nets 0
set clock_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  foreach guide [$net getGuides] {
    incr clock_guides
    set box [$guide getBox]
    set layer [$guide getLayer]
    set first_x [expr {max(0, ([$box xMin] - $origin_x) / $tile)}]
    set last_x  [expr {min($columns - 1, ([$box xMax] - 1 - $origin_x) / $tile)}]
    set first_y [expr {max(0, ([$box yMin] - $origin_y) / $tile)}]
    set last_y  [expr {min($rows - 1, ([$box yMax] - 1 - $origin_y) / $tile)}]
    if {$first_x == $last_x && $first_y == $last_y} {
      continue
    }
    set tracks [net_tracks $net $layer]
    set name [$layer getName]
    for {set x $first_x} {$x <= $last_x} {incr x} {
      for {set y $first_y} {$y <= $last_y} {incr y} {
        dict incr used "$name $x $y" $tracks
      }
    }
  }
}
if {$clock_guides == 0} {
  error "route_signals: no clock net has guides"
}
puts "Clock nets $clock_nets, guides $clock_guides, gcells with clock wire [dict size $used]"

# ============================================================================
# Blockages over the clock tracks
# ============================================================================

# Each blockage is centred in its gcell across the layer's tracks and ends
# one unit inside the gcell along them, and leaves the signal nets at least
# two tracks of every gcell
set tech [ord::get_db_tech]
set obstructions_before [llength [$block getObstructions]]
set blockages {}
set reserved 0
dict for {key tracks} $used {
  lassign $key name x y
  set layer [$tech findLayer $name]
  set pitch [$layer getPitch]
  set x_low [expr {$origin_x + $x * $tile}]
  set y_low [expr {$origin_y + $y * $tile}]
  set tracks [expr {min($tracks, $tile / $pitch - 2)}]
  if {$tracks < 1} {
    continue
  }
  set half [expr {($tracks * $pitch) / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set center [expr {$y_low + $tile / 2}]
    set box [list [expr {$x_low + 1}] [expr {$center - $half}] [expr {$x_low + $tile - 1}] [expr {$center + $half}]]
  } else {
    set center [expr {$x_low + $tile / 2}]
    set box [list [expr {$center - $half}] [expr {$y_low + 1}] [expr {$center + $half}] [expr {$y_low + $tile - 1}]]
  }
  lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
  incr reserved $tracks
}
puts "Routing blockages over the clock wire: [llength $blockages], $reserved gcell tracks"

# ============================================================================
# Signal nets routed again
# ============================================================================

set_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  grt::add_net_to_route $net
  incr count
}
puts "Signal nets routed again: $count"
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/grt_congestion_signals.rpt -verbose

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {[llength [$block getObstructions]] != $obstructions_before} {
  error "route_signals: [llength [$block getObstructions]] blockages left, $obstructions_before before"
}

# The clock nets must still hold the guides of their own routing
set guides_after 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr guides_after [llength [$net getGuides]]
  }
}
if {$guides_after != $clock_guides} {
  error "route_signals: clock guides changed from $clock_guides to $guides_after"
}

write_checkpoint grt
