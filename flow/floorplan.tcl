# ============================================================================
# floorplan.tcl
# Outline, macros, pins, taps and scan flops
# ============================================================================

source flow/load.tcl

# ============================================================================
# Views and netlist
# ============================================================================

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$design eq "rast"} {
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_lef $tile_lef
}
read_timing_views
read_verilog $out/synth.v
link_design $design

# ============================================================================
# Outline
# ============================================================================

source $out/outline.tcl
set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
read_constraints

# Synthesis buffers are removed so that repair can buffer from placement.
# Every tie output is split, one cell a load.
remove_buffers
foreach {cell pin} [list $tie_lo_cell L $tie_hi_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}

# ============================================================================
# Macros and pins
# ============================================================================

if {$design eq "rast"} {
  source flow/rast_macros.tcl
  source flow/rast_pins.tcl
}

# ============================================================================
# Taps and keep-outs
# ============================================================================

# Rows are cut around each macro by the halo, or by tap_halo_x sideways where
# a level sets it
set row_halo_x [expr {[info exists tap_halo_x] ? $tap_halo_x : $macro_halo}]
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $row_halo_x \
  -halo_width_y $macro_halo

# ============================================================================
# Scan flops
# ============================================================================

# DFFHQN and SDFH differ in their pin count, which swapMaster refuses, so
# each flop is rebuilt under its own name on the same nets.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops swapped: $swapped"

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining flops have no scan twin"
}

write_checkpoint floorplan
