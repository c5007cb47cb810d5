include = "signoff/hayange_dpp.limits.toml"
design = "design.json"

[vars]
odb = "build/flow/6_route.odb"
gds = "build/flow/6_final.gds"

[files]
synth = "build/flow/1_synth.v"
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

[[mode]]
name = "func"
sdc = ["constraints/hayange_dpp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hayange_dpp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "synthesis maps every flop to a scan flop with SE on scan_en, and the chains are stitched by placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters through the two-flop synchronizer"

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

# One bump of each rail every 50 um or so, on the M9 straps that the grid
# lays at 10.8 um pitch; the GPU grid feeds the block only there.
[power]
mode = "func"
sources.VDD = [["M9", 20.36, 35.0], ["M9", 20.36, 85.0], ["M9", 20.36, 135.0], ["M9", 74.36, 35.0], ["M9", 74.36, 85.0], ["M9", 74.36, 135.0], ["M9", 128.36, 35.0], ["M9", 128.36, 85.0], ["M9", 128.36, 135.0], ["M9", 171.56, 35.0], ["M9", 171.56, 85.0], ["M9", 171.56, 135.0], ["M9", 225.56, 35.0], ["M9", 225.56, 85.0], ["M9", 225.56, 135.0]]
sources.VSS = [["M9", 47.36, 35.0], ["M9", 47.36, 85.0], ["M9", 47.36, 135.0], ["M9", 101.36, 35.0], ["M9", 101.36, 85.0], ["M9", 101.36, 135.0], ["M9", 155.36, 35.0], ["M9", 155.36, 85.0], ["M9", 155.36, 135.0], ["M9", 198.56, 35.0], ["M9", 198.56, 85.0], ["M9", 198.56, 135.0], ["M9", 252.56, 35.0], ["M9", 252.56, 85.0], ["M9", 252.56, 135.0]]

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
names = ["tiler_data[172]", "tiler_data[173]", "tiler_data[174]", "tiler_data[175]"]
reason = "DISCARD is ignored until the scorer's eligibility change, and bits 175:173 are reserved"
