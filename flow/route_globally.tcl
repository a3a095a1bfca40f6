# ============================================================================
# route_globally.tcl
# Global routing of the whole block
# ============================================================================

proc route_globally {report args} {
  global clock_routing_layers route_layer_adjustments route_congestion_iterations
  set_routing_layers -clock $clock_routing_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $report -verbose {*}$args
}
