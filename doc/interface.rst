Shebelle-TNL interface
======================

This is what is seen at the ports and registers of ``shebelle_chip`` and of its
core partition ``shebelle_core``. The core carries the same port names, with
``ulpi_data_i``, ``ulpi_data_o`` and ``ulpi_data_oe`` for the bidirectional bus.
Formats and protocol rules are in the specification.

Ports
-----

=================  ===  =====  ========  =========================================
port               dir  width  clock     function
=================  ===  =====  ========  =========================================
clk_core           in   1      .         core clock, 115 MHz
clk_ref            in   1      .         RMII and link reference, 50 MHz
ulpi_clk           in   1      .         ULPI clock from the USB PHY, 60 MHz
jtag_tck           in   1      .         TAP clock, 10 MHz
rst_n              in   1      async     chip reset, active low
jtag_tms           in   1      tck       TAP mode select
jtag_tdi           in   1      tck       TAP data in
jtag_tdo           out  1      tck       TAP data out, changes on the falling
                                         edge, 0 outside Shift-DR and Shift-IR
eth_rxd            in   2      clk_ref   RMII receive data
eth_crs_dv         in   1      clk_ref   RMII carrier sense and data valid
eth_rx_er          in   1      clk_ref   RMII receive error
eth_txd            out  2      clk_ref   RMII transmit data
eth_tx_en          out  1      clk_ref   RMII transmit enable
ulpi_data          io   8      ulpi_clk  ULPI data; driven by the chip only
                                         while ulpi_dir is low
ulpi_dir           in   1      ulpi_clk  ULPI direction, high when the PHY drives
ulpi_nxt           in   1      ulpi_clk  ULPI next
ulpi_stp           out  1      ulpi_clk  ULPI stop
spi_sclk           in   1      async     SPI clock, mode 0, up to 10 MHz
spi_cs_n           in   1      async     SPI select, active low
spi_mosi           in   1      async     SPI data in
spi_miso           out  1      spi_sclk  SPI data out
link_tx_data       out  16     clk_ref   link transmit beat
link_tx_valid      out  1      clk_ref   high on every beat of a packet
link_tx_start      out  1      clk_ref   high on the first beat of a packet
link_rx_data       in   16     clk_ref   link receive beat
link_rx_valid      in   1      clk_ref   high on every beat of a packet
link_rx_start      in   1      clk_ref   high on the first beat of a packet
link_rx_err        in   1      clk_ref   beat received with an error
link_up            in   1      async     link PHY has a link
test_mode          in   1      static    test configuration
scan_en            in   1      clk_core  scan shift enable
scan_in            in   4      clk_core  scan chain inputs
scan_out           out  4      clk_core  scan chain outputs
=================  ===  =====  ========  =========================================

``eth_*`` and ``link_*`` inputs are sampled on the rising edge of ``clk_ref``
and outputs change after it; ``ulpi_*`` likewise on ``ulpi_clk``.

Board loads
-----------

Every output is timed into the load below, set in the chip's constraints and
held by its sign-off configuration. The 50 MHz outputs take the requirements'
10 pF. The other outputs have no figure in the requirements, so we take one
receiver at the end of a board trace:

- The receiver's pin, with its package, is taken at up to 5 pF. This covers
  a ULPI PHY's data and STP inputs, an SPI host's MISO input, a JTAG probe's
  TDO input and a tester's comparator. A board whose parts have a larger pin
  capacitance must be timed again with its own figure.
- The trace is taken at up to 50 mm of 50 ohm microstrip on FR-4. Its delay
  of about 6.7 ps/mm over 50 ohm gives 0.13 pF/mm, so 6.5 pF.

==================================================  =======  ===========================
outputs                                             load     basis
==================================================  =======  ===========================
eth_txd, eth_tx_en, link_tx_data, link_tx_valid,    10 pF    requirements
link_tx_start
ulpi_data, ulpi_stp                                 11.5 pF  5 pF pin and 50 mm trace
spi_miso                                            11.5 pF  5 pF pin and 50 mm trace
jtag_tdo                                            11.5 pF  5 pF pin and 50 mm trace
scan_out                                            11.5 pF  5 pF pin and 50 mm trace
==================================================  =======  ===========================

The 16 mA output pad (sg13g2_IOPadOut16mA) has delay tables up to 15 pF and
carries every one of these loads. The ULPI data pads are bidirectional
(sg13g2_IOPadInOut16mA), and every bidirectional pad of the kit has delay
tables only up to 10 pF and adds 0.19 to 0.37 pF of its own. The ULPI data
outputs are therefore timed beyond the tables' reach, which the chip's
sign-off lists as open. A ULPI PHY placed within 30 mm of the chip keeps the
load at 10 pF or less.

