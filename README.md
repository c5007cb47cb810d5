# Hayange-DPP

Hayange-DPP is the occluder depth pre-pass of one binning pipeline of a mobile
GPU. In the build pass it scores every primitive-bin pair from the tiler by
screen area and nearness and keeps the best four occluders of each of up to
512 bins. The raster pass draws them at 16 x 16-pixel block resolution with
conservative full-coverage tests and keeps the farthest covered depth of each
block. In the test pass the tiler replays the stream, and every pair gets a
32-bit verdict (primitive ID, bin, cull) for the parameter-buffer writer. It
is one flat ASAP7 block at 850 MHz with twenty SRAM macros.

![Routed layout](runs/hayange_dpp_routed.png)

The picture is the final routed database of run 8: the score banks and
occluder macros in the north row, the depth macros in the south row, the
logic band between them, and the 15 M7 bus stripes kept free.

## Targets and results

The RTL is that of commit 44bca3e. Bench figures are from `make bench`, and
the routed figures from the whole sign-off run and the own checks of
`make signoff` on run 8 (`runs/signoff_final.rst`). Macro
figures rest on the kit's abstract SRAM views, which have typical timing
only and no layout, so every slack, power and IR figure that involves a
macro is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable; own checks pass | run 8, `make signoff` |
| Clock at SS (0.63 V, 100 C) | 1176 ps, setup WNS at least 0 | +19.6 ps extracted | run 8, sign-off |
| Hold at SS, TT and FF | at least 0 | +12.1, +9.5, +4.4 ps | run 8, sign-off |
| Scan shift clock | 10 ns | setup WNS +50.5 ps at SS | run 8, sign-off |
| Build rate | 100 pairs per 100 cycles | 100 | bench `workload` |
| Test rate | 100 pairs per 100 cycles | 100 | bench `workload` |
| Verdict latency | at most 7 cycles | 5 | bench `workload` |
| Raster cycles per bin | 64 / `RASTER_WIDTH` = 4 | 4 | bench `workload` |
| Cells | about 50,000 | 41,945 synthesized, 40,647 placed logic cells | run 8 |
| SLVT share | at most 32% | 0.4% | run 8, own check |
| Outline | 1.6:1, 52% at first synthesis | 272.592 x 170.370 µm, 0.521 | `flow/outline.tcl` |
| Utilization, final | | 53.0% | run 8, sign-off |
| Static IR drop | at most 3% per rail | 2.96% (VSS, 20.7 mV) | run 8, sign-off |
| Clock slew at registers, TT | at most 60 ps | 49.2 ps | run 8, sign-off |
| SRAM clock lead at FF (review R8) | at least 50 ps | 58.3 ps | run 8, own check |
| Register skew at SS and FF | | 93.9 ps, 61.1 ps | run 8, own check |
| DRC | no rule beyond a stock block's | none | run 8, sign-off |
| LVS, equivalence, gate-level bench | pass | pass | run 8, sign-off |
| M7 bus stripes | a third of M7 kept free | 33.8%, no block wire inside | run 8, own check |
| Scan chains | 8, balanced | 467 to 468 flops, shift test passes | run 8, own check |
| Line and branch coverage | 90% | 100% and 100% | `make bench` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Reset with four-state values | no unknown control output | pass | `tests/reset_x` |
| Power at the workload | | 102 mW, 93.5 mW of it in the macros | run 8, sign-off |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The RTL of every unit and all twenty macros at full size, the reference
  model and the self-checking bench with twelve runs, all passing, with 100%
  of lines and branches covered. CI runs the coverage check.
- Constraints for `func` and `shift`, and the flow from synthesis through
  scan stitching, the clock tree, routing, the hold fix on the routed
  database and the GDS, with the hand-off views (`make handoff`).
- `make signoff`, which rebuilds everything from the sources and runs the
  whole sign-off run and the project's own checks (scan shift, four-state
  reset, SLVT share, floorplan and utilization, M7 reservation, clock skew,
  insertion and SRAM lead).

Open:
- Hold at FF passes with 4.4 ps and the IR drop with 0.04 points to spare.
  The hold fix routes the block again, which moved one endpoint's hold by
  5.4 ps in run 8. Sign-off's macro power for IR is the Liberty power plus
  the specification's figure, so the drop near the score banks is
  pessimistic.
- One mutant survives: the input register's clock-gate enable forced on
  (`rtl/dpp_input.sv`). It only loads the register in cycles whose data no
  unit reads, and is listed as a survivor.
- `RASTER_WIDTH` = 8 is not run by the committed bench.
- The late scorer change (DISCARD eligibility) as an ECO with its own
  sign-off configuration, and the outline as a locked goal.

## RTL freeze

The RTL is frozen at commit 44bca3e, whose `rtl/` is unchanged since. From
here an RTL change needs a reason from a report, a review or a failing test.
The routed runs of this milestone called for no RTL change. The late change
to the scorer's eligibility (the DISCARD flag) will come as an ECO on the
frozen database, and the floorplan keeps an ECO room of 5.56 x 3.24 µm
beside the scorer for it.

## Running it

The test command, also run by `.ci/run`:

```
make ci
```

It runs the sign-off checks `lock`, `design`, `bench` and `coverage`, the
mutants, the four-state reset run in Icarus, the flow through placement with
its checks, the floorplan check, and the early sign-off run on the placed
database. The flow stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply.

`make signoff` builds everything to the GDS and runs
`signoff run signoff/hayange_dpp.toml` whole and then
`scripts/signoff_checks.sh`. It takes about 70 minutes from a clean
checkout on 15 cores. A failing own check is open when `signoff/pending`
lists it under its name, and fails the target otherwise. Static IR drop is
sign-off's own `ir` check, with the bump assumption of `doc/plan.rst` as its
`[power]` sources.

Single stages are `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`,
`route`, `fix`, `gds` and `handoff`, and the checks `check-floorplan`,
`bench`, `mutants`, `reset-x`, `early` and `own-checks`. Each stage runs at
8 threads and is redone only when the content of its inputs changes. Build
products go to `build/`.

Tools needed, all used where they are installed:
- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  counts as signed off. Run 8 of the frozen RTL is signed off.
- Yosys with `read_slang`, OpenROAD, KLayout, Verilator 5, Icarus Verilog,
  `jq`, Python 3 and GNU make.
- OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`, read in place.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and top-level testbench |
| `tests/models/` | behavioural models of the three SRAM macros |
| `tests/reset_x/` | four-state reset run in Icarus |
| `tests/scan_shift/` | scan shift simulation through every chain |
| `constraints/` | SDC for `func`, `shift`, and the flow's optimisation |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `scripts/` | outline sizing and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | table of runs, run records and the layout picture |
