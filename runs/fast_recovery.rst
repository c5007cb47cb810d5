Area recovery and clock tree of the 1 GHz grade (release 1.3, runs 20 to 26)
=============================================================================

Release 1.2 signed the grade ``hayange_dpp_fast`` off at 1.000 ns with the
platform's area script over the whole netlist and a clock tree balanced only
for the ungated groups with functional flops and the gates over port
registers. Release 1.3 keeps the function, period, outline and pins and
aims at these figures:

============================================== ============== ==============
Figure                                         Run 17 (1.2)   Target
============================================== ============== ==============
Sign-off's ``cell_area_um2``                   6,910.9 µm²    at most 6,200
Sign-off's ``power_mw`` at the workload        119.3 mW       at most 119.3
Register skew at SS, own check, spares counted 129.0 ps       at most 70
Least SRAM clock lead at FF, own check         50.5 ps        at least 55
Farthest register from its leaf buffer         not measured   at most 50 µm
Clock tree paths of the timing model, SS, FF   release 1.2's  within 20 ps
============================================== ============== ==============

Run 17's figures are those of run 19, which rebuilt its database byte for
byte (``runs/signoff_run18.rst``).

Where the area and power are
----------------------------

Sign-off's power split of run 17 (``report.json`` of the grade's sign-off run
in run 19, typical corner, the bench's workload), in mW:

=========== ======== ========= ======= ====== ========== ============= =======
Total       Internal Switching Leakage Clock  Sequential Combinational Macro
=========== ======== ========= ======= ====== ========== ============= =======
119.26      69.52    4.61      2.66    2.57   2.17       4.84          109.68
=========== ======== ========= ======= ====== ========== ============= =======

Sign-off charges each macro at the locked power scaled to 1 GHz (macro) and
the standard cells by the kit's Liberty (clock, sequential, combinational),
and those four add up to ``power_mw``. Its internal, switching and leakage
figures split the Liberty power of every instance, the macros' own models
included, and add up to 76.8 mW. Summed from sign-off's
``power/instances.tsv``, the standard cells alone draw 9.58 mW: 4.91 mW
internal, 4.59 mW switching and 0.08 mW leakage. So only the cells' 9.6 mW
can move, and the leakage that P6 asks about is under 0.1 mW at the
typical corner.

The standard-cell area by kind on each stage's database
(``scripts/area_kinds.tcl``, whose total on ``7_fix.odb`` equals sign-off's
``cell_area_um2``, ties included) is in ``runs/area_repair.rst``: of the
6,910.9 µm², logic and flops are 6,183 µm² and come from synthesis, and the
tree stage adds 334 µm², half of it clock buffers and half hold delay
cells. So synthesis is where the area must come from.

Clock padding trial (run 24)
----------------------------

Before the third loop attempt was ready, we tried the opposite of moving
subtrees: hang every clock gate and group buffer whose latest leaf came
after a target (the register mean plus 10 ps) on an earlier tap, then put
``BUFx2`` buffers in front of every gate, group and leaf buffer that came
early, until each was within 8 ps of the target, and give the SRAM buffers
their lead on the new mean the same way. A buffer only adds delay, so each
step moves its own subtree and no other. The trial ran a script of its own
(not kept in the repository) at 4 threads on the lever netlist's tree as
the builder left it, with the SRAM buffers hung (377.7 to 541.7 ps at SS
on the estimate):

.. code-block:: text

   Padding target for the latest leaf: 445.5 ps
   Padding tap round 3: 8 movers moved, register mean 426.7 ps, 281.1 to 495.4 ps
   Register clock arrival after padding: mean 456.6 ps, 432.5 to 553.5 ps, skew 121.0 ps, 666 pad buffers

The early side closed, but the gates that no tap brought below the target
kept their late leaves, and 666 buffers (about 194 µm² of ``BUFx2``) would
have used a third of the area that synthesis gave back. We dropped it.

Run 25: the released levels with this release's scripts
-------------------------------------------------------

