Shebelle-TNL specification
==========================

Shebelle-TNL carries Ethernet frames and USB 2.0 packets over the link PHY of an
HDBaseT extender. Two chips face each other across the link, one per end. Each
chip takes frames in on RMII and packets on ULPI, writes them as records into a
byte stream per stream, cuts each stream into 32-byte segments, and sends each
segment as a link packet with a sequence number, a credit field and a CRC-32.
Every segment is kept in the retry buffer until the far end acknowledges it. The
receive side checks each packet, holds segments that arrive out of order in a
reorder buffer per stream, and releases them in order to the record parser,
which writes whole frames and packets into the egress FIFOs.

This document is the specification. The ports and registers, with every rule
that a testbench needs, are in the interface specification (the section Interface
below refers to it). Chip integration notes are in the integration notes.

Streams and records
-------------------

There are two streams, numbered as follows.

=======  ==========  ============================================
stream   name        contents
=======  ==========  ============================================
0        Ethernet    frames from destination address to the last
                     payload byte (the FCS is checked at ingress,
                     stripped, and generated again at egress)
1        USB         tokens, data packets and handshake records
=======  ==========  ============================================

A stream is a sequence of records. A record is a two-byte header followed by
``length`` bytes:

- byte 0: ``kind[3:0]`` in bits 7:4 and ``length[11:8]`` in bits 3:0;
- byte 1: ``length[7:0]``.

``kind`` is never 0. A zero byte where a record header is expected means that
the rest of the segment is padding, and the parser skips to the next segment.
Record kinds:

======  ======  =====================================================
stream  kind    record
======  ======  =====================================================
0       1       Ethernet frame, 14 to 1514 bytes
1       1       USB token as received (PID and two bytes), 3 bytes
1       2       USB data packet as received (PID, data, CRC16), 3 to
                515 bytes
1       3       USB handshake PID returned by the device side, 1 byte
                (STALL, or a NAK that ends a forwarded IN, see USB)
1       4       USB no-response: the device did not answer a forwarded
                token within the bus time-out, 2 bytes (the token's
                address and endpoint, bits 7:0 in byte 0 and bits 10:8
                in byte 1)
======  ======  =====================================================

Ingress and egress FIFO entry format
------------------------------------

The four Ethernet and USB FIFOs hold records in 32-bit entries. The first entry
of a record holds the header in bits 15:0 (``kind`` in 15:12, ``length`` in
11:0), the close bit in bit 16, and zero in bits 31:17. The payload follows, four bytes an entry, the first
byte in bits 7:0. Unused bytes of the last entry are zero. The writer reserves
the header entry, writes the payload, then writes the header into the reserved
entry and commits the record in one step, so a reader never sees part of a
record. A record that fails its check is discarded and never published.

The close bit asks the encapsulator to close the segment as soon as the record
is packed, as if the idle time-out had expired. Only the ULPI adapter sets it,
on the IN token records it forwards facing a host, because nothing more comes
on that endpoint until the far end has answered. The bit never reaches the
link, and the egress record parser writes it as 0.

Segments
--------

The encapsulator appends each stream's records to that stream's byte stream and
cuts the stream into 32-byte segments, across record boundaries. A segment is
four 64-bit words; byte ``8*k+j`` of the segment is in bits ``8*j+7:8*j`` of
word ``k``. When a stream has an incomplete segment and no new byte has come for
the idle time-out (``IDLE_TIMEOUT``, default 1150 ``clk_core`` cycles, 10 us),
the segment is closed: one zero byte is written where the next header would
start, the remaining bytes are zero, and the segment is sent. A record with
the close bit closes its segment in the same way once it is packed, unless
the next record has already started to fill it. A segment that
starts with a zero byte is never sent, so a closed segment always carries data.

Link packets
------------

The link carries one 16-bit beat per ``clk_ref`` cycle in each direction.
``link_tx_valid`` is high on every beat of a packet, and ``link_tx_start`` on
its first beat only. The receive side is the same on ``link_rx_*``. A packet is
a byte sequence sent two bytes a beat, the earlier byte in bits 7:0.

=========  =====  ============================================
packet     beats  bytes
=========  =====  ============================================
data       20     header (4), segment (32), CRC (4)
control    4      header (4), CRC (4)
=========  =====  ============================================

The header is a 32-bit word ``h`` sent as bytes ``h[7:0]``, ``h[15:8]``,
``h[23:16]``, ``h[31:24]``. Bit 31 tells a data packet from the others.

=======  ================================  ================================
bits     data packet (``h[31]`` = 0)       other packets (``h[31]`` = 1)
=======  ================================  ================================
31       0                                 1
30       stream of the segment             type bit 1
29:21    sequence number of the segment    type bit 0 in 29, 28:22 zero, 21
                                           start phase (zero in control
                                           packets)
20:19    report: 0 none, 1 ACK, 2 NAK      same
18       report stream                     same
17:9     report sequence number            same
8:0      credit of the report stream       same
=======  ================================  ================================

Types of the other packets (``h[30]``, ``h[29]``): 00 control (a report and a
credit only), 01 start request, 10 start reply, 11 reserved. Every packet
carries a credit for the stream in bit 18, whatever its report field says.

The CRC is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final complement) over the header and segment bytes, sent as four
bytes with the least significant byte first, like an Ethernet FCS. A packet with
a bad CRC, a reserved type or report, a wrong length, or ``link_rx_err`` on any
beat is dropped and counted. A header field outside the rules below (a sequence
number outside the window, say) is handled as the rules say, never as an error.

Sequence numbers, window and credit
-----------------------------------

Sequence numbers are 9 bits and count modulo 512 per stream. The window ``W``
(parameter ``WINDOW`` of ``shebelle_core``) is the same at both ends, and the
chip builds ``shebelle_core`` with ``WINDOW`` 256.
Comparisons are modulo 512: ``a`` is ahead of ``b`` when ``(a - b) mod 512`` lies
in 1..255.

Sender, per stream:

- ``B`` is the oldest unacknowledged sequence number, ``N`` the next new one.
  A new segment may be sent when ``(N - B) mod 512 < W`` and
  ``(N - R) mod 512 < W``, where ``R`` is the last credit received (initially
  0, so a stream starts with ``W`` credits). The plain "ahead" rule is not used
  here, because at ``W = 256`` it cannot tell ``R + 256`` from ``R - 256``. A
  credit ``c`` is taken only when ``(c - R) mod 512`` is at most
  ``(N - R) mod 512``, so a stale or corrupted value never moves ``R`` back.
- An ACK for ``s`` in ``[B, N)`` marks ``s`` acknowledged. A credit ``R``
  acknowledges every sequence number before ``R`` as well, since the receiver
  only releases what it has received in order. ``B`` then advances over
  acknowledged entries, and their slots in the retry buffer are free.
- A NAK for ``s`` in ``[B, N)`` that is not yet acknowledged queues a replay of
  ``s``. A report outside ``[B, N)`` is ignored.
