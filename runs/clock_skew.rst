Register clock skew at the clock tree stage
===========================================

In run 8 the register skew was 93.9 ps at SS and 61.1 ps at FF on the
extracted database, against 69.5 and 49.1 ps in run 7. The difference is the
leaf buffer that run 8 added after the tree for the one register group more
than 50 µm from its clock buffer. It cured the clock slew miss at those
registers (60.7 ps at TT in run 7, 49.2 ps in run 8), but it clocked them a
buffer later than the rest.

Cause
-----

The group is the verdict queue control: ``queue_read``, ``queue_write``,
``queue_count`` and ``head_valid``, ten ungated flops within 12 µm of each
other at x = 217 to 229 µm. They sit where their logic is, between the queue
data flops (x = 220 to 247 µm) and the verdict ports on the east edge
(x = 272.5 µm), beside the queue's own clock gate. Moving them would only
lengthen their paths, so placement was left as it is.

The tree builder splits ``clk`` into a top-level tree for the 21 clock gates
and a register tree (``clk_regs``) for the 127 ungated flops. Of these, 117
lie west of x = 150 µm, most of them around x = 50 µm. The register tree is
an H-tree of four levels with evenly filled groups (64, 32, 16 and 8 sinks),
and each branch point can move from its parent only by that level's segment
length. The verdict flops shared their upper groups with flops around
x = 100 to 125 µm. Their leaf (``clkbuf_4_2_0_clk_regs``) and its sibling
were both placed at x = 144.7 µm, 28 µm east of their parent, and the leaf
drove eight of the queue flops from 79 µm away. The builder's log shows no
sink clustering on this tree (``Leaf buffers 0``), whatever the sink
clustering options, while every gated net of more than 200 sinks gets it.

Fix
---

We tried the tree builder's own options on the run 8 placement, building the
tree alone, before the SRAM clocks and repair. None of them reached the
register tree without harming the gated trees:

.. list-table::
   :header-rows: 1

   * - Options added to ``-sink_clustering_enable``
     - Farthest group from its buffer
     - Worst register clock slew, SS
   * - none (the tree without the leaf buffer)
     - 79.2 µm, verdict queue control
     - 83.8 ps
   * - ``-sink_clustering_size 10 -sink_clustering_max_diameter 50``, ``-sink_clustering_levels`` 1, or 2 with size 5 and diameter 40, ``-balance_levels``
     - 79.2 µm, unchanged
     - 83.8 ps
   * - ``-sink_clustering_size 4 -sink_clustering_max_diameter 30``
     - 99.7 µm, one ``bin_clk`` flop
     - 111.1 ps
   * - ``-clustering_unbalance_ratio`` 0.1, 0.2
     - 41.5, 53.7 µm
     - 141.3, 110.0 ps
   * - ``-clustering_unbalance_ratio`` 0.5, ``-clustering_exponent`` 2
     - 63.3, 91.4 µm
     - 138.2, 122.6 ps
   * - ``-num_static_layers`` 1, 2, 4
     - 101.5 to 198.7 µm
     - 166.6 to 410.0 ps

The clock tree stage (``flow/cts.tcl``) now takes the outlying ungated flops
off the register tree before the tree is built. Flops more than 100 µm from
the centre of all ungated flops are grouped by place (within 30 µm), and each
group gets a BUFx6f at its centre on ``clk``. The builder treats the buffer
as it treats a clock gate: it hangs it on the top-level tree, which already
runs to the verdict queue's gate beside it, and builds a small tree under
it. Two groups are taken in run 8's placement, the ten verdict queue control
flops and the two ``u_raster.bin_step`` flops at (128, 130) µm, which had
the worst clock slew once the leaf buffer was in. The leaf buffer is gone.

The register tree then covers x = 37 to 124 µm, and no register group lies
more than 41 µm from its buffer. The stage now stops with an error if any
register group is more than 50 µm from the buffer that drives it.

