# Worst setup slack by path class, on a netlist or a placed database.
# A path's class is the unit of its endpoint (u_raster, u_scorer, ...), with
# these apart: "input ports" and "output ports" where a port starts or ends
# it, "UNIT macro inputs" where it ends on an SRAM pin (the insert cycle's
# writes end on u_rank's score banks) and "UNIT macro reads" where it starts
# at an SRAM. With NETLIST set, the synthesized netlist is timed with ideal
# clocks and no wires; with DB set, the placed database with its estimated
# parasitics. Used to size the 1 GHz grade (doc/plan.rst).
source flow/common.tcl
source flow/libraries.tcl
set_thread_count 4
if {[info exists ::env(NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design hayange_dpp
} else {
  read_db $::env(DB)
  source $platform/setRC.tcl
}
read_constraints constraints/hayange_dpp_func.sdc 0
if {[info exists ::env(DB)]} {
  estimate_parasitics -placement
}
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20000}]
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "no setup paths found"
}
set worst [dict create]
set number [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set start_pin [get_property $path startpoint]
  set start [get_full_name $start_pin]
  if {[get_property $pin is_port]} {
    set class "output ports"
  } elseif {[get_property $start_pin is_port]} {
    set class "input ports"
  } elseif {[regexp {^(u_[a-z_]+)[./].*u_macro/} $name -> unit]} {
    set class "$unit macro inputs"
  } elseif {[regexp {^(u_[a-z_]+)[./].*u_macro/} $start -> unit]} {
    set class "$unit macro reads"
  } elseif {![regexp {^(u_[a-z_]+)} $name -> class]} {
    set class top
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack $name $start]
    dict set number $class 0
  }
  if {$slack < 0} {
    dict incr number $class
  }
}
puts [format "%-26s %9s %7s  %s" class "slack ps" failing "worst endpoint (startpoint)"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack end start
  puts [format "%-26s %9.1f %7d  %s (%s)" $class $slack [dict get $number $class] $end $start]
}
puts "Paths read: [llength $paths]"
