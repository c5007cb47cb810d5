set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# ROUTE
# Every other net's wires are FIXED here, so only the changed nets are
# routed, and the new wires are checked against the fixed ones. The same
# layers and adjustment as the routing stage, unless the caller narrows the
# signal layers.
set signal_layers M2-M7
if {[info exists ::env(SIGNAL_LAYERS)]} {
  set signal_layers $::env(SIGNAL_LAYERS)
}
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc $::env(REPORT)_drc.rpt -droute_end_iter 20 -verbose 1
puts "Routing violations: [detailed_route_num_drvs]"
write_def $::env(OUT)
