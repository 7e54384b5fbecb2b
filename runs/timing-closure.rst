Timing closure
==============

Run 12 met setup by 0.18 ns on the flow's own estimates after detailed
routing, and missed it by 4.33 ns when the sign-off extracted the same
database. This record covers the cause, the changes to the flow and run 14,
which rebuilt the partition from the same netlist and floorplan, and run 15,
which took on run 14's last misses.

Cause
-----

The worst path of run 12 in the sign-off's report runs through two weak gates
that drive long nets:

::

  Fanout     Cap      Slew     Delay      Time   Description
       2  163.7581    1.0346    1.0665    4.1822 ^ u_transmit.g_port[0].u_port.read_address[0]_reg/Q (sg13g2_sdfrbpq_1)
       4  249.3871    4.8140    3.8025    9.0781 ^ _31478_/Y (sg13g2_a221oi_1)
       1  239.4178    3.7542    4.9545   14.0326 v _44779_/Y (sg13g2_nand3_1)
                                          -4.3328   slack (VIOLATED)

The second net joins two pins 454 um apart in a straight line across an SRAM
column and is routed over 1,239 um around it. Three things hid such nets from
the repair steps:

- No stage set the wire RC. The estimates took the technology LEF's figures,
  about 0.09 fF/um on Metal3, where the extraction gives 0.11 to 0.18 fF/um by
  layer. Loading run 12's global-route database again with the corrected
  figures reads -2.44 ns where the stage itself had read -0.25 ns.
- The sign-off times the slow corner at the extraction's RC plus 11% and the
  fast corner at minus 11% (``signoff help timing``, corners). The flow used
  nominal RC at both.
- Repair ran on placement estimates only, which take Steiner trees and miss
  the detours around the SRAMs.

We fitted the wire figures per layer to run 12's routed DEF and the
sign-off's extraction of it (``scripts/fit_rc.py``, 5,091 nets longer than
150 um):

=======  ==========  ==========  =================
layer    ohm/um      fF/um       routed length
=======  ==========  ==========  =================
Metal2   1.31        0.111       209 mm
Metal3   1.35        0.144       570 mm
Metal4   1.05        0.169       616 mm
Metal5   0.637       0.175       586 mm
=======  ==========  ==========  =================

The resistance includes the vias at 20 ohm a cut, as in the extraction.

Changes
-------

- ``flow/rc.tcl``, sourced by every stage that estimates, sets these figures
  scaled by 1.11 at the slow corner and 0.89 at the fast one. Signal wires in
  placement estimates take the length-weighted mean plus 10% for detours.
- The global-route stage repairs slew, capacitance, setup and hold on its own
  parasitics and routes the touched nets again incrementally.
