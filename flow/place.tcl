source flow/common.tcl
source flow/libraries.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/3_pdn.odb
source $platform/setRC.tcl
# The platform leaves the supply-only layers without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_constraints constraints/hayange_dpp_flow.sdc
check_macros

# SRAM CLOCK LEAD
# The clock tree puts the SRAMs' clock pins ahead of the registers by the
# lead that their hold needs (flow/cts.tcl), and the macro inputs lose that
# lead. The 1 GHz grade has no slack to spare for it, so its placement and
# repair see the lead as a negative latency on those pins (SRAM_LEAD: the
# target at SS in ps, then the window, as TARGET:LOW:HIGH).
if {[info exists ::env(SRAM_LEAD)]} {
  set macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set lead [lindex [split $::env(SRAM_LEAD) :] 0]
  set_clock_latency -$lead $macro_clock_pins
  puts "SRAM clock lead at placement: $lead ps on [llength $macro_clock_pins] pins"
}
check_supplies

# CELL USE
# Flops stay LVT scan flops of the rising edge, and the platform's list bars
# the smallest drives. Repair buffers and resized gates stay LVT too. SLVT
# logic is freed only for repair_timing, which swaps cells on failing paths.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDF*_SL SDFL* DHL* DLL*}
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# PINS
# The 1 GHz grade keeps release 1.1's pins (PIN_FILE, written from 1.1's
# database by scripts/write_pins.tcl). Otherwise the pins are placed from a
# first placement without them.
set density 0.6
if {[info exists ::env(PIN_FILE)]} {
  source $::env(PIN_FILE)
} else {
  # GLOBAL PLACEMENT WITHOUT PINS
  global_placement -skip_io -density $density

  # PINS
  set depth [find_macros depth]
  set west_edge [[[dict get $depth 3] getBBox] xMax]
  set east_edge [[[dict get $depth 4] getBBox] xMin]
  set gap_left [expr {[ord::dbu_to_microns $west_edge] + 2.16}]
  set gap_right [expr {[ord::dbu_to_microns $east_edge] - 2.16}]
  proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    return $names
  }
  set_io_pin_constraint -pin_names [port_names tiler_*] -region left:*
  set_io_pin_constraint -pin_names [port_names verdict_*] -region right:*
  set_io_pin_constraint -pin_names [port_names {clk rst_n scan_*}] -region bottom:$gap_left-$gap_right
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density

source flow/spares.tcl

# PORT BUFFERS
# Every switching port gets its own buffer, so that the GPU top sees one
# known load and drive at each pin. The clock goes to the tree, and the
# scan inputs have no load until the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# REPAIR
estimate_parasitics -placement
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100 -max_passes 20 {*}[setup_margin PLACE_SETUP_MARGIN]
set_dont_use $slvt_cells

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/4_place.odb
