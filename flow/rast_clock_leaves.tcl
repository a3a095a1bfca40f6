# ============================================================================
# rast_clock_leaves.tcl
# Wide clock leaves split by sink location
# ============================================================================

# The tree builder gives the sparse registers behind some clock gates leaf
# nets that reach 100 um or more: in run r31, 136 leaf nets had a register
# over 30 um from their buffer, and the line queue's unit registers ended
# at 195.8 ps of clock-pin slew at TT (60 ps allowed). The registers of such
# a leaf are grouped by location, and each group far from the buffer gets
# a buffer of its own at its centre.

set leaf_reach [expr {$cts_leaf_reach * $dbu}]
set leaves_split 0
set leaves_repeated 0
set leaf_buffers 0

proc clock_sink_is_dummy {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]
      && ![string match CKINV* $master]} {
    return 0
  }
  return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}

proc leaf_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $iterms]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }

  # Leaf nets: a buffer that drives registers, and the tree's dummy loads,
  # buffers or inverters whose output is unconnected. Inverters taken for
  # branches left 616 leaves of run r35 unsplit, 108 of them with a register
  # over 25 um from their buffer, the farthest 101.1 um (clock-pin slew up to
  # 103.4 ps at SS). The tree builder's clock inverters (CKINVDC*) are dummy
  # loads too: one left a leaf of the line setup's delay lines unsplit in
  # run r36, its farthest register 41 um from the buffer, at 65.1 ps of
  # clock-pin slew at TT (60 ps allowed).
  set driver ""
  set sinks {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[clock_sink_is_register $iterm]} {
      lappend sinks $iterm
    } elseif {![clock_sink_is_dummy [$iterm getInst]]} {
      incr other
    }
  }
  if {$driver eq "" || $other > 0 || [llength $sinks] < 2
      || ![clock_sink_is_buffer $driver]} {
    continue
  }

  # Groups of registers within reach of their first member, taken from west
  # to east
  set placed_sinks {}
  foreach iterm $sinks {
    lappend placed_sinks [list {*}[[$iterm getInst] getLocation] $iterm]
  }
  set groups {}
  foreach item [lsort -integer -index 0 $placed_sinks] {
    lassign $item x y iterm
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_reach} {
        lappend members $iterm
        lset groups $index [list $seed_x $seed_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  # Groups within reach of the buffer stay on it. The others get a copy of
  # the buffer, driven from the same net, or a repeater on the leaf when no
  # group is within reach. A leaf buffer moved that far drew a long wire on
  # the level above instead (134 ps of slew in a trial on r31's tree).
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach group $groups {
    lassign [leaf_centre [lindex $group 2]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      lappend far [list $x $y [lindex $group 2]]
    }
  }
  if {![llength $far]} {
    continue
  }

  if {[llength $far] < [llength $groups]} {
    set input [[$driver findITerm A] getNet]
    set kind split
    incr leaves_split
  } else {
    set input $net
    set kind repeat
    incr leaves_repeated
  }
  set master [[$driver getMaster] getName]
  set copy 0
  foreach group $far {
    lassign $group x y members
    set output [place_buffer "[$driver getName]_${kind}_$copy" $master $x $y $input]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    incr copy
    incr leaf_buffers
  }
}

global_connect
puts "Clock leaves: $leaves_split split, $leaves_repeated repeated, $leaf_buffers buffers added"
