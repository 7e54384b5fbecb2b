Runs 26 and 27: the mends after release 1.1
===========================================

The link and USB mends, the jtag mode's timing of ``scan_en`` and the
folded chip bench (README, Changes since release 1.1) change the RTL and
both SDCs, so the partition and the chip are laid out again from synthesis.

Run 26
------

``make signoff THREADS=12`` from a fresh clone of commit 435981d (its bench
files fast-forwarded to fa47708 before any sign-off step, since no flow
stage reads them), started at 19:01 UTC on 2026-12-24, beside CI runs, a
mutant check and the unit benches.

- Synthesis: 34,228 cells (33,256 in run 25). The floorplan log reads
  ``cell area 817095 um2``, ``utilization 56.3%`` in the fixed outline of
  2,254.56 x 2,260.44 um. The chains hold 2,150, 2,149, 2,149 and 2,149
  flops.
- After the tree, the hold repair in the jtag mode (``flow/test_reset.tcl``,
  ``repair_scan_enable_hold``) found the freed ``scan_en`` network short:

      scan enable: jtag mode before hold repair
      worst slack min -0.63
      tns min -528.20
      [INFO RSZ-0046] Found 3865 endpoints with hold violations.

  It met the margin with 4 buffers (``worst slack min 0.05``).
- Global routing without overflow. Detailed routing: 0 violations, 19 nets
  over the antenna ratio, left to the ECO sessions. The route stage's
  timing read ``worst slack max 0.01``, ``worst slack min 0.02``, with
  1,039,013 um2 of standard cells.
- The first ECO session read the slow corner's extraction at ``worst slack
  max -0.03`` and added 12 load buffers and 5 buffers at SRAM pins. Its
  detailed routing took 31 minutes on the loaded machine.

We stopped the run at 21:33, in the fast ECO session. Meanwhile CI on
fa47708 had failed the early sign-off on both levels:

    fail crossings/jtag: clk_core to jtag_tck: no bound on the paths to _50477_/SCE, _50478_/SCE and 1 more
    fail input_delay/jtag: scan_en: no [[timing.port]] gives input_ns (the SDC has [-3.54, 14.16] ns as written at slow_1p08V_125C)

The jtag mode's false path from ``scan_en`` to ``jtag_tck`` overrides the
crossing bound that the check asks for, and ``scan_en`` had no bound in the
sign-off configuration. Commit ce7a56d bounds the path by one shift period
with no hold check and gives ``scan_en`` its port bounds; the early run then
passed exceptions, constrained and sdc on both levels. Every stage reads
the SDC, so run 26's databases are not this commit's layout.

Run 27
------

