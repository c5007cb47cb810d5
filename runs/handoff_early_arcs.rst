Early arcs in the timing models
===============================

The timing models of release 1.0 hold one clock to output table for each
output edge. ``write_timing_model`` writes it from the latest path, and
``flow/handoff.tcl`` fits it to the block's latest arrivals. A top that
reads such a model for hold takes its earliest arrival from the same table,
so it sees the outputs change later than they do. The view check of run 10
showed the gap only as a note (162.6 ps on ``verdict_valid`` at SS in the
frozen set, more in the ECO set).

Fix
---

The session that writes a corner's model now writes two files from the one
``write_timing_model`` run. The max model (``hayange_dpp_slow.lib``) is the
model of release 1.0, unchanged. The min model (``hayange_dpp_slow_min.lib``,
library ``hayange_dpp_slow_min``) has clock to output tables fitted in the
same way to the block's earliest arrivals, taken back by the early derate,
and is otherwise the same file. The top reads the max model with
``read_liberty -max`` and the min model with ``read_liberty -min``.

We tried both forms on a small block of kit cells before the release
database was ready. OpenSTA 3.1.0 and OpenROAD 26Q2 read a separate min
library as expected: the hold check took its clock to output arrival and
its hold value from the min library, and the setup check both from the max
library. Two ``rising_edge`` groups between the same pins in one file do not
work, since OpenSTA keeps only the first group and uses it for both checks.

``scripts/check_views.tcl`` now reads both models into its top and holds
every early arc to the flat block's earliest port path and every late arc
to its latest, at 1 ps. Without a min model it fails that item, reads the
max model for hold as a top would, and compares the early arcs all the
same. ``tests/handoff_top/`` times the block between kit registers in a
small top at both corners and compares each capture register's arrival with
the flat block's.

Runs
----

The database is release 1.0 rebuilt by ``make gds`` in a clean clone of
commit 84e0a42. ``make handoff-frozen`` with the release's own scripts gave
run 10's figures again (``VIEWS slow PASS``, ``VIEWS fast PASS``, the same
notes). The new scripts ran from the working tree on copies of
``7_fix.odb`` and ``7_final.gds`` in a flow folder of their own. Since the
working tree's flow scripts differ from those of the release, make was told
to take the two databases as they are:

.. code-block:: text

   make -o $F/7_fix.odb -o $F/7_final.gds handoff-frozen FLOW_DIR=$F
   Model slow: 874 arcs from the block, setup and hold changed by up to 33.5 ps (setup rise on verdict_ready), clock to output by up to 16.8 ps (late fall on scan_out[1])
   Model slow min: early clock to output up to 171.1 ps under write_timing_model (early fall on verdict_valid)
   Model fast min: early clock to output up to 95.7 ps under write_timing_model (early fall on verdict_valid)
   PASS early verdict_valid          verdict_valid rise, model 460.7 ps, flat 460.7 ps, -0.0 ps
   PASS early scan_out               scan_out[5] fall, model 376.6 ps, flat 377.1 ps, -0.5 ps
   VIEWS slow PASS
   VIEWS fast PASS

The max models are identical to those of the release scripts, byte for
byte. The new check, run on the release's own views, fails at both corners:

.. code-block:: text

   FAIL Liberty min model            no hayange_dpp_slow_min.lib, hold is read from hayange_dpp_slow.lib
   FAIL early scan_out               scan_out[7] fall, model 401.2 ps, flat 381.9 ps, +19.3 ps
   FAIL early tiler_ready            tiler_ready fall, model 538.0 ps, flat 449.3 ps, +88.7 ps
   FAIL early verdict_data           verdict_data[15] rise, model 453.0 ps, flat 429.7 ps, +23.3 ps
   FAIL early verdict_valid          verdict_valid fall, model 620.4 ps, flat 457.9 ps, +162.6 ps
   PASS late verdict_valid           verdict_valid rise, model 672.0 ps, flat 672.0 ps, -0.0 ps
   VIEWS slow FAIL (5 items)
   FAIL early verdict_valid          verdict_valid fall, model 361.8 ps, flat 270.9 ps, +90.9 ps
   VIEWS fast FAIL (5 items)

The test top passes with both models and fails with the max model alone
(``FORM=max_only``), on every early arrival and on no late one:

.. code-block:: text

   PASS slow early verdict_valid    fall arrival   437.5 ps, flat   437.7 ps,   -0.2 ps, hold  slack   415.5 ps
   PASS slow late  verdict_valid    fall arrival   663.4 ps, flat   663.4 ps,   -0.0 ps, setup slack   469.1 ps
   handoff_top: PASS min_max
   FAIL slow early verdict_valid    fall arrival   600.0 ps, flat   437.7 ps, +162.3 ps, hold  slack   578.1 ps
   handoff_top: FAIL max_only FAIL (16 arrivals)

Its hold report at SS shows the min model's arc at the block's pin:

.. code-block:: text

      0.00    0.00 ^ u_block/clk (hayange_dpp)
    437.46  437.46 v u_block/verdict_valid (hayange_dpp)
      0.00  437.46 v capture_verdict_valid/D (DFFHQNx1_ASAP7_75t_R)

Result
------

Largest difference between the model read at the top and the flat block
(view check at the func loads, test top at one register's pin):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (max model only)
     - Max and min models
   * - Early clock to output, view check, SS
     - +162.6 ps (``verdict_valid``)
     - 0.5 ps (``scan_out[5]``)
   * - Early clock to output, view check, FF
     - +90.9 ps (``verdict_valid``)
     - 0.3 ps (``scan_out[3]``)
   * - Late clock to output, view check, SS and FF
     - 0.7 ps and 0.4 ps
     - 0.7 ps and 0.4 ps
   * - Setup and hold values, view check
     - under 0.05 ps
     - under 0.05 ps
   * - Early arrival at the test top, SS
     - +162.3 ps (``verdict_valid``)
     - 0.4 ps (``scan_out[7]``)
   * - Early arrival at the test top, FF
     - +90.8 ps (``verdict_valid``)
     - 0.1 ps
   * - View check at SS and FF
     - FAIL (5 items each)
     - PASS

Not checked
-----------

* The ECO set, since its database was not there. Its early arcs were
  241.6 ps short at SS in run 10, and the new check will hold them to 1 ps.
* The metal set. Its rules are in ``mk/handoff.mk``, but its database does
  not exist yet.
* The transition tables of the min model, which are those of the latest
  path.
* A top with ideal clocks. The test top propagates its clock.
* The inputs at the test top. Its launch registers drive three of the
  block's inputs, but the flat reference for them went with the port nets'
  wire (below), so their setup and hold were not compared. The input values
  are still taken with a sharp edge at the pin, which Hayange-DPP
  integration, section Timing models, notes as unmeasured.
* A flat top. With ``link_design -hier`` and ``read_spef -path u_block`` in
  OpenROAD, the block's port nets came out without their wire (0.52 fF on the
  net to ``capture_scan_out``, the register's pin alone), so the test top's
  flat reference is the block timed alone at that load.
* Sign-off, which these changes do not touch.
