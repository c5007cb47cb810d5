yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
# Logic and flops map to LVT at the slow corner. SLVT is not offered to ABC,
# which would take it wherever it is faster at equal area; repair_timing
# swaps to SLVT only on failing paths, so the share stays under its limit.
# The RVT sequential library is read for the clock gate that the RTL
# instantiates.
set logic_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_128x64.lib]

# DFFHQx4 is the only flop with a Q output and has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $logic_libs $gate_lib $macro_libs] {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $logic_libs $gate_lib $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# READ
set slang_args [list --top hayange_dpp --ignore-assertions]
foreach dir $::env(RTL_INCLUDE) {
  lappend slang_args -I $dir
}
lappend slang_args -G RASTER_WIDTH=$::env(RASTER_WIDTH)
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top hayange_dpp

# GENERIC SYNTHESIS
# Booth multipliers and a Kogge-Stone carry chain give the shallow
# arithmetic that the scorer and raster stages rely on. The kit's full and
# half adder map is left out because its cells were slower than the gates
# ABC picks.
synth -top hayange_dpp -flatten -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# FLOPS
# Registers are renamed after their output nets so that equivalence
# checking can pair them with the RTL.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
# The platform's speed script maps every level, unless ABC_SCRIPT names
# another. The platform's area script, whose 'map -B 0.9' maps for delay,
# turns the raster's setup subtract, a ripple of ten MAJ cells under the
# speed script, into two MAJ cells and a prefix of AO21s (doc/plan.rst).
# The delay target is the level's period (DPP_PERIOD, 1176 ps by default),
# but neither script reads it: at 1000 ps the speed script gave a netlist
# byte for byte the same as at 1176 ps.
if {[info exists ::env(ABC_SCRIPT)]} {
  set abc_script $::env(ABC_SCRIPT)
} else {
  set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
}
if {[info exists ::env(DPP_PERIOD)]} {
  set period $::env(DPP_PERIOD)
} else {
  set period 1176
}

# AREA SCOPE
# ABC_AREA_SCOPE lists cell name prefixes, comma-separated. The input cones
# of those registers and macros are mapped first with the area script, and
# the call below maps only the gates left. The split also changes how the
# speed script maps the rest, so judge a scope on the whole netlist's timing.
proc gate_count {selection} {
  set text [tee -q -s result.string select -count $selection]
  if {![regexp {(\d+) objects} $text -> number]} {
    error "no count for $selection: $text"
  }
  return $number
}
if {[info exists ::env(ABC_AREA_SCOPE)]} {
  set patterns {}
  foreach prefix [split $::env(ABC_AREA_SCOPE) ,] {
    select -assert-min 1 c:${prefix}* {t:$_*} %d
    lappend patterns c:${prefix}*
  }
  select -set area_cells {*}$patterns %% {t:$_*} %d
  select -set area_inputs @area_cells %ci1 @area_cells %d
  select -set area_cone @area_inputs %cie* {t:$_*} %i
  set gates [gate_count {t:$_*}]
  set cone [gate_count @area_cone]
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script \
    {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $period @area_cone
  set left [gate_count {t:$_*}]
  if {$left != $gates - $cone} {
    error "area scope: $left gates left after mapping $cone of $gates"
  }
  puts "Area scope: $cone of $gates gates"
}

abc -script $abc_script \
  {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $period
splitnets
opt_clean -purge

# SCAN FLOPS
# Every flop becomes the scan flop of the same drive. SE follows scan_en
# and SI is tied low until the chains are stitched after placement.
set scan_flops 0
foreach size {1 2 3} {
  set cells [tee -q -s result.string select -list t:DFFHQNx${size}_ASAP7_75t_L]
  foreach cell [split [string trim $cells] "\n"] {
    if {$cell eq ""} continue
    set name [lindex [split $cell /] 1]
    chtype -set SDFHx${size}_ASAP7_75t_L hayange_dpp/$name
    connect -port $name SE scan_en hayange_dpp
    connect -port $name SI 1'b0 hayange_dpp
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops"
opt_clean -purge

hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
tee -q -o $report_dir/synth_check.txt check
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $report_dir/synth_stat.json stat -json {*}$liberty_args

set stat [read [open $report_dir/synth_stat.txt]]
set counts [dict create total 0 logic 0 buffer 0 tie 0 flop 0 gate 0 macro 0]
foreach line [split $stat "\n"] {
  if {![regexp {^\s+(\d+)\s+(?:[\d.E+-]+\s+)?(\S+_ASAP7_75t_\S+|fake\S+)\s*$} $line -> number type]} continue
  dict incr counts total $number
  switch -glob $type {
    fake*   { dict incr counts macro $number }
    BUF*    -
    HB*     { dict incr counts buffer $number }
    TIE*    { dict incr counts tie $number }
    SDF*    { dict incr counts flop $number; dict incr counts logic $number }
    ICG*    { dict incr counts gate $number; dict incr counts logic $number }
    default { dict incr counts logic $number }
  }
}
if {![regexp {Chip area for (?:top )?module '\\hayange_dpp':\s+([\d.]+)} $stat -> chip_area]} {
  error "no chip area in $report_dir/synth_stat.txt"
}
puts [format "Cells: %d logic (%d flops, %d clock gates), %d buffers, %d ties, %d macros" \
  [dict get $counts logic] [dict get $counts flop] [dict get $counts gate] \
  [dict get $counts buffer] [dict get $counts tie] [dict get $counts macro]]
puts [format "Area: %.1f um2 including macros" $chip_area]
if {[dict get $counts macro] != 20} {
  error "expected 20 macros, found [dict get $counts macro]"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
