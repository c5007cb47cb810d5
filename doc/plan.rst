Hayange-DPP plan
================

Hayange-DPP is the occluder depth pre-pass of one binning pipeline. It is one
flat ASAP7 block clocked at 850 MHz (1176 ps) at the slow corner, with
41,945 cells after synthesis (the requirements estimated about 50,000) and
twenty SRAM macros. This note is the specification of its
structure: units, pipeline, memories, clocking, reset, scan, timing budget and
floorplan. ``interface.rst`` specifies what is seen at the ports.

Units
-----

Every unit is one SystemVerilog module in ``rtl/``. The top flattens at
synthesis, so placement follows the floorplan and not the hierarchy.

======================= =====================================================
Unit                    Job
======================= =====================================================
``hayange_dpp``         Top level, wiring only
``dpp_reset_sync``      Two-flop synchronizer of ``rst_n``
``dpp_clock_gate``      Wrapper of one ``ICGx1_ASAP7_75t_R``, SE on ``scan_en``
``dpp_input``           Registered ``tiler_ready``, input register, unpack
``dpp_control``         Pass state machine, configuration, clear sweep,
                        reciprocal of W, drain and hold
``dpp_scorer``          Eligibility, doubled area, clamp, zfar, score
``dpp_rank``            Score banks, insert cycle, two-deep forwarding,
                        slot select, clear and raster access to the banks
``dpp_score_rf``        Wrapper of one ``fakeregfile_128x64``
``dpp_occluder_store``  Eight occluder macros, half select, 512-bit read
``dpp_occluder_ram``    Wrapper of one ``fakeram_256x128``
``dpp_raster``          Bin sequencer, slot select, edge setup, corners,
                        coverage, depth minimum, depth write
``dpp_depth_store``     Eight block-depth macros, write by raster, read by tester
``dpp_depth_ram``       Wrapper of one ``fakeram_256x64``
``dpp_tester``          Bin origin by reciprocal multiply, block mask, sixteen
                        depth compares, cull
``dpp_verdict``         Verdict FIFO with output register, outstanding count
======================= =====================================================

Pipeline
--------

Cycle numbers count from the edge at which a word is accepted (edge 0). A
value "at edge n" is held in a register loaded at that edge. No pipeline ever
stalls: the only flow control is ``tiler_ready``, which the block decides one
cycle ahead from its own state and the accept of the current cycle.

Input
~~~~~

The accepted word is loaded into the input register at edge 0. The ready flop
is loaded every cycle with

``ready = reset_done and not hold and not (accept and CONFIG) and (not test or credit)``

where ``hold`` comes from the controller (a packet in the input register or
waiting to take effect, CLEAR or RASTER) and ``credit`` from the verdict unit.
Because ready already accounts for the current accept, an accepted word always
finds the pipeline free, and no skid entry is needed.

Build pass
~~~~~~~~~~

======= ===============================================================
Edge    Register contents
======= ===============================================================
0       input register
1       scorer stage 1: six coordinate differences, zfar
2       scorer stage 2: the two area products in carry-save form;
        score-bank read address driven to the bank from these registers
3       scorer stage 3: carry-propagate add, absolute value, clamp to
        4096 pixels; the bank captures the read address
4       scorer stage 4: 13 x 16 product, score; bank read data registered;
        bin-match bits against the two pairs ahead registered
5       insert cycle result: written to the score bank at this edge and
        kept as a forwarded word; record write registered
6       occluder macro captures the record
======= ===============================================================

The insert cycle (between edges 4 and 5) starts from flops only. It selects
the stored word from the newest matching forwarded word or the registered
bank read, makes the four new-against-stored and six stored-against-stored
compares, picks the lowest slot with the lowest index winning ties, and forms
the write-back word. A pair's bank read is captured at its edge 3. The pair
one ahead writes at that pair's edge 5, which is this pair's edge 4, and the
pair two ahead writes at its edge 5, which is this pair's edge 3, the same
edge as this read. Both are therefore forwarded, and the forward window is two
pairs deep with the newer one winning. The read of a word written at the same
edge is undefined and is never used.

The bank write and the record write happen only when the pair replaces a
slot. The record is written at the slot's macro of the bin's half (bin[8]) at
word bin[7:0].

