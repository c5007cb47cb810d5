Findings on run 8 and their answers
===================================

Eight weaknesses were read out of the run-8 database and flow before the
discard ECO. Each was fixed at its cause or answered, and run 10 (clean
clone of commit 66734a1, ``signoff_run10.rst``) is the run that shows it.
"Before" is run 8 unless noted.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 20 16

   * - Finding
     - Answer
     - Before
     - After (run 10)
     - Record
   * - 1. The hold fix routed the whole block again
     - Only nets whose pins changed are routed again, in a session where
       every other net's wiring is FIXED; three attempts recorded
     - Whole reroute, one endpoint moved 5.4 ps, hold +4.4 ps at FF
     - 9 nets rerouted; unchanged endpoints within 0.17 ps (hold, FF) and
       0.38 ps (setup, SS) but for the ``rst_n`` max-delay path (1.46 ps);
       hold +8.3 ps at FF
     - ``reroute.rst``
   * - 2. IR drop at the score banks, 0.04 points from the limit
     - An M7 pair in every free stripe, macro M5 straps at 1.08 µm; bumps
       and macro powers unchanged
     - VSS 2.96% (20.7 mV), VDD 2.07%
     - VSS 2.48% (17.4 mV), VDD 1.61%; ECO 2.47%
     - ``ir_grid.rst``
   * - 3. A post-tree leaf buffer raised register skew
     - Outlying ungated flops get a group buffer before the tree is built,
       so the tree builds that branch; a distance check stops the stage
       if a register group is over 50 µm from its buffer
     - Skew 93.9 ps SS, 61.1 ps FF; slew 49.2 ps
     - Skew 73.8 ps SS, 45.3 ps FF; slew 39.4 ps; SRAM lead 55.8 ps at FF
     - ``clock_skew.rst``
   * - 4. ``scan_en`` was timed in neither mode
     - In ``shift`` it is a tester input with the 3 ns budget of the other
       tester inputs; a reset crossing entry for ``shift`` followed
     - Case analysis to 1 in ``shift``, 0 in ``func``
     - Shift setup +58.7 ps, hold +8.3 ps at FF, both modes pass
     - ``signoff_run10.rst``
   * - 5. ``RASTER_WIDTH`` = 8 ran in no bench
     - ``make bench-raster8`` builds the bench at width 8 and runs all
       twelve runs, in CI
     - Not run
     - 12 of 12 pass, 8 raster cycles per bin
     - ``checks_failing.rst``
   * - 6. One control mutant survived (input clock gate forced on)
     - ``make gate-check`` binds an assertion to the input register's gate,
       in CI; it fails on the mutant. The design is unchanged, and the
       mutant still counts as a survivor in sign-off, whose bench may not
       look inside the design
     - Survivor, no check
     - Caught by ``gate-check``; sign-off 30 of 30, 19 of 20
     - ``checks_failing.rst``
   * - 7. The plan said about 50,000 cells
     - ``doc/plan.rst`` and the README give 41,945 cells as the planned
       size, 50,000 as the requirements' estimate
     - About 50,000
     - 41,945 synthesized, 40,605 placed
     - ``doc/plan.rst``
   * - 8. Figures named the RTL commit, not the flow's
     - Every README figure names run 10, and run 10 names commit 66734a1
     - RTL commit only
     - Run and commit on every figure
     - ``runs.rst``

The ``rst_n`` bound at global route and at sign-off
===================================================

In run 19 the route stage's repair summary
(``6_global_route_repair_summary.rpt``) gives the worst setup slack at SS
as -16.1 ps for ``hayange_dpp`` and -28.8 ps for ``hayange_dpp_fast``. In
both the only failing endpoint is ``u_reset_sync.meta_n``, the end of the
``rst_n`` path with its 500 ps maximum delay. Sign-off's timing check passes
the same path with +60.8 ps and +53.5 ps (``timing/func/SS``). The two ECO
levels run no route stage of their own. They start from the frozen
level's ``7_fix.odb``, and we did not time them.

