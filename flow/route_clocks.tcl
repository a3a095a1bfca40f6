# ============================================================================
# route_clocks.tcl
# Clock nets routed again on their own after global routing
# ============================================================================

# In the full global routing the extra iterations that remove overflow move
# clock nets like any other. In r28, 199 of the top's 2,023 clock nets ran
# over 20 um beyond their pins' bounding box in the guides, one walker
# branch 75 um up and back, and at the slow corner the top's registers'
# clock arrivals spread from 450-550 ps on placement estimates to
# 475-650 ps on global routes. Here the clock nets are routed again on a grid
# that holds no other net, and their guides take the place of those of the
# full routing; the signal nets keep theirs. The detailed router reads the
# guides.
#
# The database is written straight from this session. A first version read
# the merged guides back with read_guides in the global-route session, and on
# that database every clock net of the top gave 0.00 fF of wire to
# estimate_parasitics -global_routing (r30, commit 605d389); written as
# here, the clock nets keep their wire (clk 15.1 fF, clknet_0_clk_regs
# 13.5 fF).

set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint grt {SS}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock arrival at the registers at the slow corner, in 25 ps bins
proc arrival_bins {label} {
  set bins [dict create]
  set values {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      continue
    }
    lappend values $arrival
    dict incr bins [expr {int($arrival / 25) * 25}]
  }
  if {![llength $values]} {
    error "route_clocks: no clk register has an arrival"
  }
  puts [format "%s: %d clk sinks, arrival %.1f to %.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d-%4d ps %6d" $bin [expr {$bin + 25}] [dict get $bins $bin]]
  }
}

estimate_parasitics -global_routing
arrival_bins "Clock nets of the full routing"

set_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    grt::add_net_to_route $net
    incr count
  }
}
puts "Clock nets routed again on their own: $count"
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/grt_congestion_clocks.rpt -verbose

# In this session only the clock nets have routes, which is enough for the
# clock arrivals
estimate_parasitics -global_routing
arrival_bins "Clock nets routed alone"

write_checkpoint grt
