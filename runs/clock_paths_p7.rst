Clock tree paths of the grade's views (review row P7)
=====================================================

Review row P7 asks that the minimum and maximum clock tree paths on the
``clk`` pin of the 1 GHz grade's timing views stay within 20 ps of release
1.2's at SS and FF, since the balancing moves the register mean, from which
a top balances its tree and counts the port budgets. Run 26 (release 1.3,
run 27 byte for byte) meets the minimum paths and misses the maximum paths
by 54.4 ps (SS, rise), 56.5 ps (SS, fall) and 28.6 ps (FF):
``make fast-clock-paths`` and ``signoff/pending``. This note reads what the
two figures are, what a top built with OpenROAD does with them, and records
the attempts to bring the maximum paths back. Everything here was run on
this machine on 2026-12-25; the trial databases are in a build folder of
their own and none of them is released.

What the two figures are
------------------------

``scripts/clock_pins.tcl`` times every register clock pin of a routed
database as ``flow/handoff.tcl`` times the model (one corner, the hand-off
SPEF and ``timing_model_func.sdc``). On run 19's grade (release 1.2) and
run 26's at SS, late arrivals with the SDC's derates::

   release 1.2 (run 19)     earliest  210.0 ps  u_depth_store.gen_row[3].gen_half[0].u_ram.u_macro/clk
                            latest    428.4 ps  u_control.packet_row_width[5]$_DFF_P_/CLK
                            flops     299.5 to 428.4 ps, mean 340.4 ps (3,732 SDFHx1)
   release 1.3 (run 26)     earliest  211.6 ps  u_occluder_store.gen_slot[0].gen_half[1].u_ram.u_macro/clk
                            latest    371.3 ps  depth_write_data[85]$_DFF_P_/CLK
                            flops     310.0 to 371.3 ps, mean 348.6 ps (3,751 SDFHx1)

The model's values are these arrivals without the derates:
``max_clock_tree_path`` rise 408.04 ps is 428.4 ps / 1.05, and
``min_clock_tree_path`` rise 196.06 ps is the earliest pin's early arrival,
186.3 ps / 0.95. So ``write_timing_model`` gives the **latest register** as
the maximum path and the **earliest SRAM clock pin** as the minimum path,
not the register mean. In release 1.2 the latest registers were the
control's packet gate subtree, 88 ps after the mean; the balanced tree of
release 1.3 brought them to 23 ps after it, which is where the register
skew went from 129.0 to 61.3 ps. The mean moved +8.2 ps in this setting
(+1.2 ps in the own clock check, 395.5 to 396.7 ps).

What a top does with them
-------------------------

``scripts/top_balance.tcl`` builds a small top with the block's abstract as
a hard block and 48 flops west of it on one clock, runs OpenROAD's tree
builder at the view's corner, and reports the flops' arrival after the
block's ``clk`` pin. On the views of runs 19 and 26:

=========== ================ ================ ===========
Corner      release 1.2      release 1.3      change
=========== ================ ================ ===========
SS          280.3 ps, 9 dly  228.0 ps, 6 dly  -52.3 ps
FF          132.8 ps, 7 dly  115.8 ps, 5 dly  -17.0 ps
=========== ================ ================ ===========

