# ============================================================================
# rast.sdc
# Clocks of the clock tree test top
# ============================================================================

create_clock -name clk -period 909.09 [get_ports clk]
create_clock -name aclk -period 1818.18 [get_ports aclk]
set_input_delay -clock clk 100 [get_ports a]
set_output_delay -clock aclk 100 [get_ports y]
