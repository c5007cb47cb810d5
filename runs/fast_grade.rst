The 1 GHz grade, ``hayange_dpp_fast`` (runs 14 to 17)
=====================================================

Runs of the grade's flow (``mk/fast.mk``) on this machine (15 cores, 47 GB),
at 8 threads a stage, SS (0.63 V, 100 C), func mode at 1000 ps, with scan
flops, clock gates, 5% derates (10% on the macros) and 35 ps of setup
uncertainty. Every placement has release 1.1's pins (``flow/pins_1_1.tcl``),
M8 and M9 straps of 2.0 µm, and the SRAM clock lead of 110 ps seen by
repair as a negative latency on the macro clock pins. The class figures are
``scripts/path_classes.tcl`` on each database with ideal clocks; it reads
the func SDC, not the lead, so the insert cycle's writes (``u_rank macro
inputs``) are shown with the lead taken off by hand. The levers are those of
``doc/plan.rst``, section "Speed grade".

Levers at placement (runs 14a, 14b and 15)
------------------------------------------

``make fast-lever-base`` and ``make fast-lever-slvt`` build the two
placements before the levers; the grade's own placement is run 15's.
Both targets were rebuilt from an empty folder of their own for release
1.3 (run 21, below), and gave the figures of this table. The synthesized
count of 14a and 14b, first given as the frozen level's 41,945, is that of
the grade's speed netlist, which is release 1.1's function.

=============================== ================ ================ ================
                                14a: base        14b: lever 1     15: lever 2
=============================== ================ ================ ================
Synthesis script                speed            speed            area
Placement setup margin          none             60 ps            60 ps
Cells synthesized               42,413           42,413           57,877
Cells placed                    44,320           44,410           59,923
SLVT cells (own check)          58 (0.1%)        1,578 (3.6%)     144 (0.2%)
Worst setup slack, flow SDC     -1.4 ps          +28.5 ps         +44.9 ps
Raster                          -0.3             +29.5            +45.1
Scorer and ``score``            +11.0            +40.9            +44.9
Tester                          +32.4            +32.4            +55.8
Insert cycle, 110 ps lead off   +1.0             +44.5            +59.5
Input ports                     +21.9            +67.4            +60.6
Output ports                    +97.3            +97.3            +108.6
=============================== ================ ================ ================

The target of review row G3 is +30 ps. Lever 1 alone stopped at +28.5 ps:
repair reached +34.1 ps before detailed placement, which took 5.5 ps back,
and the raster's product stage (``setup_y_delta`` to ``product_y_low``)
ended at +29.5 ps behind a weak scan flop (145 ps of output slew). Lever 2
met the target. Its worst raster path to ``setup_x_delta`` has two MAJx2
cells where run 14b's has a ripple of ten.

The same classes on the synthesized netlists, with no wires (ideal clocks,
SS, 1000 ps):

=========================== ========== ==========
Class                       speed      area
=========================== ========== ==========
Raster                      +45.4      +140.3
Scorer (``score`` at top)   +51.7      +145.9
Tester                      +102.9     +163.0
Insert cycle, lead off      -11.7      -11.0
Input ports                 +61.9      +55.8
Output ports                +210.2     +215.2
Depth macro reads           +285.3     +403.3
=========================== ========== ==========

Run 14: lever 1 through the tree (stopped at global route)
----------------------------------------------------------

Run 14 took run 14b's placement through scan, the tree and global route
with every ungated flop on a group buffer (``CLOCK_GROUP_DISTANCE`` 0).

- Tree: register arrival at SS 345.0 to 464.3 ps (mean 381.8) by the
  stage's own estimate. The 27 group buffers (170 flops, spares among
  them) came up to 90 ps after the mean (``scripts/clock_groups.tcl``:
  mean 408.0 ps, groups at 400.4 to 498.1 ps). The worst path at SS with the
  func SDC was -25.6 ps from ``u_raster.bin_step[0]`` (launch 460.3 ps) to
  ``u_raster.setup_x_delta[0][15]`` (capture 325.4 ps), and
  ``verdict_ready`` to ``u_verdict.queue_count[0]`` was -16.7 ps behind a
  hold delay cell (HB4xp67, 86 ps at SS) that the tree stage's hold repair
  had put on it.
- Global route: -56.8 ps before repair. The repair's log reached -32.9 ps
  and then ended at -213.4 ps: it had swapped two buffers of the path from
  ``u_raster.edge_depth[4]`` to ``depth_write_data[100]`` for SLVT delay
  cells (HB3xp67 and HB2xp67, 193 and 165 ps), which freeing every SLVT
  cell had made available. The run was stopped there.

Three causes were fixed for run 15: the ungated groups are balanced against
the register mean after the tree (``GROUP_LEAD``), hold repair keeps the
stage's setup margin, and repair frees only the SLVT twins of the cells in
use (``SLVT_USED_ONLY``).

