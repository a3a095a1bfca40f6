# ============================================================================
# place.tcl
# Sample tile placement settings
# ============================================================================

set place_density          0.70
set utilization_max        0.70
set repair_tns_pct         100
set slvt_cap_pct           35
set scan_chains            {clk {0 1 2 3}}
set scan_chain_limit       2000
set scan_band_height       1.35