Raster pass
~~~~~~~~~~~

The raster reads a bin's four occluder words (one per slot, 448 bits of
records from the bin's half) and its score word at one edge and registers
them, with a valid bit per slot (score not zero), at the next. It then takes
one slot a cycle through four stages:

#. slot select and the 17-bit coordinate differences of the three edges
   against the bin centre;
#. the six 17 x 17 products, each registered as two partial products split
   at bit 9 of the edge delta;
#. the three edge values at the bin centre, exact in 35 bits, and the
   orientation sign;
#. the corner signs, block coverage and the depth minimum, accumulated over
   the bin's slots.

Each edge value is kept less one, so ``E <= 0`` becomes a sign test, and a
carry restores it for clockwise triangles. The corners lie within two block
steps (512 units) of the centre, which moves an edge value by less than 2^18,
so the centre value is clamped to 20 bits and the corners are reached in 21
bits by adding multiples of 256 times the edge steps. No further multiplier
is needed.

With ``RASTER_WIDTH`` = 16 all 16 blocks are evaluated each cycle and a bin
takes 4 cycles. With ``RASTER_WIDTH`` = 8 each slot takes two cycles: the x
terms and then the y terms share three multipliers, and each pass evaluates
two block rows (15 corners). A bin then takes 8 cycles. The depth words of a
bin are written once its last slot has been accumulated. The next bin's read
is issued so that its data arrives as the last slot of the current bin leaves
the register, and a pass of N bins takes 4N + 8 cycles at width 16 (8N + 9 at
width 8) from start to its done pulse.

The controller ends the pass when the last depth write has been captured and
only then sets map-valid.

Test pass
~~~~~~~~~

======= ===============================================================
Edge    Register contents
======= ===============================================================
0       input register; depth read address driven to the depth banks
1       znear, bounding box, local row ``floor(i / W)`` by reciprocal
        multiply; depth banks capture the read address
2       sixteen ``znear > depth`` compares (four beside each bank);
        local column and bin origin
3       block mask from the bounding box and origin; cull
4       verdict output register or FIFO entry (wire stage to the east)
5       first edge at which the verdict can be taken
======= ===============================================================

The latency is 5 cycles against a bound of 7. The depth read address is the
bin index itself, so the read starts before the origin is known.

Division by W
~~~~~~~~~~~~~

The tester needs ``r = floor(i / W)`` for every bin index ``i`` below 512 and
every W from 1 to 32. It forms ``r = (i * M) >> 15`` with
``M = ceil(32768 / W)``, which the controller computes with a 16-step serial
divider during the 128 cycles of CLEAR. ``M`` is at most 32768 and fits 16
bits.

Proof that the product is exact. Write ``M = 32768 / W + e`` with
``0 <= e < 1``. Then ``i * M / 32768 = i / W + d`` with
``d = i e / 32768 < 512 / 32768 = 1 / 64``. Write ``i = q W + f`` with
``0 <= f <= W - 1``. Then ``i / W + d = q + f / W + d``, and
``f / W + d < (W - 1) / W + 1 / 64 <= 1 - 1 / 32 + 1 / 64 < 1``. The floor is
therefore ``q``. The testbench checks all 512 x 32 cases as well.

Verdict and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The verdict unit holds a seven-entry FIFO whose head is the output register,
so ``verdict_valid`` and ``verdict_data`` come from flops. It counts the
pairs accepted in TEST whose verdicts have not been taken. A taken verdict is
registered at the east edge and returned to the count one edge later, so the
count can be high by one. The credit for the next cycle is granted while the
count, after this cycle's accept and returned credit, is at most six. With
the latency of 5, a verdict taken at edge ``n + 5`` returns its credit at
``n + 6`` and allows an accept at ``n + 7``, so a steady stream never waits,
and the block never holds more than seven pairs without a taken verdict.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Organisation
   * - Occluder records
     - ``fakeram_256x128``
     - 8
     - slot k uses two macros, bin[8] selects the half, bin[7:0] the word
   * - Score banks
     - ``fakeregfile_128x64``
     - 4
     - bank bin[8:7], word bin[6:0], slot k in bits 16k+15:16k
   * - Block depths
     - ``fakeram_256x64``
     - 8
     - block row r uses two macros, bin[8] selects the half, four 16-bit
       depths per word

