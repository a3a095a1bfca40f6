# ============================================================================
# rast_tile.shift.sdc
# Sample tile constraints, scan shift mode
# ============================================================================

set period 10000

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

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
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports keep their functional budgets in ps
set data_inputs [get_ports {op_* st_* rst_n}]
set_input_delay {*}$outside -max 545 $data_inputs
set_input_delay {*}$outside -min 25 $data_inputs
set_input_delay {*}$outside -max 500 [get_ports stall]
set_input_delay {*}$outside -min 25 [get_ports stall]
set_output_delay {*}$outside -max 545 [get_ports px_*]
set_output_delay {*}$outside -min 0 [get_ports px_*]
