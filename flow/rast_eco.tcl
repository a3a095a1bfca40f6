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
source flow/rast_clock_slack.tcl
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
# Useful skew by clock-buffer flavour
# ============================================================================

# A clock gate's own buffers, above its leaf drivers: the delay chain ahead
# of its clock pin, each link of which drives only the next, and the
# buffers below its output that drive buffers alone. Leaf drivers keep
# their flavour, so that no register's clock-pin slew changes.
proc gate_clock_buffers {gate} {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set child [[$inst findITerm Y] getNet]
      if {$child eq "NULL"} {
        continue
      }
      set leaf 0
      foreach load [$child getITerms] {
        if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        lappend found $inst
        lappend pending $child
      }
    }
  }
  return $found
}

# Registers below a clock net, through buffers alone
proc eco_subtree_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set child [[$inst findITerm Y] getNet]
        if {$child ne "NULL"} {
          lappend pending $child
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Each clock gate whose registers miss setup and whose registers' outputs
# have slack gets its own buffers a slower flavour (a later clock); each
# gate whose registers' outputs miss setup and whose inputs have slack gets
# them a faster one (an earlier clock). Each change is kept only if the
# design's worst setup does not fall, its total negative setup slack rises,
# and hold at FF neither falls below its worst before nor gains endpoints;
# otherwise the flavours go back. Gates with a register on a port path keep
# their flavours, for sign-off's port skew limit.
proc clock_swaps {block} {
  global cts_skew_port_patterns
  set port_registers [clock_port_registers $cts_skew_port_patterns]

  set candidates {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]
        || [[$gate findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set registers [eco_subtree_registers [[$gate findITerm GCLK] getNet]]
    set in {}
    set out {}
    set port 0
    foreach iterm $registers {
      set name [[$iterm getInst] getName]
      if {[dict exists $port_registers $name]} {
        set port 1
      }
      lappend in [clock_pin_slack [get_pins -quiet $name/D] slack_max]
      set q [get_pins -quiet $name/QN]
      if {$q eq ""} {
        set q [get_pins -quiet $name/Q]
      }
      lappend out [clock_pin_slack $q slack_max]
    }
    lappend in [clock_pin_slack [get_pins -quiet [$gate getName]/ENA] slack_max]
    set in [clock_min $in]
    set out [clock_min $out]
    if {$port || $in eq "" || $out eq ""} {
      continue
    }
    if {$in < 0 && $out > $in} {
      lappend candidates [list $in later $gate]
    } elseif {$out < 0 && $in > $out} {
      lappend candidates [list $out earlier $gate]
    }
  }

  set slower {SL L L R}
  set faster {R L L SL}
  set kept 0
  set tried 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate slack direction gate
    set swaps [dict create]
    set undo [dict create]
    foreach buffer [gate_clock_buffers $gate] {
      set master [[$buffer getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
        continue
      }
      set table [expr {$direction eq "later" ? $slower : $faster}]
      if {![dict exists $table $vt]} {
        continue
      }
      set new $base[dict get $table $vt]
      # The flow loads only the flavours that it uses (not RVT)
      if {$new ne $master && [[ord::get_db] findMaster $new] ne "NULL"} {
        dict set swaps [$buffer getName] $new
        dict set undo [$buffer getName] $master
      }
    }
    if {![dict size $swaps]} {
      continue
    }
    incr tried
    set setup_before [worst_slack -max]
    set tns_before [total_negative_slack -max]
    set hold_before [worst_slack -min]
    set hold_count_before [sta::endpoint_violation_count min]
    apply_swaps $block $swaps
    set setup_after [worst_slack -max]
    set tns_after [total_negative_slack -max]
    set hold_after [worst_slack -min]
    set hold_count_after [sta::endpoint_violation_count min]
    set keep [expr {$setup_after >= $setup_before && $tns_after > $tns_before + 1.0
                    && $hold_after >= min($hold_before, 0.0)
                    && $hold_count_after <= $hold_count_before}]
    if {$keep} {
      incr kept
    } else {
      apply_swaps $block $undo
    }
    puts [format "ECO clock %-55s %-7s %2d buffers, setup %.1f -> %.1f ps, TNS %.1f -> %.1f ps, hold %.1f -> %.1f ps: %s" \
      [$gate getName] $direction [dict size $swaps] $setup_before $setup_after \
      $tns_before $tns_after $hold_before $hold_after [expr {$keep ? "kept" : "undone"}]]
  }
  puts "ECO clock swaps: $kept of $tried gates kept"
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

  if {[info exists eco_clock_swaps] && $eco_clock_swaps} {
    clock_swaps $block
    report_figures "After the clock swaps"
  }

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