Link interface
--------------

``link_tx_valid`` is high for 20 consecutive beats of a data packet and 4 of any
other packet, with ``link_tx_start`` on the first. Packets may follow each other
with no idle beat. A received packet is taken when ``link_rx_start`` and
``link_rx_valid`` begin it and ``link_rx_valid`` stays high for exactly its
length. A packet with a gap, a second start, a wrong length, ``link_rx_err`` on
any beat, or ``link_up`` low during it is dropped and counted in
``LINK_RX_DROPS``. A packet whose CRC fails is counted in ``LINK_CRC_ERRORS``.

While ``link_up`` is low no packet starts, and a packet in progress when it
falls is cut short (the far end drops it). A packet that it cuts is counted as
sent. ``link_up`` passes a two-flop synchronizer on ``clk_ref`` and takes effect
within 4 ``clk_ref`` cycles of a change. ``link_tx_valid`` is low from the third
rising edge after ``link_up`` falls, or the fourth when the first flop misses
the change, and a received beat sampled from the second edge on is taken with
``link_up`` low.

A packet that starts on ``link_rx`` while the link function leaves reset may be
dropped for want of room in the link RX FIFO, and is then counted in
``LINK_RX_DROPS``. One whose first beat came while the link PHY interface was
still in reset is ignored and not counted.

RMII
----

100 Mb/s full duplex only. Receive: a preamble of any length, the SFD 0xD5, the
frame and its FCS, framed by ``eth_crs_dv``, dibits least significant first. A
frame with a bad FCS, ``eth_rx_er`` during it, or fewer than 64 or more than
1518 bytes with its FCS is dropped and counted. Transmit: 7 bytes of preamble,
the SFD, the frame, padding to 60 bytes if shorter, the FCS, then at least 96
bit times of gap.

SPI
---

Mode 0 (data sampled on the rising edge of ``spi_sclk``, changed on the falling
edge), most significant bit first. A transfer starts with ``spi_cs_n`` falling
and carries 40 bits: ``rw`` (1 read, 0 write), a 7-bit register address, then
32 data bits. A write takes effect when the 40th bit has been sampled; a read
returns the register as it was when the 8th bit was sampled. ``spi_miso``
drives the read data from the falling edge after the 8th bit, and 0 at other
times. A transfer cut short by ``spi_cs_n`` rising has no effect. ``spi_cs_n``
must stay high for at least 200 ns between transfers. An address with no
register reads 0 and ignores writes.

Registers
---------

Addresses are register numbers on the SPI. Reset values apply after ``rst_n``.
Counters count up, saturate at all ones, and clear when written (any value).
Bits above a register's width, CONTROL bits 3 and 5 to 31, and STATUS bits 5
to 31 read 0 and ignore writes.

=======  ==================  ===  ============  =========================================
address  name                acc  reset         function
=======  ==================  ===  ============  =========================================
0x00     ID                  r    0x5354_0001   chip identification
0x01     CONTROL             rw   0x0000_0000   bit 0 Ethernet soft reset, bit 1 USB
                                                soft reset, bit 2 link soft reset,
                                                bit 4 USB_ROLE (0 faces a host, 1 a
                                                device)
0x02     STATUS              r    .             bit 0 link up (link state), bit 1
                                                ``link_up`` pin, bit 2 Ethernet in
                                                reset, bit 3 USB in reset, bit 4 link
                                                in reset
0x03     IDLE_TIMEOUT        rw   1150          segment idle time-out, clk_core
                                                cycles, 16 bits
0x04     RETRY_TIMEOUT       rw   2300          retransmit time-out, clk_core cycles,
                                                20 bits
0x05     CREDIT_PERIOD       rw   1150          credit repeat period, clk_core cycles,
                                                16 bits
0x06     START_PERIOD        rw   1150          start request period and the wait
                                                before the first request,
                                                clk_core cycles, 16 bits; must
                                                exceed the link round trip
0x10     ETH_RX_FRAMES       rc   0             frames received and stored
0x11     ETH_RX_ERRORS       rc   0             frames dropped (FCS, length,
                                                rx_er, no room in the FIFO), which
                                                may include a frame that the MAC
                                                meets part-way as it leaves reset
0x12     ETH_TX_FRAMES       rc   0             frames sent whole (a frame cut by
                                                a reset is not counted)
0x13     USB_RX_PACKETS      rc   0             packets stored from the bus
0x14     USB_RX_ERRORS       rc   0             CRC5 and CRC16 errors
0x15     USB_TX_PACKETS      rc   0             packets sent on the bus
0x16     LINK_TX_PACKETS     rc   0             data packets sent the first time,
                                                counted as each is committed to the
                                                link TX FIFO, so one that a link
                                                reset or MBIST run then discards
                                                is counted