``make signoff THREADS=12`` from a fresh clone of commit 36c0e38 with an
empty ``build/`` link, started at 21:33:38 UTC on 2026-12-24. The machine
stopped it in the second slow ECO session. On 2026-12-25 at 00:58 UTC the
same ``make signoff THREADS=12`` ran again in that clone, fast-forwarded to
d51b5f9 (whose flow inputs equal 36c0e38's), on the same build folder. The
stages are hashed on the content of their inputs, so synthesis to the first
ECO pair were taken as they stood.

- Synthesis: 34,228 cells (32,465 without buffers and ties), 14 macros.
  Floorplan: cell area 817,095 um2, utilization 56.3% in the fixed outline.
  The chains hold 2,150, 2,149, 2,149 and 2,149 flops.
- Detailed routing: 0 violations; the route stage read ``worst slack max
  0.01`` and ``worst slack min 0.02``, as run 26.
- ECO sessions, slow corner before repair: -0.03 ns (first), -0.36 ns
  (second), -0.00 ns (third). The fast session read hold at -0.04 ns in
  the func mode and -0.33 ns on the ``scan_en`` network in the jtag mode,
  and met both at its 0.05 ns margin.
- Finish, on its extraction at the slow corner (RC times 1.12): ``worst
  slack max -0.26``, ``worst slack min 0.06``.

The partition's sign-off (``signoff run --record``, 12 jobs) failed its
slack item, with every item before it passed (the lock, design, size,
structure, antenna, bench, placement, equivalence, crossings, parasitics,
electrical, grid and coverage) and the corners, exceptions, constrained,
clocks and sdc items after it:

    fail setup/func/slow_1p08V_125C: -0.12737 ns (at least 0), u_transmit.g_port[0].u_port.read_address[0]_reg/Q to link_tx_wr_data[27]_reg/D; 3 of 19301 endpoints miss, by 0.1856 ns in all
    fail output_setup/jtag/slow_1p08V_125C: -8.9212 ns (at least 0), scan_en to scan_out[1]; 4 of 37 endpoints miss, by 33.4 ns in all
    fail output_setup/jtag/typ_1p20V_25C: -2.8006 ns (at least 0), scan_en to scan_out[1]; 4 of 37 endpoints miss, by 9.884 ns in all

(The bist mode repeats the func line.) We stopped the run's remaining
steps on the chip, and let the partition's sign-off run on to its end.

Two causes:

- The scan output gates took ``scan_en``. With ``scan_en`` free in the
  jtag mode, the path from the ``scan_en`` port through its tree (hold
  delay cells and fanout buffers, 9.2 ns) to ``scan_out`` had to fit
  between an input budget of 14.16 ns and an output budget of 24.39 ns in
  the 40 ns period. Both budgets are meant for register paths. The gates
  now take ``test_mode``, which is static in every mode and keeps the pads
  low in func and bist as before (``doc/plan.rst``, Test).
- In the third slow session, ``repair_design`` counted an antenna diode as
  the ninth load of ``fanout21685`` (eight gates and a diode, against
  Liberty's fanout limit of 8) and put ``fanout21687`` in front of all nine
  loads. The sign-off counts diodes as capacitance only. The buffer added
  0.44 ns to the three failing paths, whose nets kept the parasitics that
  the session had read (``_32575_``'s net: 244.9 fF before, 246.2 fF
  after). In the session's own view the path met at -0.00 ns before and
  the margin after, on wire load models for the new net.

Commit 23a627e mends both in the flow: ``flow/scan_stitch.tcl`` connects
the gates to ``test_mode``, and ``flow/eco.tcl`` takes the diodes off their
nets for ``repair_design`` and puts them back after it. On run 27's second
ECO database with the third session's extraction, that ``repair_design``
added no cell (before: ``fanout21687``).

ECO of run 27
-------------

Since every stage reads the SDC and the scan stage the stitch script, those
mends take a new run from synthesis. Run 27's routed partition is mended by
an ECO instead: commits a13adbe and 8090730 (a branch from d51b5f9, merged
into main) add the stage ``eco-edit`` between ``eco3`` and ``finish``. It runs
``flow/eco_edit.tcl``, a session with no repair that unroutes and routes
again only the nets whose pins change, with the edits of
``flow/eco_scan_gates.tcl``: the four gates' second input moves to
``test_mode``'s net behind its input buffer, and ``fanout21687`` is removed
after a check that its input net holds only it and diodes. The edits
changed 6 nets. Main's flow does not run the stage, since its own layout
needs neither edit.

``make signoff THREADS=12`` from a clone of a13adbe, with a copy of run
27's partition build (synthesis to ``eco3``, taken as they stood), started
at 03:13 UTC on 2026-12-25. The session changed 6 nets, routed them in 36
minutes, and needed two antenna rounds of one net each (23 minutes each)
before ``check_antennas`` found none. At a13adbe, however, ``flow/finish.tcl``
still read ``eco3.odb``: the finish stage read -0.26 ns again and the final
database held ``fanout21687``. We stopped that run in its sign-off, and
commit 8090730 makes the finish stage read ``eco_edit.odb``. The same
``make signoff`` then ran again from 8090730 at 04:57, on the same build.

- Finish, on its extraction at the slow corner (RC times 1.12): ``worst
  slack max 0.12``, ``worst slack min 0.06``.
- The partition's sign-off met every slack item, 78 of 78. Over the four
  modes and three corners the worst setup is +0.182 ns (``jtag_tdo``, slow)
  and the worst between registers at the slow corner +0.258 ns
  (``read_address[0]_reg`` to ``link_tx_wr_data[27]_reg``, -0.127 ns
  before the ECO). The worst hold is +0.057 ns at the fast corner
  (``u_tap.g_status_sync[1].u_sync.q_reg``).
- Its electrical item failed, 29 of 37:

      fail slew/func/slow_1p08V_125C: 17 pins over; worst scan_out_gate_3/B 5.163 ns (at most 2.507), ANTENNA_224/A 5.163 ns (at most 2.507)

  (the same at the typical corner with 3.117 ns, in every mode). The gates
  hung on ``test_mode``'s input buffer, a buf_1 at the west edge, which
  before drove 7 gates within about 1.3 mm; the gates sit at the four
  chains' ends across the die.
- Every other check passed, 28 in all, DRC (6,671 s on the loaded
  machine), LVS, routing, IR, mutants and gate-level simulation (24 of 24)
  among them: ``SIGNOFF FAIL shebelle_core (not signed off): 28 passed;
  failed: electrical``.

The finished partition of that run is ``runs/shebelle_core_final_run27.png``.
The own checks of that run did not run to their end: commit e1e1f50,
made in the same clone while the run went on, changed an input of the
``eco-edit`` stage, so the MBIST fault check started that stage again, and
we stopped it with the run's remaining steps. The sign-off run itself read
the database of 05:00, which nothing overwrote.

Commit e1e1f50 gives the four gates a buf_8 of their own, placed at their
centre (legalized 11.8 um away on a dry run) and fed from the input
buffer's net. ``make signoff THREADS=12`` from a clone of e1e1f50, on
another copy of run 27's partition build, started at 05:26 UTC. The ECO
session put the buffer at (1021.92, 1137.78) um and changed 7 nets, and
after one antenna round (23.6 minutes of routing) ``check_antennas`` found
none. Its finish stage read ``worst slack max 0.12`` and ``worst slack min
0.06`` on its extraction at the slow corner, as at 8090730. Its partition
sign-off (``--record``, 12 jobs, from 07:00) passed the electrical item, 37
of 37, and the slack item, 78 of 78 (setup +0.182 ns at ``jtag_tdo``, +0.258
ns between registers, hold +0.057 ns, as at 8090730), with 17 other checks
(lock to sdc) by 07:11. Power, macros, gate-level simulation (24 of 24), IR,
mutants, LVS and rtl passed by 07:37, routing (6 of 6) by 07:56, and DRC
(3 of 3, 5,037 s) by 08:24: ``SIGNOFF PASS shebelle_core: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. Its figures are in
``runs/signoff.csv``, written by that run's ``--record``.

The run's own checks (``make own-checks``) passed on the same database:
the floorplan rules (utilization 60.8%, chains of 2,150, 2,149, 2,149 and
2,149 flops, all 8,597 scan flops on ``scan_en``), the spare distance (924
gates in 77 groups, 1.82% of 50,836 instances, worst point 231.9 um from a
group), IR at the largest BIST group (0.073% of 1.08 V at 84.27 mW), MBIST
on the final netlist (status 0003 clean, 0101 with a stuck bit in macro 6),
the scan shift on the final netlist (6,899 cycles at 40 ns, all chains
pass) and the four-state run.

Run 28
------

``make signoff THREADS=12`` from a clone of commit ee78dca (this flow,
both mends in it) with an empty ``build/`` link, started at 04:39 UTC at
the lowest priority beside the ECO runs. It finished detailed routing at
07:42 and stopped in its first ECO pair, when every run on the machine
stopped. The link start changed after it (below), so run 29 takes its
place and run 28 gives no result.

Run 29: two start phases
------------------------

The start count left a hole: after a chip reset of one end the count was 0
again, so a far end that was up, held a record of 0 and had taken nothing
since replied without a restart and replayed segments that this end had
delivered (chip bench ``reset_chip``: the far end's frame twice on
``eth_txd``, and in the mirror case the chip's frame twice at the far end,
on commit 5b8bd3a). The link start now runs in two phases (commit 968cd15,
``doc/plan.rst``, Link start), and the count is gone.

``make signoff THREADS=12`` from a clone of commit 968cd15 with an empty
``build/`` link, started at 08:58 UTC, at low priority. Its flow inputs
equal those of the commits that follow it here, which change only tests,
models and documents; the clone was moved to them before its sign-off
steps.

Its layout ran from synthesis to GDS in 3 h 34 min (``core-gds``, 12,844
s): 34,201 cells at synthesis without the macros, routed with no violation,
and the ECO sessions left the finish stage at ``worst slack max 0.03`` and
``worst slack min 0.16`` on its extraction at the slow corner. The
partition's sign-off (from 12:43) passed 18 checks in its first 8 minutes,
slack (78 of 78) and electrical (37 of 37) among them, and failed clocks:
``port_skew/jtag/slow_1p08V_125C/clk_core: 1.5748 ns (at most 1.2)``, 40 of
6,050 port registers over. In the jtag mode ``scan_en`` is free, so every
scan flop is a port register, and the limit is 3% of the 40 ns test clock.
The 40 are the link TX FIFO's write-port address and data registers, at
4.23 to 4.53 ns against a mean of 2.95 ns. Their clock gate, an
``sg13g2_slgcp_1`` placed between the two clusters of its 40 registers,
drove 351 um of wire to the gated tree's root buffer: 0.150 pF, 0.95 ns of
slew, 0.86 ns through the gate and 0.38 ns in the root buffer (a report
of the clock path on the sign-off's own timing setup). Run 27 had the same
gate and root positions and passed with 1.15 ns. We stopped the run at
13:08.

The ECO (commit 1632ad1, ``flow/eco_clock_gates.tcl``) gives each clock
gate with a load more than 100 um away a buf_16 beside it, in the third
slow session. On run 29's database it finds that one gate; the next
longest gated net spans 61 um. At the fast corner the paths from the
FIFO's port B address and data registers had +0.544 ns of hold or more
to registers outside that group
and +0.603 ns at the SRAM pins, more than the earlier clock costs. The run
was started again at 13:10 from the same clone, moved to commit c39ad29,
and reruns the third slow session and every step after it.


The third slow session put ``clock_gate_buffer_0`` beside ``_50451_`` and
changed 2 cells and 9 nets, with no antenna repair needed, and the stages
to GDS took 2,027 s. The finish stage read ``worst slack max 0.03`` and
``worst slack min 0.16`` again. The partition's sign-off (from 13:55)
passed the clocks check, 56 of 56: the link TX FIFO's write-port registers
reach 3.96 ns at most in the jtag mode at the slow corner, 1.02 ns from
the mean of 2.95 ns. Slack (78 of 78) and electrical (37 of 37) passed
with it.
Power, macros, gate-level simulation (24 of 24), IR, LVS (12 of 12),
mutants (2 of 2) and rtl passed by 14:33.

The run's own checks (``make own-checks``, 1,902 s beside the sign-off)
passed on the same database: the floorplan rules (utilization 60.8%,
chains of 2,144, 2,143, 2,143 and 2,143 flops, all 8,573 scan flops on
``scan_en``), the spare distance (924 gates in 77 groups, 1.81% of 51,061
instances, worst point 231.9 um from a group), IR at the largest BIST
group (0.068% of 1.08 V at 84.31 mW), MBIST on the final netlist (status
0003 clean, 0101 with a stuck bit in macro 6), the scan shift on the final
netlist (6,881 cycles at 40 ns, all chains pass) and the four-state run.

Routing (6 of 6) passed at 14:52 and DRC (3 of 3) by 15:19: ``SIGNOFF PASS
shebelle_core: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (5,078 s at 12 jobs). Setup is +0.228 ns at ``jtag_tdo`` and
+0.235 ns between registers (``rx_header[21]_reg`` to
``u_receive.g_window[1].u_window.received[65]_reg``) at the slow corner,
hold +0.059 ns at the fast corner, and the tightest port skew besides the
jtag mode's is ``clk_core`` in the func mode, 0.462 ns against 0.5. Its
figures are in ``runs/signoff.csv``, written by that run's ``--record``.

The stricter antenna step (``make strict-antenna``, 2,529 s) on the chip's
GDS, built around run 29e's views, failed with 10 markers: two poly
shapes of one gate in the partition, at a cumulative ratio of 216.5
against 200 on Metal3 and each layer above (Metal1 0.9, Metal2 57.1 and
Metal3 158.5 of it), where the stricter copy counts no diode for the gate.
The sign-off command's antenna and DRC checks pass it. (This record first
named ``eth_rx_wr_data[26]_reg`` as the gate's cell, reading the markers'
coordinates in the chip's frame; they are in the partition's, and the gate
is inside an SRAM: Run 30, below.)

The chip (run C12) was built around run 29e's views in 165 s (``chip-gds``)
and 63 s (``chip-views``). Its first sign-off run (from 15:20) failed
crossings, 10 of 11: ``scan_en (asynchronous) to u_core.scan_en
(clk_core+clk_ref+jtag_tck+ulpi_clk)`` in the jtag mode, the only mode that
leaves ``scan_en`` free. Its bound to the TAP's clock gates (one shift
period, ``-ignore_clock_latency``, no hold check) makes it an asynchronous
input at the chip's pins, and no configuration of release 1.1 met the case,
since the jtag mode then held ``scan_en``. Electrical was open on its row
(the ULPI data pads), and lock, antenna, placement, rtl, grid, parasitics,
slack (48 of 48), corners, design, macros, clocks, constrained and
exceptions had passed when we stopped it at 15:27. Commit bf6c367 lists the
crossing in the chip's configuration, with its reason. ``signoff run
--only lock,crossings`` on the same chip then passed crossings, 12 of 12,
and the chip's whole sign-off run started again at 15:28 from the run's
clone, moved to bf6c367.

The second sign-off run passed crossings (12 of 12), slack (48 of 48),
clocks, LVS (24 of 24), routing (5 of 5), IR, bench, gate-level simulation
(24 of 24) and mutants, with electrical open on its row (the ULPI data
pads), and its DRC had not ended at 16:27 UTC, when this was written.
Flat timing (``make flat-timing``, 59 s at 4 jobs, on both runs'
extractions) met every mode: setup +0.045 ns at the slow corner
(``rx_header[21]_reg`` to ``u_receive.u_reports.entry_stream[6]_reg``, on
the kit's cell Liberty), hold +0.040 ns at the fast corner and +0.152 ns at
the slow one.

DRC (3 of 3, 3,967 s) passed at 16:34, and the run ended ``SIGNOFF OPEN
shebelle_chip (not signed off): 29 passed; open: electrical``, with levels
and goals among the passes. Its figures are in ``runs/signoff.csv``,
written by that run's ``--record``.

Run 30: the strict antenna session
----------------------------------

The markers of C12's stricter antenna step lie in the partition's frame,
not the chip's: the gate is at (397.43, 1653.34) to (397.56, 1655.92) um,
inside the USB TX FIFO's SRAM (``u_usb_tx_fifo.g_ram_512.u_ram.u_macro``,
mirrored about x). Followed through its wiring in run 29e's GDS, it is the
macro's gate on pin ``B_BIST_ADDR[0]`` (net ``net21301``), which also feeds
``place12748/A``: Metal2 from the pin up to a Via2, 328 um of Metal3 west
along y = 1693.86 um, and the driver ``wire21306`` joined through Metal4
only. At Metal3 both gates (0.414 um2) see 0.375 um2 of Metal1, 23.6 of
Metal2 and 65.6 of Metal3, with no diode: 216.5. OpenROAD's
``check_antennas -verbose`` on run 29e's final database read 190.67 at
Metal3 for the SRAM pin (no diode counted, limit 200): its cumulative ratio
adds only the pin's own Metal2 branch (10.36) to the Metal3 (180.30), and
the run-time SRAM LEF gives the pin's own Metal2 as 9.83 um2 (the gate
area scaled by ``flow/sram_antenna.py``), less than the layout holds. The
cause is the checker's count, not the diode's layer, and it can occur at
any gate whose lower layers branch.

