#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 2.16  # 40 sites and 8 rows, room for the pins outside the core
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")


def load_statistic(path):
    text = open(path).read()
    # Yosys logs the Liberty files that stat reads ahead of the JSON.
    start = text.find("{")
    if start < 0:
        sys.exit(f"{path}: no JSON statistic")
    modules = json.loads(text[start:])["modules"]
    top = modules.get("\\hayange_dpp")
    if top is None or "area" not in top:
        sys.exit(f"{path}: no area for hayange_dpp")
    return top


def liberty_area(platform, macro):
    text = open(os.path.join(platform, "lib", "NLDM", macro + ".lib")).read()
    match = re.search(r"\barea\s*:\s*([\d.]+)", text)
    if not match:
        sys.exit(f"{macro}.lib: no area")
    return float(match.group(1))


def lef_size(platform, macro):
    text = open(os.path.join(platform, "lef", macro + ".lef")).read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        sys.exit(f"{macro}.lef: no SIZE")
    return float(match.group(1)), float(match.group(2))


def north_gap(rows):
    # The flipped occluder macros of the north row sit on the row grid with
    # their M4 pins on the M4 tracks (12 nm offset, 48 nm pitch). The row
    # count nearest the target that leaves them within 1.08 um of the core's
    # top edge is taken.
    margin = round(MARGIN * 1000)
    top = margin + rows * round(ROW_HEIGHT * 1000)
    height = 84000
    for row in range(rows, -1, -1):
        bottom = margin + row * round(ROW_HEIGHT * 1000)
        if bottom + height > top:
            continue
        if (bottom + height - 60 - 12) % 48 == 0:
            return top - bottom - height
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("statistic")
    parser.add_argument("output")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    top = load_statistic(arguments.statistic)
    counts = top["num_cells_by_type"]
    macro_area = 0.0
    cell_area = top["area"]
    for macro in MACROS:
        count = counts.get(macro, 0)
        if count == 0:
            sys.exit(f"no {macro} in the statistic")
        width, height = lef_size(platform, macro)
        macro_area += count * width * height
        # The statistic's total counts each macro at its Liberty area.
        cell_area -= count * liberty_area(platform, macro)

    core_target = (macro_area + cell_area) / UTILIZATION
    margin = MARGIN
    # (ASPECT h - 2 m) (h - 2 m) = core area, solved for the die height h
    b = -2 * margin * (ASPECT + 1)
    c = 4 * margin * margin - core_target
    die_height = (-b + math.sqrt(b * b - 4 * ASPECT * c)) / (2 * ASPECT)
    die_width = ASPECT * die_height

    target_rows = round((die_height - 2 * margin) / ROW_HEIGHT)
    candidates = [count for count in range(target_rows - 4, target_rows + 5) if north_gap(count) <= 1080]
    rows = min(candidates, key=lambda count: abs(count - target_rows))
    core_height = rows * ROW_HEIGHT
    sites = round((ASPECT * (core_height + 2 * margin) - 2 * margin) / SITE_WIDTH)
    core_width = sites * SITE_WIDTH
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    utilization = (macro_area + cell_area) / (core_width * core_height)

    lines = [
        f"# Sized by scripts/outline.py from the synthesis statistic: macros {macro_area:.1f} um2,",
        f"# standard cells {cell_area:.1f} um2, core utilization {utilization:.4f} (target {UTILIZATION}),",
        f"# die {die_width / die_height:.4f}:1, {sites} sites by {rows} rows, {MARGIN} um margin for pins,",
        f"# north row {north_gap(rows) / 1000:.3f} um below the core edge.",
        f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}",
    ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