- Antenna repair at global route uses a ratio margin of 30% instead of 10%.
- A new ECO stage (``flow/eco.tcl``) extracts the routed database as the
  sign-off does (``flow/extract.tcl``, in a session of its own because
  extraction drops the router's patches), repairs on the extracted
  parasitics at the slow corner and then hold at the fast corner, and routes
  the touched nets again.
- The finish stage reports timing on the extraction at the slow corner's RC.

Run 14
------

Same netlist, floorplan and grid as run 13. Slow corner, functional mode:

==========================  ============  ============  =============
step                        setup (ns)    TNS (ns)      hold (ns)
==========================  ============  ============  =============
placement                   -0.90         -101.07       -2.27 (no tree)
tree, before repair         -1.08         -185.75       -2.65
tree, after repair          +0.05         0             +0.10
hold repair, fast corner    -             -             +0.05 fast
global route, before        -1.92         -22.23        -0.10
global route, after repair  +0.02         0             +0.05
==========================  ============  ============  =============

At global route the repair inserted 79 buffers for slew and capacitance, 14
for setup and 17 for hold, and resized 32 cells. Detailed routing reached no
violations in seven iterations (15,758, 3,536, 2,970, 89, 1, 1, 0), then
found 19 antenna violations despite the larger margin. Two rounds of repair
followed (31 diodes, then 1), each with a pass of the router over the whole
die (33 minutes for the second, for one diode). The stage took 143 minutes
with 8 threads. On global-route parasitics it read +0.08 ns setup and
-0.24 ns hold.

The ECO stage extracted the routed database at the slow corner's RC and read
-0.12 ns setup (TNS -0.17 ns), -0.17 ns hold, and 3 slew, 13 fanout and 7
capacitance misses. It inserted 18 buffers for those and 1 hold buffer, and
resized 5 cells for setup: 24 cells new, resized or moved, 30 nets routed
again.

The slow session's incremental routing still swept the whole die: 1,868
violations after the first pass, none after the sixth, then 8 antenna
violations and a round of repair (19 diodes), 80 minutes in all with 8
threads. Its database is the one signed off below.

The fast session found 83 hold misses at the fast corner (-0.03 ns, TNS
-0.34 ns), inserted 30 hold buffers and routed them, but stopped with a Tcl
error before writing its database, because its script was edited while it
ran (openroad reads a script as it goes). The session was started again on the
slow session's database with the committed script and finished during the
sign-off run below (30 hold buffers, no router violations, one antenna
round). Its database has not been finished, extracted or signed off yet.

Sign-off of the slow session's database
---------------------------------------

``signoff run`` on the partition, slow corner unless marked:

==========================  ========================================
check                       run 14 (slow ECO session)
==========================  ========================================
setup, func and bist        -0.160 ns, 1 of 18,446 endpoints
                            (``read_word[1]_reg`` to
                            ``link_tx_wr_data[30]_reg``)
hold, fast corner           -0.039 ns, 12 endpoints (``scan_in[1]`` to
                            a scan input of the link TX FIFO)
recovery, shift and jtag    -1.905 ns, 335 endpoints
slew                        5 pins, worst 2.678 ns (limit 2.507 ns)
capacitance                 6 pins, worst 365.5 fF (limit 300 fF)
grid, antenna, placement,   pass
parasitics, corners, power,
lvs, routing, equiv,
crossings, constrained
==========================  ========================================

The project's own checks on the final database: utilization 60.1% and every
floorplan rule met (``make check-floorplan-final``, after its synchronizer
test learned to follow the hold delay cells that repair now puts between the
stages), and 924 spare gates (1.93% of 47,838 instances) with the worst point
231.2 um from a group (``make spare-distance``).

Run 12 read -4.33 ns setup on 712 endpoints, slews up to 4.8 ns and
capacitance up to 576 fF.

The recovery misses are the reset in the test modes, where ``test_mode``
bypasses the reset synchronizers and ``rst_n`` reaches every register
through the placement's fanout repair: a chain of eleven ``buf_1``, each
driving seven loads and the next buffer.

::

  Startpoint: rst_n (input port clocked by clk_core)
  Endpoint: u_usb_tx_fifo.g_sync_wr_gray[7].u_sync.stage1_reg
       2  122.3334    0.7731    0.6281    3.6521 ^ input17889/X (sg13g2_buf_1)
       7  121.4385    0.7678    0.6853    5.5800 ^ place9751/X (sg13g2_buf_1)
       8   49.5892    0.3205    0.4251   10.2807 ^ place9609/X (sg13g2_buf_1)
                                        -1.9054   slack (VIOLATED)

The flow repairs timing in the functional mode only, where the same chain
starts at the synchronizers and meets recovery by 2.6 ns. It needs either a
buffer tree for the reset or a repair pass in the shift mode.

The clock-pin slew limit of 150 ps at the typical corner is missed on 52
pins, as in run 12. The worst, ``u_link_tx_fifo.b_addr[7]_reg/CLK`` at
298 ps, hangs on the last buffer of a gated branch (``clkbuf_3_4__f__23208_``,
a ``buf_16`` with 0.303 pF of load) whose output edge is 34 ps; the wire to
the register, 0.14 ns long, makes the rest.

Next
----

- Buffer the long leaf wires of the gated branches after the tree.

- Fold the route stage's antenna rounds into the ECO stage, whose routing
  pass repairs them anyway: run 14 spent about 70 minutes on two rounds after
  detailed routing and 30 more after each ECO session.
- Repair the reset distribution for the test modes.
- A second slow-corner ECO pass after the fast one for the last setup and
  slew misses.
Run 15
------

Run 15 rebuilt the partition from the committed files on a new machine,
from synthesis (32,095 cells, as before), with four changes to the flow:

- ``flow/test_reset.tcl``: the functional mode, in which every stage
  repairs, sees ``rst_n`` only at the reset synchronizers. In the shift and
  jtag modes ``test_mode`` bypasses them and ``rst_n`` reaches every reset
  pin under the crossing bound of 8.695 ns. Placement and global route now
  read the constraints in the shift mode once, repair setup there with a
  margin of 0.5 ns, and read the functional constraints again.
- ``flow/clock_leaves.tcl``, after the tree: each leaf net with a register
  clock pin over 0.15 ns at the slow corner (on placement estimates) is cut
  into clusters of sinks within 40 um, each behind a ``buf_4`` of its own
  at its centre.
- Slew and capacitance repair at global route and in the ECO keep a 10%
  margin, and the ECO's setup margin is 0.10 ns.
- The route stage no longer repairs antennas after detailed routing; the
  ECO's routing pass does.

Slow corner, functional mode unless marked:

==============================  ============  ============  =============
step                            setup (ns)    TNS (ns)      hold (ns)
==============================  ============  ============  =============
placement                       -0.83         -101.00       -2.27 (no tree)
tree, before repair             -1.08         -185.62       -2.64
tree, after repair              +0.05         0             +0.10
hold repair, fast corner        -             -             +0.05 fast
global route, before            -2.42         -26.60        +0.03
shift mode, before repair       -2.38         -447.74       -
shift mode, after repair        +0.22         0             -
global route, after repair      -0.08         -0.19         -0.03
detailed route (global-route    -0.08         -0.19         +0.05
parasitics)
==============================  ============  ============  =============

At placement the shift mode met the ``rst_n`` bound by 0.66 ns and needed
nothing. At global route, on the routes' parasitics, the same bound missed
by 2.38 ns on 1,841 endpoints; the shift-mode pass resized 40 cells and
inserted 2 buffers, after which ``rst_n`` met it by 0.50 ns and the worst
shift-mode path, ``jtag_tdo``, by 0.22 ns. That pass came after the
functional repairs at global route, which then read -0.08 ns setup (TNS
-0.19 ns) and -0.03 ns hold, where run 14 read +0.02 and +0.05 ns.

After the tree, 60 register clock pins were over 0.15 ns at the slow
corner, on 24 leaf nets: seven gated leaves of the USB TX FIFO's ``b_dout``
registers, four registers to a buffer along the SRAM's pin edge, nine
``clk_ref`` leaves, five ``clk_core`` leaves, one ``jtag_tck`` leaf and two
gated nets. Their 131 registers came apart into 107 clusters. The step added 107 buffers, after which no clock pin was
over the figure; slack after the tree's repair was as in run 14.

Detailed routing took 65 minutes with 8 threads and reached no violations
in seven iterations (16,144, 3,585, 2,891, 49, 1, 1, 0), and left 23 nets
with antenna violations for the ECO stage, against 143 minutes in run 14
with its two antenna rounds.

The ECO stage extracted the routed database at the slow corner's RC and
read -0.10 ns setup (TNS -0.17 ns), -0.22 ns hold at the slow corner, and 9
slew, 5 fanout and 13 capacitance misses. It inserted 13 buffers for those
and 1 hold buffer, and resized 2 cells for setup, after which its own
estimate read +0.02 ns (``jtag_tdo``). Its routing pass went 1,617, 1,374,
1,363, 4, 1, 1, 0; then two antenna rounds, 71 diodes on 26 nets and 5 on
2, each with a pass of the router over the whole die: 105 minutes in all,
of which the antenna rounds took about 50.

An attempt that also read the shift mode in this session, ahead of the
functional repairs, stopped in ``repair_design`` with RSZ-0074 (a net's
global routes reached 1 of its 5 pins). The shift mode had met there: the
``rst_n`` bound by 1.12 ns and ``jtag_tdo`` by 0.03 ns. The ECO now leaves
the shift mode to placement and global route.

The fast session found 92 hold misses (-0.03 ns, TNS -0.17 ns) and inserted
33 hold buffers. Its count of nets that lose their wires reads 0, because
the resizer's incremental global routing had already dropped the wires of
the nets it changed: loading the same database and repairing in the same
way in a scratch session showed 179 nets with changed pins, none with a
wire left, so the router routes each of them afresh.

The fast session's routing pass went 849, 651, 641, 9, 0, then one antenna
round (2 diodes on 1 net). The whole ECO stage took 172 minutes with 8
threads, about 70 of them in antenna rounds. The finish stage read -0.23 ns
setup (TNS -0.41 ns) at the slow corner on its own extraction, and +0.16 ns
hold there.

Sign-off of run 15
------------------

``signoff run`` on the partition's final database (after the fast session),
slow corner unless marked:

==========================  ========================================
check                       run 15
==========================  ========================================
setup, func and bist        -0.123 ns, 1 of 18,447 endpoints
                            (``read_word[1]_reg`` to
                            ``link_tx_wr_data[28]_reg``)
hold, every corner          pass
recovery, shift and jtag    pass
slew                        1 SRAM input, 0.5995 ns against 0.5952 ns
                            (``g_reorder_ram[0]``, ``A_ADDR[1]``)
capacitance                 2 SRAM outputs, 66.33 and 65.01 fF
                            against 64 fF
clock pin slew, typical     16 of 8,281 pins, worst 224 ps (limit 150)
lock, design, size,         pass
structure, placement,
bench, antenna, equiv,
crossings, grid, coverage,
parasitics, corners,
constrained, exceptions,
sdc
==========================  ========================================

Run 14 read, on the same checks: setup -0.160 ns on one endpoint, hold
-0.039 ns at the fast corner on 12, recovery -1.905 ns on 335 in the test
modes, 5 slews over (worst 2.678 ns) and 6 loads over (worst 365.5 fF) on
cells, and 52 clock pins over the slew limit (worst 298 ps).

The setup path is the one that run 14 missed, to a neighbouring bit. From
``read_word[1]_reg`` the data passes a ``mux4_1`` that drives 0.25 pF
(1.31 ns slew) and an ``a22oi_1`` that drives 0.13 pF (1.67 ns slew) before
it reaches the link TX registers. The ECO's slow session repaired it to
+0.02 ns on its own estimate of the nets it had touched, which routing
then lengthened.

The worst clock pin, ``u_link_tx_fifo.b_addr[4]_reg/CLK``, is one of five
registers within about 100 um of each other whose leaf buffer
(``clkbuf_3_2__f__23208_``, a ``buf_16``) stands about 560 um away. At the
tree step its placement estimate lay under the 0.15 ns figure, so the leaf
was not split; the routed wire then took it over.

Whole sign-off run and DRC
--------------------------

The whole ``signoff run --record`` on this database took 82 minutes with 8
threads and wrote ``runs/signoff.csv``. Besides the items above it passed
LVS, routing, RTL, equivalence, gate-level simulation (24 runs, MBIST among
them), mutants, coverage, IR and power. Its DRC found 749 NW.b1 markers
(P-well under 1.8 um between N-wells of different nets), in rows along the
SRAMs' long edges: between SRAMs stacked 1.44 um apart (y = 732, 1,072 to
1,074 and 1,624 to 1,625 um), at the ends of the columns (522 and 2,176 um),
and about 45.5 um above the lower edge of four of the 512x64 SRAMs (586,
926, 1,478 and 2,030 um), which the deck takes as black boxes. The rest of
the deck passed.