The release changes scripts that the released levels share with the grade
(``flow/synth.tcl``, ``flow/cts.tcl``, ``flow/fix.tcl`` and a comment in
the func SDC), each new step behind a grade variable. ``make gds fix eco
metal`` ran at commit 830bc13 in this release's build folder, whose stamps
the changed scripts had made stale, so every released stage ran again from
synthesis (63 min 31 s, 8 threads a stage, beside the grade's stages). Up
to 411dff0 the later commits change only ``flow/clock_balance.tcl``, which
the released levels do not read. The databases are run 19's byte for byte
(SHA-256, first 16 digits):

.. code-block:: text

   3c309fb43bc879cb  build/flow/1_synth.v          e7531776d9625d0b  build/flow/7_fix.odb
   793c3a594818d955  build/flow/5_cts.odb          2cd6011f7450c666  build/eco/flow/8_eco.odb
   ebdc597e73515860  build/flow/6_route.odb        f4b7a53281cd8045  build/metal_eco/flow/9_metal.odb

So the released levels need no new sign-off. The later check added at the
end of the tree stage (``LEAF_FARTHEST`` again on the final tree) is read
only with the grade's variable set.

Run 26: the grade with both levers
----------------------------------

Run 26 is ``make fast`` at commit 411dff0 in the build folder of this
release, on the lever netlist's placement and scan stages (run 20's
databases, rebuilt there byte for byte), at 8 threads a stage: the tree
785 s, routing 1,040 s, the hold fix and reports after it. Then ``make
signoff-fast SIGNOFF_FLAGS=--record``, ``make own-checks-fast``, ``make
handoff-fast fast-pins fast-clock-paths fast-leaf-far`` and the grade's
sign-off run with ``--release``.

.. code-block:: text

   Register clock arrival after 13 stray moves: mean 448.6 ps, 420.3 to 477.6 ps, skew 57.3 ps   (tree estimate)
   5_cts   slow setup worst 0.4 ps, hold 16.9 ps; fast hold 14.8 ps; cells 46867, cell area 5973.6 um2
   6_route slow setup worst 9.7 ps; routing violations 0
   7_fix   slow setup worst 11.8 ps, hold 8.2 ps; fast hold 7.2 ps; cells 47058, cell area 5992.1 um2
   SIGNOFF PASS hayange_dpp_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (--release)  PASS  lock  3 of 3 items passed;  PASS  goals  8 of 8 items passed;  PASS  record  19 of 19 items passed
   (--release)  SIGNOFF PASS hayange_dpp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock_tree: slow corner: 3787 registers, insertion delay 358.2 to 419.5 ps, mean 396.7 ps (early 343.3 ps), skew 61.3 ps
   clock_tree: fast corner: 3787 registers, insertion delay 209.4 to 250.2 ps, mean 228.5 ps (early 198.5 ps), skew 40.7 ps
   clock_tree: fast corner: least SRAM clock lead 63.3 ps
   leaf_far: PASS, the check passes as built and stops on spare_43_flop moved

The flow's area figure leaves out the 439 tie cells (19.1 µm²) that
sign-off counts. Sign-off's figures against run 17:

=============================================== ============== ==============
Figure                                          Run 17 (1.2)   Run 26
=============================================== ============== ==============
``cell_area_um2`` (goal at most 6,200)          6,910.9 µm²    6,011.2 µm²
Cells synthesized, placed                       57,877, 58,842 47,569, 47,494
``power_mw`` (goal at most 119.3)               119.26 mW      119.04 mW
Internal, switching, leakage (all instances)    69.52, 4.61,   69.62, 4.27,
                                                2.66 mW        2.67 mW
Clock, sequential, combinational, macro         2.57, 2.17,    2.57, 2.17,
                                                4.84, 109.68   4.61, 109.68
Standard cells: internal, switching, leakage    4.91, 4.59,    5.01, 4.26,
(summed from ``power/instances.tsv``)           0.08 mW        0.09 mW
Setup at SS, func and shift                     +25.3, +53.5   +11.8, +54.4
Hold at SS, TT, FF                              +12.9, +12.6,  +8.2, +9.8,
                                                +6.2 ps        +7.2 ps
