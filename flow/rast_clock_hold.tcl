# ============================================================================
# rast_clock_hold.tcl
# Macro clock pins held off the top's tree
# ============================================================================

# The tree builder puts SRAMs and tiles on one macro tree with the clock
# gates, and delays the whole register tree to the latest of them. Their
# clock pins are taken off here and each is hung on the built tree later, at
# the point that gives it the mean register latency.
set held_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_macros} {
    set names $sram_clock_pin_names
  } elseif {$master eq "rast_tile"} {
    set names {clk}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $names || $net eq "NULL"} {
      continue
    }
    lappend held_pins [list $iterm [$net getName] $master]
    $iterm disconnect
  }
}
puts "Macro clock pins held off the tree: [llength $held_pins]"

# Wide clock gates are copied before the tree is built
source flow/rast_clock_gate_clones.tcl
