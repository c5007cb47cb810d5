source flow/common.tcl
source flow/libraries.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $flow_dir/1_synth.v
link_design hayange_dpp
read_constraints constraints/hayange_dpp_flow.sdc

# OUTLINE
source flow/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACROS
# A macro goes on the site grid in x. In y it goes on the row grid at the
# nearest height, downwards in the north row and upwards in the south row,
# where its M4 pins also meet the M4 tracks (0.012 um offset, 0.048 pitch).
# The rows and the tracks meet every 2.16 um, which is also the halo, so no
# row is left between a macro and the core edge.
proc place_on_grid {inst x y orient direction} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width 54
  set row_height 270
  set x [expr {[$core xMin] + $site_width * round(([ord::microns_to_dbu $x] - [$core xMin]) / double($site_width))}]
  set rows [expr {([ord::microns_to_dbu $y] - [$core yMin]) / double($row_height)}]
  set row [expr {$direction eq "down" ? int(floor($rows)) : int(ceil($rows))}]
  set step [expr {$direction eq "down" ? -1 : 1}]
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm rclk]
  }
  for {set tries 0} {$tries < 8} {incr tries} {
    $inst setOrient $orient
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    if {($pin_y - 12) % 48 == 0} break
    incr row $step
  }
  if {$tries == 8} {
    error "no row for [$inst getName] puts its pins on the M4 tracks"
  }
  $inst setPlacementStatus FIRM
}

set score [find_macros score]
set occluder [find_macros occluder]
set depth [find_macros depth]

# North row, from the west: the score banks in two stacks that face each
# other across the insert channel, then the occluder slots 0 to 3 as pairs
# that face each other across a 12 um channel. Flipped vertically, so that
# clock and address pins face the logic band.
set bank_width 8.36
set bank_height 33.6
set insert_channel 16.2
set west_stack [expr {$core_left + 8.64}]
set east_stack [expr {$west_stack + $bank_width + $insert_channel}]
foreach {upper lower x orient} [list 0 1 $west_stack R180 2 3 $east_stack MX] {
  set inst [dict get $score $upper]
  place_on_grid $inst $x [expr {$core_top - $bank_height}] $orient down
  set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $bank_height}]
  place_on_grid [dict get $score $lower] $x $y $orient down
}

set occluder_width 16.72
set occluder_height 84.0
set occluder_channel 12.0
set pair_width [expr {2 * $occluder_width + $occluder_channel}]
set start [expr {$east_stack + $bank_width}]
set gap [expr {($core_right - $start - 4 * $pair_width) / 5.0}]
foreach slot {0 1 2 3} {
  set x [expr {$start + $gap + $slot * ($pair_width + $gap)}]
  set y [expr {$core_top - $occluder_height}]
  place_on_grid [dict get $occluder [expr {2 * $slot}]] $x $y R180 down
  place_on_grid [dict get $occluder [expr {2 * $slot + 1}]] [expr {$x + $occluder_width + $occluder_channel}] $y MX down
}

# South row: block rows 0 to 3 as facing pairs with 10 um channels, and a
# gap twice as wide in the middle for the clock, reset and scan pins.
set depth_width 16.72
set depth_channel 10.0
set pair_width [expr {2 * $depth_width + $depth_channel}]
set gap [expr {($core_right - $core_left - 4 * $pair_width) / 6.0}]
foreach row {0 1 2 3} {
  set x [expr {$core_left + $gap + $row * ($pair_width + $gap) + ($row >= 2 ? $gap : 0)}]
  place_on_grid [dict get $depth [expr {2 * $row}]] $x $core_bottom MY up
  place_on_grid [dict get $depth [expr {2 * $row + 1}]] [expr {$x + $depth_width + $depth_channel}] $core_bottom R0 up
}

check_macros

# ROWS AND TAPS
# Rows are cut 2.16 um around every macro. That keeps cells off the macro
# edges, where the M4 pins escape and the macro grid lands its vias.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 \
  -halo_width_y 2.16

# ECO ROOM
# The scorer's eligibility change comes as an ECO on the frozen database. A
# placement blockage of twelve rows under the mouth of the insert channel
# keeps room for its cells beside the scorer. It starts east of the channel's
# taps, which stay in their rows. The ECO removes it.
set west_bank [[dict get $score 1] getBBox]
set east_bank [[dict get $score 3] getBBox]
set halo_dbu [ord::microns_to_dbu 2.16]
set room_top [expr {[$west_bank yMin] - $halo_dbu}]
set room_bottom [expr {$room_top - 12 * 270}]
set room_left [expr {[$west_bank xMax] + $halo_dbu}]
set room_right [expr {[$east_bank xMin] - $halo_dbu - 4 * 54}]
foreach inst [$block getInsts] {
  if {![string match TAP* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] > $room_bottom && [$box yMin] < $room_top && [$box xMax] < $room_right} {
    set room_left [expr {max($room_left, [$box xMax] + 4 * 54)}]
  }
}
set room [odb::dbBlockage_create $block $room_left $room_bottom $room_right $room_top]
puts [format "ECO room: %.3f %.3f %.3f %.3f" [ord::dbu_to_microns $room_left] [ord::dbu_to_microns $room_bottom] \
  [ord::dbu_to_microns $room_right] [ord::dbu_to_microns $room_top]]

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# A third of the M7 tracks is kept for buses that cross the block from north
# to south: every third stripe of 96 tracks (6.144 um) is blocked.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set stripe [expr {96 * 64}]
set die [$block getDieArea]
set count 0
for {set left [expr {48 + $stripe}]} {$left + $stripe <= [$die xMax]} {incr left [expr {3 * $stripe}]} {
  odb::dbObstruction_create $block $m7 $left [$die yMin] [expr {$left + $stripe}] [$die yMax]
  incr count
}
puts "M7 bus stripes: $count"

write_db $flow_dir/2_floorplan.odb
