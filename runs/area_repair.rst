Area recovery after the tree and after routing
==============================================

The 1 GHz grade ``hayange_dpp_fast`` signs off at 6,910.9 µm² of cells
(sign-off's ``cell_area_um2``, run 17, the same databases as run 19),
against a goal of at most 6,200 µm². This note measures where place and
route add that area and tries the plan's third lever, recovery on paths
with slack after the tree and after routing, on copies of run 17's
databases.

Area by kind
------------

``scripts/area_kinds.tcl`` sorts every standard cell by its name and
master and leaves out taps, fill and decaps. Its total on ``7_fix.odb``
is 6,910.905 µm², which is sign-off's figure to the last digit: sign-off
counts every cell in the rows that has a signal pin, ties included. The
stage summaries of the flow (``report_stage``) read 19.2 µm² less, since
they count masters of type ``CORE`` only and so leave out the 439 tie
cells. With ``AREA_EXPECT=6891.7`` the script fails, as it must.

The tree's kind holds the builder's buffers, delay buffers and dummy loads
(``clkbuf_*``, ``clock_group_buffer_*``, ``sram_clock_buffer_*``,
``delaybuf_*``, ``clkload*``). Repair buffers are ``rebuffer*``,
``split*``, ``wire*``, ``max_*``, ``place*``, ``load_slew*``, ``clone*``
and the port buffers (``input*``, ``output*``, ``scan_in_buffer_*``).
Logic is every other cell of the netlist, among them its 2,002 buffers.

=============== ========= ========= ========= ========= =========
Kind (µm²)      4_place   4_scan    5_cts     6_route   7_fix
=============== ========= ========= ========= ========= =========
Logic           4,815.1   4,815.1   4,815.8   4,818.5   4,818.5
Flops           1,363.7   1,363.7   1,364.0   1,364.6   1,364.6
Clock gates     5.5       5.5       5.5       5.5       5.5
Clock tree      0.0       0.0       164.8     164.8     164.8
Repair buffers  288.2     288.6     290.1     297.0     297.6
Hold delay      0.0       0.0       167.2     174.1     174.2
Spares          68.6      68.6      68.6      68.6      68.6
Ties            181.0     17.1      17.1      17.1      17.1
Total           6,722.1   6,558.6   6,893.0   6,910.2   6,910.9
Cells           59,923    56,176    58,706    58,833    58,842
SLVT cells      144       144       489       873       873
=============== ========= ========= ========= ========= =========

So the tree stage adds 334 µm², half of it the tree and half the hold
delay cells of its repair, and routing adds 17 µm² more. Logic and flops,
6,183 µm² of the 6,911, come from synthesis and barely move in place and
route. Placement's 4,139 ties (181.0 µm²) are cut to 390 by the scan
stage.

Recovery step
-------------

``flow/recover.tcl`` runs ``repair_timing -recover_power``, which
downsizes cells on paths with slack and, as SLVT is not free, takes SLVT
cells back to LVT as it goes. The command takes no setup margin. Run raw
on a copy of ``5_cts.odb`` it took 721 endpoints from above the tree's
25 ps margin down to as little as +3.3 ps at SS, so it keeps no margin of
its own beyond the worst slack:

.. code-block:: text

   Recovery sizing_raw area 6869.3 um2, 358 SLVT, below 25 ps 722, slow setup 3.3 hold 17.6 ps, ...
   Margin losses after sizing_raw: 721 {{u_rank.gen_bank[1].u_score_rf.u_macro/wdata_in[56]} 3.274936} ...

The step therefore raises the clock's setup uncertainty (35 ps in the
constraints, read back from ``write_sdc``) by the stage's margin while the
command runs, and puts it back after. It then compares every setup
endpoint below the margin with the set before the step, and stops the
stage if any endpoint fell below the margin or lost more than 0.5 ps
there. The raw run above is that check failing.

The grade turns the step on with ``AREA_RECOVERY``, the percentage of
paths with slack that the command visits (100 in every trial here). The
hold fix (``flow/fix.tcl``) runs it before its hold repair at the repair's
10 ps setup margin, so the nets it changes are rerouted with the hold
repair's among the held wires. With the variable unset the stage runs the
same commands as before: on a copy of run 19's ``6_route.odb`` of the
released level ``hayange_dpp``, the edited stage wrote a ``7_fix.odb``
byte for byte run 19's (SHA-256 ``e7531776…``). The tree stage does not
source it yet.

