source flow/common.tcl
source flow/corners.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_route"}]
set report_dir $flow_dir/reports

read_db $flow_dir/$stage.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_flow.sdc

# EXTRACTION
# Written to SPEF and read for each corner, so that both corners see the
# extracted parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/$stage.spef
}
report_stage $stage

# SCAN CHAINS
set chain_report $report_dir/${stage}_scan_chains.txt
source scripts/scan_chains.tcl

# PICTURE
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/$stage.png
