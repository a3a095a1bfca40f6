# ============================================================================
# stage_views.tcl
# Netlist and estimated parasitics of an unrouted stage
# ============================================================================

# The own checks read final.v and final.spef. Before routing, this writes
# stand-ins from a placed or clock-tree database, with placement parasitics.
set database $::env(VIEWS_DB)
set netlist  $::env(VIEWS_NETLIST)
set spef     $::env(VIEWS_SPEF)

source flow/kit.tcl
suppress_message STA 1212
foreach file [kit_liberty SS] {
  read_liberty $file
}
# The top also needs the SRAM views and the tile's own view
foreach file [concat $sram_libs $::env(VIEWS_LIBERTY)] {
  read_liberty $file
}
read_db $database

write_verilog $netlist
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $spef
