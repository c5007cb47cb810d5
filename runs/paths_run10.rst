Worst paths of run 10
=====================

Sign-off's own reports of the frozen database (``hayange_dpp``) in run 10,
commit 66734a1, func mode, extracted parasitics, 5% derates (10% on the
macros). Only the path ends and the slack lines are kept; the full reports
are in the sign-off run's ``timing/func/CORNER/`` folder.

Setup at SS, func mode (worst of 6 paths in the report):

.. code-block:: text

   Startpoint: u_raster.gen_edge[2].center_high[19]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.corner_row[19]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
                                           1.4628   data arrival time
                                -0.0350    1.4825   clock uncertainty
                                 0.0175    1.5000   clock reconvergence pessimism
                                -0.0243    1.4757   library setup time
                                           1.4757   data required time
                                          -1.4628   data arrival time
                                           0.0129   slack (MET)

Hold at SS, func mode (worst of 5 paths in the report):

.. code-block:: text

   Startpoint: u_raster.edge_carry[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.gen_edge[2].center_high[22]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
                                           0.4187   data arrival time
                                 0.0080    0.4141   clock uncertainty
                                -0.0175    0.3966   clock reconvergence pessimism
                                 0.0070    0.4036   library hold time
                                           0.4036   data required time
                                          -0.4187   data arrival time
                                           0.0151   slack (MET)

Setup at FF, func mode (worst of 6 paths in the report):

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset_sync.meta_n$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
                                           0.2392   data arrival time
                                -0.0125    0.4875   library setup time
                                           0.4875   data required time
                                          -0.2392   data arrival time
                                           0.2484   slack (MET)

Hold at FF, func mode (worst of 5 paths in the report):

.. code-block:: text

   Startpoint: u_raster.column_step[114]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.gen_edge[1].center_high[18]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
                                           0.2373   data arrival time
                                 0.0080    0.2326   clock uncertainty
                                -0.0088    0.2238   clock reconvergence pessimism
                                 0.0052    0.2290   library hold time
                                           0.2290   data required time
                                          -0.2373   data arrival time
                                           0.0083   slack (MET)

The same four checks on the ECO database (``hayange_dpp_eco``):

Setup at SS, func mode (worst of 6 paths in the report):

.. code-block:: text

   Startpoint: depth_read_bin[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_tester.stage1_row[8]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
                                           1.4850   data arrival time
                                -0.0350    1.4859   clock uncertainty
                                 0.0328    1.5187   clock reconvergence pessimism
                                -0.0227    1.4960   library setup time
                                           1.4960   data required time
                                          -1.4850   data arrival time
                                           0.0110   slack (MET)

Hold at SS, func mode (worst of 5 paths in the report):

.. code-block:: text

   Startpoint: u_raster.edge_carry[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.gen_edge[2].center_high[22]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
                                           0.4187   data arrival time
                                 0.0080    0.4141   clock uncertainty
                                -0.0175    0.3966   clock reconvergence pessimism
                                 0.0070    0.4036   library hold time
                                           0.4036   data required time
                                          -0.4187   data arrival time
                                           0.0151   slack (MET)

Setup at FF, func mode (worst of 6 paths in the report):

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset_sync.meta_n$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
                                           0.2385   data arrival time
                                -0.0125    0.4875   library setup time
                                           0.4875   data required time
                                          -0.2385   data arrival time
                                           0.2491   slack (MET)

Hold at FF, func mode (worst of 5 paths in the report):

.. code-block:: text

   Startpoint: u_raster.column_step[114]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.gen_edge[1].center_high[18]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
                                           0.2373   data arrival time
                                 0.0080    0.2326   clock uncertainty
                                -0.0088    0.2238   clock reconvergence pessimism
                                 0.0052    0.2290   library hold time
                                           0.2290   data required time
                                          -0.2373   data arrival time
                                           0.0083   slack (MET)

