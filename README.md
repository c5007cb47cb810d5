# Hayange-DPP

Hayange-DPP is the occluder depth pre-pass of one binning pipeline of a mobile
GPU. In the build pass it scores every primitive-bin pair from the tiler by
screen area and nearness and keeps the best four occluders of each of up to
512 bins. The raster pass draws them at 16 x 16-pixel block resolution with
conservative full-coverage tests and keeps the farthest covered depth of each
block. In the test pass the tiler replays the stream, and every pair gets a
32-bit verdict (primitive ID, bin, cull) for the parameter-buffer writer. It
is one flat ASAP7 block at 850 MHz with twenty SRAM macros.

![Routed layout of the NO_CULL metal ECO database](runs/hayange_dpp_metal_eco_routed.png)

The picture is the NO_CULL metal ECO database of run 12, which runs 13 and 19
rebuilt byte for byte (the frozen and
discard ones are `runs/hayange_dpp_routed.png` and
`runs/hayange_dpp_eco_routed.png`): the score banks and occluder macros in the
north row, the depth macros in the south row, the logic band between them,
and the 15 M7 bus stripes kept free.

## Release 1.3 (runs 26 and 27): the grade's area and clock tree

Release 1.3 is the flow of commit 2b96491, which run 27 built from a clean
checkout beside the project's checkout and an empty build folder and
signed off at all four levels in one uninterrupted `make release`
(`runs/signoff_run27.rst`), with review row P7 open. Release 1.3 recovers the 1 GHz
grade's area and balances its clock tree at the same function, period,
outline, pins and strap centres (`doc/plan.rst`, section "Area recovery
and clock tree"). Synthesis maps only the raster's edge setup, corner and
edge cones with the platform's area script and the rest with the speed
script (`ABC_AREA_SCOPE`, `runs/synth_lever.rst`). The tree stage balances
every clock gate, group and leaf and the SRAM leads in one loop after the
SRAM buffers are hung (`flow/clock_balance.tcl`,
`runs/clock_tree_fast.rst`) and checks every register against 50 µm from
its leaf buffer. Commits after 2b96491 add the tree stage's
`CLOCK_ROOT_DELAY` trial (review row P7), unset in every level; with it
unset, the tree stage of commit e8dab61 gave `5_cts.odb` byte for byte
run 27's at `hayange_dpp` and at the grade, the two levels that build a
tree, so the four databases do not move (`runs/clock_paths_p7.rst`). Repair for area after the tree and after routing gave
back almost nothing and is not used (`runs/area_repair.rst`). Run 26 is
the flow of commit 411dff0 (`make fast`, then the grade's sign-off run with
`--record` and with `--release`, the own checks, `make handoff-fast
fast-pins fast-clock-paths fast-leaf-far`), recorded in
`runs/fast_recovery.rst`.

| Figure | Target | Release 1.2 grade (run 17, commit 1d38f96) | Release 1.3 grade (run 26, commit 411dff0) |
|---|---|---|---|
| Grade's sign-off run | SIGNOFF PASS | PASS, 28 checks (`--record`), 29 (`--release`) | PASS, 28 checks (`--record`), 29 (`--release`, goals 8 of 8, `record` 19 of 19) |
| Sign-off's `cell_area_um2` | at most 6,200 µm² | 6,910.9 µm² | 6,011.2 µm² |
| Sign-off's `power_mw` at the workload | at most 119.3 mW | 119.26 mW | 119.04 mW |
| Power split: clock, sequential, combinational, macro | reported | 2.57, 2.17, 4.84, 109.68 mW | 2.57, 2.17, 4.61, 109.68 mW |
| Power split: internal, switching, leakage (all instances) | reported | 69.52, 4.61, 2.66 mW | 69.62, 4.27, 2.67 mW |
| Register skew at SS (FF), own check, spares counted | at most 70 ps | 129.0 ps (80.8 ps) | 61.3 ps (40.7 ps) |
| Least SRAM clock lead at FF, own check | at least 55 ps | 50.5 ps | 63.3 ps |
| Farthest register from its leaf buffer | at most 50 µm | 50.7 µm (tree estimate) | 40.3 µm, `make fast-leaf-far` passes |
| Clock tree paths of the views, SS and FF | within 20 ps of 1.2's | reference | min within 4.1 ps; max 54.4 ps (SS) and 28.6 ps (FF) under, open in `signoff/pending` after three attempts (`runs/clock_paths_p7.rst`) |
| Setup at SS, func (shift) | at least 0 at 1000 ps | +25.3 ps (+53.5 ps) | +11.8 ps (+54.4 ps) |
| Hold at SS, TT, FF | at least 0 | +12.9, +12.6, +6.2 ps | +8.2, +9.8, +7.2 ps |
| Static IR drop, worst rail | at most 3% | 2.78% (VSS, 19.5 mV) | 2.78% (VSS, 19.4 mV) |
| DRC, LVS, equivalence, gate-level bench | pass | pass | pass |
| Cells synthesized, placed | | 57,877, 58,842 | 47,569, 47,494 |
| SLVT share (own check) | at most 32% | 1.5% (873 cells) | 3.0% (1,437 cells) |
| Own checks, `make handoff-fast`, `make fast-pins` | pass | pass | pass |
| `make release` of the four levels from a clean checkout | SIGNOFF PASS at all four | run 19 | run 27: PASS at all four (29, 30, 30, 29 checks with `--release`), own checks, handoff 54 items each, pins and leaf check pass; clock paths open |

The clock tree path target conflicts with the skew target as written: the
skew fell because the latest registers came 64 ps earlier at SS, with the
earliest register and the mean clock arrival within 4 ps of release 1.2's,
and the timing model's maximum path is the latest register and its minimum
path the earliest SRAM clock pin (`scripts/clock_pins.tcl`). A top built
with OpenROAD balances its flops to the maximum path
(`scripts/top_balance.tcl`). Three attempts to bring it back are recorded
in `runs/clock_paths_p7.rst` (runs 28 to 30, none released): a root delay
with larger SRAM leads (attempt 3b, `CLOCK_ROOT_DELAY`, unset in every
level) brought the maximum paths within 3.7 ps and signed off, but left
the minimum paths at SS 33.7 ps over, moved the register mean 50.8 ps and
the port arcs up to 106 ps later, and left 5.5 ps on the `rst_n` bound, so
release 1.3 keeps run 26's tree and the plan has to say which figure a
top balances to. The three released levels' databases, rebuilt
with the shared scripts of this release (run 25), are run 19's byte for
byte (`runs/fast_recovery.rst`). Release 1.2's grade is built from its own
commit: `git worktree add ../hayange-1.2 1d38f96`, then `make fast` (or
`make release` for all four levels) in that checkout.

## Release 1.2 (runs 17 and 19): the 1 GHz grade `hayange_dpp_fast`

Release 1.2 is the flow of commit 1d38f96, which run 19 built from a
clean checkout and an empty build folder and signed off at all four
levels in one uninterrupted `make release` (`runs/signoff_run18.rst`).
Release 1.2 adds a fourth level, the 1 GHz speed grade
`hayange_dpp_fast`: release 1.1's function (the frozen RTL with
`eco/*.patch` and `eco/no_cull/*.patch`, synthesized as RTL) at 1.000 ns at
SS, with 1.1's outline, pins and pin layers, built by `mk/fast.mk` with the
same flow and its own settings (`doc/plan.rst`, section "Speed grade").
It needed no RTL stage: the platform's area script in synthesis, SLVT in
repair, balanced ungated clock groups and clock gates, and leaf buffers on
their registers' centre took it from -1.4 ps at placement (released
settings) to sign-off (`runs/fast_grade.rst`). The locked bench with the
released bench patches passes on it unchanged.

