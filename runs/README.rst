Runs
====

Every run of the partition flow that decided something, in order. Figures are
at the slow corner (1.08 V, 125 C) with 5% derates and 3% setup uncertainty,
ideal clocks before the tree. Cells exclude the 14 macros. Hold before the
tree is not meaningful at the SRAM inputs, which the plan clocks early after
the tree.

=====  ========================================  ===========  =========  ========  ========  ========  =========  =========  =============
run    change                                    stage        cells      WNS (ns)  TNS (ns)  hold      overflow   DRC        cell area
=====  ========================================  ===========  =========  ========  ========  ========  =========  =========  =============
1      first full synthesis, ULPI resend copy    placement    35,584     -4.49     -4.74     -1.20     not run    -          847,113 um2
       in flops, WINDOW 256
2      ULPI resends from the FIFO (read-side     placement    31,766     -4.48     -4.88     -1.21     not run    -          645,769 um2
       rewind), flop copy removed
3      WINDOW 128, synthesis only                synthesis    28,095     -         -         -         -          -          -
4      ULPI output enable from a register        placement    32,230     -0.23     -0.23     -1.21     not run    -          654,000 um2
5      full scan, four chains, lockup latches    placement    32,036     -2.40     -8.08     -1.02     not run    -          841,517 um2
6      run 5 with the lockup paths bounded       placement    32,036     +0.06     0         -1.02     not run    -          841,517 um2
       outside shift (scratch session)
7      bound read after the stitch; read ports   placement    32,095     +0.07     0         -1.01     not run    -          843,000 um2
       of the 2P macros with data tied low
8      second back-end pass, trees and repair    routing      32,036     +0.06     0         +0.10     105        -          962,033 um2
       on run 6, route stage never settled
9      soft 60% blockages over whole channels,   routing      32,095     -0.18     -1.34     -0.01     0          -          960,175 um2
       adjustments 0.65, 0.50, 0.15
10     run 9's floorplan, flow as committed,     placement    32,095     -0.09     -0.09     -1.01     not run    -          843,000 um2
       old scan-output nets removed
11     run 10 through the tree and route with    routing      32,095     -0.18     -1.34     -0.01     0          3,394      960,117 um2
       the committed flow; stopped in detailed                                                                    (stopped)
       routing to mend the budgets
12     per-edge pad figures in the budgets, TDO  GDS and      32,095     -4.33     -906      -0.25     0          0          962,093 um2
       flop ahead of the tree, scan outputs      sign-off                                                         (router)
       gated by scan_en
13     run 12 with spare groups on free spots    routing      32,095     -0.11     -1.29     -0.05     0          not        963,885 um2
       (77 groups, all points within 235 um)                                                                      finished
14     wire RC fitted to the extraction, repair  GDS and      32,095     -0.16     -0.16     -0.04     0          0          981,599 um2
       at global route, ECO on the extracted     sign-off                                                         (router)
       database (slow session)
15     test-mode reset repaired in the shift     GDS and      32,095     -0.12     -0.12     met       0          0          985,156 um2
       mode, long clock leaves split, repair     sign-off                                                         (router)
       margins, ECO slow and fast sessions
15b    run 15 with a second slow-corner ECO      GDS and      32,095     +0.03     0         met       0          0          985,268 um2
       session (``eco2``)                        partial                                                          (router)
                                                 sign-off
16     stacked SRAM pairs a row apart and rows   GDS and      32,095     +0.004    0         met       0          0          985,885 um2
       2.4 um from SRAM edges, clock leaves cut  sign-off                                                         (router)
       by distance, buffers at SRAM pins
17     run 16 with a third ECO session pair:     GDS and      32,095     +0.081    0         +0.012    0          0          986,355 um2
       measured tree figures, TDO launch         sign-off                                                         (router)
       edits, 20% load margin
18     full rebuild on the RTL with the DR-14    routing      33,292     -0.03     -0.10     -0.11     0          0          1,021,050 um2
       and DR-15 fixes, spare spot search                                                                         (router)
       around a point between macros
19     full rebuild on the RTL with the DR-24    GDS          33,177     -0.43     -4.63     +0.13     0          0          1,024,873 um2
       and DR-25 fixes, ECO repairs folded                                                                        (router)
       into one session pair and a slow session
19e    run 19 with a third slow ECO session      GDS and      33,177     +0.103    0         +0.053    0          0          1,024,953 um2
       (``eco3``), no ``buf_1`` for its new      sign-off                                                         (deck)
       buffers: SIGNOFF PASS
20     closure rebuild by ``make signoff``:      GDS          33,270     +0.08     0         +0.14     0          0          1,021,030 um2
       flush copies per bank, run 19's tree                                                                       (router)
       figures, board loads, fixed outlines
21     closure run: ``make signoff`` from a      GDS and      33,256     +0.185    0         +0.058    0          0          1,021,030 um2
       fresh clone of ccf6b88, run 20's          sign-off                                                         (deck)
       databases again: SIGNOFF OPEN (mutants)
