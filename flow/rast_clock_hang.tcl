# ============================================================================
# rast_clock_hang.tcl
# Macro clock pins hung on the top's tree, clocks balanced
# ============================================================================

set dbu [$block getDbUnitsPerMicron]
source flow/rast_clock_leaves.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Latencies of the built tree
# ============================================================================

# Every net of the tree below a root net, with the arrival at its driver
proc tree_nets {root_name} {
  set found {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set child [$output getNet]
      if {$child eq "NULL"} {
        continue
      }
      lappend pending $child
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lassign [$inst getLocation] x y
      lappend found [list $child $arrival $x $y]
    }
  }
  return $found
}

# The tile's insertion is the mean of its view's shortest and longest clock
# path at the slow corner
proc tile_insertion {} {
  global tile_views
  set handle [open $tile_views/rast_tile_ss.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"" $text -> value]} {
      error "no $kind in $tile_views/rast_tile_ss.lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# ============================================================================
# Macro clock pins onto the tree
# ============================================================================

# Each SRAM clock pin gets a buffer of its own beside it, driven from the
# tree net whose arrival, with that buffer and the wire to it, comes nearest
# to the mean register latency
set hung {}
set tile_pins {}
foreach item $held_pins {
  lassign $item iterm root_name master
  if {$master eq "rast_tile"} {
    lappend tile_pins $iterm
    continue
  }
  set inst [$iterm getInst]
  set key "[$inst getName] $root_name"
  if {[dict exists $hung $key]} {
    $iterm connect [dict get $hung $key]
    continue
  }

  set target [mean_register_latency $cts_macro_clock]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Only nets driven within reach of the pin count, so that no long
  # unbuffered wire makes up the latency; with none in reach, the nearest
  set best {}
  set best_error 1e18
  set nearest {}
  set nearest_distance 1e18
  foreach candidate [tree_nets $root_name] {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + $cts_hang_delay + $cts_wire_delay * $distance * $distance}]
    if {$distance < $nearest_distance} {
      set nearest [list $net $distance $estimate]
      set nearest_distance $distance
    }
    set error [expr {abs($estimate - $target)}]
    if {$distance <= $cts_hang_reach && $error < $best_error} {
      set best [list $net $distance $estimate]
      set best_error $error
    }
  }
  if {$best eq {}} {
    set best $nearest
  }
  if {$best eq {}} {
    error "no tree net below $root_name for [$inst getName]"
  }
  lassign $best net distance estimate

  set output [place_buffer clock_hang_[dict size $hung] $cts_hang_buffer \
    [expr {max($pin_x - 2 * $dbu, 0)}] $pin_y $net]
  $iterm connect $output
  dict set hung $key $output
  puts [format "%s %s on %s, %.1f um, %.1f ps against %.1f ps" [$inst getName] \
    [[$iterm getMTerm] getName] [$net getName] $distance $estimate $target]
}
global_connect

# ============================================================================
# Tile clock tree
# ============================================================================

# The tiles need their clock a tile insertion ahead of the registers, which
# no leaf near them gives. They get a tree of their own from the clk port,
# with a delay chain at its root that ends it at that latency.
# A balanced binary tree over the tile row: each buffer stands midway
# between the two that it drives, in the gap under the tiles, so that every
# branch has the same length
set tiles {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  lappend tiles [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm]
}
set tiles [lsort -integer -index 0 $tiles]
set spine_y [expr {[lindex $tiles 0 1] - $tile_clock_drop * $dbu}]

set clock_port [$block findBTerm $cts_macro_clock]
set root_x [expr {([lindex $tiles 0 0] + [lindex $tiles end 0]) / 2}]
set tile_net [place_buffer tile_clock_root $cts_root_buffer $root_x $spine_y [$clock_port getNet]]

