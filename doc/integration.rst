Integration notes
=================

Shebelle-TNL is a 96-pad die that sits between a 100 Mb/s Ethernet PHY on
RMII, a USB 2.0 PHY on ULPI and the link PHY of an HDBaseT extender. Two chips
face each other across the link. The pad ring (``shebelle_chip``) holds the
core partition ``shebelle_core``, and the partition's ports carry the pad
names. Ports, registers and protocol rules are in the interface specification
and the specification. These notes cover what a board and its software need
on top of them.

Pinout
------

Each side holds 24 pads. Pads are numbered from the south end of the west and
east sides and from the west end of the north and south sides. ``VDD`` and
``VSS`` are the core supply, ``IOVDD`` and ``IOVSS`` the pad supply.

=====  ==============  ==============  ================  ================
pad    west            north           east              south
=====  ==============  ==============  ================  ================
1      scan_out[1]     ulpi_clk        link_tx_start     VSS
2      scan_out[0]     ulpi_data[0]    link_tx_valid     VDD
3      scan_in[1]      ulpi_data[1]    link_tx_data[0]   IOVSS
4      scan_in[0]      ulpi_data[2]    link_tx_data[1]   IOVDD
5      scan_en         ulpi_data[3]    link_tx_data[2]   link_up
6      test_mode       ulpi_data[4]    link_tx_data[3]   link_rx_err
7      jtag_tdo        ulpi_data[5]    link_tx_data[4]   link_rx_valid
8      jtag_tdi        ulpi_data[6]    link_tx_data[5]   link_rx_start
9      jtag_tms        ulpi_data[7]    IOVSS             link_rx_data[0]
10     jtag_tck        ulpi_dir        IOVDD             link_rx_data[1]
11     VSS             ulpi_nxt        link_tx_data[6]   link_rx_data[2]
12     VDD             ulpi_stp        link_tx_data[7]   link_rx_data[3]
13     rst_n           IOVSS           link_tx_data[8]   link_rx_data[4]
14     clk_core        IOVDD           link_tx_data[9]   link_rx_data[5]
15     clk_ref         VSS             link_tx_data[10]  link_rx_data[6]
16     IOVSS           VDD             link_tx_data[11]  link_rx_data[7]
17     IOVDD           spi_sclk        VSS               link_rx_data[8]
18     eth_rx_er       spi_cs_n        VDD               link_rx_data[9]
19     eth_crs_dv      spi_mosi        link_tx_data[12]  link_rx_data[10]
20     eth_rxd[1]      spi_miso        link_tx_data[13]  link_rx_data[11]
21     eth_rxd[0]      scan_in[2]      link_tx_data[14]  link_rx_data[12]
22     eth_tx_en       scan_in[3]      link_tx_data[15]  link_rx_data[13]
23     eth_txd[1]      scan_out[2]     IOVSS             link_rx_data[14]
24     eth_txd[0]      scan_out[3]     IOVDD             link_rx_data[15]
=====  ==============  ==============  ================  ================

The order follows the floorplan. The link receive bus ends at the south-east
corner beside the link FIFOs, the ULPI pads face the USB FIFOs at the top of
the west macro column, and the Ethernet pads face the Ethernet FIFOs below
them. The clock pads sit beside the west side's core supply pads. The
east side carries 18 outputs at 16 mA that switch together, so it has two
pairs of pad supply pads between the bus groups.

``ulpi_data`` is bidirectional. The chip drives it only while ``ulpi_dir`` is
low, and the pad's output enable comes from the partition's ``ulpi_data_oe``.

The pinout report (``make pinout-report``, in ``build/reports/pinout.txt``) is
read from the chip's final database and adds each pad's cell, direction and
bond pad centre. ``make pinout-check`` compares its pads with the table above
and fails on any difference.

Clocks
------