- The retransmit timer (``RETRY_TIMEOUT``) runs while the stream has an
  unacknowledged segment. It restarts whenever ``B`` advances or ``B`` is sent
  again. When it expires, ``B`` is replayed.
- Replays go first, in the order they were queued, then new segments in round
  robin over the streams that have credit and data. A replay queued for a
  segment that is acknowledged before it goes out is dropped.

Receiver, per stream:

- ``R`` counts segments released in order (the release count). The bitmap has
  ``W`` entries, one per slot ``s mod W`` of the reorder buffer.
- A data packet with ``s - R`` in ``[0, W)`` whose bitmap entry is clear is
  stored in slot ``s mod W``, its entry is set, and it is acknowledged.
- One with ``(s - R) mod 512`` outside ``[0, W)``, or whose entry is already
  set, is a duplicate. It is acknowledged again and dropped. A replay can
  arrive exactly ``W`` behind ``R`` when acknowledgements were lost, so that
  case is a duplicate too, not an error.
- Slot ``R mod W`` is released when its entry is set and the egress record
  parser can take four words. Its entry is cleared and ``R`` increments.
- An arrival and a release can meet on one entry only when the arrival is a
  duplicate of the segment being released, since the sender never sends
  ``R + W`` or beyond. The window check therefore judges an arrival against
  the bitmap and ``R`` as they are before that cycle's release: the duplicate
  is acknowledged and dropped, and the release goes ahead.
- When a segment is stored ahead of ``E``, the first sequence number not yet
  received, a NAK for ``E`` is sent, once for each value of ``E``.
- The credit sent for a stream is its ``R``. It is sent in the header of every
  packet whose report stream is that stream. When no packet has carried the
  stream's credit for ``CREDIT_PERIOD`` cycles, a control packet carries it, so
  a credit lost on the link is repaired even when the stream is idle.

Receiver details that follow from the pipeline:

- ``WINDOW`` is 128 or 256, because a slot is ``s mod W`` and ``W`` must divide
  512.
- The payload is written into its slot before the CRC is known, but only when
  the slot was in the window and clear as the header arrived. The bitmap entry
  is set only after a good CRC, so a bad packet leaves no trace.
- A release clears the entry and advances ``R`` in the cycle its last read is
  issued, so a later write to that slot always lands after the reads. Word
  ``k`` of a slot of stream ``s`` lies in macro ``2s + k[0]`` at address
  ``{slot, k[1]}``.
- ``E`` advances one entry per cycle over entries already received and stops
  at ``R + W``. The deframer holds its FIFO reads while ``E`` catches up.
- The NAK flag for ``E`` clears whenever ``E`` moves. A NAK that finds the
  report queue full is not marked as sent, so the next store ahead of ``E``
  tries again.
- A queued ACK cannot come to name a newer segment: that would need the
  stream to move 512 sequence numbers while the ACK waits, and an ACK waits
  behind at most 8 reports and about four data packets in the link TX FIFO,
  some 240 beats, in which at most 12 data packets arrive.
- The report queue has 8 entries. An ACK is dropped when fewer than 2 are
  free, which keeps the last entry for a NAK. An ACK and the NAK it triggers
  are queued ACK first.
- A data packet whose reception overlaps ``link_flush`` is not judged and gets
  no report.
- The record parser starts a record only when ``wr_free`` covers its header
  entry and ``ceil(length/4)`` payload entries. Records longer than 1514 bytes
  are skipped, so they can never wait forever for room. If a stop meets the
  commit cycle, the record is discarded.

Reports are queued in the order they are made. Each outgoing packet takes the
oldest queued report; with none queued its report field is 0 and its credit is
for the stream whose credit was sent longest ago. When reports are queued and no
data packet is ready, a control packet carries one.

Sender details that follow from the pipeline:

- Word ``k`` of a retry slot of stream ``s`` lies in macro ``2s + k[1]`` at
  address ``{slot, k[0]}``.
- A first transmission starts only when the link TX FIFO has 216 free entries,
  so at most about four packets wait ahead of it and replays and the
  retransmit timer never sit behind a long backlog. A replay needs 10 free
  entries, a control or start packet 2.
- A data packet takes 14 cycles to write (header at step 1, payload at steps
  4 to 11, CRC and commit at step 12), a control packet 4. A NAK replay's
  header is written 5 cycles after the NAK, or 6 when the NAK meets a commit.
- A NAK replay abandons any uncommitted packet. An abandoned replay goes back
  to the front of the replay queue, and an abandoned first transmission is
  chosen again, because ``N`` and the round-robin pointer move only at commit.
  A report taken from the queue stays held until a packet carrying it commits.
- A NAK is ignored when its segment is already queued, waiting to cut in or
  being written. The replay queue has 4 entries, one kept for requeued
  replays, and a NAK that finds it full is dropped (the timer recovers the
  segment). Time-out replays are queued and never cut in.
- A stream's credit is due once it has not been sent for ``CREDIT_PERIOD``
  cycles, counted only while the link is up. A packet without a report carries
  the due stream's credit.
- A record whose header was requested from the ingress FIFO before
  ``link_flush`` counts as the record in progress: it is read to its stored
  length and dropped whole, so no segment is built between the flush and the
  link start.
- The encapsulator reads ahead within ``rd_count``. Its idle timer runs only at
  a record boundary, and an ``IDLE_TIMEOUT`` of 0 pads at once.

Link start
----------

Each end has a link state, ``down`` or ``up``. After ``rst_n``, a link soft reset
or the end of an MBIST run an end is ``down``: it empties its retry and reorder
buffers, resets every stream to sequence 0 and credit 0, resets both record
parsers, and drops the rest of any record the encapsulator has started.

A start packet's bit 21 gives its phase: 0 for a restart request or reply,
1 for a confirm request or reply. A reply carries the phase of the request it
answers. An end that is ``down`` is first in its restart phase and then in its
confirm phase.

- An end that goes ``down`` drops every packet it receives and waits one
  ``START_PERIOD``. It then sends a restart request at once and one every
  ``START_PERIOD`` cycles until a restart reply arrives.
- A restart reply received in the restart phase moves the end to its confirm
  phase: it sends a confirm request at once and one every ``START_PERIOD``
  cycles until a confirm reply arrives.
- A confirm reply received in the confirm phase brings the end ``up``. It keeps
  the reset state it took when it went ``down``. Every other start reply is
  dropped: one of the other phase, any reply during the first
  ``START_PERIOD``, and any reply received while ``up``.
- A start request received while ``down``, after the first ``START_PERIOD``,
  is answered with a start reply of its phase. The end stays ``down`` and in
  its phase, and restarts nothing, since it holds the reset state already.
- A restart request received while ``up`` empties the end's buffers and resets
  its streams as above, and is answered with a restart reply. The end stays
  ``up``. A confirm request received while ``up`` is answered with a confirm
  reply and restarts nothing.