# A branch longer than tile_clock_reach gets repeaters along the spine. In
# run r31 the branches reached 140 um, and the tiles' clock came 21 ps later
# at FF on the extracted routes than on the global routes, whose hold repair
# it undid at the tile inputs (st_axial[28] into u_tile_0, -17.5 ps).
proc tile_branch {name parent_x x input} {
  global cts_root_buffer spine_y tile_clock_reach dbu
  set repeaters [expr {int(ceil(abs($x - $parent_x) / ($tile_clock_reach * $dbu))) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set step_x [expr {$parent_x + ($x - $parent_x) * $index / ($repeaters + 1)}]
    set input [place_buffer ${name}_repeat_$index $cts_root_buffer $step_x $spine_y $input]
  }
  return [place_buffer $name $cts_root_buffer $x $spine_y $input]
}

# Levels from the root down: a level holds the x positions of its buffers
set groups [list [lmap tile $tiles {lindex $tile 0}]]
set inputs [list $tile_net]
set origins [list $root_x]
set level 0
while {[llength [lindex $groups 0]] > 2} {
  set next_groups {}
  set next_inputs {}
  set next_origins {}
  foreach group $groups input $inputs origin $origins {
    set half [expr {[llength $group] / 2}]
    foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
      set x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
      lappend next_inputs [tile_branch tile_clock_${level}_[llength $next_groups] $origin $x $input]
      lappend next_groups $part
      lappend next_origins $x
    }
  }
  set groups $next_groups
  set inputs $next_inputs
  set origins $next_origins
  incr level
}
foreach group $groups input $inputs {
  foreach x $group {
    set tile [lsearch -inline -integer -index 0 $tiles $x]
    [lindex $tile 2] connect $input
  }
}
global_connect
estimate_parasitics -placement

set tile_target [expr {[mean_register_latency $cts_macro_clock] - [tile_insertion]}]
set tile_clock_pins [lmap iterm $tile_pins {iterm_pin $iterm}]
set tile_arrival [mean_arrival $tile_clock_pins]
set stages [expr {max(0, int(round(($tile_target - $tile_arrival) / $cts_chain_delay)))}]

# The delay chain stands between the port and the tree's root, its buffers
# spread evenly along the way, so that they also repeat the wire
set root_input [[$block findInst tile_clock_root] findITerm A]
set port_box [$clock_port getBBox]
set port_x [$port_box xMin]
set port_y [expr {[$port_box yMax] + 2 * $dbu}]
set chain_net [$root_input getNet]
for {set stage 0} {$stage < $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set chain_net [place_buffer tile_clock_delay_$stage $cts_root_buffer \
    [expr {$port_x + ($root_x - $port_x) * $fraction}] [expr {$port_y + ($spine_y - $port_y) * $fraction}] \
    $chain_net]
}
$root_input disconnect
$root_input connect $chain_net
global_connect
estimate_parasitics -placement
puts [format "Tile clock pins: %.1f ps, then %.1f ps with %d delay buffers, against %.1f ps" \
  $tile_arrival [mean_arrival $tile_clock_pins] $stages $tile_target]

# ============================================================================
# Clock trees of clk and aclk balanced
# ============================================================================

# aclk is divided from the clk source outside the block, so both trees must
# end at the same mean latency. The earlier one gets a delay chain at its port.
estimate_parasitics -placement
set latency_clk  [mean_register_latency clk]
set latency_aclk [expr {[llength [get_clocks -quiet aclk]] ? [mean_register_latency aclk] : $latency_clk}]
puts [format "Mean register latency: clk %.1f ps, aclk %.1f ps" $latency_clk $latency_aclk]
set early [expr {$latency_clk < $latency_aclk ? "clk" : "aclk"}]
set stages [expr {int(round(abs($latency_clk - $latency_aclk) / $cts_chain_delay))}]
if {$stages > 0} {
  set port [$block findBTerm $early]
  set box [$port getBBox]
  set loads [[$port getNet] getITerms]
  set chain_end [delay_chain [$port getNet] $stages $cts_root_buffer ${early}_balance [$box xMin] [$box yMin]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_end
  }
  global_connect
  puts "$early: $stages balance buffers at its port"
}

estimate_parasitics -placement
puts [format "Mean register latency after balancing: clk %.1f ps, aclk %.1f ps" \
  [mean_register_latency clk] [mean_register_latency aclk]]

# Useful skew by gate subtree (off at the top since r37: cts_skew_max 0)
source flow/rast_clock_skew.tcl
