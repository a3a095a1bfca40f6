# ============================================================================
# abstract.tcl
# Tile abstract and timing model for the top
# ============================================================================

source flow/load.tcl
load_checkpoint placed
estimate_parasitics -placement

# The clock port's driving cell would be counted into every arc of the model
set_drive 0 [get_ports clk]

write_abstract_lef -bloat_occupied_layers $out/rast_tile.lef
write_timing_model -library_name rast_tile_ss $out/rast_tile_ss.lib.tmp

# The model rests on ideal clocks and placement parasitics
set handle [open $out/rast_tile_ss.lib.tmp]
set model [read $handle]
close $handle
set handle [open $out/rast_tile_ss.lib w]
puts $handle "/* Estimate from the placed tile: ideal clock, placement parasitics, SS corner */"
puts -nonewline $handle $model
close $handle
file delete $out/rast_tile_ss.lib.tmp
