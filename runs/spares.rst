Spare cells in the base (run 12)
================================

Release 1.0 had no spare cells, so no change could be made in metal alone.
Run 12 adds 40 spare groups to the frozen database: ``flow/spares.tcl``,
sourced by ``flow/place.tcl`` right after timing-driven global placement,
puts a group on every point of a 20 x 15 µm grid whose window the placed
logic fills to at least 20%, and one more group at each scorer, tester or
verdict register that is still over 20 µm from a group (``doc/plan.rst``,
section Spare cells).

::

   Spare groups: 40 (36 on the grid, 4 for reach), 520 cells
   Spare reach: 19.1 um at most from a scorer, tester or verdict register

Three faults showed on the way and were fixed before the run that counts:

* The stage connected the flop's clock pin only if its signal type was
  SIGNAL. The pin is CLOCK, so the first scan stage stopped on 40 unclocked
  spare flops (``check_setup``). It is now connected by its type.
* Global connection skips dont_touch cells (ODB-0383), so ``check_supplies``
  stopped placement on 960 floating supply pins. The stage joins each
  spare's VDD and VSS itself.
* The first sign-off run on the new base failed ``parasitics``,
  ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``
  and ``ir``. Each tie net had its tie cell's name (``spare_0_tie``), which a
  Verilog netlist cannot hold: ``Cannot add cell `\spare_0_tie' because a
  signal with the same name was already created``. The same run found
  ``scan_in[0]`` meeting a flop without a port buffer (``electrical``). The
  hold fix stage now renames the tie nets (``spare_N_low``) and buffers each
  scan input that meets a flop (7 of 8). Placement still names the nets as
  before, since changing it would have meant placing again.

Before and after
----------------

Release 1.0 is run 10 (commit 66734a1). Run 12 is ``make gds`` with the
spares on the flow of commit 5aaaecf, signed off by ``signoff run`` with
``--record`` and ``scripts/signoff_checks.sh``. Slack is sign-off's, func
mode, extracted parasitics.

=========================== ================= =================
Figure                      Run 10 (1.0)      Run 12 (spares)
=========================== ================= =================
Cells after synthesis       41,945            41,945 and 520 spares
Cell area (sign-off)        5,327.3 µm²       5,398.0 µm²
Utilization (sign-off)      53.0%             53.2%
Timed endpoints             22,606            22,726
Setup at SS                 +12.9 ps          +12.3 ps
Hold at SS / TT / FF        +15.1 / +13.3 /   +9.8 / +7.5 /
                            +8.3 ps           +5.3 ps
Static IR, worst rail       2.48% (VSS)       2.49% (17.4 mV)
Power at the workload       102.0 mW          102.4 mW
DRC beyond a stock block    none              none
Scan chains                 8, 467 to 468     8, 472 to 473
                            flops             flops
Register skew SS / FF       73.8 / 45.3 ps    82.0 / 49.8 ps
(own check)
SRAM clock lead at FF       55.8 ps           55.3 ps
=========================== ================= =================

Sign-off gave SIGNOFF PASS for ``hayange_dpp`` on run 12 (28 checks with
``--record``), and the own checks passed. Hold at FF is 3.0 ps less than in
run 10 and setup at SS 0.6 ps less. The worst setup path is in the raster's
edge setup, as before (``runs/paths_run12.rst``).

The discard ECO was rebuilt on the new base by the same script and consumed
no spare (``flow/eco.tcl`` builds its cone from new cells only); its figures
are in ``runs/runs.rst``, row 12.

Not checked: the spares' own logic beyond what sign-off reads (LVS, DRC,
equivalence, where the spares are extra cells with no function in the RTL).
