# ============================================================================
# reports.tcl
# Timing, cell and area reports of a stage
# ============================================================================

# ============================================================================
# Timing at the slow corner
# ============================================================================

set handle [open $out/${stage}_timing.txt w]
puts $handle "WNS [format %.1f [worst_slack -max]] ps"
puts $handle "TNS [format %.1f [total_negative_slack -max]] ps"
puts $handle "Failing endpoints [sta::endpoint_violation_count max]"
close $handle

report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $out/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.txt
check_setup -verbose > $out/${stage}_check_setup.txt

# ============================================================================
# Cells and area
# ============================================================================

set block [ord::get_db_block]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict incr counts $name
  dict set areas $name $area
}
set handle [open $out/${stage}_cell_list.txt w]
dict for {name count} $counts {
  puts $handle [format "%8d %12.3f %s" $count [expr {$count * [dict get $areas $name]}] $name]
}
close $handle
exec python3 flow/cell_report.py $out/${stage}_cell_list.txt "$design $stage" > $out/${stage}_cells.txt
report_design_area
