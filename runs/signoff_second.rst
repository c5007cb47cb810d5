Second whole sign-off run
=========================

Run 7 took the RTL of commit 44bca3e through the flow with four changes from
the misses of run 4 (``signoff_first.rst``), and ``make signoff`` then ran
``signoff run signoff/hayange_dpp.toml`` whole and the project's own checks.

* Power grid. M7 straps now join M6 to M8. The old stacked vias from M5 to
  M8 left M6 pads 1.5 µm tall (M6.W.2 allows 0.64 µm) and could not land
  inside the M7 bus stripes, which cut the channel east of the score banks
  off from M8.
* Port buffers. ``buffer_ports`` after global placement puts a BUFx2 on
  every switching port but the clock and the scan inputs.
* Equivalence. The ``[[inserted]]`` entry for scan now has stage
  ``layout``, since ``files.synth`` has scan flops with SI tied low but no
  chains.
* Hold fix stage on the routed database (``hold_fix.rst``).

The floorplan also gained the ECO room beside the scorer, a placement
blockage of 5.56 x 3.24 µm under the mouth of the insert channel, east of
the channel's taps.

Result
------

.. code-block:: text

   SIGNOFF FAIL hayange_dpp (not signed off): 22 passed; failed: equiv, drc,
   slack, clocks, electrical; open: ir, record
   FAIL  clocks   slew/func/TT: 60.694 ps (at most 60),
                  u_verdict.queue_read[2]$_SDFFE_PN0P_/CLK; 3 of 3739 pins over
   OPEN  ir       drop/VDD: 3.6621 % (at most 3), 25.6 mV at
                  u_rank.gen_bank[0].u_score_rf.u_macro (14.98, 149.496)
                  drop/VSS: 5.0394 % (at most 3), 35.3 mV at
                  u_rank.gen_bank[0].u_score_rf.u_macro (14.98, 149.88)

The equiv, drc, slack and electrical failures were only pending rows under
which nothing failed any more (equivalence, M6.W.2, V7.M7.EN.1, hold at FF
and the port buffers), and the rows were removed. Equivalence, the RTL
comparison, the gate-level bench, mutants, LVS, DRC (no rule beyond the
stock blocks' 17) and every timing item passed. The project's own checks
all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 7
   * - Setup WNS at SS (sign-off)
     - +14.7 ps
     - +24.8 ps
   * - Hold WNS at FF (sign-off)
     - -4.1 ps
     - +6.1 ps
   * - IR drop VDD, VSS
     - 9.9%, 33%
     - 3.7%, 5.0%
   * - DRC rules beyond stock
     - 2
     - 0
   * - Clock slew at TT, worst register
     - under 60 ps
     - 60.7 ps
   * - Register skew at SS and FF (own report)
     - 67.9 ps, 44.3 ps
     - 69.5 ps, 49.1 ps
   * - Least SRAM clock lead at FF
     - 67.4 ps
     - 57.8 ps
   * - Cell area, utilization
     - 23,207 µm² with macros
     - 5,330 µm² of cells, 53.0%
   * - Power at the workload
     - 102 mW
     - 102 mW

Causes and fixes
----------------

The clock slew miss is eight registers of the verdict queue that the tree
builder hung on a level-4 trunk buffer 79 µm away. No other register group
lies more than 41 µm from its buffer. The clock tree stage now gives any
group more than 50 µm from its driver a BUFx6f of its own at its centre,
which took the worst slew at SS from 83.9 to 60.7 ps on the placement
estimate.

The IR drop is worst at the west end of the north row. The voltage map from
sign-off's ``ir/VSS.voltage.csv`` shows drop rising steadily from about 1.5%
in the east to 5% at the score banks, which is the M8 and M9 mesh spreading
current from bumps 54 µm apart. Both layers are 0.4 ohm a square in
sign-off's resistances, and the 1.6 µm straps at 10.8 µm pitch gave the
mesh 2.7 ohm a square in each direction. The straps are now 1.92 µm wide at
6 µm pitch (1.2 ohm a square), and the bump points sit on the new VDD and
VSS straps.

Sign-off charges each macro with its Liberty power plus the figure in
``[power.macro_mw]``, which adds to the Liberty value. Its own
``power/instances.tsv`` gives 4.7 mW for each score bank, where the
specification assumes 1.0 mW, and 2.4 mW for each depth macro, where it
assumes 1.5 mW. The four score banks sit at the worst point of the map.
