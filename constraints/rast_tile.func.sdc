# ============================================================================
# rast_tile.func.sdc
# Sample tile constraints, functional mode
# ============================================================================

set period 909.09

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

# Scan enable is held low in this mode. The flow repairs hold on the shift
# paths in a pass of its own under the shift constraints.
set_case_analysis 0 [get_ports scan_en]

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

# Operands, stamps and reset from the south strip. Each leaves a register of
# the top, so it changes no earlier than that register's clock-to-output.
set earliest 25
set data_inputs [get_ports {op_* st_* rst_n}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $data_inputs
set_input_delay {*}$outside -min $earliest $data_inputs

# Stall ends at the stage clock-gate enables
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports stall]
set_input_delay {*}$outside -min $earliest [get_ports stall]

# Coverage results to the collector
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports px_*]
set_output_delay {*}$outside -min 0 [get_ports px_*]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