The occluder word holds x0, y0, x1, y1, x2, y2 and zfar in 16-bit fields from
bit 0 upwards, with bits 127:112 written as zero. The depth word holds block
column bx in bits 16bx+15:16bx.

Each macro sits behind a wrapper with its own behavioural model in ``tests/models/``.
The kit's RAM model ORs a write into the old word and its register-file model
has the wrong ports. Our models write the word, hold the read data until the
next read, and return a corrupted word for a register-file read of the address
written in the same cycle, so that a missing forward fails in simulation.
Chip enables are driven only on real accesses. All macro figures rest on
abstract views with typical timing only (218 ps clock to output, 50 ps setup
and hold), so they are estimates.

Clocks, reset and test
----------------------

There is one clock, ``clk``. ``rst_n`` passes through a two-flop synchronizer
of plain flops. Registers use synchronous reset where they hold control state
and no reset where they hold data. ``tiler_ready`` and ``verdict_valid`` are
ANDed with the synchronized reset.

Clock gates are explicit instances of ``dpp_clock_gate`` on each pipeline
stage's data registers, enabled by that stage's valid. Every gate is forced on
by the synchronized reset and by ``scan_en``, so every reset register is
clocked while reset is held. The verdict FIFO's gate stays on while it holds a
verdict.

Scan is full, with eight chains stitched by placement and shifted at 100 MHz.
The RTL carries the scan ports, with ``scan_out`` tied low until the flow
stitches the chains.

Sizes
-----

``RASTER_WIDTH`` sets the number of blocks evaluated per raster cycle. We
synthesized the full block at both values from the same RTL with the project
flow (``make synth``, slow-corner LVT, scan flops in):

============== =========== ======= ===== ========== ================
RASTER_WIDTH   Logic cells Buffers Ties  All cells  Area (µm²)
============== =========== ======= ===== ========== ================
16             35,054      2,754   4,137 41,945     22,708
8              29,674      2,338   4,040 36,052     22,043
============== =========== ======= ===== ========== ================

The areas include the 17,977 µm² of macros. Width 16 comes nearer the
requirements' estimate of about 50,000 cells and keeps the raster at 4 cycles
per bin, so ``RASTER_WIDTH`` is 16. At the end of the accepted range the block
is 41,945 cells, and that is its planned size. Nothing is added to reach the
estimate, and nothing is cut to stay under it. The ties hold the scan inputs low until the chains are stitched, and about
10,800 tap cells are added at the floorplan.

Timing budget
-------------

The period is 1176 ps at SS (0.63 V, 100 C). Setup uncertainty takes 35 ps and
the 5% late derate about 55 ps of a full stage, and a flop needs about 45 ps
from clock to output and 25 ps of setup, so a stage has roughly 1,000 ps of
logic. The macros' 218 ps clock to output is derated by 10% to 240 ps.

* A 17 x 17 product with its final add takes about 1,000 ps, so no stage holds
  both. The scorer and the raster register products as two partial products
  and add them in the next stage.
* The insert cycle holds about 550 ps of logic from flops.
* The tester's first stage holds the 9 x 16 reciprocal product (about
  750 ps). Its compare stage starts 240 ps after the edge at the depth macros.
* Port budgets leave 706 ps inside the block for the tiler stream and 586 ps
  for the verdict stream. Every port meets a flop within one gate or two, and
  ``verdict_ready`` reaches the west edge only through a register.

Synthesis uses Kogge-Stone carry chains and Booth multipliers. The kit's full
and half adder cells give ripple chains that miss the scorer's third stage by
about 160 ps.

``rst_n`` is bounded by a 500 ps maximum delay that ignores clock latency,
from an input delay of 0 at the register nearest the mean clock arrival.
The timer counts that register's clock arrival as data arrival and drops
only the capture latency, so the bound holds the reference register's whole
latency (384 to 395 ps at SS in run 19) besides the 25 to 32 ps wire to the
synchronizer. The route stage repairs at global route with the router's
estimate, which makes the tree about 50 ps later at SS than extraction does,
and it picks the reference register on the tree's database with no wires
and both corners. Its repair summary therefore shows this one path at
-16.1 ps (``hayange_dpp``) and -28.8 ps (``hayange_dpp_fast``), while the
stage's extracted parasitics and sign-off give it 43 to 61 ps
(``runs/findings.rst``). We keep the flow as it is. Reading the SDC again
after the estimate would change what repair sees and move the released
databases, and no repair of the data path makes up a clock latency. A
negative global-route slack on ``u_reset_sync.meta_n`` alone is expected,
and on any other endpoint it is not.

