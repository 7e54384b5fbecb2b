Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a concrete failing case, and the plan was changed for every one of them.
A second review of the plan as specified found six more cases, listed after
the first table. The protocol models found the last group.

Severity is serious when the chip would deliver wrong data, hang or fail
sign-off, moderate when a target is missed, and minor when a figure in the
plan was wrong without a failing chip.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A high-speed host sends a 515-byte bulk OUT. Forwarded whole, the
       device's ACK comes back about 10 us after the packet, far beyond the
       816 bit times (1.7 us) allowed, and the host halts the endpoint after
       three time-outs.
     - serious
     - Each ULPI adapter answers its own bus from a 16-entry endpoint table.
       Bulk IN rate and isochronous traffic are listed as limitations.
     - Chip testbench runs ``usb_host`` and ``usb_device`` (the host model
       fails a handshake later than 1.7 us) and ``workload`` (full-rate bulk
       OUT).
   * - DR-2
     - A 130-word USB record committed in one ``ulpi_clk`` edge moves the Gray
       write pointer by 130, so several bits change at once and the core side
       can sample a wrong count and forward stale words.
     - serious
     - The published Gray pointer steps one entry per write-clock cycle up to
       the committed position. A dropped packet rewinds only the local
       pointer.
     - Unit test ``tests/cases/fifo`` (every published pointer one step from
       the last) and the clock-domain crossing check of sign-off.
   * - DR-3
     - A NAK arrives one cycle after a 10-entry first transmission has started
       into the link TX FIFO. Waiting for it puts the replay's first word at
       cycle 10, over the 8-cycle bound.
     - serious
     - The replay cuts in ahead of a packet still being written. That packet
       is unpublished, is discarded and is written again after the replay.
     - Unit test ``tests/cases/transmit`` with a NAK one cycle after each kind
       of packet starts, asserting the 8-cycle bound.
   * - DR-4
     - After a far-end reset the link start restarted sequence numbers only.
       The far record parser stayed mid-record, so every later frame and USB
       packet was cut at the wrong byte and sent with a fresh, valid FCS.
     - serious
     - A link start empties the retry and reorder buffers at both ends, resets
       both record parsers and drops the record in progress, so each stream
       restarts at sequence 0 with a record header.
     - ``model/link_protocol.m`` (start cut) and chip testbench run
       ``reset_link`` (far-end reset in mid-record).
   * - DR-5
     - An Ethernet soft reset while 800 of 1514 bytes of a record are in the
       Ethernet TX FIFO. After release the writer continues with the tail at
       address 0 and the MAC reads payload as a length. The ingress case
       leaves the far end 1,214 bytes short.
     - serious
     - A stream is cut only at a record boundary. The ingress reader finishes
       its record before its pointer resets, and the egress writer drops the
       rest of its record and restarts at the next header.
     - Chip testbench runs ``reset_eth`` and ``reset_usb`` (soft reset in
       mid-record both ways, access in the first cycle after release).
   * - DR-6
     - MBIST started through the TAP during traffic. Port A of a 2P macro keeps
       writing, good dies fail, and afterwards the retry manager replays March
       data with a valid CRC.
     - serious
     - Starting MBIST resets every functional domain, MEN is held low around
       BIST_EN changes, and a link start follows the run. The status is read
       before any chip reset.
     - Chip testbench run ``mbist`` (started in mid-traffic, pass status,
       traffic resumes) and MBIST on the final netlist.
   * - DR-7
     - The west macro column (eight macros as facing pairs with four 100 um
       channels and two bands) needs 2,164 um of a 2,200 um side. At 18 um2 a
       cell the side at 56% is 2,136 um and the column does not fit.
     - serious
     - One stream's reorder pair moves east. The west column is about
       1,680 um and the east about 1,940 um, and the taller column sets the
       least side at RTL freeze.
     - First placement run and the floorplan check in CI (orientation, pin
       edges facing channels, channel widths).
   * - DR-8
     - The idle time-out pads a USB stream that waits 8.85 us between a
       token's commit and its data packet. That gives 17 segments a
       transaction instead of 16.31 and a link load of 86.3%, over 85%.
     - moderate
     - ``IDLE_TIMEOUT`` is 10 us (1150 cycles), longer than that wait.
     - ``FIGURE link_load_pct`` of chip testbench run ``workload``.
   * - DR-9
     - A USB soft reset pulsed while ``ulpi_clk`` is stopped never reaches the
       ULPI side. When the clock returns the core sees 120 stale words and
       forwards old packets.
     - moderate
     - Soft resets are asserted asynchronously through each domain's reset
       synchronizer and held until the other side's reset status has come
       back. They are forced off when ``test_mode`` is 1.
     - Chip testbench run ``reset_usb`` (stops ``ulpi_clk``, pulses the reset,
       restarts the clock) and unit test ``tests/cases/control``.
   * - DR-10
     - Partition port budgets made by subtracting pad and wire delays only. A
       ``link_rx`` input with 2 ns hold at the pin misses hold by 0.63 ns
       behind 2.7 ns of ``clk_ref`` tree at the slow corner, while the
       partition run shows +2.1 ns.
     - moderate
     - Budgets also subtract the clock pad, the top clock wire and the
       partition's clock latency at each corner, and are derived again after
       each clock tree.
     - Chip-level sign-off run and the flat timing script across both levels.
   * - DR-11
     - All 14 macros in one at-speed March draw about 115 mW in the macros
       alone, several times the workload's power, so the drop in BIST would be
       4 to 5%.
     - moderate
     - The March runs in four groups of about 30 mW, about 21,000 cycles in
       all.
     - Our own IR run at the power of the largest BIST group, beside the IR
       check of sign-off on the workload.
   * - DR-12
     - The plan quoted the 1P read delay and mid-table hold values. The 2P B
       port reads in 6.86 ns (7.2 ns with OCV), and ADDR hold is 1.38 ns slow
       and 0.64 ns fast, which needs up to 0.06 mm2 of delay cells.
     - minor
     - The worst values are quoted. Each SRAM is clocked about 1 ns early and
       the remaining delay cells count in the channel density.
     - Routed timing at both corners and the hold-buffer count in the run
       record.

