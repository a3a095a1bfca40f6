# ============================================================================
# place.tcl
# Repair, detailed placement and placed timing
# ============================================================================

source flow/load.tcl
load_checkpoint global
set_dont_use $dont_use_cells

# ============================================================================
# Electrical and setup repair
# ============================================================================

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design {*}$repair_wire_option
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_pct -skip_last_gasp

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

write_checkpoint placed
write_def $out/placed.def
set stage placed
source flow/reports.tcl
