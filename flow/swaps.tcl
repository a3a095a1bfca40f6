# ============================================================================
# swaps.tcl
# Threshold-voltage swaps of slew drivers, shared by the routed repairs
# ============================================================================

# Pins within eco_slew_swap_margin (%) of the kit's slew limit, read at the
# slow corner from the extracted routing. A driver of a faster flavour has
# the same footprint and pins, so the swap needs no new wiring. The tile of
# r29 met timing here and left two pins 1.4 ps over the 320 ps limit at
# sign-off.
proc slew_swaps {} {
  global out eco_slew_limit eco_slew_swap_margin
  set_max_transition [expr {$eco_slew_limit * (1.0 - $eco_slew_swap_margin / 100.0)}] [current_design]
  report_check_types -max_slew -violators -digits 1 > $out/eco_slew.rpt
  set_max_transition $eco_slew_limit [current_design]
  set faster {R L L SL}
  set swaps [dict create]
  set handle [open $out/eco_slew.rpt]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt] || ![dict exists $faster $vt]} {
        puts "ECO: slew at $name, driver [get_full_name $inst] ($master) has no faster flavour"
        continue
      }
      dict set swaps [[sta::sta_to_db_inst $inst] getName] $base[dict get $faster $vt]
    }
  }
  close $handle
  return $swaps
}

proc apply_swaps {block swaps} {
  set db [[$block getChip] getDb]
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    set new [$db findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "ECO: swap of $name to $master not possible"
    }
    $inst swapMaster $new
  }
}