Second review
-------------

These cases were worked against the plan as written in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix or rule
     - covered by
   * - DR-13
     - The device answers a forwarded IN with NAK or STALL. The far adapter
       keeps the endpoint marked as waiting and never forwards another IN, so
       the endpoint hangs.
     - serious
     - Held. The device side repeats a NAKed IN after the next SOF until data,
       STALL or no-response, and returns each as a record. A link start
       clears every pending IN (specification, USB local handshakes).
     - Chip testbench run ``usb_device`` (IN answered with NAK once, then
       data), unit tests ``tests/cases/usb`` and ``tests/cases/usb_review``
       (NAK for 1 ms then data, STALL, NAK record behind a queued OUT,
       link start clearing a pending IN at both ends).
   * - DR-14
     - A NAKed OUT sits at the head of the far end's single USB TX FIFO and
       blocks every other USB packet. A device that needs an IN on endpoint 2
       before it accepts the OUT on endpoint 1 then deadlocks.
     - serious
     - Held. Facing a device, a NAKed or unanswered OUT is set aside in one
       of four slots (FIFO position, address and endpoint), and the records
       behind it go on. Records of an endpoint with a slot are passed over.
       After each SOF the reader seeks back to each slot, sends the OUT again
       and then that endpoint's passed-over records. The USB TX FIFO gets a
       seek and a release to a given position. A fifth endpoint that NAKs
       while four slots are held still waits in place (specification, USB
       local handshakes).
     - Unit test ``tests/cases/usb_blocking``: the IN on endpoint 2 goes out
       27 cycles after the first OUT, and the OUT is acknowledged at its
       second try. A second case queues two OUTs on endpoint 1 ahead of the
       IN and checks their order, ``device_slots_full`` a fifth NAKing
       endpoint, and ``device_slot_address`` two addresses on one endpoint
       number. Every device case checks that a refused OUT comes again only
       after a SOF. Chip testbench run ``usb_device`` fills the four slots,
       each with OUTs behind it, and checks that a never-refused endpoint
       goes on in the same microframe, that an IN waits behind the held OUTs
       of its endpoint, and that records keep FIFO order otherwise.
       ``tests/cases/fifo`` covers seeks and releases to a position.
   * - DR-15
     - Bulk IN has one packet in flight per endpoint, and the reply waits for
       the idle time-out before its segment goes out, so bulk IN reaches
       about a third of full rate.
     - moderate
     - Held. Facing a host, an entry forwards one IN at a time until the
       host has taken data from it, and then keeps up to three in flight,
       which three returned 515-byte packets in the 512-entry USB TX FIFO
       allow. A forwarded IN token record sets the close bit of its FIFO
       header, so its segment leaves at once. The next returned answer is
       read ahead while the host's ACK is awaited, so the host's next IN
       finds it in the table and is answered at once (specification, USB
       local handshakes).
     - Chip-level test ``tests/cases/system``: 430.080 Mb/s, 105 packets of
       512 bytes in 1 ms with no NAK, against 122.9 Mb/s before. Review case
       ``host_in_flight`` (one IN, then three, and what ends them), chip
       testbench run ``usb_host``, and ``tests/cases/transmit`` run
       ``close_pad`` for the close bit.
   * - DR-16
     - A credit packet lost while a stream is idle leaves the sender without
       credit for good, since nothing else carries that stream's credit.
     - serious
     - Held. Credits are absolute (the release count R), and every stream's
       credit is repeated each ``CREDIT_PERIOD`` when no packet has carried it.
     - ``model/link_protocol.m`` (invariant that a quiet link can progress)
       and chip testbench run ``credit`` (credit lost, then repeated).
   * - DR-17
     - Density fill added only at the top after the partition has been
       extracted. The partition's parasitics then miss the fill, and its
       timing is signed off on the wrong capacitance.
     - moderate
     - Held as a flow rule. The partition gets its own fill in the routing
       stage before its final extraction.
     - Partition routing stage and the sign-off run on its final SPEF.
   * - DR-18
     - A soft reset resets the core side of an ingress FIFO while the
       encapsulator is halfway through a record, so the far end gets a cut
       record.
     - serious
     - Held. The core read side finishes its record to the stored length
       before its pointer is reset (specification, Resets).
     - Chip testbench runs ``reset_eth`` and ``reset_usb``.

