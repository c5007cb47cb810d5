# CLOCK BALANCE
# Read by flow/cts.tcl with CLOCK_BALANCE set (LEAD:HALF:SPREAD in ps, SRAM
# window BALANCE_SRAM_LEAD as TARGET:LOW:HIGH), once the SRAM buffers hang
# on the tree. Every group buffer, clock gate and SRAM buffer is a mover on
# the ungated tree, and every leaf buffer under a gate or group buffer is a
# mover inside that subtree. The state is read from the database, so the
# same loop runs on any built tree.
lassign [split $::env(CLOCK_BALANCE) :] balance_lead balance_half balance_spread
lassign [split $::env(BALANCE_SRAM_LEAD) :] sram_target sram_low sram_high
set block [ord::get_db_block]

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc subtree_of {net} {
  set root $net
  set nets {}
  set leaves {}
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    set own 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
          incr buffers
        }
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]/CLK
        incr own
      }
    }
    set driver [driver_of $net]
    if {$own && !$buffers && $net ne $root && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return [list $nets $leaves $registers]
}

proc tap_entry {net} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  return [list $net $x $y [$inst getName]/[[$driver getMTerm] getName]]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc arrivals_of {pins} {
  return [lmap pin $pins {pin_arrival $pin}]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc balance_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

proc balance_wire {tap inst} {
  lassign [$inst getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}]]
  return [list $distance [expr {0.002 * $distance * $distance + 0.06 * $distance}]]
}

# MOVERS
# Each mover: instance, kind (group, gate, sram or leaf), the clock pins it
# is judged by, and the subtree whose taps it may take (top for the ungated
# tree). Leaves of a subtree are judged by their registers against the
# subtree's register mean.
set movers {}
set subtrees [dict create]
set inner_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[string match clock_group_buffer_* $name]} {
    set kind group
    set output [[$inst findITerm Y] getNet]
  } elseif {[string match sram_clock_buffer_* $name]} {
    set output [[$inst findITerm Y] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lappend movers [list $inst sram $pins top]
    lappend inner_nets [$output getName]
    continue
  } else {
    continue
  }
  if {$output eq "NULL"} continue
  lassign [subtree_of $output] nets leaves registers
  if {![llength $registers]} continue
  lappend movers [list $inst $kind $registers top]
  lappend inner_nets {*}[lmap net $nets {$net getName}]
  dict set subtrees $name [lmap net $nets {tap_entry $net}]
  if {[llength $leaves] < 2} continue
  foreach leaf $leaves {
    set pins {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [is_register $sink]} {
        lappend pins [$sink getName]/CLK
      }
    }
    lappend movers [list $leaf leaf $pins $name]
  }
}

# Ungated taps: every buffer output from the clock port that lies under no
# mover.
set top_taps {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getName] in $inner_nets} continue
    lappend top_taps [tap_entry $output]
    lappend queue $output
  }
}
dict set subtrees top $top_taps
set counts [dict create]
foreach mover $movers {
  dict incr counts [lindex $mover 1]
}
puts "Balance movers: [dict get $counts gate] gates, [dict get $counts group] groups, [dict get $counts sram] SRAM buffers, [dict get $counts leaf] leaves; [llength $top_taps] ungated taps"

# The miss of a mover is how far its arrival lies outside its window, and
# its goal the arrival that would centre it there.
proc mover_miss {mover mean subtree_means} {
  global balance_lead balance_half balance_spread sram_target sram_low sram_high
  lassign $mover inst kind pins subtree
  set arrivals [arrivals_of $pins]
  set arrival [mean_of $arrivals]
  switch $kind {
    sram {
      set least [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}]
      set most [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
      set miss [expr {max($sram_low - $least, $most - $sram_high)}]
      set goal [expr {$mean - $sram_target}]
    }
    leaf {
      set centre [dict get $subtree_means $subtree]
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      set miss [expr {max($centre - $balance_spread / 2.0 - $first, $last - $centre - $balance_spread / 2.0)}]
      set goal [expr {$arrival + $centre - ($first + $last) / 2.0}]
    }
    default {
      set goal [expr {$mean - $balance_lead}]
      set miss [expr {abs($arrival - $goal) - $balance_half}]
    }
  }
  return [list $miss $arrival $goal]
}

proc balance_move {mover miss arrival goal round {reaches {60 1e9}}} {
  global tried busy stuck subtrees
  lassign $mover inst kind pins subtree
  set input [balance_input $inst]
  set input_net [$input getNet]
  dict lappend tried $inst [$input_net getName]
  set own [expr {$arrival - [pin_arrival [$inst getName]/[[$input getMTerm] getName]]}]
  set choice {}
  foreach reach $reaches {
    set choice_miss [expr {abs($arrival - $goal) - 2}]
    foreach tap [dict get $subtrees $subtree] {
      set net [lindex $tap 0]
      if {[$net getName] in [dict get $tried $inst] || [$net getName] in $busy} continue
      if {$kind eq "leaf" && [$net getName] eq [[[$inst findITerm Y] getNet] getName]} continue
      lassign [balance_wire $tap $inst] distance wire
      if {$distance > $reach} continue
      set expected [expr {[pin_arrival [lindex $tap 3]] + $wire + $own}]
      if {abs($expected - $goal) < $choice_miss} {
        set choice $tap
        set choice_miss [expr {abs($expected - $goal)}]
        set choice_expected $expected
      }
    }
    if {$choice ne ""} break
  }
  if {$choice eq ""} {
    dict set stuck $inst 1
    return 0
  }
  puts [format "Balance round %d: %s %s at %.1f ps against %.1f, %.1f ps outside, to %s, %.1f ps expected" \
    $round $kind [$inst getName] $arrival $goal $miss [[lindex $choice 0] getName] $choice_expected]
  lappend busy [$input_net getName] [[lindex $choice 0] getName]
  $input disconnect
  $input connect [lindex $choice 0]
  return 1
}

