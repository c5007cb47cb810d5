# CLOCK PINS
# The clock pins that give a timing model's clock tree paths: every
# register clock pin of a routed database, timed as flow/handoff.tcl times
# the model (one corner, the hand-off SPEF and timing_model_func.sdc), with
# the earliest and latest pins and the range and mean of each master. The
# arrivals carry the SDC's derates, which write_timing_model leaves out.
#
#   DB=ODB HANDOFF=DIR CORNER=slow|fast openroad -exit -no_init scripts/clock_pins.tcl
set corners $::env(CORNER)
source flow/common.tcl
source flow/corners.tcl
read_db $::env(DB)
read_spef -corner $corners $::env(HANDOFF)/hayange_dpp.spef
set ::clock_tree_built 1
read_constraints $::env(HANDOFF)/timing_model_func.sdc

set rows {}
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  lappend rows [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [$master getName] [get_full_name $pin]]
}
if {![llength $rows]} {
  error "no register clock pins"
}
set rows [lsort -real -index 0 $rows]
puts [format "Clock pins at %s: %d" $corners [llength $rows]]
foreach {label part} [list earliest [lrange $rows 0 4] latest [lrange $rows end-4 end]] {
  foreach row $part {
    puts [format "  %-8s late %7.1f ps  early %7.1f ps  %-20s %s" $label {*}$row]
  }
}
set by_master {}
foreach row $rows {
  regsub {_ASAP7_75t_\w+$} [lindex $row 2] {} master
  dict lappend by_master $master [lindex $row 0]
}
foreach master [lsort [dict keys $by_master]] {
  set values [lsort -real [dict get $by_master $master]]
  puts [format "  %-20s %5d pins, late %7.1f to %7.1f ps, mean %7.1f ps" $master [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
