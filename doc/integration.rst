Hayange-DPP integration
=======================

Hayange-DPP is the occluder depth pre-pass of one binning pipeline, between
the tiler and the parameter-buffer writer. It is one flat ASAP7 block with
twenty SRAM macros and one clock (``clk``) at 850 MHz (1176 ps) at the slow
corner. The GPU top takes it as a hard block. Its ports and their protocol
are specified in Hayange-DPP interface, section Ports.

Hand-off views
--------------

We hand off three sets of views, written by the same rules. The sets quoted
here were written from the two databases of run 10, which both passed
sign-off, except where another run is named:

* the frozen set, from the frozen database (``build/flow/7_fix.odb`` and
  ``build/flow/7_final.gds``), into ``build/flow/handoff/``;
* the ECO set, from the discard ECO database (``build/eco/flow/8_eco.odb``
  and ``build/eco/flow/8_eco.gds``), into ``build/eco/flow/handoff/``;
* the metal set, from the metal ECO database
  (``build/metal_eco/flow/9_metal.odb`` and
  ``build/metal_eco/flow/9_metal.gds``), into
  ``build/metal_eco/flow/handoff/``.

``make handoff-frozen``, ``make handoff-eco`` and ``make handoff-metal``
write one set each, and ``make handoff`` all three. A set is written again
when the content of its database, its GDS or a script that writes it
changes. The ECO database is made by ``make eco`` and the metal ECO
database by ``make metal``, so their sets need those first. No metal set has
been written yet.

============================ ==================================================
File                         Contents
============================ ==================================================
``hayange_dpp.lef``          Abstract: outline, 231 signal pins, VDD and VSS
                             on M9, obstructions, with the M7 bus stripes
                             left open
``hayange_dpp_slow.lib``     Max timing model at SS (0.63 V, 100 C), func
                             mode, for setup
``hayange_dpp_slow_min.lib`` Min timing model at SS, func mode, for hold
``hayange_dpp_fast.lib``     Max timing model at FF (0.77 V, 0 C), func
                             mode, for setup
``hayange_dpp_fast_min.lib`` Min timing model at FF, func mode, for hold
``hayange_dpp.v``            Routed netlist, without taps, fillers, decaps or
                             supply pins
``hayange_dpp.spef``         Parasitics of the routed database, for SS and FF
``hayange_dpp_func.sdc``     Constraints of the functional mode
``hayange_dpp_shift.sdc``    Constraints of the scan shift mode
``timing_model_func.sdc``    The func constraints that the models are written
                             from
``hayange_dpp.gds``          Layout, with empty macro cells
============================ ==================================================

The view check of each set writes ``handoff_check_slow.rpt`` and
``handoff_check_fast.rpt`` into the reports folder of the set's flow folder
(``build/flow/reports/``, ``build/eco/flow/reports/`` and
``build/metal_eco/flow/reports/``).

Using the views
---------------

* Floorplan and routing use the abstract. Its pins lie on the edges given
  below, and the top routes over the block only in the M7 bus stripes.
* Timing at the top reads two models into each corner: the max model, from
  which setup is timed, and the min model, from which hold is timed. The
  cell is ``hayange_dpp`` in both. In OpenSTA and OpenROAD, after the kit's
  Liberty has been read into each corner without ``-min`` or ``-max``:

  .. code-block:: tcl

     read_liberty -corner slow -max hayange_dpp_slow.lib
     read_liberty -corner slow -min hayange_dpp_slow_min.lib
     read_liberty -corner fast -max hayange_dpp_fast.lib
     read_liberty -corner fast -min hayange_dpp_fast_min.lib

  A top with a single corner drops ``-corner``. The max model must never be
  read alone for hold, since its clock to output tables hold the latest
  paths.