- The link keeps the order of packets. Every restart request of one start of
  an end therefore reaches the far end ahead of that end's first confirm
  request, and the end goes ``up`` only after the far end has answered a
  confirm request. Once both ends are ``up`` no restart request from an
  earlier start is still on the wire, so a repeated request restarts no end
  alone, and a request from an end that went ``down`` for any reason always
  restarts the far end, so segments that the requester took before it went
  ``down`` are not sent to it again.
- A start reply is the next packet the end sends, ahead of any new data or
  control packet. A request that arrives while a reply is still owed is
  answered by that reply, which takes the phase of the later request. A
  confirm reply received when the end still owes a reply brings it ``up``, and
  the owed reply is still sent. A packet already started when a request
  arrives finishes first, and the reply is the next packet to start.
- Start packets carry report 0 and credit 0, and those fields and bits 28:22
  are ignored on receipt. Data, control and reports received while ``down``
  are dropped. Start packets do not count as carrying a credit for the credit
  repeat.
- Every stream therefore restarts at sequence 0 with a record header at both
  ends, and no byte of a record cut by the start is delivered.

The exchange assumes that the link never duplicates a start request: a
stale copy of a restart request would restart one end alone. A link PHY
repeats nothing of its own, so this holds on a real link.

``link_up`` low stops the link PHY interface sending new packets and drops any
received packet in progress. It starts no link start of its own. The retransmit
timer and the credit repeat recover what was lost while it was low.

Throughput
----------

At full load one direction carries 13 bulk transactions per 125 us microframe
(a 3-byte token and a 515-byte data packet, 5 and 517 bytes as records) and
line-rate Ethernet (1514-byte frames, 1516 bytes as records, 1538 bytes of line
time each including preamble, FCS and gap). That is 434 + 98.6 = 533 Mb/s of
stream bytes. A segment carries 32 bytes in 40 bytes of link, so the link load
is 666 Mb/s of 800, or 83%, leaving about a sixth for replays. The bench's
workload run measures this (see the testbench).

Bulk IN reaches the same 13 packets per microframe, or 426 Mb/s of payload,
with three packets in flight per endpoint (see USB local handshakes).

USB local handshakes
--------------------

A high-speed device answers a packet within 192 bit times (USB 2.0, 7.1.18.2),
and the host gives up after 816 bit times (1.7 us). Both are far less than a
round trip over the link, so each adapter answers its own bus. The role bit ``USB_ROLE`` of the control register chooses
the behaviour: 0 faces a host (the chip answers as the device would), 1 faces a
device (the chip sends tokens as the host would). The adapter keeps a 16-entry
endpoint table, indexed by a 4-bit hash of address and endpoint number, with
address, endpoint, data toggle and state per entry. A token whose entry holds
another address and endpoint takes the entry over when that entry is idle, and
is answered with NAK when it is not. An endpoint that takes an entry over
starts with no toggle and no halt, so its first data packet is stored.

Facing a host:

- SETUP or OUT followed by DATA0/DATA1 with a good CRC16: when the USB RX FIFO
  has room for a 515-byte record after the token's, the token record and the
  data record are committed and ACK is sent; otherwise NAK, and nothing is
  stored. An OUT data packet whose toggle repeats the last one accepted on the
  endpoint is acknowledged and not stored again (the host missed the ACK). A
  SETUP is stored whatever its toggle, since the repeated-toggle rule applies
  to OUT only.
- PING is answered locally and not forwarded: ACK when the FIFO has that room,
  else NAK.
- IN: when a data record from the far end waits for that endpoint, its packet
  is sent, and it is discarded once the host's ACK arrives (kept for the next IN
  otherwise). A returned STALL is sent as STALL. With nothing waiting, the
  adapter answers NAK.
- Each IN endpoint and each OUT endpoint has its own halt. A STALL returned
  behind an OUT token record halts that OUT endpoint: every later OUT and PING
  to it is answered STALL and nothing is stored, while an IN with the same
  endpoint number is answered as usual. The halt ends with the standard
  requests below, a stored SETUP to the endpoint (a control endpoint's stall
  ends at the next SETUP), a takeover of the entry, a USB soft reset or a chip
  reset.
- Each entry counts the IN token records forwarded for it and not yet
  answered by a returned record. An IN, whatever its answer, forwards its token
  record with the close bit when that count plus a held data packet of the
  entry is 0, or, once the host has taken data from the entry, when it is
  below 3. So one IN is forwarded at a time until data flows, and then three
  packets are in flight, which is what full-rate bulk IN needs across a link
  round trip of about 10 us. Three returned 515-byte packets take 396 of the
  512 entries of the USB TX FIFO, and a fourth would not fit. The entry stops
  counting as taking data when a NAK, STALL or no-response record returns for
  it, and at a link start, which also clears the count.
- An IN is answered from the table as it stands when the IN ends, never
  later, so a returned record still being read gives NAK. While the host's ACK
  for a sent packet is awaited, the adapter reads the next returned answer
  ahead and writes it to the table in the first idle cycle after the ACK, the
  fourth clock after the link takes the ACK's end. The next IN, which at full
  rate comes about ten clocks after the ACK, is then answered from it. Without
  an ACK the records read ahead are dropped and read again later, and an IN
  that meets that rewind before the reader has finished its record gets NAK.
- ClearFeature(ENDPOINT_HALT) for an OUT endpoint resets that endpoint's
  toggle memory and halt. SetConfiguration and SetInterface reset those of
  every endpoint of the address but endpoint 0, since the adapter does not know
  which endpoints an interface holds (USB 2.0, 9.4.5, 9.4.7 and 9.4.10). The
  adapter decodes these requests from the stored SETUP data to endpoint 0, and
  the reset takes effect when the status stage completes: when the host
  acknowledges the data of an IN to endpoint 0 of that address. A STALLed
  request resets nothing. One request waits at a time, and a later SETUP to the
  same address replaces it. Facing a host the adapter keeps no IN toggle, so
  ClearFeature for an IN endpoint changes nothing here.
- SOF is not forwarded. Tokens with a bad CRC5 and data packets with a bad
  CRC16 are dropped without an answer and counted.

Facing a device:

- Token and data records from the far end are sent on the bus in FIFO order,
  except that an endpoint with a set-aside OUT (below) falls behind the others
  and keeps its own order. The adapter sends SOF every 125 us with its own
  frame number.
- The adapter keeps the high-speed link decision times of ULPI 1.1, which
  keep the interpacket delay of USB 2.0, 7.1.18.2. The TX CMD of a SOF, a token, or the data packet of an
  OUT or SETUP comes at least 15 ``ulpi_clk`` cycles after ``ulpi_stp`` of the
  adapter's previous packet, which also covers the long EOP of a SOF. A data
  packet follows its token's ``ulpi_stp`` by 15 cycles, within the 24
  allowed. The adapter's ACK after a received data packet is a receive to
  transmit turn and does not wait for this gap.
