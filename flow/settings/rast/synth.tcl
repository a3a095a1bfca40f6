# ============================================================================
# synth.tcl
# Top synthesis settings
# ============================================================================

set clock_period           909.09
set synth_blackboxes       {rast_tile}
set synth_keep_modules     {rast_booth_mul}
set synth_abc_script       speed
set synth_abc_flavours     {LVT}
set synth_booth            1
