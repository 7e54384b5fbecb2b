Release 1.0: run 22 and C10
===========================

Release 1.0 is commit 003c912. Run 22 (the partition) and run C10 (the
chip) are its release run: one ``make signoff THREADS=12`` from a fresh
clone of that commit with an empty ``build/`` link, started at 22:14:52 UTC,
followed by ``signoff run --release`` on both levels against the same
build. This machine is new, and nothing was built on it before the run.

What ran beside it
------------------

The run was not alone on the machine for all of its 170 minutes:

- 22:20 to 22:30: two Verilator builds of the chip bench (2 threads each)
  and four bench runs, for survivor 17 (``runs/mutants.rst``, Survivor 17
  explained).
- 23:40: ``make hold-libraries`` (two openroad sessions, 2 threads, about a
  minute; below).
- 23:56 to 00:17: the partition's ``signoff run --release`` at 4 threads,
  stopped during its DRC by us. Both partition runs' deck processes and
  the chip's sign-off, which was still to start, might together have needed
  more than the machine's 47 GB (34 GB were in use at 00:17). It was started
  again at 00:52 at 8 threads, when the chip's sign-off run had passed its
  main deck.
- From 01:07, after ``make signoff`` had ended: the chip's ``signoff run
  --release`` at 4 threads, and the stricter antenna deck on the chip's GDS
  (below).

At 12 threads the stages gave run 21's databases again (below), so what ran
beside changed the times only.

Steps of ``make signoff``
-------------------------

``make signoff`` ended after 10,220 s (170 min 20 s) with ``signoff: 10
passed, 0 failed``, its steps' own verdicts. This machine took half of run 21's time or less for each step at the same
thread count.

=================  ==========  ==========  =================================================
step               time (s)    run 21 (s)  result
=================  ==========  ==========  =================================================
``core-gds``       4,428       8,140       synthesis to the partition's GDS, all ECO sessions
``core-views``     380         835         LEF, Liberty and SPEF of three corners, SDC of four
                                           modes, one openroad session for each
``core-signoff``   2,775       5,095       in the background from here: ``SIGNOFF OPEN
                                           shebelle_core``, 28 checks passed, open: mutants
``chip-gds``       61          126         beside it, 4 threads
``chip-views``     14          26          beside it
``own-checks``     1,006       3,109       beside it: all passed (below)
``chip-signoff``   2,066       4,517       after the partition's: ``SIGNOFF OPEN
                                           shebelle_chip``, 28 checks passed, open:
                                           electrical, levels
``flat-timing``    145         238         both levels in sta: met in every mode
``summary``        0           0           ``build/signoff_summary.txt``
``reports``        426         718         pinout and its check, density, IR, spares, test
=================  ==========  ==========  =================================================

The same databases as run 21
----------------------------

Synthesis gave 33,256 cells (31,571 without buffers and ties), as in run 21.
The figures of both sign-off runs equal run 21's and C9's. Both ``signoff
run --record`` calls wrote their 15 figures each into the clone's
``runs/signoff.csv``, and the clone then had no change against commit
003c912. The five worst-path excerpts in ``runs/run21_worst_paths.rst``
were made again by ``scripts/path_excerpt.awk`` from this run's timing
reports, and each equals the committed one line by line. Every line of the
excerpts in ``runs/run21_reports.rst`` (density, IR, test) is in this run's
``build/reports/``. Flat timing read the same worst figures: +0.089 ns of setup, and +0.037 ns
of hold at the fast corner and +0.126 ns at the slow one. Those two files
therefore stand for this run too. The pictures that the run drew of both
final layouts have the same image data (PNG IDAT chunks) as the committed
``runs/shebelle_core_final_run21.png`` and ``runs/shebelle_chip_final.png``
of run 21 and C9; only their date text chunks differ. The committed
pictures therefore show this run's layouts too.

Verdicts of ``make signoff``
----------------------------

- ``SIGNOFF OPEN shebelle_core (not signed off): 28 passed; open:
  mutants``. The lock check ran this time and passed (2 of 2 locked files),
  where run 21's clone had no copy of the locked limits to compare with. DRC,
  LVS, equivalence, gate-level simulation (24 of 24), routing, antenna,
  electrical (37 of 37), slack (78 of 78), clocks (56 of 56), IR and
  coverage passed among them. Mutants: 25 of 30 against 26, and 17 of 20
  against 14, on the ``tool:`` row in ``signoff/pending``.