- The bus time-out is 102 ``ulpi_clk`` cycles from the end of the adapter's
  packet. A packet is taken as the answer when ``ulpi_dir`` rises within 102
  cycles of ``ulpi_stp``, and not at 103.
- OUT or SETUP and data: ACK ends the transaction. NAK, or no answer within
  the bus time-out, sets the OUT aside in one of four slots. A slot holds the
  FIFO position of the OUT's token record, its address and endpoint, and its
  count of unanswered tries. The records behind it go on. A record whose
  address and endpoint (IN or OUT) has a slot is passed over with its data,
  so one endpoint keeps its order while the others proceed. While an OUT
  waits for its handshake, the next token record and data header are read
  ahead.
- After each SOF every held slot gets one scan, outside the last 700 cycles of
  the microframe. The reader seeks to the slot's position, sends the OUT
  again, and then sends the passed-over records of that endpoint in order, up
  to the frontier (the first record that normal reading has not reached). A
  NAK or silence in the scan moves the slot to that OUT and ends the scan, and
  reaching the frontier frees the slot. Either way the reader then seeks back
  to the frontier.
- With all four slots held, a further NAKed OUT waits at the frontier and is
  sent again after the next SOF, as in a single queue, so more than four
  endpoints that NAK at once can still hold each other up.
- Entries are released only up to the start of the oldest transaction that
  may still be sent, so nothing is released while a slot is held, and records
  read ahead stay unreleased.
- IN: a data packet with a good CRC16 is acknowledged and returned as a data
  record. NAK repeats the IN after the next SOF, until data, STALL or
  no-response. STALL is returned as a handshake record, no answer within
  the bus time-out three times in a row as a no-response record.
- A data packet whose toggle repeats the last one accepted on the endpoint is
  acknowledged and dropped, since the device missed the ACK (USB 2.0, 8.6.4).
  The IN is then sent again at once, without waiting for a SOF, because the
  device has its next packet ready, and its count of unanswered tries starts
  again. The repeat ends as any IN does, and a link start ends it too.
- The endpoint table keeps the toggle of the last data packet accepted on
  each IN endpoint. The device side keeps no OUT toggle, since the far host's
  data PIDs pass through. A SETUP clears the toggle of endpoint 0, and an
  entry that holds another address and endpoint counts as no toggle, so the
  next data packet is taken.
- The standard requests that reset toggles clear them in the table (USB 2.0,
  9.1.1.5, 9.4.5, 9.4.7 and 9.4.10). ClearFeature(ENDPOINT_HALT) for an IN
  endpoint clears that endpoint's toggle. SetConfiguration and SetInterface
  clear the toggles of every endpoint of the address except endpoint 0, since
  the adapter does not know which endpoints an interface holds. The adapter
  reads the request from the SETUP data packet it sends, and clears the
  toggles when the status stage's IN to endpoint 0 is answered with data and
  acknowledged. A device that refuses a request stalls the status stage
  (USB 2.0, 9.2.7), so a STALL there clears nothing, and neither does a
  request that a later SETUP to the same address replaces. One request is
  held at a time, and a second one for another address replaces the first.
- A link start clears every pending IN at both ends: ``link_flush`` reaches the
  adapter through a pulse synchronizer. Facing a host, entries waiting for a
  forwarded IN return to idle, while held data, STALL and no-response answers
  are kept. Facing a device, an IN being repeated is dropped at its next try,
  and an IN already on the bus finishes.

Record order and answers:

- Facing a host, the token record of an OUT or SETUP is committed alone when
  the data PID arrives (with room for 132 entries and a new toggle), and the
  data record at the end of the packet. A data packet with a bad CRC16 so
  leaves a token record with no data record after it, and the far end drops
  an OUT or SETUP token record that is not directly followed by a data record.
- Answers from the device side carry their token: an IN token record followed
  by its data record, or a token record followed by a handshake record. A
  no-response record stands alone.
- Facing a device, a forwarded IN that the device NAKs is ended with a NAK
  handshake record when other records wait behind it or a slot is held, and
  otherwise repeated after each SOF. An OUT or SETUP that gets no answer three times gives a
  no-response record. NYET counts as ACK. STALL is returned as the token
  record and a handshake record.
- Facing a host, a STALL returned behind an IN token record answers the next
  IN on that endpoint once with STALL, and clears the entry's count of
  forwarded INs. One that finds the count at 0 answers an IN that an earlier
  STALL ended, and is dropped, so that it cannot stall the host's next
  transfer after it has cleared the halt. A STALL returned behind an OUT token
  record sets the entry's OUT halt and leaves its IN state alone. A returned
  no-response leaves the next IN unanswered. IN and OUT with one endpoint
  number share one table entry, which holds the IN state and the OUT toggle
  and halt. The table index is ``endpoint ^ address[3:0] ^ {0, address[6:4]}``.
- The device side starts no transaction in the last 700 ``ulpi_clk`` cycles of
  a microframe. The longest transaction, a 515-byte packet and the whole bus
  time-out, takes about 650. An SOF that falls due during a transaction goes
  out when the bus is free, and the next SOF is back on the 125 us grid.
- Facing a host, after a returned no-response the next IN on that endpoint
  gets no answer, and the IN after that is forwarded again.

Room needed in the USB RX FIFO, in entries:

=======================================  ============
case                                     free entries
=======================================  ============
OUT, SETUP or PING accepted              132
IN forwarded (host side)                 2
IN sent to the device (device side)      132
returned handshake records               4
=======================================  ============

Answer time facing a host. ULPI 1.1 (link decision times, receive to
transmit, high speed) lets the link drive its TX CMD 1 to 14 clocks after the
end of a received packet, which keeps the device's 192 bit times. We count
``ulpi_clk`` edges from clock 0, the edge at which the link's input registers
take the end (an RX CMD with RxActive low, or ``ulpi_dir`` low), to the edge at
which the PHY takes the TX CMD. Every path is fixed, since an IN no longer
waits for the return path:

=====  =================================================================
clock  step
=====  =================================================================
1      ``ulpi_link`` raises ``rx_end``
2      ``usb_rx_packet`` raises ``packet_end`` with the checks and token
3      ``usb_host_side`` enters its lookup with the token registered
4      answer chosen from the table: ``send_short`` or ``send_data``
5      ``usb_tx_packet`` active, a data packet requests its first entry
6      handshake byte in the link's transmit queue
7      handshake TX CMD driven on ``ulpi_data``
8      handshake TX CMD taken by the PHY (IN with NAK or STALL, PING)
8      data: first entry in ``usb_tx_packet`` (FIFO latency 2)
9      data: PID in the link's transmit queue
10     data: TX CMD driven
11     data: TX CMD taken by the PHY (IN with data)
=====  =================================================================

