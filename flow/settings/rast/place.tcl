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
