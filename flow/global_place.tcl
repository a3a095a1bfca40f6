# ============================================================================
# global_place.tcl
# Global placement, tile pins and scan chains
# ============================================================================

source flow/load.tcl
load_checkpoint pdn
set_dont_use $dont_use_cells

# ============================================================================
# First placement, pins ignored
# ============================================================================

global_placement -skip_io -density $place_density

if {$design eq "rast_tile"} {
  source $out/outline.tcl
  source flow/rast_tile_pins.tcl
}

# ============================================================================
# Scan chains
# ============================================================================

# Flops are cut into one vertical slice a chain and taken in a snake of
# horizontal bands, so that every link stays short.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($scan_band_height * $dbu)}]

foreach {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set order {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend order [list $row $key $inst]
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]
    if {[llength $order] > $scan_chain_limit} {
      error "scan chain $clock $chain holds [llength $order] flops"
    }

    set index   [lindex $chains $chain]
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set net     [$port_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $port_in connect $net
    }
    foreach item $order {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    set port_out [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$port_out getNet]
    $port_out disconnect
    $port_out connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
    }
    puts "Scan chain $index on $clock: [llength $order] flops"
  }
}

# ============================================================================
# Port buffers and final placement
# ============================================================================

buffer_ports

# scan_en is held by case analysis but switches in the shift mode. Left
# unbuffered, its slew of hundreds of nanoseconds spreads into every gate that
# it feeds (the SRAM enables at the top), so its tree is built with the case
# analysis released.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design {*}$repair_wire_option
set_case_analysis 0 [get_ports scan_en]

global_placement -density $place_density -timing_driven

write_checkpoint global
