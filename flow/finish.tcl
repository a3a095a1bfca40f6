# ============================================================================
# finish.tcl
# Fill, final database, netlist, parasitics and reports
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint eco {SS FF}
set_propagated_clock [all_clocks]

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_checkpoint final
write_def $out/final.def
write_verilog -remove_cells [concat $fill_cell_patterns $tap_cell] $out/final.v

# ============================================================================
# Extraction and timing at both corners
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}

set stage final
source flow/reports.tcl
report_worst_slack -min -digits 1
set handle [open $out/final_timing.txt a]
puts $handle "Hold WNS [format %.1f [worst_slack -min]] ps"
puts $handle "Hold TNS [format %.1f [total_negative_slack -min]] ps"
puts $handle "Hold failing endpoints [sta::endpoint_violation_count min]"
close $handle
report_clock_skew > $out/final_clock_skew.txt
report_clock_latency > $out/final_clock_latency.txt
