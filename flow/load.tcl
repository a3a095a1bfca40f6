# ============================================================================
# load.tcl
# Session setup shared by the OpenROAD stages
# ============================================================================

set design $::env(DESIGN)
set out    $::env(OUT)
source flow/kit.tcl
foreach file [lsort [glob flow/settings/$design/*.tcl]] {
  source $file
}
set_thread_count $::env(THREADS)

# A level that sets repair_max_wire_length has its long nets buffered at that
# spacing before the clock tree; otherwise the resizer's own estimate applies
set repair_wire_option [expr {[info exists repair_max_wire_length] \
                                ? [list -max_wire_length $repair_max_wire_length] : {}}]
suppress_message STA 1212
suppress_message ORD 2011

# Placement times at the slow corner alone. From the clock tree on, the
# stages load the slow and fast corners together, so that hold is repaired at
# the fast one. The tile's views are written one corner a session.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]

# The top places against estimates from the placed tile, and builds its clock
# tree and routes against the views of the routed tile
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/rast_tile"}]
set tile_lef   $tile_views/rast_tile.lef

proc read_timing_views {{corners {}}} {
  global design sram_libs tile_views view_corner
  if {$corners eq {}} {
    set corners [list $view_corner]
  }
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set name [string tolower $corner]
    set files [kit_liberty $corner]
    if {$design eq "rast"} {
      lappend files {*}$sram_libs $tile_views/rast_tile_$name.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $name $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_constraints {{mode func}} {
  global design platform_dir min_routing_layer max_routing_layer
  read_sdc constraints/$design.$mode.sdc
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_routing_layer-$max_routing_layer
}

proc load_checkpoint {name {corners {}} {mode func}} {
  global out
  read_timing_views $corners
  read_db $out/$name.odb
  read_constraints $mode
}

proc write_checkpoint {name} {
  global out
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}