.. code-block:: text

   build/fast/flow/logs/6_route.log
       final |       0 |     589 |       54 |      5 |    22 |    +0.0% |  -28.848 |    -2858.2 |      -28.8 |      1 | u_reset_sync.meta_n$_DFF_P_/D

   signoff/hayange_dpp_fast/timing/func/SS/setup.rpt
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset_sync.meta_n$_DFF_P_
   Path Group: path delay
                                           0.0535   slack (MET)

Cause
-----

Both timers apply the same constraint to this path.
``hayange_dpp_flow.sdc`` sources ``hayange_dpp_func.sdc`` and only
releases ``scan_en``. Sign-off reads ``hayange_dpp_func.sdc`` and adds
propagated clocks, on-chip variation and the recovery and gating checks,
which the path does not touch. Both use the SS libraries and the SDC's 5%
derates, and on the signed-off database the flop's setup time (26.3 ps)
and the wire from the port (25.3 ps) agree to 0.1 fs.

The input delay of ``rst_n`` is 0 from ``[at_mean_arrival clk]``, a
reference register's clock pin. OpenSTA carries that pin's propagated
arrival into the data arrival (the ``input external delay`` line), while
``-ignore_clock_latency`` drops only the capture latency, so the required
time is a flat 500 ps. The slack is 500 ps less the setup time, the wire
and the whole clock latency at the reference register. On a path between
registers an error in the latency mostly cancels. Here it counts in full.

Two things differ between the flow and sign-off.

* Parasitics. At global route the clock tree is timed with the router's
  estimate, which puts the grade's register mean at 421.5 ps at SS against
  369.1 ps with extraction (``6_route.odb``), and the reference register
  68.0 ps later. On the same database with the same reference pin this is
  72.4 ps of the path's slack on the grade and 74.0 ps on the frozen level.
* Reference pin. ``flow/route.tcl`` reads the SDC right after loading
  ``5_cts.odb``, before any parasitics and with both corners, so the
  register nearest the mean is picked with no wires. Sign-off reads its
  SPEF first and times one corner a session. The picks are
  ``depth_write$_SDFF_PN0_`` and ``u_verdict.queue[0][0]$_DFFE_PP_`` in the
  flow, and ``u_raster.setup_y_delta[0][42]$_DFF_P_`` and
  ``u_scorer.stage1_vertices[4]$_DFF_P_`` in sign-off at SS. On the signed-off
  database this is 10.2 ps on the grade and 4.7 ps on the frozen level.

Reproduction
------------

We timed the path in one OpenROAD session per row at 4 threads, on run 19's
databases. The flow sessions follow ``flow/route.tcl``: both corners,
``setRC.tcl``, the flow SDC read before the parasitics, then either a new
global route of the database with ``estimate_parasitics -global_routing`` or
the stage's SPEF. The sign-off session follows sign-off's ``sta.tcl``: the SS
libraries with sign-off's copies of the SEQ files, ``final.odb``, sign-off's
``SS.spef`` read before and after ``hayange_dpp_func.sdc``, propagated clocks
and on-chip variation. ``7_fix.odb`` and sign-off's ``final.odb`` are the same
file. All figures are at SS in ps.

``hayange_dpp_fast``:

.. list-table::
   :header-rows: 1

   * - Session
     - Database and parasitics
     - Reference arrival
     - Wire
     - Setup
     - Slack
   * - Route stage log
     - repair session, global route
     -
     -
     -
     - -28.8
   * - Flow
     - ``6_route.odb``, new global route
     - 473.1
     - 29.2
     - 26.6
     - -29.0
   * - Flow
     - ``6_route.odb``, ``6_route.spef``
     - 405.2
     - 25.2
     - 26.3
     - +43.4
   * - Flow
     - ``7_fix.odb``, ``7_fix.spef``
     - 405.2
     - 25.3
     - 26.3
     - +43.3
   * - Sign-off
     - ``final.odb``, sign-off ``SS.spef``
     - 394.9
     - 25.3
     - 26.3
     - +53.5

``hayange_dpp``:

