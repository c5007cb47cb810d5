# TOP BALANCE
# How a top built with OpenROAD balances its own flops against the block:
# a small top holds the block's abstract, placed as a hard block, and 48
# flops 250 to 400 um west of it, all on one clock, and the tree builder
# runs at the corner of the view given. The report is the flops' clock
# arrival against that of the block's clk pin, so that two releases' views
# can be set side by side (review row P7).
#
#   HANDOFF=DIR VIEW=slow|fast openroad -exit -no_init scripts/top_balance.tcl
#
# DIR holds hayange_dpp.lef and hayange_dpp_VIEW.lib from make handoff.
set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set suffix [dict get {slow SS fast FF} $view]
foreach file [list $handoff/hayange_dpp.lef $handoff/hayange_dpp_$view.lib] {
  if {![file exists $file]} {
    error "no $file"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $handoff/hayange_dpp.lef
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${suffix}_nldm_*.lib*]] {
  read_liberty $file
}
read_liberty $handoff/hayange_dpp_$view.lib

set flops 48
set netlist [file join [pwd] build/top_balance_$view.v]
file mkdir [file dirname $netlist]
set channel [open $netlist w]
puts $channel "module top(input clk, input d, output q);"
puts $channel "  wire \[$flops:0\] s;"
puts $channel "  assign s\[0\] = d;"
for {set i 0} {$i < $flops} {incr i} {
  puts $channel "  DFFHQNx1_ASAP7_75t_L r$i (.CLK(clk), .D(s\[$i\]), .QN(s\[[expr {$i + 1}]\]));"
}
puts $channel "  assign q = s\[$flops\];"
puts $channel "  hayange_dpp u_block (.clk(clk));"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design top

initialize_floorplan -die_area {0 0 700 400} -core_area {5 5 695 395} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set block_inst [$block findInst u_block]
$block_inst setOrigin [ord::microns_to_dbu 400] [ord::microns_to_dbu 100]
$block_inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
set index 0
foreach inst [$block getInsts] {
  if {$inst eq $block_inst} continue
  $inst setOrigin [ord::microns_to_dbu [expr {15 + ($index % 8) * 22.5}]] \
    [ord::microns_to_dbu [expr {30 + ($index / 8) * 37}]]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement

create_clock -name clk -period 1000 [get_ports clk]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals [lmap pin [get_pins r*/CLK] {get_property $pin arrival_max_rise}]
if {[llength $arrivals] != $flops} {
  error "[llength $arrivals] flop clock pins for $flops flops"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $flops}]
set block_pin [get_property [get_pins u_block/clk] arrival_max_rise]
set delay_buffers 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    incr delay_buffers
  }
}
puts [format "Top balance %s: flops %.1f ps (%.1f to %.1f), block clk pin %.1f ps, flops after the pin %.1f ps, %d delay buffers" \
  $view $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $block_pin \
  [expr {$mean - $block_pin}] $delay_buffers]
report_clock_latency -include_internal_latency