Vt set
------

Flops, clock buffers and almost all logic are LVT. SLVT is allowed on at most
32% of cells and is offered only to timing repair after placement, on failing
paths. The clock gates are the RVT ``ICGx1_ASAP7_75t_R`` that the RTL
instantiates. ``scripts/slvt_share.tcl`` measures the share on a netlist or a
database and fails above 32%.

Floorplan
---------

The outline is a 1.6:1 rectangle sized from the first synthesis of the full
RTL for 52% starting utilization: 17,977 µm² of macros and 5,217 µm² of
standard cells over 0.52 give a core of about 44,600 µm². With a 2.16 µm
margin for pins, the die is 272.592 x 170.370 µm (46,442 µm²) and the core
268.272 x 166.050 µm (44,546 µm², utilization 0.521). ``flow/outline.tcl``
holds these numbers, and they are fixed at RTL freeze.

The macros' pins are M4 stubs on one vertical edge, with clock, enable and
address at the top. They are never rotated by 90 degrees.

* North row, flush with the north core edge (within one 2.16 µm grid step):
  the four score banks as two stacked pairs at the west end, facing each
  other across a 16.2 µm insert channel (R180 and MX), then the eight
  occluder macros as four facing pairs, slot 0 to 3 from west to east, low
  half R180 and high half MX, with 12 µm channels. The north row is flipped
  vertically, so its clock and address pins face the band below.
* South row, flush with the south core edge: the eight depth macros as four
  facing pairs, block row 0 to 3, low half MY and high half R0, with 10 µm
  channels and a wider gap in the middle for ``clk``, ``rst_n`` and the scan
  pins.
* The band between the rows is about 44 µm tall. The input and scorer sit at
  the west beside the score banks, the raster under the occluder channels, and
  the tester and verdict FIFO towards the east.
* Every macro has a 2.16 µm halo, which is also where rows and M4 tracks meet.
* Pins: ``tiler_*`` on the west edge (M4), ``verdict_*`` on the east edge
  (M4), ``clk``, ``rst_n`` and ``scan_*`` on the south edge (M5).

Spare cells
-----------

A metal-only change needs cells in the base layers. We add 40 groups of
spares to the 41,945 functional cells, 520 cells in all (1.2%). Each group
holds two INVx1, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one
AO22x1, one BUFx2, one HB1xp67 delay cell, one SDFHx1 scan flop and one
TIELOx1. The kit has no MUX2, so the AO22 stands in for it with one of the
group's inverters on the select. Every register of the design is an SDFHx1
with its reset in the D logic, so one flop kind serves both uses.

``flow/spares.tcl`` creates them right after timing-driven global
placement and before repair, on a grid of 20 µm across and 15 µm up over
the core. A grid point takes a group when it lies outside every macro halo
and the ECO room, and when placed cells fill at least 20% of the free area
of its 20 x 15 µm window, so the groups follow the logic band, the scorer
and input beside the score banks, and the cells in the macro channels. In
a full cell the farthest point is ``hypot(10, 7.5)`` = 12.5 µm from a group.
Cells at the band's edges and in the channels lie farther, so every
register of the scorer, the tester and the verdict FIFO that is over 20 µm
from a group gets a group of its own. On the run-12 placement this gave 36
grid groups and 4 such groups, and the farthest of those registers lies
19.1 µm from a group.

Gate inputs and the flop's D are tied to the group's tie cell. The gates,
the tie cells and the tie nets are dont_touch, so no repair uses them. The
flops stay free, so the clock tree reaches them and the scan chains take
them, which adds five flops to each chain.

Routing layers and power
------------------------

Signals use M2 to M7. The GPU's command and L2 request buses cross the block
north to south on M7, so a third of the M7 tracks is blocked as 15 vertical
stripes spread across the block (33.8% of the width). M8 and M9 carry only
power.

