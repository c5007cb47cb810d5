Release 1.3 from a clean checkout (run 27)
==========================================

Run 27 is ``make release`` (``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff fast-pins fast-clock-paths fast-leaf-far``) on a fresh clone
of commit 2b96491 in the folder beside the project's checkout, where
sign-off compares the locked limits, with its build folder linked to an
empty folder under ``/var/cache``, on this machine (15 cores, 47 GB, no
swap), each stage at 8 threads. A 30-second sampler logged the machine's
used memory (``free -m``) and load. For its first 14 minutes ``make ci``
ran beside it on another clone; nothing else ran.

.. code-block:: text

   15:40  synthesis of the released level and of the grade, side by side
   16:20  frozen level's GDS            (flow: synth 138 s, floorplan 6, pdn 50,
                                          place 321, scan 70, cts 163, route 995,
                                          hold fix 588, reports 51, gds 13)
   16:33  discard ECO database          (synth 137 s, ECO 562 s)
   16:35  grade's GDS                   (synth 144 s, floorplan 7, pdn 49,
                                          place 355, scan 71, cts 817, route 1,133,
                                          hold fix 594, reports 58, gds 14)
   16:42  NO_CULL metal ECO database
   16:49  metal level's synthesis ends  (164 s); the three released sign-off runs start,
                                         nothing else running
   17:07  they end (drc at 1,093 to 1,145 s, mutants at 1,115 to 1,164 s)
   17:07  the grade's sign-off run starts; the four levels' own checks beside it
   17:17  the grade's run ends (rtl, the last check, at 625 s); own checks end 17:19
   17:19  make handoff, the four sets one after another; then fast-pins, fast-clock-paths, fast-leaf-far
   17:41  make release exits 0 (7,229.5 s, peak resident set 12.1 GB in one process, the frozen level's routing)

Memory: the most used at once was 35.8 GB at 16:49, as the three released
sign-off runs built their benches; while the two levels were routed or
hold-fixed side by side it stayed at or under 26.3 GB.

.. code-block:: text

   SIGNOFF PASS hayange_dpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: pass, logs in build/signoff/own        (and own_eco, own_metal, own_fast)
   handoff view checks: 54 items pass, 0 fail, FLAT and VIEWS PASS at SS and FF, each level
   LEF PINS PASS: SIZE 272.592 BY 170.37, 231 signal pins equal, supply straps on the same centres
   CLOCK PATHS FAIL: 4 of 8 within 20 ps of the reference
   OPEN clock_paths, listed in signoff/pending
   leaf_far: PASS, the check passes as built and stops on spare_43_flop moved

Each sign-off run had the release bars: ``lock`` passed 3 of 3 items and
``record`` 19 of 19 at each level. ``signoff/pending`` holds one row of the
project's own, ``clock_paths`` (review row P7), which sign-off leaves to
the project and ``make fast-clock-paths`` reports open.

The databases are those of runs 25 and 26, byte for byte (SHA-256, first
16 digits):

.. code-block:: text

   e7531776d9625d0b  build/flow/7_fix.odb              (run 19's)
   2cd6011f7450c666  build/eco/flow/8_eco.odb           (run 19's)
   f4b7a53281cd8045  build/metal_eco/flow/9_metal.odb   (run 19's)
   ab8eb99ba4983c4d  build/fast/flow/7_fix.odb          (run 26's)

So were the stage databases compared on the way (the frozen level's
``5_cts.odb`` and ``6_route.odb``, the grade's ``1_synth.v``,
``4_place.odb``, ``5_cts.odb`` and ``6_route.odb``). The grade's tree stage
of this commit checks the farthest register again on the final tree
(40.3 µm) and wrote run 26's ``5_cts.odb``. The figures are therefore those
of run 19 for the released levels and of run 26 for the grade
(``fast_recovery.rst``), which the ``record`` checks confirm.

This is the run that review row G4 asks for, on release 1.3's flow.
Release 1.3 is the flow of commit 2b96491.

``make fast-pins`` and ``make fast-clock-paths`` each failed first on their
moved case, as they must (one pin one track over, one path 21 ps over).
The clock tree paths are run 26's: the maximum paths 54.4 ps (SS) and
28.6 ps (FF) under release 1.2's, the minimum paths within 4.1 ps (review
row P7, open).
