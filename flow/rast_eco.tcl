# ============================================================================
# rast_eco.tcl
# Incremental repair and reroute of the routed top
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
# and a detailed router that reads such wires back takes the untouched nets
# for broken, so no routing is written from a session that has extracted.
# The router also needs the memory that the timing data of the repair
# would hold.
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
    for {set attempt 1} {1} {incr attempt} {
      set failed [catch {exec env ECO_STEP=$step [info nameofexecutable] -exit -no_init -no_splash \
        -threads $::env(THREADS) -log $out/eco_$step.log [info script] >@ stdout 2>@ stderr} message]
      if {!$failed} {
        break
      }

      # The router stops with DRT-1231 on a pin of a net that kept its
      # wire. That net loses its wire as well and the route starts again.
      set handle [open $out/eco_$step.log]
      set log [read $handle]
      close $handle
      if {$step ne "route" || $attempt > $eco_access_retries
          || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
        error $message
      }
      puts "ECO: no access point at $pin, its net is routed again (attempt $attempt)"
      exec env ECO_STEP=unroute ECO_PIN=$pin [info nameofexecutable] -exit -no_init -no_splash \
        -threads $::env(THREADS) -log $out/eco_unroute.log [info script] >@ stdout 2>@ stderr
    }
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
# Repair and legalization
# ============================================================================

if {$step eq "repair"} {
  load_checkpoint routed {SS FF}
  set_dont_use $dont_use_cells
  set_propagated_clock [all_clocks]
  set_routing_layers -clock $clock_routing_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $out/routed.spef
  }
  set block [ord::get_db_block]
  set before [report_figures "Before the ECO"]
  set handle [open $out/eco_before.txt w]
  puts $handle $before
  close $handle

  # Cells and pins before the repair. A cell's flavours share one
  # footprint, so a threshold swap alone leaves its pins and wires as they
  # are.
  proc footprint {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
    return "$name [$inst getOrigin] [$inst getOrient]"
  }

  proc net_pins {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [footprint $inst]
    }
    set pins [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set list {}
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        lappend list "$name/[[$iterm getMTerm] getName] [dict get $places $name]"
      }
      foreach bterm [$net getBTerms] {
        lappend list [$bterm getName]
      }
      dict set pins [$net getName] [lsort $list]
    }
    return $pins
  }

  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [footprint $inst]
  }
  set pins_before [net_pins $block]

  # The design repair reads the extracted parasitics with no estimate
  # behind them (EST-0027), so that it builds its buffer trees from Steiner
  # trees. On the detailed-routing source it builds them from the global
  # routes read back from the guides, and it stopped on the first net with
  # RSZ-0074 (found route to 1 pins, expected 6). Its new nets carry no
  # wire until the reroute.
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  report_figures "After repair_design"

  # The timing repair keeps the extracted parasitics of the nets that it
  # leaves alone and gives those that it changes the parasitics of their
  # incremental global routes
  est::set_parasitics_src detailed_routing

  # Sizing only, since the paths that miss setup are long in logic and a
  # buffer there would cost a new wire for little gain
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -sequence $eco_setup_moves -skip_last_gasp
  }
  report_figures "After the setup repair"

  repair_timing -hold -hold_margin $eco_hold_margin
  report_figures "After the hold repair"

  # Legalization of the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
      continue
    }
    if {[dict get $placed_before $name] eq [footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $eco_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $out/eco_congestion.rpt
  check_placement

  set added [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      dict incr added [[$inst getMaster] getName]
    } elseif {[dict get $placed_before $name] ne [footprint $inst]} {
      incr changed
    }
  }
  puts "ECO cells kept in place: [llength $locked], resized or moved: $changed, added: $added"

  # Only the nets whose pins were added, removed or moved lose their wires
  set pins_after [net_pins $block]
  set rerouted 0
  dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO nets rerouted: $rerouted of [dict size $pins_after]"
  write_checkpoint eco_unrouted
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
    regsub {_ASAP7_75t_[A-Z]+$} $old {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} $master {} new_base
    if {$old_base ne $new_base} {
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
# Incremental reroute
# ============================================================================

# The router leaves every net that still has its wires alone in its first
# three passes and routes the others from their guides
if {$step eq "route"} {
  read_db $out/eco_unrouted.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  detailed_route \
    -output_drc $out/eco_drc.rpt \
    -output_maze $out/eco_maze.log \
    -droute_end_iter $eco_route_iterations \
    -verbose 1

  set handle [open $out/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$markers > 0} {
    error "ECO: the router ended with $markers markers ($out/eco_drc.rpt)"
  }
  if {![design_is_routed]} {
    error "ECO: nets are left unrouted"
  }
  if {[check_antennas -report_file $out/eco_antennas.rpt]} {
    error "ECO: antenna violations ($out/eco_antennas.rpt)"
  }
  write_checkpoint eco
  exit
}

# ============================================================================
# Wire removed from a net without pin access
# ============================================================================

if {$step eq "unroute"} {
  read_db $out/eco_unrouted.odb
  set block [ord::get_db_block]
  set iterm [$block findITerm $::env(ECO_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: pin $::env(ECO_PIN) not found"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  write_checkpoint eco_unrouted
  exit
}

# ============================================================================
# Timing after the reroute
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
