# MACRO QUERY
# Returns {index instance ...} for one macro group, with the index taken
# from the hierarchical name (slot and half, block row and half, or bank).
proc find_macros {group} {
  switch $group {
    score    { set master fakeregfile_128x64; set count 4 }
    occluder { set master fakeram_256x128; set count 8 }
    depth    { set master fakeram_256x64; set count 8 }
    default  { error "unknown macro group $group" }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    switch $group {
      score {
        if {![regexp {gen_bank\[(\d+)\]} $name -> bank] && ![regexp {u_bank(\d+)} $name -> bank]} {
          error "$master instance $name has no bank index"
        }
        set index $bank
      }
      occluder {
        if {![regexp {gen_slot\[(\d+)\].*gen_half\[(\d+)\]} $name -> slot half]} {
          error "$master instance $name has no slot and half index"
        }
        set index [expr {2 * $slot + $half}]
      }
      depth {
        if {![regexp {gen_row\[(\d+)\].*gen_half\[(\d+)\]} $name -> row half]} {
          error "$master instance $name has no row and half index"
        }
        set index [expr {2 * $row + $half}]
      }
    }
    if {[dict exists $found $index]} {
      error "$master instances [[dict get $found $index] getName] and $name share index $index"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    error "expected $count $master instances, found [dict size $found]"
  }
  foreach index [lsort -integer [dict keys $found]] {
    puts [format "%-9s %2d %s" $group $index [[dict get $found $index] getName]]
  }
  return $found
}

# CONSTRAINTS
# A constraint that names nothing only warns in OpenSTA, so every warning
# while the SDC is read stops the flow, and so does any finding of
# check_setup (unconstrained endpoints, missing port delays, loops).
proc read_constraints {sdc {check 1}} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:\[WARNING STA-\d+\]|Warning:).*$} $log]
  if {[llength $warnings]} {
    error "reading $sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
  if {!$check} {
    return
  }
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup is not clean after $sdc"
  }
}

# MACRO LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set grid [[$block getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[string match *R90* $orient] || [string match *R270* $orient]} {
      lappend errors "$name is rotated ($orient)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend errors "$name is off the placement grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $errors]} {
    error "illegal macros:\n[join $errors \n]"
  }
  puts "Macros: [llength $macros] legal"
}

# SUPPLY CONNECTIONS
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on VDD or VSS, for example [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# SETUP MARGIN
# The 1 GHz grade repairs setup to a margin at placement, after the tree and
# at global route (PLACE_, CTS_ and ROUTE_SETUP_MARGIN, in ps), which covers
# what the later stages take. Returns repair_timing's arguments: none where
# the level sets no margin.
proc setup_margin {name} {
  if {[info exists ::env($name)]} {
    return [list -setup_margin $::env($name)]
  }
  return {}
}
