source flow/common.tcl
source flow/corners.tcl
source flow/reroute.tcl
set_thread_count 8
set eco_dir $::env(ECO_FLOW_DIR)
set metal_dir $::env(METAL_FLOW_DIR)
set report_dir $metal_dir/reports
file mkdir $report_dir
set start_db $eco_dir/8_eco.odb
if {[info exists ::env(START_DB)]} {
  set start_db $::env(START_DB)
}

read_db $start_db
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_flow.sdc
set block [ord::get_db_block]
if {[info exists ::env(START_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(START_SPEF)
  }
}

# NETLIST QUERIES
proc find_cell {name pattern} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "$name is a [[$inst getMaster] getName], expected $pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# The cell that drives a net, through any repair buffers and delay cells.
proc driver {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return NULL
    }
    set inst [$output getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# The loads of a net, through any repair buffers and delay cells.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[loads [pin_net $inst Y]]
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

proc only {list what} {
  if {[llength $list] != 1} {
    error "expected one $what, found [llength $list]: $list"
  }
  return [lindex $list 0]
}

# SLACK
proc pin_slacks {label pins} {
  foreach pin $pins {
    set line [format "%-7s %-45s" $label $pin]
    foreach corner $::corners {
      foreach min_max {max min} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $min_max -corner $corner]
        if {[llength $paths] == 0} {
          error "no $min_max path through $pin at $corner"
        }
        append line [format " %8.1f" [get_property [lindex $paths 0] slack]]
      }
    }
    puts "Slack $line"
  }
}

# The routed database is timed again at the same pins, with its own
# extracted parasitics.
if {[info exists ::env(AFTER)]} {
  set channel [open $report_dir/9_metal_taps.txt]
  set pins [read -nonewline $channel]
  close $channel
  puts "Slack columns: setup and hold at [join $corners {, }], ps"
  pin_slacks after $pins
  exit
}

# TAP POINTS
# Read from the pass-state logic of the discard netlist. Each is found from
# named registers, so that resizing and buffering by the flow do not lose it.
set map_valid [find_cell {map_valid$_SDFFE_PP0P_} SDFH*]
set eligible [find_cell {u_tester.stage1_eligible$_DFF_P_} SDFH*]
# Bus registers keep escaped brackets in their names.
set opcode [lmap bit {0 1 2 3} {find_cell "u_control.opcode\\\[$bit\\\]\$_DFF_P_" SDFH*}]
set count_low [find_cell {u_control.packet_count\[0\]$_DFF_P_} SDFH*]
set opcode_n [lmap inst $opcode {pin_net $inst QN}]

# The edge-1 eligibility is an AND of DEPTH_TEST, map-valid and the bin
# compare. Map-valid enters it through an inverter of the register's QN.
set eligible_gate [driver [pin_net $eligible D]]
if {![string match AND* [[$eligible_gate getMaster] getName]]} {
  error "stage1_eligible is driven by [[$eligible_gate getMaster] getName]"
}
set eligible_pin {}
dict for {pin net} [input_nets $eligible_gate] {
  set inst [driver $net]
  if {$inst ne "NULL" && [string match INV* [[$inst getMaster] getName]] && [driver [pin_net $inst A]] eq $map_valid} {
    lappend eligible_pin $pin
  }
}
set eligible_pin [only $eligible_pin "map-valid input of [$eligible_gate getName]"]
set map_valid_net [pin_net $eligible_gate $eligible_pin]

# Map-valid's next state is (hold | set) & keep, where keep is reset_n and
# not BUILD_BEGIN, the term that also clears NO_CULL.
set map_valid_gate [driver [pin_net $map_valid D]]
if {![string match OA21* [[$map_valid_gate getMaster] getName]]} {
  error "map_valid is driven by [[$map_valid_gate getMaster] getName]"
}
set keep_net [pin_net $map_valid_gate B]

# Opcode decode: take & !opcode[3] & !opcode[2] & opcode[1], which with
# opcode[0] is TEST_BEGIN taking effect.
set decode_high {}
foreach load [loads [lindex $opcode_n 2]] {
  lassign $load inst pin
  if {![string match AND2* [[$inst getMaster] getName]]} continue
  dict for {other net} [input_nets $inst] {
    set source [driver $net]
    if {$other ne $pin && $source ne "NULL" && [string match INV* [[$source getMaster] getName]] \
        && [driver [pin_net $source A]] eq [lindex $opcode 1]} {
      lappend decode_high $inst
    }
  }
}
set decode_high [only $decode_high "AND2 of !opcode\[2\] and opcode\[1\]"]
set decode {}
foreach load [loads [pin_net $decode_high Y]] {
  lassign $load inst pin
  if {![string match AND2* [[$inst getMaster] getName]]} continue
  dict for {other net} [input_nets $inst] {
    set source [driver $net]
    if {$other eq $pin || $source eq "NULL" || ![string match AND3* [[$source getMaster] getName]]} continue
    if {[lindex $opcode 3] in [lmap net [dict values [input_nets $source]] {driver $net}]} {
      lappend decode $inst
    }
  }
}
set decode [only $decode "AND2 of take, !opcode\[3\] and the high opcode decode"]
set decode_net [pin_net $decode Y]
foreach {name net} [list map-valid $map_valid_net keep $keep_net decode $decode_net] {
  puts "Tap $name: [$net getName] from [[driver $net] getName]"
}

set tap_pins [list [$eligible_gate getName]/$eligible_pin [$map_valid_gate getName]/B [$decode getName]/Y \
  [$eligible getName]/D]