============  ==============  =========  =========================================
clock         source          rate       notes
============  ==============  =========  =========================================
clk_core      oscillator pad  115 MHz    core units, SPI oversampling, MBIST
clk_ref       oscillator pad  50 MHz     RMII and the link PHY interface. The same
                                         50 MHz must reach the Ethernet PHY and
                                         the link PHY, since both interfaces are
                                         system-synchronous to it.
ulpi_clk      USB PHY         60 MHz     ULPI output clock of the PHY
jtag_tck      tester          10 MHz     TAP only
============  ==============  =========  =========================================

The clocks are asynchronous to each other, and no frequency relation is
assumed. ``ulpi_clk`` may stop (PHY suspended or unpowered). A USB soft reset
given while it is stopped holds the core side of the USB path in reset until
the clock returns.

In scan shift the tester drives ``clk_core``, ``clk_ref`` and ``ulpi_clk`` in
phase at 25 MHz.

Resets
------

``rst_n`` is asynchronous and active low. It is released through a two-flop
synchronizer in each domain, so every clock that is running must be running
for a few cycles before and after ``rst_n`` rises. After release each end is
``down`` and starts the link as described below.

Software can reset one function through CONTROL (Ethernet bit 0, USB bit 1,
link bit 2). A function stays in reset while its bit is set, and STATUS shows
when each function is actually in reset. Traffic resumes on release without
any further step, and only whole frames and packets are delivered.

Link start
~~~~~~~~~~

After ``rst_n``, a link soft reset or the end of an MBIST run, an end empties
its buffers and drops every received packet for one ``START_PERIOD``. It then
sends a restart request every ``START_PERIOD`` until a restart reply returns,
and then a confirm request every ``START_PERIOD`` until a confirm reply
brings it up. ``START_PERIOD`` must therefore be longer than the link
round trip, from sending a request to receiving its reply through both link
PHYs. The reset
value (1150 cycles, 10 us) covers a round trip of up to 10 us, against about
2 us with four data packets waiting in the far end's link TX FIFO. Software must
write a larger value before releasing the link soft reset when the link PHYs
add more latency.

A restart request makes a far end that is up empty its buffers and restart
its streams, and a confirm request restarts nothing. A start of either end,
after any of the three causes, therefore restarts both ends' streams, and a
repeated request does not.

``RETRY_TIMEOUT`` (reset value 2300 cycles, 20 us) should also be longer than
the round trip plus the time a report can wait behind a data packet. A shorter
value is safe but replays segments before their ACK can return.

Test access
-----------

``test_mode`` is a static pin. ``scan_en`` is 1 while a chain shifts and 0
for the capture clock, and the tester switches it between the two with the
scan inputs' timing. Tie both low on a board.

======  =========  =======  ===============================================
mode    test_mode  scan_en  use
======  =========  =======  ===============================================
func    0          0        application
shift   1          1        scan shift through four chains at 25 MHz
jtag    1          0 or 1   JTAG access with reset synchronizers bypassed,
                            and scan capture
======  =========  =======  ===============================================

Scan: every flop except the TAP's is on one of four chains, ``scan_in[i]`` to
``scan_out[i]``, balanced to within one flop. Soft resets are forced off and
the reset synchronizers are bypassed while ``test_mode`` is 1.

JTAG: the TAP is IEEE 1149.1 with a 4-bit instruction register and no TRST
pin. It is reset by ``rst_n`` and by five TCK cycles with TMS high.

=====  ============  =====  ==============================================
IR     instruction   DR     use
=====  ============  =====  ==============================================
0001   IDCODE        32     reads 0x10B5E001, also selected after reset
0100   MBIST_CTRL    1      Update-DR with 1 starts a memory BIST run
0101   MBIST_STATUS  16     bit 0 done, bit 1 pass, bits 15:2 failing
                            macros
1111   BYPASS        1      bypass, also every unused code
=====  ============  =====  ==============================================

