# ============================================================================
# rast_no_aclk.sdc
# Test top constraints that leave out the second clock
# ============================================================================

create_clock -name clk -period 909.09 [get_ports clk]
set_input_delay -clock clk 100 [get_ports a]
set_output_delay -clock clk 100 [get_ports y]
