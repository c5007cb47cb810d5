NO_CULL as a metal-only ECO (run 12)
====================================

NO_CULL (bit 4 of TEST_BEGIN) forces cull 0 for a whole test pass. Its RTL
(``eco/no_cull/rtl.patch``) adds one register in the control, written by
every TEST_BEGIN and cleared by reset and BUILD_BEGIN, and one term in the
tester's edge-1 eligibility::

   no_cull         <= reset_n & !build_begin & (test_begin ? packet_count[0] : no_cull)
   stage1_eligible <= DEPTH_TEST & bin_in_range & map_valid & !no_cull

``flow/metal_eco.tcl`` builds this on the discard ECO's routed database
(``build/eco/flow/8_eco.odb``) from spare cells alone. It finds its tap
points from named registers, through repair buffers and delay cells:

::

   Tap map-valid: _33179_ from _71707_
   Tap keep: _29645_ from _67600_
   Tap decode: _33332_ from _71872_

``keep`` is the term that already clears map-valid (reset_n and not
BUILD_BEGIN), and ``decode`` is take with opcode bits 3 to 1 equal to 001,
so TEST_BEGIN is ``decode`` and opcode bit 0. Map-valid enters the edge-1
AND through an inverter of its register, which is the point with slack
that the eligibility term takes.

=============================== =========================================
Spare cell                      Function
=============================== =========================================
``spare_23_inv0``               opcode bit 0 from its register's QN
``spare_23_nand0``              TEST_BEGIN, inverted
``spare_23_inv1``               TEST_BEGIN
``spare_23_oai``                hold or load: ``test_begin ? packet_count[0] : no_cull``
``spare_23_mux`` (AO22)         AND with ``keep``, second pair tied low
``spare_23_flop``               the no-cull register (its QN is !no_cull)
``spare_12_mux`` (AO22)         ``map_valid & !no_cull`` into ``_71718_``
=============================== =========================================

Group 23 lies 11.6 µm from the centre of the control's tap cells and group
12 22.0 µm from the eligibility gate. No cell was added, removed, moved or
resized, and the fill was kept.

Routing
-------

Fourteen nets changed pins: six new ones, the two groups' tie nets, and six
tapped nets. The held-net reroute routed exactly those, in one round with
no violation::

   Nets changed: 14
   Cells new or moved: 0
   Round 1: 0 routing violations
   Nets rerouted: 14, left without wires: 0, vias added: 0

Two earlier attempts failed in the routing session, both with ``[ERROR
DRT-0415] Net clk already has routes``:

* with the spare cells' boxes given to the reroute, which freed 33 held
  nets over them, eight of them clock nets, and with the signal layers
  narrowed to M2 to M4;
* with the boxes left out and the layers still narrowed.

The clock root's port is on M5, above the narrowed range. With the stage's
own layers (M2 to M7) the router took the fourteen nets alone. They use M1
to M6 and their vias, so the metal ECO's ``[frozen]`` table also keeps V6,
M7 and everything above (``layers``).

Slack at the tap points
-----------------------

Setup and hold at SS and FF, in ps, from the flow's extracted parasitics
before (``8_eco.spef``) and after (``9_metal.spef``)::

   Slack before  _71718_/B                                        922.1     47.0   1022.5     23.0
   Slack before  _72890_/B                                        498.2    200.6    801.3     99.2
   Slack before  _71872_/Y                                        749.2     70.6    936.1     26.5
   Slack before  u_tester.stage1_eligible$_DFF_P_/D               484.4     47.0    792.3     23.0
   Slack after   _71718_/B                                        836.1    117.0    980.1     56.9
   Slack after   _72890_/B                                        487.4    208.4    794.0    105.2
   Slack after   _71872_/Y                                        725.2     80.9    922.8     31.8
   Slack after   u_tester.stage1_eligible$_DFF_P_/D               483.4     91.1    791.9     44.0
   Slack after   spare_23_flop/D                                  487.4     63.2    789.3     24.2

The new logic costs at most 86 ps of setup at a tap, against more than
480 ps of slack there. Whole-block figures are unchanged by the change:
setup at SS +12.4 ps and hold at FF +7.0 ps in the flow's report of both
the discard and the metal database.

Sign-off
--------

``signoff run --record`` on ``signoff/hayange_dpp_metal_eco.toml`` gave
SIGNOFF PASS with 29 checks: equivalence of the routed netlist with the
resynthesized NO_CULL RTL and with the RTL itself, the bench on the gate
netlist, ``[frozen]`` (7 of 7 items: ports, pins, pin order, outline, clock
tree, placement and base layers) and the goals (cells added, removed, moved
and resized 0, nets rerouted 14 against at most 35). Setup
at SS is +12.4 ps, hold at SS, TT and FF
+9.8, +7.3 and +5.2 ps, IR 2.46%, no DRC beyond a stock
block. The own checks passed, with the shift test through the eight chains
(472 to 474 flops) and the new register in its chain.

That run read the configuration before ``layers`` was added to
``[frozen]``. The frozen check with ``layers = ["V6", "M7", "V7", "M8",
"V8", "M9"]`` was then run on its own (``--only frozen,goals``) and passed
13 of 13 items; its goals check reported only the five figures that such a
run measures. The ``--release`` run is in ``runs/release.rst``.
