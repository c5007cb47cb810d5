read_db $::env(DB)

# One register, when MOVE is set, goes 100 um from its clock buffer in x,
# toward the die's centre, in memory only.
if {[info exists ::env(MOVE)]} {
  set block [ord::get_db_block]
  set inst [$block findInst $::env(MOVE)]
  if {$inst eq "NULL"} {
    error "no instance $::env(MOVE)"
  }
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set step [ord::microns_to_dbu 100]
  set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set x [expr {$x < $die_centre ? $x + $step : $x - $step}]
  $inst setLocation $x $y
  puts "Moved $::env(MOVE) to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um, 100 um from [$driver getName]"
}

source flow/leaf_farthest.tcl