MBIST: a run tests all 14 SRAMs with March C- at speed on ``clk_core``, in
four power groups, in about 21,000 cycles (0.18 ms; in ``make mbist-fault`` on the
release run's final netlist the macros are enabled from 247.8 ns to
178,863.7 ns of simulated time, 20,542 cycles). Starting it resets every
function, so traffic stops, and a link start follows the run. Read
MBIST_STATUS before any chip reset, since ``rst_n`` clears it. The failing
macro map is in the order retry 0 to 3, reorder 0 to 3, Ethernet RX, Ethernet
TX, USB RX, USB TX, link TX, link RX.

The BIST reaches each two-port macro through its port B only. Port A, the
write side from ``clk_ref`` or ``ulpi_clk``, is not exercised, so a fault in
a port A's own address or write path is not found by MBIST. Scan covers the
logic up to the macro pins on both ports.

Power
-----

Each side has one ``VDD`` and one ``VSS`` pad, so the core is fed from four
pads per rail. The static IR drop limit is 2% per rail at 1.25 times the peak
workload's power, shared as 1.2% inside the partition and 0.4% in the top
grid at the workload's own power. Every core supply pad must be bonded, since
the grid is sized on all four.

Pad supplies are one ``IOVDD`` and one ``IOVSS`` pad per side, and two of each
on the east side for the link transmit bus.

The release run of release 1.1 (run 25 and chip run C11) met the IR limits
in its sign-off runs at the workload's power (partition 36.39 mW, chip
69.52 mW with the pads): 0.050% on VDD and 0.054% on VSS inside the
partition, 0.208% on VDD and 0.212% on VSS at the chip fed from its four
core supply pads per rail, or 0.260% and 0.265% at 1.25 times that power.
Both levels together at 1.25 times drop 0.323% on VDD and 0.333% on VSS,
at most 16.7% of the 2%. The largest MBIST
group (retry 0 to 2, 82.89 mW with the standard cells) drops 0.073% inside
the partition (``make ir-bist``). ``make reports`` writes these figures
into ``build/reports/ir.txt``.

Partition budgets
-----------------

The partition is timed from the mean clock arrival at its registers, and its
port budgets are the chip's moved across the pads, the top wires and the
clock's insertion (``doc/plan.rst``, Clocks and timing budgets). The
partition's SDC holds the mean register arrivals that run 19 measured on its
final database (``make tree-figures``):

============  ========  ========  ========
clock         slow      typical   fast
============  ========  ========  ========
clk_core      3.22 ns   2.01 ns   1.34 ns
clk_ref       2.04 ns   1.29 ns   0.86 ns
ulpi_clk      1.41 ns   0.89 ns   0.60 ns
jtag_tck      1.04 ns   0.66 ns   0.45 ns
============  ========  ========  ========

The port bounds that the partition's sign-off holds, derived from them by
``make port-bounds``, are the tightest of the three corners:

=========================================  =========  ================  ============
ports                                      direction  min ... max (ns)  modes
=========================================  =========  ================  ============
eth_rxd, eth_crs_dv, eth_rx_er, link_rx_*  input      1.05 ... 8.3      all
eth_txd, eth_tx_en, link_tx_*              output     6.3 ... 11.0      all
ulpi_data_i, ulpi_dir, ulpi_nxt            input      -0.7 ... 7.95     all
ulpi_data_o, ulpi_data_oe, ulpi_stp        output     5.65 ... 8.85     all
jtag_tms, jtag_tdi                         input      -0.55 ... 40.3    all
jtag_tdo                                   output     6.15 ... 43.65    all
scan_in                                    input      -1.45 ... 14.15   shift
scan_out                                   output     7.45 ... 19.6     shift
=========================================  =========  ================  ============

A partition rebuilt from other RTL moves its trees. After it, ``make
tree-figures`` measures them again, the SDC takes any figure that moved by
more than 10 ps, and ``make port-bounds`` shows the bounds to take into the
sign-off configuration.

Rebuild
-------

Everything is rebuilt from a clean checkout with the installed tools and
the IHP SG13G2 kit in ``$PDK_ROOT``:

- ``make ci`` runs the function checks, the partition's placement and the
  early constraint checks (470 s on commit 3ceece2 with 4 threads a step).
- ``make signoff THREADS=12`` builds both levels to GDS and their views,
  runs the signoff command on both with ``--record``, flat timing, the own
  checks and the reports. Each stage is redone only when the content of its
  inputs changes, and a run at the same thread count gives the same
  databases. The release run of release 1.1 took 12,515 s at 12
  threads (run 25 and C11, ``runs/release-1.1.rst``), that of release 1.0
  10,220 s (run 22 and C10), and run 21 on a slower machine 19,543 s.

Views
-----

``make views`` writes each level's views from its final database into
``build/shebelle_core/views/`` and ``build/shebelle_chip/views/``, and
``make signoff`` builds them on the way to the sign-off runs. Each corner's
Liberty and parasitics come from an openroad session of their own, because a
session with several corners loaded gave the fast view the slow corner's
clock-to-output. None of the views is committed.

==============================  ==========  =====================  ==========================================
file                            level       corner or mode         use
==============================  ==========  =====================  ==========================================
``NAME.gds``                    both        -                      layout, with fill; the chip's has the
                                                                   pad ring and seal ring
``NAME.lef``                    both        -                      abstract for placement and routing
``NAME.v``                      both        -                      netlist with scan, for simulation and
                                                                   LVS
``NAME_slow.lib``               both        slow (1.08 V, 125 C)   timing model for setup
``NAME_typ.lib``                both        typical (1.2 V, 25 C)  timing model, power
``NAME_fast.lib``               both        fast (1.32 V, -40 C)   timing model for hold
``NAME_slow.spef``              both        maximum RC             parasitics, kit's rules scaled by 1.11
``NAME_typ.spef``               both        nominal RC             parasitics
``NAME_fast.spef``              both        minimum RC             parasitics, kit's rules scaled by 0.89
``NAME_MODE_CORNER.sdc``        both        func, shift, bist,     constraints of each mode as read at
                                            jtag at each corner    that corner
==============================  ==========  =====================  ==========================================

NAME is ``shebelle_core`` or ``shebelle_chip``. The chip's Liberty is
written with the partition's Liberty of the same corner as its macro. The
partition's port budgets in its SDC follow the tree figures measured on the
partition (``doc/plan.rst``, Clocks and timing budgets), so its Liberty and
its SDC carry the same clock arrivals.

Limitations
-----------

- Facing a host, up to three bulk IN packets per endpoint are fetched ahead
  once the host takes data. A packet fetched ahead is held at the head of the
  USB TX FIFO until the host asks that endpoint again, and answers for other
  endpoints wait behind it.
- Isochronous packets get no local answer and are forwarded as they come.
- Bus reset, suspend and the high-speed chirp are left to the USB PHY and the
  far-end software. The adapter assumes a high-speed bus.
- Facing a device, a NAKed OUT is set aside and retried after each SOF while
  other endpoints go on, in up to four slots. A device that waits for a
  transfer queued more than about 1.5 KB behind the OUT it refuses, or more
  than four endpoints that refuse at once while each waits for another, can
  still deadlock the USB path, since the set-aside OUT holds the USB TX FIFO
  behind it.
- Port A of the six 2P SRAMs is not exercised by MBIST.
- A link start loses the segments in flight and the records they belong to.
  Frames and packets before and after it are delivered whole.

Simulation notes
----------------

- The TAP is reset asynchronously by ``rst_n``, and its reset is released on
  ``jtag_tck``. A testbench must drive ``rst_n`` from high to low, since a
  simulator applies an asynchronous reset on its edge, and ``jtag_tck`` does
  not run during reset.
- The TAP's reset synchronizer is clocked by ``jtag_tck``, so a testbench
  that starts from random state clocks TCK while ``rst_n`` is low, or the TAP
  flops keep their random values and a random MBIST start can follow.
- The SRAM BIST collars have no reset. ``MBIST_STATUS`` reads 0 until the
  first run ends.

