kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro powers at full rate at 1 GHz: the 850 MHz figures of the
# requirements times 1000 / 850, rounded up.
[power.macro_mw]
fakeram_256x128 = 2.95
fakeram_256x64 = 1.77
fakeregfile_128x64 = 1.18

# The 1 GHz speed grade. Port budgets stay in picoseconds: the neighbours
# do not move.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

[[goal]]
figure = "die_area_um2"
min = 46441
max = 46442
