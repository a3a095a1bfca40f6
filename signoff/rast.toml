# ============================================================================
# rast.toml
# Sign-off configuration of the rasterizer top
# ============================================================================

include  = ["signoff/rast.limits.toml", "signoff/rast.bumps.toml"]
design   = "design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

# The routed tile's views. Checks that run before the tile is routed read the
# estimates of the placed tile with -D tile_views=build/rast_tile/estimate.
[vars]
tile_views = "build/rast_tile"
top_build  = "build/rast"

# The top's routed repair, run by hand, writes its finished database in a
# folder of its own, which -D top_build=FOLDER selects
[files]
synth = "build/rast/synth.v"
odb   = "$top_build/final.odb"
gds   = "$top_build/final.gds"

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
lef  = "$tile_views/rast_tile.lef"
gds  = "build/rast_tile/final.gds"
lib  = { slow = "$tile_views/rast_tile_ss.lib", fast = "$tile_views/rast_tile_ff.lib", typical = "$tile_views/rast_tile_tt.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched by location after placement"

# ============================================================================
# Port budgets beyond the locked ones
# ============================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name      = "prim_ready"
modes     = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name     = "aresetn"
input_ns = [0.0, 0.7]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.27]
output_ns = [0.0, 0.09]

# Functional budgets apply unchanged in the shift mode
[[timing.port]]
name      = "prim_*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "cov_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.82]
output_ns = [0.0, 0.82]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is always 0 (specification, section 8.1)"
