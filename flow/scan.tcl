source flow/common.tcl
source flow/libraries.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/4_place.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_constraints constraints/hayange_dpp_flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDF*_SL SDFL* DHL* DLL*}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set block [ord::get_db_block]
set chain_count 8

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "Scan flops: [llength $flops]"

# The synchronizer's first stage must never end a chain, where its
# unresolved state would reach a port. Its two stages are stitched as one
# unit, first stage then second, so the first stage drives only the second
# stage on both D and SI.
set first_stage [$block findInst {u_reset_sync.meta_n$_DFF_P_}]
if {$first_stage eq "NULL"} {
  error "no reset synchronizer first stage"
}
set second_stage {}
foreach iterm [[$block findNet u_reset_sync.meta_n] getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    lappend second_stage [$iterm getInst]
  }
}
if {[llength $second_stage] != 1} {
  error "expected one second stage on u_reset_sync.meta_n, found [llength $second_stage]"
}
set second_stage [lindex $second_stage 0]
puts "Reset synchronizer: [$first_stage getName] then [$second_stage getName]"

# UNITS
# A unit is {x y weight flops}, placed at its first flop.
set units {}
foreach inst $flops {
  if {$inst eq $second_stage} continue
  lassign [$inst getLocation] x y
  if {$inst eq $first_stage} {
    lappend units [list $x $y 2 [list $first_stage $second_stage]]
  } else {
    lappend units [list $x $y 1 [list $inst]]
  }
}

# REGIONS
# Eight strips of equal flop count from west to east.
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set strips {}
set strip {}
set filled 0
set index 0
foreach unit $units {
  lappend strip $unit
  incr filled [lindex $unit 2]
  if {$index < $chain_count - 1 && $filled >= round(($index + 1) * $total / double($chain_count))} {
    lappend strips $strip
    set strip {}
    incr index
  }
}
lappend strips $strip

# ORDER
# Each strip is split at its median x into a west and an east half. The
# chain climbs the west half in bands of eight flops, alternating direction
# in x, and comes down the east half, so both ends lie at the south edge
# next to the scan ports.
set band 8
proc serpentine {units band upward} {
  set units [lsort -integer -index 1 -increasing $units]
  if {!$upward} {
    set units [lreverse $units]
  }
  set order {}
  set eastward 1
  for {set start 0} {$start < [llength $units]} {incr start $band} {
    set row [lsort -integer -index 0 [lrange $units $start [expr {$start + $band - 1}]]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set orders {}
foreach strip $strips {
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]
  set position [lsearch -index 3 $order [list $first_stage $second_stage]]
  if {$position == 0} {
    set order [linsert [lreplace $order 0 0] 1 [lindex $order 0]]
  } elseif {$position >= 0 && $position == [llength $order] - 1} {
    set order [linsert [lreplace $order end end] end-1 [lindex $order end]]
  }
  set chain {}
  foreach unit $order {
    lappend chain {*}[lindex $unit 3]
  }
  lappend orders $chain
}

# PORTS
# Strips are given to the chains whose ports lie in the same order from
# west to east.
proc port_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set port_order {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend port_order [list $k [expr {[port_x $block scan_in\[$k\]] + [port_x $block scan_out\[$k\]]}]]
}
set port_order [lsort -integer -index 1 $port_order]

# TIE CELLS
# Synthesis tied every SI and every scan_out low, one tie cell to a pin.
proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return 1
    }
  }
  return 0
}

# A spare flop drives nothing until the chain takes it.
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    if {![string match spare_* [$inst getName]]} {
      error "[$inst getName] has no QN net"
    }
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan]
    $output connect $net
  }
  return $net
}

# STITCHING
set removed_ties 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set k [lindex $port_order $strip 0]
  set chain [lindex $orders $strip]
  set source [[$block findBTerm scan_in\[$k\]] getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    set tie [$si getNet]
    # A spare group's tie net is dont_touch, and lets its flop's SI go here
    # alone.
    set held [expr {$tie ne "NULL" && [$tie isDoNotTouch]}]
    if {$held} {
      $tie setDoNotTouch 0
    }
    $si disconnect
    if {$held} {
      $tie setDoNotTouch 1
    }
    if {$tie ne "NULL"} {
      incr removed_ties [remove_tie $tie]
    }
    $si connect $source
    set source [output_net $inst]
  }

  # A buffer beside the last flop keeps the port wire off its functional
  # net. Synthesis left either a tie cell or a buffer after one on the port.
  set port_net [[$block findBTerm scan_out\[$k\]] getNet]
  set buffer {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set buffer $inst
      set input [$inst findITerm A]
      set tie [$input getNet]
      $input disconnect
      if {$tie eq "NULL" || ![remove_tie $tie]} {
        error "scan_out\[$k\] buffer [$inst getName] is not fed by a tie cell"
      }
      incr removed_ties
    } elseif {[string match TIELO* $master]} {
      odb::dbInst_destroy $inst
      incr removed_ties
    } else {
      error "scan_out\[$k\] is driven by [$inst getName] ($master)"
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
    [$buffer findITerm Y] connect $port_net
  }
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  puts "Chain $k: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
puts "Tie cells removed: $removed_ties"

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macros

# CHAINS
set chain_report $flow_dir/reports/scan_chains.txt
source scripts/scan_chains.tcl

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/4_scan.odb
