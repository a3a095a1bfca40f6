# ============================================================================
# rast_clock_slack.tcl
# Slack readings shared by the top's useful-skew steps
# ============================================================================

# Used by flow/rast_clock_skew.tcl after the tree and by the clock-gate
# swaps of flow/rast_eco.tcl on the routed top.

# Worst slack of a pin's paths, or empty when it has none
proc clock_pin_slack {pin kind} {
  if {$pin eq ""} {
    return ""
  }
  set slack [get_property $pin $kind]
  if {$slack eq "" || [string match *INF* $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Least of the values that are not empty, or empty
proc clock_min {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

# Registers on paths from or to the ports that match the patterns, through
# logic alone, as a dictionary of instance names
proc clock_port_registers {patterns} {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set registers [dict create]
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    dict set registers [get_full_name $cell] 1
  }
  puts "Port registers: [llength $inputs] inputs and [llength $outputs] outputs,\
    [dict size $registers] registers on their paths"
  return $registers
}
