Sign-off of both databases (runs 9 to 11)
=========================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` on one clean clone of
main, at 8 threads a stage and ``-j 6`` for each sign-off run, the two
levels side by side. The clone's build folder was empty when the first
build on it started (``make gds fix`` at commit af19120). Each later run
pulled main and redid every stage whose inputs' content had changed: run 9
the hold fix onwards, run 10 the hold fix onwards again. Synthesis to
routing were built once, at af19120, whose scripts for those stages are
those of 66734a1.

Run 9 (commit b4bca44)
----------------------

The first full build with the new grid (``ir_grid.rst``), the clock groups
(``clock_skew.rst``), the scan enable timed in the shift mode, and the
held-net reroute in the fix stage and the ECO. The frozen level passed:

.. code-block:: text

   SIGNOFF PASS hayange_dpp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO failed on corner spacing between rerouted wires and held ones:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 807 s
           fail rules/Corner_Spacing/M3: 19 in .../routing/violations.txt: _00054_ and net3919 at 47.583 91.290 um, ...
   FAIL  drc          3 of 5 items passed, 1374 s
           fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (25.55, 94.26) ...
   SIGNOFF FAIL hayange_dpp_eco (not signed off): 27 passed; failed: routing, drc

Every marker lay between a rerouted net and a held one. The held nets were
special nets in the reroute session, and the router does not apply the
corner spacing rule to special wiring. They are now FIXED regular wiring
(``reroute.rst``), and the ECO then routed clean in one round.

Run 10 (commit 66734a1)
-----------------------

.. code-block:: text

   SIGNOFF PASS hayange_dpp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hayange_dpp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``.
The own checks (``scripts/signoff_checks.sh``) passed on both databases.

================================ ================== ==================
Figure (sign-off unless noted)   hayange_dpp        hayange_dpp_eco
================================ ================== ==================
Setup WNS, func, SS / TT / FF    +12.9 / +183.1 /   +11.0 / +181.9 /
                                 +248.4 ps          +249.1 ps
Hold WNS, func, SS / TT / FF     +15.1 / +13.3 /    +15.1 / +13.3 /
                                 +8.3 ps            +8.3 ps
Setup WNS, shift, SS             +58.7 ps           +58.6 ps
Static IR drop, worst rail       2.48% (17.4 mV)    2.47% (17.3 mV)
Clock skew (sign-off)            70.4 ps            70.4 ps
Clock slew at registers          39.4 ps            39.4 ps
Register skew SS / FF (own)      73.8 / 45.3 ps     73.7 / 45.4 ps
Least SRAM clock lead, FF (own)  55.8 ps            55.9 ps
Power at the workload            102.0 mW           101.5 mW
Placed cells                     40,605             40,650
Cell area (standard cells)       5,327 µm²          5,331 µm²
Utilization                      53.0%              53.0%
Die area                         46,441.5 µm²       46,441.5 µm²
DRC beyond stock blocks          0                  0
Router violations                0                  0
Cells added / removed / moved    n/a                50 / 5 / 0
Nets rerouted                    n/a                123
================================ ================== ==================

The ECO's worst setup path at SS now runs from ``depth_read_bin[3]``, one of
the new cone's sources whose net also carries the ECO's cells, to the
tester's first stage, with 11.0 ps left; the frozen block's worst path
(+12.9 ps in the raster) is unchanged. The worst
paths at SS and FF are in ``paths_run10.rst``.

Compared with run 8: setup at SS is 6.7 ps lower (+19.6 ps then), hold at
FF is 3.9 ps higher (+4.4 ps), the IR drop fell from 2.96% to 2.48%, the
register skew at SS from 93.9 to 73.8 ps, and the clock slew from 49.2 to
39.4 ps.

Run 11 (commit 5cefa86, empty build folder)
------------------------------------------------------

A fresh clone of main at 5cefa86, whose flow scripts are those of 66734a1,
with a new, empty build folder, rebuilt everything with the same target:

.. code-block:: text

   SIGNOFF PASS hayange_dpp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hayange_dpp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on both databases. The flow reports of the hold fix and the ECO (slack at
SS and FF, cell counts) are identical to run 10's, and so is every figure
of both sign-off reports but the bench's simulation time, so the flow
repeats exactly at 8 threads and run 10's figures stand for both.

Not run here: ``signoff run --release`` (``release.rst``), the hand-off
views and their check (``make handoff``, see ``doc/integration.rst``).
