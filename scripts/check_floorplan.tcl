source scripts/check_items.tcl
set halo 2160
set utilization_band {0.50 0.70}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc check {} {
  global halo utilization_band
  source flow/common.tcl
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no database is open"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # OUTLINE
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result "die aspect" [expr {abs($aspect / 1.6 - 1) <= 0.01}] [format "%.4f:1, 1.6:1 within 1%%" $aspect]

  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock]} {
      incr cells
    }
  }
  set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
  lassign $utilization_band low high
  result "utilization" [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.3f of the core (cells, taps and macros), band %.2f to %.2f, %d cells" $utilization $low $high $cells]

  # MACROS
  set score [find_macros score]
  set occluder [find_macros occluder]
  set depth [find_macros depth]
  set expected {}
  foreach bank {0 1 2 3} {
    dict set expected [dict get $score $bank] [expr {$bank < 2 ? "R180" : "MX"}]
  }
  foreach index {0 1 2 3 4 5 6 7} {
    dict set expected [dict get $occluder $index] [expr {$index % 2 ? "MX" : "R180"}]
    dict set expected [dict get $depth $index] [expr {$index % 2 ? "R0" : "MY"}]
  }
  set wrong {}
  dict for {inst orient} $expected {
    if {[$inst getOrient] ne $orient} {
      lappend wrong "[$inst getName] [$inst getOrient], not $orient"
    }
  }
  result "macro orientation" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "north row R180 and MX, south row MY and R0, none turned"}]

  set flush {}
  set worst 0
  foreach inst [concat [dict values $occluder] [dict get $score 0] [dict get $score 2]] {
    set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
    set worst [expr {max($worst, $gap)}]
    if {$gap < 0 || $gap >= $halo} {
      lappend flush "[$inst getName] [um $gap] um below the core edge"
    }
  }
  foreach inst [dict values $depth] {
    set gap [expr {[[$inst getBBox] yMin] - [$core yMin]}]
    set worst [expr {max($worst, $gap)}]
    if {$gap < 0 || $gap >= $halo} {
      lappend flush "[$inst getName] [um $gap] um above the core edge"
    }
  }
  result "macros flush" [expr {![llength $flush]}] \
    [expr {[llength $flush] ? [join $flush "; "] : "largest gap to the core edge [um $worst] um, below the [um $halo] um halo"}]

  set macros [concat [dict values $score] [dict values $occluder] [dict values $depth]]
  set clashes {}
  foreach first $macros {
    set box [$first getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend clashes "[$first getName] outside the core"
    }
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      if {[overlaps $box [$second getBBox]]} {
        lappend clashes "[$first getName] overlaps [$second getName]"
      }
    }
  }
  result "macros apart" [expr {![llength $clashes]}] \
    [expr {[llength $clashes] ? [join $clashes "; "] : "20 macros inside the core, none overlapping"}]

  # A keep-out is a halo without rows, so that no cell is placed there.
  set crowded {}
  foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
      [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $keep_out]} {
        lappend crowded "[$row getName] inside the keep-out of [$inst getName]"
        break
      }
    }
  }
  result "macro keep-outs" [expr {![llength $crowded]}] \
    [expr {[llength $crowded] ? [join [lrange $crowded 0 4] "; "] : "no row within [um $halo] um of any macro"}]

  # PINS
  set gap_left [expr {[[[dict get $depth 3] getBBox] xMax]}]
  set gap_right [expr {[[[dict get $depth 4] getBBox] xMin]}]
  set misplaced {}
  set counts [dict create west 0 east 0 south 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend misplaced "$name has no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch -glob $name {
      tiler_*   { set side west;  set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}] }
      verdict_* { set side east;  set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}] }
      default   {
        set side south
        set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5" && [$box xMin] >= $gap_left && [$box xMax] <= $gap_right}]
      }
    }
    dict incr counts $side
    if {!$ok} {
      lappend misplaced "$name ($layer at [um [$box xMin]] [um [$box yMin]]) not on the $side edge"
    }
  }
  result "port sides" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : \
      "[dict get $counts west] west on M4, [dict get $counts east] east on M4, [dict get $counts south] south on M5 between [um $gap_left] and [um $gap_right] um"}]

  # ECO ROOM
  set rooms [$block getBlockages]
  set occupied {}
  foreach blockage $rooms {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} continue
      if {[overlaps [$inst getBBox] $box]} {
        lappend occupied [$inst getName]
      }
    }
  }
  if {[llength $rooms] == 1} {
    set box [[lindex $rooms 0] getBBox]
    set where "[um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]] um"
  } else {
    set where "[llength $rooms] blockages, one expected"
  }
  # The ECO takes the blockage away and places its cells there.
  if {[info exists ::env(ECO_APPLIED)]} {
    result "ECO room" [expr {[llength $rooms] == 0}] "[llength $rooms] blockages left after the ECO, none expected"
  } else {
    result "ECO room" [expr {[llength $rooms] == 1 && ![llength $occupied]}] \
      "$where, [llength $occupied] cells inside [lrange $occupied 0 2]"
  }

  # ROUTING LAYERS
  set tech [ord::get_db_tech]
  set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  result "signal layers" [expr {$top eq "M7" && $bottom eq "M2"}] "$bottom to $top, M8 and M9 for supplies only"

  set covered 0
  set stripes 0
  set short 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    incr stripes
    set covered [expr {$covered + [$box xMax] - [$box xMin]}]
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      incr short
    }
  }
  set share [expr {double($covered) / [$die dx]}]
  result "M7 bus stripes" [expr {$stripes >= 3 && !$short && $share >= 0.30 && $share <= 0.36}] \
    [format "%d stripes, north to south, %.1f%% of the width (a third within 3%%), %d short" $stripes [expr {100 * $share}] $short]
}

if {[catch check message]} {
  puts "FAIL unreadable                  $message"
  exit 2
}
puts [expr {$failures ? "FLOORPLAN FAIL ($failures items)" : "FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
