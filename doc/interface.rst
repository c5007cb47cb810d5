Hayange-DPP interface
=====================

Hayange-DPP sits in one binning pipeline between the tiler and the
parameter-buffer writer. It takes one 176-bit word a cycle from the tiler,
keeps the best four occluders of each local bin during the build pass, turns
them into a 4 x 4 map of block depths per bin during the raster pass, and
returns one 32-bit verdict for every pair of the test pass. Everything seen
at the ports and the registers behind them is specified here. The plan
(``plan.rst``) gives the internal pipeline that produces it.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

================= === ===== ===== ====================================================
Port              Dir Width Edge  Description
================= === ===== ===== ====================================================
``clk``           in  1     south 850 MHz functional, 100 MHz in scan shift
``rst_n``         in  1     south Active-low reset, asynchronous to ``clk``
``tiler_valid``   in  1     west  A word is offered on ``tiler_data``
``tiler_ready``   out 1     west  The block takes the word at this edge
``tiler_data``    in  176   west  Pair or configuration packet
``verdict_valid`` out 1     east  A verdict is offered on ``verdict_data``
``verdict_ready`` in  1     east  The writer takes the verdict at this edge
``verdict_data``  out 32    east  Verdict word, driven from flops
``scan_en``       in  1     south Scan shift enable, also the clock gates' test enable
``scan_in``       in  8     south One input per scan chain
``scan_out``      out 8     south One output per scan chain
================= === ===== ===== ====================================================

``clk`` may stop, high or low, for any time, and the block keeps its state.

Both streams use valid/ready. A transfer happens at a rising edge at which
valid and ready are both high. ``tiler_ready`` and ``verdict_valid`` are
registered and do not depend combinationally on any input. The sender may
raise valid at any time and must hold the word until it is taken. The
block never withdraws ``verdict_valid`` or changes ``verdict_data`` before
the verdict is taken, except at reset.

Stream word
-----------

============ ==========================================================
Bits         Field
============ ==========================================================
15:0         vertex 0 x, unsigned 12.4 pixels
31:16        vertex 0 y, unsigned 12.4 pixels
47:32        vertex 0 z, 16-bit unorm (0 is near)
63:48        vertex 1 x
79:64        vertex 1 y
95:80        vertex 1 z
111:96       vertex 2 x
127:112      vertex 2 y
143:128      vertex 2 z
152:144      bin index, local to this pipeline
168:153      primitive ID
169          CONFIG: the word is a configuration packet
170          DEPTH_WRITE: the primitive writes depth
171          DEPTH_TEST: the primitive is depth tested and may be culled
172          DISCARD: the shader can discard fragments
175:173      reserved, zero
============ ==========================================================

A word with CONFIG low is a pair. Coordinates outside 0 to 4095.9375 pixels
do not occur on the stream. Reserved bits are ignored.

Configuration packets
---------------------

A word with CONFIG high is a configuration packet. Bits 3:0 hold the opcode.
All bits of 168:0 not listed below are reserved, written as zero and ignored.
Bits 175:170 of a packet are ignored.

======= ============= ============================================================
Opcode  Name          Fields
======= ============= ============================================================
1       BUILD_BEGIN   bin count in bits 13:4 (1 to 512), local bins per row W in
                      bits 19:14 (1 to 32), checkerboard phase in bit 20
2       BUILD_END     none
3       TEST_BEGIN    none
4       TEST_END      none
others  unknown       none; the packet is ignored
======= ============= ============================================================

A BUILD_BEGIN whose bin count is 0 or above 512, or whose W is 0 or above 32,
is ignored like an unknown opcode.

``tiler_ready`` falls in the cycle after any packet is accepted and stays low
until the packet has taken effect. The next word can be taken at the fourth
edge after a packet's accept when no pair is ahead of it in the pipeline, and
by the eighth behind pairs. CLEAR and the raster pass add their own length to
this, and in TEST the count of outstanding pairs can hold ``tiler_ready`` low
longer. No word is accepted behind a packet that has not taken effect. A
packet takes effect once every word accepted ahead of it has left the
pipeline, including its trailing score-bank and occluder writes and the
computation of its verdict. Verdicts already computed may still
wait in the verdict FIFO at that point. They are delivered in order whatever
the pass.

Passes
------

The block is in one of five states: IDLE, CLEAR, BUILD, RASTER and TEST. Reset
enters IDLE. A packet's effect depends on the state in which it takes effect:

=============== ================== ================== ==================
Packet          IDLE               BUILD              TEST
=============== ================== ================== ==================
BUILD_BEGIN     CLEAR, then BUILD  CLEAR, then BUILD  CLEAR, then BUILD
BUILD_END       ignored            RASTER, then IDLE  ignored
TEST_BEGIN      TEST               TEST               TEST
TEST_END        ignored            ignored            IDLE
unknown         ignored            ignored            ignored
=============== ================== ================== ==================

