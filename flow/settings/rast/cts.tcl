# ============================================================================
# cts.tcl
# Top clock tree settings
# ============================================================================

set cts_wire_layer         M5
set cts_max_slew           70
set cts_root_buffer        BUFx12f_ASAP7_75t_L
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# With 16 flops within 25 um the builder spread one leaf over 103 um
# between the coverage FIFO banks (clock-pin slew 241.9 ps) and left port
# registers 130 ps from their mean (r24): the tile's clusters are used
set cts_cluster_size       12
set cts_cluster_diameter   15
# A clock leaf's registers within this reach of each other share a buffer
# (flow/rast_clock_leaves.tcl)
set cts_leaf_reach         25.0
# A clock gate whose registers span more than this in x is copied once for
# each span (flow/rast_clock_gate_clones.tcl)
set cts_gate_span          60.0
set sram_clock_pin_names   {wclk rclk clk}
set cts_macro_clock        clk
set cts_hang_buffer        BUFx8_ASAP7_75t_L
set cts_hang_reach         40.0
set cts_hang_delay         25.0
set cts_wire_delay         0.0016
set cts_chain_delay        17.0
set tile_clock_drop        4.0
set tile_clock_reach       50.0
set hold_margin            10
# Setup is repaired after the tree with this margin (ps) in hand. The
# routed top read its worst setup 66.5 ps below the global-route estimate,
# and that 66.6 ps below the clock-tree stage's placement estimate (run r35:
# -20.3, -86.9 and -153.4 ps), where the setup repair at global route is
# left out for its run time (settings/rast/route.tcl)
set cts_setup_margin       80
# Useful skew by gate subtree (flow/rast_clock_skew.tcl): a subtree whose
# registers' worst input slack is under the limit (ps), before the repair,
# moves later by half its output slack less its input slack, at most
# cts_skew_max, and at most cts_skew_hold_allow beyond the worst hold slack
# of its registers. In run r37 it moved 60 of 180 subtrees (96 buffers) and
# setup at global routing was -106.2 ps, TNS -14.3 ns, against r36's
# -92.3 ps and -9.8 ns without it (r37 also split leaves past clock
# inverters), so it is off (cts_skew_max 0): the table is still printed.
# The routed repair's clock-gate swaps (flow/rast_eco.tcl) serve instead.
set cts_skew_in_limit      100
set cts_skew_max           0
set cts_skew_hold_allow    20
set cts_skew_port_patterns {prim_* cov_* axi_* rst_n aresetn}
