# AREA RECOVERY
# The 1 GHz grade (AREA_RECOVERY) gives back area and leakage on paths that
# have slack above the stage's setup margin: downsizing, removal of repair
# buffers, and SLVT cells back to LVT. Every step keeps the margin: no
# endpoint at or above it falls below it, and none below it gets worse.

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

proc movable {inst} {
  return [expr {![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]}]
}

proc pin_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "output" || [get_property $pin direction] eq "input"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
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

# SLVT BACK TO LVT
# The twin LVT cell has the same footprint. A swap drops the parasitics of
# the cell's nets until they are estimated again, which takes seconds, so
# the cells with slack above the margin go back together and those on paths
# that then fall below it are swapped again to SLVT, for up to five rounds.
proc recover_vt {margin before} {
  set swapped [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> cell] || ![movable $inst]} continue
    if {[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] eq "NULL"} continue
    if {[pin_slack $inst] < $margin + 5} continue
    dict set swapped [$inst getName] [$master getName]
  }
  dict for {name master} $swapped {
    replace_cell $name [regsub {_SL$} $master _L]
  }
  set candidates [dict size $swapped]
  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    set losses [margin_losses $before $margin]
    if {![llength $losses]} break
    set undo {}
    foreach loss $losses {
      set path [find_timing_paths -path_delay max -to [lindex $loss 0]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cells [get_cells -quiet -of_objects $pin]
        # A swapped cell loading a net of the path slows it too.
        if {[get_property $pin direction] eq "output"} {
          foreach net [get_nets -quiet -of_objects $pin] {
            lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
          }
        }
        foreach cell $cells {
          if {[dict exists $swapped [get_full_name $cell]]} {
            lappend undo [get_full_name $cell]
          }
        }
      }
    }
    foreach name [lsort -unique $undo] {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
    }
    puts "SLVT round $round: [llength $losses] endpoints below the margin, [llength [lsort -unique $undo]] cells back to SLVT"
  }
  puts "SLVT cells back to LVT: [dict size $swapped] of $candidates with slack"
}

# REPAIR BUFFERS
# remove_buffers with no instance, or with names that match none, removes
# every buffer, the clock tree's among them, so the resizer is given the
# instances themselves and the count is checked. Port buffers and the
# tree's buffers stay. A buffer goes only where its paths have twice the
# margin, and the nets are repaired for slew and load again after.
proc recover_buffers {margin} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![movable $inst]} continue
    if {![regexp {^(rebuffer|split|wire|max_|place|load_slew)} [$inst getName]]} continue
    if {[pin_slack $inst] < 2 * $margin} continue
    lappend names [$inst getName]
  }
  if {![llength $names]} {
    puts "Repair buffers removed: 0"
    return
  }
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "[llength $names] repair buffers named, [llength $cells] found"
  }
  set count [llength [$block getInsts]]
  rsz::remove_buffers_cmd $cells
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed > [llength $names]} {
    error "remove_buffers took $removed instances for [llength $names] repair buffers"
  }
  estimate_parasitics -placement
  repair_design
  puts "Repair buffers removed: $removed of [llength $names], then [expr {[llength [$block getInsts]] - $count + $removed}] cells from repair_design"
}

# STEPS
# The stage's hold repair follows. Swaps and removals lose a net's
# parasitics, so those steps run only where the placement estimate can be
# made again; on extracted wires, downsizing alone moves SLVT cells to LVT,
# since SLVT is not free there.
proc recover_area {margin percent placement} {
  set before [margin_endpoints $margin]
  recovery_summary start $margin
  recover_sizing $margin $percent
  recovery_summary sizing $margin
  if {$placement} {
    recover_vt $margin $before
    recovery_summary vt $margin
    recover_buffers $margin
    recovery_summary buffers $margin
  }
  set losses [margin_losses $before $margin]
  if {[llength $losses]} {
    error "area recovery took [llength $losses] setup endpoints below the $margin ps margin or further below it, for example [lrange $losses 0 4]"
  }
}
