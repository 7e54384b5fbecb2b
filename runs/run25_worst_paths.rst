Worst paths of run 25 and C11
=============================

Excerpts of the sign-off runs' timing reports (func mode) of run 25 and
C11 (commit 3cd7c4b), written by scripts/path_excerpt.awk from the reports
under build/signoff/: a partition path from its launching clock pin,
without the clock tree buffers; a chip path, which starts or ends at the
partition's pins, in full.

partition, worst setup (slow corner)
------------------------------------

::

  Startpoint: jtag_tdo_reg (rising edge-triggered flip-flop clocked by jtag_tck')
  Endpoint: jtag_tdo (output port clocked by jtag_tck)
  Path Group: jtag_tck
  Path Type: max
  Fanout       Cap      Slew     Delay      Time   Description
                      0.0306    0.0003   50.0825 ^ jtag_tdo_reg/CLK (sg13g2_dfrbpq_2)
       1   16.5565    0.0718    0.3186   50.4011 ^ jtag_tdo_reg/Q (sg13g2_dfrbpq_2)
       1   81.9940    0.0519    0.1439   50.5451 ^ output18434/X (sg13g2_buf_16)
                      0.0528    0.0041   50.5492 ^ jtag_tdo (out)
                                         50.5492   data arrival time
                      0.0396    0.0001  101.1243 ^ u_tap.g_status_sync[1].u_sync.q_reg/CLK (sg13g2_dfrbpq_1)
                               -3.0000   98.1243   clock uncertainty
                                0.0000   98.1243   clock reconvergence pessimism
                              -47.3900   50.7343   output external delay
                                         50.7343   data required time
  -------------------------------------------------------------------------------------
                                         50.7343   data required time
                                        -50.5492   data arrival time
  -------------------------------------------------------------------------------------
                                          0.1851   slack (MET)

partition, worst setup between registers (slow corner)
------------------------------------------------------

::

  Startpoint: rx_header[22]_reg
              (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_receive.g_window[1].u_window.received[247]_reg
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
  Path Type: max
  Fanout       Cap      Slew     Delay      Time   Description
                      0.0324    0.0021    2.9611 ^ rx_header[22]_reg/CLK (sg13g2_sdfrbpq_1)
       6   45.3425    0.2459    0.5038    3.4649 v rx_header[22]_reg/Q (sg13g2_sdfrbpq_1)
       4   19.7729    0.1822    0.2351    3.7000 ^ _27083_/Y (sg13g2_inv_1)
       4   47.6247    0.2650    0.3277    4.0278 v _39332_/Y (sg13g2_nor2_1)
       8   99.4415    0.0931    0.2664    4.2942 v place9197/X (sg13g2_buf_8)
       6   32.0066    0.1724    0.2637    4.5579 v place9196/X (sg13g2_buf_1)
       4   18.0605    0.1077    0.2318    4.7896 v place9195/X (sg13g2_buf_1)
       1    5.6312    0.1380    0.1765    4.9661 ^ _39462_/Y (sg13g2_a22oi_1)
       1    8.5485    0.1231    0.1810    5.1471 v _39463_/Y (sg13g2_a21oi_1)
       1   24.9232    0.7104    0.6872    5.8343 ^ _39470_/Y (sg13g2_nor4_1)
       1    4.1880    0.0665    0.2908    6.1251 ^ place8576/X (sg13g2_buf_1)
       1    5.2054    0.1970    0.1139    6.2390 v _39513_/Y (sg13g2_o21ai_1)
       1   32.3817    0.0665    0.2212    6.4602 v place8538/X (sg13g2_buf_4)
       1    6.2687    0.0781    0.0914    6.5516 ^ _39514_/Y (sg13g2_nand2b_1)
       1    7.4932    0.1423    0.1653    6.7169 v _39590_/Y (sg13g2_nand3_1)
       2   21.2696    0.3568    0.3915    7.1084 ^ _39648_/Y (sg13g2_nor4_2)
       2    9.9840    0.0868    0.2884    7.3968 ^ _39649_/X (sg13g2_and2_1)
       8   44.3202    0.2871    0.3172    7.7139 ^ place8391/X (sg13g2_buf_1)
       7   67.9283    0.4328    0.4995    8.2135 ^ place8390/X (sg13g2_buf_1)
       7   34.6885    0.2292    0.3921    8.6056 ^ place8389/X (sg13g2_buf_1)
       7   37.3628    0.2437    0.3418    8.9474 ^ place8388/X (sg13g2_buf_1)
       8   44.7398    0.2894    0.3820    9.3295 ^ place8387/X (sg13g2_buf_1)
       7   34.4780    0.2271    0.3521    9.6816 ^ place8386/X (sg13g2_buf_1)
       8   34.8087    0.2286    0.3314   10.0129 ^ place8385/X (sg13g2_buf_1)
       1    6.2832    0.1451    0.2023   10.2152 v _48399_/Y (sg13g2_a22oi_1)
       1    5.0388    0.1093    0.1407   10.3559 ^ _48400_/Y (sg13g2_nor2_1)
                      0.1093    0.0004   10.3563 ^ u_receive.g_window[1].u_window.received[247]_reg/D (sg13g2_sdfrbpq_1)
                                         10.3563   data arrival time
                      0.0494    0.0017   11.3183 ^ u_receive.g_window[1].u_window.received[247]_reg/CLK (sg13g2_sdfrbpq_1)
                               -0.2610   11.0573   clock uncertainty
                                0.0000   11.0573   clock reconvergence pessimism
                               -0.3431   10.7142   library setup time
                                         10.7142   data required time
  -------------------------------------------------------------------------------------
                                         10.7142   data required time
                                        -10.3563   data arrival time
  -------------------------------------------------------------------------------------
                                          0.3578   slack (MET)

partition, worst hold (fast corner)
-----------------------------------

::

  Startpoint: u_tap.g_status_sync[3].u_sync.stage1_reg
              (rising edge-triggered flip-flop clocked by jtag_tck)
  Endpoint: u_tap.g_status_sync[3].u_sync.q_reg
            (rising edge-triggered flip-flop clocked by jtag_tck)
  Path Group: jtag_tck
  Path Type: min
  Fanout       Cap      Slew     Delay      Time   Description
                      0.0195    0.0003    0.4698 ^ u_tap.g_status_sync[3].u_sync.stage1_reg/CLK (sg13g2_dfrbpq_1)
       1    2.3134    0.0124    0.1030    0.5728 v u_tap.g_status_sync[3].u_sync.stage1_reg/Q (sg13g2_dfrbpq_1)
                      0.0124    0.0002    0.5730 v u_tap.g_status_sync[3].u_sync.q_reg/D (sg13g2_dfrbpq_1)
                                          0.5730   data arrival time
                      0.0162    0.0002    0.5193 ^ u_tap.g_status_sync[3].u_sync.q_reg/CLK (sg13g2_dfrbpq_1)
                                0.0500    0.5693   clock uncertainty
                               -0.0317    0.5376   clock reconvergence pessimism
                               -0.0210    0.5167   library hold time
                                          0.5167   data required time
  -------------------------------------------------------------------------------------
                                          0.5167   data required time
                                         -0.5730   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0563   slack (MET)

chip, worst setup on the partition's Liberty (slow corner)
----------------------------------------------------------

::

  Startpoint: u_core (falling edge-triggered flip-flop clocked by jtag_tck)
  Endpoint: jtag_tdo (output port clocked by jtag_tck)
  Path Group: jtag_tck
  Path Type: max
  
  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                               50.0000   50.0000   clock jtag_tck (fall edge)
                                0.0000   50.0000   clock source latency
       2  232.7840    1.0000    0.0000   50.0000 v jtag_tck (in)
       2   68.1675    0.2807    1.3871   51.3871 v u_pad_w_jtag_tck/p2c (sg13g2_IOPadIn)
                      0.2107    0.0049   51.3920 v u_core/jtag_tck (shebelle_core)
       2   48.2087    0.0408    0.5126   51.9046 ^ u_core/jtag_tdo (shebelle_core)
       2 11500.0000    4.2560    4.7348   56.6394 ^ u_pad_w_jtag_tdo/pad (sg13g2_IOPadOut16mA)
                      3.1920    0.0000   56.6394 ^ jtag_tdo (out)
                                         56.6394   data arrival time
  
                              100.0000  100.0000   clock jtag_tck (rise edge)
                                0.0000  100.0000   clock network delay (propagated)
                               -3.0000   97.0000   clock uncertainty
                                0.0000   97.0000   clock reconvergence pessimism
                              -40.0000   57.0000   output external delay
                                         57.0000   data required time
  -------------------------------------------------------------------------------------
                                         57.0000   data required time
                                        -56.6394   data arrival time
  -------------------------------------------------------------------------------------
                                          0.3606   slack (MET)

chip, worst hold on the partition's Liberty (fast corner)
---------------------------------------------------------

::

  Startpoint: ulpi_nxt (input port clocked by ulpi_clk)
  Endpoint: u_core (rising edge-triggered flip-flop clocked by ulpi_clk)
  Path Group: ulpi_clk
  Path Type: min
  
  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock ulpi_clk (rise edge)
                                0.0000    0.0000   clock network delay (propagated)
                                0.0000    0.0000 ^ input external delay
       2  196.2620    1.0000    0.0000    0.0000 ^ ulpi_nxt (in)
       2    8.9921    0.0558    0.0423    0.0423 ^ u_pad_n_ulpi_nxt/p2c (sg13g2_IOPadIn)
                      0.0418    0.0004    0.0427 ^ u_core/ulpi_nxt (shebelle_core)
                                          0.0427   data arrival time
  
                                0.0000    0.0000   clock ulpi_clk (rise edge)
                                0.0000    0.0000   clock source latency
       2  239.8960    1.0000    0.0000    0.0000 ^ ulpi_clk (in)
       2  118.9674    0.1538    0.0991    0.0991 ^ u_pad_n_ulpi_clk/p2c (sg13g2_IOPadIn)
                      0.1163    0.0082    0.1073 ^ u_core/ulpi_clk (shebelle_core)
                                0.0500    0.1573   clock uncertainty
                                0.0000    0.1573   clock reconvergence pessimism
                               -0.3967   -0.2393   library hold time
                                         -0.2393   data required time
  -------------------------------------------------------------------------------------
                                         -0.2393   data required time
                                         -0.0427   data arrival time
  -------------------------------------------------------------------------------------
                                          0.2821   slack (MET)