Run 15: the grade
-----------------

Run 15 is run 14's flow with lever 2 and the three fixes, from run 15's
placement above.

Clock tree. Before balancing, register arrival at SS was 370.6 to
489.8 ps (mean 416.9). The 24 group buffers hold 14 groups with functional
flops; these were moved over 31 rounds to taps that put them -20.8 to
+0.2 ps from the mean (target 15 ps ahead, within 15 ps). The SRAM taps
then loaded the tree, and the stage ended at a register mean of 442.9 ps,
367.7 to 532.1 ps, by ``scripts/clock_groups.tcl``: the functional groups
at 421.9 to 452.9 ps, the spare-only groups up to 518.2 ps, and the gated
subtrees from 386.4 ps (the raster's depth stage) to 530.5 ps (the packet
gate). SRAM clock leads at SS 104.9 to 137.1 ps. After the tree's repair:
setup at SS +2.2 ps, hold +22.4 ps (SS) and +15.0 ps (FF), with the
placement estimate.

Routing: global route -39.7 ps before repair, -19.2 ps after it with only
``u_reset_sync.meta_n`` (the ``rst_n`` bound, as in the released levels'
global route) below 0; no overflow; detailed route with 0 violations; SS
setup +11.5 ps with the extracted parasitics. The hold fix left +10.2 ps at
SS and FF.

Sign-off of run 15 (``signoff run signoff/hayange_dpp_fast.toml -j 8
--record``): SIGNOFF FAIL, 27 checks passed, ``clocks`` failed.

.. code-block:: text

   FAIL  clocks       6 of 10 items passed, 345 s
        fail port_skew/func/SS/clk: 0.067746 ns (at most 0.05), depth_write_data[67]$_DFF_P_/CLK at 0.3072, mean 0.375; 4 of 387 port registers over
        fail slew/func/TT: 90.075 ps (at most 60), record[71]$_DFF_P_/CLK; 36 of 3790 pins over
        fail port_skew/func/TT/clk: 0.053709 ns (at most 0.05), depth_write_data[67]$_DFF_P_/CLK at 0.2187, mean 0.2724; 2 of 387 port registers over
        fail slew/shift/TT: 90.075 ps (at most 60), record[71]$_DFF_P_/CLK; 36 of 3790 pins over

Every other check passed: setup at SS +11.5 ps (func), hold +10.2, +10.0
and +10.0 ps at SS, TT and FF, IR 2.75% on VSS (19.2 mV at score bank 0)
and 1.83% on VDD, DRC 0, LVS, equivalence, the gate-level bench, power
119.3 mW at the workload (leakage 2.7 mW, macros 109.7 mW), 57,877 cells
synthesized and 58,998 placed, utilization 56.6%. The own checks passed
(SLVT 1.6%, 931 cells).

The two misses, read on the routed database:

- Slew. The 36 pins are the registers of two leaf nets, under the rank's
  stage-5 gate (23 registers) and the scorer's stage-4 gate (13). Their
  leaf buffers sat at x = 49.6 µm, at one corner of their registers, which
  spread up to 62 µm away (read on ``7_fix.odb`` with a short OpenROAD
  script that is not kept: centre 36 to 57 µm from the buffer). The released
  database has leaves like them, up to 41 µm from their centre, whose
  slew stays under the limit.
- Port skew. Sign-off's 387 port registers include the scan chains' first
  and last flops. The stitching takes them near the scan pins on the south
  edge, from the depth write registers, which hang under the raster's
  depth gate, the earliest subtree of the tree: 7 of them came 51 to 73 ps
  before the register mean at SS, against 5% of the period (50 ps); at
  1176 ps the limit was 58.8 ps.

Run 16 fixes both in the tree stage: leaf buffers farther than 10 µm from
their registers' centre are moved onto it (``LEAF_CENTRE``), and each
clock gate over port registers is balanced like a group by those registers'
mean arrival (``GATE_PORT_BALANCE``).

Run 16: the two clock fixes
---------------------------

Run 16 is run 15's flow from its scan database, with ``LEAF_CENTRE`` 10
and ``GATE_PORT_BALANCE`` on. The tree stage moved 47 leaf buffers onto
their registers' centre (the farthest leaf centre then 12.1 µm from its
buffer), found 388 port registers under eight clock gates and the ungated
groups, and balanced 22 groups and gates in 40 rounds: every one ended
-30.2 to +4.1 ps from the register mean, the depth gate's seven port
registers at +4.1 ps. Global route read -45.3 ps before repair and
-28.8 ps after it, again on ``u_reset_sync.meta_n`` alone; detailed route
had 0 violations and +25.3 ps of SS setup; the hold fix left +6.2 ps at FF.

