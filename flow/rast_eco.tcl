# ============================================================================
# rast_eco.tcl
# Threshold-voltage swaps on the routed top, every wire kept
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
if {$design ne "rast"} {
  error "rast_eco.tcl is the top's ECO, DESIGN is $design"
}

# ============================================================================
# Sessions
# ============================================================================

# Each step runs in a session of its own. Extraction reorders every wire
# that it reads (r33 top: 14,420,867 wire entries before, 6,377,607 after),
# so no database is written from a session that has extracted, and the
# swaps are applied in a session that has not run the resizer (below).
source flow/swaps.tcl
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step eq "" && [info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) eq "0"} {
  puts "ECO: repair skipped (ROUTED_REPAIR=0), routed database taken unchanged"
  read_db $out/routed.odb
  write_checkpoint eco
  exit
}
if {$step eq ""} {
  foreach step $eco_steps {
    set start [clock seconds]
    exec env ECO_STEP=$step [info nameofexecutable] -exit -no_init -no_splash \
      -threads $::env(THREADS) -log $out/eco_$step.log [info script] >@ stdout 2>@ stderr
    puts [format "ECO step %-8s %6.1f min" $step [expr {([clock seconds] - $start) / 60.0}]]
  }
  exit
}

# A net with pins on two or more cells or ports and no wire stops the ECO,
# since extraction gives it no parasitics and timing reads it as ideal
proc unwired_nets_stop {block} {
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    error "ECO: [llength $unwired] nets have no wire, the first [lindex $unwired 0]"
  }
}

proc report_figures {label} {
  set figures [dict create \
    setup [worst_slack -max] setup_endpoints [sta::endpoint_violation_count max] \
    tns [total_negative_slack -max] \
    hold [worst_slack -min] hold_endpoints [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
  puts [format "%-24s setup %7.1f ps on %4d endpoints (TNS %.1f ps), hold %6.1f ps on %4d endpoints,\
    %d slew, %d capacitance violations" $label \
    [dict get $figures setup] [dict get $figures setup_endpoints] [dict get $figures tns] \
    [dict get $figures hold] [dict get $figures hold_endpoints] \
    [dict get $figures slew] [dict get $figures capacitance]]
  return $figures
}

# ============================================================================
# Extraction of the routed database
# ============================================================================

if {$step eq "extract"} {
  read_db $out/routed.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/routed.spef
  exit
}

# ============================================================================
# Threshold-voltage swap without rerouting
# ============================================================================

# A flavour of a cell has its footprint and pins, so the swapped database
# keeps every wire and needs no reroute. Only the cells of paths that miss
# setup are swapped; hold is left as routed. The resizer chooses the swaps
# in one session and writes them to a list: in that session the global
# router takes each swapped cell's nets for changed and drops their wires
# (4,408 nets on r35), and without the router started the resizer stops
# with signal 11. The list is applied to the routed database in a session
# of its own.
if {$step eq "swap"} {
  load_checkpoint routed {SS FF}
  set_dont_use $dont_use_cells
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $out/routed.spef
  }
  est::set_parasitics_src detailed_routing
  set block [ord::get_db_block]
  set before [report_figures "Before the ECO"]
  set handle [open $out/eco_before.txt w]
  puts $handle $before
  close $handle

  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  set_routing_layers -clock $clock_routing_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $eco_swap_margin -sequence vt_swap -skip_last_gasp
  }
  report_figures "After the setup swaps (resizer's estimate)"

  # Drivers of pins near the slew limit go to a faster flavour as well
  # (flow/swaps.tcl, as in the tile's routed repair)
  set slew [slew_swaps]
  apply_swaps $block $slew
  puts "ECO: [dict size $slew] slew drivers swapped to a faster flavour"
  report_figures "After the slew swaps"

  # Each swap keeps the cell's footprint: only the flavour suffix may change
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "ECO: the swap changed the cell count"
  }
  set handle [open $out/eco_swaps.txt.tmp w]
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      error "ECO: the swap added $name"
    }
    set old [dict get $masters_before $name]
    if {$old eq $master} {
      continue
    }
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      error "ECO: the swap resized $name from $old to $master"
    }
    puts $handle [list $name $master]
    incr swaps
  }
  close $handle
  file rename -force $out/eco_swaps.txt.tmp $out/eco_swaps.txt
  puts "ECO swaps chosen: $swaps"
  exit
}

if {$step eq "apply"} {
  read_db $out/routed.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  set handle [open $out/eco_swaps.txt]
  set swaps 0
  while {[gets $handle line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO: cannot swap $name to $master_name"
    }
    if {![$inst swapMaster $master]} {
      error "ECO: swapMaster refused $name to $master_name"
    }
    incr swaps
  }
  close $handle
  unwired_nets_stop $block
  foreach vt {L SL R} {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "*_ASAP7_75t_$vt" [[$inst getMaster] getName]]} {
        incr count
      }
    }
    puts "ECO cells of flavour $vt: $count"
  }
  puts "ECO swaps applied: $swaps"
  write_checkpoint eco
  exit
}

# ============================================================================
# Timing after the swaps
# ============================================================================

if {$step eq "timing"} {
  load_checkpoint eco {SS FF}
  unwired_nets_stop [ord::get_db_block]
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/eco.spef
  }
  set after [report_figures "After the ECO"]
  set handle [open $out/eco_before.txt]
  set before [read $handle]
  close $handle

  # Setup is compared in the 0.1 ps of the reports. The checkpoint is
  # removed on a loss, so that make runs the stage again.
  if {round(10 * [dict get $after setup]) < round(10 * [dict get $before setup])} {
    file delete $out/eco.odb
    error "ECO: setup fell from [format %.1f [dict get $before setup]] to\
      [format %.1f [dict get $after setup]] ps"
  }
  exit
}

error "ECO: unknown step $step"
