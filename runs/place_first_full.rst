First placement of the committed RTL
====================================

Run 3 placed the RTL of commit 44bca3e with the flow of commit b2ab593. It is
the figure that review row R5 asks for: placed timing at SS with scan flops, clock gates, 5%
derates (10% on the macros) and 35 ps of uncertainty, against a target of no
worse than -59 ps.

.. code-block:: text

   mode func, slow corner, placement parasitics
   worst setup slack 44.5 ps
   total negative setup slack 0.0 ps
   setup violating endpoints 0

       slack  startpoint                                endpoint
        44.5  u_raster.setup_y_delta[0][18]             u_raster.product_y_low[0][49]
        45.7  u_scorer.stage3_zfar[3]                   score[15]
        51.6  u_raster.setup_y_delta[0][3]              u_raster.product_y_low[0][25]
        52.4  depth_read_bin[6]                         u_tester.stage1_row[8]
        54.5  u_raster.setup_x_delta[0][13]             u_raster.product_x_high[0][21]
        57.2  u_raster.gen_edge[2].center_high[19]      u_raster.corner_row[19]
        58.9  u_raster.bin_step[0]                      u_raster.setup_x_delta[0][16]

   mode shift, slow corner, placement parasitics
   worst setup slack 464.5 ps

The worst paths are the ones the budget expects: a 17 x 9 partial product in
the raster (1,069 ps of arrival, about 28 cells), the scorer's 13 x 16 score
product, and the tester's reciprocal product behind the input register.

============================ ===================================
Figure                       Value
============================ ===================================
Cells after placement        41,658 placed, 52,509 with taps
Scan flops                   3,739 (SDFHx1 and x2, LVT)
Clock gates                  21 (ICGx1, RVT)
SLVT share                   0.0% (limit 32%)
Utilization                  0.526 of the core
Run time                     synthesis 163 s, floorplan 9 s,
                             grid 49 s, placement 390 s
Peak memory                  1.57 GB (placement)
============================ ===================================

Not judged here: hold (clocks are ideal), the clock tree, routing, IR drop and
DRC. The scan inputs are still tied low and the chains are not stitched.
