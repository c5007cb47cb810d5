source flow/common.tcl
set_thread_count 4

# THREE CORNERS
# flow/corners.tcl reads SS and FF; the typical corner is added here for
# the hold check at TT.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${suffix}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(DB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_constraints constraints/hayange_dpp_flow.sdc
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_constraints constraints/hayange_dpp_flow.sdc
}

# TIMING BY CORNER
foreach corner $corners {
  puts [format "Measure %-7s setup %7.1f ps  hold %6.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
if {[info exists ::env(MARGIN)]} {
  set below [find_timing_paths -path_delay max -slack_max $::env(MARGIN) -group_path_count 1000000 -endpoint_path_count 1]
  puts "Measure setup endpoints below $::env(MARGIN) ps: [llength $below]"
}
puts "Measure slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
source scripts/area_kinds.tcl
