Power grid at the score banks
=============================

Sign-off's ``ir`` check on run 8 gave 2.96% on VSS (20.7 mV at 0.7 V) and
2.07% on VDD (14.5 mV), both worst at score bank 0, against the 3% limit.
The late scorer ECO puts its cells in the room under the insert channel,
beside the banks, so we wanted margin there before the ECO starts.

Cause
-----

The whole north-west quadrant drops 16 to 21 mV on VSS, where the east half
stays at 3.5 to 6 mV. Sign-off charges each score bank with 5.71 mW (4.71 mW
of Liberty power and the 1.0 mW of the requirements), which is 8.2 mA on
281 µm², and the four banks sit at the west end of the north row. The
westmost VSS bumps are at x = 46.16 µm, 31 µm east of bank 0, and the west
core edge lies 44 µm beyond them. Everywhere else a point is at most 27 µm
from a bump column.

To find where the resistance is, we set the resistance of one group of
layers after another to a thousandth and solved again on the run-8
database, with sign-off's sources, layer resistances and powers. Drop at
bank 0 on VSS:

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Drop at bank 0
     - Share of the drop
   * - none
     - 20.70 mV
     -
   * - M8, M9 and V8
     - 4.44 mV
     - 16.3 mV in M8 and M9
   * - and M7, V7
     - 4.09 mV
     - 0.35 mV in M7
   * - and M6, V6
     - 1.79 mV
     - 2.30 mV in M6
   * - and M5, V5
     - 0.93 mV
     - 0.86 mV in M5

Four fifths of the drop is the current spreading through M8 and M9 from the
bumps. These straps are close to what the deck allows. Straps longer than
1 µm need 1.0 µm of spacing (M8.S.8, M9.S.8), a strap may be at most 2.0 µm
wide (M8.W.5, M9.W.5), and the M9 pitch has to keep the bumps on their own
rail. The 1.92 µm straps at 6 µm already cover 64% of each layer against
67% at most.

The remaining 4.4 mV comes from the grid below M8. It had one M7 pair every
18.432 µm, and near the corner the only VSS strap on M7 ran at x = 17.5 µm,
over the east edge of bank 0. The free M7 stripe at the west edge had no
pair, so the M6 straps (0.288 µm, 1.3 ohm/µm) carried the current of bank 0
and of the corner rows for up to 15 µm. The macro grid gave each bank four
VSS straps on M5 and 24 two-cut vias up to M6.

Fix
---

The grid script now makes two changes:

* An M7 pair sits in the middle of every free 6.144 µm stripe, so there are
  two pairs per 18.432 µm, including one in the west-edge stripe. The bus
  stripes are unchanged, and the supply share of the M7 width rises from
  7.3% to 14.6%.
* The macro grid's M5 straps run at 1.08 µm instead of 2.16 µm, which gives
  each score bank eight VSS straps across its M4 pins.

We tried two more changes and kept neither of them. M6 straps in the macro
grid stop pdngen with PDN-0179. The cell grid's M6 then ends at the macros,
and pdngen cannot repair the channels between occluder pairs at x = 154.8
and 209.2 µm. M8 and
M9 at 2.0 µm with 1.0 µm spacing took another 0.7 mV off VSS (16.7 mV).
That spacing sits exactly on the deck's minimum and was not run through
DRC, so we left it out.

Method
------

Each grid was put onto the run-8 routed database in place of its own grid
(``pdngen -ripup``, then the candidate script), so cells, powers and bump
points stay those of run 8. The grid shapes then overlap some run-8 signal
wires, which does not matter for a static solve. We first solved with
``analyze_power_grid``, giving it sign-off's layer resistances, its bump
points from ``[power]``, and each instance's power from sign-off's power
report plus the macro figures of the locked limits. That script is not part
of the repository. On the unchanged database it gave 20.698 mV on VSS and
14.5 mV on VDD, which is exactly sign-off's result, and with a missing
database it stopped with ORD-0007 and exit code 1. Sign-off's ``ir`` was
then run alone on the chosen grid:

.. code-block:: text

   signoff run signoff/hayange_dpp.toml --only ir -j 2 -D odb=<database> --out <folder>

   run-8 database:  drop/VSS 2.9569 %, 20.7 mV at u_rank.gen_bank[0] (14.98, 149.88)
                    drop/VDD 2.0749 %, 14.5 mV at u_rank.gen_bank[0] (14.98, 149.496)
   new grid:        drop/VSS 2.4824 %, 17.4 mV at u_rank.gen_bank[0] (14.98, 149.88)
                    drop/VDD 1.6077 %, 11.3 mV at u_rank.gen_bank[2] (39.55, 149.496)

