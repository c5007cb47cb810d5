Clock tree balancing of the 1 GHz grade
=======================================

The grade ``hayange_dpp_fast`` signed off in run 17 with 129.0 ps of
register skew at SS and a least SRAM clock lead of 50.5 ps at FF, on the
hold-fixed database with its SPEF (``signoff/own_fast/clock_tree.log`` of
run 19, which rebuilt run 17's databases byte for byte). The new bars are
70 ps of skew at SS, 55 ps of lead at FF and 50 µm from a leaf buffer to
its farthest register.

Cause
-----

The skew lies between gated subtrees, not inside the ungated groups. On run
19's tree estimate (``5_cts.odb``, placement parasitics, SS) the raster's
bin gate spans 389.0 to 425.3 ps and the control's packet gate 531.8 to
534.3 ps, against a register mean of 437.4 ps. Three things left it there:

- The group loop (``GROUP_LEAD``) and the port gates (``GATE_PORT_BALANCE``)
  balanced only some of the subtrees, and did so before the SRAM buffers
  were hung. Hanging them moved the mean from 414.1 to 437.4 ps in run 19.
- Groups of spare flops alone stayed where the builder put them, up to
  517.7 ps (``clock_group_buffer_19``).
- The two largest raster subtrees spread by 36 and 37 ps inside themselves
  (bin gate 389.0 to 425.3 ps, depth gate 418.5 to 455.8 ps), more than the
  30 ps that the skew budget leaves them.

Balancing loop
--------------

With ``CLOCK_BALANCE`` set, ``flow/cts.tcl`` runs ``flow/clock_balance.tcl``
after the SRAM buffers are hung. The loop reads its state from the
database, so it depends on no particular netlist. Its movers are:

- every clock gate, moved by its CLK input, and judged by the mean of all
  registers under it,
- every group buffer, spare-only groups included, moved by its A input,
- every SRAM buffer, moved by its A input, judged by the lead of its macro
  clock pins against the register mean,
- every leaf buffer under a gate or group buffer with two leaves or more,
  moved by its A input to another buffer output of the same subtree, and
  judged by its first and last register against the subtree's mean.

Each round re-estimates the parasitics, measures every mover against the
current register mean, moves the four worst movers of the ungated tree (to
four different taps) and the worst leaf of each subtree, and records the
register skew. A mover goes to the untried tap whose arrival, with the group
loop's wire model, comes nearest its goal, within 60 µm if it can. The loop
stops when every mover is within its window or 12 rounds after the least
skew, and the tree is then put back as it was in the round of least skew,
SRAM leads outside their window counting twice. SRAM buffers still outside
then move on their own, to taps within 60 µm. The stage stops only on an
SRAM lead under the window.

.. list-table::
   :header-rows: 1

   * - Variable
     - Grade value
     - Meaning
   * - ``CLOCK_BALANCE``
     - ``0:10:30``
     - Gates and groups within 10 ps of the register mean, registers of a
       subtree within 30 ps
   * - ``BALANCE_SRAM_LEAD``
     - ``128:118:150``
     - SRAM lead target and window at SS
   * - ``LEAF_FARTHEST``
     - ``50``
     - Farthest register from its leaf buffer, in µm

The 118 ps floor at SS comes from run 19, where a 103.5 ps estimate at SS
gave 57.3 ps at FF on ``5_cts.odb`` and 50.5 ps at FF after route and hold
fix. ``GROUP_LEAD``, ``GATE_PORT_BALANCE`` and ``LEAF_LIMIT`` are no longer
in ``FAST_VARS``. Their code stays for anyone who sets them.

Farthest register
-----------------

The released check measures a group's register centre from its buffer. The
grade's stage now measures every register from the buffer that drives its
clock pin (``flow/leaf_farthest.tcl``) and stops above 50 µm. Before the
check, a leaf whose farthest register lies beyond 45 µm moves to the centre
of its registers' box, and one still beyond is split along the box's longer
side onto a second buffer of the same cell.

On run 19's tree the check alone found 25 registers beyond 50 µm, all under
``clkbuf_1_0__f_u_tester.result_clk`` (farthest 50.7 µm). With the four
leaves beyond 45 µm moved to their box centres the farthest register lay
39.6 µm from its buffer, and no leaf needed a split. The new stage gave the
same four moves and the same 39.6 µm.

``tests/leaf_far/run.sh`` runs the check on a database as built, where it
must pass, and then with the first register moved 100 µm from its buffer in
memory, where it must stop and name that register.

Own clock check bars
--------------------

``scripts/clock_report.tcl`` takes two bars from the environment, which
``own-checks-fast`` alone sets (``FAST_CLOCK_BARS`` in ``mk/fast.mk``). The
released levels keep the 50 ps lead bar and no skew bar.

- ``CLOCK_SKEW_LIMIT=70`` stops the check at SS on a register skew above
  70 ps.
- ``CLOCK_LEAD_BAR=55`` stops it at FF on a least SRAM lead under 55 ps.

Both fail on run 17's ``7_fix.odb`` with ``7_fix.spef`` (run 19's copy), with
exit status 1::

   slow corner: 3790 registers, insertion delay 354.5 to 483.5 ps, mean 395.5 ps (early 342.8 ps), skew 129.0 ps
   Error: clock_report.tcl, 70 register skew 129.0 ps at the slow corner is over 70 ps
   fast corner: least SRAM clock lead 50.5 ps
   Error: clock_report.tcl, 67 SRAM clock lead 50.5 ps at the fast corner is under 55 ps