After the tree
--------------

On a copy of run 17's ``5_cts.odb``, with the stage's placement estimate,
constraints and dont-use lists, 4 threads (``scripts/recover_trial.tcl``,
``STEPS="sizing hold"``, 25 ps margin, 15 ps hold margin), then timed at
SS, TT and FF by ``scripts/recover_measure.tcl``:

======================== ========== ============ ========== ==========
                         5_cts      downsized    hold again slew and
                                                            hold
======================== ========== ============ ========== ==========
Cell area (µm²)          6,893.0    6,870.7      6,873.0    6,919.7
SLVT cells               489        424          424        424
Setup SS (ps)            +6.5       +6.5         +6.5       +6.5
Endpoints below 25 ps    1          1            1          1
Hold SS (ps)             +17.6      +17.6        +17.6      +17.6
Hold TT (ps)             +16.0      n/a          +16.0      n/a
Hold FF (ps)             +15.0      +11.7        +15.0      +15.0
Slew, capacitance        0, 0       1,581, 1     1,581, 1   0, 0
======================== ========== ============ ========== ==========

The last column is a second trial (``STEPS="sizing design hold"``), in
which ``repair_design`` follows the downsizing.

The one endpoint below the margin is the reset synchronizer's input from
``rst_n`` (+6.5 ps on its 500 ps maximum delay), before and after. The
command resized 1,041 cells here (1,090 in the raw run) and took 2.5 to
4.5 minutes at 4 threads. Downsizing left fast-corner hold at +11.7 ps,
under the stage's 15 ps, and a second hold repair with 23 delay cells
(2.3 µm²) brings it back to +15.0 ps. By kind, the 20.0 µm² of the third
column are 18.0 µm² of repair buffers and 4.3 µm² of logic, less the new
delay cells.

That gain does not survive the slew limit. ``-recover_power`` does not
check slew, and it left 1,581 pins over the limit and one net over its
capacitance. ``repair_design`` found 127 nets over, resized 20 cells and
inserted 248 buffers, and the area ended 26.7 µm² above ``5_cts.odb``.

A third trial (``scripts/recover_restore.tcl`` given to the trial script as
``EXTRA``, ``STEPS="sizing restore restore design hold"``) gave back
their size to the 36 downsized drivers of the nets over the limit. That
cleared every slew and capacitance violation that the timer counts, for
3.1 µm², and left 6,873.8 µm². But ``repair_design``, which counts slew
its own way, still found 91 nets over and inserted 182 buffers, and the
area after the hold repair was 6,903.0 µm², 10.0 µm² above
``5_cts.odb``. On ``5_cts.odb`` itself ``repair_design`` finds nothing.
The route stage runs ``repair_design`` at global route, so it would add
those buffers in the flow too.

========================== ========== ===========
``5_cts.odb`` trial        Area (µm²) Slew, cap
========================== ========== ===========
Run 17                     6,893.0    0, 0
Downsized                  6,870.7    1,581, 1
Drivers given size back    6,873.8    0, 0
``repair_design``          6,900.7    0, 0
Hold repaired again        6,903.0    0, 0
========================== ========== ===========

After routing
-------------

``flow/fix.tcl`` with ``AREA_RECOVERY=100`` and the grade's settings, on a
copy of run 17's ``6_route.odb`` and ``6_route.spef``:

.. code-block:: text

   Recovery start    area 6910.8 um2, 873 SLVT, below 10 ps 0, slow setup 25.3 hold 12.9 ps, fast setup 164.6 hold 5.0 ps
   [INFO RSZ-0141] Resized 1260 instances.
   Recovery sizing   area 6886.6 um2, 651 SLVT, below 10 ps 0, slow setup 17.7 hold 12.9 ps, fast setup 155.1 hold 5.0 ps
   Nets changed: 1755

