import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flow_dir = os.environ["FLOW_DIR"]
final = os.environ.get("FINAL", "7_final")

# The technology's LEF path counts from the DEF's folder, so the LEFs are
# given here with full paths. Without them every via is lost, with only a
# warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in [
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram_256x64.lef",
        "fakeregfile_128x64.lef",
    ]
]
options.lefdef_config.read_lef_with_def = False

# DEF AND CELLS
layout = pya.Layout()
layout.read(os.path.join(flow_dir, f"{final}.def"), options)
top = layout.cell("hayange_dpp")
if top is None:
    sys.exit("no top cell hayange_dpp in the DEF")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in ["L", "SL", "R"]:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

# CHECKS
# The kit ships no layout for the fake macros, so they stay empty.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell("hayange_dpp").copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)_", cell.name):
        print(f"empty cell {cell.name}")
        errors += 1
    if cell.name != "hayange_dpp" and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA"))
print(f"cells {output.cells()}, via cells {vias}")
if vias == 0:
    print("no via cells in the layout")
    errors += 1
if errors:
    sys.exit(f"{errors} errors in the GDS")

output.write(os.path.join(flow_dir, f"{final}.gds"))
print(f"written {os.path.join(flow_dir, f'{final}.gds')}")