0x17     LINK_REPLAYS        rc   0             data packets sent again, counted
                                                as LINK_TX_PACKETS is
0x18     LINK_RX_PACKETS     rc   0             packets with a good length and
                                                CRC and no reserved type or
                                                report, start packets, duplicates
                                                and packets received while down
                                                included
0x19     LINK_RX_DROPS       rc   0             packets dropped at the link PHY
                                                interface (length, gap,
                                                link_rx_err, link_up, no room
                                                in the FIFO)
0x1A     LINK_NAKS_SENT      rc   0             NAK reports sent
0x1B     LINK_STARTS         rc   0             link starts: a confirm reply
                                                received while down (the end
                                                goes up), or a restart request
                                                received while up (it restarts
                                                the streams)
0x1C     LINK_CRC_ERRORS     rc   0             packets dropped by the receive
                                                checker (CRC, reserved type or
                                                report)
=======  ==================  ===  ============  =========================================

A write to CONTROL while traffic runs takes effect at once, by the reset rules
of the specification. A function whose soft reset is cleared leaves reset at
most 200 ns after the 40th bit of the write, provided its clocks run; the
STATUS bits show when it has. The first transfer at its port after that is
taken. Counters written in the same cycle as they count keep the
count (the clear loses to the increment). The Ethernet and USB counters and
LINK_RX_DROPS do not count while STATUS shows their function in reset.

JTAG
----

=====  ============  =====  ==============================================
IR     instruction   DR     function
=====  ============  =====  ==============================================
0001   IDCODE        32     0x10B5E001 (also after Test-Logic-Reset)
0100   MBIST_CTRL    1      Update-DR with 1 starts a run; 0 does nothing
0101   MBIST_STATUS  16     bit 0 done, bit 1 pass, bits 15:2 failing
                            macro map (retry 0 to 3, reorder 0 to 3,
                            Ethernet RX, Ethernet TX, USB RX, USB TX, link
                            TX, link RX); reads 0 before the first run
1111   BYPASS        1      bypass
=====  ============  =====  ==============================================

Other codes select BYPASS. A start while a run is going on is ignored. The run
takes about 21,000 ``clk_core`` cycles. The done bit is set in the ``clk_core``
cycle in which the run ends and withdraws its reset of the functions, which then
leave reset as after a soft reset. The status reaches the TAP through a two-flop
synchronizer on ``jtag_tck``, so Capture-DR captures done from the third rising
edge of ``jtag_tck`` after it is set, or from the fourth when the first flop
misses the change.

Where requests meet
-------------------

==================================  ==============================================
case                                outcome
==================================  ==============================================
arrival and in-order release on     arrival is judged against the state before the
one bitmap entry                    release: duplicate, acknowledged, dropped;
                                    release goes ahead
NAK and time-out for one packet     one replay; the second request finds it queued
                                    or sent, and the timer restarts on the replay
NAK while a packet is being         the packet being written is abandoned
written to the link TX FIFO         (never published), the replay is written
                                    first, and the abandoned packet is written
                                    again after it; first replayed word within 8
                                    clk_core cycles of the NAK
two ports of a 2P macro             port A and port B never address one entry at
                                    once: the FIFO pointers keep them apart
SPI write to a soft reset while     by the reset rules: only whole records
traffic runs                        delivered, traffic resumes
MBIST start during traffic          all functions reset, traffic stops; after the
                                    run a link start, traffic resumes
counter clear and increment         increment wins
OUT NAKed by a device with records  the OUT is set aside and sent again after each
of other endpoints behind it        SOF, the other endpoints' records go on, and
(``USB_ROLE`` 1)                    each endpoint keeps its own order
IN from the host while a returned   answered at once from the endpoint table as it
record is being read (``USB_ROLE``  stands, so NAK until the record's update is
0)                                  written (specification, USB local handshakes)
OUT after a STALL returned for an   STALL until the halt is cleared; an IN with
OUT on that endpoint (``USB_ROLE``  the same endpoint number is answered as usual
0)
OUT before the status stage of      judged against the old toggle and halt; both
ClearFeature(ENDPOINT_HALT),        reset when the host acknowledges the status
SetConfiguration or SetInterface    stage's data
(``USB_ROLE`` 0)
restart request while up           the end empties its buffers and restarts its
                                    streams, then sends a restart reply
confirm request while up            answered with a confirm reply; nothing
                                    restarts
start reply while down of the       dropped; the end stays down in its phase
other phase
==================================  ==============================================
