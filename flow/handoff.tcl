source flow/common.tcl
set view $::env(VIEW)
set handoff_dir $::env(FLOW_DIR)/handoff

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
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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

  # MODEL CONTENTS
  # The timing types of each pin, and the first load and delay of its
  # rising clock to output table.
  proc read_model {file} {
    set types [dict create]
    set rise [dict create]
    set pin ""
    set in_rise 0
    foreach line [split [read [open $file]] \n] {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set in_rise 0
      } elseif {[regexp {clock : true;} $line]} {
        dict lappend types $pin clock
      } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        dict lappend types $pin $type
      } elseif {[regexp {^\s*cell_rise\(} $line]} {
        set in_rise 1
      } elseif {$in_rise && [regexp {index_1\("([\d.]+)} $line -> load]} {
        dict set rise $pin load $load
      } elseif {$in_rise && [regexp {values\("([\d.-]+)} $line -> delay]} {
        dict set rise $pin delay $delay
        set in_rise 0
      }
    }
    return [list $types $rise]
  }
  lassign [read_model $model_file] types rise

  # DISCARD and the reserved bits (tiler_data[175:172]) reach no flop, and
  # verdict_data[5:0] is tied low, so these ports have no arcs.
  set no_arcs {}
  foreach bit {172 173 174 175} {
    lappend no_arcs tiler_data\[$bit\]
  }
  foreach bit {0 1 2 3 4 5} {
    lappend no_arcs verdict_data\[$bit\]
  }

  set missing {}
  if {![dict exists $types clk] || "clock" ni [dict get $types clk]} {
    lappend missing "clock attribute on clk"
  }
  set tiler_inputs {}
  foreach port [get_ports {tiler_valid tiler_data*}] {
    if {[get_full_name $port] ni $no_arcs} {
      lappend tiler_inputs [get_full_name $port]
    }
  }
  foreach port $tiler_inputs {
    set found [expr {[dict exists $types $port] ? [dict get $types $port] : {}}]
    if {"setup_rising" ni $found || "hold_rising" ni $found} {
      lappend missing "setup or hold on $port"
    }
  }
  set verdict_outputs {}
  foreach port [get_ports {verdict_valid verdict_data*}] {
    if {[get_full_name $port] ni $no_arcs} {
      lappend verdict_outputs [get_full_name $port]
    }
  }
  foreach port $verdict_outputs {
    if {![dict exists $types $port] || "rising_edge" ni [dict get $types $port]} {
      lappend missing "clock to output on $port"
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] arcs missing from $model_file: [lrange $missing 0 9]"
  }
  puts [format "Model %s: clock pin clk, setup and hold on %d tiler inputs, clock to output on %d verdict outputs" \
    $view [llength $tiler_inputs] [llength $verdict_outputs]]

  if {![dict exists $rise verdict_valid delay]} {
    error "no rising clock to output table on verdict_valid in $model_file"
  }
  set load [dict get $rise verdict_valid load]
  set delay [dict get $rise verdict_valid delay]
  puts [format "Model %s: verdict_valid clock to output %.1f ps at %s fF" $view $delay $load]

  # The fast model is checked against the slow one at the same load. The
  # kit's fast cells take about 0.6 of the slow delay, while a fast model
  # written with both corners read comes within a few ps of the slow one,
  # so anything above 0.8 stops the run.
  if {$view eq "fast"} {
    set slow_rise [lindex [read_model $handoff_dir/hayange_dpp_slow.lib] 1]
    if {![dict exists $slow_rise verdict_valid delay]} {
      error "no rising clock to output table on verdict_valid in the slow model"
    }
    if {[dict get $slow_rise verdict_valid load] != $load} {
      error "the slow and fast models index verdict_valid at different loads"
    }
    set slow_delay [dict get $slow_rise verdict_valid delay]
    puts [format "Model slow against fast: verdict_valid clock to output %.1f ps against %.1f ps" $slow_delay $delay]
    if {$delay > 0.8 * $slow_delay} {
      error "the fast model is above 0.8 of the slow one on verdict_valid"
    }
  }
}
