# ============================================================================
# place.tcl
# Top placement settings
# ============================================================================

set place_density          0.45
set utilization_max        0.60
set repair_tns_pct         100
set slvt_cap_pct           35
set scan_chains            {clk {32 33 34 35 36 37 38 39} aclk {40}}
set scan_chain_limit       2000
set scan_band_height       1.35
# Long nets are buffered every 60 um before the clock tree. In run r22 the
# resizer's own spacing left repeaters 90 to 132 um apart on the AXI and scan
# nets, whose routes on M2 to M4 then showed 217 to 231 ps of wire delay and
# 320 ps of slew, and the setup repair against global routes is too slow at
# the top to mend them later.
set repair_max_wire_length 60
