Post-route reroute of changed nets only
=======================================

Up to run 8, the hold fix stage (``flow/fix.tcl``) took up every signal
wire of the routed block and routed it again from the global routes. In
run 8 that moved one hold endpoint by 5.4 ps, and the late ECO needs a
stage that keeps every wire it does not have to touch. Three ways were
tried on run 8's ``6_route.odb``. The third is now the stage used by both
the hold fix and the ECO.

Attempt 1: incremental round in one session
-------------------------------------------

The round from the closing notes of the sign-off tool: fillers removed,
``global_route -start_incremental``, hold repair, detailed placement with
every other cell locked, ``odb::dbWire_destroy`` on each net whose pins
changed, ``global_route -end_incremental`` and ``detailed_route``, with
the routing layers and adjustment of the routing stage set. The repair
changed 4 nets. The router read a guide for every net and then reported
violations across the whole block, so the run was stopped:

.. code-block:: text

   Nets changed by the repair: 4
   [INFO DRT-0157] Number of guides:     366600
       Completing 20% with 0 violations.
       Completing 30% with 408096 violations.
       Completing 40% with 408096 violations.

Attempt 2: guides kept only on changed nets
-------------------------------------------

As attempt 1, with a hold margin of 20 ps to give the router real work
(2,749 changed nets), and with ``clearGuides`` on the 40,978 nets that did
not change, so that the router had guides for the changed nets alone. It
still took up the other nets' wires, could not route them again without
guides, and broke their connections:

.. code-block:: text

   Guides cleared on untouched nets: 40978
   [INFO DRT-0157] Number of guides:     18826
       Completing 100% with 1006759 violations.
   Error: checkConnectivity break, net _00000_
   ...
   Error: checkConnectivity break, net tiler_data[82]

1,171 nets were broken. We conclude that this OpenROAD's detailed router
does not keep the wires of regular nets in the database it routes: a
regular net that comes with wires is taken up whether it has guides or
not.

Attempt 3: held nets from the DEF
---------------------------------

The changed nets are routed in a session of their own, in which every
other net's wires cannot be taken up. ``flow/reroute.tcl`` takes up the
changed nets' wires and writes the DEF; ``scripts/def_held.py hold`` marks
every other net's wiring as FIXED; ``flow/route_held.tcl`` reads that DEF
and runs global and detailed routing, which route only the nets without
wires; ``def_held.py splice`` puts the new wires of the changed nets back
into the first DEF, and ``flow/finish.tcl`` reads it into a new database,
adds fill and connects the supplies.

The first form of this stage made the held nets special nets, as the
closing notes of the sign-off tool describe. The router kept their wires
but did not check the corner spacing rule against them: the ECO of run 9
left 23 markers between new and held wires in sign-off's routing check and
18 in its DRC (M2.S.6 and M3.S.6, "Min. corner-to-corner spacing between two
M3 : 20nm"), every one between a rerouted and a held net. With FIXED regular
wiring the router checked them and converged in three iterations on the
same ECO:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 339.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

and the wiring text of all 42,100 held nets came out of the session
unchanged.

Three rules came from the ECO trials on run 8's database:

- A held net whose M1 to M3 wires cross the place of a new or moved cell
  blocks that cell's pins (4 shorts on M2 in the ECO room). Such nets are
  routed again too.
- A net to be routed again must come without wires. A round that passed
  nets with their old wires broke them in the scratch session too
  (``checkConnectivity break``), as in attempt 2.
- Extraction reorders the routed wires, and the DEF written after it had
  lost the router's min-area patches: 251 RECT patches were left of about
  68,000, and that ECO trial failed sign-off's routing rules (16,938
  Min_Area markers on M2) and lost seven M2 shapes in the GDS. The fix stage
  and the ECO read the SPEF of the stage report instead and never extract
  in the session that writes the DEF.

A round that leaves violations adds the nets that the router's report names
and routes again, up to three rounds.

Result
------

Hold fix stage of run 10 (commit 66734a1), flow extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix stage
     - After
   * - Setup WNS at SS
     - +12.5 ps
     - +12.9 ps
   * - Hold WNS at SS
     - +7.2 ps
     - +15.1 ps
   * - Hold WNS at FF
     - +4.7 ps
     - +8.3 ps
   * - Nets changed by the repair / rerouted
     - 
     - 4 / 9
   * - Routing violations
     - 0
     - 0

Two delay cells went in. Nine nets were routed again (the four changed
nets and five held nets over the two new cells), and the other 42,165 nets
kept their wires exactly. The stage took 11 minutes, most of it in the router's first pass over the whole block, against 28 minutes
for the whole reroute of run 6.

The ECO's figures are in ``eco_discard.rst``.

Slack at unchanged endpoints (``scripts/endpoint_slack.tcl`` on
``6_route.odb`` and ``7_fix.odb`` with the SPEF of each stage's report, the
300 worst endpoints of each kind, compared where an endpoint is in both
lists):

============================== ========= ================ ===============
Check                          Endpoints Largest drop     Largest rise
============================== ========= ================ ===============
Setup at SS                    301       -1.46 ps         +0.38 ps
Hold at FF                     298       -0.17 ps         +0.16 ps
============================== ========= ================ ===============

The only setup endpoint that moved by more than 0.5 ps is the reset
synchronizer's first flop (``u_reset_sync.meta_n``), whose path from
``rst_n`` is bounded by its 500 ps maximum delay and keeps 57.7 ps. The
other changes are within the extraction's noise, against 5.4 ps at one
endpoint with the whole reroute of run 8.
