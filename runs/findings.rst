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