* A flat run reads ``hayange_dpp.v`` beside the top's netlist, the kit's
  Liberty, and ``hayange_dpp.spef`` with ``read_spef -path`` for the block's
  instance, at each corner. In a trial with OpenROAD 26Q2 and
  ``link_design -hier``, the block's port nets came out without their wire
  this way (see Hold at the top), so the capacitance of those nets should be
  checked before a flat result is trusted.
* The GDS merges into the top's. Its macro cells are empty, like the kit's.
* The block alone is timed with the two mode SDCs, which need nothing
  outside the views.

The kit's extraction rules hold a single RC corner, so one SPEF serves both
timing corners, as it does in sign-off. ``make handoff`` stops if the rules
ever hold more.

Timing models
-------------

Both models of a corner are written from one ``write_timing_model`` run, in
an OpenROAD session that reads only that corner's libraries and the
extracted parasitics. With both
corners read, the fast model gets the slow clock to output, which hides hold
at the top. The constraints that the models are written from have no
driving cell and no port loads:

* A driving cell on ``clk`` is counted into every arc. The func SDC's
  ``BUFx2_ASAP7_75t_R`` added 72.1 ps at SS to the clock to output of
  ``verdict_valid``.
* With the func loads kept, the clock to output tables rose by up to 27.6 ps
  (``verdict_data[13]``, 10 fF), since the load is then in every table point
  and the top adds its own as well.

Both figures come from trials on the run 8 database and were not measured
again in run 10.

We then change three things in what ``write_timing_model`` writes, because
the view check found them wrong:

* Its setup and hold values leave out every derate. They are replaced by
  the block's own figures with the SDC's derates (5% on cells and nets, 10%
  on the macros). In run 10 the largest change was 33.5 ps at SS and
  20.6 ps at FF, both on the rising setup value of ``verdict_ready``, in
  both sets.
* Its clock to output tables take the block's own wire to the pin as the
  pin's capacitance and add the outside load at the driver, which misses
  that load's delay through the wire. A trial on the run 8 database found
  6.1 ps on ``scan_out[1]`` at 4 fF, and this pin sits behind 18.4 fF of
  wire in the models of run 10. Each table is fitted to the block's arrivals
  at no outside load and at 11.52 fF. In run 10 the fit moved a table by up
  to 16.8 ps at SS and 22.0 ps at FF, both on the falling edge of
  ``scan_out[1]``, in both sets.
* VDD and VSS come out as signal inputs and are written as supply pins.

``write_timing_model`` writes one clock to output table for each output
edge, from the latest path. The same session therefore fits a second set of
tables to the block's earliest arrivals, at the same two loads, and writes
them into the min model (``hayange_dpp_slow_min.lib``, library
``hayange_dpp_slow_min``, and likewise at FF). Everything else in the min
model is the same as in the max model, the setup and hold values among it.
OpenSTA takes setup from the max library and hold from the min library, so
both checks get the block's own values. In the early-arc run on the release
1.0 database the early tables lay up to 171.1 ps at SS and 95.7 ps at FF
under those of ``write_timing_model``, both on the falling edge of
``verdict_valid``.

The early and late tables cannot share one file. OpenSTA keeps only the
first of two ``rising_edge`` groups between the same pins. In a trial on a
small block, the top read its setup and its hold arrival from whichever
group came first.

The clock to output tables stay underated. The top's own cell derates apply
to them as to any cell and give the block's derated arrival, so the block's
instance must get the same derates as the top's cells and no more. The late
tables are taken back by the late derate and the early tables by the early
derate. Setup and hold values carry the block's derates already, and the top
must not derate them again (no ``-cell_check`` derate on the block).

The transition tables of the min model are those of the max model, from the
latest path. We have not measured how far the earliest path's edge at the
pin differs.

The setup and hold values are scalars taken with a sharp edge at the pin.
A slow edge from the top's driver makes the first gate inside slower, which
the model does not show. We have not measured it.

The ``clk`` pin carries the block's insertion delay as its minimum and
maximum clock tree path:

