Hayange-DPP plan
================

Hayange-DPP is the occluder depth pre-pass of one binning pipeline. It is one
flat ASAP7 block clocked at 850 MHz (1176 ps) at the slow corner, with about
50,000 cells and twenty SRAM macros. This note is the specification of its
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

The raster reads a bin's four occluder words (one per slot, 512 bits from the
bin's half) and its score word at one edge and registers them at the next. It
then takes one slot a cycle through three stages:

#. slot select and edge setup: the six coordinate differences and the three
   edge functions at the bin origin as six 17 x 17 products, carry-save;
#. carry-propagate adds of the three edge values and the orientation sign;
#. the 25 corner signs per edge, coverage of the blocks, and the depth
   minimum, accumulated over the bin's slots.

The corners are reached by adding multiples of the edge steps times 256 (16
pixels in 12.4 units) to the origin values, so no further multiplier is
needed. With ``RASTER_WIDTH`` = 16 all 16 blocks are evaluated each cycle and
a bin takes 4 cycles. With ``RASTER_WIDTH`` = 8 one half of the bin (two block
rows, 15 corners) is evaluated each cycle, each slot passes twice, and a bin
takes 8 cycles. The four depth words of a bin are written once the last slot
of each half has been accumulated. The next bin's read is issued so that its
data arrives as the last slot of the current bin leaves the register.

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

======================= ==================== ===== ===================================================
Group                   Macro                Count Organisation
======================= ==================== ===== ===================================================
Occluder records        ``fakeram_256x128``  8     slot k uses two macros, bin[8] selects the half,
                                                   bin[7:0] the word
Score banks             ``fakeregfile_128x64`` 4   bank bin[8:7], word bin[6:0], slot k in bits
                                                   16k+15:16k
Block depths            ``fakeram_256x64``   8     block row r uses two macros, bin[8] selects the
                                                   half, four 16-bit depths per word
======================= ==================== ===== ===================================================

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

``RASTER_WIDTH`` sets the number of blocks evaluated per raster cycle. It is 16
at plan and may be 8. The figure chosen, and the cell counts that decided it,
are recorded in the README.
