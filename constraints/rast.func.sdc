# ============================================================================
# rast.func.sdc
# Rasterizer top constraints, functional mode
# ============================================================================

set clk_period  909.09
set aclk_period 1818.18

# ============================================================================
# Clocks
# ============================================================================

# aclk is divided from the clk source outside the block, so its rising edges
# fall on every other clk edge and paths between the two are timed as usual
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 55 [get_clocks aclk]
set_clock_uncertainty -hold  8  [get_clocks aclk]

# Crossings between the clocks take the AXI figure for setup, and both
# figures grow by the 20 ps that the aclk port edge may stand from the clk
# port edge, early or late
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

# Scan enable is held low in this mode. The flow repairs hold on the shift
# paths in a pass of its own under the shift constraints.
set_case_analysis 0 [get_ports scan_en]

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

# Primitives from geometry setup, which abuts
set prim_inputs [get_ports prim_* -filter "direction == input"]
set_input_delay {*}$outside -max 360 $prim_inputs
set_input_delay {*}$outside -min 0 $prim_inputs
set_output_delay {*}$outside -max 360 [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]

# Coverage words to the ROP across the channel
set cov_outputs [get_ports cov_* -filter "direction == output"]
set_output_delay {*}$outside -max 450 $cov_outputs
set_output_delay {*}$outside -min 0 $cov_outputs
set_input_delay {*}$outside -max 450 [get_ports cov_ready]
set_input_delay {*}$outside -min 0 [get_ports cov_ready]

# Core reset, which also gates prim_ready and cov_valid
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan, chains 0 to 39 on clk
set clk_scan_in   {scan_en}
set clk_scan_out  {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in   [get_ports $clk_scan_in]
set clk_scan_out  [get_ports $clk_scan_out]
set aclk_scan_in  [get_ports {scan_in[40]}]
set aclk_scan_out [get_ports {scan_out[40]}]
set_input_delay {*}$outside -max [expr {0.30 * $clk_period}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
# The chain outputs are not sampled in this mode. A tenth of the period bounds
# the paths from the far tiles to the west edge.
set_output_delay {*}$outside -max [expr {0.10 * $clk_period}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# ============================================================================
# Port budgets, aclk
# ============================================================================

set outside [at_mean_arrival aclk]

# AXI4-Lite
set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 820 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 820 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# AXI4-Lite reset, which also gates the AXI4-Lite ready and valid outputs
set_input_delay {*}$outside -max 700 [get_ports aresetn]
set_input_delay {*}$outside -min 0 [get_ports aresetn]

# Scan, chain 40 on aclk
set_input_delay {*}$outside -max [expr {0.30 * $aclk_period}] $aclk_scan_in
set_input_delay {*}$outside -min 0 $aclk_scan_in
set_output_delay {*}$outside -max [expr {0.10 * $aclk_period}] $aclk_scan_out
set_output_delay {*}$outside -min 0 $aclk_scan_out
