Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: frame sizes against the
bin numbering, timing budgets against the slow-corner Liberty, reset and clock
gating against the pipeline, and the flow control against the writer. Every
fault below was shown by a failing case, and the plan was changed before the
RTL was written. A second reading of the plan added R9 and R10 (P1 and P2
up to release 1.2). The plan of the 1 GHz speed grade,
``hayange_dpp_fast``, was read the same way before the grade's work,
against the requirements, the released RTL and bench and the budgets, which
added G1 to G4. Its plan for area recovery and a balanced clock tree
(release 1.3) was read against the flow scripts and the run records, which
added P1 to P7. Severity S is serious and M minor.

The "covered by" column names the testbench run (``+test=NAME`` in
``design.json``) or the flow run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 5 4 30 30 20

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R1
     - S
     - A power-of-two row width cannot number a 1080 x 2400 frame. With 17
       global bins per row and 323 bins in this pipeline, the last bin would
       need index 600.
     - BUILD_BEGIN carries W, the local bins per row (1 to 32). The raster
       steps row and column with counters. The tester divides by W with a
       reciprocal multiply whose constant is formed during CLEAR, and
       ``plan.rst`` proves it exact for every index below 512 and every W.
     - ``geometry`` (W = 9 and 342 bins in both phases, W = 1, W = 32, culls
       checked in every bin that receives pairs, and a model sweep of the
       division over all 512 x 32 cases); the tester's RTL assertion on
       every tested pair.
   * - R2
     - S
     - Units clocked only in their own pass never see a clock edge during
       reset, so their valid, pointer and credit flops keep power-up or scan
       values. A stale insert valid writes a bank after the clear, and a
       stale tester valid pushes an extra verdict.
     - The synchronized reset forces every clock gate on. The minimum reset
       of 4 cycles covers the synchronizer, the gate latch and one clearing
       edge. The verdict FIFO's gate stays on while it holds a verdict.
     - ``tests/reset_x`` (four-state Icarus run, no control output unknown
       after reset); ``reset_min`` (minimum reset from a random state, no
       spurious verdict); gate-level runs from random starts at sign-off.
   * - R3
     - S
     - ``rst_n`` falls while ``tiler_valid`` is high. A registered ready that
       is still high at the first reset edge lets the tiler count a transfer
       that the cleared input stage drops. ``verdict_valid`` does the same
       to the writer.
     - A plain-flop synchronizer for both edges. ``tiler_ready`` and
       ``verdict_valid`` are ANDed with the synchronized reset, so no
       transfer completes while the logic is in reset.
     - ``reset_mid`` (reset in mid-traffic on each stream and in CLEAR and
       RASTER, no handshake
       in any reset cycle, an access in the first cycle after reset).
   * - R4
     - S
     - A raster pass declared done after 4 x count cycles lets a test pair
       read bin 0 (count 1) or bin 511 (count 512) before its depth word is
       written, so it is tested against the previous frame. A build drain
       that stops at the insert stage lets the last record write meet the
       raster's first read.
     - The raster pass ends when its last depth write has been captured.
       The build drain includes the record write. The pass length is stated
       as 64 / ``RASTER_WIDTH`` cycles per bin plus the raster latency.
     - ``edges`` (count 1 and count 512, a test pair to the last rastered
       bin in the first cycle that ``tiler_ready`` allows, over an older map).
   * - R5
     - S
     - A 17 x 17 multiply stage was budgeted at 550 ps. From the SS Liberty
       it takes about 1,000 ps with its final add, so a two-stage scorer
       (about 2,650 ps of logic) cannot meet 1176 ps, even in SLVT.
     - Four scorer stages (differences, carry-save products, final add with
       absolute value and clamp, 13 x 16 product). The raster's edge setup
       takes two stages.
     - Placed timing at SS with scan flops, clock gates, derates and
       uncertainty, worst multiply paths quoted in ``runs/``.
   * - R6
     - M
     - The word behind a configuration packet is taken into the input stage
       and waits for the packet to take effect, so in TEST its verdict comes
       8 or more cycles after acceptance.
     - CONFIG is decoded at the port into the ready flop, so ``tiler_ready``
       falls in the cycle after a packet is accepted and stays low until it
       takes effect.
     - ``config`` (packets among test pairs, the 7-cycle bound asserted on
       every verdict of every run).
   * - R7
     - M
     - Nothing marks the depth map as this frame's. BUILD_BEGIN, pairs, then
       TEST_BEGIN with BUILD_END missing culls against the previous frame.
     - One map-valid flag, cleared by reset and BUILD_BEGIN, set when the
       raster pass ends, and ANDed into every cull. BUILD_END outside BUILD
       is ignored.
     - ``config`` (TEST_BEGIN in BUILD with no map, a reset in mid-BUILD
       followed by BUILD_END).
   * - R8
     - M
     - The SRAM clock lead was sized at SS (70 ps). Tree buffers at FF are
       0.57 times as slow, so the lead shrinks to about 40 ps where the
       50 ps macro hold binds. The occluder clock pins sit at the macro's
       far edge from the south clock pin.
     - The lead is at least 50 ps at FF (about 90 ps at SS). North-row
       macros are flipped (MX, R180) so their clock and address pins face
       the logic band.
     - Clock-tree run: hold at FF on every macro input pin, with the macro
       clock arrivals against the register mean, reported in ``runs/``.
   * - R9
     - S
     - The formula ``i = rW + c`` and the example's count of 323 bins
       disagree. With W = 9 the short rows leave a gap at their last index,
       so the indices run to 341, and a count of 323 never builds or tests
       rows 36 and 37. If the tiler numbered its bins without gaps instead,
       bin 18 would be placed at the wrong origin and could be culled while
       visible.
     - The specification states that the tiler numbers bins by the formula,
       that the last index of each short row is unused, and that the count
       is W times the number of rows (342 for the example).
     - ``geometry`` (W = 9, 342 bins, both phases, every used bin checked).
   * - R10
     - S
     - Under verdict backpressure, a credit count sized only by the FIFO can
       let an eighth pair be accepted before any verdict is taken. The
       writer holds each pair in a seven-deep delay line, so its verdicts
       would merge with the wrong pairs. A plain valid/ready sink in the
       testbench would not notice.
     - The count covers every pair accepted in TEST without a taken verdict,
       in the pipeline and the FIFO, and the ready flop allows an accept only
       while it stays at seven or below. With a latency of 5 cycles and the
       taken verdicts returned through one register, a credit is free again
       two edges after its verdict is taken, so full rate is kept.
     - ``backpressure`` (random ``verdict_ready``, a model of the writer's
       seven-deep delay line that fails on an eighth pair, full rate checked
       with ``verdict_ready`` high); ``workload`` (test rate 100).
   * - G1
     - S
     - 1 GHz grade: a tester stage added under the 7-cycle bound. The
       verdict queue holds seven verdicts and the registered ``tiler_ready``
       returns a credit two edges after a verdict leaves, so at a latency
       of 6 the test pass takes 7 pairs in 8 cycles and the test rate
       falls below 100%.
     - The tester closes inside its five stages, or each added stage adds
       a queue entry and a credit, with the latency within 7.
     - The locked bench with the released patches on the grade's RTL
       (``make fast-bench``, sign-off's ``bench`` and gate-level checks of
       ``hayange_dpp_fast``): test rate 100%, latency at most 7.
   * - G2
     - S
     - 1 GHz grade: a stage ahead of the raster's slot select without an
       earlier next-bin read makes 5 raster cycles a bin, where the bench
       requires exactly 64 / ``RASTER_WIDTH`` = 4.
     - The grade keeps 4 cycles a bin; a raster stage moves the next bin's
       read one cycle earlier, so only the drain grows.
     - The bench's ``raster_cycles_per_bin`` figure on the grade's RTL, in
       the same runs as G1.
   * - G3
     - S
     - 1 GHz grade: a placement target of 5% of the period passes a design
       at -50 ps with ideal clocks; with the 32 ps that the worst path lost
       from placement to sign-off at 1176 ps, and no room for useful skew
       between the raster's stages, it signs off near -80 ps.
     - A placement target of at least +30 ps at SS with ideal clocks and
       SLVT allowed; RTL stages where a path stays below it; the clock tree
       counted as a loss except for the ``bin_step`` group.
     - The grade's placement record with the worst paths by class, each
       lever before and after, and its sign-off slack beside it
       (``runs/fast_grade.rst``).
   * - G4
     - S
     - ``make signoff`` started its sign-off runs together; in run 13 a
       routing step beside three sign-off runs ran the 47 GB machine out
       of memory, and a fourth run at once would do the same.
     - At most three sign-off runs at once, the grade's after the released
       ones, and no routing or hold fix beside any of them, in the
       Makefile's ``signoff`` rule.
     - The release run of all four levels, uninterrupted, from a clean
       checkout and an empty build folder.
   * - P1
     - S
     - 1 GHz grade, area recovery: the flow already maps adds to a
       Kogge-Stone carry before ABC, and the speed script's restructuring
       turns the raster's setup subtract back into ten MAJx2 cells. A prefix
       adder asked of synthesis or written in the RTL lands on run 14b
       (+28.5 ps with 3.6% SLVT), short of G3's +30 ps.
     - The named chains are mapped and kept before ``abc``, or the area
       script runs only on the modules or cones that need it.
     - The wire-free class table of the new netlist beside run 15's, and
       the grade's placement against +30 ps (``runs/synth_lever.rst``).
   * - P2
     - S
     - Fewer cells need not mean less power. Release 1.1's netlist drew
       8.5 mW in cells at 850 MHz (run 10), about 10 mW at 1 GHz, more than
       the grade's 9.6 mW, so a 10% cut in cell power had no lever behind
       it. IR at VSS has 1.5 mV of room and need not fall with power.
     - Power is bounded at run 17's 119.3 mW, with sign-off's split read on
       run 17 and on each lever's build, and IR read after each placement
       change.
     - Sign-off's power split in each lever's record; the grade's sign-off
       run with ``power_mw`` and ``cell_area_um2`` as goals in
       ``signoff/hayange_dpp_fast.toml``.
   * - P3
     - S
     - Spare-only clock groups are never balanced and came up to 75 ps
       after the mean in run 15, while the windows of the groups and gates
       already use most of 70 ps.
     - Every group is balanced, spare-only ones too, and the 70 ps is
       divided between the balancing window (10 ps either side), the
       widest subtree's spread (at most 30 ps) and repair.
     - The own clock check on the final tree (``make own-checks-fast``):
       register skew at SS at most 70 ps with the spare flops counted.
   * - P4
     - S
     - The SRAM taps are hung after the balance and load its taps. In run
       15 they moved the mean by 26 ps, which undid the balance, and
       nothing balanced again.
     - One loop after the SRAM taps measures groups, gates and SRAM leads
       against the current mean each round and moves the worst. Skew and
       lead are judged on the final tree after repair.
     - The clock tree record with groups, gates and leads before and after
       the loop (``runs/clock_tree_fast.rst``), and the own clock check
       after the hold fix: least SRAM clock lead at FF at least 55 ps.
   * - P5
     - M
     - The leaf check measures a group's register centre from its buffer,
       which the leaf move already brings within 10 µm, so a 50 µm limit on
       it cannot fail while registers lie 62 µm from their buffer.
     - The grade's tree stage checks the farthest register from its leaf
       buffer against 50 µm.
     - The stage's check seen failing once on a database with a far
       register, then passing (``runs/clock_tree_fast.rst``).
   * - P6
     - M
     - RVT was offered for leakage, but the flow reads RVT only for flops
       and buffers, sets every RVT cell dont_use after synthesis, and
       sign-off's power corner is the typical one, where logic leakage is
       small.
     - RVT is not a lever. SLVT goes back to LVT where slack allows.
     - Sign-off's leakage figure in the power split of each lever's record.
   * - P7
     - M
     - Balancing moves the register mean, which sets the clock tree paths
       on the timing model's ``clk`` pin. The top balances its own tree and
       counts the port budgets from them.
     - The clock tree paths at SS and FF stay within 20 ps of release 1.2's.
     - ``make fast-clock-paths``: minimum and maximum clock tree path, rise
       and fall, at SS and FF in the grade's hand-off views against release
       1.2's (``flow/clock_paths_1_2.txt``), first seen failing on a path
       moved by 21 ps.