# ROUNDS
# Each round the four worst movers on the ungated tree, on four different
# taps, and the worst leaf of each subtree move, each to the untried tap of
# its tree whose arrival, with the wire model of the group loop above, comes
# nearest its goal. Leaves of different subtrees do not load each other's
# taps, so they move together. A round takes some 10 s, most of it the
# estimate and the timing update, which is why the ungated tree's movers go
# four at a time. A tap within 60 um is taken first. A mover for which no
# untried tap promises 2 ps nearer its goal is stuck and stays where it is.
# With none within 60 um any tap may be taken. Limiting that to 120 um left
# the kept round at 86.5 ps of skew against 64.7 ps.
# The loop ends when every mover is inside its window, or 12 rounds after
# its least skew, which in the grade's first balanced tree came at round
# 17 of 40.
set tried [dict create]
set stuck [dict create]
set best_score ""
set balance_rounds 40
set balance_moves 4
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [register_mean] mean first last
  set subtree_means [dict create]
  foreach mover $movers {
    lassign $mover inst kind pins
    if {$kind in {gate group}} {
      dict set subtree_means [$inst getName] [mean_of [arrivals_of $pins]]
    }
  }
  set worst [dict create]
  set outside 0
  set state {}
  set sram_miss 0
  foreach mover $movers {
    lassign $mover inst kind pins subtree
    lassign [mover_miss $mover $mean $subtree_means] miss arrival goal
    lappend state [list $inst [[[balance_input $inst] getNet] getName]]
    if {$kind eq "sram"} {
      set sram_miss [expr {max($sram_miss, $miss)}]
    }
    if {$miss <= 0} continue
    incr outside
    if {[dict exists $stuck $inst]} continue
    dict lappend worst $subtree [list $mover $miss $arrival $goal]
  }
  set score [expr {$last - $first + 2 * $sram_miss}]
  puts [format "Balance round %d: mean %.1f ps, skew %.1f ps, SRAM leads %.1f ps outside, %d movers outside" \
    $round $mean [expr {$last - $first}] $sram_miss $outside]
  if {$best_score eq "" || $score < $best_score} {
    set best_score $score
    set best_state $state
    set best_round $round
  }
  if {!$outside || $round - $best_round >= 12} break
  set moved 0
  set busy {}
  foreach subtree [dict keys $worst] {
    set count [expr {$subtree eq "top" ? $balance_moves : 1}]
    foreach entry [lrange [lsort -real -decreasing -index 1 [dict get $worst $subtree]] 0 $count-1] {
      lassign $entry mover miss arrival goal
      incr moved [balance_move $mover $miss $arrival $goal $round]
    }
  }
  if {!$moved} break
}

# The tree is left as it was in the round with the least register skew,
# SRAM leads outside their window counting twice.
if {$outside} {
  puts "Balance stopped after $round rounds with $outside movers outside their windows, round $best_round kept"
  foreach entry $best_state {
    lassign $entry inst tap
    set input [balance_input $inst]
    if {[[$input getNet] getName] ne $tap} {
      $input disconnect
      $input connect [$block findNet $tap]
    }
  }
}

# SRAM buffers that the kept round left outside their window move last, on
# their own. Only taps within 60 um are taken here: a long wire on a tap
# near the root slows every register under it, which the wire model does
# not see, and in a trial it moved the register mean by 36 ps in three
# rounds of SRAM moves.
set stuck [dict create]
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set mean [lindex [register_mean] 0]
  set moved 0
  set busy {}
  foreach mover $movers {
    if {[lindex $mover 1] ne "sram"} continue
    lassign [mover_miss $mover $mean {}] miss arrival goal
    if {$miss > 0 && ![dict exists $stuck [lindex $mover 0]]} {
      incr moved [balance_move $mover $miss $arrival $goal $round 60]
    }
  }
  if {!$moved} break
}

# RESULT
estimate_parasitics -placement
lassign [register_mean] mean first last
puts [format "Register clock arrival after balancing: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
  $mean $first $last [expr {$last - $first}]]
set outside {}
foreach mover $movers {
  lassign $mover inst kind pins
  if {$kind eq "leaf"} continue
  set arrivals [arrivals_of $pins]
  set arrival [mean_of $arrivals]
  puts [format "Balance %-5s %-36s %4d pins, %6.1f ps, %6.1f from the mean, %6.1f to %6.1f" $kind [$inst getName] \
    [llength $pins] $arrival [expr {$arrival - $mean}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {$kind eq "sram" && $mean - [tcl::mathfunc::max {*}$arrivals] < $sram_low} {
    lappend outside [$inst getName]
  }
}

# Only a lead under the window stops the stage, since fast-corner hold at
# the macros needs it. A lead over the window costs setup margin into the
# macro, which repair and sign-off time.
if {[llength $outside]} {
  error "SRAM clock leads under $sram_low ps after balancing: $outside"
}
