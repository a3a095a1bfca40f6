# ============================================================================
# scan_reorder.tcl
# Scan chains stitched again by clock leaf once the tree exists
# ============================================================================

# Global placement stitches each chain by location alone, so neighbours in a
# chain often hang on different leaves of the clock tree, and the shift path
# from one flop's QN to the next flop's SI sees the skew between them. At the
# top of run r24 this left 13,960 hold misses in the func mode after the
# tree, almost one a flop, worst -132.6 ps at an SI pin, and the repair took
# 17,722 hold buffers without clearing them. Here every chain keeps its
# flops and its ports, but is taken leaf by leaf: the leaves in the snake
# order of their centres, the flops of each leaf in snake order, so that
# most links join two flops of one leaf.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($scan_band_height * $dbu)}]

proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets reached from a net through buffers alone, the net itself first
proc scan_nets_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [scan_is_buffer $inst]} {
        set child [[$inst findITerm Y] getNet]
        if {$child ne "NULL"} {
          lappend pending $child
        }
      }
    }
  }
  return $found
}

# Scan inputs reached from a net through buffers alone
proc scan_inputs_below {net} {
  set found {}
  foreach current [scan_nets_below $net] {
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The buffer input below a net, through buffers alone, whose buffer drives
# the named port
proc scan_port_input_below {net port} {
  foreach current [scan_nets_below $net] {
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![scan_is_buffer $inst]} {
        continue
      }
      set child [[$inst findITerm Y] getNet]
      if {$child ne "NULL" && [lsearch -exact [$child getBTerms] $port] >= 0} {
        return $iterm
      }
    }
  }
  return {}
}

proc scan_snake_key {x y} {
  global band
  set row [expr {int($y) / $band}]
  return [list $row [expr {$row % 2 ? -int($x) : int($x)}]]
}

set relinked 0
foreach {clock chains} $scan_chains {
  foreach index $chains {
    set port_in  [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]

    # The chain as stitched: from the input port's net to the flop whose
    # output reaches the output port
    set head [lindex [scan_inputs_below [$port_in getNet]] 0]
    if {$head eq ""} {
      error "scan chain $index: no scan input below scan_in\[$index\]"
    }
    set head_net [$head getNet]
    set flops {}
    set iterm $head
    while {1} {
      set inst [$iterm getInst]
      lappend flops $inst
      set output [[$inst findITerm QN] getNet]
      set next [scan_inputs_below $output]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "scan chain $index: [$inst getName] feeds [llength $next] scan inputs"
      }
      set iterm [lindex $next 0]
    }
    set tail_input [scan_port_input_below [[[lindex $flops end] findITerm QN] getNet] $port_out]
    if {$tail_input eq ""} {
      error "scan chain $index: [[lindex $flops end] getName] does not reach scan_out\[$index\]"
    }

    # Leaves in the snake order of their centres, flops of a leaf in snake order
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaf_order {}
    dict for {leaf members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      set keyed {}
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend keyed [list {*}[scan_snake_key $x $y] $inst]
      }
      set keyed [lsort -integer -index 1 $keyed]
      set keyed [lsort -integer -index 0 $keyed]
      set count [llength $members]
      lappend leaf_order [list {*}[scan_snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
                            [lmap item $keyed {lindex $item 2}]]
    }
    set leaf_order [lsort -integer -index 1 $leaf_order]
    set leaf_order [lsort -integer -index 0 $leaf_order]
    set order {}
    foreach item $leaf_order {
      lappend order {*}[lindex $item 2]
    }
    if {[llength $order] != [llength $flops]} {
      error "scan chain $index: reordered [llength $order] of [llength $flops] flops"
    }

    # Every scan input is joined again to its new predecessor's output
    set net $head_net
    foreach inst $order {
      set input [$inst findITerm SI]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        incr relinked
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {[$tail_input getNet] ne $net} {
      $tail_input disconnect
      $tail_input connect $net
    }
    puts "Scan chain $index on $clock: [llength $order] flops over [dict size $leaves] clock leaves"
  }
}

# Buffers that fed only a scan input are left in place without a load.
# Removed straight from the database, they crashed the tile's next
# repair_design in the timer (r25's clone at commit fc46c54, a dbITerm of a
# removed buffer still in the timer's graph); remove_buffers with a list
# removed all 5,136 buffers of the tile instead. The top of r24 ran with the
# database removal (143 buffers) and no crash.
set idle 0
foreach inst [$block getInsts] {
  if {![scan_is_buffer $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] ne "CLOCK"
      && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
    incr idle
  }
}
puts "Scan inputs joined again: $relinked; buffers left without a load: $idle"