The grid has M1 and M2 rails on the rows, M5 straps (0.12 µm, 5.4 µm pitch)
and M6 straps (0.288 µm, 5.4 µm pitch), M5 straps over the macros at 1.08 µm
pitch that cross the macros' M4 supply pins, a VDD and VSS pair of M7
straps (0.544 µm) in the middle of every free 6.144 µm M7 stripe (two pairs
every 18.432 µm), and M8 and M9 straps (1.92 µm, 6 µm pitch for each net,
VDD and VSS alternating every 3 µm). The bus stripes stay whole, and the M7
pairs take 15% of the M7 tracks. Every layer joins the
next by vias at the crossings, with cut pitches that meet the V6 and V8
spacing rules.

We first joined M5 to M8 by stacked vias and left M7 without straps. That
left M6 landing pads 1.5 µm tall, against the 0.64 µm that M6 allows
(M6.W.2), and V7 cuts without the M7 end enclosure (V7.M7.EN.1). The stacks
could also not land inside the bus stripes, which cut the channel east of the
score banks off from the M8 straps, and VSS dropped 33% there.

M8 and M9 are thin (0.4 ohm a square), and with point feeds most of the
static drop is the current spreading through them from the bumps. At 1.6 µm
and 10.8 µm pitch the mesh had 2.7 ohm a square in each direction and the
drop reached 5% at the score banks. The wider and denser straps give 1.2 ohm
a square. M8 and M9 allow straps up to 2 µm wide.

For static IR analysis we assume the GPU grid feeds the block's M9 straps from
one bump of each rail every 50 µm in both directions. In the analysis the
bumps sit on their rail's straps every 54 µm across (nine strap pitches, VDD
from x = 19.16 µm and VSS from x = 46.16 µm) and at y = 35, 85 and 135 µm,
which is slightly sparser than the assumption across. The macro powers at
full rate are given by the requirements (2.5 mW per ``fakeram_256x128``,
1.5 mW per ``fakeram_256x64`` and 1.0 mW per ``fakeregfile_128x64``, 36 mW in
all). The limit is 3% of the supply on each rail, for this level alone.

Note that sign-off adds these figures to the macros' Liberty power, so it
charges each score bank with 5.7 mW and each depth macro with 2.4 mW, and
its drop is pessimistic near the score banks. With one M7 pair in every
third stripe, the west score banks were fed through M6 straps up to 15 µm
long and VSS dropped 2.96% at bank 0. The pairs in every free stripe and
the 1.08 µm macro straps brought it to 2.48% on the same cells
(``runs/ir_grid.rst``). Most of what is left is the spreading in M8 and M9
from the westmost VSS bumps, 31 µm east of the bank.

Speed grade ``hayange_dpp_fast`` at 1 GHz
-----------------------------------------

The grade is release 1.1's function (the frozen RTL with the discard and
NO_CULL patches, synthesized as RTL) at 1000 ps at SS, with 1.1's outline,
pins and pin layers, port budgets in picoseconds (470 ps outside on the
tiler stream and 590 ps on the verdict stream), its own locked limits
(``signoff/hayange_dpp_fast.limits.toml``) and the same bench. It is a
fourth level: ``mk/fast.mk`` builds it into ``build/fast`` with the frozen
flow, and its settings reach the stages through ``LEVEL_VARS``, which the
released levels leave empty, so their stages run as before. The grade has
no RTL patch of its own: no lever below needed a pipeline stage, so the
review rows G1 (a tester stage needs its own queue entry and credit) and
G2 (a raster stage needs an earlier next-bin read) are met by keeping the
pipeline as it is, and the bench shows it (rates 100%, latency 5 cycles, 4
raster cycles a bin).

Where the 176 ps come from
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1176 ps the worst setup path of release 1.1 signed off at +12.3 ps
(run 12), so at 1000 ps every path class loses the 176 ps less what it had
to spare. The table gives the worst setup slack of each class at 1000 ps,
SS, with ideal clocks, derates and uncertainty, from
``scripts/path_classes.tcl``: first on the synthesized netlist with no
wires, then on the placed database (runs 14a, 14b and 15 of
``runs/fast_grade.rst``). The placed figures count the SRAM clock lead
(110 ps) apart: the flow's repair sees it as a negative latency on the
macro clock pins, and the insert cycle's writes lose it.

