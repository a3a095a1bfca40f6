# ============================================================================
# rast_pins.tcl
# Top pins in the order of flow/rast.pins
# ============================================================================

# Each group is spread evenly over its own span of the edge, in file order,
# so that every bus lies under the logic that it serves. A group without a
# span is placed by a later stage, and must be named in late_pin_groups.
set pins [dict create]
set handle [open flow/rast.pins]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(south|west|east)\s+(\w+)\s+(\S+)$} $line -> edge group pin]} {
    dict lappend pins $edge,$group $pin
  }
}
close $handle

set placed_groups {}
set pin_length 0.2

# $edge is south, west or east; a span is a fraction of the die width
# (south) or height (west and east)
foreach {edge spans layer} [list south $south_spans $pin_layer_south \
                                 west  $west_spans  $pin_layer_west \
                                 east  $east_spans  $pin_layer_east] {
  set extent [expr {$edge eq "south" ? $die_width : $die_height}]
  foreach {group span_start span_end} $spans {
    if {![dict exists $pins $edge,$group]} {
      error "pin group $edge $group has a span but no pins in flow/rast.pins"
    }
    set names [dict get $pins $edge,$group]
    set start [expr {$span_start * $extent}]
    set step  [expr {($span_end - $span_start) * $extent / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
      set position [expr {$start + $index * $step}]
      switch $edge {
        south {
          set location [list $position 0]
          set size     [list 0.024 $pin_length]
        }
        west {
          set location [list 0 $position]
          set size     [list $pin_length 0.032]
        }
        east {
          set location [list $die_width $position]
          set size     [list $pin_length 0.032]
        }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      incr index
    }
    lappend placed_groups $edge,$group
  }
}

# Every group of the file is placed here or by a named later stage
foreach key [dict keys $pins] {
  lassign [split $key ,] edge group
  if {$key ni $placed_groups && $group ni $late_pin_groups} {
    error "pin group $edge $group has no span and is not placed later"
  }
}
