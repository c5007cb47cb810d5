source flow/common.tcl
source flow/corners.tcl
source flow/reroute.tcl
set_thread_count 8
set frozen_dir $::env(FLOW_DIR)
set eco_dir $::env(ECO_FLOW_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $frozen_dir/7_fix.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDF*_SL SDFL* DHL* DLL*}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
set block [ord::get_db_block]
source $eco_dir/eco_patch.tcl

# FROZEN STATE
# Parasitics of the frozen wires from the frozen database's report, each
# net's pins for the reroute, and the cells that stay where they are. The
# database is not extracted here, since extraction reorders the wires that
# the held-net reroute writes out.
foreach corner $corners {
  read_spef -corner $corner $frozen_dir/7_fix.spef
}
set ::env(FLOW_DIR) $eco_dir
report_stage 8_eco_before
remove_fillers
set frozen_pins [snapshot_nets $block]
set frozen_cells {}
set frozen_names [dict create]
foreach inst [$block getInsts] {
  dict set frozen_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend frozen_cells $inst
  }
}
global_route -start_incremental

# ECO ROOM
# The placement blockage beside the scorer is taken away, and the new
# cells start at its centre.
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the ECO room as the only placement blockage, found [llength $blockages]"
}
set room [[lindex $blockages 0] getBBox]
set room_x [expr {([$room xMin] + [$room xMax]) / 2}]
set room_y [expr {([$room yMin] + [$room yMax]) / 2}]
puts [format "ECO room: %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$room xMin]] [ord::dbu_to_microns [$room yMin]] \
  [ord::dbu_to_microns [$room xMax]] [ord::dbu_to_microns [$room yMax]]]
odb::dbBlockage_destroy [lindex $blockages 0]

proc distance_to_room {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($x - $::room_x) + abs($y - $::room_y)}]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match CKBUF* $master]}]
}

# Follows a net back through buffers and delay cells to the pin or port
# that drives it.
proc net_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [list port [[lindex $bterms 0] getName]]
      }
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
}

# NEW CELLS
# Added registers keep their names. Logic of the cones is named after the
# ECO, since the frozen netlist has other cells under the new netlist's
# generated names.
set new_insts {}
set new_nets [dict create]
set cell_index 0
set cell_names [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
    set new_name $name
  } else {
    set new_name [format "eco_cell_%d" [incr cell_index]]
  }
  if {[$block findInst $new_name] ne "NULL"} {
    error "instance $new_name is already in the frozen database"
  }
  set inst [odb::dbInst_create $block $master $new_name]
  dict set cell_names $name $inst
  lappend new_insts $inst
}
puts "Cells added: [llength $new_insts]"

# SOURCES
# A source at the cone's edge is reached where one of its loads in the new
# netlist is reached in the frozen database, through buffers only, at the
# load nearest the room. A source with no such load gets its own net: an
# input port gets a port buffer, like every other switching port.
set source_nets [dict create]
set port_buffers {}
foreach source $eco_sources {
  lassign $source net_name driver loads
  set best ""
  set best_distance 0
  foreach load $loads {
    lassign $load inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[net_source [$iterm getNet]] ne $driver} continue
    set distance [distance_to_room $inst]
    if {$best eq "" || $distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  if {$best eq "" && [lindex $driver 0] eq "pin"} {
    set inst [$block findInst [lindex $driver 1]]
    if {$inst eq "NULL"} {
      error "source [lindex $driver 1] of $net_name is not in the frozen database"
    }
    set iterm [$inst findITerm [lindex $driver 2]]
    set best [$iterm getNet]
    if {$best eq "NULL"} {
      set best [odb::dbNet_create $block "eco_net_[incr cell_index]"]
      $iterm connect $best
    }
  }
  if {$best eq "" && [lindex $driver 0] eq "port"} {
    set bterm [$block findBTerm [lindex $driver 1]]
    set port_net [$bterm getNet]
    if {[$port_net getITermCount] != 0} {
      error "port [lindex $driver 1] has loads but none that the new netlist names"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "eco_port_buffer_[incr cell_index]"]
    [$buffer findITerm A] connect $port_net
    set best [odb::dbNet_create $block "eco_net_[incr cell_index]"]
    [$buffer findITerm Y] connect $best
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMax] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    lappend port_buffers $buffer
  }
  if {$best eq ""} {
    error "source $net_name has no net in the frozen database"
  }
  dict set source_nets $net_name $best
  puts "Source $net_name ($driver): [$best getName]"
}

# CONNECTIONS
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [dict get $cell_names $name]
  foreach {pin net_name} $pins {
    if {[dict exists $source_nets $net_name]} {
      set net [dict get $source_nets $net_name]
    } elseif {[dict exists $new_nets $net_name]} {
      set net [dict get $new_nets $net_name]
    } else {
      set net [odb::dbNet_create $block "eco_net_[incr cell_index]"]
      dict set new_nets $net_name $net
    }
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $room_x $room_y
  $inst setPlacementStatus PLACED
}

# CHANGED ENDPOINTS
# Each changed register input leaves its frozen net for the new cone's.
# Logic that then drives nothing is removed.
set dead_nets {}
dict for {pin net_name} $eco_endpoints {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "changed register $inst_name is not in the frozen database"
  }
  set iterm [$inst findITerm $pin_name]
  if {![dict exists $new_nets $net_name]} {
    error "endpoint $inst_name/$pin_name is not driven by the new cone"
  }
  lappend dead_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $net_name]
  puts "Endpoint $inst_name/$pin_name: [$iterm getNet] -> [[dict get $new_nets $net_name] getName]"
}
set removed {}
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[$net getBTermCount] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match SDF* $master] || [string match ICG* $master]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Cells removed: [llength $removed]"
# The removed cells' handles are stale, so the list of cells that stay
# where they are is taken again.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend frozen_cells $inst
  }
}
foreach name $removed {
  puts "  $name"
}

# SCAN
# An added register joins the chain at the scan flop nearest the room: it
# takes that flop's scan input, and its output becomes the flop's scan
# input.
foreach inst $new_insts {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set best ""
  set best_distance 0
  foreach other $frozen_cells {
    if {![string match SDF* [[$other getMaster] getName]]} continue
    set si [$other findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set distance [distance_to_room $other]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set si_net [[$best findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $output
  [$inst findITerm SI] connect $si_net
  puts "Scan: [$inst getName] joins the chain ahead of [$best getName] (from [$si_net getName])"
}

# PLACEMENT
# Only the new cells move. The frozen cells are locked while they are
# legalised.
foreach inst $frozen_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $frozen_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "Placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# REPAIR
# The frozen nets keep the parasitics extracted before the change, and new
# nets have none yet. The hold margin is below the frozen block's own worst
# fast-corner slack at sign-off, so the repair serves the new paths.
repair_design
repair_timing -setup -setup_margin 10 -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 4 -setup_margin 10 -verbose
set_dont_use $delay_cells
foreach inst $frozen_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $frozen_cells {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_names [$inst getName]]} continue
  set box [$inst getBBox]
  puts [format "New %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
check_placement -verbose

set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    incr added_count
  }
}
puts "Cells added after repair: $added_count"

# REROUTE
# Only the nets whose pins changed are routed again, fill goes back in, and
# the database is read again from the spliced DEF.
write_db $eco_dir/8_eco_placed.odb
reroute_changed $block $frozen_pins $report_dir/8_eco $eco_dir/8_eco.odb
