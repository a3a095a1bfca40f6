# ============================================================================
# rast_clock_skew.tcl
# Useful skew by clock-gate subtree
# ============================================================================

# After the tree, the gate subtrees are balanced to one latency, but their
# paths are not alike. In run r36 the broadcast's st_axial registers, behind
# the beat gate's copies, failed setup by up to 132.8 ps on the routed top
# while every path from them into the tiles had 314 ps or more to spare, and
# their capture clock came 92 ps before the launching plan gate's on the
# tree's own database. Each gate subtree whose registers' worst input slack
# is under cts_skew_in_limit, and whose worst output slack is well above it,
# gets a delay chain ahead of its gate that moves its clock later by half
# the difference, within cts_skew_max.
#
# Moving a subtree later by d takes d from its registers' output slack and
# from their hold slack, and gives d to their input slack and to the gate's
# enable. Since d is at most half of the output slack less the input slack,
# the paths out of the subtree keep at least its new input slack. Hold is
# repaired after this with the rest of the tree, with setup violations
# allowed, and it may put its buffers where a short and a long path share a
# net. d is therefore held within cts_skew_hold_allow of the worst hold
# slack of all the subtree's registers. A first form of this script counted
# hold at the critical registers alone: subtrees moved 85 ps with no hold
# bound, the repair put eight hold buffers (175 ps) on the output of
# u_setup.s6_mantissa[12], which also starts the Newton multiplier's long
# paths, and setup after the tree fell to -78.3 ps (run r37, stopped and
# started again). Subtrees with a register on a prim_, cov_ or
# axi_ port keep their latency, since sign-off holds port registers within
# the port skew limit of their mean.
#
# Sourced at the end of flow/rast_clock_hang.tcl, ahead of the repair.

source flow/rast_clock_slack.tcl

# The steps run inside a procedure, so that their variables do not reach
# the clock-tree script that sources this one
proc clock_skew_apply {} {
  global block cts_skew_port_patterns cts_skew_in_limit cts_skew_max \
    cts_skew_hold_allow cts_chain_delay cts_root_buffer
  estimate_parasitics -placement

  # Registers behind the top's ports, through logic alone
  set skew_port_registers [clock_port_registers $cts_skew_port_patterns]

  set skew_groups 0
  set skew_moved 0
  set skew_buffers 0
  puts [format "%-62s %5s %8s %8s %8s %6s" "Clock gate" "regs" "in" "out" "hold" "delay"]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set input [$inst findITerm CLK]
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set registers [subtree_registers [$output getNet]]
    if {![llength $registers]} {
      continue
    }
    incr skew_groups

    # A gate below this one would move with it: such a subtree keeps its
    # latency
    set nested 0
    set pending [list [$output getNet]]
    while {[llength $pending] && !$nested} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[string match ICG* $master]} {
          set nested 1
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          set child [[$sink findITerm Y] getNet]
          if {$child ne "NULL"} {
            lappend pending $child
          }
        }
      }
    }

    set inputs {}
    set outputs {}
    set holds {}
    set port 0
    foreach iterm $registers {
      set name [[$iterm getInst] getName]
      if {[dict exists $skew_port_registers $name]} {
        set port 1
      }
      set data [get_pins -quiet $name/D]
      lappend inputs [clock_pin_slack $data slack_max]
      lappend holds [clock_pin_slack $data slack_min]
      set q [get_pins -quiet $name/QN]
      if {$q eq ""} {
        set q [get_pins -quiet $name/Q]
      }
      lappend outputs [clock_pin_slack $q slack_max]
    }
    lappend inputs [clock_pin_slack [get_pins -quiet [$inst getName]/ENA] slack_max]
    set in   [clock_min $inputs]
    set out  [clock_min $outputs]
    set hold [clock_min $holds]

    set delay 0.0
    if {$in ne "" && $out ne "" && $in < $cts_skew_in_limit && !$port && !$nested} {
      set delay [expr {min(($out - $in) / 2.0, $cts_skew_max)}]
      if {$hold ne ""} {
        set delay [expr {min($delay, max($hold, 0.0) + $cts_skew_hold_allow)}]
      }
    }
    set stages [expr {max(0, int(floor($delay / $cts_chain_delay)))}]
    if {$stages > 0} {
      lassign [$inst getLocation] x y
      set net [delay_chain [$input getNet] $stages $cts_root_buffer skew_delay_$skew_buffers $x $y]
      $input disconnect
      $input connect $net
      incr skew_buffers $stages
      incr skew_moved
    }
    set shown [lmap value [list $in $out $hold] {
      expr {$value eq "" ? "-" : [format %.1f $value]}
    }]
    set note [expr {$port ? "port" : ($nested ? "nested" : [format %.1f [expr {$stages * $cts_chain_delay}]])}]
    puts [format "%-62s %5d %8s %8s %8s %6s" [$inst getName] [llength $registers] {*}$shown $note]
  }
  global_connect
  estimate_parasitics -placement
  puts "Useful skew: $skew_moved of $skew_groups gate subtrees moved later, $skew_buffers delay buffers"
}

clock_skew_apply