IR drop, worst rail                             2.78% (VSS)    2.78% (VSS,
                                                               19.43 mV)
Clock slew at TT, port-register skew at SS      28.8, 32.8 ps  34.4, 33.2 ps
Sign-off's mean clock arrival, SS and FF        369.2, 212.3   370.0, 213.5
Register skew at SS, FF (own check)             129.0, 80.8    61.3, 40.7
Least SRAM clock lead at SS, FF (own check)     93.3, 50.5     111.1, 63.3
Farthest register from its leaf buffer          50.7 µm (tree) 40.3 µm (tree)
SLVT share (own check)                          1.5% (873)     3.0% (1,437)
Utilization                                     56.6%          54.6%
Spare groups (cells)                            49 (637)       46 (598)
Wire length                                     332,869 µm     301,191 µm
=============================================== ============== ==============

The area goal is met with 189 µm² to spare and the power bound with
0.22 mW. The cells draw 0.22 mW less than in run 17, all of it switching on
the shorter wires and the smaller speed-mapped logic, while internal power
rose 0.1 mW with the extra SLVT cells that repair took. Clock power is
unchanged. The spare plan is the same rule on a smaller netlist, so fewer
grid windows reach its density and 46 groups are placed, with every
scorer, tester and verdict register within 18.6 µm of one.

The worst setup path (``paths_fast_run26.rst``) is the raster's edge setup
from ``bin_step`` at +11.8 ps, where run 17 had +25.3 ps on the product
stage. It loses 38.1 ps to the tree less 14.0 ps of common path credit.
Release 1.2 held the ``bin_step`` group 15 ps ahead of the mean for that
path; the balanced tree holds every group at the mean. The layout is
``hayange_dpp_fast_1_3_routed.png`` and the VSS drop map
``hayange_dpp_fast_1_3_ir_vss.png``.

The hand-off views pass their checks at SS and FF and ``make fast-pins``
passes (same outline, 231 signal pins, supply strap centres). ``make
fast-clock-paths`` fails: the timing model's clock tree paths against
release 1.2's are

.. code-block:: text

   fast max_clock_tree_path cell_fall     233.8 ps against     262.3 ps ( -28.6) MOVED
   fast max_clock_tree_path cell_rise     222.2 ps against     250.8 ps ( -28.6) MOVED
   fast min_clock_tree_path cell_fall     122.3 ps against     126.4 ps (  -4.1) ok
   fast min_clock_tree_path cell_rise     118.6 ps against     122.7 ps (  -4.1) ok
   slow max_clock_tree_path cell_fall     383.8 ps against     440.3 ps ( -56.5) MOVED
   slow max_clock_tree_path cell_rise     353.7 ps against     408.0 ps ( -54.4) MOVED
   slow min_clock_tree_path cell_fall     207.7 ps against     208.4 ps (  -0.6) ok
   slow min_clock_tree_path cell_rise     197.7 ps against     196.1 ps (  +1.6) ok
   CLOCK PATHS FAIL: 4 of 8 within 20 ps of the reference

The minimum paths and the mean clock arrival stayed within 4.1 ps, and the
maximum paths fell with the latest registers, which came 64 ps earlier at
SS while the earliest came 3.7 ps later. That is how the skew fell from
129.0 to 61.3 ps. With the minimum held, a maximum within 20 ps of release
1.2's would keep the model's spread (211.9 ps at SS in 1.2, 156.0 ps here)
within 40 ps of 1.2's, so the skew target and this one cannot both be met
as written. The miss stands in ``signoff/pending`` under ``clock_paths``,
where ``make fast-clock-paths`` reports it open. An integrator that
balanced a top to release 1.2's maximum path would see this grade's latest
registers up to 54 ps earlier at SS, and the port timing arcs of the views
carry the change.

Not checked
-----------

- IR was read at sign-off only, on run 26, not after placement of run 20.
- Run 26 was built in this release's working folder. The release run
  from a clean checkout is run 27 (``signoff_run27.rst``), which rebuilt
  run 26's grade database byte for byte.
