source scripts/check_items.tcl
source scripts/port_timing.tcl

set part $::env(PART)
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set figures_file $::env(FIGURES)
set platform $::env(FLOW_HOME)/platforms/asap7

# The models' arcs must agree with the flat block within 1 ps, the early
# arcs with its earliest port paths and the late arcs with its latest. The
# setup and hold values are the block's own figures, and both sets of clock
# to output tables are fitted to the block with no outside load and at
# 11.52 fF, so what is left is their curvature between those loads, 0.7 ps
# at most at 4 and 10 fF on the release 1.0 database. One ps is under an
# eighth of the block's least hold slack (8.3 ps at FF).
set tolerance 1.0

# SDC LINES
# The loads, the clock and the global cell derates are taken from the func
# copy itself, so that both sessions time the ports as the top will.
proc sdc_lines {pattern} {
  global views
  set found [regexp -all -inline -line $pattern [read [open $views/hayange_dpp_func.sdc]]]
  if {![llength $found]} {
    error "no line matching $pattern in $views/hayange_dpp_func.sdc"
  }
  return $found
}

# NETLIST PORTS
# Returns {bit direction ...} from the module header of the netlist.
proc netlist_ports {file} {
  set text [read [open $file]]
  if {![regexp {module hayange_dpp \(([^;]*)\);} $text -> header]} {
    error "no module hayange_dpp in $file"
  }
  set names [lmap name [split $header ,] {string trim $name}]
  set declared {}
  foreach {line direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
    if {[dict exists $declared $name]} {
      error "$name is declared twice in $file"
    }
    dict set declared $name [list $direction $msb $lsb]
  }
  if {[lsort $names] ne [lsort [dict keys $declared]]} {
    error "the header of $file and its port declarations differ"
  }
  set ports {}
  foreach name $names {
    lassign [dict get $declared $name] direction msb lsb
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  return $ports
}

proc flat {} {
  global corner views figures_file corners
  set corners [list $corner]
  source flow/common.tcl
  source flow/corners.tcl
  set_thread_count 4
  read_db $::env(DB)

  # PORTS
  set block [ord::get_db_block]
  set ports [netlist_ports $views/hayange_dpp.v]
  set database {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set database [$bterm getName] [string tolower [$bterm getIoType]]
  }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $database]]] {
    set in_netlist [expr {[dict exists $ports $name] ? [dict get $ports $name] : "absent"}]
    set in_database [expr {[dict exists $database $name] ? [dict get $database $name] : "absent"}]
    if {$in_netlist ne $in_database} {
      lappend differ "$name ($in_netlist in the netlist, $in_database in the database)"
    }
  }
  result "netlist ports" [expr {![llength $differ]}] \
    "[dict size $ports] ports in the netlist, [dict size $database] in the database [lrange $differ 0 2]"

  # BUS STRIPES
  set m7 [[ord::get_db_tech] findLayer M7]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend stripes [list [um [$box xMin]] [um [$box xMax]]]
    }
  }

  # FLAT TIMING
  # A load set after read_spef is timed wrongly until the parasitics are read
  # again, so the loads come first.
  read_constraints $views/timing_model_func.sdc
  foreach line [sdc_lines {^set_load .*$}] {
    eval $line
  }
  read_spef -corner $corner $views/hayange_dpp.spef
  set figures [port_figures]

  set channel [open $figures_file w]
  dict for {name direction} $ports {
    puts $channel [list port $name $direction]
  }
  dict for {key value} $figures {
    puts $channel [list figure {*}$key [format %.3f $value]]
  }
  foreach stripe $stripes {
    puts $channel [list stripe {*}$stripe]
  }
  close $channel
  puts "Flat figures: [dict size $figures] for [dict size $ports] ports at $corner, in $figures_file"
}

