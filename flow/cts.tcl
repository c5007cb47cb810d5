source flow/common.tcl
source flow/corners.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/4_scan.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_constraints constraints/hayange_dpp_flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDF*_SL SDFL* DHL* DLL*}
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
# The 1 GHz grade (SLVT_USED_ONLY) frees only the SLVT twins of the cells
# that the flow uses: with every SLVT cell freed, the route stage's setup
# repair of its first build swapped two buffers of a raster path for SLVT
# delay cells (HB3xp67, HB2xp67), which left that path at -213 ps.
if {[info exists ::env(SLVT_USED_ONLY)]} {
  set used_slvt {}
  foreach cell $slvt_cells {
    set name [get_property $cell name]
    if {![regexp {x1p|xp|^ICG|^DFF|^SDFL|^DHL|^DLL|^HB} $name]} {
      lappend used_slvt $cell
    }
  }
  set slvt_cells $used_slvt
}

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on
# M4 to M7, so M5 is the better estimate.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them far ahead of the flops. Their clock pins are taken off clk here
# and hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on clk"
    }
    $iterm disconnect
    lappend pins $iterm
  }
  lappend macro_pins [list $inst $pins]
}
puts "Macro clock pins off the tree: [llength $macro_pins] macros"

# OUTLYING FLOPS
# The tree builder puts the ungated flops on a register tree of their own,
# which it builds without sink clustering and with evenly filled groups at
# every level, so a group far from the rest hangs on a leaf placed among the
# others. Flops more than 100 um from the centre of all ungated flops are
# grouped by place, and each group gets a buffer at its centre before the
# tree is built. The builder then reaches that buffer through the top-level
# tree, as it reaches a clock gate.
set flops {}
set centre_x 0
set centre_y 0
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $iterm $x $y]
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $flops]}]
set centre_y [expr {$centre_y / [llength $flops]}]

# The 1 GHz grade groups every ungated flop this way (CLOCK_GROUP_DISTANCE
# of 0), so that no register tree of its own runs from the clock port
# through a chain of delay buffers: every group then shares the top-level
# tree's trunk with the clock gates, and paths between them get its common
# path credit.
set outlying_distance 100
if {[info exists ::env(CLOCK_GROUP_DISTANCE)]} {
  set outlying_distance $::env(CLOCK_GROUP_DISTANCE)
}
set group_span 30  ;# um across a group
set groups {}
foreach flop $flops {
  lassign $flop iterm x y
  if {[ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]] <= $outlying_distance} continue
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index 0] first_x first_y
    if {[ord::dbu_to_microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $group_span} {
      lset groups $index 1 end+1 $iterm
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $x $y] [list $iterm]]
  }
}

set group_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach group $groups {
  set iterms [lindex $group 1]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set buffer [odb::dbInst_create $block $group_master clock_group_buffer_$index]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_group_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet clk]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Clock group buffer [$buffer getName] for [llength $iterms] flops, first [[[lindex $iterms 0] getInst] getName]"
  incr index
}
detailed_placement

# TREE
# Non-default rules are left off, since repair_timing after a tree built
# with them can stop with ODB-0445.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# LEAF BUFFERS
# The builder leaves some leaf buffers far from their registers: in the
# 1 GHz grade's run 15, leaves of the rank's stage 5 and the scorer's stage
# 4 drove registers up to 62 um away from the edge of their cluster, and
# their clock pins saw 90 ps of slew at TT against the limit of 60. The
# grade (LEAF_CENTRE, in um) moves each leaf buffer whose registers' centre
# lies farther than that from it onto that centre, before anything else is
# measured on the tree.
if {[info exists ::env(LEAF_CENTRE)]} {
  set moved_leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sum_x 0
    set sum_y 0
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr registers
      }
    }
    if {$driver eq "" || !$registers || ![string match clkbuf_* [$driver getName]]} continue
    set centre_x [expr {$sum_x / $registers}]
    set centre_y [expr {$sum_y / $registers}]
    lassign [$driver getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] > $::env(LEAF_CENTRE)} {
      $driver setLocation $centre_x $centre_y
      incr moved_leaves
    }
  }
  detailed_placement
  puts "Leaf buffers moved to their registers' centre: $moved_leaves"
}

