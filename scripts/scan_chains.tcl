if {![info exists chain_report]} {
  set chain_report $::env(CHAIN_REPORT)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no database is open"
}

# TRACE
# Returns {object kind inversions} for every scan input and scan port that
# a net reaches through buffers and inverters.
proc scan_loads {net inversions depth} {
  if {$depth > 32} {
    error "buffer chain deeper than 32 on [$net getName]"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      lappend loads [list $inst SI $inversions]
      continue
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set step 0
    } elseif {[string match INV* $master]} {
      set step 1
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list $bterm port $inversions]
    }
  }
  return $loads
}

# CHAINS
set chains {}
set on_chain [dict create]
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm scan_in\[$k\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$k\] has no net"
  }
  set net [$bterm getNet]
  set inversions 0
  set chain {}
  set from scan_in\[$k\]
  while 1 {
    set loads [scan_loads $net $inversions 0]
    if {[llength $loads] != 1} {
      error "chain $k: $from reaches [llength $loads] scan inputs or ports, not one"
    }
    lassign [lindex $loads 0] object kind inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$k\]"} {
        error "chain $k ends on [$object getName]"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      error "chain $k meets $name a second time"
    }
    dict set on_chain $name $k
    lappend chain [list $name [expr {$inversions % 2}]]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $k: $name has no QN net"
    }
    incr inversions
    set from $name
  }
  if {![llength $chain]} {
    error "chain $k holds no flop"
  }
  lappend chains [list $chain [expr {$inversions % 2}]]
}

# COVERAGE
set missing {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] scan flops are on no chain, for example [lrange $missing 0 4]"
}
set lengths {}
foreach entry $chains {
  lappend lengths [llength [lindex $entry 0]]
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 4} {
  error "chain lengths from [lindex $lengths 0] to [lindex $lengths end] differ by more than 4"
}
foreach entry $chains {
  if {[lindex $entry 0 end 0] eq {u_reset_sync.meta_n$_DFF_P_}} {
    error "a chain ends on the reset synchronizer's first stage"
  }
}

# REPORT
# The inversion of a flop counts the inverting stages from scan_in to its
# SI, so the flop captures scan_in XOR that bit. The chain's parity is the
# same count up to scan_out.
set channel [open $chain_report w]
puts $channel [format "%-5s %6s  %-8s %-60s %s" chain length parity first last]
set k 0
foreach entry $chains {
  lassign $entry chain parity
  puts $channel [format "%-5d %6d  %-8s %-60s %s" $k [llength $chain] \
    [expr {$parity ? "invert" : "true"}] [lindex $chain 0 0] [lindex $chain end 0]]
  incr k
}
puts $channel ""
puts $channel [format "%-5s %8s %9s  %s" chain position inversion flop]
set k 0
foreach entry $chains {
  set position 0
  foreach flop [lindex $entry 0] {
    lassign $flop name inversion
    puts $channel [format "%-5d %8d %9d  %s" $k $position $inversion $name]
    incr position
  }
  incr k
}
close $channel
puts "Scan chains: [dict size $on_chain] flops in 8 chains of [lindex $lengths 0] to [lindex $lengths end], written to $chain_report"