====== ============= =============
Corner Minimum       Maximum
====== ============= =============
SS     154.5 ps      349.0 ps
FF     97.0 ps       212.5 ps
====== ============= =============

These are underated rising figures of the frozen set of run 10, and those
of the ECO set differ from them by less than 0.1 ps. With ideal
clocks, OpenSTA takes the model's clock tree delay out of its arcs, so the
block's registers are timed as if the ideal edge reached them. Once the top's
tree is built and clocks are propagated, every arc counts from the block's
``clk`` pin.

View check
----------

``scripts/check_views.tcl`` runs in ``make handoff`` at each corner of each
set, in two sessions. The first times the routed database flat, with the
set's SPEF, the constraints that the models are written from and the func
loads. The second reads the abstract and both models back into an empty top
with the block's ports, the max model with ``-max`` and the min model with
``-min``, times it with a propagated clock, the func loads and the func
SDC's cell derates, and compares. It fails on:

* a netlist port that the database, the abstract or either model lacks, has
  with another direction, or has in excess, and supply pins other than VDD
  and VSS in any view;
* a missing min model, in which case the max model is read for hold as well,
  as a top with that model alone would, and the early arcs show the cost;
* an M7 obstruction of the abstract inside a bus stripe of the database;
* a flat port path without an arc in the models, or an arc without a path;
* a setup or hold value, or an early or late clock to output arrival, that
  differs from the flat one by more than 1 ps, bit by bit, reported by each
  bus's worst bit.

The early arcs are held to the flat block's earliest port paths and the
late arcs to its latest. The 1 ps tolerance is under an eighth of the
block's least hold slack (8.3 ps at FF in run 10, in both sets). The setup
and hold values are the block's own, and both sets of clock to output tables
are fitted at two loads, so what is left is their curvature between them.

In the early-arc run on the release 1.0 database (frozen set only, record
``runs/handoff_early_arcs.rst``) the check passed at both corners. The
largest differences were:

====== ============================= =============================
Corner Early arcs                    Late arcs
====== ============================= =============================
SS     0.5 ps (``scan_out[5]`` fall) 0.7 ps (``scan_out[5]`` fall)
FF     0.3 ps (``scan_out[3]`` rise) 0.4 ps (``scan_out[3]`` rise)
====== ============================= =============================

The setup and hold values agreed within 0.05 ps. The late arcs match those of
run 10.

In run 12 ``make handoff`` wrote the three sets from the spare base, the
discard ECO and the NO_CULL metal ECO, and every view check passed at SS and
FF with no failing item. The largest differences of the output groups were
0.3 ps for early arcs and 0.4 ps for late ones at SS, and 0.2 and 0.3 ps at
FF, the same in all three sets.

In run 13 (``runs/signoff_run13.rst``) ``make handoff`` wrote the three sets
again from the clean rebuild, whose databases are run 12's byte for byte.
Each set's check passed 54 items with none failing, every arc within 0.4 ps
of the flat block, and its eight Liberty files are run 12's, byte for byte.

In run 19, release 1.2's ``make release`` (``runs/signoff_run18.rst``),
``make handoff`` wrote the four sets, the 1 GHz grade's among them, from an
empty build folder. Each set's check passed 54 items with none failing, at
SS and FF, and every view but the GDS and the SPEF's date line is the same,
byte for byte, as run 18's from another clean clone. The grade's set is
timed at its own 1000 ps period (``DPP_PERIOD``), and its abstract has 1.1's
outline and pins (``make fast-pins``).

Hold at the top
~~~~~~~~~~~~~~~

``tests/handoff_top/`` places the block between kit registers
(``DFFHQNx1_ASAP7_75t_R``) in a small top and times it at both corners in one
session, with the clock and derates of the func SDC. Its capture registers
sit on ``verdict_valid``, ``tiler_ready``, ``verdict_data[15]`` and
``scan_out[7]``. Each arrival at a capture register is compared with the
flat block's earliest and latest arrival at that port, timed alone with the
register's pin as its load:

