Mutants
=======

``signoff run signoff/shebelle_core.toml --only lock,design,bench,mutants``
draws 30 mutants over all modules and 20 more in control logic, and runs the
chip testbench's twelve runs on each, with the partition read by Yosys.

First run
---------

The first attempt stopped before drawing: with no mutant on, the workload
run failed on the partition as Yosys reads it. Bisecting by module found one
line in ``usb_record_writer``, a variable part-select
(``assemble[8*assemble_count +: 8] <= byte_data``) that Yosys writes back as a
slice starting at a negative offset, which Verilator reads as zero. Bytes 1
and 2 of every USB payload entry were lost. The line is now a ``case`` on
the byte lane; a side-by-side run of the writer against its Yosys reading
gave 31,144 mismatches in 200,000 random cycles before and none after.

Then:

::

  fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)

and 15 of 20 in the control draw.

Better tests
------------

Each survivor's effect was worked out from the specification and a check
added to one of the existing runs, each seen to fail on a bench built from
its mutant:

========  ===========  =========================================================
mutant    run          check
========  ===========  =========================================================
12        usb_host     a returned no-response record (kind 4) leaves the next
                       IN unanswered, and the IN after that is forwarded again
93        usb_host     the host ACKs IN data 85 cycles late, inside the bus
                       time-out, and the chip does not send the data again
103       usb_host,    ``USB_TX_PACKETS`` lies between the packets counted on
          usb_device   the bus before and after the read
21        usb_device   the run lasts to SOF frame number 2, since frames 0 and 1
                       never use the mutated step of the CRC5
13        usb_device   an IN held into the next microframe delays the SOF that
                       falls due, and the next SOF is back on the grid
30        link_faults  a forced Ethernet gap draws a NAK for exactly that
                       segment of stream 0
15        link_faults  NAKs for both streams back to back are both replayed
                       within 4 us
19        every run    every ACK on ``link_tx`` follows a matching arrival
========  ===========  =========================================================

After:

======================  ========  ======  ======
draw                    caught    bar     result
======================  ========  ======  ======
all modules             26 of 30  26      pass
control logic           17 of 20  14      pass
======================  ========  ======  ======

Survivors left
--------------

These were reasoned from the RTL, not proved:

- 1, ``macro_b_men`` of the USB RX FIFO stuck at 1: the extra idle reads
  reload the read register every cycle, and in the cycle with ``rd_valid`` it
  still holds the read issued two cycles before. Port B never writes there.
- 4, the collar's BIST address bit 8 inverted on every access: March C- with
  solid backgrounds passes with any fixed address permutation, and the
  functional path does not use that bus.
- 17, the endpoint table's address never reset: after reset every entry is
  idle with no valid toggle, and every entry write also writes the address.
- 28, ``queue_pop`` during a flush: the flush clears the pointers and valid
  bits in that cycle, and the pop only loads data registers already marked
  invalid.
- 97, the USB record reader's ``received``: the cycle before a header's
  ``rd_valid`` always has ``rd_valid`` low, because of the two-cycle latency.
- 107, the Ethernet parser's ``kind``: it reaches only bits 15:12 of the
  Ethernet TX FIFO header, and the MAC reads only bits 11:0.
- 108, the Ethernet RX FIFO's ``rd_pending`` never reset: it is reloaded every
  clock from ``rd_en`` and a side-up flag that is 0 throughout any reset.

All twelve runs also pass from ten random starts (Verilator
``--x-initial unique``, ``+verilator+rand+reset+2``, seeds 1 to 10), 120 of 120.
The bench clocks ``jtag_tck`` while ``rst_n`` is low, since the TAP's reset
synchronizer is clocked by TCK.

Chip-level draw
---------------

``signoff run signoff/shebelle_chip.toml`` draws its own mutants from the
chip's RTL. In the whole sign-off run on run C3, with the bench as it stood
after the partition's draw, it caught 24 of 30 over all modules (2 others
proved equivalent), 80% against a bar of 85%, and 16 of 20 in the control
draw, which passed its bar. The bench already has
the twelve runs that the bench check allows, so every new check went into one
of them.