Status
------

============ ================================================================
Rows         Status
============ ================================================================
R1, R3, R4,  Pass. The named runs pass in ``make bench`` and in sign-off's
R6, R7, R9,  ``bench`` check, and ``tests/reset_x`` passes.
R10
R2           Pass. ``tests/reset_x`` and ``reset_min`` pass, and sign-off's
             gate-level runs from random starts and from all ones pass on the
             synthesized and the final netlist of both databases (run 10).
R5           Pass. Worst setup slack at SS with extracted parasitics is
             +12.9 ps on the frozen database and +11.0 ps on the ECO in
             sign-off (run 10).
R8           Pass. The least SRAM clock lead at FF is 55.8 ps on the
             frozen database and 55.9 ps on the ECO, from
             ``scripts/clock_report.tcl`` with the extracted parasitics
             (run 10), and hold at FF passes on every macro input in
             sign-off.
G1, G2       Pass. The grade has no RTL of its own, so no tester or raster
             stage was added. Its bench (the locked one with the released
             patches) gives test and build rates of 100%, a verdict latency
             of 5 cycles and 4 raster cycles a bin in ``make fast-bench``
             and in sign-off's ``bench`` check of ``hayange_dpp_fast``
             (runs 15 to 17), and its gate-level runs pass.
G3           Pass. The grade's placement is at +44.9 ps at SS with ideal
             clocks (run 15, lever 2; +28.5 ps with lever 1 alone, run 14b)
             and signs off at +25.3 ps (runs 16 and 17,
             ``runs/fast_grade.rst``).
