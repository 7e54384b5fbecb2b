Worst paths of run 21 and C9
============================

Excerpts of the sign-off runs' timing reports (func mode), written by
scripts/path_excerpt.awk from the reports under build/signoff/: a
partition path from its launching clock pin, without the clock tree
buffers; a chip path, which starts or ends at the partition's pins, in
full.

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
                      0.0394    0.0001  101.1238 ^ u_tap.g_status_sync[1].u_sync.q_reg/CLK (sg13g2_dfrbpq_1)
                               -3.0000   98.1238   clock uncertainty
                                0.0000   98.1238   clock reconvergence pessimism
                              -47.3900   50.7338   output external delay
                                         50.7338   data required time
  -------------------------------------------------------------------------------------
                                         50.7338   data required time
                                        -50.5492   data arrival time
  -------------------------------------------------------------------------------------
                                          0.1846   slack (MET)

partition, worst setup between registers (slow corner)
------------------------------------------------------

::

  Startpoint: u_transmit.u_framer.written[0]_reg
              (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_transmit.u_retry.queue_used[1]_reg
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
  Path Type: max
  Fanout       Cap      Slew     Delay      Time   Description
                      0.0618    0.0010    3.5192 ^ u_transmit.u_framer.written[0]_reg/CLK (sg13g2_sdfrbpq_2)
       5   94.5797    0.3200    0.6003    4.1195 ^ u_transmit.u_framer.written[0]_reg/Q (sg13g2_sdfrbpq_2)
       2    9.3858    0.1526    0.2282    4.3477 v _25878_/Y (sg13g2_nand2_1)
       2    7.1377    0.0992    0.2072    4.5549 v _25880_/Y (sg13g2_nand2b_1)
       1    5.6688    0.1204    0.1683    4.7232 ^ _25882_/Y (sg13g2_a21oi_1)
       2   14.1989    0.1754    0.1388    4.8620 v _25883_/Y (sg13g2_a21oi_1)
       2   11.2373    0.1876    0.2535    5.1155 ^ _25885_/Y (sg13g2_a21oi_1)
       2    9.7742    0.0847    0.2346    5.3501 ^ _25887_/X (sg13g2_and2_1)
       2    8.6928    0.0789    0.1876    5.5377 ^ _25888_/X (sg13g2_and2_1)
       3    9.7146    0.0848    0.1896    5.7273 ^ _25889_/X (sg13g2_and2_1)
       3   12.3359    0.1086    0.2654    5.9927 ^ _25890_/X (sg13g2_and3_1)
       2    7.4243    0.1053    0.1639    6.1565 v _25895_/Y (sg13g2_o21ai_1)
       1    7.5000    0.1302    0.1531    6.3096 ^ _25907_/Y (sg13g2_nor2b_1)
       1  178.9260    0.8576    0.7179    7.0275 v _25909_/Y (sg13g2_a21oi_2)
       2   18.8797    0.0702    0.4210    7.4485 v place8423/X (sg13g2_buf_8)
       3   11.7005    0.1383    0.1168    7.5653 ^ _25910_/Y (sg13g2_nand2_1)
       2    7.7070    0.0931    0.1257    7.6909 v _25921_/Y (sg13g2_nor3_1)
       4   16.8898    0.0997    0.1886    7.8795 v place8392/X (sg13g2_buf_1)
       6   56.4363    0.7316    0.6285    8.5080 ^ _25947_/Y (sg13g2_nor2_1)
       2    7.9476    0.2286    0.3666    8.8746 v _25950_/Y (sg13g2_nand3_1)
       3   17.5623    0.4297    0.4813    9.3559 ^ _26130_/Y (sg13g2_a221oi_1)
       4   13.3610    0.2122    0.2901    9.6460 v _26308_/Y (sg13g2_nand2_1)
       8   38.4969    0.2136    0.3898   10.0359 v _26343_/X (sg13g2_or2_1)
       4   15.1986    0.0941    0.2289   10.2648 v place8185/X (sg13g2_buf_1)
       1    3.3464    0.0368    0.1391   10.4039 v _31435_/X (sg13g2_and2_1)
                      0.0368    0.0001   10.4040 v u_transmit.u_retry.queue_used[1]_reg/D (sg13g2_sdfrbpq_1)
                                         10.4040   data arrival time
                      0.0450    0.0012   11.3804 ^ u_transmit.u_retry.queue_used[1]_reg/CLK (sg13g2_sdfrbpq_1)
                               -0.2610   11.1194   clock uncertainty
                                0.0000   11.1194   clock reconvergence pessimism
                               -0.3394   10.7800   library setup time
                                         10.7800   data required time
  -------------------------------------------------------------------------------------
                                         10.7800   data required time
                                        -10.4040   data arrival time
  -------------------------------------------------------------------------------------
                                          0.3760   slack (MET)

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
                      0.0196    0.0003    0.4707 ^ u_tap.g_status_sync[3].u_sync.stage1_reg/CLK (sg13g2_dfrbpq_1)
       1    2.3161    0.0124    0.1031    0.5737 v u_tap.g_status_sync[3].u_sync.stage1_reg/Q (sg13g2_dfrbpq_1)
                      0.0124    0.0002    0.5739 v u_tap.g_status_sync[3].u_sync.q_reg/D (sg13g2_dfrbpq_1)
                                          0.5739   data arrival time
                      0.0160    0.0002    0.5187 ^ u_tap.g_status_sync[3].u_sync.q_reg/CLK (sg13g2_dfrbpq_1)
                                0.0500    0.5687   clock uncertainty
                               -0.0318    0.5369   clock reconvergence pessimism
                               -0.0210    0.5159   library hold time
                                          0.5159   data required time
  -------------------------------------------------------------------------------------
                                          0.5159   data required time
                                         -0.5739   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0580   slack (MET)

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
       2  119.2674    0.1541    0.0992    0.0992 ^ u_pad_n_ulpi_clk/p2c (sg13g2_IOPadIn)
                      0.1165    0.0083    0.1075 ^ u_core/ulpi_clk (shebelle_core)
                                0.0500    0.1575   clock uncertainty
                                0.0000    0.1575   clock reconvergence pessimism
                               -0.3923   -0.2348   library hold time
                                         -0.2348   data required time
  -------------------------------------------------------------------------------------
                                         -0.2348   data required time
                                         -0.0427   data arrival time
  -------------------------------------------------------------------------------------
                                          0.2775   slack (MET)