The mutant check starts each run from all ones (``+verilator+rand+reset+1``),
so a flop without a reset begins at 1 there. We built each mutant the same
way: a scratch copy of ``rtl/`` under ``build/`` with the change written in by
hand, the bench compiled with the Verilator command of the bench check, and
the affected run started as

::

  obj/bench +verilator+rand+reset+1 +verilator+seed+1 +test=errors +period_ns=8.695

Every run also passed from that start on the unchanged RTL.

Better tests
~~~~~~~~~~~~

========  ===========  ==========================================  ===============================================
mutant    run          check                                       failure of the new check on the mutant
========  ===========  ==========================================  ===============================================
26        every run    every start reply on ``link_tx`` answers a  ``start reply from the chip with no start
                       start request that reached ``link_rx``      request behind it`` (all twelve runs)
14        errors       a packet of the reserved type with a good   ``LINK_CRC_ERRORS is 1 after a packet of the
                       CRC counts in ``LINK_CRC_ERRORS``, and so   reserved type``
                       does one with the reserved report
16        registers    IR and DR scans through Pause-IR and        ``IDCODE through Pause-IR and Pause-DR reads
                       Pause-DR load IDCODE and BYPASS             00000000``
23        usb_host     the IN answered from returned data goes     ``0 IN data packets received, expected 3``
                       to device address 0x67
6         registers    with ``IDLE_TIMEOUT`` at 0xFFFF a partial   ``partial segment of stream 1 not sent within
                       segment of each stream leaves after the     619827 ns of IDLE_TIMEOUT 65535``
                       time-out (570 us) and not before
18        link_faults  the first copy of every third Ethernet      ``chip's release count of stream 0 stops at
                       segment is lost over 525 sequence numbers,  147, the far end has sent up to 403``
                       and the release count must reach the far
                       end's next sequence number
102       errors       clearing ``ETH_RX_ERRORS`` leaves four      ``register 19 (counter after a write to
                       other counters as they were                 ETH_RX_ERRORS) reads 00000000, expected
                                                                   00000002``
99        registers    with ``IDLE_TIMEOUT`` at 0 every record     ``Ethernet to the far end: record kind 1 length
                       arrives whole                               64 (00 00 00) does not match expected kind 1
                                                                   length 64``
94        errors       the far end fills the padding after the     ``ETH_TX_FRAMES is 4 after frames behind filled
                       zero byte with 0xA5, and the next frame     padding, expected 5``
                       must still arrive
========  ===========  ==========================================  ===============================================

The hand-written mutants were these:

- 26, ``link_state``: the reply owed while down is set on every cycle without
  a request, instead of on a request.
- 14, ``link_rx_deframer``: ``header_reg[HDR_NOT_DATA]`` is 0 in
  ``header_reserved``, so only a reserved report is refused.
- 16, ``jtag_tap``: Exit2-IR with TMS low goes to 4'h8 (Exit2-IR) instead of
  Shift-IR, from Yosys's 2-bit multiplexer on bits 1:0 of that arm.
- 23, ``usb_endpoint_table``: bit 5 of the looked-up address is 0 in the
  comparison only.
- 6, ``encapsulator`` of stream 1: every reader of ``idle_count`` sees bit 15
  as 0.
- 18, ``window_check`` of stream 0: entry 148 holds a set for one cycle only,
  since the hold input of the multiplexer of the release line is 0.
- 102, ``register_file``: the clear of counter 9 (``LINK_RX_DROPS``) decodes
  every other address.
- 99, ``encapsulator`` of stream 0: ``buffer_last`` is never written.
- 94, ``record_parser``: the parser leaves the padding state after one cycle.

Notes on the harder ones:

- 18 survived the credit run, which takes 256 segments of stream 0 at link
  speed, because a segment that arrives in order is released in the cycle
  after its store, before the entry is lost. Only a segment that waits in the
  window shows it. The chip NAKs only the first missing sequence number, and
  once for each, so the gaps are mended one at a time, about 2.2 us each, and
  those left after the last arrival only by the far end's time-out. The far
  end's ``retry_timeout`` is therefore 150 ``clk_ref`` cycles in that part,
  which takes about 510 us.
- 99 holds ``in_record`` low from a start of ones, so padding can start
  inside a record once the time-out has expired. At ``IDLE_TIMEOUT`` 0 it
  starts at the first cycle in which the encapsulator's buffer is empty, which
  is common because the ingress FIFO publishes one entry per write clock. From
  a start of zeros the same mutant keeps every record open and the old bench
  caught it, which is why the scratch runs start from ones.
- 6 shows only at a time-out of 32,768 cycles or more, since the counter
  below that never sets bit 15.

Survivor left
~~~~~~~~~~~~~

- 106, ``rmii_tx`` requesting a payload entry when a frame starts with none
  left to request. ``entries_left`` is 0 there only for a record of length 0,
  and Ethernet records carry 14 to 1514 bytes. The egress FIFO holds only what
  the record parser takes from a far end, so a conforming far end never gives
  one, and the specification sets no outcome for it.

Figures
~~~~~~~

From ``signoff run signoff/shebelle_chip.toml --only lock,design,bench``:

==========================  ========  ==============
figure                      before    after
==========================  ========  ==============
simulation, twelve runs     14.7 s    15.9 to 17.6 s
errors run, simulated       544 us    646 us
link_faults run, simulated  494 us    983 us
registers run, simulated    262 us    876 us
==========================  ========  ==============

The simulation time varies with the load of the shared machine, so the range
is over three runs. The partition's configuration, ``signoff run
signoff/shebelle_core.toml --only lock,design,bench``, also passes, with 16.3
and 17.3 s of simulation.

Then ``signoff run signoff/shebelle_chip.toml --only
lock,design,bench,mutants`` on the same draw:

::

  PASS  mutants      2 of 2 items passed, 438 s
  all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

======================  ========  ======  ======
draw                    caught    bar     result
======================  ========  ======  ======
all modules             30 of 30  26      pass
control logic           19 of 20  14      pass
======================  ========  ======  ======

Each former survivor was caught in the run named in the table (26 first in
``reset_chip``, the first run tried), with the same failing lines as the
hand-written mutant. For 23 and 18 the first line is a consequence and the new
check's own line follows it: ``IN after a no-response record answered with
5a``, because the unanswered IN polls push that step later, and ``only 102
first copies lost, fewer than a third of 512``, because the stalled far end
never sent the rest. The one survivor is 106, as argued above.

The partition's mutant check, ``signoff run signoff/shebelle_core.toml --only
lock,design,bench,mutants``, on the new bench still gives 26 of 30 and 17 of
20, with the survivors argued in the partition's section (1, 4, 17, 28, 97, 107
and 108).

After the USB fixes
-------------------

The set-aside OUTs (design review DR-14) and the IN count (DR-15) add logic
to the ULPI adapter, and the partition's draw moved with it. The first run on
the new RTL caught 25 of 30 over all modules. Its new survivor 4 was the
passed-over check at the frontier (a record byte stuck in ``slot_key[i] ==
key``), which the chip bench's ``usb_device`` run could not see while it set
aside one endpoint only. That run now NAKs OUTs on four endpoints, each with
OUTs queued behind it, and the device model checks each endpoint's own
order. A hand-written copy of the mutant at each of the four slots fails the
run, and the next check gave 26 of 30 and 17 of 20, a pass.

The fix that followed (a seek past passed-over data waits until all of it is
published) left the draw as it was. Mutant 11, ``link_is_up`` stuck at 1 in
the framer's start-request branch, which that check proved equivalent, is now
left undecided within the check's 20 s proof limit:

::

  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control draw gives 17 of 20, a pass. The other survivors are 1, 5 (the
collar's address bit, numbered 4 above), 17 and 28, as argued above. A run
with ``patience = 3`` gave the same figures, since the proof limit is fixed.

A test for survivor 17
----------------------

The chip bench's ``reset_usb`` run gained a check (commit 2589a2f): before
the USB reset, with ``ulpi_clk`` stopped, an OUT to address 1 endpoint 1
takes the endpoint table entry that address 0 endpoint 0 hashes to; after
the reset, an IN token record for address 0 endpoint 0 and a STALL record
follow, and the host's next IN there must be NAKed, since a STALL that finds
no IN counted is dropped (specification, USB local handshakes). A
hand-written copy of mutant 17 (the table's address never reset) fails the
run from starts of all ones and all zeros with ``IN on address 0 endpoint 0
not NAKed after a STALL record that found no IN forwarded since the USB
reset``; the true RTL passes from those starts and from random starts under
seeds 1 to 5.

The partition's check, ``signoff run signoff/shebelle_core.toml --only
lock,design,bench,mutants`` (6 threads), with the new check still printed:

::

  PASS  bench        18 of 18 items passed, 51 s
  OPEN  mutants      1 of 2 items passed, 517 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          note: survivor 17 (all): rtl/usb_endpoint_table.sv:49: u_ulpi.u_table.address is never reset

So the check's own copy of mutant 17 survives the run that fails the
hand-written one. Why the two differ (the check's start values or the runs
it picks) was not found; it is a listed miss. The other survivors were
worked out from the RTL, not proved: 11 is equivalent (``replay_take`` needs
``pick_replay``, which needs ``data_room``, which needs ``link_is_up``) but
undecided within the 20 s proof limit; 28 loads ``high_data`` and
``high_index`` during a flush, which reach only the egress FIFO's write data
while its write enable is low; 1 adds idle reads that change ``b_dout`` only
in cycles without ``rd_valid``; 5 inverts one address bit of the BIST
collar, a fixed address mapping that March C- with solid backgrounds cannot
see and the functional path never uses.

After the reset fixes
---------------------

The fixes for design review DR-24 and DR-25 (commit 857f5d8) and their bench
checks (commit 87cebad) left the draw's numbering as it was. Mutant 17 is
now equivalent in our reading: with the STALL drop no longer tied to a table
hit, an entry whose address was not reset but whose other fields were
behaves like an idle entry that a token takes over. The check's run at
commit b5349f0 (``--only lock,design,bench,mutants``, 6 threads, 439 s):

::

  PASS  bench        18 of 18 items passed, 61 s
  FAIL  mutants      2 of 3 items passed, 439 s
          fail pending/*: nothing fails under the pending row shebelle_core:mutants: remove the row

======================  ========  ======  ======
draw                    caught    bar     result
======================  ========  ======  ======
all modules             26 of 30  26      pass (86.7%, 11 and 14 proved equivalent)
control logic           17 of 20  14      pass (85%)
======================  ========  ======  ======

Mutants 3, 18 and 29 (a synchronizer and a counter on the status path)
are caught in the reset runs, where the new counter checks sit. The
survivors are 1, 5, 17 and 28 over all modules and 97, 107 and 108 in the
control draw, each argued above. The pending row was removed.

With the flush copies
---------------------

Replicating ``link_flush`` (commit 1673e4c) left the draw as it was, but
mutant 11 is no longer decided. The check's run at commit ccf6b88
(``--only mutants``, 3 threads beside the flow's routing at 12, 862 s):

::

  OPEN  mutants      1 of 2 items passed, 862 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          note: survivor 11 (all): rtl/link_tx_framer.sv:186: u_transmit.u_state.link_is_up stuck at 1
                in 'if (start_request_due && control_room) begin', in the logic of u_transmit.u_framer.replay_take

======================  ========  ======  ======
draw                    caught    bar     result
======================  ========  ======  ======
all modules             25 of 30  26      open (83.3%, 14 proved equivalent, 11 undecided)
control logic           17 of 20  14      pass (85%)
======================  ========  ======  ======

The check's proof of each mutant runs under ``prlimit --cpu=20`` (its
``proofs/proof11.log.cmd``): a limit of 20 s of processor time, not of wall
time, so the machine's load does not decide it. A scratch copy of the
configuration with ``patience = 3`` and no pending row gave the same draw and
the same verdict (754 s), with the same 20 s limit on the proof. On the
netlist before the flush copies the same proof ended within it (the run at
b5349f0 above); the flush copies add registers to the transmit logic that
the proof reads.

Mutant 11 changes no output. ``tests/cases/mutant_proof`` proves the step
that the argument above rests on: for any register state and any inputs of
``link_tx_framer`` in one cycle, ``link_is_up`` = 0 leaves ``pick_replay`` at
0 (Yosys ``sat -seq 1`` with a free first state, ``SUCCESS``). Both versions
of ``replay_take`` need ``pick_replay``, and they differ only with
``link_is_up`` at 0. The same script with ``--bad`` states the claim for
``link_is_up`` = 1, and fails with a model found. It is a unit test, so CI
runs it. The other four survivors (1, 5, 17, 28) are as argued above and are
not proved by us. ``signoff/pending`` lists the row as the check's limit.

With signoff 1.6d
-----------------

The check was run again with signoff 1.6d at commit 003c912 (``--only
mutants``, 3 threads, 510 s, on a new machine with an empty build folder).
The draw and the verdict are the same: 25 of 30 over all modules with
survivors 1, 5, 11, 17 and 28, and 17 of 20 in control logic with survivors
97, 107 and 108. The proof of mutant 11 still runs under ``prlimit
--cpu=20`` (its ``proofs/proof11.log.cmd``) and its log is empty, so it
ended undecided at that limit. The row in ``signoff/pending`` stays.

It was run once more on 2026-12-24, with the same signoff 1.6d, on the
release build of commit 003c912 (``--only lock,design,bench,mutants``, 4
threads, 424 s for the mutants group): again 25 of 30 caught (one other
proved equivalent), the same survivors (1, 5, 11, 17 and 28; 97, 107 and
108 in the control draw, whose item passed), and the row stays.

Survivor 17 explained
---------------------

The check's mutant 17 takes the reset off one entry's address only: in its
model (``mutants/mutated.v`` of the run above) the one flop group that loses
its reset is bits 104:98 of the table's address array, entry 14. The test of
commit 2589a2f (A test for survivor 17, above) failed a hand-written copy
that took the reset off every entry, on the RTL of that commit. Commit
857f5d8 then changed the host side's STALL rule for design review DR-25's
late STALL: a STALL record that answers an IN is dropped when the entry
counts no IN, whether the lookup hits (``entry_in_flight`` is
``lookup_in_flight`` on a hit and 0 on a miss) or not, where before it was
dropped only on a hit.

Since then a hit on an entry that a reset cleared gives the same table
fields as a miss: state ``ENTRY_IDLE`` (0), no IN in flight, no streaming and
no valid toggle, and the device side reads only the toggle fields, which the
reset clears in both. So an address left over from before a reset changes
no output. Two hand-written copies were built with the chip bench as the
check builds it (Verilator, the check's memory models) at commit dcd289d:
one without the address reset in every entry and one without it in entry
14 only. Both pass the ``reset_usb`` run from starts of all ones and all
zeros (``+verilator+rand+reset+1`` and ``+0``). The check still leaves the
mutant undecided at its proof limit. We did not prove it equivalent.

After the USB and link mends
----------------------------

The mends of the link start, the link receive reset and the USB rules
changed the RTL text, so the check drew again. On commit ce7a56d, in CI
(``--only lock,design,bench,mutants,coverage``, 2 threads), it caught 25 of
30 over all modules (one other proved equivalent) and passed the control
draw. The survivors were 1 and 5 (as before), 12 (the former mutant 11,
now at ``rtl/link_tx_framer.sv:188``), 28 (as before) and a new one, 15:

- 15, ``u_ulpi.u_table.endpoint[27]`` stuck at 0 in ``reset_match``: entry
  6 reads bit 3 of its endpoint number as 0 in the "every endpoint of the
  address but 0" test, so a SetConfiguration or SetInterface misses an
  endpoint numbered 8 to 15 held there. No bench run used such an entry.

Commit 5c1b3ce adds a phase to the chip bench's ``usb_host`` run: OUT to
address 14 endpoint 8 (entry 6) with DATA0, SetConfiguration to address 14
with its status stage, and OUT DATA0 again, which must reach the far end.
On a hand-written copy with entry 6's compare reading bit 3 as 0 the run
fails (``BENCH FAIL OUT DATA0 on address 14 endpoint 8 after
SetConfiguration taken as a repeat, not forwarded``). The check on commit
5c1b3ce (``--only lock,design,bench,mutants``, 3 threads, 954 s for the
mutants group) then passed both items: 26 of 30 over all modules, with
survivors 1, 5, 12 and 28, and it reported that nothing failed under the
pending row, which was removed. The control draw caught 17 of 20: the new
phase also catches 97 (``usb_host_side`` ``storing`` in ``index_low``),
and 98 (``usb_device_side`` ``data_gap_open``), 99 (``usb_record_reader``
``rd_valid``) and 109 (the Ethernet parser's ``kind``) survive (below).
Its item passes. CI on commit d8c0a49 drew the same and gave the same
verdicts.

Control survivors 98, 99 and 109
--------------------------------

Commit 2a3d10b gives the chip bench's ULPI PHY model the transmit to
transmit gap of the link. It times each packet TX CMD from the sampled stp
of the link's previous packet, when nothing was received in between, and
fails below 15 ulpi_clk cycles, or above 24 for a data packet after an OUT
or SETUP token. The ``usb_device`` run passes on the current RTL. On a
hand-written copy with ``data_gap_open`` held at 1 (mutant 98) it fails
with ``TX CMD 43 11 cycles after the stp of PID 1, at least 15``. With
``DATA_GAP`` at 18 instead of 8 it fails with ``data TX CMD 43 25 cycles
after the stp of token PID 1, at most 24``. On the current RTL the run
measures 15 cycles for the shortest gap and for the longest token to data
gap, and all 12 bench runs pass in 33.4 s. CI on commit 53e7450 then
caught 98 in the check itself: 26 of 30 over all modules and 18 of 20 in the
control draw, with 99 and 109 left.

Mutant 99 inverts ``rd_valid`` only in the reader's ``received`` logic, so
``received`` is cleared in the first cycle of ``READ_HEADER`` instead of the
cycle the header arrives. The FIFO's read takes two cycles, and neither the
reader nor the packet sender reads in the cycle before a fetch, so
``rd_valid`` is always low in that first cycle and ``received`` is 0 before
the payload. A hand-written copy passes the ``workload``, ``reset_eth``,
``usb_host``, ``usb_device`` and ``reset_usb`` runs.

``tests/cases/mutant_proof`` proves this for the reader and its FIFO. It
builds the original ``usb_record_reader`` and a copy that clears
``received`` under ``!rd_valid`` side by side on one ``packet_fifo`` read
port, with the SRAM's read data and the clock-crossing synchronizers left
free in every cycle. SymbiYosys (``smtbmc yices``, k-induction of depth 6
from reset) proves that the two readers' outputs agree in every reachable
state, along with invariants on the reader's counters and the FIFO's two
read stages. The proof assumes exactly this of the packet sender, which
shares the read port: a sender read falls only while the reader is idle and
not fetching, and the reader does not fetch in the next cycle either. That
the host and device sides keep to it is not proved here, and rests on the
bench runs above. With ``--bad`` the second half of the assumption and the
invariants are dropped, and the base case fails at step 9 on the readers'
``idle`` and ``record_valid``.

Mutant 109 stops the Ethernet parser loading ``kind``, so the records it
writes to the Ethernet egress FIFO carry kind 0 instead of 1. The ``kind``
flops are read only by bits 15:12 of the parser's ``wr_patch_data``, which
patch each record's header entry in that FIFO. Only the RMII transmitter
reads the FIFO, and only the length of a header. No status register or
record in the other direction shows them, and memory BIST writes every word
before it reads. Only a scan unload after traffic would show the four flops.
A hand-written copy that never loads ``kind`` in the Ethernet parser passes
the ``workload``, ``reset_eth``, ``reset_link``, ``link_faults``,
``credit``, ``errors``, ``usb_host`` and ``usb_device`` runs. The same
change in both parsers fails ``usb_host`` and ``usb_device``, since USB
records are told apart by kind.

The same script proves the two halves of this by k-induction of depth 4
from reset. The original ``record_parser`` and a copy that holds ``kind``
agree on every output bit except ``wr_patch_data`` bits 15:12. Two
``rmii_tx`` copies, the second given other values of bits 15:12 of its read
data in every cycle that the first is in ``HEADER``, agree on every output.
The proof assumes exactly this of the FIFO between them: an entry that the
parser wrote as a record header reaches the transmitter only in its
``HEADER`` state. That record alignment is not proved here. With ``--bad``
the parser proof also compares bits 15:12 and fails at step 6 on
``wr_patch_data``, and the transmitter proof replaces bits 11:8 instead and
fails at step 3 on ``rd_en``.

We ran ``tests/cases/mutant_proof/run.sh``, which printed ``PASS`` for
mutants 11, 99 and 109 in 15 to 17 s, and the same script with ``--bad``, which
printed ``FAIL`` for all three and exited 1.

After the two start phases
--------------------------

The two-phase link start changed ``link_state`` and the start tests, so the
check drew again. On commit fea158a (``signoff run --only
lock,design,bench,coverage,mutants``, 3 threads, 866 s for the mutants
group) it caught 26 of 30 over all modules, two more proved equivalent
(11, ``link_is_up`` stuck at 1 in the framer's request branch, and 15,
``beat_valid`` never reset in the link PHY receiver), and one run hung
(31, counted as caught). The survivors are 1 and 5 (the SRAM wrapper's
``macro_b_men`` and the collar's address bit 8, as before) and 27, which
is the former 28 (``queue_pop`` during a flush, as argued above). The
control draw caught 18 of 20, with 99 and 109 left (above). Both items
passed, and coverage passed (3 of 3).

The chip's draw on this RTL
---------------------------

Run 30's and C13's sign-off runs drew again on the same RTL. The
partition's draw is the one above: 27 of 30 caught as the check counts
(the hung run 31 among them), 11 and 15 proved equivalent, 1, 5 and 27
survived; 18 of 20 in the control draw, with 99 and 109 left. The chip's
draw caught 29 of 30 (mutant 5 proved equivalent) and 16 of 20 in the control
draw (105 proved equivalent, 92 set aside), and both items passed their
bars. Its survivors have no better test yet; we list them as the check
wrote them:

- 22 (all): ``rtl/spi_slave.sv:61``, ``u_regs.u_slave.shift_in`` is never
  reset.
- 96 (control): ``rtl/usb_host_side.sv:203``, ``'!rewind_due'`` stuck at 1
  in the logic of ``u_ulpi.u_host_side.fetch``.
- 104 (control): ``rtl/usb_host_side.sv:633``, ``u_ulpi.u_reader.record_valid``
  inverted as the condition of ``if (record_valid)``, in the logic of
  ``u_ulpi.u_host_side.return_in``.
- 110 (control): ``rtl/usb_device_side.sv:993``, the value after
  ``if (record_valid) begin`` inverted, in the logic of
  ``u_ulpi.u_device_side``'s next state.
- 111 (control): ``rtl/rmii_tx.sv:81``, ``'entries_left != '0'`` stuck at 1
  in ``start_frame && entries_left != '0'``, in the logic of
  ``u_mac.u_tx.rd_en``.