The hold repair then found one endpoint, as in run 17. The 1,755 changed
nets (1,764 with the router's additions) were rerouted among the held
wires in two rounds: the first left 7 violations, whose nets were taken up
too, and the second none. The stage took 34 minutes against run 17's 12.5,
beside other jobs. The database was then extracted by
``flow/route_report.tcl`` and timed at the three corners:

============================== ============ ============
                               Run 17       Recovered
                               ``7_fix``    ``7_fix``
============================== ============ ============
Cell area (µm², sign-off's)    6,910.9      6,886.7
SLVT cells                     873          651
Setup SS (ps)                  +25.3        +6.3
Endpoints below 10 ps          0            3
Hold SS (ps)                   +12.9        +12.4
Hold TT (ps)                   +12.6        +11.9
Hold FF (ps)                   +6.2         +6.0
Slew, capacitance violations   0, 0         1,193, 1
============================== ============ ============

So after routing the step gives 24.2 µm² (0.35%) and loses what it must
keep. Before the reroute the flow read +17.7 ps at SS. On the extracted
wires of the changed nets it reads +6.3 ps, under the 10 ps margin, and
1,193 pins are over the slew limit, because ``-recover_power`` does not
check slew. The recovered ``7_fix.odb`` would fail sign-off's slew check,
and we did not run sign-off on it. The tree-stage trial has the same slew
fault: 1,581 pins over the limit and one over capacitance after
downsizing, none before.

Steps tried and not kept
------------------------

* SLVT back to LVT by slack, our own swap with ``replace_cell``. A swap
  drops the estimated parasitics of the cell's nets until they are
  estimated again: one buffer swapped to LVT and back read +9.2 ps on a
  path that had +6.5 ps. So the swaps one at a time, each checked at the
  cell's pins, let 347 through that took the worst setup slack to
  -26.3 ps once estimated. Done together with one estimate and undone round by round for
  the cells on and beside each path that fell below 25 ps, 109 of 330
  swaps stayed, but 67 endpoints stayed below the margin (down to +4.0 ps
  on the raster's ``product_x`` registers) with no swapped cell left on
  their paths. We did not find the cause.
* Removal of repair buffers with more than 50 ps of slack. The 2,670
  buffers went, but they drive the large and long nets of placement's
  design repair: ``repair_design`` then found 347 slew and 16 capacitance
  violations and inserted 992 buffers, the area rose to 6,930.4 µm², and
  the scan enable's loads fell to -293 ps at SS. In the first trial the
  list given to ``remove_buffers`` matched nothing and it removed all
  5,628 buffers, the tree's among them; the second gave the resizer the
  instances and checked the count (commit ``2f529e6``).

Conclusion
----------

In this OpenROAD, downsizing by ``repair_timing -recover_power`` gives
about 20 µm² (0.3%) after the tree and 24 µm² after routing before the
slew limit is counted, and nothing once it is: after the tree the slew
repair puts back more than the step took, and after routing the step also
loses the setup margin on the rerouted wires. Our own SLVT swap and the
removal of repair buffers did worse. The lever therefore cannot give a
noticeable part of the 711 µm² between 6,910.9 µm² and the 6,200 µm²
goal, which has to come from synthesis, and the grade keeps
``AREA_RECOVERY`` unset. ``flow/recover.tcl`` stops the stage on any
lost margin or new slew or capacitance violation, so setting the variable
today stops the stage rather than build a worse database. Run through
the trial script on ``5_cts.odb`` (``STEPS=area``), it stops with:

.. code-block:: text

   Error: recover_trial.tcl, 63 area recovery raised the slew and capacitance violations from 0 0 to 1581 1

What was not checked
--------------------

* Sign-off was not run on any recovered database, so its area, timing,
  power and the other checks are not known. Power was not measured.
* The tree-stage trials did not run the stage's detailed placement or the
  later stages.
* TT timing is our own corner of the kit's TT libraries with the flow's
  constraints and parasitics. On run 17's ``7_fix.odb`` it gives hold
  +12.9, +12.6 and +6.2 ps at SS, TT and FF and setup +25.3 ps at SS,
  as sign-off does.
* Buffers from synthesis (2,002) and the hold delay cells were not tried.
* ``AREA_RECOVERY`` below 100 was not tried.
* The byte-for-byte check ran on the level ``hayange_dpp`` only, not on
  its ECO levels.
