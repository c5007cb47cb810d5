# Power of a placed database at TT with estimated parasitics. ACTIVITY is a
# sign-off activity file (build/signoff/NAME/activity/activity.tcl): only its
# register outputs and input ports are kept, and the timer propagates them
# through the logic, so two netlists of the same RTL get the same workload.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 4

# TYPICAL CORNER
foreach flavor {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(DB)
source $platform/setRC.tcl
source flow/common.tcl
read_constraints constraints/hayange_dpp_func.sdc 0
estimate_parasitics -placement

# WORKLOAD
array set activity {}
set channel [open $::env(ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
    set name [string map {\\ {}} $name]
    if {[string match *.QN $name] || ![string match *.* $name]} {
      set activity($name) [list $density $duty]
    }
  }
}
close $channel
set registers 0
foreach pin [get_pins -hierarchical */QN] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists activity($name)]} {
    error "no activity for $name in $::env(ACTIVITY)"
  }
  sta::set_power_pin_activity $pin {*}$activity($name)
  incr registers
}
set ports 0
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr ports
  }
}
puts "Annotated: $registers register outputs, $ports input ports"

report_power -digits 4
