source flow/common.tcl
source flow/libraries.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)
set stage $::env(STAGE)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/$stage.odb
source $platform/setRC.tcl
# In shift, OpenSTA passes no edge through a clock gate whose test enable is
# held high, and the scan enable turns off every D check, so check_setup
# lists those registers as unconstrained. It is run in the other modes.
read_constraints constraints/hayange_dpp_$mode.sdc [expr {$mode ne "shift"}]
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
set prefix $report_dir/${stage}_$mode
set channel [open ${prefix}_summary.rpt w]
puts $channel "mode $mode, slow corner, placement parasitics"
puts $channel [format "worst setup slack %.1f ps" [sta::worst_slack -max]]
puts $channel [format "total negative setup slack %.1f ps" [sta::total_negative_slack -max]]
puts $channel [format "setup violating endpoints %d" [sta::endpoint_violation_count max]]
puts $channel ""
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts $channel [format "%9s  %-60s %s" slack startpoint endpoint]
foreach path $paths {
  puts $channel [format "%9.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel

report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {slew cap fanout input_pins} -digits 1 > ${prefix}_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

if {$mode eq "func"} {
  # DESIGN
  tee -file $report_dir/${stage}_area.rpt -quiet {report_design_area}
  report_cell_usage -verbose -file $report_dir/${stage}_cells.rpt

  # PICTURE
  save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/$stage.png
}

puts [read [open ${prefix}_summary.rpt]]
