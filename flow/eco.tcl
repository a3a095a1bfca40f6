# ============================================================================
# eco.tcl
# Timing repair on the routed database and reroute
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint routed {SS FF}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) eq "0"} {
  puts "ECO: repair skipped (ROUTED_REPAIR=0), routed database taken unchanged"
  write_checkpoint eco
  exit
}

# ============================================================================
# Extracted parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/routed.spef
}
puts "Before the ECO: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
  [sta::endpoint_violation_count min] hold endpoints"

# ============================================================================
# Repair
# ============================================================================

# ============================================================================
# Slew by threshold-voltage swap
# ============================================================================

source flow/swaps.tcl

# A routed block that meets timing is passed on with only the swaps. They
# are made in a second copy of the routed database read from its file, since
# extraction has dropped the router's patches from the session's own (the
# tile of r29, written from here, had 10,231 M2 minimum-area markers at
# sign-off).
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
  set swaps [slew_swaps]
  if {[dict size $swaps]} {
    apply_swaps $block $swaps
    report_check_types -max_slew -violators -digits 1 > $out/eco_slew_after.rpt
    set handle [open $out/eco_slew_after.rpt]
    set left [regexp -all {\(VIOLATED\)} [read $handle]]
    close $handle
    puts "ECO: [dict size $swaps] drivers swapped to a faster flavour: [dict keys $swaps]"
    puts "After the swaps: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
      $left slew violations"
    if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
      error "ECO: the swaps broke timing"
    }
  }
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $out/routed.odb
  apply_swaps [[$copy getChip] getBlock] $swaps
  odb::write_db $copy $out/eco.odb.tmp
  file rename -force $out/eco.odb.tmp $out/eco.odb
  puts "ECO: timing met, routed database taken with [dict size $swaps] swaps"
  exit
}

# Legalization may move every cell, since with the placed cells locked the
# tile's hold buffers went up to 37 um from their nets and its global
# routing ended with 9,467 overflows
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# The repair runs inside an incremental global routing. Without it, the
# first cell that the setup repair resized crashed the session (signal 11
# in grt::GlobalRouter::addDirtyNet under dbInst::swapMaster, tile at commit
# e0b63ce); with it the same repair resized that cell and met setup. The
# routes that the incremental pass leaves are removed below with the rest.
global_route -start_incremental
repair_design -slew_margin $slew_margin
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement -max_displacement {500 600}
global_route -end_incremental -allow_congestion
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
check_placement
puts "ECO cells added: $added"

# ============================================================================
# Reroute
# ============================================================================

# The detailed router of this release does not route a few nets among wires
# that it reads back: with new guides on a few nets it reached over a million
# markers (r15), and with only the changed nets' wires removed 614,888 in its
# first pass (r27). So every signal wire is removed and the whole block is
# routed again from a new global routing.
foreach net [$block getNets] {
  if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The hold buffers leave a few global-routing cells over capacity (tile: 5
# of 975,437 after 200 iterations), which the detailed router resolves
source flow/route_globally.tcl
route_globally $out/eco_congestion.rpt -allow_congestion
detailed_route \
  -output_drc $out/eco_drc.rpt \
  -droute_end_iter $eco_route_iterations \
  -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
check_antennas -report_file $out/eco_antennas.rpt
write_checkpoint eco
