set corners [list $::env(CORNER)]
source flow/common.tcl
source flow/corners.tcl
read_db $::env(DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# REGISTERS
set block [ord::get_db_block]
set late {}
set early {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} {
  error "no registers found"
}
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
set first [tcl::mathfunc::min {*}$late]
set last [tcl::mathfunc::max {*}$late]
puts [format "%s corner: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps (early %.1f ps), skew %.1f ps" \
  $::env(CORNER) [llength $late] $first $last $mean $early_mean [expr {$last - $first}]]

# MACROS
# The lead is the register mean less the macro's arrival, both late. The
# hold figure takes the registers' early mean instead.
set least 1e30
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set lead [expr {$mean - $arrival}]
    set least [expr {min($least, $lead)}]
    incr count
    puts [format "%s corner: arrival %6.1f ps, lead %6.1f ps (hold %6.1f ps)  %s" \
      $::env(CORNER) $arrival $lead [expr {$early_mean - $arrival}] $name]
  }
}
if {$count != 24} {
  error "expected 24 macro clock pins, found $count"
}
puts [format "%s corner: least SRAM clock lead %.1f ps" $::env(CORNER) $least]

# BARS
# The 1 GHz grade's own checks raise the lead bar (CLOCK_LEAD_BAR) and bound
# the register skew at the slow corner (CLOCK_SKEW_LIMIT).
set lead_bar 50
if {[info exists ::env(CLOCK_LEAD_BAR)]} {
  set lead_bar $::env(CLOCK_LEAD_BAR)
}
if {$::env(CORNER) eq "fast" && $least < $lead_bar} {
  error [format "SRAM clock lead %.1f ps at the fast corner is under %s ps" $least $lead_bar]
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CORNER) eq "slow" && $last - $first > $::env(CLOCK_SKEW_LIMIT)} {
  error [format "register skew %.1f ps at the slow corner is over %s ps" [expr {$last - $first}] $::env(CLOCK_SKEW_LIMIT)]
}
