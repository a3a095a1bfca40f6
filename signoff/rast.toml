# ============================================================================
# rast.toml
# Sign-off configuration of the rasterizer top
# ============================================================================

include  = "signoff/rast.limits.toml"
design   = "design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/rast/synth.v"
odb   = "build/rast/final.odb"
gds   = "build/rast/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rast.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "rast_tile"
lef  = "build/rast_tile/rast_tile.lef"
gds  = "build/rast_tile/final.gds"
lib  = { slow = "build/rast_tile/rast_tile_ss.lib", fast = "build/rast_tile/rast_tile_ff.lib", typical = "build/rast_tile/rast_tile_tt.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched by location after placement"
