set limit 32.0
set masters {}

if {[llength [info commands ord::get_db_block]] && [ord::get_db_block] ne "NULL"} {
  set source [[ord::get_db_block] getName]
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} elseif {[info exists argv] && [llength $argv] == 1} {
  set source [lindex $argv 0]
  set channel [open $source]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> master]} {
      lappend masters $master
    }
  }
  close $channel
} else {
  puts stderr "usage: tclsh scripts/slvt_share.tcl NETLIST.v, or openroad -exit -no_init -db DATABASE.odb scripts/slvt_share.tcl"
  exit 2
}

# Tap, filler and decap cells are physical only and not counted.
set counts [dict create L 0 SL 0 R 0]
foreach master $masters {
  if {![regexp {^(\S+)_ASAP7_75t_(L|SL|R)$} $master -> cell flavor]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  dict incr counts $flavor
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  puts stderr "slvt_share: no standard cells in $source"
  exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share: %.1f%% (%d SLVT, %d LVT, %d RVT of %d cells in %s), limit %.0f%%" \
  $share [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $source $limit]
if {$share > $limit} {
  puts stderr "slvt_share: FAIL, above the limit"
  exit 1
}
exit 0
