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

if {$design eq "rast"} {
  source flow/rast_clock_hold.tcl
}

# ============================================================================
# Clock tree
# ============================================================================

# Sign-off allows 60 ps of clock-pin slew at the typical corner, so the tree
# is held to a limit at the slow one
set_max_transition -clock_path $cts_max_slew [all_clocks]

repair_clock_inverters
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

source flow/clock_sinks.tcl
source flow/clock_buffers.tcl
source flow/clock_gates.tcl
if {$design eq "rast"} {
  source flow/rast_clock_hang.tcl
}
source flow/scan_reorder.tcl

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
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair
# ============================================================================

# A level that sets cts_setup_margin repairs setup against placement
# parasitics with that margin (ps) in hand for the routing
set setup_margin [expr {[info exists cts_setup_margin] ? $cts_setup_margin : 0}]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_pct -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_checkpoint cts_func
set stage cts_func
source flow/reports.tcl