- ``SIGNOFF OPEN shebelle_chip (not signed off): 28 passed; open:
  electrical, levels``. DRC (2,063 s), LVS (24 of 24), routing, antenna,
  slack (48 of 48) on the partition's Liberty, mutants (2 of 2), IR and the
  goals passed among them. Electrical is open on its row (the 8 ULPI data
  pads at 11.79 pF against their tables' 10 pF), and levels reads the
  partition's ``OPEN``.

===========================================  ==========================================
setup, partition, slow corner                +0.185 ns, ``jtag_tdo_reg`` to ``jtag_tdo``
setup between registers, partition           +0.376 ns
hold, partition, fast corner                 +0.058 ns, ``u_tap.g_status_sync[3].u_sync``
hold, partition, slow and typical            +0.194 ns and +0.116 ns
setup and hold, chip, on the partition's     +0.361 ns (slow), +0.278 ns (fast)
Liberty
flat timing, both levels in sta              +0.089 ns setup (slow), +0.037 ns hold (fast),
                                             every mode
power, workload run, typical                 partition 36.38 mW, chip 69.51 mW
static IR drop, partition                    0.052% VDD, 0.054% VSS (0.065% and 0.068%
                                             at 1.25 times)
static IR drop, chip, 4 pads a rail          0.208% VDD, 0.212% VSS (0.260% and 0.265%
                                             at 1.25 times)
utilization, partition                       60.3% of the 2,254.56 x 2,260.44 um outline
coverage                                     94.8% of lines, 93.7% of branches
===========================================  ==========================================

The chip's density from the kit's deck on its final GDS: Activ 40.37%,
GatPoly 17.44%, Metal1 40.07%, Metal2 35.65%, Metal3 50.26%, Metal4 52.66%,
Metal5 49.10%, TopMetal1 50.00%, TopMetal2 36.00%, LBE 0%, each within its
rule.

Own checks
----------

All passed on the final database and netlist: the floorplan rules
(utilization 60.3%, 14 macros in R0 or MX, scan chains of 2,111, 2,111,
2,111 and 2,110 flops, 4 lockup latches); spare cells (924 gates in 77
groups, 1.86% of 49,773 instances, worst point 231.9 um from a group
against 250 um); IR in memory BIST (0.073% at the largest group, retry 0
to 2, 82.89 mW with the standard cells, against 1.2%); MBIST on the final
netlist (clean run status 0003, a stuck bit in macro 6 reported as status
0101); scan shift through all four chains (6,782 cycles at 40 ns); the
four-state run; and the chip's signal layer check (no signal wire or via
above Metal5). ``make reports`` wrote the pinout (96 pads, its check
against ``doc/integration.rst`` passed), density, IR, spares and test.
The picture of the spare groups (red) over the partition, which
``scripts/spare_report.tcl`` draws into ``build/reports/spares.png``, is
committed as ``runs/spares_release.png``; the white circle marks the point
farthest from any group (231.9 um).

.. image:: spares_release.png
   :alt: The 77 spare groups over the partition, between and beside the
         SRAM columns

The views of each corner
------------------------

Each corner's Liberty is written in an openroad session of its own, with
only that corner's cell Liberty loaded (``flow/views.tcl``). In this run's
partition views, the first entry of the rising delay table from
``clk_ref`` to ``eth_tx_en`` reads 2.822 ns slow, 1.780 ns typical and
1.194 ns fast, and to ``jtag_tdo`` 0.475, 0.306 and 0.208 ns. So the fast
view carries the fast corner's clock-to-output, not the slow one's.

Flat hold and the two cell libraries
------------------------------------

Flat timing reads +0.037 ns of hold at the fast corner on paths inside the
partition, where the partition's sign-off reads +0.058 ns at worst. The
cause is the cell Liberty. The flow, the views and flat timing read the
kit's cell Liberty (revision 0.1.4 of ``sg13g2_stdcell``), while the
sign-off command reads the copy in the OpenROAD flow scripts' ihp-sg13g2
platform (revision 0.1.3), whose delay and constraint tables differ in
about 1,800 table rows at the fast corner. ``make hold-libraries`` times
the partition alone, in the functional mode at the fast corner, on the
sign-off run's database, parasitics and SDC, once with each library:

==========  ============  ==========================================================
library     worst hold    worst paths
==========  ============  ==========================================================
kit         +0.030 ns     ``scan_in[1]`` to ``u_link_rx_fifo.rd_position[8]_reg``;
                          ``g_reorder_ram[0].u_ram.din[10]_reg`` to
                          ``g_reorder_ram[2].u_ram.din[23]_reg`` at +0.04 ns
platform    +0.058 ns     ``g_reorder_ram[0].u_ram.din[10]_reg`` to
                          ``g_reorder_ram[2].u_ram.din[23]_reg`` and the TAP's
                          status synchronizers, at +0.06 ns
==========  ============  ==========================================================

The platform's figure equals the sign-off's, and the path that flat timing
reads at +0.04 ns reads +0.04 ns with the kit's library. The difference
lies in the libraries alone, not in flat timing. Hold is met with both
libraries. With the kit's, the hold class ends below +0.05 ns (+0.030 ns,
a port path of the scan input and register paths into the reorder RAMs'
input registers). The next fix would be a hold margin of 0.07 ns in the
fast ECO session, which already reads the kit's library.

Stricter antenna check
----------------------

