# Hayange-DPP

Hayange-DPP is the occluder depth pre-pass of one binning pipeline of a mobile
GPU. In the build pass it scores every primitive-bin pair from the tiler by
screen area and nearness and keeps the best four occluders of each of up to
512 bins. The raster pass draws them at 16 x 16-pixel block resolution with
conservative full-coverage tests and keeps the farthest covered depth of each
block. In the test pass the tiler replays the stream, and every pair gets a
32-bit verdict (primitive ID, bin, cull) for the parameter-buffer writer. It
is one flat ASAP7 block at 850 MHz with twenty SRAM macros.

![Placed layout](runs/hayange_dpp_placed.png)

The picture is the placed database of run 3: the score banks and occluder
macros in the north row, the depth macros in the south row, the logic band
between them, and the 15 reserved M7 stripes.

## Targets and results

Figures come from the RTL of commit 44bca3e. The bench figures are from
`make bench`, the placed timing from run 3 with the flow of commit b2ab593
(`runs/place_first_full.rst`), and the routed figures from run 4 with the
flow of commit 54380b6 and the whole sign-off run on it
(`runs/signoff_first.rst`). Macro figures
rest on the kit's abstract SRAM views, which have typical timing only, so
every slack that involves a macro is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 1176 ps | WNS +44.5 ps, TNS 0 after placement | run 3 |
| Placed timing, milestone bar | WNS no worse than -59 ps | +44.5 ps | run 3 |
| Scan shift clock | 10 ns | WNS +464.5 ps after placement | run 3 |
| Build rate | 100 pairs per 100 cycles | 100 | bench `workload` |
| Test rate | 100 pairs per 100 cycles | 100 | bench `workload` |
| Verdict latency | at most 7 cycles | 5 | bench `workload` |
| Raster cycles per bin | 64 / `RASTER_WIDTH` = 4 | 4 | bench `workload` |
| Cells | about 50,000 | 41,945 synthesized, 52,509 placed with taps | run 3 |
| SLVT share | at most 32% | 0.0% | run 3 |
| Outline | 1.6:1, 52% | 272.592 x 170.370 µm, 0.521 | `flow/outline.tcl` |
| Line and branch coverage | 90% | 100% and 100% | `make bench` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `make mutants` |
| Reset with four-state values | no unknown control output | pass | `tests/reset_x` |
| Routed setup at SS, extracted | WNS at least 0 | +14.7 ps | run 4, sign-off |
| Hold at FF, extracted | at least 0 | -4.1 ps on 4 scan paths (missed) | run 4, sign-off |
| SRAM clock lead at FF (review R8) | at least 50 ps | 67.4 ps | run 4, clock report |
| Global-route overflow, router violations | 0 | 0, 0 | run 4 |
| Static IR drop | at most 3% per rail | VDD 9.9%, VSS 33% (missed) | run 4, sign-off |
| DRC | no class beyond a stock block's | M6.W.2 (293), V7.M7.EN.1 (76) (missed) | run 4, sign-off |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passing | run 4 |

`RASTER_WIDTH` is 16. On the same RTL width 16 gave 41,945 cells and width 8
gave 36,052,
so 16 is the nearer to the planned size (`runs/raster_width.rst`).

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review
  table (`doc/design_review.rst`, rows R1 to R8, P1 and P2).
- The RTL of every unit and all twenty macros at full size, with their
  behavioural models in `tests/models/`.
- The reference model and the self-checking testbench with twelve runs, all
  passing, with 100% of lines (403) and of branches (137) covered by
  sign-off's coverage check, which CI runs.
- Constraints for `func` and `shift`, and the flow through synthesis,
  floorplan, power grid and placement, with the placed design inside the
  placed-timing bar.
- Scan chains stitched by placement (eight chains of 467 or 468 flops),
  checked by the scan shift test (`tests/scan_shift`), the clock tree with
  the SRAM lead, routing with no overflow or router violation, and a GDS.

Open:
- The design is not signed off. The first whole sign-off run
  (`runs/signoff_first.rst`) failed on hold at FF by 4.1 ps, static IR drop,
  two DRC rules at the score-bank power grid, port buffers and equivalence
  against the unstitched netlist. Each miss stands in `signoff/pending` with
  its figure and cause. `make signoff` is not written yet; the routed stages
  run as `make scan cts route gds`.
- One mutant survives: the input register's clock-gate enable forced on
  (`rtl/dpp_input.sv`). It only loads the register in cycles whose data no
  unit reads, and the bench drives garbage on `tiler_data` whenever
  `tiler_valid` is low without catching it. Sign-off's proof of that did not
  finish, so it is listed as a survivor. The draws catch 30 of 30 over all
  modules and 19 of 20 in control logic.
- `RASTER_WIDTH` = 8 is not run by the committed bench.
- The RTL is not frozen.

## Running it

The test command, also run by `.ci/run`:

```
make ci
```

It runs the sign-off checks `lock`, `design`, `bench` and `coverage`, the mutants, the
four-state reset run in Icarus, the flow through placement with its checks,
the floorplan check, and the early sign-off run on the placed database. The
flow stops on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply. Single stages are `make synth`,
`floorplan`, `pdn`, `place`, `check-floorplan`, `bench`, `mutants`,
`reset-x` and `early`. Build products go to `build/`.

Tools needed, all used where they are installed:
- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  counts as signed off, and the design is not signed off yet.
- Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, `jq`,
  Python 3 and GNU make.
- OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`, read in place.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and top-level testbench |
| `tests/models/` | behavioural models of the three SRAM macros |
| `tests/reset_x/` | four-state reset run in Icarus |
| `constraints/` | SDC for `func`, `shift`, and the flow's optimisation |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | outline sizing, SLVT share and floorplan checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan and review table |
| `runs/` | table of runs, run records and the layout picture |
