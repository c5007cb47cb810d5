# FARTHEST REGISTER
# Read by flow/cts.tcl with LEAF_FARTHEST set (um), in place of the check of
# a group's centre: the register farthest from its clock buffer sets the
# slew at the end of the leaf wire, so each one is measured.
set block [ord::get_db_block]
set far_registers {}
set clock_nets 0
set farthest 0
foreach net [$block getNets] {
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $inst
    } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} continue
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "clock net [$net getName] of [llength $registers] registers has no buffer driving it"
  }
  incr clock_nets
  lassign [$driver getLocation] driver_x driver_y
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::env(LEAF_FARTHEST)} {
      lappend far_registers [format "%s %.1f um from %s" [$inst getName] $distance [$driver getName]]
    }
  }
}
if {!$clock_nets} {
  error "no register clock nets found"
}
puts [format "Farthest register from its clock buffer: %.1f um over %d clock nets" $farthest $clock_nets]
if {[llength $far_registers]} {
  error "registers more than $::env(LEAF_FARTHEST) um from their clock buffer:\n[join $far_registers \n]"
}
