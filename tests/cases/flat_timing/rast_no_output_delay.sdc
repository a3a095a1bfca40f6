# ============================================================================
# rast_no_output_delay.sdc
# Test top constraints without the output budget
# ============================================================================

create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 50 [get_ports a]