An OUT or SETUP data packet asks the writer to close its record at clock 3,
the record is committed by clock 7 (the partial last entry decides), and the
ACK's TX CMD is taken at clock 12 at the latest. A refused or repeated packet
is answered at clock 8. So every answer is taken by clock 12, two inside the
limit. The one exception is the first packet after an adapter reset, whose
answer waits in the link until the PHY register write is done.

From a returned record to the host's IN. A returned answer can answer an IN
once its table update is written. An IN whose end the link takes more than
two ``ulpi_clk`` clocks before that write is answered from the table as it
stood, so it may get NAK. We count from the ``clk_ref`` edge at which the link PHY
interface takes the last beat of the link packet that carries the answer's
last segment, with that packet in order, nothing waiting before it, and no
packet held at the adapter:

===========================================  ===========  ==========
step                                         clocks       time
===========================================  ===========  ==========
commit to the link RX FIFO                   2 clk_ref    40 ns
its 10 entries published, one per cycle      11 clk_ref   220 ns
last entry in ``rd_count`` (sync, count)     4 clk_core   34.8 ns
deframer reads it                            1 clk_core   8.7 ns
CRC known, arrival judged                    3 clk_core   26.1 ns
window check to release                      5 clk_core   43.5 ns
release to the data record's commit (at      11 clk_core  95.6 ns
most 8 entries, header, commit)
header entry published                       1 clk_core   8.7 ns
header in ``rd_count`` at the ULPI side      4 ulpi_clk   66.7 ns
token record and data header read, table     12 ulpi_clk  200 ns
written
total                                                     744 ns
===========================================  ===========  ==========

The last two rows assume that the answer's token record lies in the same
segment. A token record read earlier leaves 5 clocks for the data header. If
the adapter is answering a packet when the update is ready, the update waits
until that answer has been sent. A held packet makes a later answer wait
until the host has taken it, as in the limitations below, and the answer read
ahead while the ACK is awaited is written at the fourth clock after the ACK's
end.

Counters: ``USB_RX_PACKETS`` counts each stored record that came from the bus,
``USB_TX_PACKETS`` every packet sent on the bus (SOF included), and
``USB_RX_ERRORS`` PID, CRC5 and CRC16 failures, RxError, and data packets
longer than 515 bytes. Facing a device, ``USB_RX_PACKETS`` counts the data and
handshake records, not the token record that an answer carries nor a
no-response record.

Limitations: bulk IN data that the adapter fetched ahead is held until the host
asks that endpoint again, and answers behind it wait meanwhile. Facing a
device, a set-aside OUT keeps every entry behind it in the USB TX FIFO, so a
device that waits for a transfer queued more than about 1.5 KB behind the OUT
it refuses still deadlocks, and so do more than four endpoints that refuse at
once while each waits for another; isochronous packets get no local answer and are
forwarded as they come; bus reset, suspend and the high-speed chirp are left to
the PHY and the far-end software, and the adapter assumes a high-speed bus.
Isochronous OUT is acknowledged, since it cannot be told from bulk. DATA2 and
MDATA are ignored. Facing a host, only one returned packet is held at a time,
so later answers wait until the host collects it. Facing a device, an IN whose
data keeps repeating the accepted toggle is sent again until the device
answers otherwise, and SetInterface also clears the toggles of the other
interfaces' endpoints. ``USB_ROLE`` may be changed only while the USB soft
reset is set.

ULPI: after reset the adapter writes the PHY's Function Control register
(address 0x04) with 0x40 (high speed, normal operation, not suspended), and, when
facing a device, OTG Control (0x0A) with 0x06 (both pull-downs). Received
packets are taken while ``ulpi_dir`` is high and ``ulpi_nxt`` marks data bytes;
RX CMD bytes give line state and RxActive. Transmit uses the TX CMD byte
``0x40 | PID`` followed by the packet bytes, held while ``ulpi_nxt`` is low, and
ended by ``ulpi_stp``. ``ulpi_stp`` is held high while the adapter is in reset,
which ends any transmit that a reset cuts. The output enable of
``ulpi_data`` comes from a register, so the adapter stops driving in the
turnaround cycle after ``ulpi_dir`` rises. The flops that sample ``ulpi_dir``
have no reset and track the pin through reset, so a receive that the PHY
starts in the first cycle after release is taken.

Resets
------

``rst_n`` resets the whole chip: it is asserted asynchronously and released
through a two-flop reset synchronizer in each clock domain, bypassed when
``test_mode`` is 1. The TAP is reset by ``rst_n`` and by TMS.

The control register holds three soft resets: Ethernet (RMII MAC and both
Ethernet FIFOs), USB (ULPI adapter and both USB FIFOs) and link (link PHY
interface, both link FIFOs, the deframer that reads the link RX FIFO, and the
link state, which goes ``down``). Each is asserted asynchronously into every
domain it covers through that domain's reset synchronizer, as ``rst_n`` is, and
stays asserted until the bit is cleared. The core side is released only after
the other side's reset status has come back through a synchronizer, so a
stopped ``ulpi_clk`` holds the core side in reset until the clock returns. Soft resets are forced off when ``test_mode`` is 1.

While one side of a FIFO is in reset the FIFO reports full to its writer and
empty to its reader, both pointers return to zero before either side is
released, and no port accepts a transfer while the logic behind it is in reset.

A stream is cut only at a record boundary:

- Ingress (MAC or ULPI side in reset): the core side of the ingress FIFO keeps
  its own pointer state until the encapsulator has read the record it has
  started to its stored length, ignoring the empty flag, since every byte of a
  committed record is in the SRAM. Only then is the core-side pointer reset and
  the write side released. The encapsulator starts no new record from that FIFO
  while the reset is asserted.
- Egress: the record parser drops the rest of the record it is writing into an
  egress FIFO in reset, and restarts at the next record header.

Observable outcome: after any reset, soft reset or link start, every frame and
packet delivered at either end is whole and correct, and traffic flows in the
first cycle after release. A record that either end had accepted but not yet
delivered when a chip reset, a soft reset of its function or a link start
occurred may be lost; a record offered after the reset has ended is
delivered.

Test
----

Full scan: every flop except the TAP's sits on one of four chains balanced to
within one flop, ``scan_in[i]`` to ``scan_out[i]``, stitched by the flow after
placement. Lockup latches sit at every clock-domain change in a chain. No chain
ends on a synchronizer's first stage. Clock gates (wrapper ``clock_gate`` over
``sg13g2_slgcp_1``) sit on every register bank, with the test enable on
``scan_en``. The RTL carries the scan ports, with ``scan_out`` tied low until
the flow stitches the chains. Each chain leaves through an AND gate with
``test_mode``, so the scan output pads stay low while ``test_mode`` is 0
instead of following a functional register at 115 MHz into 10 pF. The pads
are then constant in the func and bist modes, which also keeps the chip's 40%
output budget on ``scan_out`` from binding at the functional clock. The gate
takes ``test_mode`` and not ``scan_en``: the tester switches ``scan_en``, and
a path from its pad to the ``scan_out`` pads would have to pass both pads
and the partition within the 20% of the shift period that the two port
budgets leave.