======================================== ======== ======== ======== ======== ========
Class (endpoint)                         Netlist  Netlist  Placed   Placed   Placed
                                         speed    area     14a      14b      15
======================================== ======== ======== ======== ======== ========
Raster edge setup and corner stepping    +45.4    +140.3   -0.3     +29.5    +45.1
Scorer product (to ``score``)            +51.7    +145.9   +11.0    +40.9    +44.9
Tester row division (``stage1_row``)     +102.9   +163.0   +32.4    +32.4    +55.8
Insert cycle to the score banks, with
the 110 ps lead                          -11.7    -11.0    +1.0     +44.5    +59.5
Input ports (``verdict_ready``)          +61.9    +55.8    +21.9    +67.4    +60.6
Output ports                             +210.2   +215.2   +97.3    +97.3    +108.6
Macro reads (depth banks to the tester)  +285.3   +403.3   n/a      n/a      n/a
======================================== ======== ======== ======== ======== ========

"Speed" is the platform's speed script in synthesis, as in every released
level; "area" is its area script (lever 2 below). 14a is the speed netlist
placed with the released repair (to 0 ps), 14b the same with the grade's
60 ps margin (lever 1), 15 the area netlist with that margin. The scorer
row is the worse of ``u_scorer`` and the ``score`` registers at the top.
The script takes the worst path to each endpoint, and on the placed
databases no endpoint's worst path starts at a macro, so macro reads have
no placed figure.

So the raster's setup stage and the scorer's products were the classes that
the 176 ps bound, then the tester's row division and the insert cycle. The
worst path of run 12 (``bin_step`` to ``setup_y_delta``) ends in a
16-bit ripple of MAJx2 cells after a four-way select of the slot's record,
and the scorer's second stage is a 17 x 17 product's partial sums.

Levers
~~~~~~

Each lever was judged at placement against the target of review row G3:
worst setup slack at SS of at least +30 ps with ideal clocks, scan flops,
clock gates, derates, uncertainty and SLVT allowed.

1. SLVT (run 14b). Every level frees SLVT only to setup repair, which at
   1176 ps stops at 0 ps and used 0.1% of the cells. With a placement
   margin of 60 ps, repair left 1,578 SLVT cells (3.6% of 44,410) and
   took the worst slack from -1.4 ps to +28.5 ps: short of the target,
   with the raster's product stage at +29.5 ps and the tester at +32.4 ps.
2. Synthesis for the period (run 15). A delay target alone changes nothing:
   neither of the platform's ABC scripts reads it, and at 1000 ps the speed
   script gave a netlist byte for byte the same as at 1176 ps. The area
   script (``strash; dch; map -B 0.9``) maps for delay and builds the
   carry chains as prefixes: the raster's setup subtract, ten MAJx2 cells in
   a ripple under the speed script, becomes two MAJ cells and a prefix of
   AO21 cells. The netlist grows from 41,945 to 57,877 cells (standard-cell
   area from 4,800 to 6,145 µm²), the wire-free slack of the raster, scorer
   and tester rises by about 60 to 95 ps, and the placed worst slack is
   +44.9 ps with 0.2% SLVT. This meets the target. Since run 20 the area
   script maps only the input cones of the raster's edge setup and corner
   registers (``ABC_AREA_SCOPE``), and the speed script the rest: 5,269 µm²
   at synthesis and +38.5 ps at placement (``runs/synth_lever.rst``).
3. Pipeline stages in the RTL: not needed, since no class stays below the
   target after lever 2.

Clock tree
~~~~~~~~~~

Run 12's worst path lost 48 ps to skew: ``bin_step`` launched at 405 ps and
``setup_y_delta`` captured at 358 ps. The cause is in how the tree is built
for ungated flops. ``bin_step``, the raster's row and column counters, the
tester's valid flops, the reset synchronizer and the spare flops have no
clock gate. The tree builder puts ungated flops on a register tree of their
own from the clock port, with about 190 ps of delay buffers, which parts
from the gated tree at the port, so the 5% derate of some 400 ps of
latency on either side is not credited on paths between them; and the
group buffers that the released flow gives outlying flops hang on a leaf
of the top-level tree, one buffer later than the gated flops. The spare
flops added in release 1.1 are ungated too and joined that tree (register
skew at SS rose from 73.8 to 82.0 ps with them).

