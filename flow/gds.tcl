set flow_dir $::env(FLOW_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_fix"}]
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "7_final"}]

read_db $flow_dir/$stage.odb
write_def $flow_dir/$final.def

exec env FINAL=$final klayout -zz -r flow/gds.py >@ stdout 2>@ stderr
