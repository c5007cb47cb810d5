set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/7_fix.odb
write_def $flow_dir/7_final.def

exec klayout -zz -r flow/gds.py >@ stdout 2>@ stderr
