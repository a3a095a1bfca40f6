# ============================================================================
# rast.shift.sdc
# Rasterizer top constraints, scan shift mode
# ============================================================================

set period 10000

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $period [get_ports clk]
create_clock -name aclk -period $period [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# Crossings between the clocks as in the functional mode, with the 20 ps
# that the aclk port edge may stand from the clk port edge
set port_edge_skew 20
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {55 + $port_edge_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  [expr {8 + $port_edge_skew}]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ============================================================================
# Test mode
# ============================================================================

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets, clk
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan, chains 0 to 39 on clk
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in  [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max [expr {0.30 * $period}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# Functional ports keep their functional budgets in ps
set prim_inputs [get_ports prim_* -filter "direction == input"]
set_input_delay {*}$outside -max 360 $prim_inputs
set_input_delay {*}$outside -min 0 $prim_inputs
set_output_delay {*}$outside -max 360 [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]
set cov_outputs [get_ports cov_* -filter "direction == output"]
set_output_delay {*}$outside -max 450 $cov_outputs
set_output_delay {*}$outside -min 0 $cov_outputs
set_input_delay {*}$outside -max 450 [get_ports cov_ready]
set_input_delay {*}$outside -min 0 [get_ports cov_ready]
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# ============================================================================
# Port budgets, aclk
# ============================================================================

set outside [at_mean_arrival aclk]

# Scan, chain 40 on aclk
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_in[40]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_out[40]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[40]}]

# Functional ports keep their functional budgets in ps
set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 820 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 820 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_input_delay {*}$outside -max 700 [get_ports aresetn]
set_input_delay {*}$outside -min 0 [get_ports aresetn]