proc views {} {
  global corner views figures_file platform tolerance

  # FLAT FIGURES
  set ports {}
  set flat {}
  set stripes {}
  foreach line [split [string trim [read [open $figures_file]]] \n] {
    switch -- [lindex $line 0] {
      port {
        dict set ports [lindex $line 1] [lindex $line 2]
      }
      figure {
        dict set flat [join [lrange $line 1 3]] [lindex $line 4]
      }
      stripe {
        lappend stripes [lrange $line 1 2]
      }
      default {
        error "unreadable line in $figures_file: $line"
      }
    }
  }
  if {![dict size $ports] || ![dict size $flat]} {
    error "$figures_file holds no ports or no figures"
  }

  # ABSTRACT
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/hayange_dpp.lef
  set master [[ord::get_db] findMaster hayange_dpp]
  if {$master eq "NULL"} {
    error "$views/hayange_dpp.lef has no macro hayange_dpp"
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  compare_pins "abstract pins" $ports $lef_pins
  result "abstract supplies" [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins [lsort $supplies]"

  # The top's buses need every M7 stripe that the block keeps free.
  set inside {}
  set on_m7 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M7"} continue
    incr on_m7
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    foreach stripe $stripes {
      if {$left < [lindex $stripe 1] && [lindex $stripe 0] < $right} {
        lappend inside "$left to $right"
        break
      }
    }
  }
  result "abstract M7 stripes" [expr {[llength $stripes] && ![llength $inside]}] \
    "[llength $stripes] stripes in the database, $on_m7 M7 obstructions, [llength $inside] inside a stripe [lrange $inside 0 2]"

  # LIBERTY MODELS
  # The top reads the max model for setup and the min model for hold. Without
  # a min model it would read hold from the max one, so the check does the
  # same and the early arcs show what that costs.
  set max_file $views/hayange_dpp_$corner.lib
  set min_file $views/hayange_dpp_${corner}_min.lib
  read_liberty -max $max_file
  set models [list max $max_file hayange_dpp_$corner]
  if {[file exists $min_file]} {
    read_liberty -min $min_file
    lappend models min $min_file hayange_dpp_${corner}_min
  } else {
    result "Liberty min model" 0 "no [file tail $min_file], hold is read from [file tail $max_file]"
    read_liberty -min $max_file
  }
  foreach {side file library_name} $models {
    set library [sta::find_liberty $library_name]
    if {$library eq "NULL"} {
      error "$file has no library $library_name"
    }
    set cell [$library find_liberty_cell hayange_dpp]
    if {$cell eq "NULL"} {
      error "$file has no cell hayange_dpp"
    }
    set lib_pins {}
    set lib_supplies {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        lappend lib_supplies [$port name]
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set lib_pins [$member name] [sta::liberty_port_direction $member]
        }
        $members finish
      } else {
        dict set lib_pins [$port name] [sta::liberty_port_direction $port]
      }
    }
    $iterator finish
    compare_pins "Liberty $side pins" $ports $lib_pins
    result "Liberty $side supplies" [expr {[lsort $lib_supplies] eq {VDD VSS}}] "supply pins [lsort $lib_supplies]"
  }

  # TOP
  # The block is placed alone in a top with the same ports, linked through
  # its abstract and its model, and timed with a propagated clock, the func
  # loads and the top's own cell derates.
  set buses {}
  dict for {name direction} $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set bus_direction $bus $direction
    } else {
      dict set buses $name {}
      dict set bus_direction $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $bus_direction $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set top_file [file rootname $figures_file]_top.v
  set channel [open $top_file w]
  puts $channel "module check_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  hayange_dpp u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top_file
  link_design check_top

  foreach line [sdc_lines {^create_clock .*$}] {
    eval $line
  }
  set_propagated_clock [all_clocks]
  set_input_delay -clock clk 0 [delete_from_list [all_inputs] [get_property [get_clocks clk] sources]]
  set_output_delay -clock clk 0 [all_outputs]
  foreach line [sdc_lines {^set_timing_derate -(?:early|late) -cell_delay [\d.]+$}] {
    eval $line
  }
  foreach line [sdc_lines {^set_load .*$}] {
    eval $line
  }
  set model [port_figures]

  # ARCS
  # Each port is held to its flat figures bit by bit, early and late, and a
  # bus is reported by its worst bit.
  set worst {}
  set missing {}
  dict for {key value} $flat {
    lassign $key name kind rf
    if {![dict exists $model $key]} {
      lappend missing "$kind $rf on $name"
      continue
    }
    set difference [expr {[dict get $model $key] - $value}]
    set group "$kind [regsub {\[\d+\]$} $name {}]"
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference $name $rf [dict get $model $key] $value]
    }
  }
  set extra {}
  dict for {key value} $model {
    if {![dict exists $flat $key]} {
      lappend extra "[lindex $key 1] [lindex $key 2] on [lindex $key 0]"
    }
  }
  result "arcs in the model" [expr {![llength $missing]}] \
    "[llength $missing] flat port paths have no arc [lrange $missing 0 2]"
  result "arcs in the block" [expr {![llength $extra]}] \
    "[llength $extra] arcs have no flat port path [lrange $extra 0 2]"
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] difference name rf model_value flat_value
    result $group [expr {abs($difference) <= $tolerance}] \
      [format "%s %s, model %.1f ps, flat %.1f ps, %+.1f ps" $name $rf $model_value $flat_value $difference]
  }
}

proc compare_pins {item ports pins} {
  set wrong {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend wrong "$name [dict get $pins $name]"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend wrong "$name extra"
    }
  }
  result $item [expr {![llength $wrong]}] \
    "[dict size $pins] pins for [dict size $ports] ports, [llength $wrong] wrong [lrange $wrong 0 2]"
}

if {[catch $part message]} {
  puts "FAIL unreadable                  $message"
  exit 2
}
set label [dict get {flat FLAT views VIEWS} $part]
puts [expr {$failures ? "$label $corner FAIL ($failures items)" : "$label $corner PASS"}]
exit [expr {$failures ? 1 : 0}]
