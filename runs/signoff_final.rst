Sign-off of the frozen RTL
==========================

Run 8 rebuilt the flow of run 7 from the power grid on, with two changes
from its misses (``signoff_second.rst``):

* M8 and M9 straps of 1.92 µm at 6 µm pitch for each net, in place of
  1.6 µm at 10.8 µm, and the bump points of ``[power]`` moved onto the new
  straps, VDD from x = 19.16 µm and VSS from x = 46.16 µm, 54 µm apart.
* A leaf buffer for any register group more than 50 µm from its clock
  buffer (one group, the eight verdict queue registers 79 µm away).

Placement, the tree and routing were otherwise unchanged. ``make signoff
SIGNOFF_FLAGS=--record`` then ran sign-off whole, wrote ``runs/signoff.csv``
and ran the project's own checks. Every check passed and every own check
passed. The only failures were the pending rows for IR drop and the record,
under which nothing failed any more:

.. code-block:: text

   FAIL  ir      fail pending/drop/VDD: nothing fails under the pending row
                 fail pending/drop/VSS: nothing fails under the pending row
   FAIL  record  fail pending/run: nothing fails under the pending row
   SIGNOFF FAIL hayange_dpp (not signed off): 27 passed; failed: ir, record

With ``signoff/pending`` emptied, ``make signoff`` was run again on the same
database:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hayange_dpp: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The not-applicable checks have nothing to judge here: no ``[frozen]`` table
before the ECO, no antenna rules in the kit, no rebuilt files, one level and
no project faults. The own checks passed again: scan shift through all 8
chains (7,757 bits), the four-state reset run, SLVT share 0.4%, the
floorplan and utilization, the M7 reservation and the clock report.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup WNS at SS, TT, FF (sign-off)
     - +24.8, +178.7, +247.1 ps
     - +19.6, +179.8, +247.3 ps
   * - Hold WNS at SS, TT, FF (sign-off)
     - +15.7, +12.4, +6.1 ps
     - +12.1, +9.5, +4.4 ps
   * - IR drop, worst rail
     - 5.04% (VSS)
     - 2.96% (VSS), 20.7 mV
   * - Clock slew at TT, worst register
     - 60.7 ps
     - 49.2 ps
   * - Register skew at SS and FF (own report, extracted)
     - 69.5, 49.1 ps
     - 93.9, 61.1 ps
   * - Least SRAM clock lead at FF
     - 57.8 ps
     - 58.3 ps
   * - DRC rules beyond stock, stock markers
     - 0, 46,800
     - 0, 62,310
   * - Cells placed, cell area, utilization
     - 40,648, 5,330 µm², 53.0%
     - 40,647, 5,330 µm², 53.0%
   * - Power at the workload
     - 102.0 mW
     - 102.0 mW
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 95%

The flow's own extraction after the hold fix read +0.6 ps of hold at FF,
where sign-off reads +4.4 ps. The repair had left 6 ps in its own view, and
the new detailed route took up to 5.4 ps of that at one endpoint, more than
in run 6 (0.65 ps).

The leaf buffer raised register skew at SS from 69.5 to 93.9 ps, since the
eight queue registers now arrive a buffer later. Sign-off's clocks check,
which holds port registers to 30 ps of the mean at ASAP7, passes, and so
does every timing item.

The worst IR drop is still at the score banks on VSS, with 0.04 points to
spare. It rests on sign-off's macro power, which adds the specification's
figure to the macro's Liberty power (4.7 mW for each score bank against the
1.0 mW assumed), so it is pessimistic there. All macro timing, power and
drop figures rest on the kit's abstract SRAM views and are estimates.

Not checked: the macros' layout (their GDS is empty, so DRC and LVS see
their LEF pins), and the DRC deck ran on 101 of the die's 504 windows, as
sign-off draws them.