Trials
------

Every trial is the grade's tree stage through ``make ... cts`` on run 19's
``4_scan.odb`` at 8 threads, judged by the stage's own estimate. Before the
stage runs, the loop was tried by itself on copies of run 19's
``5_cts.odb``.

- The first stage run kept round 17 of 40 (64.7 ps of skew at SS) and then
  stopped on one SRAM lead of 156.9 ps, over the 150 ps top of the window.
  After round 17 the skew climbed back to 105 ps as the register mean moved
  from 460.6 to 472.5 ps.
- The second run allowed no tap beyond 120 µm. It kept round 13 of 25
  (86.5 ps) and stopped on five leads under 118 ps.
- The third run is the committed code. Its rounds gave the first run's
  figures to the tenth of a picosecond wherever we had noted them (rounds 0
  to 4 and 7 to 29, the first run's log being overwritten since). The loop
  stopped at round 29
  and kept round 17. One SRAM buffer then moved (lead 156.9 to 146.2 ps),
  which took the skew from 64.7 to 70.7 ps.

Result
------

Run 19's figures are its ``5_cts_clock.rpt``, ``5_cts_summary.rpt`` and
stage log (the estimate), and its own check on ``7_fix.odb`` with SPEF. The
balanced tree's figures are the third run's ``5_cts.odb`` with the same
reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19, tree estimate
     - Run 19, hold-fixed with SPEF
     - Balanced, tree estimate
   * - Register skew at SS
     - 145.3 ps
     - 129.0 ps
     - 70.7 ps
   * - Register skew at FF
     - 87.7 ps
     - 80.8 ps
     - 48.1 ps
   * - Insertion delay at SS (mean)
     - 389.0 to 534.3 ps (437.4)
     - 354.5 to 483.5 ps (395.5)
     - 414.2 to 484.9 ps (460.3)
   * - Least SRAM lead at SS
     - 103.5 ps
     - 93.3 ps
     - 119.9 ps
   * - Least SRAM lead at FF
     - 57.3 ps
     - 50.5 ps
     - 66.8 ps
   * - Farthest register from its buffer
     - 50.7 µm
     - not measured
     - 39.6 µm
   * - Setup at SS after the stage's repair (total)
     - +6.5 ps (0)
     -
     - -15.4 ps (-180.3 ps)
   * - Hold at SS, FF after the stage's repair
     - +17.6, +15.0 ps
     -
     - +24.2, +13.1 ps
   * - Hold buffers inserted by the stage
     - 102
     -
     - 1,335
   * - Cells, cell area
     - 58,267, 6,873.8 µm²
     -
     - 58,546, 6,902.7 µm²

Subtrees at SS on the tree estimate, first to last register (mean), in ps:

============================= ====================== ======================
Clock gate                    Run 19                 Balanced
============================= ====================== ======================
``u_control.u_packet_gate``   531.8 to 534.3 (532.8) 481.4 to 483.9 (482.4)
``u_input.u_word_gate``       449.8 to 457.0 (452.9) 464.8 to 472.0 (467.9)
``u_rank.u_request_gate``     497.6 to 500.3 (498.5) 474.9 to 477.6 (475.8)
``u_rank.u_second_gate``      478.6 to 481.6 (480.1) 443.6 to 446.6 (445.1)
``u_rank.u_stage4_gate``      477.1 to 484.1 (478.9) 442.1 to 449.2 (443.9)
``u_rank.u_stage5_gate``      442.5 to 459.4 (451.7) 437.6 to 454.5 (446.8)
``u_raster.u_bin_gate``       389.0 to 425.3 (406.3) 414.2 to 478.8 (458.7)
``u_raster.u_depth_gate``     418.5 to 455.8 (437.1) 436.2 to 458.6 (447.6)
``u_raster.u_edge_gate``      405.1 to 419.6 (412.2) 471.5 to 484.9 (478.5)
``u_raster.u_product_x_gate`` 450.6 to 462.0 (455.9) 458.6 to 470.0 (463.8)
``u_raster.u_product_y_gate`` 455.9 to 467.9 (461.5) 462.2 to 474.1 (467.8)
``u_raster.u_setup_gate``     431.0 to 448.8 (436.2) 453.4 to 471.1 (458.6)
``u_raster.u_sum_gate``       417.0 to 431.2 (420.6) 441.1 to 452.2 (444.7)
``u_scorer.u_stage1_gate``    449.5 to 461.3 (456.8) 464.1 to 475.8 (471.4)
``u_scorer.u_stage2_gate``    417.6 to 431.2 (425.0) 451.4 to 465.0 (458.8)
``u_scorer.u_stage3_gate``    449.5 to 462.9 (454.8) 463.9 to 477.4 (469.3)
``u_scorer.u_stage4_gate``    436.1 to 462.3 (446.9) 431.2 to 451.5 (441.8)
``u_tester.u_result_gate``    480.5 to 490.4 (483.8) 444.4 to 453.0 (447.9)
``u_tester.u_stage1_gate``    419.5 to 425.2 (423.3) 453.5 to 459.2 (457.4)
``u_tester.u_stage2_gate``    437.5 to 443.1 (440.8) 461.9 to 467.6 (465.2)
``u_verdict.u_queue_gate``    430.8 to 432.9 (431.7) 452.1 to 454.2 (453.0)
============================= ====================== ======================

The means of the ungated groups spanned 400.0 to 517.7 ps in run 19 and
434.1 to 478.4 ps after balancing, the spare-only groups included.

After route and hold fix
-----------------------

The balanced tree went through ``make ... route fix`` in our build folder
(``6_route`` 1,080 s, ``7_fix`` 620 s, both at 8 threads). The own clock
check with the grade's bars, run by hand on ``7_fix.odb`` with
``7_fix.spef`` (the commands of ``scripts/signoff_checks.sh``'s clock
check), passes the lead bar and fails the skew bar::

   slow corner: 3790 registers, insertion delay 372.1 to 446.8 ps, mean 415.5 ps (early 360.9 ps), skew 74.6 ps
   slow corner: least SRAM clock lead 117.9 ps
   Error: clock_report.tcl, 70 register skew 74.6 ps at the slow corner is over 70 ps
   fast corner: 3790 registers, insertion delay 217.0 to 258.5 ps, mean 237.2 ps (early 206.9 ps), skew 41.5 ps
   fast corner: least SRAM clock lead 65.4 ps

.. list-table::
   :header-rows: 1

   * - Figure, hold-fixed database with SPEF
     - Run 17 (run 19's copy)
     - Balanced
   * - Register skew at SS, FF
     - 129.0, 80.8 ps
     - 74.6, 41.5 ps
   * - Least SRAM lead at SS, FF
     - 93.3, 50.5 ps
     - 117.9, 65.4 ps
   * - Setup, hold at SS (``7_fix_summary.rpt``)
     - +25.3, +12.9 ps
     - +16.3, +13.6 ps
   * - Hold at FF
     - +6.2 ps
     - +7.1 ps
   * - Cells, cell area
     - 58,403, 6,891.7 µm²
     - 58,672, 6,917.0 µm²

The worst setup path at SS on ``7_fix.odb`` with ``7_fix.spef`` and the func
SDC is again the raster's product stage, ``u_raster.setup_x_offset[0][0]``
to ``u_raster.product_x_low[0][12]``, at +16.3 ps. It is launched at
414.0 ps and captured at 367.4 ps, so it loses 46.5 ps to skew, of which
23.6 ps comes back as common path credit. Run 17's worst path lost 32.9 ps
(``runs/paths_fast.rst``). Route and hold fix added 3.9 ps to the tree
estimate's skew, where in run 19 they took 16.3 ps off it. The bin gate alone spans
374.8 to 446.8 ps after the fix.

What the loop did not reach
---------------------------

- The loop never had every mover inside its window. 28 were outside when
  it stopped, and the kept round has gate means from 441.8 ps (scorer
  stage 4) to 482.4 ps (control packet gate) against a mean of 460.3 ps,
  where the window is 10 ps either side.
- The spread inside subtrees improved for the depth gate (37.3 to 22.4 ps)
  and the scorer's stage 4 (26.2 to 20.3 ps), but the bin gate went from
  36.3 to 64.6 ps. Its earliest leaf, at 414.2 ps, is now the earliest
  register of the block and sets the skew with the edge gate's 484.9 ps.
  Moving a leaf one level of the subtree moves it by a whole buffer, about
  25 ps, so the bin gate's leaves need a finer step, a buffer of another
  size or a tap wire chosen for the delay, which we did not try.
- The taps of the ungated tree are few (31), and a mover placed far from
  its tap loads a trunk net, which moves every register below. The rounds
  are not monotonic, which is why the loop keeps the best round rather than
  the last.
- The SRAM floor of 118 ps at SS costs setup into the macros. On the tree
  estimate with the func SDC the worst setup path at SS is a write into
  score bank 3 (``u_rank.forward_word[38]`` to
  ``u_rank.gen_bank[3].u_score_rf.u_macro``) at -11.7 ps, launched at
  443.4 ps and captured at 291.6 ps with 20.6 ps of common path credit.
  Run 19's worst path there was ``verdict_ready`` into the verdict queue, at
  +10.3 ps. The stage's repair ended at -15.4 ps at SS.
- Hold repair in the stage inserted 1,335 delay cells against 102 in run
  19, for 1,973 endpoints against 1,681. The worst hold before repair was a
  scan input, ``u_raster.edge_depth[1]/SI``, at -64.1 ps. We think the
  scan hops between subtrees that the loop pulled apart cost most of them,
  but we did not count the cells by endpoint.

What was run
------------

- ``make FLOW_DIR=build/fast/flow DESIGN_JSON=build/fast/design.json
  LEVEL_VARS="$(FAST_VARS)" LEVEL_FILES=flow/pins_1_1.tcl cts`` three times
  on run 19's grade databases (``cts`` only, the earlier stamps held), then
  ``route fix`` once on the third tree.
- ``make FLOW_DIR=build/flow cts`` once on run 19's released databases,
  without any grade variable. Its ``5_cts.odb`` has the sha256 of run 19's,
  ``793c3a59...a941cb132``. The comment in ``flow/cts.tcl`` on
  ``LEAF_LIMIT`` was reworded after that run, with no command changed.
- ``scripts/clock_report.tcl`` with and without SPEF, and
  ``scripts/clock_groups.tcl`` at SS, on the databases named above.
- ``tests/leaf_far/run.sh`` on the balanced ``5_cts.odb`` (passes, and the
  moved ``spare_4_flop``, 100.0 µm from ``clkbuf_1_0__f_clock_group_18``,
  stops the check) and on run 19's ``5_cts.odb``, where the test fails
  because the check stops on the database as built (50.7 µm).

Not run: ``make own-checks-fast`` and sign-off on the new tree, the GDS,
and any trial of a finer leaf step for the bin gate. The register skew at SS
after the hold fix, 74.6 ps, misses the 70 ps bar, and the worst path's
slack fell from +25.3 to +16.3 ps.

Third attempt: judged moves and stray registers
===============================================

The grade now synthesizes with ``ABC_AREA_SCOPE`` (``runs/synth_lever.rst``),
and the committed loop does not hold on that netlist. Its tree stage on the
lever netlist's ``4_scan.odb`` stopped after 16 rounds, kept round 4 at
133.8 ps of register skew at SS and then stopped the stage on eleven SRAM
leads under 118 ps. That log has since been overwritten by another run, so
these figures are as we read them from it. Before the loop the tree spans
377.7 to 541.7 ps (163.9 ps) at SS, against 145.3 ps on the old netlist.

Cause
-----

Two things kept the loop from converging on the new netlist.

- Moves on the ungated tree go four at a time onto the delay chain taps
  (``delaynet_*``) that the builder leaves above the gates. Each new load
  there delays every subtree below, so a round that fixed its four movers
  often pushed others out, and the register mean wandered from 434.2 to
  455.5 ps.
- A few registers sit far from the rest and no mover reaches them. In a
  trial of the judged loop alone (below) on the tree as the stage had it
  before balancing, which ended at 102.3 ps, the earliest register was ``u_raster.write_final``, hung alone on a branch
  buffer of the depth gate at 383.8 ps, then two spare flops of group 7 at
  402.3 ps and the request gate's nine registers at 403.3 to 406.7 ps. The
  next register came at 421.1 ps and the latest at 483.6 ps, a single spare
  flop of group 20.

Changes
-------

``BALANCE_FINE`` (rounds of the fine step, 30 in ``FAST_VARS``) turns on
three additions in ``flow/clock_balance.tcl``. Without it the loop runs as
before, and ``flow/cts.tcl`` is unchanged.

- Each move is judged in the next round and taken back when it did not
  help. A leaf move stays if the leaf's own miss fell and its subtree's
  spread did not grow. A move on the ungated tree stays if its own miss
  fell and either the summed miss of all ungated movers fell or the score
  rose by no more than 0.5 ps. The tap it came back from counts as tried.
- After the loop, every register more than ``SPREAD`` (30 ps) from the
  register mean moves to a leaf net of its own gate (any group's, if
  ungated) whose registers lie within 30 ps of the mean and whose driver
  is within 45 µm. Registers with no such leaf get a ``BUFx4f`` of their
  own at their centre. Its input takes each of the four nets of the same
  gate that the wire model puts nearest the mean, and keeps the one that
  times nearest. Tree leaves left without registers are removed.
- A fine step then resizes leaf and SRAM buffers one size at a time
  (``BUFx4f`` to ``BUFx24``), slower for leaves within 4 ps of the earliest
  register and faster for those within 4 ps of the latest. A change stays
  only if its registers moved inward and the round did not widen the skew.

The SRAM window stays at ``128:118:150``. A narrower window was not tried.

Hold delay cells
----------------

The stage log's ``RSZ-0032`` line does not count the delay cells that hold
repair leaves in the database. We counted ``HB*`` instances in each
database instead.

.. list-table::
   :header-rows: 1

   * - Database
     - ``HB*`` cells
     - ``RSZ-0032`` in the stage log
   * - Run 19, ``4_scan.odb``
     - 49
     -
   * - Run 19, ``5_cts.odb`` (before the loop)
     - 1,687
     - 102
   * - Old netlist, balanced ``5_cts.odb``
     - 1,969
     - 1,335
   * - Lever netlist, ``4_scan.odb``
     - 46
     -
   * - Lever netlist, this attempt's first ``5_cts.odb``
     - 1,643
     - 34
   * - Lever netlist, this attempt's second ``5_cts.odb``
     - 1,630
     - 35

So the loop on the old netlist added about 280 delay cells to the 1,640
that the tree stage had always inserted, not 1,230. We counted the cells
of each tree by the pin that the last cell of a chain drives, and the cells
on scan inputs by the subtree where their chain starts:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Old netlist, balanced
     - Lever netlist, first tree
     - Lever netlist, second tree
   * - Scan inputs (cells)
     - 1,219 (1,301)
     - 915 (949)
     - 913 (943)
   * - of which from another gate or group
     - 976 cells
     - 606 cells
     - 603 cells
   * - of which within one gate or group
     - 317 cells
     - 337 cells
     - 334 cells
   * - Register D pins
     - 198
     - 175
     - 175
   * - Cells that feed logic, not a register pin
     - 813
     - 686
     - 681

Most scan cells sit on hops between subtrees, where the common path ends
near the root and the 5% derates of the func SDC apply to the rest. The
largest groups are the bin gate within itself (93 and 106 cells) and the
rank's stage 5 into its second stage (69 cells on the old tree). D pins are
mostly the word gate's registers behind the tiler ports (171 and 172
cells), which do not depend on the tree. The lever netlist's first tree
has 352 fewer cells on scan inputs than the old balanced tree, most of them
on hops between subtrees (976 to 606), but the netlists differ, so we do not
credit the judged moves alone. The scan order is fixed before the tree is
built, so the tree cannot remove the hops between subtrees, only shorten
the part of the clock path that they do not share.

Result
------

All figures are the stage's own estimate (placement parasitics), from the
stage log and ``5_cts_summary.rpt`` and ``5_cts_clock.rpt`` of each run.
The first tree is commit ``a3b7ec6`` (judged moves, strays to existing
leaves, fine step). The second adds the stray buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed loop
     - First tree
     - Second tree
   * - Register skew at SS
     - 133.8 ps (kept round)
     - 99.2 ps
     - 57.2 ps
   * - Register skew at FF
     - not measured
     - 69.8 ps
     - 47.9 ps
   * - Insertion delay at SS (mean)
     - 377.7 to 511.5 ps (434.5)
     - 375.4 to 474.6 ps (448.8)
     - 420.3 to 477.5 ps (448.6)
   * - Least SRAM lead at SS
     - under 118 ps, 11 buffers
     - 118.6 ps
     - 118.4 ps
   * - Least SRAM lead at FF
     - not measured
     - 65.0 ps
     - 64.7 ps
   * - Farthest register from its buffer
     - 38.0 µm before the loop
     - 40.3 µm
     - 40.3 µm
   * - Setup at SS after the stage's repair (total)
     - stage stopped
     - +0.2 ps (0)
     - +0.4 ps (0)
   * - Hold at SS, FF after the stage's repair
     - stage stopped
     - +16.3, +14.8 ps
     - +16.9, +14.8 ps
   * - ``HB*`` cells (46 in ``4_scan.odb``)
     - stage stopped
     - 1,643
     - 1,630
   * - Cells, cell area
     - stage stopped
     - 46,879, 5,974.9 µm²
     - 46,867, 5,973.6 µm²

In both trees the loop stopped after 32 rounds with 31 movers outside their
windows and kept round 29 (109.7 ps). The first tree's stray step moved
three spare flops onto other groups' leaves and left ``write_final`` at
375.4 ps and the request gate at 403.6 to 406.9 ps. In the second tree
these ten registers hang on ``clock_stray_buffer_0`` (on
``clknet_leaf_2_u_raster.depth_clk``) and ``clock_stray_buffer_1`` (on
``clknet_1_0__leaf_u_rank.request_clk``), which took the skew from 99.2
to 57.3 ps before repair::

   Register clock arrival after 13 stray moves: mean 448.6 ps, 420.3 to 477.6 ps, skew 57.3 ps

The farthest register was measured with ``flow/leaf_farthest.tcl`` on each
``5_cts.odb``, since the stray moves come after the stage's own check.

What failed or was not checked
------------------------------

- Neither tree went through route and hold fix, so the own clock check
  with SPEF and the bars was not run. On the old netlist route and fix
  added 3.9 ps of skew at SS, which would leave the second tree near
  61 ps against the 70 ps bar, but we have not measured it.
- ``make own-checks-fast``, sign-off and the GDS were not run, and we did
  not look at the worst setup path of either tree.
- The fine step did almost nothing. The builder hangs dummy-load inverters
  on 273 of the leaf nets, which the step takes for branches, so it saw
  137 buffers and kept one size change in the first tree and none in the
  second. The change that would let it see them was not run.
- The judged loop still ends with 31 movers outside their windows, and the
  second tree's skew rests on ten registers that the stray step moved
  after it. The gate means were not brought inside 10 ps.
- A narrower SRAM window was not tried. Both trees keep every SRAM lead at
  SS between 118.4 and 140.4 ps, with setup at SS at or above 0.
- The released level's ``make FLOW_DIR=build/flow cts`` from run 19's
  ``4_scan.odb`` gave the sha256 of run 19's ``5_cts.odb``,
  ``793c3a59...a941cb132``. ``flow/cts.tcl`` is unchanged.
- Two comments in ``flow/clock_balance.tcl`` were reworded after the second
  tree's run, with no command changed.
