Worst setup paths of run 12
===========================

The worst SS setup path of each level in run 12, func mode, with every cell
and net of its data path and the incremental delay of each pin. They were
written by ``scripts/worst_path.tcl`` on each level's final database, with
the SS parasitics and the effective constraints of that level's sign-off run
(``build/signoff/NAME/parasitics/SS.spef`` and
``timing/func/SS/effective.sdc``), so each slack equals sign-off's. Times
are in ns and capacitances in fF. Sign-off's own reports give five paths
of each group in ``timing/func/SS/setup.rpt`` of each run's folder.

Frozen database (``hayange_dpp``)
---------------------------------

.. code-block:: text

   Startpoint: u_raster.bin_step[0]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.setup_y_delta[0][15]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.4053    0.4053   clock network delay (propagated)
                       0.0298    0.0000    0.4053 ^ u_raster.bin_step[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
        3    4.9366    0.0548    0.0702    0.4755 v u_raster.bin_step[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
                                                    _00981_ (net)
                       0.0548    0.0002    0.4757 v place5411/A (BUFx6f_ASAP7_75t_L)
        5   20.4680    0.0419    0.0357    0.5114 v place5411/Y (BUFx6f_ASAP7_75t_L)
                                                    net5411 (net)
                       0.0905    0.0279    0.5393 v place5403/A (BUFx10_ASAP7_75t_L)
       42   35.8662    0.0485    0.0597    0.5990 v place5403/Y (BUFx10_ASAP7_75t_L)
                                                    net5403 (net)
                       0.0629    0.0142    0.6132 v place5401/A (BUFx10_ASAP7_75t_L)
       61   49.3510    0.0591    0.0563    0.6695 v place5401/Y (BUFx10_ASAP7_75t_L)
                                                    net5401 (net)
                       0.0782    0.0180    0.6874 v _46543_/A (NAND2x1_ASAP7_75t_L)
        1    0.4920    0.0319    0.0281    0.7156 ^ _46543_/Y (NAND2x1_ASAP7_75t_L)
                                                    _11625_ (net)
                       0.0319    0.0000    0.7156 ^ _46544_/B (OA211x2_ASAP7_75t_L)
        1   10.4974    0.0763    0.0602    0.7758 ^ _46544_/Y (OA211x2_ASAP7_75t_L)
                                                    _11626_ (net)
                       0.0779    0.0064    0.7823 ^ _46548_/A (NOR2x1_ASAP7_75t_L)
        1    3.3464    0.0511    0.0407    0.8230 v _46548_/Y (NOR2x1_ASAP7_75t_L)
                                                    _11630_ (net)
                       0.0512    0.0014    0.8244 v place3702/A (BUFx2_ASAP7_75t_L)
        5   15.6077    0.0824    0.0504    0.8748 v place3702/Y (BUFx2_ASAP7_75t_L)
                                                    net3702 (net)
                       0.1037    0.0235    0.8983 v _46566_/B (MAJx2_ASAP7_75t_L)
        2    2.3743    0.0228    0.0590    0.9573 v _46566_/Y (MAJx2_ASAP7_75t_L)
                                                    _11648_ (net)
                       0.0228    0.0003    0.9577 v _46567_/C (MAJx2_ASAP7_75t_L)
        2    2.2969    0.0229    0.0388    0.9964 v _46567_/Y (MAJx2_ASAP7_75t_L)
                                                    _11649_ (net)
                       0.0229    0.0002    0.9967 v _46576_/B (MAJx2_ASAP7_75t_L)
        2    2.2529    0.0220    0.0411    1.0378 v _46576_/Y (MAJx2_ASAP7_75t_L)
                                                    _11658_ (net)
                       0.0220    0.0002    1.0380 v _46577_/C (MAJx2_ASAP7_75t_L)
        2    2.2102    0.0215    0.0383    1.0763 v _46577_/Y (MAJx2_ASAP7_75t_L)
                                                    _11659_ (net)
                       0.0215    0.0004    1.0767 v _46578_/C (MAJx2_ASAP7_75t_L)
        2    2.0675    0.0232    0.0378    1.1145 v _46578_/Y (MAJx2_ASAP7_75t_L)
                                                    _11660_ (net)
                       0.0232    0.0002    1.1147 v _46579_/C (MAJx2_ASAP7_75t_L)
        2    2.0734    0.0236    0.0382    1.1529 v _46579_/Y (MAJx2_ASAP7_75t_L)
                                                    _11661_ (net)
                       0.0236    0.0002    1.1531 v _46580_/C (MAJx2_ASAP7_75t_L)
        2    1.9843    0.0188    0.0380    1.1910 v _46580_/Y (MAJx2_ASAP7_75t_L)
                                                    _11662_ (net)
                       0.0188    0.0002    1.1912 v _46596_/A (MAJx2_ASAP7_75t_L)
        2    2.1797    0.0225    0.0363    1.2275 v _46596_/Y (MAJx2_ASAP7_75t_L)
                                                    _11678_ (net)
                       0.0225    0.0002    1.2277 v _46597_/C (MAJx2_ASAP7_75t_L)
        2    2.1032    0.0199    0.0381    1.2659 v _46597_/Y (MAJx2_ASAP7_75t_L)
                                                    _11679_ (net)
                       0.0199    0.0002    1.2661 v _46598_/C (MAJx2_ASAP7_75t_L)
        2    2.5357    0.0236    0.0388    1.3049 v _46598_/Y (MAJx2_ASAP7_75t_L)
                                                    _11680_ (net)
                       0.0236    0.0005    1.3054 v _46607_/B (MAJx2_ASAP7_75t_L)
        2    2.0410    0.0187    0.0407    1.3460 v _46607_/Y (MAJx2_ASAP7_75t_L)
                                                    _11689_ (net)
                       0.0187    0.0001    1.3462 v _46608_/C (MAJx2_ASAP7_75t_L)
        2    2.4741    0.0252    0.0384    1.3846 v _46608_/Y (MAJx2_ASAP7_75t_L)
                                                    _11690_ (net)
                       0.0253    0.0005    1.3851 v _46609_/C (MAJx2_ASAP7_75t_L)
        2    2.2426    0.0208    0.0391    1.4242 v _46609_/Y (MAJx2_ASAP7_75t_L)
                                                    _11691_ (net)
                       0.0208    0.0003    1.4244 v _46612_/A (XNOR2x2_ASAP7_75t_L)
        1    1.4661    0.0164    0.0373    1.4617 ^ _46612_/Y (XNOR2x2_ASAP7_75t_L)
                                                    _00928_ (net)
                       0.0164    0.0003    1.4621 ^ u_raster.setup_y_delta[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4621   data arrival time

                                 1.1760    1.1760   clock clk (rise edge)
                                 0.3575    1.5335   clock network delay (propagated)
                                -0.0350    1.4985   clock uncertainty
                                 0.0000    1.4985   clock reconvergence pessimism
                                           1.4985 ^ u_raster.setup_y_delta[0][15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0241    1.4744   library setup time
                                           1.4744   data required time
   -------------------------------------------------------------------------------------
                                           1.4744   data required time
                                          -1.4621   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0123   slack (MET)



Discard ECO (``hayange_dpp_eco``)
---------------------------------

.. code-block:: text

   Startpoint: u_raster.bin_step[0]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.setup_y_delta[0][15]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.4052    0.4052   clock network delay (propagated)
                       0.0298    0.0000    0.4052 ^ u_raster.bin_step[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
        3    4.9366    0.0548    0.0702    0.4755 v u_raster.bin_step[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
                                                    _00981_ (net)
                       0.0548    0.0002    0.4757 v place5411/A (BUFx6f_ASAP7_75t_L)
        5   20.4680    0.0419    0.0357    0.5113 v place5411/Y (BUFx6f_ASAP7_75t_L)
                                                    net5411 (net)
                       0.0905    0.0279    0.5393 v place5403/A (BUFx10_ASAP7_75t_L)
       42   35.8662    0.0485    0.0597    0.5989 v place5403/Y (BUFx10_ASAP7_75t_L)
                                                    net5403 (net)
                       0.0629    0.0142    0.6131 v place5401/A (BUFx10_ASAP7_75t_L)
       61   49.3510    0.0591    0.0563    0.6694 v place5401/Y (BUFx10_ASAP7_75t_L)
                                                    net5401 (net)
                       0.0782    0.0180    0.6874 v _46543_/A (NAND2x1_ASAP7_75t_L)
        1    0.4920    0.0319    0.0281    0.7155 ^ _46543_/Y (NAND2x1_ASAP7_75t_L)
                                                    _11625_ (net)
                       0.0319    0.0000    0.7155 ^ _46544_/B (OA211x2_ASAP7_75t_L)
        1   10.4974    0.0763    0.0602    0.7758 ^ _46544_/Y (OA211x2_ASAP7_75t_L)
                                                    _11626_ (net)
                       0.0779    0.0064    0.7822 ^ _46548_/A (NOR2x1_ASAP7_75t_L)
        1    3.3464    0.0511    0.0407    0.8229 v _46548_/Y (NOR2x1_ASAP7_75t_L)
                                                    _11630_ (net)
                       0.0512    0.0014    0.8244 v place3702/A (BUFx2_ASAP7_75t_L)
        5   15.6077    0.0824    0.0504    0.8747 v place3702/Y (BUFx2_ASAP7_75t_L)
                                                    net3702 (net)
                       0.1037    0.0235    0.8982 v _46566_/B (MAJx2_ASAP7_75t_L)
        2    2.3743    0.0228    0.0590    0.9573 v _46566_/Y (MAJx2_ASAP7_75t_L)
                                                    _11648_ (net)
                       0.0228    0.0003    0.9576 v _46567_/C (MAJx2_ASAP7_75t_L)
        2    2.2969    0.0229    0.0388    0.9964 v _46567_/Y (MAJx2_ASAP7_75t_L)
                                                    _11649_ (net)
                       0.0229    0.0002    0.9966 v _46576_/B (MAJx2_ASAP7_75t_L)
        2    2.2529    0.0220    0.0411    1.0377 v _46576_/Y (MAJx2_ASAP7_75t_L)
                                                    _11658_ (net)
                       0.0220    0.0002    1.0379 v _46577_/C (MAJx2_ASAP7_75t_L)
        2    2.2102    0.0215    0.0383    1.0762 v _46577_/Y (MAJx2_ASAP7_75t_L)
                                                    _11659_ (net)
                       0.0215    0.0004    1.0766 v _46578_/C (MAJx2_ASAP7_75t_L)
        2    2.0675    0.0232    0.0378    1.1145 v _46578_/Y (MAJx2_ASAP7_75t_L)
                                                    _11660_ (net)
                       0.0232    0.0002    1.1147 v _46579_/C (MAJx2_ASAP7_75t_L)
        2    2.0734    0.0236    0.0382    1.1528 v _46579_/Y (MAJx2_ASAP7_75t_L)
                                                    _11661_ (net)
                       0.0236    0.0002    1.1530 v _46580_/C (MAJx2_ASAP7_75t_L)
        2    1.9843    0.0188    0.0380    1.1909 v _46580_/Y (MAJx2_ASAP7_75t_L)
                                                    _11662_ (net)
                       0.0188    0.0002    1.1911 v _46596_/A (MAJx2_ASAP7_75t_L)
        2    2.1797    0.0225    0.0363    1.2274 v _46596_/Y (MAJx2_ASAP7_75t_L)
                                                    _11678_ (net)
                       0.0225    0.0002    1.2276 v _46597_/C (MAJx2_ASAP7_75t_L)
        2    2.1032    0.0199    0.0381    1.2658 v _46597_/Y (MAJx2_ASAP7_75t_L)
                                                    _11679_ (net)
                       0.0199    0.0002    1.2660 v _46598_/C (MAJx2_ASAP7_75t_L)
        2    2.5357    0.0236    0.0388    1.3048 v _46598_/Y (MAJx2_ASAP7_75t_L)
                                                    _11680_ (net)
                       0.0236    0.0005    1.3053 v _46607_/B (MAJx2_ASAP7_75t_L)
        2    2.0410    0.0187    0.0407    1.3460 v _46607_/Y (MAJx2_ASAP7_75t_L)
                                                    _11689_ (net)
                       0.0187    0.0001    1.3461 v _46608_/C (MAJx2_ASAP7_75t_L)
        2    2.4741    0.0252    0.0384    1.3845 v _46608_/Y (MAJx2_ASAP7_75t_L)
                                                    _11690_ (net)
                       0.0253    0.0005    1.3850 v _46609_/C (MAJx2_ASAP7_75t_L)
        2    2.2426    0.0208    0.0391    1.4241 v _46609_/Y (MAJx2_ASAP7_75t_L)
                                                    _11691_ (net)
                       0.0208    0.0003    1.4244 v _46612_/A (XNOR2x2_ASAP7_75t_L)
        1    1.4661    0.0164    0.0373    1.4616 ^ _46612_/Y (XNOR2x2_ASAP7_75t_L)
                                                    _00928_ (net)
                       0.0164    0.0003    1.4620 ^ u_raster.setup_y_delta[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4620   data arrival time

                                 1.1760    1.1760   clock clk (rise edge)
                                 0.3575    1.5335   clock network delay (propagated)
                                -0.0350    1.4985   clock uncertainty
                                 0.0000    1.4985   clock reconvergence pessimism
                                           1.4985 ^ u_raster.setup_y_delta[0][15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0241    1.4744   library setup time
                                           1.4744   data required time
   -------------------------------------------------------------------------------------
                                           1.4744   data required time
                                          -1.4620   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0124   slack (MET)



NO_CULL metal ECO (``hayange_dpp_metal_eco``)
---------------------------------------------

.. code-block:: text

   Startpoint: u_raster.bin_step[0]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.setup_y_delta[0][15]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.4052    0.4052   clock network delay (propagated)
                       0.0298    0.0000    0.4052 ^ u_raster.bin_step[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
        3    4.9366    0.0548    0.0702    0.4755 v u_raster.bin_step[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
                                                    _00981_ (net)
                       0.0548    0.0002    0.4757 v place5411/A (BUFx6f_ASAP7_75t_L)
        5   20.4680    0.0419    0.0357    0.5113 v place5411/Y (BUFx6f_ASAP7_75t_L)
                                                    net5411 (net)
                       0.0905    0.0279    0.5393 v place5403/A (BUFx10_ASAP7_75t_L)
       42   35.8662    0.0485    0.0597    0.5989 v place5403/Y (BUFx10_ASAP7_75t_L)
                                                    net5403 (net)
                       0.0629    0.0142    0.6131 v place5401/A (BUFx10_ASAP7_75t_L)
       61   49.3510    0.0591    0.0563    0.6694 v place5401/Y (BUFx10_ASAP7_75t_L)
                                                    net5401 (net)
                       0.0782    0.0180    0.6874 v _46543_/A (NAND2x1_ASAP7_75t_L)
        1    0.4920    0.0319    0.0281    0.7155 ^ _46543_/Y (NAND2x1_ASAP7_75t_L)
                                                    _11625_ (net)
                       0.0319    0.0000    0.7155 ^ _46544_/B (OA211x2_ASAP7_75t_L)
        1   10.4974    0.0763    0.0602    0.7758 ^ _46544_/Y (OA211x2_ASAP7_75t_L)
                                                    _11626_ (net)
                       0.0779    0.0064    0.7822 ^ _46548_/A (NOR2x1_ASAP7_75t_L)
        1    3.3464    0.0511    0.0407    0.8229 v _46548_/Y (NOR2x1_ASAP7_75t_L)
                                                    _11630_ (net)
                       0.0512    0.0014    0.8244 v place3702/A (BUFx2_ASAP7_75t_L)
        5   15.6077    0.0824    0.0504    0.8747 v place3702/Y (BUFx2_ASAP7_75t_L)
                                                    net3702 (net)
                       0.1037    0.0235    0.8982 v _46566_/B (MAJx2_ASAP7_75t_L)
        2    2.3743    0.0228    0.0590    0.9573 v _46566_/Y (MAJx2_ASAP7_75t_L)
                                                    _11648_ (net)
                       0.0228    0.0003    0.9576 v _46567_/C (MAJx2_ASAP7_75t_L)
        2    2.2969    0.0229    0.0388    0.9964 v _46567_/Y (MAJx2_ASAP7_75t_L)
                                                    _11649_ (net)
                       0.0229    0.0002    0.9966 v _46576_/B (MAJx2_ASAP7_75t_L)
        2    2.2529    0.0220    0.0411    1.0377 v _46576_/Y (MAJx2_ASAP7_75t_L)
                                                    _11658_ (net)
                       0.0220    0.0002    1.0379 v _46577_/C (MAJx2_ASAP7_75t_L)
        2    2.2102    0.0215    0.0383    1.0762 v _46577_/Y (MAJx2_ASAP7_75t_L)
                                                    _11659_ (net)
                       0.0215    0.0004    1.0766 v _46578_/C (MAJx2_ASAP7_75t_L)
        2    2.0675    0.0232    0.0378    1.1145 v _46578_/Y (MAJx2_ASAP7_75t_L)
                                                    _11660_ (net)
                       0.0232    0.0002    1.1147 v _46579_/C (MAJx2_ASAP7_75t_L)
        2    2.0734    0.0236    0.0382    1.1528 v _46579_/Y (MAJx2_ASAP7_75t_L)
                                                    _11661_ (net)
                       0.0236    0.0002    1.1530 v _46580_/C (MAJx2_ASAP7_75t_L)
        2    1.9843    0.0188    0.0380    1.1909 v _46580_/Y (MAJx2_ASAP7_75t_L)
                                                    _11662_ (net)
                       0.0188    0.0002    1.1911 v _46596_/A (MAJx2_ASAP7_75t_L)
        2    2.1797    0.0225    0.0363    1.2274 v _46596_/Y (MAJx2_ASAP7_75t_L)
                                                    _11678_ (net)
                       0.0225    0.0002    1.2276 v _46597_/C (MAJx2_ASAP7_75t_L)
        2    2.1032    0.0199    0.0381    1.2658 v _46597_/Y (MAJx2_ASAP7_75t_L)
                                                    _11679_ (net)
                       0.0199    0.0002    1.2660 v _46598_/C (MAJx2_ASAP7_75t_L)
        2    2.5357    0.0236    0.0388    1.3048 v _46598_/Y (MAJx2_ASAP7_75t_L)
                                                    _11680_ (net)
                       0.0236    0.0005    1.3053 v _46607_/B (MAJx2_ASAP7_75t_L)
        2    2.0410    0.0187    0.0407    1.3460 v _46607_/Y (MAJx2_ASAP7_75t_L)
                                                    _11689_ (net)
                       0.0187    0.0001    1.3461 v _46608_/C (MAJx2_ASAP7_75t_L)
        2    2.4741    0.0252    0.0384    1.3845 v _46608_/Y (MAJx2_ASAP7_75t_L)
                                                    _11690_ (net)
                       0.0253    0.0005    1.3850 v _46609_/C (MAJx2_ASAP7_75t_L)
        2    2.2426    0.0208    0.0391    1.4241 v _46609_/Y (MAJx2_ASAP7_75t_L)
                                                    _11691_ (net)
                       0.0208    0.0003    1.4244 v _46612_/A (XNOR2x2_ASAP7_75t_L)
        1    1.4661    0.0164    0.0373    1.4616 ^ _46612_/Y (XNOR2x2_ASAP7_75t_L)
                                                    _00928_ (net)
                       0.0164    0.0003    1.4620 ^ u_raster.setup_y_delta[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4620   data arrival time

                                 1.1760    1.1760   clock clk (rise edge)
                                 0.3575    1.5335   clock network delay (propagated)
                                -0.0350    1.4985   clock uncertainty
                                 0.0000    1.4985   clock reconvergence pessimism
                                           1.4985 ^ u_raster.setup_y_delta[0][15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0241    1.4744   library setup time
                                           1.4744   data required time
   -------------------------------------------------------------------------------------
                                           1.4744   data required time
                                          -1.4620   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0124   slack (MET)



The three paths are the same raster edge-setup path, because neither ECO
touches the raster. Its slack moves by 0.1 ps between the levels.