CLEAR and RASTER hold ``tiler_ready`` low for their whole length, so no packet
takes effect in them.

BUILD_BEGIN stores the bin count, W and the phase, clears the map-valid flag,
and writes zeros to every score word in 128 cycles on top of the packet's own
hold. It then enters BUILD.

In BUILD, a pair with DEPTH_WRITE set, DISCARD clear and a bin below the bin
count is scored and offered to its bin's ranked list. Every other pair is
dropped. No verdict is returned. A pair whose shader can discard fragments may
leave holes in the depth it writes, and must never become an occluder. DISCARD
does not change the test pass, where such a pair is tested and can be culled
like any other.

The frozen database predates the DISCARD rule. Its scorer ignores DISCARD
(bit 172 is unread there) and offers every depth-writing pair below the bin
count, including those with DISCARD set.

BUILD_END runs the raster pass over bins 0 to count - 1 and then enters IDLE.
The raster pass takes 64 / ``RASTER_WIDTH`` cycles per bin plus a latency of
at most 16 cycles, on top of the packet's own hold. It ends when the last
depth word has been written, and only then is map-valid set.

In TEST, every pair is accepted, tested and answered by exactly one verdict,
in stream order. In IDLE, pairs are accepted and dropped without a verdict.

The map-valid flag is cleared by reset and by BUILD_BEGIN and set at the end
of the raster pass. A TEST_BEGIN after a BUILD without its BUILD_END therefore
tests against no map, and nothing is culled.

Bin geometry
------------

Local bin ``i`` lies in local row ``r = floor(i / W)`` and local column
``c = i - r * W``. Its global bin column is ``2c + ((r + phase) & 1)`` and its
global row is ``r``. The bin's origin is 64 pixels times each of these, and the
bin covers 64 x 64 pixels from its origin.

The tiler numbers bins by this formula, so a row whose last global column lies
off the panel leaves its last local index unused. The bin count is W times the
number of local rows for a whole panel. The block takes any count from 1 to
512, a multiple of W or not. A 1080 x 2400 panel has 17 global bins per row
and 38 rows, so W = 9 and the count is 342. Local bins 17, 35, and so on to
341 lie off the panel in the rows that start on an odd column and are never
sent.

A bin is divided into 16 blocks of 16 x 16 pixels. Block (bx, by) covers
pixels ``[x0 + 16 bx, x0 + 16 bx + 16)`` by ``[y0 + 16 by, y0 + 16 by + 16)``,
where (x0, y0) is the bin origin, bx is the block column and by the block row.
Its index in the depth map is ``4 by + bx``.

A bin whose global row is 64 or above has its origin beyond the coordinate
range. Nothing can cover its blocks and no pair can touch them, so its depths
stay at 0xFFFF and no pair is culled in it.

Scores and ranked lists
-----------------------

For a pair with vertices (x0, y0, z0), (x1, y1, z1) and (x2, y2, z2), in the
raw 12.4 units of the stream:

* doubled area ``A2 = |(x1 - x0)(y2 - y0) - (x2 - x0)(y1 - y0)|``, exact;
* area ``A = min(A2 >> 9, 4096)``, in whole pixels, clamped to a bin's area;
* farthest depth ``zfar = max(z0, z1, z2)`` and nearness ``0xFFFF - zfar``;
* score ``(A * nearness) >> 12``, 16 bits.

A score of zero never enters a list, so degenerate and far-plane pairs never
become occluders. Each bin keeps four slots, each with a score (zero when
empty) and an occluder record. A pair offered to a bin replaces the slot with
the lowest score if its own score is strictly greater. When several slots
share the lowest score, the lowest slot index is replaced. The record keeps
the three (x, y) pairs and zfar.

Pairs are offered in stream order, one per cycle, including back-to-back
pairs to one bin. The result is exactly that of offering them one at a time.

Raster
------

For each valid slot of a bin the three edges are ``e0`` from vertex 0 to 1,
``e1`` from 1 to 2 and ``e2`` from 2 to 0. For an edge from (xa, ya) to
(xb, yb), ``E(x, y) = (x - xa)(yb - ya) - (y - ya)(xb - xa)`` in 12.4 units,
evaluated exactly. Let ``S = (x1 - x0)(y2 - y0) - (x2 - x0)(y1 - y0)``. A point
is inside or on the triangle when ``E <= 0`` on all three edges for ``S > 0``,
or ``E >= 0`` on all three for ``S < 0``. A slot with ``S = 0`` covers nothing.

A block is covered when its four corners, the points at ``(x0 + 16 bx, y0 + 16
by)`` for bx and by from 0 to 4 (in pixels), are inside or on the triangle. The
block's depth is the smallest zfar of the valid slots that cover it, or 0xFFFF
if none does.

