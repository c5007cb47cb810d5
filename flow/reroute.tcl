# NET SNAPSHOT
# Each net's pins, with their cells' masters, places and orientations. A
# net whose snapshot changes loses its wires and is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort $pins]
}

proc snapshot_nets {block} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set snapshot [$net getName] [net_pins $net]
  }
  return $snapshot
}

# HELD-NET REROUTE
# The detailed router in this OpenROAD takes up the wires of every routed net
# in the database, asked or not (see runs/reroute.rst). So the changed nets
# are routed in a session of their own from the DEF, where every other net's
# wires are FIXED. Their new wires are then put back among the others, and
# the database is read again from that DEF.
# Options: env, a list of VAR=VALUE for the routing and finishing sessions,
# and cells, a list of cells whose pins the held wires must leave free.
proc reroute_changed {block snapshot prefix final_db {options {}}} {
  set session_env {}
  if {[dict exists $options env]} {
    set session_env [dict get $options env]
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net]} continue
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Nets changed: [llength $changed]"
  set channel [open ${prefix}_changed.txt w]
  foreach name $changed {
    puts $channel $name
  }
  close $channel

  # Places of the cells that are new or moved, where held wires would block
  # the pins.
  set places [dict create]
  dict for {name pins} $snapshot {
    foreach pin $pins {
      dict set places [lindex $pin 0] [lindex $pin 3]
    }
  }
  set channel [open ${prefix}_boxes.txt w]
  set moved [dict create]
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[dict exists $moved $inst_name]} continue
      if {[dict exists $places $inst_name] && [dict get $places $inst_name] eq [$inst getLocation]} continue
      dict set moved $inst_name 1
      set box [$inst getBBox]
      puts $channel "[expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]"
    }
  }
  if {[dict exists $options cells]} {
    foreach inst [dict get $options cells] {
      set box [$inst getBBox]
      puts $channel "[expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]"
    }
  }
  close $channel
  puts "Cells new or moved: [dict size $moved]"
  write_def ${prefix}_unrouted.def
  set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

  # A held net that the router cannot pass is taken up too, and the changed
  # nets are routed again, up to three rounds.
  for {set round 1} {1} {incr round} {
    exec python3 scripts/def_held.py hold ${prefix}_unrouted.def ${prefix}_changed.txt $tech_lef ${prefix}_held.def ${prefix}_boxes.txt >@ stdout 2>@ stderr
    exec env {*}$session_env DEF=${prefix}_held.def OUT=${prefix}_routed.def REPORT=${prefix} \
      openroad -exit -no_init flow/route_held.tcl > ${prefix}_route_held_$round.log 2>@ stderr
    if {![regexp {Routing violations: (\d+)} [exec cat ${prefix}_route_held_$round.log] -> violations]} {
      error "no violation count in ${prefix}_route_held_$round.log"
    }
    puts "Round $round: $violations routing violations"
    if {$violations == 0} break
    if {$round == 3} {
      error "$violations routing violations are left after $round rounds, see ${prefix}_drc.rpt"
    }
    set channel [open ${prefix}_changed.txt a]
    foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat ${prefix}_drc.rpt]] {
      puts $channel $name
    }
    close $channel
  }
  exec python3 scripts/def_held.py splice ${prefix}_unrouted.def ${prefix}_routed.def ${prefix}_changed.txt ${prefix}_spliced.def >@ stdout 2>@ stderr
  exec env {*}$session_env DEF=${prefix}_spliced.def OUT=$final_db \
    openroad -exit -no_init flow/finish.tcl > ${prefix}_finish.log 2>@ stderr
}
