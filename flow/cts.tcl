# ============================================================================
# cts.tcl
# Clock trees and repair against the propagated clocks
# ============================================================================

source flow/load.tcl
load_checkpoint placed {SS FF}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, where M5 has 19
set_wire_rc -clock -layer $cts_wire_layer

# ============================================================================
# SRAM clock pins off the macro tree
# ============================================================================

# The tree builder would put the SRAMs on one macro tree with the tiles and
# clock them far ahead of their flops. Their clock pins are taken off here and
# hung on the nearest leaf of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pin_names} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held off the tree: [llength $sram_clock_pins]"

# ============================================================================
# Clock tree
# ============================================================================

# Sign-off allows 60 ps of clock-pin slew at the typical corner, so the tree
# is held to a limit at the slow one
set_max_transition -clock_path $cts_max_slew [all_clocks]

# The stage clock gates split the tree into subtrees, which are balanced
# against each other by their number of levels
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -balance_levels \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

# ============================================================================
# SRAM clock pins onto the nearest leaf
# ============================================================================

proc leaf_nets {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach item $sram_clock_pins {
  lassign $item iterm root_name
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set best {}
  set best_distance 1e18
  foreach net [leaf_nets $root_name] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "no leaf of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ============================================================================
# Constraints against the built tree
# ============================================================================

# Port budgets are counted from the mean clock arrival, so the constraints are
# read again now that the tree exists
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer $cts_wire_layer
set_max_transition -clock_path $cts_max_slew [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ============================================================================
# Setup and hold repair
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_pct -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_checkpoint cts_func
set stage cts_func
source flow/reports.tcl
