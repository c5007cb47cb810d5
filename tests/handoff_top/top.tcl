source flow/common.tcl
set form $::env(FORM)
set views $::env(HANDOFF_DIR)
set out_dir $::env(OUT)
set tolerance 1.0
set capture {verdict_valid verdict_valid tiler_ready tiler_ready verdict_data[15] verdict_data scan_out[7] scan_out}

# LIBRARIES AND NETLISTS
# The flat block is timed one corner at a time, since its outputs carry the
# capture registers' pin load of that corner.
if {$form eq "flat"} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}
source flow/corners.tcl
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
switch $form {
  flat {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $views/hayange_dpp.v
    link_design hayange_dpp
  }
  min_max {
    read_lef $views/hayange_dpp.lef
    foreach corner $corners {
      read_liberty -corner $corner -max $views/hayange_dpp_$corner.lib
      read_liberty -corner $corner -min $views/hayange_dpp_${corner}_min.lib
    }
  }
  max_only {
    read_lef $views/hayange_dpp.lef
    foreach corner $corners {
      read_liberty -corner $corner $views/hayange_dpp_$corner.lib
    }
  }
  default {
    error "unknown form $form"
  }
}
if {$form ne "flat"} {
  read_verilog tests/handoff_top/handoff_top.v
  link_design handoff_top
}

# CONSTRAINTS
# The clock and the derates are the func SDC's. The macro derates belong to
# the flat block alone, since the models carry them already.
set func [read [open $views/hayange_dpp_func.sdc]]
set lines [regexp -all -inline -line \
  {^(?:create_clock .*|set_clock_uncertainty .*|set_timing_derate -(?:early|late) -(?:cell|net)_delay [\d.]+)$} $func]
if {[llength $lines] != 7} {
  error "expected a clock, two uncertainties and four derates in $views/hayange_dpp_func.sdc, found [llength $lines]"
}
foreach line $lines {
  eval $line
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The flat outputs carry what the top hangs on them, so the parasitics are
# read after the load.
if {$form eq "flat"} {
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
  set outputs [get_ports [dict keys $capture]]
  set_output_delay -clock clk 0 $outputs
  set_load [get_property [get_lib_pins */DFFHQNx1_ASAP7_75t_R/D] capacitance] $outputs
  read_spef -corner $corners $views/hayange_dpp.spef
}

# ARRIVALS
proc earliest_or_latest {corner min_max rf endpoint} {
  set ends [find_timing_paths -${rf}_to $endpoint -path_delay $min_max -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $min_max $rf path to [get_full_name $endpoint] at $corner"
  }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end slack]]]
}

set figures {}
foreach corner $corners {
  dict for {port register} $capture {
    set endpoint [expr {$form eq "flat" ? [get_ports $port] : [get_pins capture_$register/D]}]
    foreach {kind min_max} {early min late max} {
      foreach rf {rise fall} {
        dict set figures [list $corner $kind $port $rf] [earliest_or_latest $corner $min_max $rf $endpoint]
      }
    }
  }
  if {$form ne "flat"} {
    report_checks -path_delay min -to [get_pins capture_verdict_valid/D] -scenes $corner -format full_clock
  }
}

# RESULTS
if {$form eq "flat"} {
  set channel [open $out_dir/flat_$corners.txt w]
  dict for {key value} $figures {
    puts $channel [list {*}$key [lindex $value 0]]
    puts [format "FLAT %-4s %-5s %-16s %-4s arrival %7.1f ps" {*}$key [lindex $value 0]]
  }
  close $channel
  exit
}

set flat {}
foreach corner $corners {
  foreach line [split [string trim [read [open $out_dir/flat_$corner.txt]]] \n] {
    dict set flat [lrange $line 0 3] [lindex $line 4]
  }
}
set failures 0
dict for {key value} $figures {
  lassign $value arrival slack
  set difference [expr {$arrival - [dict get $flat $key]}]
  set passed [expr {abs($difference) <= $tolerance}]
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-4s %-5s %-16s %-4s arrival %7.1f ps, flat %7.1f ps, %+6.1f ps, %-5s slack %7.1f ps" \
    [expr {$passed ? "PASS" : "FAIL"}] {*}$key $arrival [dict get $flat $key] $difference \
    [dict get {early hold late setup} [lindex $key 1]] $slack]
}
puts [expr {$failures ? "TOP $form FAIL ($failures arrivals)" : "TOP $form PASS"}]
exit [expr {$failures ? 1 : 0}]
