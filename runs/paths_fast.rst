Worst setup path of the 1 GHz grade (run 17)
============================================

The worst SS setup path of ``hayange_dpp_fast`` in run 17, func mode at
1000 ps, with every cell and net of its data path and the incremental delay
of each pin. It was written by ``scripts/worst_path.tcl`` on
``build/fast/flow/7_fix.odb`` with the SS parasitics and the effective
constraints of run 17's sign-off run
(``build/signoff/hayange_dpp_fast/parasitics/SS.spef`` and
``timing/func/SS/effective.sdc``), so its slack equals sign-off's
(+25.3 ps). Times are in ns and capacitances in fF.

It is the raster's product stage (``doc/plan.rst``, "Where the 176 ps come
from"): an edge delta times the offset's low half, from ``setup_x_delta``
to ``product_x_low``. It is launched at 393.3 ps under the raster's setup
gate and captured at 360.4 ps under its product-x gate, so the tree's skew
between the two subtrees costs it 32.9 ps; with ideal clocks the same stage
was at +45.1 ps after placement (run 15). The gated subtrees are balanced
by the tree builder, and the grade moves only its ungated groups and the
gates over port registers (``doc/plan.rst``, "Clock tree").

.. code-block:: text

   Startpoint: u_raster.setup_x_delta[0][4]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_raster.product_x_low[0][14]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.3933    0.3933   clock network delay (propagated)
                       0.0190    0.0000    0.3933 ^ u_raster.setup_x_delta[0][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.3849    0.0307    0.0655    0.4587 ^ u_raster.setup_x_delta[0][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                                    _003741_ (net)
                       0.0307    0.0001    0.4589 ^ place7925/A (BUFx3_ASAP7_75t_L)
        3    9.9625    0.0477    0.0382    0.4970 ^ place7925/Y (BUFx3_ASAP7_75t_L)
                                                    net7924 (net)
                       0.0517    0.0077    0.5047 ^ _083007_/A (XNOR2x2_ASAP7_75t_L)
        2    1.3216    0.0160    0.0491    0.5539 v _083007_/Y (XNOR2x2_ASAP7_75t_L)
                                                    _031325_ (net)
                       0.0160    0.0001    0.5540 v _083041_/B (AND2x2_ASAP7_75t_L)
        3    8.3827    0.0441    0.0405    0.5944 v _083041_/Y (AND2x2_ASAP7_75t_L)
                                                    _031359_ (net)
                       0.0441    0.0005    0.5950 v place6510/A (BUFx3_ASAP7_75t_L)
        8   14.4782    0.0494    0.0492    0.6442 v place6510/Y (BUFx3_ASAP7_75t_L)
                                                    net6510 (net)
                       0.0495    0.0017    0.6459 v _085018_/B1 (AO22x1_ASAP7_75t_L)
        1    0.9310    0.0191    0.0420    0.6879 v _085018_/Y (AO22x1_ASAP7_75t_L)
                                                    _033293_ (net)
                       0.0191    0.0001    0.6879 v _085019_/A (XOR2x2_ASAP7_75t_L)
        2    1.3187    0.0180    0.0413    0.7292 ^ _085019_/Y (XOR2x2_ASAP7_75t_L)
                                                    _033294_ (net)
                       0.0180    0.0002    0.7294 ^ _085020_/A (INVx1_ASAP7_75t_L)
        2    1.7804    0.0194    0.0151    0.7445 v _085020_/Y (INVx1_ASAP7_75t_L)
                                                    _033295_ (net)
                       0.0194    0.0002    0.7447 v _085031_/A1 (OAI21x1_ASAP7_75t_L)
        4    4.0573    0.0574    0.0332    0.7779 ^ _085031_/Y (OAI21x1_ASAP7_75t_L)
                                                    _033306_ (net)
                       0.0574    0.0009    0.7787 ^ _085038_/A (INVx2_ASAP7_75t_L)
        2    1.7618    0.0208    0.0147    0.7934 v _085038_/Y (INVx2_ASAP7_75t_L)
                                                    _033313_ (net)
                       0.0208    0.0002    0.7936 v place6039/A (BUFx2_ASAP7_75t_L)
        1    1.1376    0.0112    0.0262    0.8198 v place6039/Y (BUFx2_ASAP7_75t_L)
                                                    net6039 (net)
                       0.0112    0.0001    0.8199 v _085054_/B (AOI21x1_ASAP7_75t_L)
        2    2.0971    0.0330    0.0211    0.8410 ^ _085054_/Y (AOI21x1_ASAP7_75t_L)
                                                    _033329_ (net)
                       0.0330    0.0002    0.8411 ^ _085074_/A2 (OAI21x1_ASAP7_75t_L)
        2    1.5167    0.0292    0.0160    0.8571 v _085074_/Y (OAI21x1_ASAP7_75t_L)
                                                    _033349_ (net)
                       0.0292    0.0002    0.8574 v _085075_/A (INVx1_ASAP7_75t_L)
        1    1.0315    0.0208    0.0164    0.8738 ^ _085075_/Y (INVx1_ASAP7_75t_L)
                                                    _033350_ (net)
                       0.0208    0.0001    0.8739 ^ _085076_/A2 (OAI21x1_ASAP7_75t_L)
        2    2.0378    0.0312    0.0164    0.8902 v _085076_/Y (OAI21x1_ASAP7_75t_L)
                                                    _033351_ (net)
                       0.0312    0.0002    0.8904 v _085077_/B (OAI21x1_ASAP7_75t_L)
        4    9.7585    0.1242    0.0391    0.9295 ^ _085077_/Y (OAI21x1_ASAP7_75t_L)
                                                    _033352_ (net)
                       0.1245    0.0033    0.9328 ^ _085078_/B (OAI21x1_ASAP7_75t_L)
        3    3.4066    0.0568    0.0413    0.9741 v _085078_/Y (OAI21x1_ASAP7_75t_L)
                                                    _033353_ (net)
                       0.0568    0.0002    0.9743 v _085092_/A1 (OAI21x1_ASAP7_75t_L)
        2   10.5768    0.1379    0.0748    1.0491 ^ _085092_/Y (OAI21x1_ASAP7_75t_L)
                                                    _033367_ (net)
                       0.1388    0.0065    1.0556 ^ _085603_/A (XOR2x2_ASAP7_75t_L)
        3    2.2995    0.0222    0.0475    1.1030 v _085603_/Y (XOR2x2_ASAP7_75t_L)
                                                    _033878_ (net)
                       0.0222    0.0002    1.1032 v _085665_/B (AND2x2_ASAP7_75t_L)
        4    4.4591    0.0270    0.0354    1.1386 v _085665_/Y (AND2x2_ASAP7_75t_L)
                                                    _033939_ (net)
                       0.0270    0.0007    1.1392 v _085670_/A (NAND2x1_ASAP7_75t_L)
        2    2.3129    0.0387    0.0285    1.1677 ^ _085670_/Y (NAND2x1_ASAP7_75t_L)
                                                    _033944_ (net)
                       0.0387    0.0002    1.1679 ^ _085812_/A2 (OAI21x1_ASAP7_75t_L)
        4    3.2763    0.0365    0.0238    1.1917 v _085812_/Y (OAI21x1_ASAP7_75t_L)
                                                    _034082_ (net)
                       0.0365    0.0002    1.1920 v _085978_/A1 (AO21x1_ASAP7_75t_L)
        1    0.9265    0.0155    0.0324    1.2244 v _085978_/Y (AO21x1_ASAP7_75t_L)
                                                    _034213_ (net)
                       0.0155    0.0000    1.2245 v _085979_/A (XOR2x2_ASAP7_75t_L)
        1    8.5661    0.0624    0.0577    1.2822 ^ _085979_/Y (XOR2x2_ASAP7_75t_L)
                                                    _000735_ (net)
                       0.0667    0.0092    1.2913 ^ u_raster.product_x_low[0][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.2913   data arrival time
   
                                 1.0000    1.0000   clock clk (rise edge)
                                 0.3604    1.3604   clock network delay (propagated)
                                -0.0350    1.3254   clock uncertainty
                                 0.0247    1.3501   clock reconvergence pessimism
                                           1.3501 ^ u_raster.product_x_low[0][14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0335    1.3166   library setup time
                                           1.3166   data required time
   -------------------------------------------------------------------------------------
                                           1.3166   data required time
                                          -1.2913   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0253   slack (MET)