Second slow-corner session (run 15, ``eco2``)
---------------------------------------------

A second slow-corner session ran on the extraction of the fast session's
database (``make eco2``, 70 minutes with 8 threads). It read -0.23 ns setup
(TNS -0.41 ns) and +0.16 ns hold, inserted 13 buffers for 3 slew, 12
capacitance and 6 fanout misses (antenna diodes count as fanout for the
resizer), resized one cell and swapped the pins of two for setup, and found
no hold miss. Its routing pass went 636, 498, 491, 1, 0, then one antenna
round (3 diodes on 2 nets). The finish stage then read -0.01 ns on its own
extraction.

``signoff run --only`` on the resulting database (lock, structure,
placement, antenna, equivalence, grid, parasitics, corners, slack, clocks,
electrical and the constraint checks):

==========================  ========================================
check                       run 15 after ``eco2``
==========================  ========================================
setup, hold, recovery       pass in every mode at every corner; worst
                            setup +0.032 ns (``jtag_tdo``), +0.072 ns
                            on ``clk_core``; worst hold +0.032 ns
slew and capacitance        the same 3 SRAM pins as before
clock pin slew, typical     16 of 8,281 pins, worst 224 ps
others run                  pass
==========================  ========================================

Its routing check passed too (43 minutes).

Whole sign-off run of run 15b
-----------------------------

The whole ``signoff run --record`` on the database after ``eco2`` took 86
minutes with 7 threads and wrote ``runs/signoff.csv``: ``SIGNOFF OPEN``, 25
checks passed, and drc, clocks and electrical open with the figures above
(setup +0.032 ns, hold +0.032 ns; the same three SRAM pins; 16 clock pins
over 150 ps at the typical corner, worst 224.06 ps; 749 NW.b1 markers).
LVS, routing, antenna, RTL, equivalence, gate-level simulation (24 runs,
MBIST among them), mutants, coverage (95.1% of lines, 93.0% of branches),
IR (0.26% on VSS) and power (37.1 mW on the workload) passed. The run was
written to a folder of its own and then moved to the default folder, where
the chip's check of the levels reads it.