Note that the threshold of 100 µm falls between ``u_reset_sync.meta_n``
(92 µm) and the ``bin_step`` flops (103 µm). A threshold of 65 µm, which
also takes ``meta_n`` and ``u_depth_store.read_half``, gave 67.7 and
49.1 ps of skew and 11.3 ps of hold at FF after the stage. Taking the
verdict, ``bin_step`` and ``meta_n`` groups with the gates clustered within
50 µm (``-macro_clustering_size 4 -macro_clustering_max_diameter 50``) left
a register group 50.5 µm from its leaf in the tree alone (79.4 ps of slew
at SS). The set of groups matters, and a new placement can need another.
The distance check is there to stop the flow in that case.
The gate clustering with our two groups gave 61.9 and 52.8 ps of skew after
the stage, worse at FF than run 8, so the builder's defaults were kept. That
run first stopped in the walk over the tree taps on a dummy load, a buffer
with no output net, and the walk now skips such buffers.

Result
------

Both columns are the stage's own figures on the placement estimate of run
8's scan database, from ``reports/5_cts_clock.rpt``, ``5_cts_summary.rpt``
and the stage log. Slew is the worst register clock pin. The TT slew was
read in a separate session with the kit's TT Liberty files, since the flow
has only SS and FF. Clock buffers are those reachable from ``clk``, the SRAM
clock buffers included and the unconnected dummy loads not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 tree (leaf buffer)
     - Outlying groups before the tree
   * - Register skew at SS, FF
     - 85.7, 51.2 ps
     - 72.8, 43.8 ps
   * - Insertion delay at SS (mean)
     - 409.4 to 495.2 ps (449.7)
     - 397.9 to 470.7 ps (437.2)
   * - Insertion delay at FF (mean)
     - 224.8 to 276.1 ps (250.2)
     - 223.7 to 267.5 ps (246.6)
   * - Skew at SS from the tree alone, before the SRAM clocks
     - 58.0 ps
     - 40.4 ps
   * - Verdict queue control against the mean, SS and FF
     - +45.1, +25.5 ps
     - +6.7, +5.9 ps
   * - Worst register clock slew, SS, FF, TT
     - 60.7, 47.9, 51.7 ps
     - 53.6, 47.8, 48.3 ps
   * - Least SRAM clock lead at FF (SS)
     - 61.4 ps (100.3 ps)
     - 62.4 ps (100.6 ps)
   * - Setup WNS at SS, FF after repair
     - -2.5, +219.3 ps
     - +4.0, +221.5 ps
   * - Hold WNS at SS, FF after repair
     - +19.2, +15.0 ps
     - +16.2, +15.0 ps
   * - Clock buffers (dummy loads)
     - 500 (4)
     - 511 (2)
   * - Cells, cell area
     - 40,113, 5,298.3 µm²
     - 40,164, 5,304.9 µm²

The worst slew is now on gated leaves (``u_raster.write_final`` at SS,
``record[111]`` at FF and TT), with the farthest group 40.9 µm from its
buffer. The setup miss of run 8's stage was at ``u_reset_sync.meta_n/D``.

Nearly half of the remaining skew comes from the SRAM clock buffers. The tree
alone spans 40.4 ps at SS, and hanging the 20 SRAM buffers on its taps (15
rounds) moves the register mean from 410.8 to 437.2 ps and the span to
72.8 ps. The latest registers are then under the ``u_control`` packet gate
and the ``u_rank`` second gate (470 ps), the earliest under the raster setup
and bin gates (398 ps). We have not changed the SRAM tap choice.

What was run
------------

- The stage of run 8 was run again in a build folder of our own on copies of
  run 8's synthesis, floorplan, grid, placement and scan databases. It gave
  the same stage summary as run 8, which is the first column.
- The tree builder options above were tried in separate sessions on the
  same scan database, building the tree alone.
- The new stage ran twice with the same code, comments aside. It ran once
  directly with ``openroad`` on run 8's scan database, and once through
  ``make cts``, which first rebuilt the grid, placement and scan stages
  because ``flow/pdn.tcl`` had changed in the working tree since the copy.
  Both gave the same clock report and stage summary.
- The distance check was run by itself on the tree built without the leaf
  buffer and stopped with exit status 1:

  .. code-block:: text

     Error: register groups more than 50 um from their clock buffer:
     clknet_4_2_0_clk_regs, 8 registers 79.2 um from clkbuf_4_2_0_clk_regs

  It passed on run 8's tree (363 clock nets) and inside the new stage.

Not run: routing, the hold fix, the GDS and sign-off. The routed skew, the
extracted clock slew at TT and sign-off's check of port registers against
the mean arrival are therefore not known for the new tree. The verdict
queue control flops, which drive ``verdict_valid``, are within 7 ps of the
mean on the placement estimate.
