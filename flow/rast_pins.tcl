# ============================================================================
# rast_pins.tcl
# Top pins in the order of flow/rast.pins
# ============================================================================

# Each group is spread evenly over its own span of the edge, in file order,
# so that every bus lies under the logic that it serves
set pins [dict create]
set handle [open flow/rast.pins]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\w+)\s+(\w+)\s+(\S+)$} $line -> edge group pin]} {
    dict lappend pins $edge,$group $pin
  }
}
close $handle

set placed_groups {}
set pin_length 0.2

# A span is a fraction of the die width (south) or height (west)
foreach {edge spans layer} [list south $south_spans $pin_layer_south \
                                 west  $west_spans  $pin_layer_west] {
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
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      incr index
    }
    lappend placed_groups $edge,$group
  }
}

# Every group of the file has a span
foreach key [dict keys $pins] {
  if {$key ni $placed_groups} {
    error "pin group [join [split $key ,] { }] has no span"
  }
}
