# ============================================================================
# synth.tcl
# Top synthesis settings
# ============================================================================

set clock_period           909.09
set synth_blackboxes       {rast_tile}
# The walker, the line setup and the output queue are mapped each on its
# own and flattened afterwards (run r32: mapped flat, a change in one unit
# moved the walker's mapping by 100 to 200 ps)
set synth_keep_modules     {rast_booth_mul rast_walker_packer rast_walker rast_setup rast_out_queue}
set synth_flatten_after_map {rast_walker_packer rast_walker rast_setup rast_out_queue}
set synth_abc_script       speed
# The multipliers' final additions feed a register through a select and the
# stage's wire, and missed by up to 134 ps at SS when mapped against the
# whole period (run r33). They are mapped in an ABC session of their own.
# The 500 ps target itself reaches no step of the flow's speed script, which
# names no delay target, and yosys writes -D only into a script given
# inline. A trial in a scratch folder during run r37 wrote the target into
# that script's gate sizing (upsize and dnsize -D) for the walker at 650 ps:
# its mapping came out the same, 14,818 gates at 757.06 ps by ABC's estimate.
set synth_abc_module_targets {rast_booth_mul 500}
set synth_abc_flavours     {LVT}
set synth_booth            1
