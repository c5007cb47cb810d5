The grade's synthesis lever by cone (run 20)
============================================

The 1 GHz grade ``hayange_dpp_fast`` was synthesized with the platform's
area script over the whole netlist (run 15), which met review row G3 at
placement but added about 1,345 µm² of standard cells to the speed
script's netlist. Sign-off's cell area of the routed grade (run 17) is
6,910.9 µm². We want it at 6,200 µm² or less, with the placed grade still at
+30 ps or more (G3).

``flow/synth.tcl`` now reads ``ABC_AREA_SCOPE``, a comma-separated list of
cell name prefixes. Before the level's own ABC call, the input cones of the
registers and macros so named are selected up to the next register, macro,
clock gate or port, and only those gates are mapped with the area script.
The speed script then maps the gates left. The script stops if a prefix
matches no cell, or if the first call maps a gate outside the selection.
With the variable unset the script runs the same commands as before.

The grade sets ``ABC_AREA_SCOPE=u_raster.setup_,u_raster.corner_,u_raster.gen_edge``
in ``mk/fast.mk`` in place of ``ABC_SCRIPT``. These are the raster's edge
setup (the setup subtract and offsets), its corner stepping and the edge
centre registers, 663 flops whose input cones hold 8,342 of the 49,330
gates before mapping.

Variants
--------

Every variant was synthesized from the same generic netlist (the grade's
flow up to ``setundef``, saved once), with the selection and the two ABC
calls of the final script, and timed with no wires by
``scripts/path_classes.tcl`` (``NETLIST=``, ``DPP_PERIOD=1000``). The
chosen one, synthesized again by ``make fast-synth``, gave the same
``1_synth.v`` byte for byte.

- Whole units (A to D). The area script on the cones of ``u_raster``,
  ``u_scorer``, the ``score`` registers and ``u_tester``, or on the groups
  of those units below +110 ps, with or without ``depth_write_data``. These
  cones hold 32,000 to 46,000 gates, and every variant came out at 6,176 to
  6,312 µm², no smaller than the area script on the whole netlist. The
  extra area is in those cones, mostly in the raster's and scorer's
  products.
- Single cones. The products of ``u_raster`` alone cost 899 µm² over the
  speed netlist, the scorer's second and third stages 372 µm², the edge
  setup and corner cones 469 µm², the tester's row division 8 µm².
- The mapping of the rest is not local. With only the tester's row
  division mapped apart, the raster fell from +45.4 to +5.0 ps and the
  scorer to -0.8 ps. With the edge setup and corner cones mapped apart, the
  products that the speed script maps (raster and scorer) rose by about
  50 ps although none of their gates was in the scope. We have not found
  why. So a scope is judged on the whole netlist's timing only.