MBIST: one March C- sequencer on ``clk_core`` with a collar at each SRAM, run in
four power groups: retry macros 0 to 2; retry macro 3 and reorder macros 0 and
1; reorder macros 2 and 3; then the six two-port macros. The 2P macros are
tested through port B; port A is not exercised (a test gap). A run is started
through the TAP. Starting it puts every functional domain into reset through
its reset synchronizer. The collar holds MEN low for a cycle on each side of a
BIST_EN change. When the run ends the functions leave reset and a link start
follows. The status stays readable until the next chip reset.

JTAG: IEEE 1149.1 TAP with a 4-bit instruction register. IDCODE is 0x10B5E001.
See the interface specification for the instructions.

Units and their boundaries
--------------------------

``shebelle_core`` (``rtl/shebelle_core.sv``) instantiates every unit and fixes
the signals between them. The rules below hold at those boundaries.

===========================  ==========  =============================================
instance                     clock       job
===========================  ==========  =============================================
u_reset                      all         reset synchronizers, soft resets and their
                                         hand-shakes (``reset_ctrl``)
u_regs                       clk_core    SPI slave, registers, counters (``spi_regs``)
u_tap                        jtag_tck    TAP (``jtag_tck``)
u_mbist                      clk_core    March C- sequencer (``mbist_ctrl``)
u_*_fifo                     both        async packet FIFOs on 2P SRAMs
                                         (``packet_fifo``)
u_mac                        clk_ref     RMII MAC (``rmii_mac``)
u_ulpi                       ulpi_clk    ULPI adapter (``ulpi_adapter``)
u_link_phy                   clk_ref     link PHY interface (``link_phy_if``)
g_retry_ram, g_reorder_ram   clk_core    1P SRAM wrappers (``sram_1p_512x64``)
u_transmit                   clk_core    encapsulator, credit scheduler, retry
                                         manager, link transmit framer, link state
                                         (``link_transmit``)
u_receive                    clk_core    link receive deframer, window check, reorder
                                         buffer, in-order release, record parsers,
                                         report queue (``link_receive``)
===========================  ==========  =============================================

Packet FIFO
~~~~~~~~~~~

``packet_fifo`` is written on one side and read on the other. Port B of its
SRAM is on the ``clk_core`` side (the read side when ``CORE_WRITES`` is 0, the
write side when it is 1).

