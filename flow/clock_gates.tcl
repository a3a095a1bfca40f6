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

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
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
  set mean [mean_arrival [subtree_registers [$output getNet]]]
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
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] gate_delay_${inserted}]
    set next [odb::dbNet_create $block gate_delay_net_${inserted}]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
    incr inserted
  }
  $input disconnect
  $input connect $net
}
global_connect
estimate_parasitics -placement
puts [format "Clock gates: %d subtrees, latest mean %.1f ps, %d delay buffers" \
  [llength $gates] $latest $inserted]
