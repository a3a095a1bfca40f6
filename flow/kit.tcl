# ============================================================================
# kit.tcl
# ASAP7 views used by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Standard cells
# ============================================================================

# The first flavour gives the flops, clock gates, ties and clock buffers
set vt_flavours  {LVT SLVT}
set vt_suffix    [dict create LVT L SLVT SL RVT R]
set flop_suffix  [dict get $vt_suffix [lindex $vt_flavours 0]]

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

proc kit_liberty {corner {flavours {}}} {
  global lib_dir vt_flavours
  if {$flavours eq {}} {
    set flavours $vt_flavours
  }
  set files {}
  foreach vt $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# DFFHQx4 has no scan twin, and the fractional sizes crowd the pins
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQNx1_* SDFL* DHL* DLL* ICGx*DC_*
}

set tap_cell     TAPCELL_ASAP7_75t_$flop_suffix
set tie_hi_cell  TIEHIx1_ASAP7_75t_$flop_suffix
set tie_lo_cell  TIELOx1_ASAP7_75t_$flop_suffix
set buffer_cell  BUFx2_ASAP7_75t_$flop_suffix

# ============================================================================
# SRAM macros
# ============================================================================

# Typical views only, used at every corner under a 10% derate
set sram_macros {fakeregfile_128x64 fakeram7_64x256}
set sram_lefs   {}
set sram_libs   {}
foreach macro $sram_macros {
  lappend sram_lefs $lef_dir/$macro.lef
  lappend sram_libs $lib_dir/$macro.lib
}
