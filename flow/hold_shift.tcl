# ============================================================================
# hold_shift.tcl
# Hold repair under the shift constraints
# ============================================================================

# Scan enable is held by case analysis in both sign-off modes. Held at 1
# here, it would stop every stage clock gate in OpenSTA and leave the flops
# behind them untimed, so it is released and its own arcs are disabled: the
# shift paths through the scan inputs are then timed for hold at every flop.
set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint $::env(FROM) {SS FF} shift
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The clock wires are estimated as in the clock-tree stage. With the
# platform's clock resistance the gated subtrees drift apart by up to 180 ps
# and thousands of shift paths are repaired for hold that does not exist.
set_wire_rc -clock -layer $cts_wire_layer

# Held constant in the func session, scan_en was left unbuffered there
estimate_parasitics -placement
repair_design
set_disable_timing [get_ports scan_en]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
report_worst_slack -min -digits 1

# Repair buffers on nets that cross a tile can land over it, more than the
# default 100 rows from a free row
detailed_placement -max_displacement {500 600}
check_placement -verbose

write_checkpoint $::env(TO)
