Timing closure
==============

Run 12 met setup by 0.18 ns on the flow's own estimates after detailed
routing, and missed it by 4.33 ns when the sign-off extracted the same
database. This record covers the cause, the changes to the flow and run 14,
which rebuilt the partition from the same netlist and floorplan.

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
