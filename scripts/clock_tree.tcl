# ============================================================================
# clock_tree.tcl
# Insertion delay and skew of every clock
# ============================================================================

# Settings come from the environment, which the Makefile fills in
proc setting {name {default ""}} {
  if {[info exists ::env(CLOCK_$name)] && $::env(CLOCK_$name) ne ""} {
    return $::env(CLOCK_$name)
  }
  if {$default eq ""} {
    fail "setting CLOCK_$name is missing"
  }
  return $default
}

proc fail {message} {
  puts "FAIL clock_tree $message"
  exit 1
}

# Early and late latency of a hardened block's own registers, from the
# min_clock_tree_path and max_clock_tree_path arcs of its timing view
proc view_latency {file} {
  set handle [open $file]
  set side ""
  set table ""
  set latency {}
  while {[gets $handle line] >= 0} {
    if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $line -> found]} {
      set side $found
      set table ""
      continue
    }
    if {$side eq ""} continue
    regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table
    if {$table eq "cell_rise" && [regexp {values\s*\((.*)\)} $line -> numbers]} {
      foreach number [regexp -all -inline {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?} $numbers] {
        dict lappend latency $side $number
      }
      set side ""
    }
  }
  close $handle
  if {![dict exists $latency min] || ![dict exists $latency max]} {
    return {}
  }
  return [dict create min [tcl::mathfunc::min {*}[dict get $latency min]] \
    max [tcl::mathfunc::max {*}[dict get $latency max]]]
}

set design     [setting DESIGN]
set corner     [setting CORNER SS]
set sdc        [setting SDC]
set spef       [setting SPEF none]
set expected   [setting CLOCKS]
set block      [setting BLOCK none]
set block_view [setting BLOCK_LIBERTY none]
set block_lef  [setting BLOCK_LEF none]

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
source flow/kit.tcl

# ============================================================================
# Views and database
# ============================================================================

set liberty [concat [kit_liberty $corner] $sram_libs]
if {$block ne "none"} {
  lappend liberty $block_view
}
set inputs [concat $liberty [list $design $sdc]]
if {$spef ne "none"} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

suppress_message STA 1212
foreach file $liberty {
  read_liberty $file
}
# A structural netlist stands in for a database in the tests
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
  if {$block_lef ne "none"} {
    lappend lefs $block_lef
  }
  foreach file $lefs {
    read_lef $file
  }
  read_verilog $design
  link_design [setting TOP]
}

# Figures are nominal, so the derates of the SDC are taken out again
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]

if {$spef ne "none"} {
  read_spef $spef
} elseif {[file extension $design] eq ".odb"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# ============================================================================
# Clock sinks
# ============================================================================

set block_latency {}
if {$block ne "none"} {
  set block_latency [view_latency $block_view]
  if {![llength $block_latency]} {
    puts "Note: $block_view has no clock tree path, so its registers are counted at its clock pin"
    set block_latency {min 0 max 0}
  }
}

# Every pin of a macro or block that a clock reaches with a setup or hold check
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_masters [[$inst getMaster] getName] 1
  }
}
set macro_pins {}
foreach master [dict keys $block_masters] {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend macro_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
}

set clocked {}
set rows {}
foreach name $expected {
  if {![llength [get_clocks -quiet $name]]} {
    fail "clock $name is not defined in $sdc"
  }
  set groups {registers {} macros {} blocks {}}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $block} {
      dict lappend groups blocks $pin
    } elseif {[lsearch -exact $sram_macros $master] >= 0} {
      dict lappend groups macros $pin
    } else {
      dict lappend groups registers $pin
    }
    dict set clocked [get_full_name $pin] 1
  }
  foreach pin $macro_pins {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $name]] < 0} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict lappend groups [expr {$master eq $block ? "blocks" : "macros"}] $pin
    dict set clocked [get_full_name $pin] 1
  }

  set all {}
  foreach group {registers macros blocks} {
    set early {}
    set late {}
    foreach pin [dict get $groups $group] {
      set minimum [get_property $pin arrival_min_rise]
      set maximum [get_property $pin arrival_max_rise]
      if {$minimum eq "" || $maximum eq ""} {
        fail "$name reaches [get_full_name $pin] with no arrival"
      }
      if {$group eq "blocks"} {
        set minimum [expr {$minimum + [dict get $block_latency min]}]
        set maximum [expr {$maximum + [dict get $block_latency max]}]
      }
      lappend early $minimum
      lappend late $maximum
    }
    if {[llength $early]} {
      lappend rows [list $name $group [llength $early] $early $late]
      lappend all {*}$early {*}$late
    }
  }
  if {![llength $all]} {
    fail "clock $name reaches no register"
  }
}

# ============================================================================
# Table
# ============================================================================

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts ""
puts [format "%-6s %-10s %7s %10s %10s %10s %10s" Clock Sinks Count "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]
set figures {}
foreach name $expected {
  set early {}
  set late {}
  foreach row $rows {
    lassign $row clock group count group_early group_late
    if {$clock ne $name} continue
    puts [format "%-6s %-10s %7d %10.1f %10.1f %10.1f %10.1f" $clock $group $count \
      [tcl::mathfunc::min {*}$group_early] [mean $group_late] [tcl::mathfunc::max {*}$group_late] \
      [expr {[tcl::mathfunc::max {*}$group_late] - [tcl::mathfunc::min {*}$group_early]}]]
    lappend early {*}$group_early
    lappend late {*}$group_late
  }
  set minimum [tcl::mathfunc::min {*}$early]
  set maximum [tcl::mathfunc::max {*}$late]
  puts [format "%-6s %-10s %7d %10.1f %10.1f %10.1f %10.1f" $name all [llength $late] \
    $minimum [mean $late] $maximum [expr {$maximum - $minimum}]]
  lappend figures [list $name $minimum [mean $late] $maximum [expr {$maximum - $minimum}]]
}

# ============================================================================
# Unclocked registers
# ============================================================================

set unclocked {}
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}

puts ""
foreach figure $figures {
  lassign $figure name minimum average maximum skew
  puts [format "FIGURE clock_%s_insertion_min_ps %.1f" $name $minimum]
  puts [format "FIGURE clock_%s_insertion_mean_ps %.1f" $name $average]
  puts [format "FIGURE clock_%s_insertion_max_ps %.1f" $name $maximum]
  puts [format "FIGURE clock_%s_skew_ps %.1f" $name $skew]
}
puts "FIGURE clock_unclocked_registers [llength $unclocked]"

if {[llength $unclocked]} {
  foreach pin [lrange $unclocked 0 9] {
    puts "Unclocked: $pin"
  }
  fail "[llength $unclocked] register clock pins reached by none of $expected"
}
set summary {}
foreach figure $figures {
  lassign $figure name minimum average maximum skew
  lappend summary [format "%s insertion %.1f to %.1f ps, skew %.1f ps" $name $minimum $maximum $skew]
}
puts "PASS clock_tree [join $summary {; }]"
exit 0
