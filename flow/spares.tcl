# SPARE CELLS
# Groups of spare gates and one scan flop each, for metal-only changes once
# the base layers are released. They are created after global placement,
# where the logic is, and legalized with the rest of the block. Gate inputs
# and the flop's D are tied low by one tie cell per group, and the supplies
# are joined here, since global_connect skips dont_touch cells. The gates are
# dont_touch, so no repair uses them. The flop is left free, so the clock tree
# reaches it and the scan chains take it.
set spare_pitch_x 20.0
set spare_pitch_y 15.0
set spare_reach 20.0
set spare_density 0.2
set spare_kinds {
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L
  nor1 NOR2x1_ASAP7_75t_L
  aoi AOI22x1_ASAP7_75t_L
  oai OAI22x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  delay HB1xp67_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 2.16]

# FREE AREA
# Std-cell area is counted in windows of one pitch around each grid point.
set macro_boxes {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {[$master getWidth] * [$master getHeight]}]]
  }
}
# The ECO room stays empty for the discard ECO.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside_box {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

proc free_area {x0 y0 x1 y1 boxes} {
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set area [expr {$area - double([overlap $x0 $x1 $bx0 $bx1]) * [overlap $y0 $y1 $by0 $by1]}]
  }
  return $area
}

# GRID
# A grid point takes a group where its window is free of macros at its
# centre and the placed logic fills at least the set share of its free area.
set pitch_x [ord::microns_to_dbu $spare_pitch_x]
set pitch_y [ord::microns_to_dbu $spare_pitch_y]
set points {}
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    if {[inside_box $x $y $macro_boxes]} continue
    set x0 [expr {$x - $pitch_x / 2}]
    set x1 [expr {$x + $pitch_x / 2}]
    set y0 [expr {$y - $pitch_y / 2}]
    set y1 [expr {$y + $pitch_y / 2}]
    set logic 0.0
    foreach cell $cells {
      lassign $cell cx cy area
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set logic [expr {$logic + $area}]
      }
    }
    set free [free_area $x0 $y0 $x1 $y1 $macro_boxes]
    if {$free > 0 && $logic / $free >= $spare_density} {
      lappend points [list $x $y]
    }
  }
}
set grid_groups [llength $points]

# REACH
# Every register of the scorer, the tester and the verdict queue must have
# a group within reach. A register beyond it gets a group at its own place.
proc nearest {x y points} {
  set best inf
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, hypot($x - $px, $y - $py))}]
  }
  return $best
}

set reach [ord::microns_to_dbu $spare_reach]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {^(u_scorer|u_tester|u_verdict)\.} $name]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] == 0} {
  error "no scorer, tester or verdict registers found"
}
foreach register $registers {
  lassign $register x y
  if {[nearest $x $y $points] > $reach} {
    lappend points [list $x $y]
  }
}
set worst 0.0
foreach register $registers {
  set worst [expr {max($worst, [nearest {*}$register $points])}]
}

# ROWS
proc row_at {block y} {
  set best NULL
  set distance inf
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {abs($row_y - $y) < $distance} {
      set distance [expr {abs($row_y - $y)}]
      set best $row
    }
  }
  return $best
}

# GROUPS
# The cells of a group are set side by side along one row, from the grid
# point, for the legalizer to settle.
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
foreach point $points {
  lassign $point x y
  set row [row_at $block $y]
  set row_y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set tie_net [odb::dbNet_create $block spare_${group}_tie]
  set cell_x $x
  set made {}
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [$master getWidth]}]
    dict set made $kind $inst
  }
  [[dict get $made tie] findITerm L] connect $tie_net
  foreach {kind master_name} $spare_kinds {
    set inst [dict get $made $kind]
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect $power_net }
        GROUND { $iterm connect $ground_net }
      }
    }
    if {$kind eq "tie"} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        continue
      }
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SE"} {
        $iterm connect $scan_enable
      } else {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}

set spare_cells [expr {$group * [llength $spare_kinds] / 2}]
puts [format "Spare groups: %d (%d on the grid, %d for reach), %d cells" $group $grid_groups \
  [expr {$group - $grid_groups}] $spare_cells]
puts [format "Spare reach: %.1f um at most from a scorer, tester or verdict register" \
  [ord::dbu_to_microns [expr {round($worst)}]]]
