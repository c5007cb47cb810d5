source flow/common.tcl
source flow/corners.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports

read_db $flow_dir/5_cts.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDF*_SL SDFL* DHL* DLL*}
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
# The 1 GHz grade (SLVT_USED_ONLY) frees only the SLVT twins of the cells
# that the flow uses: with every SLVT cell freed, the route stage's setup
# repair of its first build swapped two buffers of a raster path for SLVT
# delay cells (HB3xp67, HB2xp67), which left that path at -213 ps.
if {[info exists ::env(SLVT_USED_ONLY)]} {
  set used_slvt {}
  foreach cell $slvt_cells {
    set name [get_property $cell name]
    if {![regexp {x1p|xp|^ICG|^DFF|^SDFL|^DHL|^DLL|^HB} $name]} {
      lappend used_slvt $cell
    }
  }
  set slvt_cells $used_slvt
}
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]

# GLOBAL ROUTE
# The M7 bus stripes are obstructions since the floorplan, so the router
# keeps off them. Any overflow left stops the stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 6_global_route

# REPAIR AT GLOBAL ROUTE
# Routed wires are longer than the placement estimate, so slew, setup and
# hold are repaired again with the router's parasitics. The 1 GHz grade
# keeps its setup margin in the hold repair too (flow/cts.tcl).
global_route -start_incremental
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100 -max_passes 20 {*}[setup_margin ROUTE_SETUP_MARGIN]
set_dont_use $slvt_cells
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 {*}[setup_margin ROUTE_SETUP_MARGIN]
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 6_global_route_repair

# DETAILED ROUTE
detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1
puts "Routing violations: [detailed_route_num_drvs]"

# ANTENNAS
# The technology LEF carries no antenna rules, so there is nothing to
# repair. The check runs to show that.
check_antennas -report_file $report_dir/6_route_antenna.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

global_connect
check_supplies
check_macros

write_db $flow_dir/6_route.odb
