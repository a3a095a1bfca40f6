# ============================================================================
# clock_sinks.tcl
# Registers moved from branch nets of the clock tree to leaf nets
# ============================================================================

# The tree builder leaves a few registers on branch nets, which also drive
# clock buffers. Such a register sees the branch's long wire: in run r21 of
# the tile, carry_row[15]_reg of product multiplier 7 hung on a 127 um
# level-2 net with 86 ps of clock slew (60 ps allowed), and input_uy[8]_reg
# on another level-2 net arrived 51 ps before the mean of the port
# registers (45.5 ps allowed). Each such register is moved to the leaf net,
# below the same branch through buffers only, whose driver stands nearest to
# it. Macros, tiles and clock gates stay where the tree put them.

proc clock_sink_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_sink_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isClocked] && [$master isSequential] && ![$master isBlock]
                && ![string match ICG* [$master getName]]}]
}

# Leaf nets below a net, through buffers alone: nets that drive registers
# and no buffer
proc clock_sink_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_sink_is_buffer $inst]} {
        incr buffers
        set child [[$inst findITerm Y] getNet]
        if {$child ne "NULL"} {
          lappend pending $child
        }
      } elseif {[clock_sink_is_register $iterm]} {
        incr registers
      }
    }
    if {$current ne $net && $buffers == 0 && $registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[clock_sink_is_buffer [$iterm getInst]]} {
      incr buffers
    } elseif {[clock_sink_is_register $iterm]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0 || ![llength $registers]} {
    continue
  }
  set leaves [clock_sink_leaves $net]
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best {}
    set best_distance 0
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts "Clock sink [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
    incr moved
  }
}
puts "Clock sinks moved from branch nets to leaf nets: $moved"