Sign-off (``signoff run signoff/hayange_dpp_fast.toml -j 8 --record``):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 334 s
   SIGNOFF PASS hayange_dpp_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock slew at TT 28.8 ps (was 90.1), port skew at SS 32.8 ps (was 67.7, now
at a spare flop at the end of chain 6), setup at SS +25.3 ps, hold +12.9,
+12.6 and +6.2 ps at SS, TT and FF, IR 2.75% on VSS and 1.83% on VDD,
power 119.3 mW (leakage 2.7 mW). The own checks passed: SLVT 1.5% (873
cells), register skew 129.0 ps at SS and 80.8 ps at FF, least SRAM clock
lead 93.3 ps at SS and 50.5 ps at FF. The register skew is the gated
subtrees': the raster's bin gate at 354 to 379 ps, the control's packet
gate at 481 to 483 ps; every ungated group lies between.

The hand-off views of run 16 passed their check (``make handoff-fast``),
but ``make fast-pins`` failed on them:

.. code-block:: text

   DIFF pin VDD: 44 straps against 44, or a centre line or length moved
   DIFF pin VSS: 45 straps against 45, or a centre line or length moved
   LEF PINS FAIL: 2 differences between build/metal_eco/flow/handoff/hayange_dpp.lef and build/fast/flow/handoff/hayange_dpp.lef

Every M9 strap's centre had moved 0.04 µm west: ``flow/pdn.tcl`` moved the
offset with the width, but the offset places the centre. Run 17 keeps the
offset at 2.0 µm.

The released levels beside runs 14 to 17
----------------------------------------

The grade's settings reach the shared scripts only through ``LEVEL_VARS``,
which the released levels leave empty. To see that the scripts' changes
leave the released databases as they were, ``make gds fix eco metal`` ran
in the build folder of runs 14 to 17, on a new machine and from an empty
folder, with the shared scripts of commit 0073f61 and later (the tree stage was rerun later with
the final ``flow/cts.tcl`` and gave a byte-identical ``5_cts.odb``). No
checksum of run 13's databases had been kept, so what can be compared with
run 13 is what was committed from it: the three layout pictures
(``runs/hayange_dpp_routed.png``, ``hayange_dpp_eco_routed.png`` and
``hayange_dpp_metal_eco_routed.png``) are byte for byte those of
``reports/7_fix.png``, ``8_eco.png`` and ``9_metal.png``, and the stage
summaries give run 12's figures (setup at SS +12.3, +12.4 and +12.4 ps).
The sign-off runs of the released levels were not run again.

The checksums, kept from now on (SHA-256; the GDS files also hold their
write time, so theirs change with every run):

.. code-block:: text

   e7531776d9625d0beef72dec30a64fda96054d94f9800243d51da35f5cf32e6b  build/flow/7_fix.odb
   2cd6011f7450c6661af216bb22a19ce48ea5b6b37e30f83d9a3c89b935da0435  build/eco/flow/8_eco.odb
   f4b7a53281cd80459b50960612070a017bd8e79de2f2ea8878dcfbc3913a3e6d  build/metal_eco/flow/9_metal.odb
   3fa9afffca3aaf1f84a55e6723f6facc9ded8b387b5cd76e3792a2b77002e7e6  build/flow/7_final.gds
   938a234413c9c4fb10e0afe3d3686dba9faab79f7530b4d19afa6e50818b5102  build/eco/flow/8_eco.gds
   58613e6b9ff586a89c3fedc6ba2ce6f5849cc5a3834bcc3dbecaa1ba1c068d86  build/metal_eco/flow/9_metal.gds