The mend (commit e8a47d6) runs the stricter step itself in the flow:
``make strict-markers`` streams the third slow session's database to GDS
(without fill, which the deck does not read), runs
``scripts/strict_antenna.sh`` on it, and ``flow/antenna_markers.py``
lists each marked gate with the Metal1 and Metal2 wiring that leads to its
pin. A fourth slow session (``eco4``, ``flow/eco_strict_antenna.tcl``)
finds that pin among the input pins of the instance under the marker, puts
an ``sg13g2_antennanp`` on its net at the pin, and runs the session's usual
repairs. ``tests/cases/antenna_markers`` checks the marker list on a small
layout, an empty report and four bad inputs.

The stricter step on run 29e's own partition GDS (``final.gds``, run by
hand, 2,084 s) found the same 10 markers as on C12's. In a clone of
e8a47d6 (run 30) on run 29's build folder, whose stages up to the third
slow session kept their content hashes, ``make strict-markers THREADS=12``
ran from 17:23 UTC (2,110 s for the deck on the third session's GDS) and
found the same 10 markers, one gate:
``gate 0 Metal3 216.5 397.430 1653.335 397.560 1655.920``. ``make signoff
THREADS=12`` followed in the same clone from 18:01. Its fourth slow
session (2,080 s with its extraction) put ``strict_antenna_0`` on ``net21301`` at the SRAM pin;
it was legalized 3.6 um away, at (391.68, 1689.66) um. The whole net was
routed again, on Metal2 and Metal3 only, with the diode joined to the
pin's Metal2 by a Via1 at (392.16, 1690.50) um. The session's repairs
swapped pins on 2 instances and added no cell, its detailed routing ended
with 0 violations, and OpenROAD's antenna check needed no round. The
finish stage read ``worst slack max 0.10`` and ``worst slack min 0.16`` at
the slow corner on its extraction.

The views took 747 s, and the partition's sign-off (from 18:51, 12 jobs)
ended ``SIGNOFF PASS shebelle_core: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` after 5,662 s, DRC (3 of 3, 5,644 s) the
last. Antenna (1 of 1), slack (78 of 78), electrical (37 of 37), clocks (56
of 56), LVS (12 of 12), routing (6 of 6), gate-level simulation (24 of 24),
mutants (2 of 2) and IR were among the passes. Setup is +0.228 ns at
``jtag_tdo`` and +0.298 ns between registers (``rx_header[21]_reg`` to
``u_receive.g_window[1].u_window.received[65]_reg``) at the slow corner,
hold +0.059 ns at the fast corner
(``u_tap.g_status_sync[1].u_sync.q_reg/D``), recovery +1.088 ns in the
test modes, and port skew 1.02 ns against 1.2 in the jtag mode (the link
TX FIFO's registers) and 0.463 ns against 0.5 for ``clk_core`` in the func
mode. IR drop is 0.064% on VDD and 0.040% on VSS. Its figures are in
``runs/signoff.csv``, written by that run's ``--record``.

The own checks (``make own-checks``, 2,164 s beside the sign-off) passed:
utilization 60.8%, chains of 2,144, 2,143, 2,143 and 2,143 flops, 924
spare gates in 77 groups (1.81% of 51,061 instances, worst point 231.9 um
from a group), IR at the largest BIST group 0.068% of 1.08 V at 84.31 mW,
MBIST on the final netlist (0003 clean, 0101 with a stuck bit in macro 6),
the scan shift on the final netlist (6,881 cycles at 40 ns), the four-state
run and the top layer.

The chip (run C13) was built around run 30's views in 188 s
(``chip-gds``) and 67 s (``chip-views``). The stricter antenna step
(``make strict-antenna``) on its GDS found 0 markers and passed in 2,703 s:
``strict antenna: PASS``. On C12's GDS the same step had found 10.

The chip's sign-off (from 20:27, 3 jobs, 4,507 s) ended ``SIGNOFF OPEN
shebelle_chip (not signed off): 29 passed; open: electrical; not
applicable: frozen, rebuilt, faults, record``. Electrical is open on its
pending row alone (the 8 ULPI data pads at 11.79 pF against 10 pF);
antenna, crossings (12 of 12), slack (48 of 48), clocks, LVS (24 of 24),
routing (5 of 5), IR (0.215% on VDD, 0.220% on VSS), bench (18 of 18),
gate-level simulation (24 of 24), mutants (2 of 2), DRC (3 of 3, 4,501 s),
levels and goals passed. Flat timing (``make flat-timing``, 212 s) met
every mode: setup +0.117 ns at the slow corner (``rx_header[21]_reg`` to
``u_receive.u_reports.entry_stream[6]_reg``, on the kit's cell Liberty),
hold +0.040 ns at the fast corner and +0.152 ns at the slow one. The
summary and the reports (855 s) passed, and the run ended ``signoff: 11
passed, 0 failed`` at 21:58, 3 h 57 min after its start. Both levels'
figures are in ``runs/signoff.csv``, written by the runs' ``--record``.
The pictures are ``runs/shebelle_core_final_run30.png`` and
``runs/shebelle_chip_final.png``.
