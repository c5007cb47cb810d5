Release 1.2 from clean checkouts (runs 18 and 19)
=================================================

Release 1.2 needs one uninterrupted ``make signoff`` of the four levels
from a clean checkout and an empty build folder (review row G4). Runs 18
and 19 are ``make release`` (``make signoff SIGNOFF_FLAGS=--release``,
then ``make handoff fast-pins``) on fresh clones of commit 1d38f96, each
with its build folder linked to an empty folder under ``/var/cache``, on
this machine (15 cores, 47 GB, no swap), each stage at 8 threads, the
three released sign-off runs at ``-j 4`` side by side and the grade's at
``-j 8`` after them. A 30-second sampler logged the machine's used memory
(``free -m``) and load through each run.

Run 18 (clone under ``/var/cache``)
-----------------------------------

Started at 06:35:11 UTC; the target exited 0 at 08:36:12 (7,261 s, peak
resident set 12.9 GB in one process, the grade's routing). Nothing was
run beside it.

Timeline (file times and ``build/*/logs/*.time``):

.. code-block:: text

   06:35  synthesis of the released level and of the grade, side by side
   07:16  frozen level's GDS            (flow: synth 134 s, floorplan 7, pdn 49,
                                          place 347, scan 71, cts 175, route 1,006,
                                          hold fix 588, reports 118, gds 13)
   07:29  discard ECO database          (synth 130 s, ECO 606 s)
   07:29  grade's hold fix ends         (synth 99 s, floorplan 7, pdn 54,
                                          place 410, scan 78, cts 665, route 1,158,
                                          hold fix 699, reports 142, gds 14)
   07:39  NO_CULL metal ECO database
   07:41  metal level's synthesis ends  (132 s, one thread; its netlist is for equivalence)
   07:43  three released sign-off runs start, nothing else running
   08:00  they end (drc, the last check, at 1,037 to 1,053 s)
   08:00  the grade's sign-off run starts; the four levels' own checks beside it
   08:12  the grade's run ends (drc at 597 s, rtl at 667 s); own checks end 08:13
   08:13  make handoff, the four sets one after another (248, 242, 245, 358 s)
   08:36  make fast-pins passes; make release exits 0

Memory: the most used at once was 33.8 GB at 07:46, with the three
released sign-off runs building their benches and nothing else; during
the two routing steps side by side it stayed at or under 25.3 GB.

.. code-block:: text

   SIGNOFF PASS hayange_dpp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_metal_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: pass, logs in build/signoff/own        (and own_eco, own_metal, own_fast)
   handoff view checks: 54 items pass, 0 fail, FLAT and VIEWS PASS at SS and FF, each level
   LEF PINS PASS: SIZE 272.592 BY 170.37, 231 signal pins equal, supply strap centres equal

Every check ran and passed except ``lock``, which sign-off reported not
applicable: ``there is no ../shared/lock, so nothing was compared``. The
lock check compares the project with the locked limits that stand beside
the checkout, and a clone under ``/var/cache`` has none beside it. So run
18 is one check short of the release run, 28, 29, 29 and 28 passed
against the 29, 30, 30 and 29 of a run with the lock beside it. Run 19
was started at once in a clone beside the project's own checkout, where
the lock is compared. Each ``record`` check passed 19 of 19 items
against ``runs/signoff.csv`` (rows of runs 12 and 17).

The databases are those of the build folder of runs 14 to 17, byte for
byte (SHA-256, first 16 digits):

.. code-block:: text

   e7531776d9625d0b  build/flow/7_fix.odb           (recorded in fast_grade.rst)
   2cd6011f7450c666  build/eco/flow/8_eco.odb        (recorded)
   f4b7a53281cd8045  build/metal_eco/flow/9_metal.odb (recorded)
   521e07354ade0034  build/fast/flow/7_fix.odb       (run 17's, compared with that folder)

So was every stage database on the way (``1_synth.v``, ``3_pdn.odb``,
``4_place.odb``, ``4_scan.odb``, ``5_cts.odb``, ``6_route.odb`` of the
frozen level and of the grade). The grade's run 17 had been built in side
folders and moved into place with its stamps' paths rewritten; this run
built it in place from an empty folder and gave the same database, so that
open item is closed. The GDS files differ only in their write time. Of
the hand-off views, the grade's and the NO_CULL level's (the sets kept in
that folder) are the same byte for byte, except the SPEF's ``*DATE`` line
and the GDS; the frozen and discard sets had not been kept there and were
not compared. The sign-off figures equal the recorded ones (setup at SS
+12.3, +12.4, +12.4 and +25.3 ps; hold +5.3, +5.5, +5.2 and +6.2 ps;
power 102.4, 101.8, 100.9 and 119.3 mW), as the ``record`` check shows.

Run 19 (clone beside the project's checkout): the release run
-------------------------------------------------------------

A fresh clone of 1d38f96 in the folder beside the project's own checkout,
where sign-off finds the locked limits, with its build folder linked to
an empty folder under ``/var/cache``. ``make release`` started at 08:24:32
UTC and exited 0 at 11:00:54 (9,382 s, peak resident set 12.9 GB in one
process, the grade's routing). Run 18's ``make handoff`` (one OpenROAD
session at a time, 4 threads) ran beside its first 12 minutes, in
synthesis and placement; nothing else ran beside it.

.. code-block:: text

   08:25  synthesis of the released level and of the grade, side by side
   09:07  frozen level's GDS            (flow: synth 138 s, floorplan 6, pdn 54,
                                          place 413, scan 86, cts 198, route 1,029,
                                          hold fix 566, reports 122, gds 15)
   09:21  grade's hold fix ends         (synth 86 s, floorplan 8, pdn 51,
                                          place 438, scan 88, cts 734, route 1,129,
                                          hold fix 749, reports 154, gds 15)
   09:22  discard ECO database          (synth 157 s, ECO 641 s)
   09:35  NO_CULL metal ECO database
   09:40  metal level's synthesis ends  (195 s)
   09:40  three released sign-off runs start, nothing else running
   10:05  they end (drc, the last check, at 1,422 to 1,508 s)
   10:06  the grade's sign-off run starts; the four levels' own checks beside it
   10:20  the grade's run ends (rtl, the last check, at 883 s); own checks end 10:29
   10:29  make handoff, the four sets one after another
   11:01  make fast-pins passes; make release exits 0

Memory: the most used at once was 34.6 GB at 09:42, with the three
released sign-off runs building their benches and nothing else; while
the two levels were routed or hold-fixed side by side it stayed at or
under 27.5 GB.

.. code-block:: text

   SIGNOFF PASS hayange_dpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: pass, logs in build/signoff/own        (and own_eco, own_metal, own_fast)
   handoff view checks: 54 items pass, 0 fail, FLAT and VIEWS PASS at SS and FF, each level
   LEF PINS PASS: SIZE 272.592 BY 170.37, 231 signal pins equal, supply strap centres equal

Each run was ``signoff run`` with ``--release``: ``lock`` passed 3 of 3
items at each level, ``record`` 19 of 19, and no check failed or was
pending (``signoff/pending`` does not exist). The own checks were scan
shift, the four-state reset, the SLVT share, the floorplan, the M7
reservation and the clock tree at each level. ``make fast-pins`` first
saw its comparison fail on 1.1's abstract with the clock pin moved one
track (``make fast-pins-moved``), then passed on the grade's abstract
against the NO_CULL level's.

The four databases are run 18's, byte for byte (the SHA-256 above), and
so are every hand-off view of the four sets but the GDS files and the
SPEF's ``*DATE`` line. The figures are therefore those recorded for runs
12 and 17, which the ``record`` checks confirm: setup at SS +12.3, +12.4,
+12.4 and +25.3 ps (the grade at 1000 ps); hold at FF +5.3, +5.5, +5.2
and +6.2 ps; power 102.4, 101.8, 100.9 and 119.3 mW.

This is the run that review row G4 asks for: the Makefile's ``signoff``
rule ran at most three sign-off runs at once, the grade's after the
released ones, and none beside routing or a hold fix, on a 47 GB machine
with no swap. Release 1.2 is the flow of commit 1d38f96.

Lessons
-------

- Sign-off judges the lock only where the locked limits stand beside the
  checkout. A clean clone elsewhere reports ``lock`` not applicable and
  still gives SIGNOFF PASS, one check short; a release run belongs beside
  the project's own checkout.
- The stages repeat exactly at 8 threads: runs 12, 13, 17, 18 and 19 gave
  the same databases, and the grade built in place from an empty folder
  equals the one built in side folders.
- With nothing running beside them, the three released sign-off runs took
  18 minutes in run 18 and 25 minutes in run 19, against 39 minutes beside
  routing in run 13a.