G4           Pass. ``make release`` (``make signoff`` with the release
             bars, then ``make handoff fast-pins``) ran uninterrupted on a
             fresh clone of 1d38f96 with an empty build folder and exited
             0: SIGNOFF PASS at all four levels, own checks, hand-off and
             pins passing (run 19, ``runs/signoff_run18.rst``). The three
             released sign-off runs went side by side with nothing else,
             the grade's after them beside the own checks; the machine's
             used memory peaked at 34.6 GB of 47 GB.
P1           Pass. The lever netlist's wire-free classes stand beside run
             15's in ``runs/synth_lever.rst`` (raster +95.5, scorer +104.5,
             tester +129.6 ps), its placement is at +38.5 ps at SS with
             ideal clocks (run 20), and the grade signs off at +11.8 ps
             (run 26).
P2           Pass. Sign-off's power split is recorded for run 17 and run 26
             (``runs/fast_recovery.rst``), and the grade's sign-off run
             passes ``power_mw`` at 119.04 mW and ``cell_area_um2`` at
             6,011.2 µm² as goals (run 26). The lever's placement was
             compared by ``scripts/placed_power.tcl`` (run 20), since
             sign-off cannot judge a placed database. IR was read at
             sign-off only (2.78% on VSS, run 26), not after placement.