# LEAF SPLIT
# With LEAF_FARTHEST the grade bounds the farthest register from its leaf.
# A leaf beyond that, less 5 um for legalization, moves to the centre of its
# registers' box, and if that is not enough its registers are halved along
# the box's longer side, the second half on a new buffer beside the first.
# In run 19 one leaf of the tester's result gate reached 50.7 um.
if {[info exists ::env(LEAF_FARTHEST)]} {
  set split_limit [expr {$::env(LEAF_FARTHEST) - 5}]
  proc register_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [lsearch -inline -exact -index 1 [lmap iterm [$net getITerms] {list $iterm [$iterm getIoType]}] OUTPUT]
    if {$driver eq "" || ![string match BUF* [[[[lindex $driver 0] getInst] getMaster] getName]]} continue
    lappend queue $net
  }
  set splits 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} continue
    lassign [$driver getLocation] x y
    set farthest 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] register_x register_y
      set farthest [expr {max($farthest, abs($register_x - $x) + abs($register_y - $y))}]
    }
    if {[ord::dbu_to_microns $farthest] <= $split_limit} continue
    lassign [register_box $registers] x0 y0 x1 y1
    $driver setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    if {[ord::dbu_to_microns [expr {($x1 - $x0 + $y1 - $y0) / 2}]] <= $split_limit || [llength $registers] < 2} {
      puts "Leaf [$driver getName] moved to its registers' box centre"
      continue
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $registers {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set half [expr {[llength $ordered] / 2}]
    set second [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
    set first [lmap entry [lrange $ordered 0 $half-1] {lindex $entry 0}]
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_leaf_split_$splits]
    set split_net [odb::dbNet_create $block clock_leaf_split_$splits]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $split_net
    }
    lassign [register_box $second] x0 y0 x1 y1
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    lassign [register_box $first] x0 y0 x1 y1
    $driver setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    puts "Leaf [$driver getName] split, [llength $second] of its registers on [$buffer getName]"
    lappend queue $net $split_net
    incr splits
  }
  detailed_placement
  puts "Leaves split: $splits"
}
estimate_parasitics -placement

# LEAF DISTANCE
# A register group far from its clock buffer brings back the slew miss at
# the registers, so the stage stops on any group more than 50 um away. The
# 1 GHz grade allowed 60 um in run 17 (LEAF_LIMIT): its placement left a
# tester group at 53 um and one raster flop at 55 um, and sign-off's clock
# slew limit and the own clock check judged their slew. It now checks every
# register against LEAF_FARTHEST instead.
if {[info exists ::env(LEAF_FARTHEST)]} {
  source flow/leaf_farthest.tcl
} else {
  set leaf_limit 50
  if {[info exists ::env(LEAF_LIMIT)]} {
    set leaf_limit $::env(LEAF_LIMIT)
  }
  set far_groups {}
  set clock_nets 0
  foreach net [$block getNets] {
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
      } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
    if {![llength $registers]} continue
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "clock net [$net getName] of [llength $registers] registers has no buffer driving it"
    }
    incr clock_nets
    set x 0
    set y 0
    foreach inst $registers {
      lassign [$inst getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($x / [llength $registers] - $driver_x) + abs($y / [llength $registers] - $driver_y)}]]
    if {$distance > $leaf_limit} {
      lappend far_groups [format "%s, %d registers %.1f um from %s" [$net getName] [llength $registers] $distance [$driver getName]]
    }
  }
  if {!$clock_nets} {
    error "no register clock nets found"
  }
  if {[llength $far_groups]} {
    error "register groups more than $leaf_limit um from their clock buffer:\n[join $far_groups \n]"
  }
}

# REGISTER ARRIVALS
proc register_mean {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
lassign [register_mean] mean first last
puts [format "Register clock arrival at the slow corner: mean %.1f ps, %.1f to %.1f ps" $mean $first $last]

# TREE TAPS
# Every buffer output on the ungated part of the tree, with its place and
# its arrival at the slow corner.
set taps {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue  ;# dummy load
    lassign [$inst getLocation] x y
    lappend taps [list $output $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    lappend queue $output
  }
}
puts [format "Tree taps: %d, arrivals %.1f to %.1f ps" [llength $taps] [tcl::mathfunc::min {*}[lmap tap $taps {lindex $tap 3}]] [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 3}]]]