The grade's column of the table below is run 17 (commit adab0d7,
`runs/fast_grade.rst`): the flow of that commit in the build folder of runs 14 to 17, from the power grid onward on the grade's own synthesis, then
`signoff run signoff/hayange_dpp_fast.toml --record` and `--release`,
`make handoff-fast` and `make fast-pins`. Run 19 is `make release` on a
fresh clone of commit 1d38f96 with an empty build folder: the four
levels' layouts, their sign-off runs with the release bars in the
Makefile's order (review row G4), the own checks, `make handoff` of the
four sets and `make fast-pins`, in one command that exited 0. Its four
databases are those of runs 12 and 17 byte for byte (SHA-256 in
`runs/signoff_run18.rst`), so every figure of the table stands for run 19
too, and its `record` checks passed 19 of 19 items at each level.

## Release 1.1 (runs 12 and 13)

Release 1.1 adds three things to the block. The frozen database gets 40
groups of spare cells in its base layers (`flow/spares.tcl`,
`doc/plan.rst` section Spare cells, `runs/spares.rst`). The late change
NO_CULL (bit 4 of TEST_BEGIN) is a third level, `hayange_dpp_metal_eco`,
made from those spares in metal alone on the discard ECO's routed
database (`eco/no_cull/`, `flow/metal_eco.tcl`, `runs/metal_eco.rst`). And
the timing models get a min Liberty per corner that a top reads with
`read_liberty -min` for hold (`doc/integration.rst`,
`runs/handoff_early_arcs.rst`).