22     release run of release 1.0: ``make        GDS and      33,256     +0.185    0         +0.058    0          0          1,021,030 um2
       signoff`` from a fresh clone of           sign-off                                                         (deck)
       003c912, run 21's databases again:
       SIGNOFF OPEN (mutants); ``--release``
       as recorded
23     trial: run 22's routed build, fast ECO    timing       33,256     +0.188    0         +0.070    0          0          -
       session at a 0.07 ns hold margin          sign-off                                                         (router)
       (``ECO_HOLD_MARGIN``), 203 hold buffers   only
24     ``make signoff`` from a fresh clone of    -            33,256     -         -         -         -          -          -
       b6c9331 (SRAM LEF copies for the
       antenna checker); stopped by us in
       detailed routing, no result
25     release run of release 1.1: ``make        GDS and      33,256     +0.185    0         +0.056    0          0          1,021,040 um2
       signoff`` from a fresh clone of           sign-off                                                         (deck)
       3cd7c4b, both fixes: SIGNOFF OPEN
       (mutants); strict antenna deck 0
       markers; ``--release`` as recorded
26     RTL mends after release 1.1, jtag mode    routing,     34,228     +0.01     0         +0.02     0          0          1,039,013 um2
       times scan_en; stopped by us in the       first ECO
       first ECO pair when the early sign-off
       failed its constraints
27     ``make signoff`` from a fresh clone of    GDS and      34,228     -0.127    -0.186    +0.057    0          0          1,041,630 um2
       36c0e38 (constraints mended): SIGNOFF     sign-off                                                         (deck)
       FAIL on slack alone (also jtag
       ``scan_en`` to ``scan_out`` -8.92)
27e    ECO of run 27 at 8090730: scan output     GDS and      34,228     +0.182    0         +0.057    0          0          -
       gates on ``test_mode``, fanout21687       partial
       removed; slew 5.16 ns on the gates'       sign-off
       net
27f    ECO of run 27 at e1e1f50: the gates get   GDS and      34,228     +0.182    0         +0.057    0          0          1,041,660 um2
       a buf_8 of their own: SIGNOFF PASS        sign-off                                                         (deck)
       shebelle_core
28     ``make signoff`` from a clone of ee78dca  stopped in   -          -         -         -         -          -          -
       (both mends in the flow); superseded by   the first
       run 29                                    ECO pair
29     ``make signoff`` from a clone of 968cd15  GDS and      34,201     +0.03     0         +0.16     0          0          1,043,583 um2
       (two start phases): clocks failed         partial                                                          (router)
       (jtag port skew), stopped by us           sign-off
29e    run 29 from its third slow session with   GDS and      34,201     +0.228    0         +0.059    0          0          1,043,628 um2
       the clock gate buffer (c39ad29):          sign-off                                                         (deck)
       SIGNOFF PASS shebelle_core
30     run 29e's third session through the       GDS and      34,201     +0.228    0         +0.059    0          0          1,043,634 um2
       strict antenna session (e8a47d6): one     sign-off                                                         (deck)
       diode at an SRAM pin; SIGNOFF PASS
       shebelle_core
=====  ========================================  ===========  =========  ========  ========  ========  =========  =========  =============

Runs 21 and 22 give their whole sign-off runs' figures (``SIGNOFF OPEN
shebelle_core``, 27 and 28 checks, mutants open): setup at ``jtag_tdo``,
hold at the fast corner. Run 22 is recorded in ``release-1.0.rst``. Run
23's row is its ``signoff run --only timing,routing,antenna``. Run 25 gives
its whole sign-off run's figures and is recorded in ``release-1.1.rst``.
Run 20's row is its finish stage's own timing at the slow corner on its
extraction (RC times 1.12); its sign-off run was going when the row was
written. Runs 11, 13 and 18
are timed at global route (run 18's ECO stages were
still running when its machine was replaced, and its build was lost). Run
19's row is the finish stage's own timing at the slow corner on its
extraction (RC times 1.12), with 7 endpoints missing setup; its sign-off
run was going when the row was written. Run 19e's row is its whole
sign-off run's (``SIGNOFF PASS shebelle_core``, 28 checks): setup at the
slow corner at ``jtag_tdo``, hold at the fast corner, DRC by the kit's
deck. Runs 12 and 14 are timed by
signoff on their extracted parasitics with maximum RC, in the functional
mode. Run 12's TNS is the sum of 712 missed endpoints, and its hold figure is
at the slow corner (-0.11 ns at the fast one). Run 14's hold figure is at the
fast corner, and its setup miss is one endpoint. Run 15's figures are the
sign-off's on the database after the ECO's fast-corner session: one setup
endpoint misses, and hold passes at every corner. Run 15b's are from
``signoff run --only`` with the timing and layout checks, routing among
them. Runs 16 and 17 are from their whole sign-off runs; run 17's hold
figure is at the slow corner (+0.054 ns at the fast one). Run 29's row is its
finish stage's own timing at the slow corner on its extraction (RC times
1.12), hold at the slow corner too. Run 29e's row is its whole sign-off
run's (``SIGNOFF PASS shebelle_core``, 29 checks): setup at the slow
corner at ``jtag_tdo``, hold at the fast corner, DRC by the kit's deck.
Both cell areas are the finish stages' design areas less the macros.