P3           Pass. Register skew at SS on the final tree is 61.3 ps with
             the 46 spare flops counted (``make own-checks-fast``, run 26).
P4           Pass. ``runs/clock_tree_fast.rst`` gives groups, gates and
             leads before and after the loop, and the least SRAM clock lead
             at FF after the hold fix is 63.3 ps (run 26).
P5           Pass. ``make fast-leaf-far`` passes on run 26's tree (40.3 µm)
             and stops on a register moved 100 µm; the same test fails on
             run 19's tree (50.7 µm).
P6           Pass. No RVT lever was tried. SLVT back to LVT was tried and
             dropped (``runs/area_repair.rst``), and the cells' leakage is
             0.09 mW at the typical corner (run 26).
P7           Open after three attempts (``runs/clock_paths_p7.rst``).
             ``make fast-clock-paths`` failed first on a path moved 21 ps,
             as it must, and then on run 26's views: the minimum paths are
             within 4.1 ps of release 1.2's, the maximum paths 54.4 ps (SS)
             and 28.6 ps (FF) under them. The views' maximum path is the
             latest register and the minimum path the earliest SRAM clock
             pin, not the register mean that the row's reason names, and a
             top built with OpenROAD balances to the maximum path
             (``scripts/top_balance.tcl``). A root delay with larger SRAM
             leads (attempt 3b, not released) brought the maximum paths
             within 3.7 ps and left the minimum paths at SS 33.7 ps over,
             with the register mean 50.8 ps later, the port arcs up to
             106 ps later and 5.5 ps left on ``rst_n``. Listed in
             ``signoff/pending`` as a conflict with the skew target, for
             the plan to say which figure a top balances to.
============ ================================================================

Every serious row of releases 1.0 to 1.2 (R1 to R5, R9, R10, G1 to G4)
has its run passing, and so do release 1.3's serious rows (P1 to P4). The
release run of G4 was repeated on release 1.3's flow (run 27,
``runs/signoff_run27.rst``).
