# ENDPOINT SLACK
# The 300 worst setup endpoints at SS and hold endpoints at FF, one line each.
source flow/common.tcl
source flow/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints constraints/hayange_dpp_flow.sdc
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set channel [open $::env(OUT) w]
foreach {corner delay} {slow max fast min} {
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 300 -endpoint_path_count 1] {
    puts $channel [format "%s %s %s %.2f" $corner $delay [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  }
}
close $channel
