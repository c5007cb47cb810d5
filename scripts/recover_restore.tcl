# SLEW DRIVERS
# For the tree-stage trial: each net over the slew limit after downsizing
# gets its driver's size from before back.
proc restore_slew_drivers {masters} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set restore [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $masters $cell]} {
          dict set restore $cell [dict get $masters $cell]
        }
      }
    }
  }
  set count 0
  dict for {cell master} $restore {
    if {[get_property [get_property [get_cells $cell] liberty_cell] name] ne $master} {
      replace_cell $cell $master
      incr count
    }
  }
  estimate_parasitics -placement
  puts "Drivers given their size back: $count"
}
proc master_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
