# ============================================================================
# clock_gates.tcl
# Clock-gate subtrees balanced at their registers
# ============================================================================

# The tree builder balances the clock pins of the stage clock gates, not the
# registers behind them, so subtrees of 5 and 600 flops end far apart. Each
# gate, and the root of the ungated register tree, gets a delay chain ahead
# of it that ends its registers at the latest subtree's mean latency.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc subtree_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set child [[$inst findITerm Y] getNet]
        if {$child ne "NULL"} {
          lappend pending $child
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Gates: every clock gate, and the buffer at the root of each ungated
# register tree, named by the tree builder after the register net
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [$inst findITerm GCLK]
    set input [$inst findITerm CLK]
  } elseif {[string match clkbuf_regs_* $name]} {
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
  } else {
    continue
  }
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set mean [mean_arrival [lmap iterm [subtree_registers [$output getNet]] {iterm_pin $iterm}]]
  if {$mean ne ""} {
    lappend gates [list $inst $input $mean]
  }
}

set latest 0.0
foreach gate $gates {
  set latest [expr {max($latest, [lindex $gate 2])}]
}

set inserted 0
foreach gate $gates {
  lassign $gate inst input mean
  set stages [expr {int(round(($latest - $mean) / $cts_chain_delay))}]
  if {$stages <= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set net [delay_chain [$input getNet] $stages $cts_root_buffer gate_delay_$inserted $x $y]
  $input disconnect
  $input connect $net
  incr inserted $stages
}
global_connect
estimate_parasitics -placement
puts [format "Clock gates: %d subtrees, latest mean %.1f ps, %d delay buffers" \
  [llength $gates] $latest $inserted]
