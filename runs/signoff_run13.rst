Release 1.1 from clean checkouts (run 13)
=========================================

Run 12 (``spares.rst``, ``metal_eco.rst``) signed off the three levels, but
placement, scan and the hold fix were run again in its build folder after
script faults. Run 13 is ``make signoff`` on fresh clones of main, each
with its build folder linked to an empty folder under ``/var/cache``, on
this machine (15 cores, 47 GB, no swap), at 8 threads a stage and ``-j 4``
for each of the three sign-off runs, side by side.

Run 13a (commit 7599489, resumed at 7b71392)
--------------------------------------------

A clone of 7599489 with an empty build folder; ``make signoff`` started
at 18:34 UTC. It built synthesis to the GDS, the discard ECO's synthesis,
cone and ECO, and then stopped at the first stage of ``make metal``:

.. code-block:: text

   /bin/bash: line 1: build/metal_eco/flow/stamps/metal.new: No such file or directory
   make: *** [mk/metal_eco.mk:40: build/metal_eco/flow/stamps/metal] Error 1

The metal stage's stamp rule made the logs folder but not the stamps
folder. In run 12's folder the metal level's synthesis had made it
earlier; in an empty folder ``make metal`` reaches the stamp before that
synthesis. Commit 7b71392 makes the folder in the rule. The clone pulled
7b71392 and ``make signoff`` ran again in the same folder. No stage input
had changed, so it redid only the metal ECO (``flow/metal_eco.tcl``, its
GDS, report and slack), the metal level's synthesis, the three sign-off
runs and the own checks.

Stage times (``build/flow/logs/*.time``), beside two CI runs from clean
clones (about 18:35 to 18:57 and 19:18 to 19:39 UTC): synthesis 340 s, floorplan 14 s, power grid 80 s, placement
554 s, scan 105 s, clock tree 287 s, routing 1,941 s, hold fix 1,149 s,
discard ECO synthesis 321 s, discard ECO 1,238 s, metal level synthesis
325 s. Each sign-off run took about 39 minutes (the last check, ``drc``,
ended at 2,309 to 2,325 s), beside run 13b's routing.

.. code-block:: text

   SIGNOFF PASS hayange_dpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: pass, logs in build/signoff/own
   own checks: pass, logs in build/signoff/own_eco
   own checks: pass, logs in build/signoff/own_metal

The target exited 0. This is a plain ``make signoff``, so the ``record``
check ran at each level and passed 19 of 19 items against run 12's rows of
``signoff.csv``. The metal level's ``frozen`` check, which run 12 judged
with ``layers`` only in a run of its own, passed 13 of 13 in the whole
run, and its ``goals`` 11 of 11.

The three databases are the same as run 12's, byte for byte:
``cmp`` finds no difference between the two folders' ``7_fix.odb``,
``8_eco.odb`` and ``9_metal.odb``. Every flow report of the two folders
is the same too (route, hold fix, ECO and metal summaries, scan chains,
changed-net lists, held DEFs, the layout pictures), except the router's
run-time lines in the held-net reroute logs. The GDS files differ only
in their time stamps. So sign-off's figures equal run 12's: setup at SS
+12.3, +12.4 and +12.4 ps; hold at FF +5.3, +5.5 and +5.2 ps; IR 2.49%,
2.47% and 2.46%; DRC 0; power 102.4, 101.8 and 100.9 mW; ECO goals 48 /
5 / 0 / 0 cells and 106 nets, metal goals 0 / 0 / 0 / 0 cells and 14
nets. The worst SS setup path of each level is therefore the one in
``paths_run12.rst``.

``make handoff`` then ran in the same clone (22:00 to 22:31 UTC) and exited
0. Each set's check read the views back at SS and FF: 54 items passed and
none failed in each of the three sets (``reports/handoff_check_slow.rpt``
and ``handoff_check_fast.rpt``: ``FLAT`` and ``VIEWS`` PASS at both
corners), with every early and late arc within 0.4 ps of the flat block.
The eight Liberty files of each set (max and min, SS and FF) are the same
as run 12's, byte for byte.

``signoff run --release`` ran on the three levels in the same clone, at
``-j 4`` each, side by side:

.. code-block:: text

   signoff run signoff/hayange_dpp.toml --release -j 4 --out build/signoff/release_hayange_dpp
   SIGNOFF PASS hayange_dpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hayange_dpp_eco.toml --release -j 4 --out build/signoff/release_hayange_dpp_eco
   SIGNOFF PASS hayange_dpp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/hayange_dpp_metal_eco.toml --release -j 4 --out build/signoff/release_hayange_dpp_metal_eco
   SIGNOFF PASS hayange_dpp_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

No check failed and nothing was open (``signoff/pending`` does not exist).
Each ``record`` check passed 19 of 19 items, and each run took about 39
minutes (``drc`` ended at 2,302 to 2,335 s).

Run 13b (commit 7b71392)
------------------------

A fresh clone of 7b71392 with an empty build folder; ``make signoff``
started at 20:40 UTC, beside run 13a's metal stage and sign-off runs. At
21:30 the out-of-memory killer ended its routing step (``Error 137``;
the kernel log names ``openroad.bin`` with 8.9 GB resident) while run
13a's three sign-off runs held about 5 to 7 GB each and compiled their
gate-level benches. No file was changed: ``make signoff
SIGNOFF_FLAGS=--release`` was started again in the same folder at 21:35
and redid routing, since its database was missing, with synthesis to the
clock tree kept. Its ``6_route.odb`` is the same as run 12's, byte for
byte, and so is every report up to the hold fix's changed-net list.

It was stopped at 22:26, in the hold fix, to give the machine to run
13a's release runs: with about 2 hours 10 minutes of flow, sign-off and
own checks still ahead, it could not have ended within the session's
time. So no single uninterrupted ``make signoff`` of 7b71392 from an
empty build folder has finished; that stays open.

Lessons
-------

- On this 47 GB machine with no swap, three sign-off runs beside a
  routing step (11.6 GB peak) ran out of memory. Run sign-off beside
  placement or synthesis at most.
- The stages are repeatable: three separate builds (run 12, 13a and 13b
  as far as it went) gave byte-identical databases at 8 threads.
