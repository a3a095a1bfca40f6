# ============================================================================
# abstract.tcl
# Tile abstract and timing model of one corner
# ============================================================================

# One corner a session, because a model written with several corners loaded
# takes the slow clock-to-output at every corner
set source $::env(SOURCE)
if {$source ne "placed"} {
  set ::clock_tree_built 1
}
source flow/load.tcl
load_checkpoint $source
set views $::env(VIEW_DIR)
file mkdir $views

if {$source eq "placed"} {
  estimate_parasitics -placement
  set basis "ideal clock, placement parasitics"
} elseif {$source eq "cts"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
  set basis "propagated clock, placement parasitics"
} else {
  set_propagated_clock [all_clocks]
  read_spef $out/$source.spef
  set basis "propagated clock, extracted parasitics"
}

# The clock port's driving cell would be counted into every arc of the model
set_drive 0 [get_ports clk]

# Each occupied layer is blocked over the whole outline rather than over the
# extent of its shapes, which routing moves, so that the LEF of the placed
# tile equals that of the routed one
set view [string tolower $view_corner]
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rast_tile.lef.tmp
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set handle [open $views/rast_tile.lef.tmp]
  set lef [read $handle]
  close $handle
  set obs_start [string first "  OBS" $lef]
  if {$obs_start < 0} {
    error "abstract: no OBS section in the tile LEF"
  }
  set obs [string range $lef $obs_start end]
  regsub -all {RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;} $obs $outline obs
  set handle [open $views/rast_tile.lef w]
  puts -nonewline $handle "[string range $lef 0 [expr {$obs_start - 1}]]$obs"
  close $handle
  file delete $views/rast_tile.lef.tmp
}
write_timing_model -library_name rast_tile_$view $views/rast_tile_$view.lib.tmp

set handle [open $views/rast_tile_$view.lib.tmp]
set model [read $handle]
close $handle
set handle [open $views/rast_tile_$view.lib w]
puts $handle "/* rast_tile at $view_corner from its $source database: $basis */"
puts -nonewline $handle $model
close $handle
file delete $views/rast_tile_$view.lib.tmp