The deck's NW.b1 report holds 2,527 markers, of which the sign-off counts
the 749 outside the SRAMs: 684 in the 1.44 um gaps between stacked pairs
(y = 732, 1,072 and 1,624 um), 64 between the top of ``g_retry_ram[0]``
and the first row above it (2,176 um), and one between the top of
``g_reorder_ram[1]`` and the first row of its channel (263 um). The other
1,778 lie inside seven of the eight 512x64 SRAMs, which the sign-off takes
as black boxes; the earlier description of some of them as counted rows
45.5 um above the SRAMs' edges was wrong.

Next
----

- Buffer the three SRAM pins by hand in the ECO: the resizer left an SRAM
  input 4 ps over its slew limit and two SRAM outputs 1 to 2 fF over theirs
  in both slow-corner sessions.
- Split clock leaves by the distance from the leaf buffer to its registers
  as well as by the estimated slew.
- Keep stacked SRAMs apart by more than the NW.b1 spacing, or abutted, and
  find what the deck marks inside the 512x64 SRAMs.
- Antenna rounds took about 70 of the first ECO stage's 172 minutes, each
  with a pass of the router over the whole die: a larger margin in the ECO's
  own antenna repair would need fewer rounds.

Run 16
------

Run 16 rebuilt the partition from the floorplan on, from the same netlist
(32,095 cells), with the changes that run 15's sign-off called for:

- Floorplan (``flow/floorplan.tcl``): a row's height (3.78 um) between
  stacked SRAM pairs, which leaves 5.22 um between the backs of two 512x64
  SRAMs, and cell rows kept 2.4 um from a macro's upper and lower edges
  (1.0 um before). The east column's channels narrow from 166.32 to
  162.54 um; core and die stay 2,223.84 x 2,226.42 and 2,244.00 x
  2,249.10 um. The floorplan rules check now has a rule for this (macros at
  least 1.8 um apart where they overlap in x, rows at least 2.2 um from
  their upper and lower edges): it fails on run 15's floorplan in 9 places
  and passes on run 16's.