The chip top:

=====  ========================================  ===========  ================================
run    change                                    stage        result
=====  ========================================  ===========  ================================
C1     first pad ring around a placeholder       floorplan    die 2,912 x 2,912 um, 96 pads,
       abstract of the partition                              supply ring and straps connected
C2     around run 12's abstract: diodes,         GDS and      die 2,961 x 2,961 um, no router
       routing, fill, seal ring                  sign-off     or antenna violation, slack met
                                                              on the partition's Liberty
C3     around run 15b's views, abstract with     GDS and      die 2,961 x 2,961 um, no router
       its pins' antenna areas                   partial      or antenna violation, slack met
                                                 sign-off     on the partition's Liberty,
                                                              antenna check passes
C4     around run 16's views                     GDS and      die 2,961 x 2,961 um, slack met
                                                 partial      on the partition's Liberty;
                                                 sign-off     flat timing misses hold by
                                                              0.035 ns on two scan inputs
C5     around run 17's views                     GDS and      die 2,961 x 2,961 um; flat
                                                 sign-off     timing met (+0.030 ns setup,
                                                              +0.042 ns hold); 26 checks
                                                              pass, LVS among them; DRC
                                                              fails on fill and two via
                                                              arrays
C6     C5 with one GatPoly fill strip across     GDS and      27 checks pass, DRC and LVS
       each Activ fill square and no second      sign-off     among them; routing,
       via array under the pad straps                         electrical and levels open
                                                              as listed; flat timing as C5
C7     around run 19's views (die follows the    GDS and      die 2,972 x 2,972 um; 24 checks
       larger partition)                         partial      pass, LVS not yet reported,
                                                 sign-off     slack, antenna, mutants and
                                                              gate-level simulation among
                                                              them; routing and electrical
                                                              open as listed; DRC still
                                                              running at 65 minutes when
                                                              this row was written; stopped
                                                              after 2 h 10 min, when its four
                                                              deck processes held 39 GB
C8     around run 19e's views                    GDS and      die 2,972 x 2,972 um, no router
                                                 sign-off     or antenna violation; flat
                                                              timing met in every mode
                                                              (+0.054 ns setup, +0.022 ns
                                                              hold); 28 checks pass, DRC,
                                                              LVS and levels among them;
                                                              routing and electrical open
                                                              as listed
C9     around run 21's views, built by the       GDS and      die 2,972 x 2,972 um, no router
       same ``make signoff`` (closure run)       sign-off     or antenna violation; flat
                                                              timing met in every mode
                                                              (+0.089 ns setup, +0.037 ns
                                                              hold); 27 checks pass, DRC,
                                                              LVS and slack among them;
                                                              electrical and levels open
                                                              as listed
C10    around run 22's views, built by the       GDS and      C9's figures again; 28 checks
       same ``make signoff`` (release run)       sign-off     pass, the lock, DRC, LVS and
                                                              slack among them; electrical
                                                              and levels open as listed
C11    around run 25's views, built by the       GDS and      no router or antenna violation;
       same ``make signoff`` (release run of     sign-off     flat timing met in every mode
       release 1.1)                                           (+0.123 ns setup, +0.039 ns
                                                              hold); 28 checks pass, the
                                                              lock, DRC, LVS and slack among
                                                              them; electrical and levels
                                                              open as listed
C12    around run 29e's views, built by its      GDS and      first sign-off run stopped
       ``make signoff``; sign-off again with     sign-off     on an unlisted crossing
       the ``scan_en`` crossing listed                        (``scan_en``, jtag mode); with
       (bf6c367)                                              the entry 29 checks pass, DRC,
                                                              LVS and slack among them;
                                                              electrical open as listed;
                                                              flat timing met (+0.045 ns
                                                              setup, +0.040 ns hold)
C13    around run 30's views, built by its       GDS and      stricter antenna step 0 markers
       ``make signoff`` (e8a47d6)                sign-off     (C12: 10); 29 checks pass, DRC,
                                                              LVS and slack among them;
                                                              electrical open as listed;
                                                              flat timing met (+0.117 ns
                                                              setup, +0.040 ns hold)
=====  ========================================  ===========  ================================

Runs 8 and 9 are timed with the built trees. Run 8 never finished global
routing, so its timing is from the tree step, and its overflow is from a
copy routed without the clock nets' non-default rules. Run 9 is timed at
global route.

Records: ``trial-netlist.rst`` (runs 1 to 4), ``placement-scan.rst`` (runs 5
and 6), ``routing.rst`` (runs 8 and 9), ``chip-floorplan.rst`` (run C1),
``first-full-pass.rst`` (runs 11 to 13 and C2), ``timing-closure.rst`` (runs
14 to 21, 23 and C3 to C9), ``release-1.0.rst`` (run 22 and C10), ``release-1.1.rst`` (runs 24, 25 and
C11), ``mends-after-1.1.rst`` (runs 26 to 30, C12 and C13).
