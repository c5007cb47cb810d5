Raster slot select at placement
===============================

The first placement of the full RTL missed the period in the raster's first
slot stage:

.. code-block:: text

   worst setup slack -268.9 ps
   total negative setup slack -20061.8 ps
   setup violating endpoints 260
      -268.9  u_raster.slot[0]$_SDFFE_PP0P_/QN   u_raster.edge_b[0][33]$_DFF_P_/D

The path started at the two slot-select bits, which chose one of the four
112-bit records. Each bit drove about 450 loads through six levels of
buffers (about 210 ps) before the 4:1 selection and the 17-bit differences.
The select came from a counter register with an enable, so its fanout tree
sat on the critical path of every coordinate.

The raster was rewritten so that the select is decoded from the bin step
register and the 17-bit differences against the bin centre are the only
logic after it. The products now register as two partial products split at
bit 9 of the delta.

=========================== ============ ==========
Figure                      Run 1        Run 2
=========================== ============ ==========
Worst setup slack           -268.9 ps    +87.6 ps
Total negative slack        -20,061.8 ps 0
Violating endpoints         260          0
=========================== ============ ==========

Run 2 still showed ``u_raster.bin_step[0]`` with a fanout of about 150 and
about 240 ps of buffers at the head of the worst path. The later raster
(run 3) keeps that path at +58.9 ps. Hold, routing and the clock tree were
not judged in either run.
