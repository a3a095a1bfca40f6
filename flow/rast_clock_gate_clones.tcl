# ============================================================================
# rast_clock_gate_clones.tcl
# Clock gates copied over wide register groups
# ============================================================================

# A line setup stage gate drove registers over up to 283 um of the strip,
# and the tree below it spread their clocks over up to 265 ps (run r34).
# A gate whose registers span more than cts_gate_span in x gets one copy for
# each span, placed among its own registers and sharing the gate's enable,
# test enable and clock, so that the tree below each copy stays local.
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  return [lsort -integer -index 0 $sinks]
}

set dbu          [$block getDbUnitsPerMicron]
set span_limit   [expr {round($cts_gate_span * $dbu)}]
set gate_clones  0
set wide_gates   0

foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $gated_net]
  set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  set copies [expr {int(ceil(double($span) / $span_limit))}]
  if {$copies < 2} {
    continue
  }
  incr wide_gates

  # Equal shares of the registers in x order, the first share kept on the gate
  set share [expr {int(ceil(double([llength $sinks]) / $copies))}]
  for {set copy 0} {$copy < $copies} {incr copy} {
    set group [lrange $sinks [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
    if {![llength $group]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    if {$copy == 0} {
      $gate setLocation $x $y
      continue
    }
    set name "[$gate getName]_copy_$copy"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_copy_$copy"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr gate_clones
  }
}
global_connect
detailed_placement
puts "Clock gates over $cts_gate_span um: $wide_gates, copies added: $gate_clones"

# The copies share their gate's scan enable net, whose buffer tree was built
# at placement with the case analysis released. Later repairs hold scan_en
# at 0 and leave those nets alone: in r36 one of them reached 36 gate pins
# over 200 um, up to 359 ps of slew at the copies' SE pins at SS. The
# design repair runs here once more with the case analysis released.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design {*}$repair_wire_option
set_case_analysis 0 [get_ports scan_en]
detailed_placement
