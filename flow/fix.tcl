source flow/common.tcl
source flow/corners.tcl
source flow/reroute.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports

read_db $flow_dir/6_route.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDF*_SL SDFL* DHL* DLL*}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]

# EXTRACTED TIMING
# The routing stage's report extracted this database, and its SPEF is read
# for each corner. Extraction here would reorder the wires, and the DEF of
# the held nets must keep them as the router wrote them.
foreach corner $corners {
  read_spef -corner $corner $flow_dir/6_route.spef
}
report_stage 7_fix_before

# SPARE TIE NETS
# Placement named each spare group's tie net after its tie cell, which a
# Verilog netlist cannot hold, so the nets take names of their own.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[regexp {^spare_(\d+)_tie$} [$net getName] -> group]} {
    $net rename spare_${group}_low
  }
}

# HOLD REPAIR
# Delay cells go in where a hold path is short at either corner. Cells that
# were placed before are locked, so that only new and resized cells move in
# legalisation.
remove_fillers
set before [snapshot_nets $block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental

# SCAN INPUT BUFFERS
# A scan input whose chain starts at a flop, with no hold buffer between,
# gets a port buffer like every other input.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set inner [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
  $buffer setPlacementStatus PLACED
  puts "Scan input buffer: [$bterm getName]"
}

# AREA RECOVERY
# The 1 GHz grade (AREA_RECOVERY, the percent of paths with slack that
# recovery visits) gives back area above the hold repair's setup margin
# before that repair, so that the nets it changes are rerouted with the rest.
if {[info exists ::env(AREA_RECOVERY)]} {
  source flow/recover.tcl
  recover_area 10 $::env(AREA_RECOVERY)
}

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
# Only the nets whose pins changed are routed again, and fill goes back in.
reroute_changed $block $before $report_dir/7_fix $flow_dir/7_fix.odb
