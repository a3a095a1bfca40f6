# ============================================================================
# rast_tile.toml
# Sign-off configuration of the sample tile
# ============================================================================

include = "signoff/rast_tile.limits.toml"
design  = "designs/rast_tile.json"
patience = 3

[files]
synth = "build/rast_tile/synth.v"
odb   = "build/rast_tile/final.odb"
gds   = "build/rast_tile/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rast_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_tile.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"