# SRAM CLOCK
# Each macro gets a buffer of its own, fed from the tap that puts its clock
# pins a lead ahead of the register mean. The lead is kept between 100 and
# 200 ps at the slow corner, so it stays above the 50 ps of macro hold at
# the fast corner, where the tree buffers are 0.57 times as slow. The wire
# to the tap is only known once the buffer is placed, and a new load moves
# its neighbours on the tap, so the macro furthest outside that window gets
# a new tap, one macro a round, and never a tap that it had before.
# The 1 GHz grade sets its own target and window (SRAM_LEAD), nearer the
# least lead that fast-corner hold needs, since every macro input loses it.
set lead 140
set lead_window {100 200}
if {[info exists ::env(SRAM_LEAD)]} {
  lassign [split $::env(SRAM_LEAD) :] lead window_low window_high
  set lead_window [list $window_low $window_high]
}
proc nearest_tap {taps arrival x y {used {}}} {
  set best {}
  set best_cost 1e30
  foreach tap $taps {
    if {[lindex $tap 0] in $used} continue
    set distance [ord::dbu_to_microns [expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}]]
    set cost [expr {abs([lindex $tap 3] - $arrival) + 0.3 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# UNGATED GROUPS
# The builder reaches a group buffer as it reaches a clock gate, on a leaf
# of the top-level tree, and balances that leaf with the gates' inputs. The
# group buffer's flops then come one buffer and its wires later than the
# gated flops, and in the 1 GHz grade's first tree they came up to 90 ps
# after the register mean, among them the raster's bin_step, which
# launches into the earliest-clocked setup stage (runs/fast_grade.rst). The
# grade (GROUP_LEAD, LEAD:HALF in ps) moves each group buffer to the tap that
# puts its flops' mean arrival LEAD ahead of the register mean, within HALF
# either side, never to a tap that it had before.
if {[info exists ::env(GROUP_LEAD)]} {
  lassign [split $::env(GROUP_LEAD) :] group_lead group_half
  # The builder may put buffers under a group buffer: its flops are found
  # through them, and none of its nets may become its tap.
  proc group_subtree {net} {
    set nets {}
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend nets [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        } else {
          lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    return [list $nets $sinks]
  }
  set group_list {}
  set group_nets {}
  foreach inst [$block getInsts] {
    if {![string match clock_group_buffer_* [$inst getName]]} continue
    lassign [group_subtree [[$inst findITerm Y] getNet]] nets clock_pins
    lappend group_nets {*}$nets
    lappend group_list [list $inst [[$inst findITerm A] getNet] $clock_pins]
  }
  # PORT REGISTERS
  # Sign-off holds registers on port paths within 5% of the period (50 ps)
  # of the register mean. In run 15 the scan chains' ends, which the
  # stitching takes near the scan pins from the depth write registers,
  # came 51 to 73 ps early under the raster's depth gate. With
  # GATE_PORT_BALANCE the grade also moves each clock gate whose subtree
  # holds port registers, like a group, by those registers' mean arrival.
  if {[info exists ::env(GATE_PORT_BALANCE)]} {
    set data_inputs [get_ports {tiler_* verdict_ready scan_in*}]
    set data_outputs [get_ports {tiler_ready verdict_valid verdict_data* scan_out*}]
    set port_registers [dict create]
    foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      regexp {^(.*)/[^/]+$} [get_full_name [get_property $path endpoint]] -> name
      dict set port_registers $name 1
    }
    foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      regexp {^(.*)/[^/]+$} [get_full_name [get_property $path startpoint]] -> name
      dict set port_registers $name 1
    }
    puts "Port registers: [dict size $port_registers]"
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      lassign [group_subtree [[$inst findITerm GCLK] getNet]] nets clock_pins
      set pins {}
      foreach pin $clock_pins {
        regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name
        if {[dict exists $port_registers $name]} {
          lappend pins $pin
        }
      }
      if {[llength $pins]} {
        puts "Clock gate [$inst getName]: [llength $pins] port registers"
        lappend group_list [list $inst [[$inst findITerm CLK] getNet] $pins]
      }
    }
  }
  set group_taps {}
  foreach tap $taps {
    if {[[lindex $tap 0] getName] ni $group_nets} {
      lappend group_taps $tap
    }
  }
  set kept {}
  foreach entry $group_list {
    set input_name [[lindex $entry 1] getName]
    if {[string match ICG* [[[lindex $entry 0] getMaster] getName]] && \
        ![llength [lsearch -all -inline -exact [lmap tap $group_taps {[lindex $tap 0] getName}] $input_name]]} {
      puts "Clock gate [[lindex $entry 0] getName] is not on a tap of the tree and stays"
      continue
    }
    lappend kept $entry
  }
  set group_list $kept
  for {set index 0} {$index < [llength $group_list]} {incr index} {
    set input_net [lindex $group_list $index 1]
    set tap {}
    foreach candidate $group_taps {
      if {[[lindex $candidate 0] getName] eq [$input_net getName]} {
        set tap $candidate
      }
    }
    if {$tap eq ""} {
      error "[[lindex $group_list $index 0] getName] is not on a tap of the tree"
    }
    lset group_list $index 1 $tap
  }
  # A tap's wire adds about 0.002 ps/um^2 (M5, 19 ohm and 0.2 fF a um) and
  # 0.06 ps/um (the tree buffer's drive) to the group buffer's input. Each
  # round measures every group, and the one furthest outside the window
  # keeps the rest of its delay (its buffer and its own wires, as measured
  # on the last tap within 30 um) and moves to the untried tap within 60 um
  # (or, with none there, anywhere) whose arrival with that model comes
  # nearest the target. One group moves a round, since a new load moves its
  # neighbours on the tap. Taps come in levels of the tree, so a group may
  # find none inside the window: after the rounds each group goes back to
  # the tap on which it came nearest the target, and the stage stops only
  # if a group's flops then come more than 10 ps after the register mean.
  # Groups of spare flops alone, which carry no functional path, are left
  # where the builder put them.
  proc tap_wire {tap x y} {
    set distance [ord::dbu_to_microns [expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}]]
    return [expr {0.002 * $distance * $distance + 0.06 * $distance}]
  }
  proc tap_distance {tap x y} {
    return [ord::dbu_to_microns [expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}]]
  }
  proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  proc group_arrival {clock_pins} {
    set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set functional_groups {}
  foreach group $group_list {
    lassign $group buffer tap clock_pins
    set pins [lsearch -all -inline -not -glob [lmap pin $clock_pins {get_full_name $pin}] spare_*]
    if {[llength $pins]} {
      lappend functional_groups [list $buffer $tap [get_pins $pins]]
    }
  }
  puts "Ungated groups: [llength $group_list], [llength $functional_groups] with functional flops"
  set group_list $functional_groups
  set tried [dict create]
  set own [dict create]
  set best [dict create]
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set target [expr {[lindex [register_mean] 0] - $group_lead}]
    set worst -1
    set worst_miss 0
    for {set index 0} {$index < [llength $group_list]} {incr index} {
      lassign [lindex $group_list $index] buffer tap clock_pins
      set arrival [group_arrival $clock_pins]
      set miss [expr {abs($arrival - $target)}]
      if {![dict exists $best $buffer] || $miss < [lindex [dict get $best $buffer] 1]} {
        dict set best $buffer [list $tap $miss]
      }
      lassign [$buffer getLocation] x y
      if {[tap_distance $tap $x $y] <= 30 || ![dict exists $own $buffer]} {
        dict set own $buffer [expr {$arrival - [lindex $tap 3] - [tap_wire $tap $x $y]}]
      }
      if {$miss - $group_half > $worst_miss} {
        set worst $index
        set worst_miss [expr {$miss - $group_half}]
        set worst_arrival $arrival
      }
    }
    if {$worst < 0} break
    lassign [lindex $group_list $worst] buffer tap
    lassign [$buffer getLocation] x y
    dict lappend tried $buffer [lindex $tap 0]
    set choice {}
    foreach reach {60 1e9} {
      set choice_miss 1e30
      foreach candidate $group_taps {
        if {[lindex $candidate 0] in [dict get $tried $buffer]} continue
        if {[tap_distance $candidate $x $y] > $reach} continue
        set miss [expr {abs([lindex $candidate 3] + [tap_wire $candidate $x $y] + [dict get $own $buffer] - $target)}]
        if {$miss < $choice_miss} {
          set choice $candidate
          set choice_miss $miss
        }
      }
      if {$choice ne ""} break
    }
    if {$choice eq ""} break
    puts [format "Group round %d: %s flops at %.1f ps against %.1f, new tap with arrival %.1f ps, %.1f ps expected" \
      $round [$buffer getName] $worst_arrival $target [lindex $choice 3] \
      [expr {[lindex $choice 3] + [tap_wire $choice $x $y] + [dict get $own $buffer]}]]
    set input [clock_input $buffer]
    $input disconnect
    $input connect [lindex $choice 0]
    lset group_list $worst 1 $choice
  }
  # Each group on the tap where it came nearest the target.
  for {set index 0} {$index < [llength $group_list]} {incr index} {
    lassign [lindex $group_list $index] buffer tap
    set best_tap [lindex [dict get $best $buffer] 0]
    if {[lindex $best_tap 0] ne [lindex $tap 0]} {
      set input [clock_input $buffer]
      $input disconnect
      $input connect [lindex $best_tap 0]
      lset group_list $index 1 $best_tap
    }
  }
  estimate_parasitics -placement
  set mean [lindex [register_mean] 0]
  set late {}
  foreach group $group_list {
    lassign $group buffer tap clock_pins
    set arrival [group_arrival $clock_pins]
    puts [format "Group %s: %d flops at %.1f ps, %.1f ps from the register mean" [$buffer getName] [llength $clock_pins] $arrival [expr {$arrival - $mean}]]
    if {$arrival > $mean + 10} {
      lappend late [$buffer getName]
    }
  }
  if {[llength $late]} {
    error "clock groups more than 10 ps after the register mean: $late"
  }
  lassign [register_mean] mean first last
  puts [format "Register clock arrival with the groups moved: mean %.1f ps, %.1f to %.1f ps" $mean $first $last]
}

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set sram_buffers {}
set used [dict create]
set index 0
foreach entry $macro_pins {
  lassign $entry inst pins
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tap [nearest_tap $taps [expr {$mean - $lead - 25}] $pin_x $pin_y]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lappend sram_buffers [list $buffer $tap [$inst getName]/[[$pin getMTerm] getName]]
  incr index
}

