source flow/common.tcl
source flow/libraries.tcl
set_thread_count 8
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M5 and M6 carry the supply over the rows, M7 pairs bring it up to the M8
# and M9 straps. Every third 6.144 um stripe of M7 is kept for the buses
# that cross the block, so an M7 pair sits in the middle of each free
# stripe, two in every 18.432 um. Fewer pairs leave the score banks and the
# west edge fed through long M6 straps. A stacked via from M5 straight to M8
# would leave M6 pads taller than the 0.64 um that M6 allows.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set bus_stripe 6.144
set m7_pair [expr {2 * 0.544 + 0.256}]
set stripe_center [expr {0.048 + $bus_stripe / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach stripe {0 2} {
  set offset [expr {$stripe_center + $stripe * $bus_stripe - $m7_pair / 2 - $core_left}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch [expr {3 * $bus_stripe}] -offset $offset
}
# M8 and M9 straps are 1.92 um wide at a 6 um pitch for each rail. The 1 GHz
# grade widens them (TOP_STRAP_WIDTH, 2.0 um, with 1.0 um spacing, the deck's
# limits) for its higher current, and keeps every strap centre, since the
# M9 centres carry the block's power pins.
set top_width 1.92
if {[info exists ::env(TOP_STRAP_WIDTH)]} {
  set top_width $::env(TOP_STRAP_WIDTH)
}
# The offset places each strap's centre, so it stays at 2.0 um for every
# width (run 16 moved it with the width, and its M9 pins moved 0.04 um).
set top_spacing [expr {3.0 - $top_width}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.228 0.228}

# MACRO GRID
# M5 straps cross the macros' M4 supply pins and reach the M6 straps above
# them, at 1.08 um because each score bank draws about 8 mA through its M4
# pins. M6 stays out of this grid. With M6 straps here the cell grid's M6
# ends at the macros, and pdngen cannot repair the channels between the
# occluder pairs.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -orient {R0 R180 MX MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies

write_db $flow_dir/3_pdn.odb
