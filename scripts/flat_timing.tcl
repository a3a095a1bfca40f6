# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every tile
# ============================================================================

# Settings come from the environment, which scripts/flat_timing.py fills in
proc setting {name {default ""}} {
  if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} {
    return $::env(FLAT_$name)
  }
  if {$default eq ""} {
    fail "setting FLAT_$name is missing"
  }
  return $default
}

proc fail {message} {
  puts "FAIL flat_timing $message"
  exit 1
}

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$command: $message"
  }
  return $text
}

proc level_of {pin tiles} {
  set name [get_full_name $pin]
  foreach tile $tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return top
}

set check        [setting CHECK]
set corner       [setting CORNER]
set top          [setting TOP rast]
set tile_module  [setting TILE rast_tile]
set top_netlist  [setting TOP_NETLIST]
set tile_netlist [setting TILE_NETLIST]
set top_spef     [setting TOP_SPEF]
set tile_spef    [setting TILE_SPEF]
set sdc          [setting SDC constraints/rast.func.sdc]
set margin       [setting MARGIN 0]
set path_count   [setting PATHS 20]
set clocks       [setting CLOCKS propagated]
set report       [setting REPORT flat_timing_$check.txt]

if {$check eq "setup"} {
  set side max
} elseif {$check eq "hold"} {
  set side min
} else {
  fail "check $check is neither setup nor hold"
}

# ============================================================================
# Views
# ============================================================================

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
source flow/kit.tcl

set liberty [concat [kit_liberty $corner] $sram_libs]
foreach file [concat $liberty [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc]] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design $top]} {
  fail "$top does not link"
}

set tiles {}
foreach cell [get_cells -filter "ref_name == $tile_module" *] {
  lappend tiles [get_full_name $cell]
}
if {![llength $tiles]} {
  fail "$top holds no $tile_module"
}
puts "Linked $top with [llength $tiles] copies of $tile_module at corner $corner"

read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no count"
}

# Extraction leaves out nets that drive nothing, so those are counted apart
set unannotated {}
set dangling 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {$section ne "unannotated" || [string trim $line] eq ""} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 1 && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
if {$dangling + [llength $unannotated] != $listed} {
  fail "report_parasitic_annotation listed [expr {$dangling + [llength $unannotated]}] of $listed drivers"
}
puts "Parasitics: $listed drivers unannotated, $dangling of them with no load"
if {[llength $unannotated] || $partial} {
  foreach name [lrange $unannotated 0 19] {
    puts "Unannotated: $name"
  }
  fail "[llength $unannotated] unannotated and $partial partially annotated drivers"
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets in the SDC follow the built tree only when told so
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set unchecked [capture {check_setup -verbose -unconstrained_endpoints -no_clock -loops}]
if {[string trim $unchecked] ne ""} {
  puts $unchecked
  fail "check_setup: [lindex [split [string trim $unchecked] \n] 0]"
}

# ============================================================================
# Slack
# ============================================================================

set worst    [worst_slack -$side]
set total    [total_negative_slack -$side]
set failing  [sta::endpoint_violation_count $side]

# Paths that cross a tile edge, into a tile and out of one
set into_tiles  [get_pins -of_objects [get_cells $tiles] -filter "direction == input"]
set out_of_tiles [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]
set boundary {}
foreach {name pins} [list into $into_tiles out_of $out_of_tiles] {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  dict set boundary $name [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
}

puts ""
puts [format "%-12s %-6s %12s %14s %10s" Check Corner "WNS (ps)" "TNS (ps)" Failing]
puts [format "%-12s %-6s %12.1f %14.1f %10d" $check $corner $worst $total $failing]
foreach name {into out_of} {
  puts [format "%-19s %12s" "[string map {_ " "} $name] tiles" [dict get $boundary $name]]
}

# ============================================================================
# Worst paths
# ============================================================================

puts ""
puts [format "%10s  %-10s  %-10s  %s" "Slack (ps)" From To "Startpoint > endpoint"]
# The count applies to each path group, so the list is cut after sorting
set ends [find_timing_paths -path_delay $side -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
  set start  [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts [format "%10.1f  %-10s  %-10s  %s > %s" [get_property $end slack] \
    [level_of $start $tiles] [level_of $finish $tiles] [get_full_name $start] [get_full_name $finish]]
}

report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report

# ============================================================================
# Figures
# ============================================================================

puts ""
puts [format "FIGURE flat_%s_wns_ps %.1f" $check $worst]
puts [format "FIGURE flat_%s_tns_ps %.1f" $check $total]
puts "FIGURE flat_${check}_failing_endpoints $failing"
foreach name {into out_of} {
  puts "FIGURE flat_${check}_${name}_tiles_wns_ps [dict get $boundary $name]"
}

set summary [format "%s at %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $check $corner $worst $total $failing]
if {$worst < -$margin} {
  fail "$summary, beyond the margin of $margin ps"
}
puts "PASS flat_timing $summary"
exit 0