# The buffers sit on the macro edges until detailed placement moves them
# into the rows.
detailed_placement

set low [lindex $lead_window 0]
set high [lindex $lead_window 1]
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set mean [lindex [register_mean] 0]
  set worst -1
  set worst_miss 0
  for {set index 0} {$index < [llength $sram_buffers]} {incr index} {
    set pin [lindex $sram_buffers $index 2]
    set pin_lead [expr {$mean - [get_property [get_pins $pin] arrival_max_rise]}]
    set miss [expr {max($low - $pin_lead, $pin_lead - $high)}]
    if {$miss > $worst_miss} {
      set worst $index
      set worst_miss $miss
      set worst_lead $pin_lead
    }
  }
  if {$worst < 0} break
  lassign [lindex $sram_buffers $worst] buffer tap pin
  dict lappend used $buffer [lindex $tap 0]
  lassign [$buffer getLocation] x y
  set tap [nearest_tap $taps [expr {[lindex $tap 3] - ($lead - $worst_lead)}] $x $y [dict get $used $buffer]]
  if {$tap eq ""} {
    error "no tap left for $pin"
  }
  puts [format "Round %d: lead %.1f ps at %s, new tap with arrival %.1f ps" $round $worst_lead $pin [lindex $tap 3]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $tap 0]
  lset sram_buffers $worst 1 $tap
}
if {$worst >= 0} {
  error "SRAM clock leads still outside $low to $high ps after $round rounds"
}
lassign [register_mean] mean first last
puts [format "Register clock arrival at the slow corner: mean %.1f ps, %.1f to %.1f ps" $mean $first $last]
foreach entry $sram_buffers {
  puts [format "SRAM clock lead at the slow corner: %6.1f ps  %s" \
    [expr {$mean - [get_property [get_pins [lindex $entry 2]] arrival_max_rise]}] [lindex $entry 2]]
}

