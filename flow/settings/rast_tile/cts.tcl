# ============================================================================
# cts.tcl
# Sample tile clock tree settings
# ============================================================================

set cts_wire_layer         M5
set cts_max_slew           70
set cts_root_buffer        BUFx12f_ASAP7_75t_L
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size       12
set cts_cluster_diameter   15
set sram_clock_pin_names   {wclk rclk clk}
set cts_chain_delay        17.0
set hold_margin            8
