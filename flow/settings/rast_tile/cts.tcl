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
# Routing moved the subtrees apart by up to 26 ps after the tree's 8 ps
# margin (r26: hold -17.7 ps before the routed repair, which then placed
# 1,326 buffers), so the tree's repair, which places its buffers before
# routing, leaves 20 ps
set hold_margin            20