Wire-free classes (ps, SS, ideal clocks, 1000 ps) and standard-cell area
at synthesis (chip area less the macros' 17,977.3 µm²):

============================== ======== ======== ======== ======== ======== ======== ========
Variant (scope)                Raster   Scorer   Tester   Insert,  Inputs   Cells    Area
                                                          lead off                   (µm²)
============================== ======== ======== ======== ======== ======== ======== ========
Speed script only              +45.4    +51.7    +102.9   -11.7    +61.9    42,413   4,800.1
Area script only (run 15)      +140.3   +145.9   +163.0   -11.0    +55.8    57,877   6,144.8
A: units, raster to tester     +126.7   +134.0   +155.6   +64.5    +58.8    57,424   6,208.9
B: their groups below +110     +129.2   +128.1   +159.0   +60.6    +73.3    57,505   6,222.5
Raster products only           +7.4     +0.8     +9.7     -54.5    +85.6    51,211   5,698.8
Scorer stages 2 and 3, score   +76.8    +127.9   +103.7   -50.1    +72.3    46,154   5,172.3
Tester row division only       +5.0     -0.8     +107.9   +0.3     +62.0    42,663   4,808.3
``u_raster.setup_`` only       +51.5    +56.4    +143.8   -25.9    +61.6    43,537   4,917.0
Chosen: setup, corner, edge    +95.5    +104.5   +129.6   -57.0    +61.6    47,569   5,268.8
Chosen and tester row          +73.9    +89.5    +228.3   -49.0    +61.9    44,230   4,928.1
Chosen and the score banks     +47.8    +33.7    +97.9    +144.6   +62.0    47,479   5,255.1
============================== ======== ======== ======== ======== ======== ======== ========

The scorer column is the worse of ``u_scorer`` and the ``score`` registers,
the insert column is ``u_rank macro inputs`` less the 110 ps SRAM lead. The
speed row is ``build/fast_levers/base`` of run 19, whose netlist is the
metal ECO level's byte for byte (42,413 cells). ``runs/fast_grade.rst``
gives 41,945 for runs 14a and 14b, which is the frozen level's count. Variants C and D (A or B with ``depth_write_data``)
gave 6,175.9 and 6,312.2 µm² and are left out of the table.

We kept the chosen scope. It is the only variant with raster, scorer and
tester all above +90 ps, at 469 µm² over the speed netlist and 876 µm² under
the area script. Its insert cycle is the worst of all, which placement has
to repair.

Placement
---------

``make fast-classes`` placed the chosen netlist at 8 threads (536 s). Repair
with the 60 ps margin reached +43.1 ps and detailed placement ended at
+38.5 ps. The log's last repair lines:

.. code-block:: text

       final |       0 |    1272 |       27 |     11 |    15 |    +0.0% |   43.116 |    -6130.0 |        0.0 |    108 | u_raster.product_y_high\[0\]\[46\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 1272 instances: 86 up, 0 up match, 0 down, 1186 VT
   worst slack max 38.50

The standard-cell area at placement is the sum of the masters' outlines in
``4_place.odb``, without macros and the tap, filler and decap cells (a short
OpenROAD loop over the block's instances, not kept). Runs 15 and 14b are
from ``runs/fast_grade.rst``, except run 15's placed area, read on run 17's
``4_place.odb`` (``run19_build/fast``), which is run 15's placement.

=============================== ================ ================ ================
                                14b: speed       15: area         20: scope
=============================== ================ ================ ================
Cells synthesized               42,413           57,877           47,569
Standard cells at synthesis     4,800.1 µm²      6,144.8 µm²      5,268.8 µm²
Cells placed                    44,410           59,923           48,602
Standard cells at placement     not measured     6,722.1 µm²      5,831.6 µm²
SLVT cells (own check)          1,578 (3.6%)     144 (0.2%)       1,168 (2.4%)
Worst setup slack, flow SDC     +28.5 ps         +44.9 ps         +38.5 ps
Raster                          +29.5            +45.1            +38.9
Scorer and ``score``            +40.9            +44.9            +43.3
Tester                          +32.4            +55.8            +87.1
Insert cycle, 110 ps lead off   +44.5            +59.5            +55.1
Input ports                     +67.4            +60.6            +77.7
Output ports                    +97.3            +108.6           +51.6
=============================== ================ ================ ================

Run 20 meets G3 at placement, by 8.5 ps. Its worst paths are the raster's
products (``setup_y_delta`` to ``product_y_high``) and the scorer's third
stage. The top-level registers came at +52.6 ps (``depth_write_data`` from
``u_raster.edge_carry``). The output ports fell to +51.6 ps on
``verdict_valid`` from ``reset_n``, which we have not looked into.

Power
-----

Sign-off cannot judge a placed database. With
``signoff run signoff/hayange_dpp_fast.toml --only power -D odb=build/fast/flow/4_place.odb -j 4``
the power check failed in its gate-level netlist step:

.. code-block:: text

   ERROR power        0 of 1 items passed, 7 s
        error run: yosys exited with 1: .../layout/final.v:195206: ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name was already created at .../layout/final.v:22013.7-22013.18!

Its power also needs extracted parasitics, which a placed database lacks. So
we compared run 17's ``4_place.odb`` with run 20's by
``scripts/placed_power.tcl``: TT libraries, the func SDC at 1000 ps,
parasitics estimated from placement, and the workload of run 17's sign-off
(``run19_build/signoff/hayange_dpp_fast/activity/activity.tcl``) kept on the
register outputs and input ports only and propagated through the logic by
the timer. The registers keep their names across the two netlists, so both
see the same workload. The script stops on a register output with no
activity. It did so on an activity file with the register lines removed.

========================= ============ ============ ==========
Standard cells, mW        Run 17       Run 20       Change
========================= ============ ============ ==========
Internal                  9.166        9.468        +0.302
Switching                 10.735       8.680        -2.055
Leakage                   0.0612       0.0722       +0.0110
Total                     19.963       18.221       -1.742
Macros (both)             67.173       67.173       0
========================= ============ ============ ==========

Switching falls with the smaller netlist. Internal power rises by 3% and
leakage by 18%, which follows the SLVT cells that repair took (1,168 against
144). These are placement figures with propagated activity and no clock
tree, so they compare the two databases and do not predict sign-off's split
(run 17 routed: 119.26 mW, internal 69.52, switching 4.61, leakage 2.66).

What failed or was not checked
------------------------------

- The grade was not taken past placement. The tree, routing, the hold fix
  and sign-off were not run, so the sign-off cell area is not known. Run 17
  grew by 188.8 µm² from placement to sign-off. The same growth would give
  about 6,020 µm², an estimate only.
- The three released levels were synthesized again with the new script
  (``make synth``, ``make eco-synth``, ``make metal-synth``) and gave run
  19's netlists byte for byte. Their later stages were not run.

  .. code-block:: text

     3c309fb43bc879cb44824f9f2598bd88aad98d04e438c037c11959a7285f2ea8  build/flow/1_synth.v
     914c9bec8b41abd0f3fa77a9809113cdcb6a53b08e3ff20da003177d23a8524f  build/eco/flow/1_synth.v
     0f5e3037dee9a4795bbbbc14c00c02659b9f528fe250cc81792836ac095fb4a7  build/metal_eco/flow/1_synth.v
- The lever builds of ``mk/fast.mk`` now filter ``ABC_AREA_SCOPE`` out as
  well, and ``make -p`` shows their variables unchanged. They were not
  rebuilt.
- Equivalence was not run. The 3,741 scan flops of run 20's netlist have the
  same names as run 17's.
- The two checks in ``flow/synth.tcl`` were seen failing. A prefix that
  matches nothing (``u_raster.no_such_register_``) stopped at the
  assertion, and a copy of the script whose first ABC call had no selection
  stopped with "area scope: 0 gates left after mapping 8342 of 49330".
- The result hangs on ABC's mapping of the rest, which moved by tens of
  picoseconds with small changes of scope. A change to the RTL or to ABC
  may move it again, so the wire-free classes should be read on every new
  netlist of the grade.
