# CLOCK
# 1176 ps for hayange_dpp and its two ECO levels. The 1 GHz speed grade,
# hayange_dpp_fast, sets DPP_PERIOD to 1000 in its flow's environment and
# in its sign-off modes.
if {[info exists ::env(DPP_PERIOD)]} {
  set period $::env(DPP_PERIOD)
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Scan shift is timed in the shift mode, so the functional mode holds the
# scan enable low and the flops' scan inputs and the clock gates' test
# enables carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports tiler_ready]
set_load 10 [get_ports {verdict_valid verdict_data*}]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TILER
set tiler_inputs [get_ports {tiler_valid tiler_data*}]
set_input_delay {*}$outside -max 470 $tiler_inputs
set_input_delay {*}$outside -min 0 $tiler_inputs
set_output_delay {*}$outside -max 470 [get_ports tiler_ready]
set_output_delay {*}$outside -min 0 [get_ports tiler_ready]

# VERDICT
set_input_delay {*}$outside -max 590 [get_ports verdict_ready]
set_input_delay {*}$outside -min 0 [get_ports verdict_ready]
set verdict_outputs [get_ports {verdict_valid verdict_data*}]
set_output_delay {*}$outside -max 590 $verdict_outputs
set_output_delay {*}$outside -min 0 $verdict_outputs

# RESET
# rst_n is asynchronous and feeds only the first flop of the reset
# synchronizer. Its input delay keeps it among the timed ports, and the
# maximum delay, which overrides the clock, bounds the reference register's
# clock latency, from which the input delay counts, and the wire to that
# flop together.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
# The synchronizer resolves any arrival time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 590 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 590 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