Test and verdict
----------------

For a pair, ``znear = min(z0, z1, z2)`` and the bounding box is ``[xmin, xmax]``
by ``[ymin, ymax]`` of its vertices, in 12.4 units, with both ends closed. It
touches block (bx, by) when ``xmin < 256 (4 gx + bx + 1)`` and
``xmax >= 256 (4 gx + bx)``, and likewise in y with the global row, where gx
is the bin's global column. The pair is culled exactly when all of the
following hold:

* DEPTH_TEST is set;
* map-valid is set;
* its bin is below the bin count;
* its bounding box touches at least one block of the bin;
* ``znear`` is strictly greater than the stored depth of every touched block.

The verdict word:

======= ==========================
Bits    Field
======= ==========================
31:16   primitive ID
15:7    bin index
6       cull
5:0     reserved, zero
======= ==========================

Without backpressure, the verdict of a pair accepted at edge ``n`` is first
presented at edge ``n + 5``, that is, ``verdict_valid`` is high with the
verdict from edge ``n + 4`` onwards and the verdict can be taken at edge
``n + 5``. The bound is 7 cycles. Under backpressure a verdict is presented
from the edge at which the one ahead is taken, or from edge ``n + 4`` if that
is later.

Flow control
------------

In TEST, the block counts pairs accepted whose verdicts have not yet been
taken, including those in its pipeline and in the verdict FIFO. It never lets
this count exceed seven, which is the depth of the writer's delay line. With
``verdict_ready`` held high, the count never reaches seven and the test pass
takes one pair every cycle. A taken verdict frees its place in time for a pair
accepted two edges later, so a writer that takes a verdict every cycle never
slows the tiler.

The build pass also takes one pair every cycle, including back-to-back pairs
to one bin. Outside packets, CLEAR and RASTER, ``tiler_ready`` is high in IDLE
and BUILD, and in TEST whenever the count allows.

Where requests meet
-------------------

======================================= ===========================================
Case                                    Outcome
======================================= ===========================================
Back-to-back pairs to one bin           Each pair sees the list as left by every
                                        pair ahead of it, exactly as if offered
                                        one at a time.
Score read and write of one word in one The read is never used. The pipeline
cycle                                   forwards the word being written, and the
                                        newest of the two pairs ahead wins.
Record write against a raster read      Cannot meet. The raster starts only after
                                        the last record write has completed.
Depth write against a test read         Cannot meet. Map-valid is set, and TEST
                                        can be entered, only after the last depth
                                        write.
Packet behind pairs in flight           Takes effect after they have left the
                                        pipeline. It never overtakes a word.
Verdict backpressure against new pairs  ``tiler_ready`` falls when seven accepted
                                        pairs would lack a taken verdict.
Reset in mid-transfer                   No transfer completes while the block is
                                        in reset. Words accepted up to and
                                        including the edge at which it enters
                                        reset are lost and get no verdict.
======================================= ===========================================

Reset
-----

``rst_n`` passes through a two-flop synchronizer, so the block enters reset at
the second rising edge after the pin falls and leaves it at the second rising
edge after the pin rises. While the synchronized reset is active:

* ``tiler_ready`` and ``verdict_valid`` are low, so no transfer completes on
  either port;
* every clock gate is forced on, so every reset register is clocked;
* the state returns to IDLE, map-valid is cleared, the verdict FIFO and the
  count of outstanding pairs are emptied, and every pipeline stage is made
  empty.

A transfer at the edge at which the block enters reset still completes. A word
taken there is lost with the others, and a verdict taken there is delivered.

From power-up, ``tiler_ready`` and ``verdict_valid`` are undefined until the
block first enters reset. The tiler and the writer must hold ``tiler_valid``
and ``verdict_ready`` low up to and including the second edge with ``rst_n``
low.

``rst_n`` must stay low for at least 4 rising edges of ``clk``. This covers
the two synchronizer stages, the clock-gate latch and one clearing edge.
There is no minimum time between two resets.
``tiler_ready`` rises no later than the second edge after the block leaves
reset, and a word offered in the first cycle after that is taken normally.
The score banks, occluder records and block depths are not cleared by reset.
BUILD_BEGIN clears the scores, the raster pass rewrites the depths of every
bin below the count, and map-valid guards the rest.

Configuration after reset is bin count 0, W = 1 and phase 0, so every pair of a
TEST without a prior BUILD is answered with cull 0.

Scan
----

With ``scan_en`` high, every register of the block shifts on eight chains from
``scan_in`` to ``scan_out`` at up to 100 MHz, and every clock gate is open.
Shifting changes the macros' contents and the register state, which is
harmless because the block is reset before functional use. Chains invert,
since the kit's scan flops have only an inverted output.
