# ============================================================================
# global_route.tcl
# Global routing and repair against routed parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint cts {SS FF}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ============================================================================
# Global routing
# ============================================================================

source flow/route_globally.tcl
route_globally $out/grt_congestion.rpt

# ============================================================================
# Repair
# ============================================================================

# Repair buffers on nets that cross a tile can land deep inside it. Against
# global routes the resizer legalizes its own buffers at the default reach of
# 500 sites by 100 rows, and it stopped three times on a top buffer 28 um
# inside a tile. A repair stopped that way is logged, its buffers are
# legalized with a reach (um) over the whole die, and it runs once more.
proc repair_within_reach {command} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    if {![catch {uplevel 1 $command} message]} {
      return
    }
    if {![string match "*DPL-0036*" $message] && ![string match "*Detailed placement failed*" $message]} {
      error $message
    }
    puts "$command pass $pass stopped in its own legalization: $message"
    global_route -start_incremental
    detailed_placement -max_displacement {2000 1000}
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts "$command left unfinished after two passes"
}

estimate_parasitics -global_routing
repair_within_reach [list repair_design -slew_margin $slew_margin]
global_route -start_incremental
detailed_placement -max_displacement {2000 1000}
global_route -end_incremental -congestion_report_file $out/grt_congestion_design.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
if {$grt_setup_repair} {
  repair_within_reach [list repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_pct -skip_last_gasp]
  global_route -start_incremental
  detailed_placement -max_displacement {2000 1000}
  global_route -end_incremental -congestion_report_file $out/grt_congestion_timing.rpt
} else {
  puts "setup repair at global route skipped (grt_setup_repair 0)"
}

# Hold against global-route parasitics, with a margin for the detailed
# routing after it (tile r27: -2.8 ps here, -7.0 ps routed). A level whose
# margin is 0 repairs hold at the clock tree only.
if {$grt_hold_margin > 0} {
  estimate_parasitics -global_routing
  puts "Before the hold repair: hold [format %.1f [worst_slack -min]] ps,\
    [sta::endpoint_violation_count min] endpoints"
  repair_within_reach [list repair_timing -hold -hold_margin $grt_hold_margin]
  global_route -start_incremental
  detailed_placement -max_displacement {2000 1000}
  global_route -end_incremental -congestion_report_file $out/grt_congestion_hold.rpt
} else {
  puts "hold repair at global route skipped (grt_hold_margin 0)"
}

# ASAP7 states no antenna rules, so this finds nothing by construction
check_antennas -report_file $out/grt_antennas.rpt

estimate_parasitics -global_routing
write_checkpoint grt
set stage grt
source flow/reports.tcl
report_worst_slack -min -digits 1