- Clock leaves (``flow/clock_leaves.tcl``): a leaf net is also cut when one
  of its register clock pins lies more than 150 um (Manhattan, between the
  cells' origins) from the net's driver, and only the register clock pins
  move to the new leaves.
- SRAM pins (``flow/macro_pins.tcl``): at placement, at global route and in
  the ECO's slow sessions, every SRAM input whose slew and every SRAM output
  whose load lies within 10% of its limit (by the timer's own checks) gets a
  ``buf_4`` just outside the SRAM's pin edge: before the input, or after the
  output.
- Global route repairs the test-mode reset first, in the shift mode, and
  then the functional mode.
- The ECO's first routing pass also carries diodes for the antenna misses
  that the route stage left, and antenna repair keeps a 20% margin.

Slow corner, functional mode unless marked:

==============================  ============  ============  =============
step                            setup (ns)    TNS (ns)      hold (ns)
==============================  ============  ============  =============
placement                       -0.83         -0.90         -2.28 (no tree)
tree, before repair             -0.59         -55.38        -2.53
tree, after repair              +0.04         0             +0.10
hold repair, fast corner        -             -             +0.05 fast
global route, before            -1.74         -42.77        -1.26
shift mode, before repair       -2.68         -983.86       -
shift mode, after repair        +0.19         0             -
global route, after repair      -0.24         -0.53         -0.35
detailed route (global-route    -0.24         -0.53         -0.39
parasitics)
ECO, on the route's extraction  -0.13         -0.13         -0.00
==============================  ============  ============  =============

Placement put buffers at 33 SRAM pins: 23 inputs between 0.545 and
0.585 ns of slew (limit 0.5952 ns), mostly the retry buffers' ``A_DIN``,
and 10 outputs between 58.9 and 63.8 fF of load (limit 64 fF), all
``A_DOUT`` of the Ethernet and USB TX FIFOs. Global route found none left
within 10%.

After the tree, 50 register clock pins were over 0.15 ns at the slow
corner. The step cut 16 nets for their slew and 53 more for a register
beyond 150 um, 69 in all, and added 179 buffers; 32 register clock pins
were still over 0.15 ns on the placement estimate afterwards, against none
in run 15, because a leaf buffer at the far end of a long wire sees the
wire's slow edge at its input.

At global route the one hold miss, -0.39 ns after repair, is
``link_tx_wr_data[4]_reg`` to ``u_link_tx_fifo.b_din[4]_reg``: the capture
clock passes the FIFO's clock gate (``_47022_``, an ``slgcp_1``), whose
output took 1.30 ns to the gated tree's root buffer there.

.. image:: shebelle_core_route.png
   :alt: Run 16 after detailed routing: SRAM columns on the west and east
         edges, logic in the channels and the middle

Detailed routing took 53 minutes with 8 threads and went 16,199, 3,378,
2,780, 84, 13, 7, 7, 0, leaving 12 nets with antenna violations (23 in
run 15).

The ECO's slow session read -0.13 ns setup on one endpoint and -0.00 ns
hold on its extraction, inserted 13 buffers for 3 slew, 9 capacitance and
8 fanout misses, one buffer at an SRAM input (``u_link_tx_fifo``
``B_DIN[20]``, 0.538 ns), 2 hold buffers and 15 diodes on the 12 antenna
nets, and resized one cell and swapped the pins of another for setup. Its
routing pass went 1,940, 1,386, 1,361, 8, 0, after which 5 nets still broke
the antenna rule (the diodes had been placed for the route stage's wires,
and the pass routed those nets again), so one antenna round followed with
7 diodes (85, 6, 5, 0). The session took 72 minutes, as in run 15: folding
the route stage's antenna misses into the first pass saved no round.

The fast session found 64 hold misses (-0.04 ns, TNS -0.08 ns), inserted
58 hold buffers, and routed them in one pass (672, 565, 560, 7, 0) and one
antenna round (2 diodes on 2 nets): 64 minutes. The second slow session
(``eco2``) read +0.03 ns setup and +0.14 ns hold, inserted 3 buffers for 9
capacitance and 3 fanout misses, found no SRAM pin within 10% of its limit,
and routed in one pass (505, 435, 435, 1, 0) with no antenna round: 36
minutes. The finish stage read +0.03 ns setup and +0.14 ns hold at the slow
corner on its own extraction.

Sign-off of run 16
------------------

``signoff run --record`` on run 16's final database (whole, 8 threads),
slow corner unless marked. The run was made from a second checkout of the
same commit, where the lock check reads N/A because the locked limits are
not beside that checkout; ``signoff lock`` from the project's root passes.

==========================  ====================  ====================
check                       run 15b               run 16
==========================  ====================  ====================
setup, every mode           +0.032 ns             +0.004 ns
                            (``jtag_tdo``)        (``jtag_tdo``)
hold, fast corner           +0.053 ns             +0.054 ns
slew, capacitance           1 SRAM input, 2 SRAM  1 cell output,
                            outputs over          302.2 fF against
                                                  300 fF (``_31556_``,
                                                  a ``mux4_1``)
clock pin slew, typical     16 pins over,         pass
                            worst 224 ps
NW.b1 markers               749                   none
==========================  ====================  ====================

The run took 88 minutes with 8 threads and read ``SIGNOFF FAIL``: 24
checks passed, electrical is open with the one load above, and drc and
clocks failed only because ``signoff/pending`` still held run 15b's rows for
them, which nothing failed under. Both rows are gone now. The deck passed
every rule, and its NW.b1 table reported no marker at all, where run 15b's
held 2,527, inside the SRAMs as well. LVS, routing, antenna, RTL,
equivalence, gate-level simulation (24 runs), mutants, coverage, IR, power,
design, size, structure, bench, placement, grid, crossings, parasitics,
corners, macros and the constraint checks passed.

Flat timing
-----------

``make flat-timing`` now reads each level's netlist and parasitics from its
sign-off run (``layout/final.v`` and ``parasitics/CORNER.spef``), so that
both levels are timed on the extraction that signs them off. On run 15b
and chip run C3 that read -0.042 ns of setup in func and bist at the slow
corner, on the same endpoint as before (``link_tx_wr_data[28]_reg``). Its
clock comes from the pad's ``p2c`` with a 0.58 ns edge, where the
partition's sign-off drives ``clk_core`` with a ``buf_8``.

The chip was built again around run 16 (run C4, same 2,961 um die), and
its ``signoff run --only`` without the decks and simulations passed slack,
clocks, antenna, IR, power and the constraint checks, with routing
(``top_layer``) and electrical (the ULPI pads) open as before. Flat timing
on run 16 and C4:

==========  ================  ================
mode        setup, slow (ns)  hold, fast (ns)
==========  ================  ================
func, bist  +0.079            -0.035
shift,      +0.297            -0.035
jtag
==========  ================  ================

Hold reads -0.026 ns at the slow corner too. The two misses go from
``scan_in[0]`` and ``scan_in[1]`` through their pads to the first flop of
their chains (``g_reorder_ram[1].u_ram.dout[1]_reg`` and
``u_link_tx_fifo.b_dout[28]_reg``), whose clocks arrive 1.60 ns after the
clock pad's input at the fast corner, behind a clock gate. The partition's
own run meets hold on these ports against its budgets by +0.054 ns, so the
scan input budgets need the latest register arrival, not the mean.

The chip's whole run
--------------------

``signoff run --record`` on chip run C3 (around run 15b) took four hours
with 6 threads and read ``SIGNOFF FAIL``: 24 checks passed, among them the
bench, gate-level simulation, coverage, slack (+0.455 ns setup, +0.211 ns
hold on the partition's Liberty), clocks, antenna, IR and power. The mutant
check failed with 24 of 30 caught over all modules, which the chip
testbench's new checks have since raised to 30 of 30 (``runs/mutants.rst``).
Routing (``top_layer``), electrical (the ULPI pads) and levels stayed open
as listed, and LVS waits for a partition that passes its own run. The DRC
stopped after 14,507 s, when KLayout was killed on the chip's first extra
rule set (exit -9, no output): the chip's rules were not judged.

Next
----

- Give the chip's DRC the time it needs (``patience`` in its
  configuration), or the memory, and run it on its own.
- Derive the scan inputs' hold budgets from the latest clock arrival at
  their first flops, or buffer those inputs for hold in the partition.
- Drive the partition's clock ports in the chip from a buffer beside each
  clock pad, so that the edge matches the ``buf_8`` of the partition's
  budgets.
- Repair the last load miss (``_31556_``, 302.2 fF against 300 fF) in an ECO
  session with a larger load margin.
- The link TX FIFO's clock gate ``_47022_`` drove its gated tree's root through a long
  wire (1.30 ns at global route): place the gated roots next to their gates.

Run 17
------

Run 17 is run 16's database after one more ECO session pair (``eco3``),
from its second slow-corner session on. Three things changed ahead of it.

- The partition's tree figures, the mean register arrival of each clock
  that the port budgets subtract, had been fixed before the trees grew with
  the SRAM advance and the cut leaves. ``make tree-figures``
  (``flow/tree_figures.tcl``) measured them on run 16's final database and
  extraction, and the SDC now holds them. ``clk_core`` went from 2.41 to
  3.12 ns at the slow corner and from 1.05 to 1.30 ns at the fast one.

  ==========  ===============  ===============  ===============
  clock       fast (ns)        typical (ns)     slow (ns)
  ==========  ===============  ===============  ===============
  clk_core    1.05 to 1.30     1.54 to 1.95     2.41 to 3.12
  clk_ref     0.84 to 0.97     1.20 to 1.45     1.85 to 2.29
  ulpi_clk    0.53 to 0.58     0.77 to 0.87     1.19 to 1.36
  jtag_tck    0.37 to 0.45     0.53 to 0.67     0.82 to 1.02
  ==========  ===============  ===============  ===============

  This is what flat timing of run 16 had shown: the first flop of scan
  chain 0 was clocked 1.60 ns after the clock pad's input, and the budget
  had allowed 1.17 ns. The driving cell's delay stays in each figure, since
  the clock pad's slower edge costs the partition's first clock buffer about
  as much (0.18 ns flat against 0.08 ns in the partition's own run).
- The new ``jtag_tck`` figure took 0.16 ns from ``jtag_tdo``'s setup at the
  slow corner, and the session's first try read -0.13 ns there. Two edits by
  hand (``flow/eco_tdo.tcl``) shorten the launch: the repair buffer
  ``place6432`` between the TDO flop and its port buffer goes, since the two
  now stand 7 um apart, and a ``buf_16`` at the ``jtag_tck`` port takes the
  tree's two roots, so that the port drives only that buffer and the TDO
  clock inverter instead of 0.19 pF across the partition. The ``jtag_tck``
  figures above include 0.03 to 0.04 ns for that buffer, estimated before
  the session. ``remove_buffers`` stopped with GRT-0703 inside the
  incremental global route, so the buffer's load moves to the flop's net by
  netlist edit.
- The slow session repairs loads with a 20% margin (``ECO_CAP_MARGIN``),
  for run 16's one load miss.

The slow session read -0.17 ns setup (``jtag_tdo``) and -0.40 ns hold on 16
endpoints (TNS -1.50 ns, the link and Ethernet inputs under their new
budgets) before repair. It made the two edits, repaired 34 load misses with
3 buffers, left ``jtag_tdo`` at -0.061 ns on the stale parasitics of the
edited nets, and inserted 16 hold buffers: 20 cells and 23 nets. Detailed
routing took four iterations (451, 358, 356, 3, 0) and three antenna rounds
of one pass each (3, 1 and 1 nets): 130 minutes, of which the antenna rounds
took about 95. The fast session read +3.11 ns setup and -0.06 ns hold on 9
endpoints, inserted 9 hold buffers and routed them in one pass (412, 397,
396, 0) with no antenna round: 34 minutes. The finish stage read +0.04 ns
setup and +0.07 ns hold at the slow corner on its own extraction.

``make tree-figures`` on run 17 gives the same figures for ``clk_core``,
``clk_ref`` and ``ulpi_clk`` and, for ``jtag_tck``, 0.478, 0.696 and
1.073 ns: the port buffer added 0.05 ns at the slow corner, 0.01 ns more
than the estimate. The SDC keeps the estimate for this run, so its
``jtag_tdo`` budget is 0.05 ns looser than the measured figure gives.

Sign-off of run 17
------------------

``signoff run --record`` on run 17's final database (whole, 8 threads, from
the project's root):

==========================  ====================  ====================
check                       run 16                run 17
==========================  ====================  ====================
setup, every mode           +0.004 ns             +0.081 ns
                            (``jtag_tdo``)        (``jtag_tdo``)
hold, slow corner           met                   +0.012 ns
                                                  (``link_rx_data[15]``)
hold, fast corner           +0.054 ns             +0.054 ns
slew, capacitance           ``_31556_`` at        ``_31556_`` at
                            302.2 fF              302.2 fF
==========================  ====================  ====================

The run took 77 minutes with 8 threads and read ``SIGNOFF FAIL``: 26 checks
passed, among them the deck (every rule), LVS, routing, antenna, clocks,
slack in every mode at every corner, RTL, equivalence, gate-level
simulation (24 runs), mutants, coverage, IR and power. Electrical failed on
the one load, whose pending row had been taken out ahead of the run on the
expectation that the 20% margin would clear it, and the constraint check
failed because the partition's port bounds in its sign-off configuration
still came from the old tree figures (for example the Ethernet inputs'
largest delay, 8.09 ns at the slow corner against a bound of 8.5 ns). The
bounds are now derived from the same figures as the constraints, and
``signoff run --only sdc`` on run 17 passes with them (41 of 41 items). In
the modes other than shift the scan outputs' bounds take the slow corner's
minimum at both ends, since the corners' ranges no longer overlap (7.35 ns
at the slow corner's minimum against 6.95 ns at the fast corner's maximum).

With the measured ``jtag_tck`` figures ``jtag_tdo`` would read about
+0.03 ns. The load miss is unchanged. Its net runs from the ``mux4_1`` to a
``mux2_1`` far across the retry RAMs and carries 267.5 fF in the final
extraction, which sign-off raises by 12% for maximum RC. The ECO's own
extraction, made before the finish stage's fill, read it under the 20%
margin, so the fill's coupling is what takes it over.

Flat timing of run 17 and chip run C5
-------------------------------------

The chip was built again around run 17 (run C5, same die). Its
``signoff run --only`` with the layout and timing checks passed 13 checks,
with routing (``top_layer``) and electrical (the ULPI pads) open as listed.
``make flat-timing`` on both levels' sign-off extractions now passes in every
mode:

==========  ================  ================  ================
mode        setup, slow (ns)  hold, slow (ns)   hold, fast (ns)
==========  ================  ================  ================
func, bist  +0.030            +0.105            +0.042
shift,      +0.587            +0.106            +0.042
jtag
==========  ================  ================  ================

The worst setup path is inside the partition
(``read_address[0]_reg`` to ``link_tx_wr_data[26]_reg``), and so is the
worst hold path (``u_usb_parser.length[10]_reg`` to
``wr_patch_data[10]_reg``). The scan inputs, run 16's two misses, are no
longer among the worst.

The chip's DRC
--------------

The dmesg log shows why the chip's deck run on C3 stopped: the kernel's
out-of-memory killer ended two KLayout processes of the extra rule sets at
14.8 GB and 17.8 GB. Counting the shapes of the GDS that sign-off checks
shows where the memory goes. The partition's own run treats the kit's SRAMs
as black boxes, but at the chip the partition is a macro of our own whose
GDS was not yet passed by a sign-off run, so its SRAMs' bit cells are
checked flat: 12.1 million Activ shapes against 0.96 million in the
partition's own check, 21.6 million contacts against 7.5 million, and
16.3 million Metal1 shapes against 0.98 million. A rerun of the first extra
rule set alone on C3's GDS was still deriving layers after two hours at
14 GB. A macro of our own needs an earlier run in which drc and lvs passed
on the same GDS, and run 17's whole run is the first such run.

The chip's whole run on C5 (``signoff run --record``, 6 threads, 60 minutes)
read ``SIGNOFF FAIL``: 26 checks passed, among them LVS, slack on the
partition's Liberty (+0.634 ns setup, +0.265 ns hold), clocks, IR, power,
the bench, gate-level simulation, coverage and mutants. DRC failed, and
routing (``top_layer``), electrical (the ULPI pads) and levels (the
partition's run reads FAIL) are open as listed. The density rules passed.

The run followed run 17's. Its checked GDS was 23.8 MB
against C3's 141.8 MB, the partition now being taken as checked, and each
of the extra rule sets took about a minute. The deck found three rules
broken outside the partition:

==========  =======  ==============================================
rule        markers  cause
==========  =======  ==============================================
GFil.j      7,157    GatPoly fill strips on a grid of their own
                     ended over Activ fill squares (end cap under
                     0.18 um)
TV2.a,      50 each  two TopVia2 arrays overlapping where a
TV2.b                partition strap meets its own net's pad strap
                     over the ring (west VSS near y = 1,345 um,
                     east VDD near y = 1,990 um)
==========  =======  ==============================================

The Pad.fR markers of the kit's bond pads against their I/O cells were
noted and not counted, as the sign-off's rules for IHP allow. C3's deck had
reported the same TV2 markers before it stopped. The chip flow now centres
one 4.0 um GatPoly strip across each Activ square (0.2 um end caps, 0.8 um
between strips), and leaves out a partition strap's ring via where its own
net's pad strap already joins both to the ring.

Chip run C6 is C5 with those two changes (33,378 GatPoly strips against
32,491). Its whole run (``signoff run --record``, 6 threads, 55 minutes)
reads ``SIGNOFF OPEN``: 27 checks pass, the deck among them with no marker
counted (the 1,101 Pad.fR markers noted as before) and the density rules,
LVS, slack (+0.634 ns setup, +0.265 ns hold on the partition's Liberty),
clocks, IR, power, the bench, gate-level simulation, coverage and mutants.
Routing (``top_layer``), electrical (the ULPI pads) and levels are open as
listed. Flat timing of run 17 and C6 gives the same figures as with C5.

Next
----

- Repair loads on an extraction that includes the fill, or give the
  ECO's extraction the fill's share, so that the last load miss
  (``_31556_``) is seen before sign-off.
- Take the measured ``jtag_tck`` figures (0.48, 0.70 and 1.07 ns) into the
  constraints, and rebuild from placement, so that every stage reads the
  measured trees.
- Three antenna rounds of one net each took 95 of the slow session's 130
  minutes: place a diode at that net's driver in the session's first pass.
- The IR run at the BIST groups' power (``make ir-bist``) reads the same
  worst drop for every group, 0.76 mV on VDD, at a standard-cell row near
  (759, 869) um, while the lowest SRAM supply pin is always one of the
  active group's (0.22 mV). Run 12 read 0.39% on VSS on its older grid and
  floorplan. Where that drop went between runs 12 and 17 has not been
  looked at.

Run 18
------

Run 18 rebuilds the partition from synthesis on the RTL with the USB fixes
for design review DR-14 and DR-15 (commit 4dea7e4 for synthesis and
placement, the spot search below for the tree on). Synthesis gave 33,292
cells, and the floorplan at 55.9% a core of 2,234.40 x 2,237.76 um.

The tree stage stopped on its first try with ``cts: no free spot for a spare
group near 430.08 1471.34 um``: the point lies in the 7 um gap between the
Ethernet RX FIFO and the USB TX FIFO in the west column, whose nearest free
spots beside those macros already held groups. The stage now searches
outwards from such a point, in rings 2 um apart up to the 235 um reach, for
a spot on no macro; the free row 227 um north of the point answers it, and
the stage placed 77 groups (924 gates) with every grid point within 233.2 um
of one.

At global route (no overflow) the stage read -0.03 ns setup (TNS -0.10 ns)
and -0.11 ns hold (TNS -0.19 ns) before the ECO sessions. Detailed routing
reached 0 violations with 20 nets left to the antenna repair of the first
ECO session. The ECO sessions, including the new fourth one for loads on
the extraction, the finish stage and the sign-off run had not finished when
this record was written.

Run 18's build was lost with its machine before the ECO sessions finished,
so it has no later figures.

Run 19
------

Run 19 rebuilds the partition from synthesis on the RTL with the fixes for
design review DR-24 and DR-25 (commit 857f5d8). Synthesis gave 33,177 cells,
and the floorplan at 55.9% the same core and die as run 18. Synthesis to
the tree took 12 minutes with 8 threads: 77 spare groups within 233.2 um of
every point, and the SRAM ports clocked 0.83 to 1.40 ns ahead of their
registers. The tree's mean register arrival for ``clk_core`` at the slow
corner is 3.416 ns by the tree stage's estimate, against 3.189 ns in run 18
and 3.12 ns in the constraints, to be measured again on the final database.

At global route (no overflow) the stage read -0.18 ns setup (TNS -0.67 ns)
and -0.54 ns hold. The worst setup paths run from a retry port's
``read_word`` register to ``link_tx_wr_data``, through a ``nand2b_1`` and a
``mux4_1`` that each drive about 0.25 pF of wire at slews of 1.5 ns.
Detailed routing took 50 minutes (17,663, 3,468, 2,902, 52, 0 violations)
and read -0.09 ns setup and -0.54 ns hold on global-route parasitics.

.. image:: shebelle_core_route_run19.png
   :alt: Run 19 after detailed routing: SRAM columns on the west and east
         edges, logic in the channels and the middle

The ECO stage is now one session pair and one slow session. Runs 15 to 18
had grown a session pair for each miss that the one before had left (the
second slow session, the TDO edits with the 20% load margin, the load
repair on the extraction), and each pair reran the router's passes over the
whole die, two to five hours in all. The slow session now makes every one
of those repairs in one pass, and the second slow session stays to catch
what the fast session's hold buffers move.

On the 1.12 extraction the slow session read -0.09 ns setup (TNS -0.15 ns)
and -0.26 ns hold (TNS -1.30 ns). ``eco_tdo.tcl`` found no repair buffer
between ``jtag_tdo_reg`` and its port buffer this time and moved the two
``jtag_tck`` tree roots behind a port buffer. repair_design inserted 12
buffers (42 load, 6 slew, 6 fanout misses at its 20% margin), and the load
repair on the extraction still found 13 nets over 90% of their drivers'
limits, two of them over the limit (``_08613_`` at 306.7 fF and
``_16342_`` at 311.2 fF, both ``mux4_1``), which repair_design had judged
repaired. Then 3 buffers at SRAM pins, 3 setup endpoints (one cell resized)
and 11 hold endpoints (10 buffers).

The slow session's routing pass went 2,731, 1,754, 1,733, 4, 2, 2, 0, then
one antenna round (410, 40, 22, 0), 80 minutes in all with 8 threads. The
fast session read +2.93 ns setup and -0.02 ns hold (TNS -0.06 ns) on 90
endpoints at the fast corner, inserted 90 hold buffers and routed them
(990, 862, 871, 12, 1, 1, 0), then one antenna round for one diode (12, 1,
0): 72 minutes, of which the antenna round took 31. The second slow session
read +0.05 ns setup and +0.13 ns hold on the fast session's database before
repair. At its 20% margin repair_design still found 21 load and 5 fanout
misses (6 buffers), and the load repair 2 nets over 90% on the extraction,
one of them ``_08626_`` again (279.9 fF behind the buffer of the first
session, which had read 296.6 fF in front of it).

The second slow session's routing went 1,119, 763, 5, 0, then one antenna
round for 4 nets (137, 2, 0): 64 minutes. Its own setup repair had ended at
+0.047 ns (``jtag_tdo``) on its estimates. The finish stage then read, at
the slow corner on its extraction (RC times 1.12):

::

  finish: timing at the slow corner on extracted parasitics
  worst slack max -0.43
  tns max -4.63
  worst slack min 0.13

Seven endpoints miss setup. The worst three:

=======  ==================================================  ===========================
slack    start                                               end
=======  ==================================================  ===========================
-0.43    ``u_transmit.g_port[0].u_port.read_word[1]_reg``    ``link_tx_wr_data[12]_reg``
-0.35    ``link_flush_reg``                                  ``u_transmit.u_retry.acked[193]_reg``
-0.33    ``link_flush_reg``                                  ``u_transmit.u_retry.acked[192]_reg``
=======  ==================================================  ===========================

The same report lists three fanout misses (``place12241`` drives 12 loads,
``fanout21192`` and ``fanout21195`` 9, against the limit of 8) and one load
miss (``fanout21195`` at 0.32 pF against 0.30 pF). The worst path runs
through ``fanout21194`` and ``fanout21064``, both ``buf_1`` driving 8 and 6
loads at 0.5 to 0.85 ns of slew, and then across the die through a
``mux4_1`` and a ``mux2_1`` that drive 0.24 and 0.22 pF of wire at 1.4 to
1.6 ns each. The ``fanout*`` buffers are the fanout repairs of
repair_design in the ECO sessions, which size on their own estimates and
leave ``buf_1`` on a critical path, and the two long wires stay just under
the 20% load margin, so no repair touches them. The setup repair that
follows sees the estimate, not the routed wire.

The whole sign-off run on run 19 was started on this database, as it is,
so that every other miss is on the table too.

Sign-off's own timing of the same database reads less than the finish
stage: -0.168 ns at the slow corner in the functional and BIST modes, on 9
endpoints (TNS -1.082 ns), with hold met at every corner. Its worst path is
the fanout of ``link_flush_reg`` to the retry manager's ``acked`` flags:

::

  link_flush_reg/Q (sg13g2_sdfrbpq_1)    8  148.4 fF   0.977 ns   4.314
  place12094/X (sg13g2_buf_2)            4  169.0 fF   0.745 ns   5.059
  fanout21066/X (sg13g2_buf_1)           2  106.1 fF   0.740 ns   5.798
  fanout21193/X (sg13g2_buf_1)           8  179.8 fF   1.068 ns   6.866
  place12037/X (sg13g2_buf_1)            7  109.3 fF   0.882 ns   7.748
  place12020/X ... place12013/X          eight buf_1 in a chain   11.091
  u_transmit.u_retry.acked[193]_reg/D                             11.206
  slack                                                           -0.168

Placement's repair_design split the flag's fanout of several hundred under
the Liberty limit of 8 as a chain of ``buf_1``, each driving seven loads
and the next buffer, so the last flags see thirteen buffers. The ECO
sessions' fanout repairs added two more ``buf_1`` at its head.

A scratch slow session on the second slow session's database (not part of
the flow, 4 threads) read the same -0.434 ns on its 1.12 extraction and
reached +0.047 ns on its estimate by resizing 5 cells, which keep their
extracted wires. It was stopped during its routing pass to free the cores
for the chip's sign-off, so its routed result was not measured.

While the sign-off ran, ``make chip`` rebuilt the partition's final
database and GDS, because a comment in ``flow/finish.tcl`` had changed its
input hash. The netlist came out identical, and the GDS differs from the
copy in the views only in the date fields of its library and cell
records, so the run judged the same layout.

Next
~~~~

- Build high-fanout control nets such as ``link_flush`` as balanced trees,
  either by replicating the register in the RTL for each bank of flags
  (a reason from this report) or by a flow step after placement that
  replaces such chains, and give the ECO's repair_design no ``buf_1``.
- Repeat the slow session until its input extraction reads no miss, since
  each session judges the nets it changes on wire load models
  (EST-0027) and only a fresh extraction shows them.
- Measure the tree figures on the final database (``make tree-figures``):
  the tree stage's estimate for ``clk_core`` rose by 0.23 ns over run 18.
