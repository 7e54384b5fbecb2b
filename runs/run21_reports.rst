Hand-off reports of run 21 and C9
=================================

Excerpts of the reports that ``make reports`` wrote into build/reports/ at
the end of run 21's ``make signoff`` (fresh clone of commit ccf6b88,
718 s). The pinout (96 pads) passed its check against
``doc/integration.rst``.

build/reports/density.txt
-------------------------

::

  Density of build/shebelle_chip/final.gds
  Chip area 8832784 um2 (EdgeSeal boundary 39/4), 49 windows of 800 um at a 400 um step
  
  layer         area um2 global %   rule % min win % max win % win rule % result
  ------------------------------------------------------------------------------
  Activ          3564760    40.36    35-55     36.03     45.15      25-65   pass
  GatPoly        1540416    17.44    >= 15     12.32     29.20          -   pass
  Metal1         3538760    40.06    35-60     35.99     44.28      25-75   pass
  Metal2         3148804    35.65    35-60     30.34     43.91      25-75   pass
  Metal3         4439769    50.26    35-60     30.45     57.71      25-75   pass
  Metal4         4651205    52.66    35-60     34.09     59.82      25-75   pass
  Metal5         4337283    49.10    35-60     32.50     56.17      25-75   pass
  TopMetal1      4416164    50.00    25-70     41.35     55.34          -   pass
  TopMetal2      3179676    36.00    25-70     26.25     41.70          -   pass
  LBE                  0     0.00    <= 20      0.00      0.00          -   pass
  
  GatPoly, TopMetal1, TopMetal2 and LBE have global rules only, and their
  windows are given for reference. The deck's rules, and the lowest and highest
  windows by their lower-left corner in um:
    Activ      AFil.g/g1, AFil.g2/g3  min at (2172, 1200), max at (2000, 0)
    GatPoly    GFil.g                 min at (0, 2172), max at (1200, 400)
    Metal1     M1.j/k, M1Fil.h/k      min at (2172, 1200), max at (1200, 2000)
    Metal2     M2.j/k, M2Fil.h/k      min at (2000, 0), max at (1200, 2172)
    Metal3     M3.j/k, M3Fil.h/k      min at (1200, 1200), max at (0, 0)
    Metal4     M4.j/k, M4Fil.h/k      min at (1200, 1200), max at (2172, 2000)
    Metal5     M5.j/k, M5Fil.h/k      min at (1200, 800), max at (2172, 2000)
    TopMetal1  TM1.c/d                min at (1600, 400), max at (2172, 2000)
    TopMetal2  TM2.c/d                min at (400, 800), max at (0, 0)
    LBE        LBE.i                  min at (0, 0), max at (2172, 2172)

build/reports/ir.txt
--------------------

::

  Static IR drop by level and rail
  
  level          rail power mW  drop mV  drop % limit % x1.25 mV x1.25 %  of 2%  worst at
  --------------------------------------------------------------------------------------------------------
  shebelle_core  VDD     36.38    0.623   0.052    1.20    0.779   0.065   3.2%  clkbuf_2_3_1_clk_core (1393.9, 1481.3)
  shebelle_core  VSS     36.38    0.651   0.054    1.20    0.814   0.068   3.4%  clkload17 (1394.4, 1803.4)
  shebelle_chip  VDD     69.51    2.490   0.208    0.40    3.113   0.260  13.0%  u_core (1493.2, 1486.0)
  shebelle_chip  VSS     69.51    2.550   0.212    0.40    3.188   0.265  13.3%  u_core (1474.3, 1486.0)
  
  both levels    rail x1.25 %  of 2%
                 VDD    0.325  16.2%
                 VSS    0.333  16.7%
  
  MBIST, largest group 0 (retry 0 to 2), 82.89 mW with the standard cells, drop against 1.08 V
                 rail  drop mV  drop %  of the partition limit
                 VDD     0.790   0.073       6.1% of 1.2%
                 VSS     0.740   0.069       5.8% of 1.2%
  
  The drop is static, from the sign-off at the workload's power, and scales
  linearly to 1.25 times that power. Places are in each level's own coordinates.
  - shebelle_core VDD is fed at 59 pin shapes on TopMetal1, the partition's supply pins
  - shebelle_core VSS is fed at 59 pin shapes on TopMetal1, the partition's supply pins
  - shebelle_chip: the pads' own current is left out
  - shebelle_chip: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
  - shebelle_chip VDD is fed at 4 pin shapes on TopMetal2, each on a core supply pad
  - shebelle_chip VSS is fed at 4 pin shapes on TopMetal2, each on a core supply pad

build/reports/test.txt
----------------------

::

  Test runs on the final netlist
  
  Scan shift (6782 shift cycles at 40 ns, make scan-shift-final)
  chain   length  expected  bits checked  result
  ----------------------------------------------
  0         2111      2111          4607    pass
  1         2111      2111          4607    pass
  2         2111      2111          4607    pass
  3         2110      2110          4607    pass
  Each chain is flushed with 2175 zeros, then gets a marker bit, 256 bits of
  walking one, 2175 pseudo-random bits and 2175 zeros, and every bit
  after the flush is compared at scan_out.
  
  MBIST power groups, clean run (make mbist-fault)
  group   from us    to us  accesses  macros
  ------------------------------------------------------------------------------
  0           0.2     44.9      5120  retry 0, retry 1, retry 2
  1          44.9     89.5      5120  retry 3, reorder 0, reorder 1
  2          89.6    134.2      5120  reorder 2, reorder 3
  3         134.2    178.9 2560/5120  Ethernet RX, Ethernet TX, USB RX, USB TX, link TX, link RX
  Accesses are counted at each macro's BIST port. March C- makes ten a word, so
  5120 on a 512-word macro and 2560 on a 256-word one.
  MBIST_STATUS reads 0003 (expected 0003) after 15 polls, failing macros: none. Result: pass.
  
  Stuck bit: read data bit 5 of macro 6 (reorder 2) held at 1.
  MBIST_STATUS reads 0101 (expected 0101), done with the pass bit clear,
  failing macros: reorder 2. Result: pass.
  
  MBIST through the chip's pads, chip testbench on the final netlist (sign-off gatesim)
  run            status  polls  result
  ------------------------------------
  ones             0003     14    pass
  seed1            0003     14    pass
  seed2            0003     14    pass
  seed3            0003     14    pass

build/reports/spares.txt (head)
-------------------------------

::

  Spare cells of shebelle_core, read from build/shebelle_core/final.odb
  
  groups                             77
  spare instances                    924 gates, 308 tie-low cells
  share of instances (gates)         1.86% of 49773, or 2.48% with the ties
  gate inputs on tie-low nets        1925 of 1925
  worst distance to a group          231.9 um at (300.1, 1466.3) um, nearest group 4
  limit                              250 um, pass (201152 points at a 5 um step)
  
  cell                  total a group
  -----------------------------------
  sg13g2_a21oi_1           77       1
  sg13g2_buf_4             77       1
  sg13g2_inv_2            154       2
  sg13g2_mux2_1           154       2
  sg13g2_nand2_1          154       2
  sg13g2_nor2_1           154       2
  sg13g2_o21ai_1           77       1
  sg13g2_xor2_1            77       1
  
  group   gates  ties       x um       y um
  -----------------------------------------