Every figure of this table is from run 12: the flow of commit 5aaaecf
(`flow/metal_eco.tcl` of commit 45ee1bd) built from an empty build folder
on this machine, and `signoff run --record` on each level. The RTL is
commit 44bca3e's, with `eco/*.patch` at the ECO level and
`eco/no_cull/*.patch` as well at the metal level. Run 13
(`runs/signoff_run13.rst`) is a plain `make signoff` on a clean clone with
an empty build folder: it built three databases that are byte for byte
run 12's, so every figure is the same, and gave SIGNOFF PASS with 29, 30
and 30 checks (the `record` check included), own checks passing, and
`signoff run --release` and `make handoff` passing at all three levels.
It stopped once, on a make-rule fault at the metal stage, and went on
after the fix (commit 7b71392) with no stage input changed.

| Target | Limit | Frozen (`hayange_dpp`) | Discard ECO (`hayange_dpp_eco`) | NO_CULL (`hayange_dpp_metal_eco`) | 1 GHz grade (`hayange_dpp_fast`), run 17 |
|---|---|---|---|---|---|
| Whole sign-off run, `--record` (run 12) | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 28 checks |
| `signoff run --release` (run 12) | PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | run 17 in the row below |
| Plain `make signoff`, clean checkout and empty build folder (run 13a) | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | run 19 below |
| `signoff run --release` (run 13a) | PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 29 checks (`record` 19 of 19) |
| `make handoff` view checks, SS and FF (run 13a) | pass | 54 items pass | 54 items pass | 54 items pass | 54 items pass (run 17) |
| `make release` (`make signoff` with `--release`, then `make handoff fast-pins`), clean checkout of 1d38f96 and empty build folder, uninterrupted (run 19) | SIGNOFF PASS, handoff and pins pass | PASS, 29 checks; handoff 54 items pass | PASS, 30 checks; handoff 54 items pass | PASS, 30 checks; handoff 54 items pass | PASS, 29 checks; handoff 54 items pass; pins pass |
| Own checks (scan shift, reset, SLVT, floorplan, M7, clock) | pass | pass | pass | pass | pass |
| Setup at SS, func | at least 0 at 1176 ps | +12.3 ps | +12.4 ps | +12.4 ps | +25.3 ps at 1000 ps |
| Hold at SS, TT, FF | at least 0 | +9.8, +7.5, +5.3 ps | +10.2, +7.7, +5.5 ps | +9.8, +7.3, +5.2 ps | +12.9, +12.6, +6.2 ps |
| Static IR drop, worst rail | at most 3% | 2.49% (17.4 mV) | 2.47% (17.3 mV) | 2.46% (17.2 mV) | 2.78% (VSS, 19.5 mV; VDD 1.83%) |
| DRC | no rule beyond a stock block's | none | none | none | none |
| Cells | about 50,000 estimated | 41,945 synthesized and 520 spares, 41,203 placed | 42,599 synthesized, 41,246 placed | 42,413 synthesized (resynthesis for equivalence only), 41,246 placed | 57,877 synthesized (area script) and 637 spares in 49 groups, 58,842 placed |
| Utilization | | 53.2% | 53.2% | 53.2% | 56.6% |
| Cells added / removed / moved / resized | ECO: at most 80 added; metal: 0 each | | 48 / 5 / 0 / 0 | 0 / 0 / 0 / 0 |  |
| Nets rerouted | ECO at most 300, metal at most 35 | | 106 | 14 |  |
| Scan chains | 8, shift test passes | 472 to 473 flops | 472 to 474 flops | 472 to 474 flops | 473 to 474 flops |
| Power at the workload | | 102.4 mW | 101.8 mW | 100.9 mW | 119.3 mW (leakage 2.7, macros 109.7) |
| Mutants, all and control | 85% and 70% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% (the NO_CULL RTL) |
| Clock slew at TT, port-register skew at SS | at most 60 ps; 5% of the period | | | | 28.8 ps; 32.8 ps (limit 50) |
| SLVT share (own check) | at most 32% | | | | 1.5% (873 cells) |
| Footprint and pins against 1.1 (`make fast-pins`) | the same | | | reference | same outline, 231 signal pins, supply strap centres (straps 2.0 µm wide) |
| Rates, verdict latency, raster cycles per bin | 100%, at most 7, 4 (grade) | 100%, 5, 4 | 100%, 5, 4 | 100%, 5, 4 | 100%, 5, 4 |

