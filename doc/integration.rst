Hayange-DPP integration
=======================

Hayange-DPP is the occluder depth pre-pass of one binning pipeline, between
the tiler and the parameter-buffer writer. It is one flat ASAP7 block of about
50,000 cells and twenty SRAM macros, with one clock (``clk``) at 850 MHz
(1176 ps) at the slow corner. The GPU top takes it as a hard block, and its
ports and their protocol are specified in ``interface.rst``.

Hand-off views
--------------

``make handoff`` writes the views from the final routed database
(``7_fix.odb``) and the GDS (``7_final.gds``) into ``build/flow/handoff/``, or
``$(FLOW_DIR)/handoff/`` when ``FLOW_DIR`` is set. The views are written again
when the database or the scripts that write them change.

=========================== ====================================================
File                        Contents
=========================== ====================================================
``hayange_dpp.lef``         Abstract from ``write_abstract_lef``: outline, pins
                            and obstructions
``hayange_dpp_slow.lib``    Timing model at SS (0.63 V, 100 C), func mode
``hayange_dpp_fast.lib``    Timing model at FF (0.77 V, 0 C), func mode
``hayange_dpp.v``           Routed netlist for simulation and STA, without taps,
                            fillers, decaps or supply pins
``hayange_dpp.spef``        Parasitics extracted from the routed database with
                            the kit's ``rcx_patterns.rules``
``hayange_dpp_func.sdc``    Constraints of the functional mode
``hayange_dpp_shift.sdc``   Constraints of the scan shift mode
``hayange_dpp.gds``         Layout
``timing_model_func.sdc``   The func constraints that the models were written
                            with (see below)
=========================== ====================================================

The abstract has one pin for each of the 231 signal ports and one each for
VDD and VSS. The Liberty cell is ``hayange_dpp`` in the libraries
``hayange_dpp_slow`` and ``hayange_dpp_fast``. Its ``clk`` pin is the clock
and carries the minimum and maximum insertion delay of the block's tree.

We write each model in an OpenROAD session that reads only its own corner's
libraries and the extracted parasitics. With both corners read,
``write_timing_model`` gives the fast model the slow clock to output, which
would hide hold violations at the top. ``make handoff`` stops if the fast
model's clock to output on ``verdict_valid`` is above 0.8 of the slow model's.
The kit's fast cells take about 0.6 of the slow delay.

``write_timing_model`` also counts the driving cell of ``clk`` into every arc
(75 ps at SS on the clock to output of ``verdict_valid``). The models are
therefore written against ``timing_model_func.sdc``, a copy of the func
constraints without the ``set_driving_cell`` line. No input of the models has
a driver, and the top times its own drivers.

One extraction serves both corners, since the kit has a single RC corner.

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
macros. The macros are placed in two rows along the north and south core
edges, and the logic lies in the band between them.

Power
-----

VDD and VSS are pins on the block's M9 straps and nowhere else. The straps
run north to south over the whole core height, 1.92 µm wide at a pitch of
6 µm for each net, so a VDD and a VSS strap alternate every 3 µm. VSS straps
are centred at x = 4.16 + 6k µm and VDD straps at x = 7.16 + 6k µm. M8
carries straps of the same size east to west, and neither layer carries
signals.

The top connects its grid to the M9 straps. Our static IR analysis assumes
that the GPU grid feeds them from one bump of each rail every 50 µm in both
directions (placed every 54 µm across in the analysis, see ``plan.rst``),
with the macros at their full power (36 mW in all), and it allows 3% of the
supply on each rail for this block alone. The top must feed the straps at
least that densely, or that budget no longer holds.

M7 bus stripes
--------------

The GPU's command and L2 request buses cross the block from north to south on
M7. Every third stripe of 96 M7 tracks (6.144 µm) is kept for them over the
full height of the die. Stripe k (k = 0 to 14) spans

.. code-block:: text

   x = 6.192 + 18.432 k  to  12.336 + 18.432 k  µm

The 15 stripes take 92.16 µm, or 33.8% of the width. The block routes no wire
of its own in them. Its M7 signal wiring and its M7 supply straps, one VDD and
VSS pair every 18.432 µm in the middle of the free stripes, stay in the other
two thirds.

The flow keeps the stripes free with M7 obstructions. They are taken out
before the abstract is written, so the abstract leaves the stripes open to
the top's buses.

Timing
------

Both mode SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
counts every port delay from the register nearest the block's mean clock
arrival. A tool that reads them needs that file.

In func mode the port budgets split the 1176 ps period as below. Outside is
the input or output delay of the SDC, and inside is the rest of the period.

================================================================ ======= ======
Ports                                                            Outside Inside
================================================================ ======= ======
``tiler_valid`` and ``tiler_data`` in, ``tiler_ready`` out       470 ps  706 ps
``verdict_ready`` in, ``verdict_valid`` and ``verdict_data`` out 590 ps  586 ps
``scan_in`` in, ``scan_out`` out                                 590 ps  586 ps
================================================================ ======= ======

The SDCs drive every input from a ``BUFx2_ASAP7_75t_R`` and load
``tiler_ready`` and ``scan_out`` with 4 fF and the verdict outputs with 10 fF.
``rst_n`` is asynchronous. Its only timing is a 500 ps maximum delay from the
pin to the first flop of the reset synchronizer, and it has no hold check.

In shift mode the clock is 10 ns (100 MHz) and ``scan_en`` is held high. The
tiler, verdict and scan ports have 3 ns outside the block.

Macro estimates
---------------

All macro timing rests on the kit's abstract SRAM views
(``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``). Their
Liberty is typical only (218 ps clock to output, 50 ps setup and hold), read
into both corners and derated by 10%, and their GDS cells are empty. Every
figure that involves a macro, in the timing models as in our own reports, is
therefore an estimate, and the GDS holds no macro layout.
