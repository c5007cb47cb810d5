# The 1 GHz speed grade: release 1.1's function, synthesized and laid out
# at 1.000 ns by the frozen flow (mk/fast.mk).
include = "signoff/hayange_dpp_fast.limits.toml"
design = "build/fast/design.json"

[vars]
odb = "build/fast/flow/7_fix.odb"
gds = "build/fast/flow/7_final.gds"

[files]
synth = "build/fast/flow/1_synth.v"
odb = "$odb"
gds = "$gds"

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

# The func SDC reads the grade's period from DPP_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/hayange_dpp_func.sdc"]
vars = { DPP_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/hayange_dpp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop with SI tied low, and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters through the two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the scan enable is a tester input in the shift mode, so the synchronizer's first flop also captures rst_n there, through the same two-flop synchronizer"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# One bump of each rail every 54 um across and 50 um up, on the M9 straps
# of its rail, which repeat every 6 um. VDD and VSS bumps alternate every
# 27 um across.
[power]
mode = "func"
sources.VDD = [["M9", 19.16, 35.0], ["M9", 19.16, 85.0], ["M9", 19.16, 135.0], ["M9", 73.16, 35.0], ["M9", 73.16, 85.0], ["M9", 73.16, 135.0], ["M9", 127.16, 35.0], ["M9", 127.16, 85.0], ["M9", 127.16, 135.0], ["M9", 181.16, 35.0], ["M9", 181.16, 85.0], ["M9", 181.16, 135.0], ["M9", 235.16, 35.0], ["M9", 235.16, 85.0], ["M9", 235.16, 135.0]]
sources.VSS = [["M9", 46.16, 35.0], ["M9", 46.16, 85.0], ["M9", 46.16, 135.0], ["M9", 100.16, 35.0], ["M9", 100.16, 85.0], ["M9", 100.16, 135.0], ["M9", 154.16, 35.0], ["M9", 154.16, 85.0], ["M9", 154.16, 135.0], ["M9", 208.16, 35.0], ["M9", 208.16, 85.0], ["M9", 208.16, 135.0], ["M9", 262.16, 35.0], ["M9", 262.16, 85.0], ["M9", 262.16, 135.0]]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "constant_output"
names = ["verdict_data[0]", "verdict_data[1]", "verdict_data[2]", "verdict_data[3]", "verdict_data[4]", "verdict_data[5]"]
reason = "bits 5:0 of the verdict word are reserved and driven as zero"

[[allow]]
what = "unread_input"
names = ["tiler_data[173]", "tiler_data[174]", "tiler_data[175]"]
reason = "bits 175:173 of the tiler word are reserved"

# AREA AND POWER OF RELEASE 1.3
# Release 1.2's grade drew 119.3 mW, which stays the bound, and its
# standard cells took 6,910.9 um2. Release 1.3 takes that area down by 10%.
[[goal]]
figure = "cell_area_um2"
max = 6200

[[goal]]
figure = "power_mw"
max = 119.3