("dly" is the builder's latency delay buffers.) The builder moved by about
the change of the maximum path (-54.4 and -56.5 ps at SS, -28.6 ps at FF)
and not at all with the minimum path, so a top built with this machine's
tree builder balances its flops to the block's latest register. With release
1.2's views it put them 88 ps (SS) after the block's register mean, beyond
the port budgets, which count from that mean; with release 1.3's, 23 ps.

The port arcs moved with the netlist as well as with the tree.
``scripts/port_arcs.py`` lists the largest value of each arc at the first
table index (least load or slew), release 1.2 against 1.3:

.. code-block:: text

   SS                            1.2       1.3
   rising_edge   verdict_valid  548.6     612.6  +64.0
   rising_edge   scan_out[*]    436.2     460.7  +24.5
   rising_edge   tiler_ready    666.7     675.7   +9.0
   rising_edge   verdict_data   477.9     468.8   -9.1
   setup_rising  tiler_data      63.0      79.7  +16.8
   setup_rising  scan_in[*]     -83.8     -34.9  +48.9
   hold_rising   tiler_valid    193.3     221.8  +28.5

So the block is a drop-in by its port budgets, which sign-off checks at
both releases, and not by its arcs, which a top reads again with the views.

Attempts on the maximum path
----------------------------

The maximum path follows the latest register, and the minimum path the
earliest SRAM clock pin. With the skew at most 70 ps at SS and the mean
held, the latest register can come at most 8.7 ps later than in run 26
(61.3 ps of skew), which leaves the maximum path 45.7 ps short at SS. So
attempts 2 and 3 make every register later by a root delay and give the
SRAMs a larger lead, so that the SRAM clock pins move less than the
registers. At SS the maximum path needs at least +36.5 ps (fall), the
minimum path allows at most +18.4 ps (rise), and the worst
register-to-SRAM setup path (``u_rank.gen_bank[1].u_score_rf.u_macro/
wdata_in[30]``) has 44.4 ps of slack in run 26, which every ps of extra
lead takes.

Attempt 1 is release 1.3's own tree, balanced about the mean. Attempts 2
and 3 are aimed at the maximum path by two methods, and 3b is method 3
with a wider window.

Each trial set the variables below in the grade's ``FAST_VARS`` in a
worktree of its own with a copy of run 27's grade folder, so that only the
tree stage and those after it ran (``CLOCK_ROOT_DELAY`` in
``flow/cts.tcl``, unset in every level). The tree stage of attempt 2 was
the code of that time, with the root delay before the SRAM taps; the
committed code is attempt 3's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Settings
     - Result
   * - 1, run 26 (release 1.3)
     - the balanced tree about the mean
     - skew 61.3 ps SS; maximum paths -54.4/-56.5 ps SS, -28.6 ps FF;
       minimum paths +1.6/-0.6 ps SS, -4.1 ps FF (4 of 8 within 20 ps)
   * - 2, root delay before balancing
     - three ``BUFx4f`` between the clk port and the root buffer (+45.0 ps
       on the estimate) before the SRAM taps, and the loop's SRAM window
       raised by 32 ps (``BALANCE_SRAM_LEAD=160:150:172``)
     - the loop did not converge: it kept round 32 of 40 (skew 93.4 ps,
       48 movers outside), 794 registers were then rehung as strays (skew
       178.5 ps, 113.0 ps after the fine step), and the stage stopped on an
       SRAM lead under 150 ps. The root buffers near the port became early
       taps that the loop's moves took. (A first start with a 45 ps target
       took a fourth buffer, since 45.0 ps measured as 44.96, and was
       stopped by hand before the loop.)
   * - 3, root delay after balancing, SRAMs re-tapped
     - run 26's balanced tree (the stage is byte for byte run 27's up to
       there), then three root buffers (+45.0 ps, skew 57.3 to 57.2 ps on
       the estimate), then each SRAM buffer moved to an earlier tap until
       its lead lay in 148 to 180 ps (``CLOCK_ROOT_DELAY=40:148:180``)
     - the re-tap did not converge in 40 rounds: the taps near the macros
       lie at 196, 226, 229, 251, 267, 289 and 297 ps, 20 to 30 ps apart
       and some far away, so moves overshot the 32 ps window (a score
       bank's lead went 121, 83, 102 and 40 ps in four rounds). The stage
       stopped.
   * - 3b, wider window
     - as 3 with a window of 140 to 185 ps and 80 rounds
       (``CLOCK_ROOT_DELAY=40:140:185``)
     - converged in 48 rounds; taken through route, hold fix, views and a
       sign-off run (below): maximum paths within 3.7 ps, minimum paths at
       FF within 16.3 ps, minimum paths at SS +33.3/+33.7 ps (6 of 8
       within 20 ps)

Attempt 3b after routing (``7_fix.odb``, stage times 937, 938 and 514 s),
against run 26:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Attempt 3b
   * - ``make fast-clock-paths`` figures, SS max rise/fall
     - -54.4, -56.5 ps
     - -1.2, +3.7 ps
   * - SS min rise/fall
     - +1.6, -0.6 ps
     - +33.3, +33.7 ps
   * - FF max rise/fall, min rise/fall
     - -28.6, -28.6, -4.1, -4.1 ps
     - -0.5, +0.7, +15.0, +16.3 ps
   * - Register mean at SS, FF (own check)
     - 396.7, 228.5 ps
     - 446.3, 256.4 ps
   * - Register skew at SS, FF (own check)
     - 61.3, 40.7 ps
     - 58.4, 43.9 ps
   * - Least SRAM lead at SS, FF (own check)
     - 111.1, 63.3 ps
     - 131.9, 72.6 ps
   * - Sign-off: setup at SS, worst path
     - +11.8 ps (``bin_step`` to ``setup_y_delta``)
     - +5.4 ps (same path)
   * - Sign-off: ``rst_n`` maximum delay slack at SS
     - +54.4 ps
     - +5.5 ps
   * - Sign-off: hold, cell area, power
     - +7.2 ps FF, 6,011.2 µm², 119.04 mW
     - +7.8 ps, 6,034.3 µm², 119.06 mW
   * - Sign-off verdict
     - PASS, 28 checks (``--record``)
     - PASS, 28 checks (plain run, ``lock`` not applicable in the trial
       worktree)
   * - Own checks
     - pass
     - pass (``clock_tree`` with the grade's bars included)
   * - Top balance (``scripts/top_balance.tcl``), SS and FF
     - 228.0, 115.8 ps
     - 281.6, 133.6 ps (release 1.2: 280.3, 132.8 ps)

So attempt 3b gives a top built with OpenROAD the tree that release 1.2's
views gave it, to 1.3 ps. The price is the register mean, 49.6 ps later at
SS and 27.9 ps at FF, which moves every port arc of the views by about as
much: against release 1.2, clock to output on ``verdict_valid`` is
105.9 ps later at SS (64.0 ps in run 26), on ``tiler_ready`` 70.8 ps
(9.0 ps), the setup value on ``verdict_ready`` 59.4 ps lower (8.6 ps) and
the hold value on ``tiler_valid`` 85.5 ps higher (28.5 ps). The ``rst_n`` bound
loses the delay one for one (its 500 ps holds the reference register's
whole clock latency), the SRAM leads grow by about 20 ps, and the worst
setup path loses 6.4 ps. The two minimum paths at SS still miss: the
earliest SRAM pin would need about 14 ps more lead, which the
register-to-SRAM paths of that macro would pay as well.

What limits it
--------------

- The view's maximum path is the latest register and its minimum path the
  earliest SRAM clock pin. Review row P7 reads both as the register mean,
  from which the top counts the port budgets; they are the mean only when
  the skew is nil.
- A top built with this machine's tree builder balances to the maximum
  path. With release 1.2's views it put its flops 88 ps after the block's
  register mean at SS, with release 1.3's 23 ps after, with attempt 3b's
  24 ps after. The port budgets count from the mean, so release 1.3's
  views are as close to the budgets as attempt 3b's, and closer than 1.2's.
- A top that keeps its tree and reads new views sees the block's port arcs
  move by the change of the mean: +8.2 ps in run 26 in the views' setting
  (+1.2 ps in the own clock check) and +62.8 ps in attempt 3b (+50.8 ps
  in the own check). Holding the maximum
  path and the mean together needs the late half of the skew that release
  1.2 had (the latest register 88 ps after the mean), against the 70 ps
  skew target.
- So the clock tree path target and the skew target conflict as written,
  and meeting the paths moves what P7 means to hold. The plan has to say
  which figure a top balances to: the mean (release 1.3 holds it within
  1.2 ps in the own check) or the latest register (attempt 3b holds it, at the costs above,
  with two of eight figures still out).

Release 1.3 keeps run 26's tree. ``signoff/pending`` lists ``clock_paths``
with run 26's figures, and ``make fast-clock-paths`` reports it open.

Files and commands
------------------

- ``scripts/clock_pins.tcl``: ``DB=... HANDOFF=... CORNER=slow openroad
  -exit -no_init scripts/clock_pins.tcl``, on run 19's and run 26's
  ``7_fix.odb`` with their hand-off folders (release 1.2's from run 19's
  build folder, commit 1d38f96).
- ``scripts/top_balance.tcl``: ``HANDOFF=... VIEW=slow|fast openroad -exit
  -no_init scripts/top_balance.tcl`` on the hand-off folders of runs 19
  and 26 and of attempt 3b, each corner in a session of its own.
- ``scripts/port_arcs.py`` on the three releases' ``hayange_dpp_slow.lib``
  and ``hayange_dpp_fast.lib``.
- Attempt 3b: ``FAST_VARS`` of ``mk/fast.mk`` with ``BALANCE_SRAM_LEAD=
  128:118:150 BALANCE_FINE=30 CLOCK_ROOT_DELAY=40:140:185``, then the
  grade's ``cts``, ``fix`` and ``gds`` stages, its hand-off views, the own
  checks and ``signoff run signoff/hayange_dpp_fast.toml -j 8``, on this
  machine at 8 threads a stage.
- With ``CLOCK_ROOT_DELAY`` unset, the tree stage of this commit gave
  ``5_cts.odb`` byte for byte run 27's at the grade (md5 ee71774c...) and
  at ``hayange_dpp`` (642ecce8...), so the released databases and the
  grade's do not move with it.