.. list-table::
   :header-rows: 1

   * - Session
     - Database and parasitics
     - Reference arrival
     - Wire
     - Setup
     - Slack
   * - Route stage log
     - repair session, global route
     -
     -
     -
     - -16.1
   * - Flow
     - ``6_route.odb``, new global route
     - 460.0
     - 33.7
     - 22.1
     - -15.8
   * - Flow
     - ``6_route.odb``, ``6_route.spef``
     - 389.1
     - 30.6
     - 22.2
     - +58.1
   * - Flow
     - ``7_fix.odb``, ``7_fix.spef``
     - 389.2
     - 32.1
     - 22.6
     - +56.1
   * - Sign-off
     - ``final.odb``, sign-off ``SS.spef``
     - 384.5
     - 32.1
     - 22.6
     - +60.8

The sign-off sessions give sign-off's own slack for the path and its worst
setup (+25.3 and +12.3 ps) to the last digit that sign-off prints. The
flow sessions on ``7_fix.odb`` give the worst setup of the flow's
``7_fix_summary.rpt`` (+25.3 and +12.3 ps at SS). On the grade the paths
part at the reference register.

.. code-block:: text

   flow, 6_route.odb, global route
     1   17.2113  139.6716   70.7563   70.7563 ^ clk (in)
     8   14.2175   24.8918   33.3401  469.1886 ^ clkbuf_1_0__f_clock_group_1/Y (BUFx12_ASAP7_75t_L)
                   26.9690    3.9393  473.1279 ^ depth_write$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     1    5.4195   14.7901   18.8888  498.7674 ^ input8475/Y (BUFx6f_ASAP7_75t_SL)
                                      -28.9924   slack (VIOLATED)

   flow, 7_fix.odb, 7_fix.spef
     1   11.3427   93.6540   47.4643   47.4643 ^ clk (in)
     8   10.9461   21.2387   30.8237  402.6320 ^ clkbuf_1_0__f_clock_group_1/Y (BUFx12_ASAP7_75t_L)
                   22.2523    2.5464  405.1784 ^ depth_write$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     1    3.4340   11.5727   17.0245  427.9834 ^ input8475/Y (BUFx6f_ASAP7_75t_SL)
                                       43.2653   slack (MET)

   sign-off, final.odb, SS.spef
     1   11.3427   93.6540   47.4643   47.4643 ^ clk (in)
     8    7.6326   18.3464   44.9410  394.3674 ^ clkbuf_leaf_18_u_raster.setup_clk/Y (BUFx12_ASAP7_75t_L)
                   18.4204    0.5645  394.9319 ^ u_raster.setup_y_delta[0][42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1    3.4340   11.5727   17.0245  417.7368 ^ input8475/Y (BUFx6f_ASAP7_75t_SL)
                                       53.5119   slack (MET)

With the estimate the clock port's stage is 23.3 ps slower (17.2 fF and
140 ps of slew against 11.3 fF and 94 ps extracted), and each later stage
of the tree 1.4 to 7.6 ps.

Answer
------

The flow is not wrong. The constraint is the same, repair met every
register endpoint at global route, and what it could not meet on this one
is estimated clock latency, which no change of the data path makes up. To
time the path as sign-off does, the route stage would have to read the SDC
again after the estimate, which changes what repair sees and moves all
released databases. We left ``flow/route.tcl``, ``flow/route_report.tcl``
and the SDC files as they are and wrote the reason into ``doc/plan.rst``
(Timing budget).

Not checked
-----------

* The global-route rows rerun the global router on the detailed-routed
  database with its fill, not the repair session's own routes. They come
  within 0.2 and 0.3 ps of the logs. The estimator warned of pins without a
  route on that rerun, and the 1000 warnings it printed name only the scan
  enable's buffer nets. The rest were not printed.
* We compared SS only. The flow's fast corner gives +194.0 ps for the path at
  global route on the grade. Sign-off's FF session picks its own reference
  register, and we did not time it.
* The 500 ps bound holds 384 to 395 ps of clock latency at SS besides the
  wire. A later tree that is 54 ps slower at the reference register fails
  the grade's bound with no change to the reset wire.
