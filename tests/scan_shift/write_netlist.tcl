read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fillers and decaps carry only supply pins and have no model.
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Physical cells left out: $removed"

write_verilog $::env(SCAN_NETLIST)
