First routed database and whole sign-off run
============================================

Run 4 took the RTL of commit 44bca3e through scan stitching, the clock tree,
timing repair at SS and FF, global and detailed routing and the GDS with a
hold margin of 5 ps. ``signoff run signoff/hayange_dpp.toml`` was then made
whole on that database, in both modes at every corner. Run 5 repeated the
routing stages with a hold margin of 15 ps. Sign-off was not run on run 5.

Flow figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Setup WNS at SS, extracted
     - +14.7 ps (sign-off)
     - +8.4 ps (flow)
   * - Hold WNS at FF, extracted
     - -4.1 ps, 4 paths
     - -4.3 ps, 1 path
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Register insertion at SS
     - 428 to 495 ps
     - same tree
   * - Register skew at SS and FF
     - 67.9 ps, 44.3 ps
     - same tree
   * - Least SRAM clock lead at FF
     - 67.4 ps (50 ps required)
     - same tree

The SRAM lead closes review row R8 at the tree: every macro clock pin is taken
from the tree at least 67.4 ps ahead of the register mean at FF.

The verdict of the whole run on run 4 was SIGNOFF FAIL, with 20 checks
passing (bench, gatesim, coverage, mutants, rtl, lvs, routing, grid,
placement, macros, power, clocks, constrained, exceptions, corners,
parasitics, size, design, goals, lock). The misses:

.. code-block:: text

   FAIL  slack      hold/func/FF: -0.004091 ns, depth_read_bin[0] to
                    u_scorer.stage1_x2[2]/SI; 4 of 9386 endpoints miss
   FAIL  ir         drop/VDD: 9.93 % (at most 3), 69.5 mV at clkbuf_leaf_1_clk
                    drop/VSS: 33.0 % (at most 3), 231 mV at clkbuf_leaf_1_clk
   FAIL  drc        rule/M6.W.2: 293 markers; rule/V7.M7.EN.1: 76 markers
   FAIL  electrical port_buffers: rst_n, tiler_ready, tiler_valid, verdict_ready
   FAIL  equiv      registers: 3739 of 3739 next states differ from files.synth
   FAIL  structure  constant_output verdict_data[5:0]; unread_input tiler_data[175:172]
   FAIL  crossings  other/rst_n matches no crossing (shift mode is not searched)
   FAIL  sdc        scan_in and scan_out had no port entry in func
   ERROR record     runs/signoff.csv has no row

Power at the workload was 102 mW. The structure, crossings and sdc misses were
answered in the configuration after the run (written allowances for the
reserved verdict bits and the ignored DISCARD and reserved input bits, the
scan ports' func budgets, and no shift-mode entry for ``rst_n``), and have not
been rerun. The others stand in ``signoff/pending`` with their figures:

* The hold misses are scan paths that extraction reads about 19 ps worse
  than global route. A hold repair on the routed database with the extracted
  parasitics is the next step.
* The IR drop peaks at one clock buffer beside the score banks at
  (46.4, 116.4) µm, where VSS drops 33%. The grid near the stacked score
  banks is cut off from its M9 feeds there. The M6.W.2 and V7.M7.EN.1
  markers also sit at the score-bank macro grid, so the grid around those
  macros is the first thing to mend.
* The ports need buffers between the pins and the logic.
* Equivalence compares the stitched netlist with the synthesized one, whose
  scan inputs are tied low. The cause of every register differing is not yet
  diagnosed.

Not checked: the GDS of the macros is empty, since the kit ships no layout
for them, so DRC and LVS see them as their LEF pins.
