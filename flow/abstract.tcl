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
source flow/views.tcl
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

set view [string tolower $view_corner]
if {$view_corner eq "SS"} {
  write_die_abstract $views/rast_tile.lef
}
write_model rast_tile_$view $views/rast_tile_$view.lib \
  "rast_tile at $view_corner from its $source database: $basis"