Release 1.2 is the flow of commit 1d38f96 (run 19); later commits add run
records and documents only. Release 1.1 is the flow of commit 7b71392,
which run 13 built and signed off, and release 1.0 stays buildable from
commit 66734a1.

## Release 1.0 targets and results (run 10)

Two databases are signed off at the same locked limits: the frozen one
(`hayange_dpp`, RTL of commit 44bca3e) and the discard ECO built on it
(`hayange_dpp_eco`, `eco/` applied). Every figure below is from run 10,
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 66734a1
(`runs/signoff_run10.rst`), unless the source column names another. The
clone's build folder was empty when the first run on it started at commit
af19120; run 10 redid every stage whose inputs had changed since (hold fix,
GDS, ECO and both sign-off runs) and kept synthesis to routing, whose
inputs were unchanged. Run 11, the same target on a fresh clone of commit
5cefa86 with an empty build folder, rebuilt everything and gave the same
verdicts, with identical flow reports at every stage it shares with run 10. Macro figures rest on the kit's abstract SRAM views,
which have typical timing only and no layout, so every slack, power and IR
figure that involves a macro is an estimate.

| Target | Limit | Frozen (`hayange_dpp`) | ECO (`hayange_dpp_eco`) | Source |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | run 10 |
| `signoff run --release` | PASS | PASS, 29 checks | PASS, 30 checks | run 10, `runs/release.rst` |
| Own checks (scan shift, reset, SLVT, floorplan, M7, clock) | pass | pass | pass | run 10 |
| Setup at SS (0.63 V, 100 C), func | at least 0 at 1176 ps | +12.9 ps | +11.0 ps | run 10 |
| Hold at SS, TT, FF | at least 0 | +15.1, +13.3, +8.3 ps | +15.1, +13.3, +8.3 ps | run 10 |
| Scan shift at 10 ns, setup at SS | at least 0 | +58.7 ps | +58.6 ps | run 10 |
| Build and test rate | 100 pairs per 100 cycles | 100, 100 | 100, 100 | bench `workload` |
| Verdict latency | at most 7 cycles | 5 | 5 | bench `workload` |
| Raster cycles per bin | at most 8 (64 / `RASTER_WIDTH`) | 4 | 4 | bench `workload`; 8 at width 8 (`make bench-raster8`) |
| Die area (outline at RTL freeze) | 46,441 to 46,442 µm² | 46,441.5 µm² (272.592 x 170.370 µm) | 46,441.5 µm² | run 10 |
| Cells | about 50,000 estimated | 41,945 synthesized, 40,605 placed | 42,599 synthesized, 40,650 placed | run 10 |
| SLVT share | at most 32% | 0.1% | 0.1% | run 10, own check |
| Utilization | | 53.0% | 53.0% | run 10 |
| Static IR drop, worst rail | at most 3% | 2.48% (VSS, 17.4 mV) | 2.47% (VSS, 17.3 mV) | run 10 |
| Clock slew at registers | at most 60 ps | 39.4 ps | 39.4 ps | run 10 |
| Register skew SS / FF | | 73.8 / 45.3 ps | 73.7 / 45.4 ps | run 10, own check |
| SRAM clock lead at FF (review R8) | at least 50 ps | 55.8 ps | 55.9 ps | run 10, own check |
| DRC | no rule beyond a stock block's | none | none | run 10 |
| LVS, equivalence, gate-level bench | pass | pass | pass | run 10 |
| M7 bus stripes | a third of M7 free | 33.8%, no block wire inside | 33.8%, no block wire inside | run 10, own check |
| Scan chains | 8, shift test passes | 467 to 468 flops | 467 to 469 flops | run 10, own check |
| ECO cells added / removed / moved | goal at most 80 added | | 50 / 5 / 0 | run 10 |
| ECO nets rerouted | goal at most 300 | | 123 | run 10 |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | run 10 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | run 10 |
| Power at the workload | | 102.0 mW (93.5 in macros) | 101.5 mW | run 10 |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The RTL of every unit and all twenty macros at full size, the reference
  model and the self-checking bench, with 100% of lines and branches
  covered.