puts "Slack columns: setup and hold at [join $corners {, }], ps"
pin_slacks before $tap_pins
if {[info exists ::env(PROBE)]} {
  exit
}

# SPARE GROUPS
# A group's cell is free while its output drives nothing, and its flop
# while D is still tied.
proc group_cells {group} {
  set cells {}
  foreach kind {inv0 inv1 nand0 nand1 nor0 nor1 aoi oai mux buf delay flop tie} {
    set inst [$::block findInst spare_${group}_$kind]
    if {$inst ne "NULL"} {
      dict set cells $kind $inst
    }
  }
  return $cells
}

proc is_free {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [string match spare_*_low [[pin_net $inst D] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest group to a point whose named cells are all free.
proc nearest_group {x y kinds skip} {
  set best {}
  set best_distance inf
  for {set group 0} {1} {incr group} {
    set cells [group_cells $group]
    if {[dict size $cells] == 0} break
    if {$group in $skip} continue
    set free 1
    foreach kind $kinds {
      if {![dict exists $cells $kind] || ![is_free [dict get $cells $kind]]} {
        set free 0
      }
    }
    if {!$free} continue
    lassign [centre [dict get $cells flop]] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare group with free $kinds"
  }
  puts [format "Spare group %d for %s, %.1f um away" $best $kinds [ord::dbu_to_microns [expr {round($best_distance)}]]]
  return $best
}

# The no-cull register and its next state sit by the control's taps, and
# the eligibility gate by the tester's.
set x 0
set y 0
set taps [list [driver $decode_net] $map_valid_gate $count_low [lindex $opcode 0]]
foreach inst $taps {
  lassign [centre $inst] cx cy
  set x [expr {$x + $cx / double([llength $taps])}]
  set y [expr {$y + $cy / double([llength $taps])}]
}
set control_group [nearest_group $x $y {inv0 inv1 nand0 oai mux flop} {}]
lassign [centre $eligible_gate] x y
set tester_group [nearest_group $x $y {mux} [list $control_group]]
set control [group_cells $control_group]
set tester [group_cells $tester_group]

# EDITS
set start_pins [snapshot_nets $block]
set start_cells [llength [$block getInsts]]
set used [list {*}[lmap kind {inv0 inv1 nand0 oai mux flop} {dict get $control $kind}] [dict get $tester mux]]
foreach inst $used {
  $inst setDoNotTouch 0
}
foreach tie [list [pin_net [dict get $control tie] L] [pin_net [dict get $tester tie] L]] {
  $tie setDoNotTouch 0
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  return [odb::dbNet_create $::block metal_eco_$name]
}

# NO_CULL, next state
#   test_begin = decode & opcode[0]
#   no_cull    = keep & (test_begin ? packet_count[0] : no_cull)
# AO22 with its second pair tied is the final AND.
set flop [dict get $control flop]
set flop_n [pin_net $flop QN]
set opcode_low [new_net opcode_low]
set test_begin_n [new_net test_begin_n]
set test_begin [new_net test_begin]
set hold [new_net no_cull_hold]
set next [new_net no_cull_next]
wire [dict get $control inv0] A [lindex $opcode_n 0]
wire [dict get $control inv0] Y $opcode_low
wire [dict get $control nand0] A $decode_net
wire [dict get $control nand0] B $opcode_low
wire [dict get $control nand0] Y $test_begin_n
wire [dict get $control inv1] A $test_begin_n
wire [dict get $control inv1] Y $test_begin
wire [dict get $control oai] A1 $test_begin_n
wire [dict get $control oai] A2 [pin_net $count_low QN]
wire [dict get $control oai] B1 $test_begin
wire [dict get $control oai] B2 $flop_n
wire [dict get $control oai] Y $hold
wire [dict get $control mux] A1 $keep_net
wire [dict get $control mux] A2 $hold
wire [dict get $control mux] Y $next
wire $flop D $next

# Eligibility: map-valid & !no_cull into the edge-1 AND.
set cull_enable [new_net cull_enable]
wire [dict get $tester mux] A1 $map_valid_net
wire [dict get $tester mux] A2 $flop_n
wire [dict get $tester mux] Y $cull_enable
wire $eligible_gate $eligible_pin $cull_enable

foreach inst $used {
  if {$inst ne $flop} {
    $inst setDoNotTouch 1
  }
}
foreach tie [list [pin_net [dict get $control tie] L] [pin_net [dict get $tester tie] L]] {
  $tie setDoNotTouch 1
}
puts "Spare cells used: [join [lmap inst $used {$inst getName}] {, }]"
if {[llength [$block getInsts]] != $start_cells} {
  error "the cell count changed from $start_cells to [llength [$block getInsts]]"
}

set channel [open $report_dir/9_metal_taps.txt w]
puts $channel [concat $tap_pins [$flop getName]/D]
close $channel

if {[info exists ::env(DRY)]} {
  exit
}

# REROUTE
# Only the nets whose pins changed are routed again, and the fill stays.
# Freeing the held nets over the used spares' pins took up eight clock nets,
# so the spares' pins are left to the router's own access and to the rounds
# that free the nets its check names. With the signal layers narrowed to
# M2-M4 the router stopped on the clock root, whose port is on M5
# (DRT-0415), so the stage's layers stand.
reroute_changed $block $start_pins $report_dir/9_metal $metal_dir/9_metal.odb \
  [dict create env {KEEP_FILL=1}]
