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

# ============================================================================
# Port budgets
# ============================================================================

# The tile's budgets are its own, derived in the flow document from the top's
# routes to the farthest tile pin. Every input leaves a register of the top,
# so none changes earlier than 25 ps after the clock.

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name     = "op_*"
input_ns = [0.025, 0.545]

[[timing.port]]
name     = "st_*"
input_ns = [0.025, 0.545]

[[timing.port]]
name     = "rst_n"
input_ns = [0.025, 0.545]

[[timing.port]]
name     = "stall"
input_ns = [0.025, 0.5]

[[timing.port]]
name      = "px_*"
output_ns = [0.0, 0.545]

[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
