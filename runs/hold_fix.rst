Hold fix on the routed database
===============================

Runs 4 and 5 left hold misses at FF on scan paths that global route had
shown with 15 ps to spare. Both the clock and the data nets of these paths
change at detailed routing, so the repair has to read the extracted
parasitics. We made it a stage of its own, ``flow/fix.tcl`` (``make fix``),
on ``6_route.odb``.

Run 6 rebuilt the committed flow of run 5 from a clean build folder and gave
the same routed figures (setup +8.4 ps at SS, hold -4.3 ps at FF on
``u_raster.bin_records[404]/SI``), so the flow repeats exactly at 8 threads.
The fix stage then ran on that database.

First attempt
-------------

The first version took up only the wires of the nets whose pins the repair
had changed, as an incremental route would. ``detailed_route`` read guides
for every net, counted 1,054,370 violations after its first pass, and then
stopped with a crash:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     365291
       Completing 100% with 1054370 violations.
   Error: checkConnectivity break, net verdict_data[8]
   Command terminated by signal 11

Removing the guides of the untouched nets (83 guides left) gave the same
count at the same stage, so the router does not keep the old wires beside
the new ones in this version. The stage now takes up every signal wire and
routes the block again from the global routes, which the incremental global
route changes only at the repaired nets.

Result
------

Hold repair with a 6 ps margin and a 10 ps setup margin, at both corners
with the SPEF read for each:

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Before (run 6, routed)
     - After the fix stage
   * - Setup WNS at SS
     - +8.4 ps
     - +9.8 ps
   * - Hold WNS at SS
     - +12.5 ps
     - +11.6 ps
   * - Hold WNS at FF
     - -4.3 ps (1 endpoint)
     - +6.2 ps
   * - Cells (no taps, fill or macros)
     - 40,057
     - 40,062
   * - Router violations
     - 0
     - 0

Five delay cells went in. The full detailed route took 28 minutes at four
threads beside other runs, where the routing stage's own takes about 8 at
eight. The worst hold slack was +6.85 ps in the repair's view and +6.2 ps
after the new route and extraction, well inside the 6 ps margin.

Not done on run 6: sign-off, since its grid was already replaced (see
``signoff_second.rst``).
