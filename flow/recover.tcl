# AREA RECOVERY
# The 1 GHz grade (AREA_RECOVERY) gives back area and leakage by downsizing
# on paths that have slack above the stage's setup margin. No endpoint at
# or above the margin may fall below it, and none below it may get worse.

# Setup endpoints below the margin, with their slack.
proc margin_endpoints {margin} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Endpoints that a step took below the margin or made worse there, with a
# tolerance of 0.5 ps for the incremental timing.
proc margin_losses {before margin} {
  set losses {}
  dict for {endpoint slack} [margin_endpoints $margin] {
    if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - 0.5} {
      lappend losses [list $endpoint $slack]
    }
  }
  return $losses
}

proc recovery_summary {step margin} {
  set area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set line [format "Recovery %-8s area %.1f um2, %d SLVT, below %s ps %d" $step $area $slvt $margin \
    [dict size [margin_endpoints $margin]]]
  foreach corner $::corners {
    append line [format ", %s setup %.1f hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts $line
}

# DOWNSIZING
# repair_timing -recover_power takes no setup margin and keeps only its own,
# so the clock's setup uncertainty is raised by the margin while it runs and
# put back after.
proc recover_sizing {margin percent} {
  close [file tempfile sdc .sdc]
  write_sdc $sdc
  set text [exec cat $sdc]
  file delete $sdc
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.e+-]+) (?:clk|\[get_clocks \{clk\}\])$} $text -> uncertainty]} {
    error "no setup uncertainty on clk in the written constraints"
  }
  set_clock_uncertainty -setup [expr {$uncertainty + $margin}] [get_clocks clk]
  repair_timing -recover_power $percent
  set_clock_uncertainty -setup $uncertainty [get_clocks clk]
}

# STEPS
# The stage's hold repair follows. repair_timing takes SLVT cells back to
# LVT as it downsizes them, since SLVT is not free at that point. A swap of
# our own from SLVT to LVT by slack, and the removal of repair buffers, each
# took endpoints below the margin in trials and are not used.
proc recover_area {margin percent} {
  set before [margin_endpoints $margin]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  recovery_summary start $margin
  recover_sizing $margin $percent
  recovery_summary sizing $margin
  set losses [margin_losses $before $margin]
  if {[llength $losses]} {
    error "area recovery took [llength $losses] setup endpoints below the $margin ps margin or further below it, for example [lrange $losses 0 4]"
  }
  # The command does not check slew: after routing it left 1,193 pins over
  # the limit once the changed nets were extracted.
  if {[sta::max_slew_violation_count] > $slew || [sta::max_capacitance_violation_count] > $capacitance} {
    error "area recovery raised the slew and capacitance violations from $slew $capacitance to [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  }
}