The grade gives every ungated flop a group buffer (``CLOCK_GROUP_DISTANCE``
0), so all share the top-level tree's trunk with the clock gates. In the
first tree (run 14) that made the groups come 40 to 90 ps after the
register mean, and ``bin_step`` launched 135 ps after its capture. So
after the tree the grade moves each group buffer that holds functional
flops, one a round, to the tap of the tree that puts its flops' mean
arrival 15 ps ahead of the register mean, within 15 ps (``GROUP_LEAD``,
``flow/cts.tcl``). The 15 ps lead is useful skew for ``bin_step``, whose
capture stage is the earliest-clocked of the raster; the paths into the
counters have hundreds of picoseconds to spare. Groups of spare flops
alone carry no functional path and stay where the builder put them.

Two more steps came from run 15's sign-off, whose ``clocks`` check failed
on both. The builder left some leaf buffers at one corner of their
registers, up to 62 µm from the farthest, so two leaves under the rank's
stage-5 and the scorer's stage-4 gates gave 90 ps of clock slew at TT
against 60; the grade moves every leaf buffer farther than 10 µm from its
registers' centre onto that centre (``LEAF_CENTRE``), before the tree is
measured. And sign-off holds the registers on port paths within 5% of the
period of the register mean, 50 ps at 1 GHz (58.8 ps at 1176 ps). Among
them are the scan chains' first and last flops, which the stitching takes
near the scan pins from the depth write registers; those hang under the
raster's depth gate, the earliest subtree, and came 51 to 73 ps early. So
each clock gate over port registers is moved like a group, by those
registers' mean arrival (``GATE_PORT_BALANCE``).

The SRAM clock lead is built as in 1.1, to a target of 110 ps at SS within
95 to 140 ps (``SRAM_LEAD``), nearer the least that fast-corner hold needs
(at least 50 ps at FF), since every macro input loses it, and placement
repair sees it as a negative latency on the macro clock pins. The leaf
check allows 60 µm (``LEAF_LIMIT``) where 1.1 allows 50: the grade's
first placements left a tester group and a raster flop 53 and 55 µm from
their buffer, and the clock slew limit of 60 ps is judged by sign-off and
the own clock check.