Protocol model findings
-----------------------

Each counterexample below was found by ``make -C model counterexamples`` on
the rule as the specification states it, and the fixed rule passes
``make model``. The exact wording for the specification is listed with each
case in ``model/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - "``N`` behind ``R + W``" with the half-space compare is false when
       ``W`` is 256 and ``N = R``, because the distance is 256. At link start
       no stream can send.
     - serious
     - Send while ``(N - R) mod 512 < W``.
     - Variant ``link_credit_as_ahead`` and the unit test of the retry
       manager at ``WINDOW`` 256.
   * - DR-20
     - A replay of ``R - W`` arrives after ``R`` has moved a whole window on.
       Its distance from ``R`` is exactly 256, neither in the window nor
       behind it, and no rule covers it.
     - moderate
     - Every data packet outside ``[R, R + W)`` is a duplicate, acknowledged
       and dropped.
     - Variant ``link_behind_only`` of the model, unit test ``lap`` of the
       receive checker, and chip testbench run ``credit`` (the far end
       replays a segment exactly 256 behind the chip's release count and the
       chip acknowledges it).
   * - DR-21
     - A duplicate's ACK waits in the report queue while the stream moves
       ``2W`` on. It then names a newer segment that is still on the wire,
       and the sender frees that slot.
     - serious in the model
     - Not built, because the case cannot arise at the chip's sizes. The
       stream would have to move 512 sequence numbers while the ACK waits,
       but the queue holds 8 reports, a packet is sent whenever a report
       waits, and at most four data packets can sit ahead in the link TX
       FIFO. An ACK so waits about 240 beats, in which at most 12 data
       packets arrive. The model found the case with 4 sequence numbers.
     - Variant ``link_ack_from_queue`` of the model. No bench test, since
       the chip cannot reach the case.
   * - DR-22
     - An end repeats its start request. The second copy reaches the far end
       after both are up and flushes it alone. Later a reply still in flight
       brings a freshly reset end up against the old far state. A far end
       that tells a new start from a repeat by a start count takes the first
       request after a chip reset, whose count is 0 again, or after a count
       wraps, for a repeat, and replays segments that were delivered.
     - serious
     - A down end waits one ``START_PERIOD`` longer than the link round trip
       before its first request. It sends restart requests until a restart
       reply returns, then confirm requests, and goes up only on a confirm
       reply. An up end flushes on every restart request and never on a
       confirm request. The link keeps order, so no restart request of a
       start is still on the wire once both ends are up, and every start of
       an end, whatever took it down, restarts the far end.
     - Variants ``link_start_as_planned``, ``link_start_flag_only``,
       ``link_start_count`` and ``link_start_no_wait`` of the model, the
       start tests of ``tests/cases/transmit``, and chip testbench runs
       ``reset_link`` (two confirm requests after both ends are up restart
       neither end) and ``reset_chip`` (a chip reset of either end, with the
       other direction losing everything, delivers the frame once).
   * - DR-23
     - With ``E`` kept in a register that steps one entry a cycle, segments
       ``0`` and ``1`` arriving in back-to-back cycles give a NAK for ``0``,
       which is held. At full rate that replays every second segment.
     - moderate in the model
     - Not built, because the chip cannot reach it. A data packet is ten
       entries of the link RX FIFO, so arrivals are at least ten cycles
       apart, and the deframer holds its reads while ``E`` catches up.
     - Variant ``window_e_registered`` of the model, and the ``nak`` and
       ``inorder`` unit tests of the receive checker (one NAK per ``E``, no
       NAK for in-order arrivals).

