# Worst setup path at SS in func mode, with every cell and net of its data
# path, timed on sign-off's own parasitics and constraints.
set corners slow
source flow/corners.tcl
read_db $::env(DB)
set signoff_dir $::env(SIGNOFF_DIR)
read_spef $signoff_dir/parasitics/SS.spef
set_cmd_units -time ns -capacitance fF
read_sdc $signoff_dir/timing/func/SS/effective.sdc
report_checks -path_delay max -path_group clk -group_path_count 1 -format full -fields {input_pin net fanout capacitance slew} \
  -digits 4