- Constraints for `func` and `shift`. In `shift` the scan enable is a tester
  input timed within the shift period, so its tree to 3,740 scan flops and
  21 clock gates is timed.
- The flow from synthesis through scan, the clock tree, routing, the hold
  fix and the GDS. The hold fix and the ECO reroute only the nets whose pins
  changed, with every other wire held (`runs/reroute.rst`).
- The power grid fixed at the score banks: an M7 pair in every free stripe
  and denser macro straps took the drop from 2.96% to 2.48%
  (`runs/ir_grid.rst`). Outlying ungated flops get a group buffer in the
  tree itself, which replaced the post-tree leaf buffer and took register
  skew at SS from 93.9 to 73.8 ps (`runs/clock_skew.rst`).
- The discard ECO (`eco/`, `flow/eco_cone.tcl`, `flow/eco.tcl`,
  `runs/eco_discard.rst`): the case in `tests/cases/` is culled wrongly by the
  frozen RTL (`make eco-case-frozen`) and passed by the ECO bench
  (`make eco-bench`), both in CI.
- The bench at `RASTER_WIDTH` = 8 (`make bench-raster8`, 8 raster cycles per
  bin) and a check that the input register's clock gate stays closed without
  an accepted word (`make gate-check`), both in CI.
- Hand-off views for each database, with a max timing model for setup and a
  min model for hold at each corner, and a check that reads them back
  against the flat block (`make handoff`, `doc/integration.rst`,
  `runs/handoff_early_arcs.rst`).
- Spare cells in the base: 40 groups, 520 cells beside the 41,945
  functional ones, placed after global placement by `flow/spares.tcl` and
  re-signed on run 12 (`runs/spares.rst`). The discard ECO was rebuilt on
  the new base unchanged and uses no spare.
- The NO_CULL metal ECO (`eco/no_cull/`, `flow/metal_eco.tcl`,
  `runs/metal_eco.rst`): seven spare cells, no cell added, removed, moved or
  resized, fill kept, fourteen nets rerouted. The NO_CULL case in
  `tests/cases/no_cull.sv` fails on the discard RTL
  (`make metal-case-discard`) and passes in the metal level's bench
  (`make metal-bench`), both in CI.
- Release 1.1: run 13 rebuilt the three levels from a clean checkout and
  an empty build folder and signed them off (`runs/signoff_run13.rst`).
- Release 1.2: run 19, one uninterrupted `make release` of the four levels
  from a clean checkout of 1d38f96 and an empty build folder, exited 0
  with SIGNOFF PASS at all four (29, 30, 30 and 29 checks with the release
  bars), the own checks, `make handoff` at all four and `make fast-pins`
  passing; at most three sign-off runs went at once, the grade's after
  the released ones, and none beside routing or a hold fix (review row
  G4, `runs/signoff_run18.rst`). It rebuilt the grade in place from an
  empty folder with run 17's database, byte for byte.
- The 1 GHz grade, `hayange_dpp_fast` (`mk/fast.mk`,
  `signoff/hayange_dpp_fast.toml`, `doc/plan.rst` section "Speed grade",
  `runs/fast_grade.rst`): run 17 passes sign-off, `--release`, the own
  checks, its hand-off check and the pin comparison with 1.1. Review rows
  G1 to G3 are covered by it (`doc/design_review.rst`).
- `make ci` prints its count of the targets that ran and failed (it had
  been a fixed line in `.ci/run`); the grade's synthesis and early
  sign-off run are in it.
