# ============================================================================
# eco.tcl
# Slew and hold repair on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint routed {SS FF}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/routed.spef
}
puts "Before the ECO: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
  [sta::endpoint_violation_count min] hold endpoints"

# ============================================================================
# Repair
# ============================================================================

# Every placed cell is locked, so that legalization moves only the new and
# resized ones
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Nets of new and resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}] new cells, [dict size $touched] nets to route again"

# ============================================================================
# Routing
# ============================================================================

detailed_route \
  -output_drc $out/eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
check_antennas -report_file $out/eco_antennas.rpt
write_checkpoint eco