if {[info exists ::env(CLOCK_BALANCE)]} {
  source flow/clock_balance.tcl
}

# ROOT DELAY
# A trial for review row P7 (CLOCK_ROOT_DELAY=DELAY:LOW:HIGH in ps at SS,
# unset in every level): the balanced tree brought the latest registers
# 64 ps earlier, so the timing model's max_clock_tree_path fell 54 ps under
# release 1.2's. Once the tree is balanced, buffers between the clk port and
# the root buffer make every register at least DELAY later, and the SRAM
# buffers then move to earlier taps until every lead lies between LOW and
# HIGH, so that the SRAM clock pins, which give min_clock_tree_path, move
# less than the registers.
if {[info exists ::env(CLOCK_ROOT_DELAY)]} {
  lassign [split $::env(CLOCK_ROOT_DELAY) :] root_delay root_low root_high
  set root_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set port_net [$block findNet clk]
  set root_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend root_loads $iterm
    }
  }
  if {[llength $root_loads] != 1} {
    error "clk drives [llength $root_loads] pins, not the root buffer alone"
  }
  lassign [[lindex $root_loads 0] getInst] root
  lassign [$root getLocation] root_x root_y
  estimate_parasitics -placement
  lassign [register_mean] mean first last
  set start_mean $mean
  set start_skew [expr {$last - $first}]
  set index 0
  while {$mean - $start_mean < $root_delay} {
    if {$index >= 8} {
      error "8 root delay buffers give [format %.1f [expr {$mean - $start_mean}]] ps"
    }
    set buffer [odb::dbInst_create $block $root_master clock_root_delay_$index]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_root_delay_net_$index]
    $net setSigType CLOCK
    foreach iterm $root_loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set root_loads [list [$buffer findITerm A]]
    incr index
    detailed_placement
    estimate_parasitics -placement
    lassign [register_mean] mean first last
    puts [format "Root delay buffers %d: register mean %.1f ps, %.1f ps later, skew %.1f ps (%.1f before)" \
      $index $mean [expr {$mean - $start_mean}] [expr {$last - $first}] $start_skew]
  }

  # The taps again, with their new arrivals, and each SRAM buffer's pin.
  set taps {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_buffer_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend taps [list $output $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
      lappend queue $output
    }
  }
  set retap {}
  foreach entry $sram_buffers {
    lassign $entry buffer tap pin
    set tap [tap_entry [[$buffer findITerm A] getNet]]
    lappend retap [list $buffer $tap $pin]
  }
  set used [dict create]
  for {set round 0} {$round < 80} {incr round} {
    estimate_parasitics -placement
    set mean [lindex [register_mean] 0]
    set worst -1
    set worst_miss 0
    for {set index 0} {$index < [llength $retap]} {incr index} {
      set pin [lindex $retap $index 2]
      set pin_lead [expr {$mean - [get_property [get_pins $pin] arrival_max_rise]}]
      set miss [expr {max($root_low - $pin_lead, $pin_lead - $root_high)}]
      if {$miss > $worst_miss} {
        set worst $index
        set worst_miss $miss
        set worst_lead $pin_lead
      }
    }
    if {$worst < 0} break
    lassign [lindex $retap $worst] buffer tap pin
    dict lappend used $buffer [lindex $tap 0]
    lassign [$buffer getLocation] x y
    set goal [expr {($root_low + $root_high) / 2.0}]
    set tap [nearest_tap $taps [expr {[get_property [get_pins [$buffer getName]/A] arrival_max_rise] - ($goal - $worst_lead)}] $x $y [dict get $used $buffer]]
    if {$tap eq ""} {
      error "no tap left for $pin"
    }
    puts [format "Root delay SRAM round %d: lead %.1f ps at %s, new tap with arrival %.1f ps" $round $worst_lead $pin [lindex $tap 3]]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $tap 0]
    lset retap $worst 1 $tap
  }
  if {$worst >= 0} {
    error "SRAM clock leads still outside $root_low to $root_high ps after $round rounds of the root delay"
  }
  lassign [register_mean] mean first last
  puts [format "Register clock arrival with the root delay: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $mean $first $last [expr {$last - $first}]]
  foreach entry $retap {
    puts [format "SRAM clock lead with the root delay: %6.1f ps  %s" \
      [expr {$mean - [get_property [get_pins [lindex $entry 2]] arrival_max_rise]}] [lindex $entry 2]]
  }
}

# CONSTRAINTS
# Read again with the tree built, so that clocks are propagated and the
# port budgets count from the new register mean.
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_flow.sdc

# REPAIR
# Setup and hold are repaired at both corners together. Delay cells are
# freed for hold only, where they take fewer cells than buffers. The hold
# margin of 15 ps covers extraction, which read fast-corner hold up to 9 ps
# worse than the placement and global-route estimates. The 1 GHz grade keeps
# its setup margin in the hold repair too, so that hold delay cells stay off
# its near-critical paths: in its first tree one on verdict_ready's path
# took 86 ps at SS.
estimate_parasitics -placement
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100 -max_passes 20 {*}[setup_margin CTS_SETUP_MARGIN]
set_dont_use $slvt_cells
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 {*}[setup_margin CTS_SETUP_MARGIN]
set_dont_use $delay_cells

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros

# FARTHEST REGISTER AGAIN
# The balancing loop rehangs registers and adds leaves, so the grade checks
# every register against LEAF_FARTHEST once more on the final tree.
if {[info exists ::env(LEAF_FARTHEST)]} {
  source flow/leaf_farthest.tcl
}

estimate_parasitics -placement
report_stage 5_cts

write_db $flow_dir/5_cts.odb
