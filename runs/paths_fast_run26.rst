Worst setup path of the 1 GHz grade, release 1.3 candidate (run 26)
===================================================================

The worst SS setup path of ``hayange_dpp_fast`` in run 26, func mode at
1000 ps, with every cell and net of its data path. It was written by
``scripts/worst_path.tcl`` on ``build/fast/flow/7_fix.odb`` with the SS
parasitics and the effective constraints of run 26's sign-off run, so its
slack equals sign-off's (+11.8 ps). Times are in ns and capacitances in fF.

It is the raster's edge setup stage, from the bin step counter to the
vertical setup subtract, the path that set release 1.1's worst slack. The
edge setup cones are mapped by the area script (``ABC_AREA_SCOPE``), and
the subtract is a prefix of AO21 cells. It is launched at 382.4 ps from the
ungated group of ``bin_step`` and captured at 344.3 ps (early) under the
raster's setup gate, so the tree costs it 38.1 ps, of which 14.0 ps come
back as common path credit. In release 1.2 the same group was held 15 ps
ahead of the mean for this path (``GROUP_LEAD``), and the balanced tree
holds every group at the mean. Run 17's worst path was the raster's product
stage at +25.3 ps (``paths_fast.rst``).

.. code-block:: text

   Startpoint: u_raster.bin_step[1]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.setup_y_delta[0][49]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.3824    0.3824   clock network delay (propagated)
                       0.0116    0.0000    0.3824 ^ u_raster.bin_step[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    6.8494    0.0787    0.0933    0.4757 v u_raster.bin_step[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                                                    _00282_ (net)
                       0.0787    0.0004    0.4761 v place6751/A (BUFx5_ASAP7_75t_L)
       20   27.3535    0.0636    0.0614    0.5375 v place6751/Y (BUFx5_ASAP7_75t_L)
                                                    net6751 (net)
                       0.0838    0.0191    0.5566 v place6749/A (BUFx5_ASAP7_75t_L)
       44   29.9532    0.0679    0.0664    0.6230 v place6749/Y (BUFx5_ASAP7_75t_L)
                                                    net6749 (net)
                       0.0897    0.0209    0.6439 v _52711_/B (AO21x1_ASAP7_75t_L)
        1    1.2342    0.0190    0.0401    0.6841 v _52711_/Y (AO21x1_ASAP7_75t_L)
                                                    _01251_ (net)
                       0.0190    0.0002    0.6843 v _52712_/B (AO21x1_ASAP7_75t_L)
        1   15.1861    0.1464    0.0769    0.7612 v _52712_/Y (AO21x1_ASAP7_75t_L)
                                                    _01252_ (net)
                       0.1526    0.0173    0.7785 v _52713_/B (NAND2x1_ASAP7_75t_L)
        2   11.3795    0.1716    0.1093    0.8878 ^ _52713_/Y (NAND2x1_ASAP7_75t_L)
                                                    _01253_ (net)
                       0.1771    0.0174    0.9051 ^ _52714_/A (INVx1_ASAP7_75t_L)
        3    3.9543    0.0762    0.0514    0.9565 v _52714_/Y (INVx1_ASAP7_75t_L)
                                                    _01254_ (net)
                       0.0762    0.0012    0.9577 v _52716_/B (NOR2x1_ASAP7_75t_L)
        3    7.2944    0.1005    0.0622    1.0199 ^ _52716_/Y (NOR2x1_ASAP7_75t_L)
                                                    _01256_ (net)
                       0.1006    0.0014    1.0213 ^ _52717_/A (INVx1_ASAP7_75t_L)
        2    1.0913    0.0309    0.0207    1.0420 v _52717_/Y (INVx1_ASAP7_75t_L)
                                                    _01257_ (net)
                       0.0309    0.0000    1.0420 v _52718_/B (AND2x2_ASAP7_75t_L)
        3   10.6265    0.0564    0.0463    1.0883 v _52718_/Y (AND2x2_ASAP7_75t_L)
                                                    _01258_ (net)
                       0.0635    0.0110    1.0993 v _52719_/B (NAND2x1_ASAP7_75t_L)
        1    0.6375    0.0258    0.0220    1.1213 ^ _52719_/Y (NAND2x1_ASAP7_75t_L)
                                                    _01259_ (net)
                       0.0258    0.0000    1.1214 ^ _52720_/A (INVx1_ASAP7_75t_L)
        2    1.1490    0.0165    0.0137    1.1350 v _52720_/Y (INVx1_ASAP7_75t_L)
                                                    _01260_ (net)
                       0.0165    0.0001    1.1352 v _52732_/B2 (AO221x1_ASAP7_75t_L)
        1    1.2704    0.0224    0.0384    1.1736 v _52732_/Y (AO221x1_ASAP7_75t_L)
                                                    _01272_ (net)
                       0.0224    0.0001    1.1737 v _52733_/B (AOI21x1_ASAP7_75t_L)
        1    1.0196    0.0238    0.0183    1.1920 ^ _52733_/Y (AOI21x1_ASAP7_75t_L)
                                                    _01273_ (net)
                       0.0238    0.0001    1.1921 ^ _52734_/B (NAND2x1_ASAP7_75t_L)
        1    5.2902    0.0473    0.0281    1.2202 v _52734_/Y (NAND2x1_ASAP7_75t_L)
                                                    _01274_ (net)
                       0.0475    0.0020    1.2222 v _52741_/A (XOR2x2_ASAP7_75t_L)
        1    4.5981    0.0369    0.0571    1.2792 ^ _52741_/Y (XOR2x2_ASAP7_75t_L)
                                                    _00106_ (net)
                       0.0374    0.0026    1.2818 ^ u_raster.setup_y_delta[0][49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.2818   data arrival time

                                 1.0000    1.0000   clock clk (rise edge)
                                 0.3443    1.3443   clock network delay (propagated)
                                -0.0350    1.3093   clock uncertainty
                                 0.0140    1.3233   clock reconvergence pessimism
                                           1.3233 ^ u_raster.setup_y_delta[0][49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0296    1.2936   library setup time
                                           1.2936   data required time
   -------------------------------------------------------------------------------------
                                           1.2936   data required time
                                          -1.2818   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0118   slack (MET)