- Release 1.3's grade (run 26, `runs/fast_recovery.rst`): SIGNOFF PASS
  with `--record` (28 checks) and with `--release` (29 checks, goals 8 of
  8, `record` 19 of 19), cell area 6,011.2 µm² and 119.04 mW as sign-off
  goals, register skew 61.3 ps at SS, least SRAM clock lead 63.3 ps at FF,
  the farthest register 40.3 µm from its leaf buffer, checked by the tree
  stage and by `make fast-leaf-far`; own checks, `make handoff-fast` and
  `make fast-pins` pass. Review rows P1 to P6 pass.
- Release 1.3: run 27, one uninterrupted `make release` of the four
  levels from a clean checkout of 2b96491 beside the project's checkout
  and an empty build folder, exited 0 in 2 hours 0 minutes: SIGNOFF PASS at all four levels with the release bars (29, 30, 30 and 29 checks), the own checks, `make handoff` (54 items each), `make fast-pins` and `make fast-leaf-far` passing, and `make fast-clock-paths` open as listed. Its databases are run 19's and run 26's, byte for byte (`runs/signoff_run27.rst`).
- The lever placements `make fast-lever-base` and `fast-lever-slvt` were
  rebuilt from an empty folder and gave runs 14a and 14b's class tables
  (run 21, `runs/fast_grade.rst`).
- The route stage's negative global-route slack on `rst_n` is explained:
  the bound counts the reference register's clock latency, which the
  router's estimate makes about 50 ps later than extraction
  (`runs/findings.rst`, `doc/plan.rst`). The flow stays as it is.

Open:
- No uninterrupted run was made on release 1.1's own commit (7b71392):
  run 13a stopped once at the metal stage on the make-rule fault that
  7b71392 fixes, and run 13b was stopped at the hold fix. Run 19 rebuilt
  1.1's three databases byte for byte at 1d38f96 in one run.
- The grade's clock tree paths in its views (review row P7): the maximum
  paths are 54.4 ps (SS) and 28.6 ps (FF) under release 1.2's, against
  20 ps, while the minimum paths and the mean clock arrival are within
  4.1 ps. The latest registers came earlier to cut the skew, so this target
  and the skew target conflict as written. Open in `signoff/pending` after
  three attempts (`runs/clock_paths_p7.rst`); the best trial (attempt 3b)
  meets six of the eight figures at the cost of the register mean, the
  port arcs and the `rst_n` margin, and is not released.
- The grade's setup slack at SS fell from +25.3 to +11.8 ps: the balanced
  tree no longer holds the `bin_step` group ahead of the mean, and that
  group launches the worst path (`runs/paths_fast_run26.rst`). Its power is
  0.22 mW under the 119.3 mW bound.
- The balancing loop does not reach its windows (31 movers outside when it
  stops). The tree rests on the round of least skew and on moving 13 lone
  registers after the loop, and the loop that served release 1.2's
  netlist did not converge on the new one, so a new netlist may need the
  loop again. Its buffer-resizing step keeps almost nothing, since the
  builder's dummy loads hide most leaves from it.
- How the speed script maps the rest of the netlist depends on the area
  script's scope in ways that we could not explain
  (`runs/synth_lever.rst`), so the wire-free classes are read again on
  every new netlist.
- `AREA_RECOVERY` stays in the flow unused: the recovery gave back about
  20 µm² and the stage stops when it is set, on the slew violations it
  leaves (`runs/area_repair.rst`).
- About 600 of the grade's hold delay cells sit on scan hops between clock
  gates, which the stitching fixes before the tree is built
  (`runs/clock_tree_fast.rst`).
- Placement names each spare tie net after its tie cell, which a Verilog
  netlist cannot hold. The hold fix stage renames them (`spare_N_low`)
  rather than placing again.
- The metal ECO finds its tap points from named registers through buffers,
  but those names, like the discard ECO's `[frozen]` except list, come from
  synthesis.
- One control mutant still survives in sign-off's count: the input
  register's clock-gate enable forced on (`rtl/dpp_input.sv`). The register
  is read only in the cycle after an accepted word, so no port shows it and
  the bench, which may not look inside the design, cannot catch it.
  `make gate-check` catches it with a bound assertion and is seen to fail on
  that mutant.
- Sign-off adds the locked macro powers to the macros' Liberty power, so
  each score bank is charged 5.7 mW against the 1.0 mW the requirements
  assume. The IR figure is pessimistic there; no row is pending for it.
- The locked limits plan 100,000 cells against the requirements' estimate
  of about 50,000, and allow 8 raster cycles per bin where the design gives
  4. Both stand as locked.