- Write side: ``wr_en`` writes ``wr_data`` at the local write pointer, which
  then advances. ``wr_patch_en`` writes ``wr_patch_data`` into the first
  entry after the last commit (the record's reserved header entry) without
  moving the pointer; it is never high in the same cycle as ``wr_en``.
  ``wr_commit`` publishes everything written up to and including that cycle;
  ``wr_discard`` returns the local pointer to the last commit. ``wr_free`` is
  the number of entries that can still be written; the writer never writes
  when it is 0. It is 0 while either side is in reset.
- Published pointer: the Gray pointer seen by the other side steps one entry
  per write-clock cycle up to the committed position, never further in one
  step.
- Read side: ``rd_count`` is the number of published entries not yet
  requested. ``rd_en`` requests the entry at the read pointer and advances it;
  the entry appears on ``rd_data`` with ``rd_valid`` two cycles later
  (request in cycle t, data in cycle t+2). The reader never requests more
  than ``rd_count``, except the ingress reader finishing a record while its
  function is in reset. ``rd_count`` is 0 while either side is in reset.
- A commit in the same cycle as a discard wins, and a write in the commit
  cycle is part of the commit. ``wr_free`` and ``rd_count`` are registered.
  They reach 0 within three cycles of the other side's reset and are still 0
  in the first cycle after release, so a write or read request in that cycle
  is refused.
- ``rd_en`` drives the macro's MEN directly, which is what gives the two-cycle
  latency, so a reader drives it from shallow logic.
- Release and rewind: ``rd_en`` advances a local read pointer, and
  ``rd_count`` counts from it. ``rd_release`` sets the released pointer to the
  local read pointer, a request in the same cycle included, and so hands those
  entries back to the writer. ``rd_rewind`` returns the local read pointer to
  the released pointer, so every entry requested since the last release (a
  request in the same cycle included) is read again. A release wins over a
  rewind in the same cycle, and a request made before a rewind still returns
  its data two cycles later. The write side sees only the released pointer,
  stepping one entry per read-clock cycle under the published-pointer rule,
  and ``wr_free`` counts from it. The USB TX FIFO uses both, so the ULPI
  adapter can send a data packet straight from the FIFO and send it again.
- Seek and release to a position: ``rd_position`` is the local read pointer.
  ``rd_seek`` sets it to ``rd_seek_ptr``, never in a cycle with ``rd_en``, and
  ``rd_count`` follows one cycle later. ``rd_release_to`` sets the released
  pointer to ``rd_release_ptr``. Both pointers lie between the released
  pointer and the published one, and ``rd_release`` wins over
  ``rd_release_to``. The ULPI adapter uses them facing a device, to read a
  set-aside OUT again and to pass over records.
- Every FIFO but the USB TX FIFO ties ``rd_release`` to 1 and the other read
  controls to 0.

Single-port SRAM wrapper
~~~~~~~~~~~~~~~~~~~~~~~~

``sram_1p_512x64`` takes ``men``, ``wen``, ``ren``, ``addr`` and ``din``
straight to the macro pins, so the unit drives them from flip-flops. A read
with ``men`` and ``ren`` high in cycle t gives ``dout`` in cycle t+2 from the
register at the macro's pin edge, and ``dout`` holds until the next read. A
write has ``men`` and ``wen`` high. The byte mask is all ones.

Transmit and receive
~~~~~~~~~~~~~~~~~~~~

- ``rx_header_valid`` pulses for one cycle with ``rx_header`` for every packet
  whose CRC and length are good, of any type and in any link state, after its
  last entry has been checked. ``link_transmit`` applies the report and
  credit fields to its sender and the start types to the link state.
- ``link_receive`` takes ``rx_rst_n``, the reset of the link RX FIFO's core
  side (``link_core_rst_n``), for its deframer alone, so the deframer's
  framing starts again at a header whenever the FIFO is reset. The rest of
  the unit is on ``rst_n`` and is cleared by ``link_flush``.
- ``link_receive`` keeps the queue of reports to send. ``report_valid`` with
  ``report_type``, ``report_stream`` and ``report_seq`` is the oldest;
  ``report_ready`` pops it when ``link_transmit`` puts it in a header.
  ``release_count[s]`` is the current release count ``R`` of stream ``s``,
  which ``link_transmit`` sends as credit.
- ``link_is_up`` and ``link_flush`` come from the link state in
  ``link_transmit``. ``link_flush`` pulses for one cycle when the buffers are
  emptied (going ``down``, or a start request received while ``up`` that
  restarts the end by the Link start rules); both units then
  return every stream to sequence 0, clear their bitmaps, reset their record
  parsers and empty the report queue. While ``link_is_up`` is 0
  ``link_receive`` drops data packets and queues no reports.
- The flush reaches about a thousand flags and pointers, so the link state
  holds six copies of its register, all asserted in the same cycle:
  ``link_flush`` for the rest of ``link_transmit`` and the ULPI side,
  ``receive_flush`` for the rest of ``link_receive``, ``acked_flush[s]`` for
  the acknowledgement flags of stream ``s`` and ``window_flush[s]`` for its
  received flags. Synthesis keeps them apart.
- ``eth_stop`` and ``usb_stop`` are high while that function is in reset.
  ``link_transmit`` then starts no record from that ingress FIFO, finishes the
  one it has started (reading it to its stored length), and drives
  ``*_ingress_idle`` high once it is outside a record; ``u_reset`` resets the
  FIFO's core side only then. ``link_receive`` drops the rest of the record it
  is writing to that egress FIFO (``wr_discard``), drops that stream's bytes
  while the stop lasts, and afterwards restarts at the next record header.
- The NAK bound: from the cycle in which ``rx_header_valid`` presents a NAK
  for a segment in the send window, the replay's header entry is written to
  the link TX FIFO within 8 cycles, provided the FIFO has room for a data
  packet. A packet still being written is abandoned with ``wr_discard`` and
  written again after the replay.

Memory BIST bus
~~~~~~~~~~~~~~~

``mbist_ctrl`` drives one bus to all 14 collars: ``bist_en[i]`` selects macro
``i`` (order in ``shebelle_pkg``), and ``bist_wen``, ``bist_ren``,
``bist_addr`` and ``bist_data`` (the background bit, repeated over the word)
are common. A collar compares each read of its macro with the background two
cycles later and sets its sticky ``bist_fail``; ``bist_clear`` clears it at
the start of a run. The collar holds MEN low for a cycle on each side of a
change of BIST_EN, so an operation in the first or last bus cycle of a
``bist_en`` period is dropped, and a functional access is ignored for three
cycles after ``bist_en`` was last high. The collar registers the bus once
before the macro pins, so ``bist_fail`` shows a failing read five cycles after
that read is on the bus, and the sequencer waits at least that long before it
takes the status. A macro with fewer than 512 words ignores the upper
addresses for reads and writes. Port A of the 2P macros has BIST_EN tied
to 0. The collar flops have no reset, so ``bist_fail`` is unknown until the
first ``bist_clear``; the sequencer's own status register, which is reset,
reads 0 until the first run ends.

Clocks and timing budgets
-------------------------

=========  ==========  ============  ==============================================
clock      period      shift, jtag   registers
=========  ==========  ============  ==============================================
clk_core   8.695 ns    40 ns         core units, SPI, MBIST, SRAM core-side ports
clk_ref    20 ns       40 ns         RMII MAC, link PHY interface, FIFO A ports
ulpi_clk   16.666 ns   40 ns         ULPI adapter, USB FIFO A ports
jtag_tck   100 ns      100 ns        TAP
=========  ==========  ============  ==============================================

The four clocks are asynchronous to each other in every mode. No clock is
divided or generated. The sign-off times four modes: func and bist at the
functional periods with ``test_mode`` and ``scan_en`` at 0, shift with both
at 1, and jtag with ``test_mode`` at 1 and ``scan_en`` free. Scan test
switches ``scan_en`` between the last shift and the capture clock, so the jtag
mode times its network to the scan flops and the clock gates' test enables at
the shift period, with the scan inputs' budget. Setup uncertainty is 3% of the period and hold
uncertainty 50 ps, with 5% derates early and late. Every crossing enters the
first stage of a ``sync_2ff`` or the clear of a far-side ``reset_sync`` and is
bounded by ``set_max_delay`` of one ``clk_core`` period with its hold check
removed, so a Gray pointer bit has settled before the next step.

The SRAM read path sets the core clock. Clock to DOUT is up to 6.86 ns at the
slow corner (7.2 ns with 5% OCV), of an 8.435 ns period less uncertainty,
which leaves about 1.2 ns for wire, capture setup and skew. DOUT therefore goes
straight into a register at the macro's pin edge. ADDR hold at the macro is up
to 1.38 ns (slow) and 0.64 ns (fast). Both are met by clocking each SRAM about
1 ns ahead of the registers around it, a step of the flow after the clock
tree, with delay cells for the rest.

Partition port budgets are derived from the chip's. Chip pins are timed from
the clock pin and the partition's ports from the mean clock arrival at its
registers, so a partition input delay is the chip's input delay plus the input
pad and the top wire, less the insertion delay of the clock (clock pad, top
clock wire and partition tree). An output delay adds the insertion, the top
wire and the output pad. A setup budget takes the slow end of each figure
that delays the data and the fast end of each that delays the clock, and a
hold budget the reverse.

=====================================  =============  =============
figure, least to most                  slow           fast
=====================================  =============  =============
input pad, data                        0.10-1.50 ns   0.04-1.00 ns
input pad, clock rising                0.22-0.32 ns   0.09-0.12 ns
input pad, clock falling (TDO)         1.10-1.50 ns   0.75-1.05 ns
output pad, 16 mA into 10 pF           4.00-4.35 ns   1.50-1.90 ns
output pad, 16 mA into 11.5 pF         4.00-4.65 ns   1.50-2.05 ns
top wire, data and clock               0-0.10 ns      0-0.05 ns
tree, ``clk_core``                     2.0 ns         1.0 ns
tree, ``clk_ref``                      2.7 ns         1.3 ns
tree, ``ulpi_clk``                     1.5 ns         0.8 ns
tree, ``jtag_tck``                     1.0 ns         0.5 ns
=====================================  =============  =============

The pad figures are the ``sg13g2_io`` Liberty's. Input pads are taken at the
chip's 1 ns input transition. Output pads are taken at up to 0.2 ns on their
core pin, the partition's port buffer driving the top wire (chip run C8 reads
0.04 ns), into the board load with the pad's own 0.3 pF. Earlier figures took
the output pads at the board's 1 ns transition too, which their core pin
never sees. The input pad is slow on a falling edge (1.3 ns at the slow corner
against 0.1 ns rising), which the first estimates missed. The top wires are
short because each pad stands within 100 um of its partition pin.

TDO leaves on the falling TCK edge and must be valid 40 ns before the next
rising edge, which leaves 50 - 40 - 3 = 7 ns (less the setup uncertainty) for
the falling clock pad, the partition's clock insertion, clock to Q, the port
buffer and the output pad into 11.5 pF. That is met only with the TDO flop
clocked straight from the ``jtag_tck`` port by an inverter of its own, ahead
of the tree, a step of the flow after the clock tree.

