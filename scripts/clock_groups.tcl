# Register clock arrivals by clock group, at one corner (CORNER), on a
# database (DB) with its parasitics (SPEF) or the placement estimate. A
# register's group is the first clock gate, group buffer (flow/cts.tcl) or
# port met when its clock is traced back through the tree's buffers; spare
# flops (spare_*) are counted apart within their group. For the 1 GHz
# grade's clock-tree record (runs/).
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

proc clock_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [string match clock_group_buffer_* [$driver getName]]} {
      return [$driver getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "clock net [$net getName] is driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock of [[$iterm getInst] getName] not traced"
}

set groups [dict create]
set all {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set group [clock_group [$inst findITerm CLK]]
  if {[string match spare_* [$inst getName]]} {
    set group "$group (spares)"
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict lappend groups $group $arrival
  lappend all $arrival
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "%s corner: %d registers, mean %.1f ps, %.1f to %.1f ps" $::env(CORNER) [llength $all] $mean \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
puts [format "%-44s %6s %8s %8s %8s" group flops first mean last]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts [format "%-44s %6d %8.1f %8.1f %8.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
