set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/6_route.odb
write_def $flow_dir/6_final.def

exec klayout -zz -r flow/gds.py >@ stdout 2>@ stderr
