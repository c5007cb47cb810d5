source flow/common.tcl
source flow/corners.tcl
source flow/recover.tcl
if {[info exists ::env(EXTRA)]} {
  source $::env(EXTRA)
}
set_thread_count 4

read_db $::env(DB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDF*_SL SDFL* DHL* DLL*}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]

# PARASITICS AND CONSTRAINTS
# As in each stage: the tree stage reads the constraints on its placement
# estimate, and the hold fix reads them before the routed stage's SPEF.
set ::clock_tree_built 1
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_constraints constraints/hayange_dpp_flow.sdc
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_constraints constraints/hayange_dpp_flow.sdc
}

# STEPS
set margin $::env(MARGIN)
set before [margin_endpoints $margin]
recovery_summary start $margin
foreach step $::env(STEPS) {
  set start [clock seconds]
  switch $step {
    sizing {
      set masters [master_snapshot]
      recover_sizing $margin $::env(PERCENT)
    }
    restore { restore_slew_drivers $masters }
    area { recover_area $margin $::env(PERCENT) }
    sizing_raw { repair_timing -recover_power $::env(PERCENT) }
    design { repair_design }
    hold {
      unset_dont_use $delay_cells
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $margin
      set_dont_use $delay_cells
    }
    default { error "unknown step $step" }
  }
  if {$spef eq ""} {
    estimate_parasitics -placement
  }
  recovery_summary $step $margin
  puts "Slew and capacitance violations after $step: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  set losses [margin_losses $before $margin]
  puts "Margin losses after $step: [llength $losses] [lrange $losses 0 9]"
  puts "Step $step: [expr {[clock seconds] - $start}] s"
}

if {[info exists ::env(OUT)]} {
  write_db $::env(OUT)
}
