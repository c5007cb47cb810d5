source scripts/check_items.tcl

proc check {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no database is open"
  }
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set die [$block getDieArea]

  # BUS STRIPES
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend stripes [list [$box xMin] [$box xMax]]
  }
  set covered 0
  foreach stripe $stripes {
    incr covered [expr {[lindex $stripe 1] - [lindex $stripe 0]}]
  }
  set share [expr {double($covered) / [$die dx]}]
  result "M7 bus stripes" [expr {[llength $stripes] >= 3 && $share >= 0.30}] \
    [format "%d stripes, %.1f%% of the width" [llength $stripes] [expr {100 * $share}]]

  # SIGNAL WIRING
  # Each M7 segment and each via onto M7 is held against the stripes, with
  # half the M7 wire width on either side of its centre line. A patch is
  # taken at the point that it hangs from, since Tcl cannot read its offsets.
  set half_width [expr {[$m7 getWidth] / 2}]
  set routed 0
  set on_m7 0
  set inside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set spans {}
      switch $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set layer [$decoder getLayer]
          set last {}
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {$layer eq $m7} {
            set from [expr {[llength $last] ? [lindex $last 0] : [lindex $point 0]}]
            lappend spans [list [expr {min($from, [lindex $point 0])}] [expr {max($from, [lindex $point 0])}]]
          }
          set last $point
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
          } else {
            set via [$decoder getVia]
          }
          set other [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
          if {($layer eq $m7 || $other eq $m7) && [llength $last]} {
            lappend spans [list [lindex $last 0] [lindex $last 0]]
          }
          set layer $other
        } \
        $odb::dbWireDecoder_RECT {
          if {$layer eq $m7 && [llength $last]} {
            lappend spans [list [lindex $last 0] [lindex $last 0]]
          }
        }
      foreach span $spans {
        lassign $span left right
        incr on_m7
        foreach stripe $stripes {
          if {$left - $half_width < [lindex $stripe 1] && [lindex $stripe 0] < $right + $half_width} {
            lappend inside "[$net getName] at [um $left]"
            break
          }
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  result "M7 signal wiring" [expr {$routed > 0 && ![llength $inside]}] \
    "$routed routed nets, $on_m7 M7 segments and vias, [llength $inside] inside a stripe [lrange $inside 0 2]"

  # SUPPLY STRAPS
  set straps 0
  set blocked {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no supply net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        incr straps
        foreach stripe $stripes {
          if {[$box xMin] < [lindex $stripe 1] && [lindex $stripe 0] < [$box xMax]} {
            lappend blocked "$name at [um [$box xMin]]"
            break
          }
        }
      }
    }
  }
  result "M7 supply straps" [expr {$straps > 0 && ![llength $blocked]}] \
    "$straps M7 supply shapes, [llength $blocked] inside a stripe [lrange $blocked 0 2]"
}

if {[catch check message]} {
  puts "FAIL unreadable                  $message"
  exit 2
}
puts [expr {$failures ? "ROUTED FAIL ($failures items)" : "ROUTED PASS"}]
exit [expr {$failures ? 1 : 0}]
