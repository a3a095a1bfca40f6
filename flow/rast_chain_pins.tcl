# ============================================================================
# rast_chain_pins.tcl
# Scan chain ports on the south edge under each chain's ends
# ============================================================================

# Sourced by global_place.tcl once the chains are stitched. A chain's input
# stands under the element that it feeds and its output under the element
# that drives it: the tile's own scan pin for a tile chain, the first or last
# flop for a chain of the top. Every port keeps chain_pin_spacing from the
# pins already on the edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set low   [expr {[$die xMin] / double($dbu) + $core_margin}]
set high  [expr {[$die xMax] / double($dbu) - $core_margin}]

set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set box [$bpin getBBox]
      if {[$box yMin] == [$die yMin]} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

# The far end of a port's net: for an input the one instance pin that it
# feeds, for an output the pin that drives it (a top chain's last flop also
# drives its own logic from the same pin)
proc chain_end_x {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port [$bterm getName] has no net"
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend ends $iterm
    }
  }
  if {[llength $ends] != 1} {
    error "port [$bterm getName] meets [llength $ends] chain ends, not one"
  }
  set box [[lindex $ends 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Nearest free place to x, stepping out by half the spacing on either side
proc chain_free_x {x} {
  global taken chain_pin_spacing low high
  set step [expr {$chain_pin_spacing / 2.0}]
  for {set index 0} {$index < 2000} {incr index} {
    set offset [expr {($index + 1) / 2 * $step * ($index % 2 ? 1 : -1)}]
    set candidate [expr {min($high, max($low, $x + $offset))}]
    set clear 1
    foreach other $taken {
      if {abs($other - $candidate) < $chain_pin_spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $candidate
    }
  }
  error "no free place on the south edge near $x"
}

set chain_ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
    continue
  }
  set x [chain_free_x [chain_end_x $bterm]]
  lappend taken $x
  place_pin -pin_name [$bterm getName] -layer $pin_layer_south -location [list $x 0] \
    -pin_size [list 0.024 0.2] -force_to_die_boundary
  incr chain_ports
}
puts "Scan chain ports placed on the south edge: $chain_ports"
