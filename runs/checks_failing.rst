Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and seen to
fail. The bad inputs were throwaway copies under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Bad input
     - Seen
   * - Testbench (twelve runs)
     - A behavioural stand-in of the block with one of 14 faults at a time:
       a wrong cull in one bin, rows wrapping at 64, reserved bits decoded,
       wrong verdict data, an eighth pair accepted, ready high after a
       packet, the verdict FIFO kept through reset, map-valid and
       configuration kept through reset, BUILD_BEGIN with count 0 accepted,
       a raster faster than 4 cycles per bin, ties to the highest slot,
       equal scores replacing, latency 8, stalls in BUILD
     - every fault failed at least one run, and the stand-in without a
       fault passed
   * - Forwarding checks in ``forward``
     - the bench's own patterns replayed with no forward, one-ahead only,
       the older forward winning, and a forward matched on the bank alone
     - the run fails if any such fault would go unseen
   * - Division self-check in ``geometry``
     - a floor in place of a ceiling for the reciprocal
     - ``BENCH FAIL reciprocal division misses floor(i / W) in 1058 cases``
   * - ``tests/reset_x``
     - an unreset verdict flop, an X verdict bit, a missing kit model, a
       missing bench file, and the raster before its Icarus fix
     - ``verdict_valid unknown``, ``verdict_data unknown``, a one-line
       failure for each missing file, ``compile error``
   * - ``scripts/check_floorplan.tcl``
     - a database with one occluder macro re-oriented and ``tiler_data[5]``
       moved to the east edge; no database open
     - 4 FAIL items and exit 1; ``FAIL unreadable`` and exit 2
   * - Flow: unconstrained endpoint
     - an SDC without the ``tiler_ready`` output delay
     - placement stops, ``check_setup`` not clean
   * - Flow: constraint that matches nothing
     - ``verdict_dat*x`` in the SDC
     - STA-0366 turned into an error, flow stops
   * - Flow: illegal macro
     - a grid database with one macro overlapping another, one off the
       placement grid, one outside the core
     - ``flow/place.tcl`` stops in each case
   * - Flow: unconnected supply
     - a flop with its VDD pin disconnected; VDD's M8 to M9 vias removed
     - ``flow/place.tcl`` stops; PSM-0069 from ``check_power_grid``
   * - ``scripts/slvt_share.tcl``
     - a netlist with half its cells swapped to SLVT
     - 50.3%, FAIL, exit 1
   * - RTL assertions (tester row, verdict count and FIFO, control packet
       order, rank forward)
     - unit benches driving the violating case (floor reciprocal, an eighth
       pair, a word behind a packet, a missing two-ahead forward)
     - each assertion fired
   * - ``scripts/check_routed.tcl``
     - run 8's routed database with every M7 bus stripe moved 3.072 µm east
     - ``M7 signal wiring`` FAIL, 8 shapes inside a stripe, ``ROUTED FAIL``
   * - ``scripts/check_floorplan.tcl``, ECO room
     - the placed database with one BUFx2 moved into the ECO room
     - ``ECO room`` FAIL, 1 cell inside, ``FLOORPLAN FAIL``
   * - ``scripts/signoff_checks.sh``
     - a build folder holding the shifted-stripe database, with no pending
       row for the check
     - ``FAIL m7_reservation``, the other five pass, exit 1
   * - ``make bench-raster8``
     - a copy of the RTL whose top passes width 16 to the raster whatever
       its own parameter; a copy of the bench that expects 4 cycles per bin
       from a block at width 8
     - all 12 runs fail, ``BENCH FAIL raster of 512 bins took 2064
       cycles`` in the workload; ``BENCH FAIL raster takes 8 cycles per bin
       at width 16``
   * - ``make gate-check``
     - a copy of the RTL with the enable of the input register's clock gate
       forced on (``accept | 1'b1``), made by ``sed``. The twelve runs of the
       signed-off bench all pass on that copy.
     - ``GATE CHECK FAIL input register clocked without an accepted word``
       in ``workload`` and ``reset_min`` seed 5. The target repeats this on
       every call before it runs the real RTL.
   * - ``make eco-case-frozen``
     - the ECO's bench on the ECO's own RTL, where the farther pair is not
       culled; the ECO's ``workload`` run on the frozen RTL, whose first
       wrong cull is another pair's
     - ``expected a failure matching ...``, got ``BENCH PASS``; the same
       line with the other pair's ``BENCH FAIL verdict`` line, exit 1
   * - ``make eco-bench`` (ECO copy in Verilator)
     - the ECO's bench and model on the frozen RTL
     - all 12 runs fail, each on a verdict with cull 1 where the ECO's
       model expects 0
   * - DISCARD case check in ``forward`` (ECO bench)
     - a copy of the case with the farther pair's nearest depth at 0x2000,
       in front of the discarding pair
     - ``BENCH FAIL DISCARD case does not hide the farther pair behind a
       first-ranked discarding pair``

Hand-off views
--------------

``scripts/check_views.tcl`` was run at SS on three bad copies of the frozen
set, each against the flat figures of the run 8 database. Each copy held
links to the good views and one changed file.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Bad input
     - Seen
   * - ``scripts/check_views.tcl``, pins
     - the abstract with ``PIN tiler_data[7]`` deleted
     - ``FAIL abstract pins``, 230 pins for 231 ports,
       ``tiler_data[7] missing``; ``FAIL arcs in the model``, 4 flat port
       paths have no arc; exit 1
   * - ``scripts/check_views.tcl``, arcs
     - the SS model with the rising setup of ``tiler_valid`` lowered by
       20 ps
     - ``FAIL setup tiler_valid``, model 62.1 ps, flat 82.1 ps, -20.0 ps;
       exit 1
   * - ``scripts/check_views.tcl``, arcs
     - an SS model written by ``write_timing_model`` on the run 8
       database, without the hand-off's corrections
     - 12 FAIL items: VDD and VSS as signal pins, hold up to 26.5 ps and
       setup up to 31.8 ps short, ``scan_out[1]`` 6.1 ps early at 4 fF;
       exit 1