Repair between the stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade repairs setup to a margin at placement (60 ps), after the tree
(25 ps) and at global route (10 ps), and keeps that margin in the hold
repair, so that hold delay cells stay off its near-critical paths (in run
14 one on ``verdict_ready``'s path took 86 ps at SS). After the tree and at
global route it frees only the SLVT twins of the cells in use
(``SLVT_USED_ONLY``): with every SLVT cell freed, run 14's global-route
repair swapped two buffers of a raster path for SLVT delay cells and left it
at -213 ps.

Power grid
~~~~~~~~~~

The grade's M8 and M9 straps are 2.0 µm wide (``TOP_STRAP_WIDTH``) where
1.1's are 1.92 µm, with 1.0 µm spacing, the deck's limits; every strap
centre stays, since the M9 centres carry the block's power pins. The M7
pairs in the free stripes and the macro straps are 1.1's. The macro powers
are the locked ones scaled to 1 GHz (2.95, 1.77 and 1.18 mW). With them the
worst static drop is 2.78% on VSS (19.5 mV at score bank 0) and 1.83% on
VDD in run 17, against 3%; the 1.1 grid gave 2.46% at 850 MHz. The peak is
where 1.1's was, at the west score banks; with the limit met there, no
M7 stripe or strap was added beyond the wider M8 and M9 straps.

Area recovery and clock tree (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's grade took 6,910.9 µm² of standard cells and 129.0 ps of
register skew at SS. Release 1.3 keeps its function, period, outline, pins
and strap centres and brings the cell area to 6,200 µm² or less at no more
than 119.3 mW, the skew to 70 ps or less at SS, the least SRAM clock lead
at FF to 55 ps or more, the farthest register to 50 µm or less from its
leaf buffer, and the clock tree paths of the timing model to within 20 ps
of release 1.2's. The records are ``runs/fast_recovery.rst``,
``runs/synth_lever.rst``, ``runs/clock_tree_fast.rst`` and
``runs/area_repair.rst``.

Of the 6,910.9 µm², 6,183 µm² are logic and flops from synthesis, and the
tree stage adds 334 µm² of clock buffers and hold delay cells. The area
script had added 1,345 µm² to the speed netlist, so synthesis is the lever.

- Synthesis. The area script now maps only the input cones of the
  raster's edge setup, corner and edge registers (``ABC_AREA_SCOPE``,
  8,342 of 49,330 gates), and the speed script maps the rest. Whole units
  under the area script gave no saving (6,176 to 6,312 µm²). The netlist
  takes 5,268.8 µm² against 6,144.8 µm², and the placed grade is at
  +38.5 ps with ideal clocks against the +30 ps of review row G3 (run 20).
  How the speed script maps the rest depends on the scope in ways we cannot
  predict, so the wire-free classes are read again on every new netlist.
- Repair for area. ``repair_timing -recover_power`` after the tree and
  after routing gave back 20 to 24 µm², which the slew repair then took
  back, and after routing the step lost the 10 ps setup margin. Removing
  repair buffers and our own SLVT-to-LVT swap did worse. The grade does not
  use it (``AREA_RECOVERY`` unset). RVT is no lever (review row P6), and
  leakage is under 0.1 mW of the cells' 9.6 mW at the typical corner.
- RTL stages. No path class needs one, so review rows G1 and G2 are met by
  the released pipeline.

The tree is balanced in one loop after the SRAM buffers hang on it
(``flow/clock_balance.tcl``, ``CLOCK_BALANCE``, ``BALANCE_SRAM_LEAD``,
``BALANCE_FINE``). Every round measures every clock gate's subtree, every
group buffer's registers (spare-only groups too), every leaf and every SRAM
lead against the current register mean, moves the worst to other taps, and
takes a move back in the next round when it did not help. The windows are
10 ps either side of the mean for gates and groups and 30 ps inside a
subtree. After the loop, registers more than 30 ps from the mean move to a
leaf of their own gate near the mean, or get a buffer of their own, and
the tree is kept as it was in the round of least skew. The SRAM leads are
held at 118 to 150 ps at SS, which gives at least 55 ps at FF after routing
(run 19 lost 6.8 ps at FF from the tree estimate to the final tree). The
tree stage then checks every register against 50 µm from its leaf buffer
(``LEAF_FARTHEST``) instead of the group centre.

The first loop, on release 1.2's netlist, gave 74.6 ps on the final tree.
On the new netlist it did not converge, because four moves a round onto
the builder's delay taps pulled the register mean about and a few lone
registers that no mover reached set the skew. Judging each move and
rehanging the lone registers gave 57.3 ps at SS on the stage's estimate
with the least FF lead at 64.7 ps. Padding every early leaf up to the
latest with buffers was tried as well and dropped: 666 buffers (about
194 µm²) left 121 ps on the estimate.

The clock tree paths on the timing model's ``clk`` pin are not the register
mean that review row P7 names: ``write_timing_model`` gives the latest
register as the maximum path and the earliest SRAM clock pin as the minimum
path, and a top built with OpenROAD balances its flops to the maximum path
(``scripts/clock_pins.tcl``, ``scripts/top_balance.tcl``). The balanced
tree keeps the mean and the minimum paths within 4.1 ps of release 1.2's
and brings the maximum paths 54.4 ps (SS) and 28.6 ps (FF) earlier, since
its skew fell on the late side. The maximum paths come back only when every
register is later: a root delay after balancing, with the SRAMs re-tapped
to a larger lead (``CLOCK_ROOT_DELAY``, attempt 3b), held them within
3.7 ps and signed off, but moved the mean and the port arcs about 50 ps
later, took the ``rst_n`` bound from 54.4 to 5.5 ps and left the minimum
paths at SS 33.7 ps over. We keep the balanced tree, whose port arcs move
least for a top that keeps its own tree, and leave P7 open for a decision
on which figure a top balances to (``runs/clock_paths_p7.rst``).
