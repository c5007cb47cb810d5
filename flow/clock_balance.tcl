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
  global tried busy stuck subtrees round_moves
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
  lappend round_moves [list $mover $input_net $miss]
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
set balance_fine [info exists ::env(BALANCE_FINE)]
set round_moves {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  while 1 {
    estimate_parasitics -placement
    lassign [register_mean] mean first last
    set subtree_means [dict create]
    set subtree_spreads [dict create]
    foreach mover $movers {
      lassign $mover inst kind pins
      if {$kind in {gate group}} {
        set arrivals [arrivals_of $pins]
        dict set subtree_means [$inst getName] [mean_of $arrivals]
        dict set subtree_spreads [$inst getName] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      }
    }
    set worst [dict create]
    set outside 0
    set state {}
    set sram_miss 0
    set top_miss 0
    set misses [dict create]
    foreach mover $movers {
      lassign $mover inst kind pins subtree
      lassign [mover_miss $mover $mean $subtree_means] miss arrival goal
      dict set misses $inst $miss
      lappend state [list $inst [[[balance_input $inst] getNet] getName]]
      if {$kind eq "sram"} {
        set sram_miss [expr {max($sram_miss, $miss)}]
      }
      if {$miss <= 0} continue
      if {$kind ne "leaf"} {
        set top_miss [expr {$top_miss + $miss}]
      }
      incr outside
      if {[dict exists $stuck $inst]} continue
      dict lappend worst $subtree [list $mover $miss $arrival $goal]
    }
    set score [expr {$last - $first + 2 * $sram_miss}]

    # Judging the last moves
    # With BALANCE_FINE a move stays only if its own miss fell and the
    # others did not grow: for a leaf its subtree's spread, and for the
    # ungated tree the summed miss of its movers or the score, since a new
    # load on a trunk tap delays every subtree below it. Without this the
    # grade's second netlist kept round 4 of 16 at 133.8 ps, as later rounds
    # loaded trunk taps and moved the mean.
    set reverted 0
    if {$balance_fine} {
      foreach move $round_moves {
        lassign $move mover net moved_miss
        lassign $mover inst kind pins subtree
        if {$kind eq "leaf"} {
          set keep [expr {[dict get $misses $inst] < $moved_miss && [dict get $subtree_spreads $subtree] <= [dict get $moved_spreads $subtree]}]
        } else {
          set keep [expr {[dict get $misses $inst] < $moved_miss && ($top_miss < $moved_top_miss || $score <= $moved_score + 0.5)}]
        }
        if {!$keep} {
          set input [balance_input $inst]
          dict lappend tried $inst [[$input getNet] getName]
          puts [format "Balance round %d: %s %s back to %s, %.1f ps outside against %.1f before" $round $kind \
            [$inst getName] [$net getName] [dict get $misses $inst] $moved_miss]
          $input disconnect
          $input connect $net
          incr reverted
        }
      }
    }
    set round_moves {}
    if {!$reverted} break
    puts "Balance round $round: $reverted moves taken back"
  }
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
  set moved_spreads $subtree_spreads
  set moved_top_miss $top_miss
  set moved_score $score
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

# STRAY REGISTERS
# With BALANCE_FINE a register more than SPREAD from the register mean
# moves to a leaf net of its own clock gate, or of any group buffer if it
# is ungated, whose registers lie nearest the mean, with its driver within
# 45 um and no more than four registers added to it. In the grade's second
# netlist one depth register hung alone on a branch of its gate's tree, 65 ps
# early, and single flops of groups 7, 12 and 20 set both ends of the skew.
# Tree leaves left without registers are removed at the end. A group
# buffer stays, since the movers above still name it.
proc clock_domain {inst} {
  return [net_domain [[$inst findITerm CLK] getNet]]
}

proc net_domain {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return clk
    }
    set driver [$driver getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[balance_input $driver] getNet]
    if {$net eq "NULL"} {
      return clk
    }
  }
}

