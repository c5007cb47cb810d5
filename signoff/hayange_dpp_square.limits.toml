kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "tiler_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_build_rate_pct"
min = 100

[[goal]]
figure = "bench_test_rate_pct"
min = 100

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 7

[[goal]]
figure = "bench_raster_cycles_per_bin"
max = 8

# The square derivative: release 1.1's core area in a square slot, on a
# die no larger than 1.1's.
[[goal]]
figure = "die_area_um2"
min = 46000
max = 46442

# Release 1.1's 100.9 mW at the NO_CULL level plus 2%, and its 5,401.8 um2
# of cells plus room for the balanced tree.
[[goal]]
figure = "power_mw"
max = 103

[[goal]]
figure = "cell_area_um2"
max = 5600