Results
-------

.. list-table::
   :header-rows: 1

   * - Drop (mV)
     - Run 8
     - M7 pairs only
     - New grid
   * - VSS, worst (bank 0)
     - 20.7 (2.96%)
     - 18.6 (2.66%)
     - 17.4 (2.48%)
   * - VSS, banks 1, 2, 3
     - 19.3, 16.8, 16.1
     -
     - 16.0, 13.3, 12.9
   * - VSS, ECO room
     - 13.0
     -
     - 11.8
   * - VDD, worst
     - 14.5 (2.07%, bank 0)
     - 12.1 (1.73%, bank 2)
     - 11.3 (1.61%, bank 2)
   * - VDD, ECO room
     - 6.9
     -
     - 6.2

With the new grid the part of the drop at bank 0 below M8 falls from 4.4 to
2.0 mV, and the part in M8 and M9 from 16.3 to 15.4 mV, because M6 and M7
now carry some of the current alongside them.

The worst VSS drop has 3.6 mV (0.52 points) of margin to the limit. To size
the ECO's share, we placed 40 BUFx4f cells in the room, each charged with
the same power, and solved VSS again:

.. list-table::
   :header-rows: 1

   * - ECO power in the room
     - Drop at the ECO cells
     - Worst VSS drop
   * - 0.2 mW (5 µW a cell)
     - 13.1 mV
     - 17.4 mV at bank 0
   * - 0.5 mW (12.5 µW a cell)
     - 17.2 mV
     - 17.5 mV at bank 0
   * - 1.0 mW (25 µW a cell)
     - 24.2 mV (3.45%)
     - 24.2 mV at the ECO cells

The drop in the room rises by about 14 mV per mW, mostly in the M1 and M2
rails between the M5 straps, and it reaches 3% at about 0.75 mW. The ECO
should stay under 0.5 mW in the room, which keeps bank 0 the worst point.
Forty cells at the design's mean of 0.21 µW, or at a scan flop's 1.1 µW,
are far below that. We did not add straps over the room's rows, since a
realistic ECO does not need them.

Placement and routing
---------------------

``make FLOW_DIR=build/flow_ir pdn place`` ran in a folder of its own from
run 8's netlist and floorplan. The grid adds no placement blockage, and the
placement log matches run 8's line for line (41,836 cells, 222,201.5 µm
HPWL after detailed placement, worst slack +16.30 ps). The placed design
has 23,461 µm² of cells, 53% utilization, and ``make check-floorplan`` passes
with no cell in the ECO room and 15 bus stripes over 33.8% of the width.
The routed M7 check (``scripts/check_routed.tcl``) on the regridded run-8
database finds 58 supply shapes on M7, none inside a bus stripe.

The route stage's global route (M2 to M7, adjustment 0.25) was run on run
8's clock-tree database with the new grid in place of the old:

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 8
     - New grid
   * - M5 resource, usage
     - 884,715, 2.29%
     - 831,591, 2.42%
   * - M7 resource, usage
     - 513,736, 0.03%
     - 456,581, 0.08%
   * - M6 resource, usage
     - 756,693, 13.42%
     - 756,590, 13.38%
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 339,502 µm
     - 339,541 µm

pdngen now warns 168 times (PDN-0110) that it inserted no M4 to M5 via on
VDD at x = 19.092 and 43.662 µm. The last VDD strap of each score bank
stack overlaps the bank's M4 pins by only 0.02 µm there, so the strap adds
nothing but does no harm.

Not run
-------

Scan, the clock tree, detailed routing, the hold fix, the GDS and the whole
sign-off run were not run with the new grid. The DRC deck has not seen the
extra V6 and V7 arrays. They use the same cut pitches as before, but only
DRC can confirm them. The figures above come from the run-8 database with
a new grid and from a placed database. A full ``make signoff`` has to
confirm them before the IR row of the results changes. The plan's "Routing
layers and power" section still describes the old grid (one M7 pair every
18.432 µm, macro straps at 2.16 µm), and it gives the score banks' charge
as 4.7 mW, where sign-off uses 5.71 mW.