.. code-block:: text

   bash tests/handoff_top/run.sh                  # both models, must pass
   FORM=max_only bash tests/handoff_top/run.sh    # max model alone, fails

``FLOW_DIR`` or ``HANDOFF_DIR`` selects the set. The flat reference is the
block alone because the trial with the flat block inside the top lost the
port nets' wire. In the early-arc run the hold check at the top read these
earliest arrivals (falling edge at SS and FF):

==================== ======= ========== ============ ===============
Output               Corner  Flat block Both models  Max model alone
==================== ======= ========== ============ ===============
``verdict_valid``    SS      437.7 ps   437.5 ps     600.0 ps
``tiler_ready``      SS      441.0 ps   440.8 ps     529.3 ps
``verdict_data[15]`` SS      404.9 ps   404.7 ps     427.4 ps
``scan_out[7]``      SS      373.4 ps   373.1 ps     392.5 ps
``verdict_valid``    FF      260.2 ps   260.1 ps     351.0 ps
``tiler_ready``      FF      260.4 ps   260.2 ps     312.6 ps
``verdict_data[15]`` FF      239.0 ps   238.9 ps     249.7 ps
``scan_out[7]``      FF      219.4 ps   219.3 ps     228.8 ps
==================== ======= ========== ============ ===============

With both models every early and late arrival lay within 0.4 ps of the
flat block, and the setup check read the latest arrival as before. The max
model alone failed on all 16 early arrivals, by up to 162.3 ps.

Outline and pins
----------------

The die is 272.592 x 170.370 µm and the core 268.272 x 166.050 µm inside a
2.16 µm margin. Every pin lies on the edge that faces its partner:

============================================================ ===== =====
Ports                                                        Edge  Layer
============================================================ ===== =====
``tiler_valid``, ``tiler_ready``, ``tiler_data``             west  M4
``verdict_valid``, ``verdict_ready``, ``verdict_data``       east  M4
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   south M5
============================================================ ===== =====

The south pins sit in the wider gap in the middle of the south row of depth
macros.

Port budgets
------------

Port delays count from the register nearest the block's mean clock
arrival. The source SDCs find it with ``at_mean_arrival`` from the sign-off
installation, and the hand-off copies write its clock pin in, so a tool that
reads them needs nothing else. In run 10 the copies named these pins:

====== ==================================== ======== ======== ========== ==========
Set    Reference clock pin                  At SS    At FF    Mean at SS Mean at FF
====== ==================================== ======== ======== ========== ==========
Frozen ``verdict_data[22]$_DFFE_PP_/CLK``   364.6 ps 208.1 ps 364.4 ps   208.2 ps
ECO    ``verdict_data[16]$_DFFE_PP_/CLK``   364.6 ps 208.1 ps 364.5 ps   208.3 ps
====== ==================================== ======== ======== ========== ==========

In func mode the budgets split the 1176 ps period as below. Outside is the
input or output delay of the SDC, and inside is the rest of the period.

================================================================ ======= ======
Ports                                                            Outside Inside
================================================================ ======= ======
``tiler_valid`` and ``tiler_data`` in, ``tiler_ready`` out       470 ps  706 ps
``verdict_ready`` in, ``verdict_valid`` and ``verdict_data`` out 590 ps  586 ps
``scan_in`` in, ``scan_out`` out                                 590 ps  586 ps
================================================================ ======= ======

The SDCs drive every input from a ``BUFx2_ASAP7_75t_R`` and load
``tiler_ready`` and ``scan_out`` with 4 fF and the verdict outputs with 10 fF.
In shift mode the clock is 10 ns (100 MHz), and every tiler, verdict and scan
port, ``scan_en`` among them, has 3 ns outside the block.