``scripts/strict_antenna.sh`` runs a copy of the kit's antenna deck,
made at run time, in which a diode counts only where the layers of the
ratio reach it. It was run on this run's chip GDS, beside the chip's
release run. It took 1,679 s and failed with 116 markers, all
of rule Ant.b (cumulative metal area to gate area without a protection
diode, at most 200): 2 on Metal2, 18 on Metal3 and 24 on each of Metal4,
Metal5, TopMetal1 and TopMetal2. They mark 12 gates, at cumulative ratios
from 207.8 to 247.7; six of them lie above 220.

Where they lie (corrected after the release: a first reading took the
report's coordinates for the chip's, but the report gives every marker in
the coordinates of cell ``shebelle_core``, the partition). All 12 lie in
the partition, each a pair of gate shapes (0.073 and 0.128 um2) of one
input stage:

- ten inside five SRAM macros, 37 to 157 um from their pin edge:
  ``u_link_rx_fifo`` (ratio 245.7), ``u_usb_tx_fifo`` (four gates, 216.1 to
  247.7), ``g_reorder_ram[0]`` (two, 210.3 and 211.3), ``g_retry_ram[0]``
  (two, 207.8 and 221.6) and ``g_retry_ram[2]`` (228.3);
- two at the inputs of the buffers ``place12455`` and ``place12421``
  (sg13g2_buf_2, 211.1 and 210.0), which share their nets with
  ``g_reorder_ram[0]``'s ``A_BIST_ADDR[1]`` and ``A_BIST_ADDR[4]``.

A net trace in the partition's GDS (KLayout, from a marked gate up one
layer at a time) was run for five of the 12 gates. For the
``u_link_rx_fifo`` gate it found 48.75 um2 of Metal2 from the gate to the
macro's pin and on to ``u_link_tx_fifo``'s facing pin, with the driver's
diffusion joined only at Metal5; the other four traces end, at Metal2, on
SRAM address or BIST address pins as well, or on a buffer sharing such a
net. OpenROAD's antenna checker reads these pins' gate area
(``ANTENNAGATEAREA``, 0.20085 um2) but not the macro's own metal on the
pin (``ANTENNAPARTIALMETALAREA``, 8.6 to 16.4 um2 on the address pins, a
ratio of up to 82 by the LEF's ``ANTENNAMAXAREACAR``). For
``g_reorder_ram[0]``'s ``A_BIST_ADDR[1]`` net it read a cumulative ratio of
189.5 on Metal3, where the deck reads 211 at ``place12455``; the difference,
8.6 um2, is that pin's own metal in the LEF.

The fix is commit b6c9331: the floorplan reads copies of the SRAM LEFs in
which each input pin's gate area is scaled by (1 - its own ratio / 200).
Read with those copies on this run's routed partition, OpenROAD's checker
flags 9 nets (13 pins), all into SRAM address or BIST address pins,
among them the nets of the traced gates; with the kit's LEFs it flags
none. Whether the rebuilt layout leaves no marker is for the stricter deck
on the rebuilt chip to show.

The sign-off's antenna check passed on both levels, and the kit's own deck
counts a diode of more than 0.16 um2 anywhere on a net. At the release the
check was not part of ``make signoff``, and the release's GDS is as built.

Release verdicts
----------------

Both ``signoff run --release`` runs read the same build as ``make signoff``
(its final databases, views and sign-off folders) and wrote into folders of
their own. The release bars fail on both levels, on the rows that
``signoff/pending`` carries, since a release takes no open item:

- ``SIGNOFF FAIL shebelle_core (not signed off): 29 passed; failed:
  mutants``, 8 threads, 2,268 s (started at 00:52, after the first start
  had been stopped as above). The record check compared its figures with
  ``runs/signoff.csv`` and passed (17 of 17), and every check that passed in
  ``make signoff`` passed again. Mutants: 25 of 30 against 26, the
  ``tool:`` row.
- ``SIGNOFF FAIL shebelle_chip (not signed off): 29 passed; failed:
  electrical, levels``, 4 threads, 2,350 s (started at 01:07). Record
  passed (17 of 17). Electrical fails on the ULPI data pads' row (8 pads at
  11.79 pF against 10 pF), and levels reads the partition's ``OPEN`` from
  ``make signoff``'s run.

The three failing items stay open, each on its row in ``signoff/pending``
and in the README: the partition's mutant row (``tool:``), the chip's ULPI
load row, and the chip's level check, which follows the partition's
verdict.

What was not run
----------------

- ``make model`` (the Murphi protocol models): outside ``make signoff`` and
  CI, since it needs Debian's ``rumur``; the models did not change.
- The partition's mutant proof beyond the check's 20 s limit: the check
  fixes it, and ``tests/cases/mutant_proof`` stands in for mutant 11.
- No check was skipped inside either sign-off run. Frozen, rebuilt and
  faults are not applicable (no frozen database, no committed view, no
  project fault listed), and the record check only wrote figures, as a
  ``--record`` run does.
