source flow/common.tcl
source flow/corners.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports

read_db $flow_dir/6_route.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDF*_SL SDFL* DHL* DLL*}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]

# EXTRACTED TIMING
# The routed database is extracted and the SPEF read for each corner, so
# that the fast corner's hold is judged on the same parasitics as sign-off's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/7_fix_before.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/7_fix_before.spef
}
report_stage 7_fix_before

# SNAPSHOT
# Each net's pins, with their cells' masters and places, are kept, so that
# only the nets that the repair touched lose their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}

# HOLD REPAIR
# Delay cells go in where a hold path is short at either corner. Cells that
# were placed before are locked, so that only new and resized cells move in
# legalisation.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 6 -setup_margin 10 -verbose
set_dont_use $delay_cells
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The router would not keep the untouched nets' wires beside the new ones,
# so every signal wire is taken up and the block is routed again from the
# global routes, which change only at the repaired nets.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {!([dict exists $before $name] && [dict get $before $name] eq [net_pins $net])} {
    incr touched
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets changed by the repair: $touched"
global_route -end_incremental -congestion_report_file $report_dir/7_fix_congestion.rpt
detailed_route -output_drc $report_dir/7_fix_drc.rpt -verbose 1
puts "Routing violations: [detailed_route_num_drvs]"
check_antennas -report_file $report_dir/7_fix_antenna.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
check_supplies
check_macros

write_db $flow_dir/7_fix.odb