Read alone, the func copy gives the figures of sign-off in run 10 (setup
+12.9 ps at SS and hold +8.3 ps at FF for the frozen set, +11.0 ps and
+8.3 ps for the ECO set). The shift copy gives +57.5 ps of setup at SS in
both sets. Sign-off gave +58.7 ps (+58.6 ps for the ECO set), because it
times each corner alone and took another register as the reference at SS,
while the copy keeps the one register that is nearest the mean at both
corners.

Clock and reset
---------------

``clk`` is the only clock. ``rst_n`` is asynchronous and feeds only the
first flop of a two-flop synchronizer. The block bounds the wire from the pin
to that flop to 500 ps and gives it no hold check. The model shows this flop
as a setup arc on ``rst_n`` (-263.7 ps at SS and -163.5 ps at FF for a
rising ``rst_n`` in run 10, in both sets). The synchronizer resolves any
arrival, so the top can time ``rst_n`` by its own reset scheme. ``scan_en``
is held low in func mode and has no arc in the models.

Power
-----

VDD and VSS are pins on the block's M9 straps and nowhere else. The straps
run north to south over the whole core height, 1.92 µm wide at a pitch of
6 µm for each net, so a VDD and a VSS strap alternate every 3 µm. VSS straps
are centred at x = 4.16 + 6k µm and VDD straps at x = 7.16 + 6k µm. M8
carries straps of the same size east to west, and neither layer carries
signals. The abstract obstructs M9 over the whole core.

We assume that the GPU grid feeds the M9 straps from one bump of each rail
every 50 µm in both directions (Hayange-DPP plan, Routing layers and power).
Sign-off's IR analysis places the bumps on their rail's straps every 54 µm
across, VDD from x = 19.16 µm and VSS from x = 46.16 µm, at y = 35, 85 and
135 µm, with the macros at their full power (36 mW in all). Its limit is 3%
of the supply on each rail for this block alone.

Sign-off in run 10 measured the drops below. In both databases VDD is
worst at score bank 2 and VSS at score bank 0.

==== =============== ===============
Rail Frozen          ECO
==== =============== ===============
VDD  1.61% (11.3 mV) 1.60% (11.2 mV)
VSS  2.48% (17.4 mV) 2.47% (17.3 mV)
==== =============== ===============

The block's own worst drop is 2.48% (VSS) for the frozen set and 2.47% for
the ECO set, against its limit of 3%. In the chip the drops add: whatever
the top's grid loses between its bumps and the block's straps comes on top
of the block's own drop. The top's budget at the block is therefore the
chip's limit less the block's drop on each rail in the table, and these
figures hold only if the top feeds the straps at least as densely as
assumed.

M7 bus stripes
--------------

The GPU's command and L2 request buses cross the block from north to south on
M7. Every third stripe of 96 M7 tracks (6.144 µm) is kept for them over the
full height of the die. Stripe k (k = 0 to 14) spans

.. code-block:: text

   x = 6.192 + 18.432 k  to  12.336 + 18.432 k  µm

The 15 stripes take 92.16 µm, or 33.8% of the width. The block routes no wire
of its own in them, and its M7 supply straps stay in the other two thirds.
The flow keeps the stripes free with M7 obstructions, which are taken out
before the abstract is written. The view checks of run 10 found none of the
abstract's 111 M7 obstructions inside a stripe, in either set.

Estimates
---------

All macro figures rest on the kit's abstract SRAM views
(``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``). Their
Liberty has one typical view (218 ps clock to output, 50 ps setup and hold),
read into both corners and derated by 10%, and their GDS cells are empty.
The following are therefore estimates:

* the block's internal slack at every corner, which the top relies on;
* the power and the IR drop, whose macro power is the assumed figure of the
  requirements (2.5, 1.5 and 1.0 mW a macro) added to the Liberty power;
* the GDS, in which DRC and LVS see only the macros' LEF pins.

In a trial on the run 8 database, none of the 847 port paths at SS started
or ended at a macro pin, so the port arcs of the models did not involve a
macro. This was not measured again on the databases of run 10.