if {$balance_fine} {
  estimate_parasitics -placement
  lassign [register_mean] mean first last
  set band $balance_spread
  set leaf_nets {}
  set strays {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [is_register $sink] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $sink
      }
    }
    if {![llength $registers]} continue
    set arrivals [lmap sink $registers {pin_arrival [$sink getName]/CLK}]
    lappend leaf_nets [list $net [$driver getInst] [clock_domain [lindex $registers 0]] [mean_of $arrivals]]
    foreach sink $registers arrival $arrivals {
      if {abs($arrival - $mean) > $band} {
        lappend strays [list $sink $arrival $net]
      }
    }
  }
  set added [dict create]
  set orphans [dict create]
  set stray_moves 0
  foreach stray [lsort -real -index 1 $strays] {
    lassign $stray sink arrival net
    set domain [clock_domain $sink]
    lassign [$sink getLocation] x y
    set choice {}
    set choice_miss $band
    foreach entry $leaf_nets {
      lassign $entry leaf_net driver leaf_domain leaf_arrival
      if {$leaf_domain ne $domain || $leaf_net eq $net} continue
      if {[dict exists $added $leaf_net] && [dict get $added $leaf_net] >= 4} continue
      lassign [$driver getLocation] driver_x driver_y
      if {[ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > 45} continue
      if {abs($leaf_arrival - $mean) < $choice_miss} {
        set choice $leaf_net
        set choice_miss [expr {abs($leaf_arrival - $mean)}]
        set choice_arrival $leaf_arrival
      }
    }
    if {$choice eq ""} {
      puts [format "Stray register %s at %.1f ps: no leaf net of %s within 45 um and %.0f ps of the mean" [$sink getName] $arrival $domain $band]
      dict lappend orphans $domain $sink
      continue
    }
    set clock [$sink findITerm CLK]
    $clock disconnect
    $clock connect $choice
    dict incr added $choice
    incr stray_moves
    puts [format "Stray register %s at %.1f ps to %s (%.1f ps)" [$sink getName] $arrival [$choice getName] $choice_arrival]
  }

  # Strays with no leaf in reach get a buffer of their own at their centre,
  # fed from the net of their gate that puts them nearest the mean. The four
  # nets whose arrival, with the loop's wire model and 20 ps for the buffer,
  # comes nearest are each timed. Strays more than 40 um from a stray buffer
  # of their gate start another.
  set stray_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set stray_index 0
  dict for {domain sinks} $orphans {
    if {$domain eq "clk"} continue
    set clusters {}
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      set joined 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index 0] first_x first_y
        if {[ord::dbu_to_microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= 40} {
          lset clusters $index 1 end+1 $sink
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend clusters [list [list $x $y] [list $sink]]
      }
    }
    set sources {}
    foreach net [$block getNets] {
      set driver [driver_of $net]
      if {$driver eq "" || [$net getSigType] ne "CLOCK"} continue
      set master [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} continue
      if {[net_domain $net] ne $domain} continue
      lappend sources [tap_entry $net]
    }
    foreach cluster $clusters {
      set sinks [lindex $cluster 1]
      set x 0
      set y 0
      foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set buffer [odb::dbInst_create $block $stray_master clock_stray_buffer_$stray_index]
      $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
      $buffer setPlacementStatus PLACED
      set candidates {}
      foreach source $sources {
        lassign [balance_wire $source $buffer] distance wire
        set expected [expr {[pin_arrival [lindex $source 3]] + $wire + 20}]
        lappend candidates [list $source [expr {abs($expected - $mean) + ($distance > 60 ? 1000 : 0)}]]
      }
      set stray_net [odb::dbNet_create $block clock_stray_$stray_index]
      $stray_net setSigType CLOCK
      [$buffer findITerm Y] connect $stray_net
      foreach sink $sinks {
        set clock [$sink findITerm CLK]
        $clock disconnect
        $clock connect $stray_net
      }
      set pins [lmap sink $sinks {string cat [$sink getName] /CLK}]
      set input [$buffer findITerm A]
      set choice {}
      set choice_miss 1e9
      foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
        set source [lindex $candidate 0]
        $input connect [lindex $source 0]
        estimate_parasitics -placement
        set miss [expr {abs([mean_of [arrivals_of $pins]] - $mean)}]
        if {$miss < $choice_miss} {
          set choice $source
          set choice_miss $miss
        }
        $input disconnect
      }
      $input connect [lindex $choice 0]
      puts [format "Stray buffer %s for %d registers of %s on %s" [$buffer getName] [llength $sinks] $domain [[lindex $choice 0] getName]]
      incr stray_index
      incr stray_moves [llength $sinks]
    }
  }

  foreach entry $leaf_nets {
    lassign $entry net driver
    if {[llength [$net getITerms]] == 1 && [string match clkbuf_* [$driver getName]]} {
      puts "Empty leaf [$driver getName] removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
  lassign [register_mean] mean first last
  puts [format "Register clock arrival after %d stray moves: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $stray_moves $mean $first $last [expr {$last - $first}]]
}

# FINE STEP
# A move to another tap shifts a subtree by a whole buffer, some 25 ps. With
# BALANCE_FINE (rounds) the buffers that drive registers then change size one
# step at a time: those within a few ps of the earliest register get smaller,
# those within as much of the latest get larger, and SRAM buffers outside
# their window change the same way. A change stays only if its registers
# moved inward and stayed inside the range they came from, and the round's
# changes together did not widen the skew. Only nets with nothing but
# registers or macro pins on them take part, which also leaves out the
# builder's dummy loads: in the grade's second netlist 273 leaf nets carry
# one, and the step saw 137 buffers.
if {$balance_fine} {
  set fine_sizes [lmap size {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    [ord::get_db] findMaster ${size}_ASAP7_75t_L
  }]
  set fine_window 4
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[lsearch -exact $fine_sizes [$inst getMaster]] < 0} continue
    set pins {}
    set kind leaf
    set branch 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      if {[is_register $sink] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$sink getName]/CLK
      } elseif {[[$sink getMaster] isBlock]} {
        lappend pins [$sink getName]/[[$iterm getMTerm] getName]
        set kind sram
      } else {
        set branch 1
      }
    }
    if {[llength $pins] && !$branch} {
      lappend drivers [list $inst $kind $pins]
    }
  }
  puts "Fine step: [llength $drivers] buffers"
  set held [dict create]
  for {set round 0} {$round < $::env(BALANCE_FINE)} {incr round} {
    estimate_parasitics -placement
    lassign [register_mean] mean first last
    set changes {}
    foreach driver $drivers {
      lassign $driver inst kind pins
      set arrivals [arrivals_of $pins]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      if {$kind eq "sram"} {
        set step [expr {$mean - $high < $sram_low ? 1 : ($mean - $low > $sram_high ? -1 : 0)}]
      } elseif {$low < $first + $fine_window && $high < $last - $fine_window} {
        set step -1
      } elseif {$high > $last - $fine_window && $low > $first + $fine_window} {
        set step 1
      } else {
        set step 0
      }
      if {!$step || [dict exists $held $inst,$step]} continue
      set master [$inst getMaster]
      set index [expr {[lsearch -exact $fine_sizes $master] + $step}]
      if {$index < 0 || $index >= [llength $fine_sizes]} {
        dict set held $inst,$step 1
        continue
      }
      $inst swapMaster [lindex $fine_sizes $index]
      lappend changes [list $driver $master $step $low $high]
    }
    if {![llength $changes]} break
    estimate_parasitics -placement
    lassign [register_mean] new_mean new_first new_last
    set worse [expr {$new_last - $new_first > $last - $first + 0.1}]
    set kept 0
    foreach change $changes {
      lassign $change driver master step low high
      lassign $driver inst kind pins
      set arrivals [arrivals_of $pins]
      set new_low [tcl::mathfunc::min {*}$arrivals]
      set new_high [tcl::mathfunc::max {*}$arrivals]
      if {$worse} {
        set keep 0
      } elseif {$kind eq "sram"} {
        set keep [expr {$step > 0 ? $new_mean - $new_high > $mean - $high : $new_mean - $new_low < $mean - $low}]
      } elseif {$step < 0} {
        set keep [expr {$new_low > $low && $new_high < $last}]
      } else {
        set keep [expr {$new_high < $high && $new_low > $first}]
      }
      if {$keep} {
        incr kept
      } else {
        $inst swapMaster $master
        dict set held $inst,$step 1
      }
    }
    puts [format "Fine round %d: mean %.1f ps, skew %.1f ps, %d of %d size changes kept" \
      $round $mean [expr {$last - $first}] $kept [llength $changes]]
  }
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
