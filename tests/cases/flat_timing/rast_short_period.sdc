# ============================================================================
# rast_short_period.sdc
# Test top constraints at too short a period
# ============================================================================

create_clock -name clk -period 120 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 50 [get_ports a]
set_output_delay -clock clk 50 [get_ports y]