Findings from test writing
--------------------------

Two faults were found while writing a test for a surviving mutant, by a
scratch probe and by reading the RTL against the specification. Both are
fixed in the RTL, and each check named below fails on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-24
     - A soft reset taken while a pulse synchronizer's source toggle is at 1
       adds a count. The toggle resets with the function's own domain and the
       core side does not, so the core takes the toggle's fall as an event. A
       probe read ``USB_TX_PACKETS`` as 1 before a USB reset and 2 after it,
       with one packet on the bus. The Ethernet counters and
       ``LINK_RX_DROPS`` have the same path.
     - moderate
     - Events are counted only while the function's ``in_reset`` is clear.
       It stays set from the request until the core side is released, which
       is longer than the synchronizer needs to carry the toggle's fall.
     - Chip testbench runs ``reset_usb`` (``USB_RX_PACKETS`` and
       ``USB_TX_PACKETS`` stay at 3 across a reset with the bus quiet),
       ``reset_eth`` (``ETH_RX_FRAMES``, ``ETH_RX_ERRORS`` and
       ``ETH_TX_FRAMES`` stay at 1) and ``reset_link`` (``LINK_RX_DROPS``
       stays at 1). Each count is odd, so every toggle is at 1 at the reset.
   * - DR-25
     - After a USB reset every table entry holds address 0 endpoint 0. A
       STALL record behind an IN token record for any other endpoint missed
       its entry and was stored, although no IN was counted for it, so the
       host's next IN there was answered with STALL.
     - serious
     - A STALL record behind an IN token record is dropped whenever its
       entry counts no IN for that endpoint, which includes an entry that
       holds another endpoint.
     - Chip testbench run ``reset_usb``: STALL records for address 0
       endpoint 0 and for address 4 endpoint 2 (whose entry held address 7
       endpoint 1 before the reset), and the host's next IN on each is NAKed
       and forwarded.

Limits after the first full pass
--------------------------------

The first full pass to GDS showed three places where the limits did not fit
the chip as built. The architecture was changed for each, and the chip's
sign-off configuration follows the new limits.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - The chip's routing bound kept signals at Metal5 and below, and the
       sign-off routing check counts ports. The chip's ports are its 78
       signal bond pads on TopMetal2, where the wire bonds land, so no padded
       chip could pass (chip runs C3 to C8).
     - minor
     - The chip's routing limit keeps only the supply bound on TopMetal2.
       The partition keeps its Metal5 bound in the sign-off command, and
       ``make top-layer`` holds every chip signal wire and via at Metal5 or
       below.
     - ``make top-layer`` in ``make signoff`` on the chip's final database,
       and the routing check of the chip's sign-off run (run C9).
   * - DR-27
     - The 10 pF board load was applied to every output. The ULPI data pads
       are bidirectional, and their tables end at 10 pF, so 10 pF plus the
       pad's own input lay beyond them, while the requirements give 10 pF
       only for the 50 MHz outputs.
     - minor
     - 10 pF binds the 50 MHz outputs. Every other output drives 11.5 pF,
       one receiver of up to 5 pF over up to 50 mm of trace
       (``doc/interface.rst``, Board loads), set in the chip's SDC and in
       its sign-off configuration. The partition's ULPI, JTAG and scan
       output budgets take the pad's delay into that load.
     - The chip's sign-off run (run C9): electrical and slack at every
       corner. The ULPI data pads stay open there, since no bidirectional
       pad of the kit has tables beyond 10 pF.
   * - DR-28
     - The flow sized both dies from 56% utilization of each synthesis, so
       an RTL fix moved the partition's outline and with it the chip's
       floorplan (run 18: 10.6 um wider and 11.3 um taller).
     - minor
     - The outlines are fixed: 2,254.56 x 2,260.44 um for the partition and
       2,972 x 2,972 um for the chip, each a die area goal. The floorplan
       stops if the macro columns no longer fit, and the floorplan check
       reports the utilization that results.
     - ``make check-floorplan`` in CI, the goals check of both levels'
       sign-off runs (run 21 and C9).
