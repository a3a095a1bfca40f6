# ============================================================================
# abstract.tcl
# Tile abstract and timing model of one corner
# ============================================================================

# One corner a session, because a model written with several corners loaded
# takes the slow clock-to-output at every corner
source flow/load.tcl
load_checkpoint placed
estimate_parasitics -placement

# The clock port's driving cell would be counted into every arc of the model
set_drive 0 [get_ports clk]

set view [string tolower $view_corner]
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rast_tile.lef
}
write_timing_model -library_name rast_tile_$view $out/rast_tile_$view.lib.tmp

# The model rests on ideal clocks and placement parasitics
set handle [open $out/rast_tile_$view.lib.tmp]
set model [read $handle]
close $handle
set handle [open $out/rast_tile_$view.lib w]
puts $handle "/* Estimate from the placed tile: ideal clock, placement parasitics, $view_corner corner */"
puts -nonewline $handle $model
close $handle
file delete $out/rast_tile_$view.lib.tmp
