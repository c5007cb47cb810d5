set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "usage: openroad -exit -no_init -db DATABASE.odb scripts/area_kinds.tcl"
  exit 2
}

# KINDS
# Spares go first, since they hold flops, gates and ties of their own. The
# tree builder's delay buffers and dummy loads count with the tree.
proc area_kind {name master} {
  switch -glob -- $name {
    spare_* { return spares }
    clkbuf_* - clock_group_buffer_* - sram_clock_buffer_* - delaybuf_* - clkload* { return "clock tree" }
    hold* { return "hold delay" }
    rebuffer* - split* - wire* - max_* - input* - output* - place* - load_slew* - clone* - scan_in_buffer_* {
      return "repair buffers"
    }
  }
  switch -glob -- $master {
    HB* { return "hold delay" }
    TIEHI* - TIELO* { return ties }
    ICG* { return "clock gates" }
    SDF* - DFF* - DHL* - DLL* { return flops }
  }
  return logic
}

set kinds {logic flops "clock gates" "clock tree" "repair buffers" "hold delay" spares ties}
set cells [dict create]
set areas [dict create]
foreach kind $kinds {
  dict set cells $kind 0
  dict set areas $kind 0.0
}
set flavors [dict create L 0 SL 0 R 0]
set physical 0
set physical_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> flavor]} {
    error "[$inst getName] has master $master_name, which is not an ASAP7 standard cell"
  }
  dict incr flavors $flavor
  set kind [area_kind [$inst getName] $master_name]
  dict incr cells $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

# TABLE
set total_cells 0
set total_area 0.0
puts [format "%-16s %8s %10s" kind cells "area um2"]
foreach kind $kinds {
  puts [format "%-16s %8d %10.1f" $kind [dict get $cells $kind] [dict get $areas $kind]]
  incr total_cells [dict get $cells $kind]
  set total_area [expr {$total_area + [dict get $areas $kind]}]
}
puts [format "%-16s %8d %10.1f" total $total_cells $total_area]
puts [format "%-16s %8d %10.1f" "(taps, fill)" $physical $physical_area]
puts [format "Flavors: %d LVT, %d SLVT, %d RVT" [dict get $flavors L] [dict get $flavors SL] [dict get $flavors R]]

# SIGN-OFF AREA
# With AREA_EXPECT (um2) the total must agree with it to 0.05 um2.
if {[info exists ::env(AREA_EXPECT)]} {
  set difference [expr {$total_area - $::env(AREA_EXPECT)}]
  if {abs($difference) > 0.05} {
    puts stderr [format "area_kinds: FAIL, total %.2f um2 differs from %s by %.2f" $total_area $::env(AREA_EXPECT) $difference]
    exit 1
  }
  puts [format "Total agrees with %s um2 (%+.3f)" $::env(AREA_EXPECT) $difference]
}