``make handoff-metal`` then wrote 1.1's views again and their check passed
(``handoff_check_slow.rpt`` and ``handoff_check_fast.rpt``: VIEWS PASS, no
FAIL line). Its first try failed: the func SDC copy carried
the new period block, which does not read back (``can't read "period"``).
``flow/handoff_sdc.tcl`` now writes the period as a number, so the copy is
1.1's text again.

Run 17: the grade as signed off
-------------------------------

Run 17 is the flow of commit adab0d7 (``make fast``'s settings of that
commit; later commits change comments and records only), from run 15's
synthesis and floorplan: power grid with the M8 and M9 offset kept at
2.0 µm, then placement to the GDS in a side folder, moved into
``build/fast`` with its stamps' paths rewritten. Placement (+44.9 ps), the
tree (+6.5 ps with the placement estimate) and global route (-45.3 ps,
then -28.8 ps on ``u_reset_sync.meta_n`` alone) gave run 16's figures; the
grid's straps do not reach the cells' rows.

.. code-block:: text

   signoff run signoff/hayange_dpp_fast.toml -j 8 --record --out build/signoff/hayange_dpp_fast
   SIGNOFF PASS hayange_dpp_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/hayange_dpp_fast.toml --release -j 8 --out build/signoff/release_hayange_dpp_fast
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hayange_dpp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run is also what a plain ``make signoff`` gives the grade: 29
checks, the ``record`` check among them. Nothing was open
(``signoff/pending`` does not exist). Setup at SS +25.3 ps at 1000 ps (func) and +53.5 ps (shift); hold +12.9,
+12.6 and +6.2 ps at SS, TT and FF; clock slew 28.8 ps at TT; port-register
skew 32.8 ps at SS (limit 50); IR 2.78% on VSS (19.5 mV at score bank 0)
and 1.83% on VDD, the map in ``hayange_dpp_fast_ir_vss.png`` (drawn by
``scripts/ir_map.py`` from sign-off's VSS voltages: each 1 µm square's
worst drop, blue for none to red for the worst, macros black); DRC 0, LVS,
equivalence and the gate-level bench pass; 57,877 cells synthesized and
58,842 placed, utilization 56.6%; power 119.3 mW at the workload, of which
leakage 2.7 mW and the macros 109.7 mW at the scaled figures. The own
checks passed: scan shift through 8 chains of 473 and 474 flops, reset,
SLVT 1.5% (873 cells), floorplan, M7 and the clock (register skew 129.0 ps
at SS and 80.8 ps at FF, least SRAM clock lead 93.3 ps at SS and 50.5 ps
at FF). The worst SS path, with its whole data path, is in
``paths_fast.rst``; the layout picture is ``hayange_dpp_fast_routed.png``.

``make handoff-fast`` wrote the grade's views and their check passed at SS
and FF (27 items at each corner, ``FLAT`` and ``VIEWS`` PASS). ``make
fast-pins`` first ran its check on 1.1's abstract with the clock pin moved
one track, where it failed as it must, then compared the two abstracts:

.. code-block:: text

   DIFF pin clk: [('M5', 123.648, 0.0, 123.672, 0.084)] against [('M5', 123.744, 0.0, 123.768, 0.084)]
   LEF PINS FAIL: 1 differences between build/metal_eco/flow/handoff/hayange_dpp.lef and build/fast/moved_pin.lef
   NOTE pin VDD: 44 straps 1.92 um wide against 2.0 um, centres and lengths equal
   NOTE pin VSS: 45 straps 1.92 um wide against 2.0 um, centres and lengths equal
   LEF PINS PASS: SIZE 272.592 BY 170.37, 231 signal pins equal, supply straps on the same centres

Its first version moved the wrong line of the clock pin (the pattern
matched ``DIRECTION``, which holds ``RECT``) and still failed, for the
wrong reason; it now moves the shape and checks that the changed line is
the shape. The released databases' checksums were the same after the power
grid and tree stages had been rerun with the final scripts (commit a958d87).

Spares. ``flow/spares.tcl`` placed the grade's spares by the plan of the
1.1 base (``doc/plan.rst``, "Spare cells"), on its own placement: 49 groups
(46 on the grid, 3 for reach), 637 cells, every scorer, tester and verdict
register within 19.4 µm of a group. The base of 1.1 has 40 groups and 520
cells; the grade's larger netlist fills more grid windows. They are counted
apart from the 57,877 synthesized cells.

Lever placements rebuilt from empty (run 21)
--------------------------------------------

Runs 14a and 14b had been built in side folders and renamed into place. For
release 1.3, ``make fast-lever-base fast-lever-slvt`` ran at commit f19ec58
into an empty ``build/fast_levers`` (8 threads a stage, 25 min 24 s in all):

.. code-block:: text

   base  1_synth 182.9 s, 2_floorplan 11.7, 3_pdn 67.5, 4_place 448.3
   slvt  1_synth 176.6 s, 2_floorplan 9.5,  3_pdn 71.0, 4_place 523.5
   both  Cells: 35424 logic (3741 flops, 21 clock gates), 2850 buffers, 4139 ties, 20 macros
   base  SLVT share: 0.1% (58 SLVT, 44241 LVT, 21 RVT of 44320 cells in hayange_dpp)
   slvt  SLVT share: 3.6% (1578 SLVT, 42811 LVT, 21 RVT of 44410 cells in hayange_dpp)

Every class of the table above came out the same to 0.1 ps
(``4_place_classes.rpt``: base raster -0.3, ``u_scorer`` +11.0, tester
+32.4, ``u_rank`` macro inputs +111.0 with the lead, inputs +21.9,
outputs +97.3; slvt raster +29.5, ``score`` at the top +40.9, tester
+32.4, ``u_rank`` macro inputs +154.5, inputs +67.4, outputs +97.3). The
table's worst slack of -1.4 ps for 14a is the stage report's with the
lead, which this target does not write. Both netlists are the same file
(SHA-256 0f5e3037dee9a479), the speed netlist that the metal ECO level
synthesizes for equivalence.
