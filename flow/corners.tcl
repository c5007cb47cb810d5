set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# SLOW AND FAST CORNERS
# The macros have one typical view, read into both corners. The SDC
# derates it by 10%. A report script may load one corner alone.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get {slow SS fast FF} $corner]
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

# STAGE SUMMARY
proc report_stage {stage} {
  set channel [open $::env(FLOW_DIR)/reports/${stage}_summary.rpt w]
  foreach corner $::corners {
    foreach {check min_max} {setup max hold min} {
      puts $channel [format "%-5s %-5s  worst %8.1f ps  total %10.1f ps" $corner $check \
        [sta::worst_slack -$min_max -corner $corner] [sta::total_negative_slack -$min_max -corner $corner]]
    }
  }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $channel [format "cells %d, cell area %.1f um2 (no taps, fill or macros)" $cells $area]
  # The fanout count crashes OpenSTA once global-route parasitics are in.
  puts $channel [format "slew and capacitance violations %d %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  close $channel
  puts [read [open $::env(FLOW_DIR)/reports/${stage}_summary.rpt]]
}
