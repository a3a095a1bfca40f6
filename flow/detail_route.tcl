# ============================================================================
# detail_route.tcl
# Detailed routing
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint grt {SS FF}
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "the global routing database holds no routes"
}
detailed_route \
  -output_drc $out/route_drc.rpt \
  -output_maze $out/route_maze.log \
  -droute_end_iter $route_iterations \
  -verbose 1

if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_antennas -report_file $out/route_antennas.rpt
write_checkpoint routed
