source flow/common.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set eco_dir $::env(ECO_FLOW_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $eco_dir/1_synth.v
link_design hayange_dpp
set block [ord::get_db_block]

# FROZEN NAMES
# Instance names of the frozen synthesis netlist. Registers keep their
# names through scan insertion and layout, so a register of the new
# netlist that is not among them was added by the change.
set frozen_names [dict create]
set channel [open $::env(FROZEN_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+[A-Za-z]\w*\s+\\?(\S+)\s+\($} $line -> name]} {
    dict set frozen_names $name 1
  }
}
close $channel
puts "Frozen netlist instances: [dict size $frozen_names]"
if {[dict size $frozen_names] < 1000} {
  error "too few instances read from $::env(FROZEN_NETLIST)"
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]}]
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# ADDED REGISTERS
set added {}
foreach inst [$block getInsts] {
  if {[is_boundary $inst] && ![dict exists $frozen_names [string map {\\ {}} [$inst getName]]]} {
    lappend added $inst
  }
}
puts "Added registers: [llength $added]"
foreach inst $added {
  puts "  [$inst getName] [[$inst getMaster] getName]"
}
if {[llength $added] == 0} {
  error "the new netlist adds no register"
}

# CHANGED ENDPOINTS
# Every register input that an added register reaches through logic has a
# new next-state function. The change only adds terms, so these are all
# the registers that changed.
set endpoints [dict create]
set seen [dict create]
set frontier {}
foreach inst $added {
  foreach iterm [output_iterms $inst] {
    lappend frontier [$iterm getNet]
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_boundary $inst]} {
      dict set endpoints [pin_name $iterm] [$net getName]
    } else {
      foreach out [output_iterms $inst] {
        lappend frontier [$out getNet]
      }
    }
  }
}
puts "Changed endpoints: [dict size $endpoints]"
dict for {pin net} $endpoints {
  puts "  $pin <- $net"
}

# FAN-IN CONES
# Logic between the changed endpoints (and the added registers' inputs)
# and the registers or ports that feed them. Scan inputs of added
# registers are left out, since the chains are stitched on the database.
set cone [dict create]
set sources [dict create]
set frontier {}
dict for {pin net} $endpoints {
  lappend frontier [$block findNet $net]
}
foreach inst $added {
  foreach iterm [input_iterms $inst] {
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    lappend frontier [$iterm getNet]
  }
}
set seen [dict create]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "net [$net getName] has no driver"
    }
    dict set sources [$net getName] [list port [[lindex $bterms 0] getName]]
    continue
  }
  set inst [$driver getInst]
  if {[is_boundary $inst] && [lsearch $added $inst] < 0} {
    dict set sources [$net getName] [list pin {*}[pin_name $driver]]
    continue
  }
  if {[is_boundary $inst]} continue
  dict set cone [$inst getName] $inst
  foreach iterm [input_iterms $inst] {
    lappend frontier [$iterm getNet]
  }
}
puts "Cone cells: [dict size $cone]"

# PATCH
# Written as a Tcl dict for the ECO session: cells to add, their
# connections, the sources at the cone's edge with each source's loads in
# the new netlist, and the changed endpoints.
set cells {}
foreach inst [concat $added [dict values $cone]] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[lsearch $added $inst] >= 0 && $pin eq "SI"} continue
    lappend pins $pin [$net getName]
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}
set source_list {}
dict for {net source} $sources {
  set loads {}
  foreach iterm [[$block findNet $net] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $cone [$inst getName]] || [lsearch $added $inst] >= 0} continue
    lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  lappend source_list [list $net $source $loads]
}
set channel [open $eco_dir/eco_patch.tcl w]
puts $channel "# Generated by flow/eco_cone.tcl from $eco_dir/1_synth.v"
puts $channel [list set eco_cells $cells]
puts $channel [list set eco_sources $source_list]
puts $channel [list set eco_endpoints $endpoints]
close $channel
puts "Patch: [llength $cells] cells, [llength $source_list] sources, [dict size $endpoints] endpoints"
