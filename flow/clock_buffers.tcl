# ============================================================================
# clock_buffers.tcl
# Clock buffers and delay chains added by script
# ============================================================================

# A buffer driven from a net, on a new clock net of its own
proc place_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# A chain of buffers from a net, all at one place for the legalizer to
# spread. Returns the net at its end.
proc delay_chain {input count master prefix x y} {
  set net $input
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [place_buffer ${prefix}_$stage $master $x $y $net]
  }
  return $net
}

# Mean latest rising arrival over STA pins, or empty for none
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

proc mean_register_latency {clock} {
  return [mean_arrival [all_registers -clock [get_clocks $clock] -clock_pins]]
}

proc iterm_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
