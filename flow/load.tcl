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
suppress_message STA 1212
suppress_message ORD 2011

# Every stage times at the slow corner. The tile's views are written one
# corner a session, so that corner can be chosen.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]

# The top sees each tile through the views of the tile's own run
set tile_lef     build/rast_tile/rast_tile.lef
set tile_liberty build/rast_tile/rast_tile_[string tolower $view_corner].lib

proc read_timing_views {} {
  global design sram_libs tile_liberty view_corner
  foreach file [kit_liberty $view_corner] {
    read_liberty $file
  }
  if {$design eq "rast"} {
    foreach file $sram_libs {
      read_liberty $file
    }
    read_liberty $tile_liberty
  }
}

proc read_constraints {{mode func}} {
  global design platform_dir min_routing_layer max_routing_layer
  read_sdc constraints/$design.$mode.sdc
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_routing_layer-$max_routing_layer
}

proc load_checkpoint {name} {
  global out
  read_timing_views
  read_db $out/$name.odb
  read_constraints
}

proc write_checkpoint {name} {
  global out
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}
