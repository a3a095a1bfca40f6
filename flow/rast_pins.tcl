# ============================================================================
# rast_pins.tcl
# Top pins in the order of flow/rast.pins
# ============================================================================

# Each group is spread evenly over its own span of the edge, in file order,
# so that every bus lies under the logic that it serves
set pins [dict create]
set handle [open flow/rast.pins]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(south|west)\s+(\w+)\s+(\S+)$} $line -> edge group pin]} {
    dict lappend pins $edge,$group $pin
  }
}
close $handle

set pin_length 0.2
foreach {group span_start span_end} $south_spans {
  set names [dict get $pins south,$group]
  set start [expr {$span_start * $die_width}]
  set step  [expr {($span_end - $span_start) * $die_width / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $step}]
    place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr index
  }
}

foreach {group span_start span_end} $west_spans {
  set names [dict get $pins west,$group]
  set start [expr {$span_start * $die_height}]
  set step  [expr {($span_end - $span_start) * $die_height / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set y [expr {$start + $index * $step}]
    place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] \
      -pin_size [list $pin_length 0.032] -force_to_die_boundary
    incr index
  }
}
