# ============================================================================
# views.tcl
# Block abstract and timing model writers
# ============================================================================

# Each occupied layer is blocked over the whole die rather than over the
# extent of its shapes, which routing moves and which stop short of the
# north and east edges. The LEF of a placed block then equals that of the
# routed one, and the chip reaches the block at its pins alone.
proc write_die_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path.tmp
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  set handle [open $path.tmp]
  set lef [read $handle]
  close $handle
  set obs_start [string first "  OBS" $lef]
  if {$obs_start < 0} {
    error "views: no OBS section in $path"
  }
  set obs [string range $lef $obs_start end]
  regsub -all {RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;} $obs $outline obs

  set handle [open $path w]
  puts -nonewline $handle "[string range $lef 0 [expr {$obs_start - 1}]]$obs"
  close $handle
  file delete $path.tmp
}

# Timing model with a header line that names its corner and basis
proc write_model {library path header} {
  write_timing_model -library_name $library $path.tmp

  set handle [open $path.tmp]
  set model [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle "/* $header */"
  puts -nonewline $handle $model
  close $handle
  file delete $path.tmp
}