## RTL freeze and the ECO

The RTL is frozen at commit 44bca3e, whose `rtl/` is unchanged since, and
`make` still rebuilds the frozen database from it. The driver team's late
change (a discarding primitive never becomes an occluder) is the only change
after the freeze. It is taken as an ECO on the frozen routed database: the
RTL, bench and model changes are patches in `eco/` that make applies to a
copy, and the ECO has its own sign-off configuration with the same locked
limits, a `[frozen]` table and its own goals.

## Release 1.0

Release 1.0 is commit 66734a1: the RTL of commit 44bca3e, the discard ECO
of `eco/`, and the flow that built run 10 from a clean checkout. Both
databases are signed off at the same limits in that one run, and
`signoff run --release` gave SIGNOFF PASS for `hayange_dpp` and
`hayange_dpp_eco` (`runs/release.rst`). The commits after it up to the
spare cells added CI targets, run records and documents only; release 1.1
then changed the flow. The hand-off views of both databases are built
by `make handoff` and passed their check on run 10's databases.

## Running it

The test command, also run by `.ci/run`:

```
make ci
```

It runs the sign-off checks `lock`, `design`, `bench` and `coverage` of the
frozen level and the mutants, the bench at `RASTER_WIDTH` = 8, the clock-gate
check, the ECO level's bench and coverage, the DISCARD case on the frozen
RTL, the metal level's bench and coverage, the NO_CULL case on the discard
RTL, the four-state reset run in Icarus, the flow through placement (with
the spares) and its floorplan check, and the early sign-off runs of the
other three levels on their synthesized netlists, the 1 GHz grade's among
them. The four syntheses (frozen, discard ECO, NO_CULL and the grade's, at
1000 ps with the area script on the raster's edge setup cones) run beside
the benches. The grade has no RTL
of its own (its RTL is the NO_CULL level's), so its bench and mutants are
not run again; `make ci` adds them (`fast-bench`, `fast-mutants`) as soon
as `fast/` holds a patch. Its last line counts the targets that ran and
those that failed, from their exit codes, and the target fails with any
failed: at commit b336019 it printed
`ci: 19 passed, 0 failed` in 15.4 minutes from a clean clone with an empty
HOME, beside three place-and-route runs on the same machine, and with an
unknown target added to the list (`make ci CI_TARGETS="reset-x
no-such-target"` in that clone, then at commit 5b7a201) it printed `ci: no-such-target failed` and
`ci: 11 passed, 1 failed` and exited 2. At commit a958d87, from another clean clone with an empty HOME, it printed `ci: 19 passed, 0 failed` in 12.7 minutes, beside the grade's last stages and sign-off run. Earlier: 20.6 minutes at commit
da65ae7 and 22.6 minutes at 318bcea (three syntheses); the time varies with
the machine's load. The flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.

`make signoff` builds and signs off the four levels, in an order that the
Makefile sets for memory (review row G4; 47 GB and no swap here): first the
1 GHz grade's layout (`make fast`) beside the released levels' (the frozen
database to the GDS, the discard ECO on it with `make eco` and the NO_CULL
metal ECO on that with `make metal`); then `signoff run` on
`signoff/hayange_dpp.toml`, `signoff/hayange_dpp_eco.toml` and
`signoff/hayange_dpp_metal_eco.toml` side by side with nothing else
running; then `signoff run` on `signoff/hayange_dpp_fast.toml` alone, with
`scripts/signoff_checks.sh` on the four databases beside it. So at most
three sign-off runs go at once and none beside routing or a hold fix.
`make release` is `make signoff SIGNOFF_FLAGS=--release` followed by
`make handoff fast-pins fast-clock-paths fast-leaf-far` (until commit
1d38f96, `make handoff fast-pins`). From an empty build folder `make release` took
2 hours 0 minutes in run 27 and 2 hours 36 minutes in run 19 (15 cores, 47 GB; stage times and the
memory it used in `runs/signoff_run18.rst`). A plain `make signoff`
reports one check more per level than a run with `SIGNOFF_FLAGS=--record`,
because the record check then runs: run 13a (plain) gave 29, 30 and 30
passed where run 12 (with `--record`) gave 28, 29 and 29, and the grade
gave 28 with `--record` and 29 in its `--release` run (run 17). Run 19's
`make release` reported 29, 30, 30 and 29 (the released levels' counts are
run 13a's plain ones; no plain `make signoff` of the four levels was run). The `lock` check compares the project with the
locked limits only where they stand beside the checkout; in a clone
elsewhere sign-off reports it not applicable, one check fewer at each
level (run 18: 28, 29, 29 and 28), and so does `make ci` there. A failing own check is open
when `signoff/pending` lists it under its name, and fails the target
otherwise. `make handoff` writes the views of the four databases and
checks them; `make fast-pins` compares the grade's abstract with 1.1's
(`scripts/compare_lef_pins.py`, first seen failing on 1.1's abstract with
the clock pin moved one track, `make fast-pins-moved`). `make
fast-clock-paths` compares the clock tree paths of the grade's views with
release 1.2's (`flow/clock_paths_1_2.txt`) after failing on its own
figures with one path moved 21 ps, and reports its miss open while
`signoff/pending` lists `clock_paths`. `make fast-leaf-far` runs the tree
stage's farthest-register check on the grade's tree as built and with one
register moved 100 µm away, where it must stop.

The lock check of an older release commit fails: `signoff run` compares
the project with the lock of today, and the limits files locked after that
commit are missing there. Run on clones of the release commits, `signoff
run ... --only lock` reported `1 of 6 locked files are missing or changed:
signoff/hayange_dpp_fast.limits.toml` at release 1.1 (commit 318bcea) and
2 of 6 (that file and `signoff/hayange_dpp_metal_eco.limits.toml`) at
release 1.0 (commit 66734a1). The lock now holds seven files, and at
release 1.3 (commit 2b96491) the same run reported `1 of 7 locked files are
missing or changed: signoff/hayange_dpp_square.limits.toml`. Such a commit
still rebuilds its own databases, with that one check failing.

`signoff/hayange_dpp_square.limits.toml` holds the locked limits of a
square derivative. It is copied from the lock so that the lock check
passes, and no level of this project uses it yet.

Single stages are `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`,
`route`, `fix`, `gds`, `eco`, `metal`, `fast`, `handoff`, and the checks
`check-floorplan`, `bench`, `mutants`, `reset-x`, `early`, `early-eco`,
`early-metal`, `early-fast`, `metal-bench`, `metal-case-discard`,
`fast-bench`, `fast-pins`, `fast-clock-paths`, `fast-leaf-far`,
`own-checks` and `own-checks-fast`; the grade's
levers are `make fast-lever-base` and `fast-lever-slvt`
(`runs/fast_grade.rst`). Each
stage runs at 8 threads and is redone only when the content of its inputs
changes. Build products go to `build/`.

Tools needed, all used where they are installed:
- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  counts as signed off. Runs 10 (release 1.0, two levels), 13 (release 1.1, three levels) and 19 (release 1.2, four levels, the 1 GHz grade among them) and 27 (release 1.3) are signed off.
- Yosys with `read_slang`, OpenROAD, KLayout, Verilator 5, Icarus Verilog,
  `jq`, `patch`, Python 3 and GNU make.
- OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`, read in place.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (frozen) |
| `eco/` | the discard ECO as patches to the RTL, bench and model, and NO_CULL in `eco/no_cull/` |
| `tb/` | reference model and top-level testbench |
| `tests/cases/` | the DISCARD and NO_CULL cases |
| `tests/handoff_top/` | a test top that reads the timing models for setup and hold |
| `tests/bench/` | bench runner, the width-8 build and the clock-gate check |
| `tests/models/` | behavioural models of the three SRAM macros |
| `tests/reset_x/` | four-state reset run in Icarus |
| `tests/scan_shift/` | scan shift simulation through every chain |
| `constraints/` | SDC for `func`, `shift`, and the flow's optimisation |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO and the hand-off views |
| `mk/` | make rules of the ECO, the metal ECO, the 1 GHz grade (`mk/fast.mk`), the benches outside sign-off and the hand-off |
| `scripts/` | outline sizing, the held-net reroute, the project's own checks, the grade's path classes, clock groups, pin writer and LEF pin comparison, the IR map, and the clock-path reads of the views (clock pins, top balance, port arcs) |
| `signoff/` | sign-off configurations of the four levels and their locked limits |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | table of runs, run records and the layout pictures |
