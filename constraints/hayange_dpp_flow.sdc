source constraints/hayange_dpp_func.sdc

# SCAN ENABLE
# Placement and repair see the shift paths too, so the scan enable is
# released here and timed from the pin like a slow functional input.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
