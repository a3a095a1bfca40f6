# ============================================================================
# synth.tcl
# Yosys synthesis of one level
# ============================================================================

yosys -import

set design $::env(DESIGN)
set out    $::env(OUT)
source flow/kit.tcl
source flow/settings/$design/synth.tcl

# ============================================================================
# Libraries and RTL
# ============================================================================

set liberty_files [concat [kit_liberty SS] $sram_libs]
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES) flow/synth_clock_gate.sv
hierarchy -check -top $design

# ============================================================================
# Coarse synthesis, keeping the multipliers apart
# ============================================================================

set synth_args [list -top $design -extra-map +/choices/kogge-stone.v]
if {$synth_booth} {
  lappend synth_args -booth
}

synth -run :fine {*}$synth_args
# A kept unit is named exactly, with or without the instance suffix that
# its uniquified copies carry, so that its submodules are mapped with it
foreach module $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}
synth -flatten -run coarse:fine {*}$synth_args
synth -run fine:check -noabc {*}$synth_args
opt -purge

# Flops take the names of the registers that they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ============================================================================
# Technology mapping
# ============================================================================

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set flop_liberty [lsearch -inline -glob [kit_liberty SS] *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach file [kit_liberty SS $synth_abc_flavours] {
  lappend liberty_args -liberty $file
}
# A module with a delay target of its own is mapped first, against it
if {[info exists synth_abc_module_targets]} {
  foreach {module target} $synth_abc_module_targets {
    abc -script $::env(FLOW_HOME)/scripts/abc_$synth_abc_script.script \
      {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $target $module $module\$*
  }
}
abc -script $::env(FLOW_HOME)/scripts/abc_$synth_abc_script.script \
  {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period

# Units kept apart through mapping, so that a change in one does not move
# the mapping of another, are flattened again: their cells then carry the
# same names as in a flat synthesis, which the constraints and scripts use
if {[info exists synth_flatten_after_map] && [llength $synth_flatten_after_map] > 0} {
  foreach module $synth_flatten_after_map {
    setattr -mod -unset keep_hierarchy $module $module\$*
  }
  flatten
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y

# ============================================================================
# Checks, reports and netlist
# ============================================================================

# A black box keeps the parameters of its RTL, which the netlist readers of
# OpenROAD and OpenSTA reject on a cell, so they are dropped from every copy
foreach module $synth_blackboxes {
  tee -q -o $out/blackbox.il dump t:$module
  set handle [open $out/blackbox.il]
  set dump [read $handle]
  close $handle
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

check -assert -mapped
set stat_args {}
foreach file [kit_liberty SS] {
  lappend stat_args -liberty $file
}
tee -q -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
