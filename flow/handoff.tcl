source flow/common.tcl
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)

# LIBRARIES
# A timing model takes its corner's libraries alone. With both corners read,
# write_timing_model gives the fast model the slow clock to output, which
# hides hold at the top.
if {$view eq "layout"} {
  source flow/libraries.tcl
} else {
  set corners $view
  source flow/corners.tcl
}
set_thread_count 4

read_db $::env(DB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set block [ord::get_db_block]

if {$view eq "layout"} {
  # ABSTRACT
  # The bus stripes are the top's own M7 tracks, so their obstructions are
  # taken out of this session before the abstract is written.
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set lef_file $handoff_dir/hayange_dpp.lef
  write_abstract_lef $lef_file

  set lef [read [open $lef_file]]
  source flow/outline.tcl
  if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $lef -> width height]} {
    error "no SIZE in $lef_file"
  }
  if {abs($width - [lindex $die_area 2]) > 0.0005 || abs($height - [lindex $die_area 3]) > 0.0005} {
    error "abstract is $width x $height um, the die is [lrange $die_area 2 3]"
  }
  set lef_pins [lsort [regexp -all -inline -line {^  PIN \S+} $lef]]
  set lef_pins [lmap pin $lef_pins {lindex $pin 1}]
  set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  if {$lef_pins ne $ports} {
    set missing {}
    foreach port $ports {
      if {$port ni $lef_pins} {
        lappend missing $port
      }
    }
    error "abstract has [llength $lef_pins] pins for [llength $ports] ports, missing [lrange $missing 0 9]"
  }
  puts [format "Abstract: %.3f x %.3f um, %d pins for %d ports" $width $height [llength $lef_pins] [llength $ports]]

  # NETLIST
  # Taps, fillers and decaps have no Liberty view, so they are left out for
  # simulation and STA.
  set netlist_file $handoff_dir/hayange_dpp.v
  set physical {TAPCELL* FILLER* DECAP*}
  write_verilog -remove_cells $physical $netlist_file

  set left_out 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $physical {
      if {[string match $pattern $master]} {
        incr left_out
      }
    }
  }
  set netlist [read [open $netlist_file]]
  set kept [regexp -all -line {^\s*(?:TAPCELL|FILLER|DECAP)\w*\s} $netlist]
  if {$kept} {
    error "$kept physical-only cells are still in $netlist_file"
  }
  puts [format "Netlist: %d instances, %d physical-only cells left out" \
    [expr {[llength [$block getInsts]] - $left_out}] $left_out]

  # PARASITICS
  # The kit's rules hold one RC corner, so one extraction serves SS and FF.
  # Rules with more corners would need a SPEF for each.
  set rules $platform/rcx_patterns.rules
  set rc_corners [regexp -all -line {^DensityModel } [read [open $rules]]]
  if {$rc_corners != 1} {
    error "$rules holds $rc_corners RC corners"
  }
  extract_parasitics -ext_model_file $rules
  write_spef $handoff_dir/hayange_dpp.spef
  set spef_nets [regexp -all -line {^\*D_NET } [read [open $handoff_dir/hayange_dpp.spef]]]
  puts [format "Parasitics: %d nets of %d" $spef_nets [llength [$block getNets]]]
} else {
  # PARASITICS
  read_spef -corner $view $handoff_dir/hayange_dpp.spef

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_constraints $handoff_dir/timing_model_func.sdc

  # TIMING MODEL
  set model_file $handoff_dir/hayange_dpp_$view.lib
  write_timing_model -library_name hayange_dpp_$view -cell_name hayange_dpp $model_file

  # BLOCK FIGURES
  # write_timing_model leaves out every set_timing_derate, so its setup and
  # hold values are those of an underated block, up to 32 ps short at SS.
  # They are replaced by the block's own figures with the SDC's derates.
  source scripts/port_timing.tcl
  set figures {}
  foreach port [all_inputs] {
    set figures [dict merge $figures [input_figures $port]]
  }

  # Its clock to output tables take the block's wire to the pin as the pin's
  # capacitance and add the outside load to the driver alone, so they miss
  # that load's delay through the wire (6 ps on scan_out at 4 fF, behind
  # 18 fF of wire). Each table is fitted to the block's own arrivals with no
  # outside load and with a probe load just above the func loads, and the
  # view check tests the fit at those loads. The tables stay underated, since
  # the top's cell derates apply to them as to any cell, so the block's
  # figures are taken back by the derate of their own side, which is the same
  # on cells and nets.
  set sdc_text [read [open $handoff_dir/timing_model_func.sdc]]
  set derates {}
  foreach side {early late} {
    set found [regexp -all -inline -line "^set_timing_derate -$side -(?:cell|net)_delay \[\\d.\]+\$" $sdc_text]
    if {[llength $found] != 2 || [lindex $found 0 end] != [lindex $found 1 end]} {
      error "no single $side derate for cells and nets in timing_model_func.sdc"
    }
    dict set derates $side [lindex $found 0 end]
  }
  set probe 11.52
  set unloaded {}
  foreach port [all_outputs] {
    dict for {key value} [output_figures $port] {
      dict set unloaded $key [expr {$value / [dict get $derates [lindex $key 1]]}]
    }
  }
  # A load set after read_spef is timed wrongly until the parasitics are
  # read again.
  set_load $probe [all_outputs]
  read_spef -corner $view $handoff_dir/hayange_dpp.spef
  foreach port [all_outputs] {
    dict for {key value} [output_figures $port] {
      dict set figures $key [expr {$value / [dict get $derates [lindex $key 1]]}]
    }
  }

  proc interpolate {loads values load} {
    set last [expr {[llength $loads] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $loads [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $loads $i [expr {$i + 1}]] low high
    lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
    return [expr {$at_low + ($load - $low) * ($at_high - $at_low) / ($high - $low)}]
  }

  # REWRITE
  # Two models are written from the one that write_timing_model gives. They
  # differ only in the clock to output tables, fitted to the latest arrivals
  # in the max model and to the earliest in the min model. OpenSTA keeps only
  # the first of two arcs of one type between the same pins, so both tables
  # cannot share a file. Setup and hold values are the same in both, since
  # the top takes setup from its max library and hold from its min one.
  # VDD and VSS come out as signal inputs and are made supply pins.
  set kinds {setup_rising setup hold_rising hold rising_edge output min_clock_tree_path {} max_clock_tree_path {}}
  set lines {}
  set min_lines {}
  set replaced {}
  set largest {setup {0 none} late {0 none} early {0 none}}
  set supplies {}
  set pin ""
  set kind ""
  set rf ""
  set pin_load ""
  set skip ""
  set named 0
  foreach line [split [read [open $model_file]] \n] {
    if {$skip ne ""} {
      if {$line eq "$skip\}"} {
        set skip ""
      }
      continue
    }
    set min_line $line
    if {[regexp {^library \(hayange_dpp_\w+\) \{$} $line]} {
      set min_line "library (hayange_dpp_${view}_min) \{"
      set named 1
    } elseif {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent supply]} {
      set supply_lines [list "${indent}pg_pin(\"$supply\") \{" \
        "${indent}  voltage_name : \"$supply\";" \
        "${indent}  pg_type : [dict get {VDD primary_power VSS primary_ground} $supply];" \
        "${indent}\}"]
      lappend lines {*}$supply_lines
      lappend min_lines {*}$supply_lines
      lappend supplies $supply
      set skip $indent
      continue
    } elseif {[regexp {^(\s*)nom_voltage\s*:\s*([\d.]+);} $line -> indent volts]} {
      set line [join [list $line "${indent}voltage_map(\"VDD\", $volts);" "${indent}voltage_map(\"VSS\", 0);"] \n]
      set min_line $line
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
      set pin_load ""
    } elseif {[regexp {^\s*capacitance : ([\d.]+);} $line -> pin_load]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      if {![dict exists $kinds $type]} {
        error "$pin has a $type arc in $model_file"
      }
      set kind [dict get $kinds $type]
      set rf ""
    } elseif {$kind in {setup hold} && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> rf template]} {
      if {$template ne "scalar"} {
        error "$pin has a $template $kind table in $model_file"
      }
    } elseif {$kind eq "output" && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
      set loads {}
    } elseif {$kind eq "output" && $rf ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      set loads [lmap load [split $index ,] {string trim $load}]
    } elseif {$kind in {setup hold} && $rf ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head old tail]} {
      set key "$pin $kind $rf"
      if {![dict exists $figures $key]} {
        error "$model_file has $kind $rf on $pin, which the block has no path for"
      }
      set change [expr {abs([dict get $figures $key] - $old)}]
      if {$change > [lindex [dict get $largest setup] 0]} {
        dict set largest setup [list $change "$kind $rf on $pin"]
      }
      set line [format "%s%.5f%s" $head [dict get $figures $key] $tail]
      set min_line $line
      lappend replaced $key
      set rf ""
    } elseif {$kind eq "output" && $rf ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head old tail]} {
      set old [lmap value [split $old ,] {string trim $value}]
      if {[llength $loads] < 2 || [llength $loads] != [llength $old]} {
        error "$pin has a $rf clock to output table without its loads in $model_file"
      }
      if {$pin_load eq ""} {
        error "$pin has no capacitance in $model_file"
      }
      foreach side {late early} {
        set key "$pin $side $rf"
        if {![dict exists $figures $key]} {
          error "$model_file has a $rf clock to output arc on $pin, which the block has no $side path for"
        }
        set at_zero [expr {[dict get $unloaded $key] - [interpolate $loads $old $pin_load]}]
        set at_probe [expr {[dict get $figures $key] - [interpolate $loads $old [expr {$probe + $pin_load}]]}]
        set new [lmap load $loads value $old {
          format %.5f [expr {$value + $at_zero + ($at_probe - $at_zero) * ($load - $pin_load) / $probe}]
        }]
        set change [expr {max(abs($at_zero), abs($at_probe))}]
        if {$change > [lindex [dict get $largest $side] 0]} {
          dict set largest $side [list $change "$side $rf on $pin"]
        }
        dict set table $side $head[join $new ,]$tail
        lappend replaced $key
      }
      set line [dict get $table late]
      set min_line [dict get $table early]
      set rf ""
    }
    lappend lines $line
    lappend min_lines $min_line
  }
  if {!$named} {
    error "$model_file has no library line"
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    error "$model_file has supply pins [lsort $supplies]"
  }
  set left {}
  foreach key [dict keys $figures] {
    if {$key ni $replaced} {
      lappend left $key
    }
  }
  if {[llength $left]} {
    error "[llength $left] block figures have no arc in $model_file: [lrange $left 0 4]"
  }
  set min_file $handoff_dir/hayange_dpp_${view}_min.lib
  foreach {file text} [list $model_file $lines $min_file $min_lines] {
    set channel [open $file w]
    puts -nonewline $channel [join $text \n]
    close $channel
  }
  puts [format "Model %s: %d arcs from the block, setup and hold changed by up to %.1f ps (%s), clock to output by up to %.1f ps (%s)" \
    $view [llength $replaced] {*}[dict get $largest setup] {*}[dict get $largest late]]
  puts [format "Model %s min: early clock to output up to %.1f ps under write_timing_model (%s)" \
    $view {*}[dict get $largest early]]
}
