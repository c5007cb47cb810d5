Discard ECO on the frozen database (run 10)
===========================================

A primitive whose shader can discard fragments (DISCARD, bit 172 of the
tiler word) must not become an occluder. The scorer's eligibility gains
``!word[DISCARD_BIT]``; the test pass is unchanged. The change is
``eco/rtl.patch``, and the bench and model change is ``eco/bench.patch``;
``make eco-source`` applies both to a copy under ``build/eco/src``. The frozen
RTL, bench and scripts are untouched, so ``make`` still rebuilds the frozen
database.

The case
--------

``tests/cases/discard_occluder.sv`` is a four-bin frame. In bin 3 a
discarding pair that writes depth covers the bin at depth 0x3000 and would
rank first (score 53,247); a plain pair covers block 0 at 0x5000. In the
test pass the farther pair 0x0F01 sits in block 5 at 0x4000, which the
discarding primitive does not really cover, and a discarding pair 0x0F02
behind the block-0 occluder must still be culled. The case runs at the
start of the ``forward`` run of the ECO bench.

- ``make eco-case-frozen`` runs the ECO bench and model on the frozen RTL and
  passes only on the wrong cull:
  ``BENCH FAIL verdict 0f0101c0 (primitive 0f01 bin 3 cull 1), expected 0f010180 (primitive 0f01 bin 3 cull 0)``.
- ``make eco-bench`` runs the ECO level's bench, coverage and design checks
  through sign-off, where every run passes.

Both run in CI.

The ECO script
--------------

``make eco`` does the following on ``build/flow/7_fix.odb``:

1. Synthesizes the patched RTL with the frozen flow's ``flow/synth.tcl``
   (``build/eco/flow/1_synth.v``: 42,599 cells).
2. ``flow/eco_cone.tcl`` reads that netlist and the frozen synthesis
   netlist's instance names. A register of the new netlist that the frozen
   one lacks is added: ``u_control.word[172]``. The register inputs that it
   reaches through logic are the changed endpoints: the enable of
   ``u_scorer.u_stage1_gate`` and the D input of ``u_scorer.stage1_valid``.
   Their fan-in cones down to registers and ports are 44 cells with 26
   sources.
3. ``flow/eco.tcl`` reads the frozen database and the SPEF of its report,
   takes away the ECO room's blockage, and builds the cones there. Each
   source is joined at its load nearest the room, through buffers only, so
   that the new cells use the frozen buffer trees of ``scan_en`` and of the
   input register's gated clock. ``tiler_data[172]`` gets its own port
   buffer. The five cells of the old eligibility cone, which then drive
   nothing, are removed. The new flop joins its scan chain ahead of
   ``u_scorer.stage2_vertices[87]``, the chain flop nearest the room.
4. Only the new cells move in legalisation; hold repair adds four delay
   cells on the new paths, and setup repair finds nothing.
5. The changed nets are rerouted with the held-net stage of
   ``runs/reroute.rst``; fill goes back in, and the GDS is streamed.

Results
-------

Run 10 is the ``make signoff SIGNOFF_FLAGS=--record`` run on a clean clone
at commit 66734a1, in a build folder that was empty at commit af19120 and
in which make redid every stage whose inputs changed (see
``signoff_run10.rst``). Flow extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (7_fix)
     - ECO (8_eco)
   * - Setup WNS at SS
     - +12.9 ps
     - +11.0 ps
   * - Hold WNS at SS
     - +15.1 ps
     - +15.1 ps
   * - Hold WNS at FF
     - +8.3 ps
     - +8.3 ps
   * - Cells (no taps, fill or macros)
     - 40,215
     - 40,260
   * - Cells added / removed
     -
     - 50 / 5
   * - Nets rerouted
     -
     - 119
   * - Routing violations
     - 0
     - 0

The ECO stage took 11 minutes. 80 nets changed their pins, and 39 held nets
whose M1 to M3 wires crossed a new cell were routed again with them; the
first round of the held-net route left no violation. Sign-off counts 123
rerouted nets (it also counts the four nets whose wires moved only where
their routes were spliced back) and 50 cells added, 5 removed, none moved or
resized, against the ECO level's own goals of at most 80 cells added and 300
nets rerouted in ``signoff/hayange_dpp_eco.toml``.

The ECO's worst setup path at SS now runs from ``depth_read_bin[3]`` to the
tester's first stage (``u_tester.stage1_row[8]``): +11.0 ps in sign-off, 1.9
ps less than the frozen block's worst path. That register is one of the
cone's sources, and its net now also carries the ECO's cells.

Slack at the 300 worst endpoints of each kind, before and after the ECO
(``scripts/endpoint_slack.tcl`` on ``7_fix.odb`` and ``8_eco.odb`` with the
SPEF of each report):

============================== ========= ================ ===============
Check                          Endpoints Largest drop     Largest rise
============================== ========= ================ ===============
Setup at SS                    300       -9.67 ps         +2.24 ps
Hold at FF                     293       -0.20 ps         +0.24 ps
============================== ========= ================ ===============

Hold did not move. Of the setup endpoints, 21 moved by more than 0.5 ps:
``u_tester.stage1_row[8]``, whose path now passes the extra loads on
``depth_read_bin[3]``, and the score banks' write data pins, whose nets run
past the ECO room among the 39 nets routed again there (at most 1.4 ps
worse).

Run 9, the same flow with the held nets as special nets, failed the ECO's
routing and DRC checks on corner spacing (``signoff_run10.rst``,
``reroute.rst``). Sign-off figures of both levels are in
``signoff_run10.rst``.