The tree figures are estimates until the tree is built; after it the
constraints take the measured mean arrival instead. ``make tree-figures``
measures them on a finished partition, from the clock port's driving cell, and
the SDC holds the latest. The driving cell's delay stays in the figure because
the clock pad's slower edge costs the partition's first clock buffer about as
much.

The same figures set three things that must agree: the partition's port
budgets in its SDC, the bounds in its sign-off configuration, and the
partition's Liberty views, which the chip's timing reads. A rebuild keeps
them in step as follows:

- After a finished partition, ``make tree-figures`` prints the measured mean
  arrivals. Where one differs from the SDC's figure by more than 10 ps, the
  SDC takes it, rounded to 10 ps.
- ``make port-bounds`` derives the sign-off configuration's port bounds from
  the SDC's figures (``scripts/port_bounds.py``) and fails while they differ
  from ``signoff/shebelle_core.toml``, so the configuration is edited to match.
  CI runs it.
- The next rebuild writes the Liberty views from the final database with
  that SDC, so the views carry the same budgets. The chip's flat timing
  (``make flat-timing``) reads both levels' netlists and parasitics and
  shows any difference that is left.

A change to the SDC is an input to every stage, so it waits for a full
rebuild. On ``clk_ref`` the link
inputs' 2 ns hold at the pins becomes 2 + 0.2 + 0.5 - 3.2 = -0.5 ns at the
partition at the slow corner, so the hold repair inside the partition must add
delay on those inputs.

On ULPI an output enable that follows ``ulpi_dir`` combinationally cannot meet
the budget at the chip (16.666 - 0.5 - 8 - 6 - 4.3 - 0.2 is negative), so
``ulpi_data_oe`` comes from a register. The ULPI turnaround cycle allows that.

Floorplan
---------

The partition is square. Its side follows from the area of the standard cells
and the macros at 56% utilization, and is never less than the taller macro
column with its channels and edge bands.

=========================================  ================
figure                                     value
=========================================  ================
macro area, 14 SRAMs                       1,995,953 um2
standard cell area, scan flops included    772,481 um2
side at 56%                                2,224 um
east column with channels and bands        1,966 um
die of the partition                       2,244 x 2,249 um
=========================================  ================

The side is (1,995,953 + 772,481) / 0.56 = 4,943,632 um2, square-rooted, and
the die adds the core margins. These figures hold until RTL freeze, when the
side is fixed.

The USB fixes for design review DR-14 and DR-15 came after the freeze, for two
failing tests, and raised the standard cell area at the floorplan to
799,276 um2 (run 18). The flow derives the side from 56% again: a core of
2,234.40 x 2,237.76 um inside a die of 2,254.56 x 2,260.44 um, at 55.9%.

- West column: the four 2P 512x32 FIFOs (USB in the north, Ethernet below) and
  the Ethernet stream's two reorder macros (reorder 0 and 1).
- East column: the four retry macros, the USB stream's two reorder macros
  (reorder 2 and 3), and the two link FIFOs at the south-east corner next to
  the link pads.
- Macros stand in R0 or MX, so their Metal2 pins keep the vertical direction.
  Pins lie on one long edge, facing a logic channel of at least 100 um, and
  two macros may face one channel with their backs to the next pair's.
- Backs keep a row's height (3.78 um) between pairs, and cell rows keep
  2.4 um from a macro's upper and lower edges. The 512x64 SRAM carries N-well
  up to its back edge and a cell's N-well reaches 0.39 um past its row, while
  the kit's rule NW.b1 asks for 1.8 um of P-well between N-wells of different
  nets; with backs 1.44 um apart and rows 1.0 um away, run 15 broke it in
  749 places. The east column grows by three row heights, which the channels
  give up; the die stays as it is.
- A band of 60 um along each edge holds no macro, for the partition pins and
  the I/O logic. Every partition pin sits in the slot of its pad on the pad's
  side.
- Every channel carries one soft partial placement blockage at 60% density
  over its whole length, from the edge band to 50 um past its mouth, so fill,
  decap, spare cells, tree and hold buffers and the 64-bit buses have room.
  The blockage must be soft: the detailed placer and the tree builder treat
  any other blockage as a hard one, which emptied the mouths and packed the
  displaced cells behind them to 98% in the first routing runs.
- Signals use Metal1 to Metal5. Only Metal5 crosses a macro, east to west.

The chip's die follows from the partition, not from the pads. Each edge
holds, from the die edge inwards, 70 um for the seal ring and its spacing,
the 70 um bond pad, the 180 um pad cell, and 35.78 um of margin (one cell row
for antenna diodes, the VSS and VDD rings of 10 um each, and their spacings).
The die side is therefore 2 x (70 + 70 + 180 + 35.78) plus the partition's
height: 2,911.5 um, rounded up to 2,912 um, for the partition of the first
chip floorplan (2,199.96 um, before scan), and about 2,961 um for the
partition with scan flops (2,249 um). The chip floorplan is made again from
the partition's own abstract once it is routed. The pads alone would need only
2 x (70 + 70 + 180) + 24 x 80 = 2,560 um. Each pad stands in front of its
partition pin slot, at a pitch of the partition side over 24 (91.67 um west
and east, 91.5 um north and south), with I/O fill between pads so that no two
pads abut.

Power grid and IR drop
----------------------

The grid is Metal1 rails, Metal5 straps over the macros to reach their Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and TopMetal1 straps (4 um wide at
a 37.8 um pitch), which are the partition's supply pins. Metal5 carries no
straps outside the macros, to keep it free for signals that cross them. The
chip adds a TopMetal1 and TopMetal2 ring, TopMetal2 straps over the partition,
and TopMetal straps from each side's VDD and VSS pad.

At the chip, VDD is the outer ring and VSS the inner one, each 10 um wide.
Each side's VDD and VSS pad feeds them with a 40 um strap, and TopMetal2
straps of 10 um, one VDD and VSS pair every 75.6 um, cross the partition and
join its TopMetal1 pins.

The requirement is 2% at 1.25 times the peak workload's power, fed from the
four core supply pads per rail. Drop scales with current, so at the workload's
own power the budget is 2% / 1.25 = 1.6%, shared as 1.2% in the partition (fed
at its TopMetal1 pins) and 0.4% at the chip (from the pads).

The power behind both figures is the chip testbench's workload run, which
carries:

- Ethernet at full rate both ways (1,514-byte frames from the RMII PHY model
  and from the far end of the link),
- USB bulk OUT at bus rate in one direction (512-byte packets from the ULPI
  PHY model),
- 1% corruption of the link's packets in each direction, so that replay runs
  all the time.

That is the peak workload that the requirements define: full-rate traffic in
both directions with continuous replay at 1% link loss. The USB bus is half
duplex, since ULPI carries one direction at a time on one data bus, so bulk
traffic in one direction at bus rate is the most that USB can add. Traffic
in the other direction would share the same bus cycles, not add to them.
