Release 1.1: run 25 and C11
===========================

Release 1.1 is commit 3cd7c4b. It differs from release 1.0 (003c912) in
two flow fixes, each found by tracing a figure that release 1.0's record
left below its mark:

- Antennas (commit b6c9331). The floorplan reads copies of the SRAM LEFs,
  written at run time by ``flow/sram_antenna.py``, in which each input
  pin's gate area is scaled by (1 - the macro's own ratio / 200), so that
  OpenROAD's antenna checker, which reads no macro's own wiring, holds a
  net into an SRAM pin to the deck's limit on the net's and the macro's
  metal together. Release 1.0's GDS failed the stricter antenna deck on 12
  gates (``runs/release-1.0.rst``, Stricter antenna check). ``make
  signoff`` now runs that deck as a step of its own (``strict-antenna``).
- Port budgets in the ECO sessions (commit 3cd7c4b). ``flow/eco.tcl`` reads
  the extraction before the SDC, so that the port budgets count from the
  register that the sign-off also chooses (``runs/timing-closure.rst``,
  the last section).

Run 25 (the partition) and run C11 (the chip) are its release run: one
``make signoff THREADS=12`` from a fresh clone of 3cd7c4b beside the
checkout (so the lock check ran), with an empty ``build/`` link, started at
04:12:39 UTC on 2026-12-24, then ``signoff run --release`` on both levels
against that build.

Before it, run 24 (``make signoff THREADS=12`` from a fresh clone of
b6c9331, the antenna fix alone) was stopped by us during its detailed
routing, 22 minutes in, when the ECO sessions' port budget fault was
found; it left no result.

What ran beside it
------------------

- 06:17 to 06:43: the stricter antenna deck on this run's chip GDS, started
  by hand with an absolute output folder (below), beside the partition's
  sign-off run and the own checks.
- 06:59: ``make hold-libraries`` (two openroad sessions, 2 threads, about
  a minute; below).
- 07:02 to 07:10: CI on a clean clone of commit 3ceece2 (three lanes of 4
  threads), beside the chip's sign-off run.
- From 07:30: the partition's ``signoff run --release`` at 8 threads, and
  from 07:37 the chip's at 4 threads, while ``make signoff`` wrote its
  reports.
- 07:46 to 08:09: the fixed stricter antenna script on this run's chip GDS
  (below, Release verdicts).

Steps of ``make signoff``
-------------------------

``make signoff`` ended after 12,515 s (3 h 29 min) with ``signoff: 10
passed, 1 failed``. The step that failed,
``strict-antenna``, failed on a fault of its script, not of the layout:
given relative paths, KLayout's DRC took the report's path from the GDS's
folder, found no such folder and wrote no report, and the script failed,
as a check that can't read its report must. Commit 3ceece2 makes the
script's paths absolute. The same script, given an absolute output folder,
had already run the same deck on this run's chip GDS: 1,533 s, 0 markers,
``strict antenna: PASS``.

==================  ==========  ==========  =================================================
step                time (s)    run 22 (s)  result
==================  ==========  ==========  =================================================
``core-gds``        6,378       4,428       synthesis to the partition's GDS, all ECO sessions
``core-views``      542         380         LEF, Liberty and SPEF of three corners, SDC of four
                                            modes, one openroad session for each
``core-signoff``    2,790       2,775       in the background from here: ``SIGNOFF OPEN
                                            shebelle_core``, 28 checks passed, open: mutants
``chip-gds``        103         61          beside it, 4 threads
``chip-views``      19          14          beside it
``own-checks``      1,097       1,006       beside it: all passed (below)
``strict-antenna``  1,642       (none)      beside it: FAIL, no report written (above)
``chip-signoff``    2,199       2,066       after the partition's: ``SIGNOFF OPEN
                                            shebelle_chip``, 28 checks passed, open:
                                            electrical, levels
``flat-timing``     120         145         both levels in sta: met in every mode
``summary``         1           0           ``build/signoff_summary.txt``
``reports``         414         426         pinout and its check, density, IR, spares, test
==================  ==========  ==========  =================================================

The partition's stages took longer than run 22's: detailed routing and
each ECO session route more (the post-route antenna repair now finds the
nets into SRAM pins), and the third slow session resized 2 cells and
routed again, where run 22's found nothing to do.

What the two fixes changed
--------------------------

- Antennas: the partition's final database holds 158 antenna diodes (run
  22: 150). Detailed routing left 19 nets over the ratio on the scaled
  model (run 22: 15 on the kit's LEFs), which the ECO sessions repaired;
  the sign-off's antenna check passed on both levels. The stricter deck on
  the chip's GDS found 0 markers (release 1.0: 116 markers on 12 gates).
- Port budgets: in the first slow session the setup repair ended at +0.051
  ns in the session's own view (run 22: +0.004 ns at ``jtag_tdo``); the
  sign-off reads +0.185 ns at ``jtag_tdo`` on both. ``make hold-libraries`` on this run's sign-off
  database and extraction reads the partition's fast-corner hold at +0.043
  ns with the kit's cell Liberty (run 22: +0.030 ns) and +0.056 ns with
  the platform's (run 22: +0.058 ns). With the kit's, the worst paths are
  now register paths into the reorder RAMs' input registers
  (``g_reorder_ram[0].u_ram.din[10]_reg`` to
  ``g_reorder_ram[2].u_ram.din[23]_reg`` and
  ``u_receive.u_deframer.low_entry[27]_reg`` to
  ``g_reorder_ram[2].u_ram.din[27]_reg``, +0.04 ns), and no port path is
  among the first ten.

Verdicts of ``make signoff``
----------------------------

- ``SIGNOFF OPEN shebelle_core (not signed off): 28 passed; open:
  mutants``. The lock, DRC, LVS (12 of 12), equivalence (6 of 6),
  gate-level simulation (24 of 24), routing (6 of 6), antenna, electrical
  (37 of 37), slack (78 of 78), clocks (56 of 56), IR and coverage passed
  among them. Mutants: 25 of 30 against 26 on the ``tool:`` row in
  ``signoff/pending``.
- ``SIGNOFF OPEN shebelle_chip (not signed off): 28 passed; open:
  electrical, levels``. DRC (2,196 s), LVS (24 of 24), routing (5 of 5),
  antenna, slack on the partition's Liberty, mutants (2 of 2), IR and the
  goals passed among them. Electrical is open on its row (the 8 ULPI data
  pads at 11.79 pF against their tables' 10 pF), and levels reads the
  partition's ``OPEN``.

===========================================  ==========================================
setup, partition, slow corner                +0.185 ns, ``jtag_tdo_reg`` to ``jtag_tdo``
setup between registers, partition           +0.358 ns, ``rx_header[22]_reg`` to
                                             ``u_receive.g_window[1].u_window.received[247]_reg``
hold, partition, fast corner                 +0.056 ns, ``u_tap.g_status_sync[3].u_sync``
hold, partition, slow and typical            +0.185 ns and +0.113 ns
recovery, partition                          +1.002 ns (jtag mode, slow corner), ``rst_n`` to
                                             ``u_mac.u_rx.crc[5]_reg``
setup and hold, chip, on the partition's     +0.361 ns (slow), +0.282 ns (fast)
Liberty
flat timing, both levels in sta              +0.123 ns setup (slow), +0.039 ns hold (fast)
                                             and +0.120 ns (slow), every mode
power, workload run, typical                 partition 36.39 mW, chip 69.52 mW
static IR drop, partition                    0.050% VDD, 0.054% VSS (0.063% and 0.068%
                                             at 1.25 times)
static IR drop, chip, 4 pads a rail          0.208% VDD, 0.212% VSS (0.260% and 0.265%
                                             at 1.25 times)
utilization, partition                       60.3% of the 2,254.56 x 2,260.44 um outline
coverage                                     94.8% of lines, 93.7% of branches
===========================================  ==========================================

The chip's density from the kit's deck on its final GDS: Activ 40.37%,
GatPoly 17.44%, Metal1 40.07%, Metal2 35.65%, Metal3 50.24%, Metal4 52.62%,
Metal5 49.12%, TopMetal1 50.00%, TopMetal2 36.00%, LBE 0%, each within its
rule.

The worst paths of both levels are in ``runs/run25_worst_paths.rst``, made
by ``scripts/path_excerpt.awk`` from this run's timing reports. The
pictures of both final layouts that the run drew are committed as
``runs/shebelle_core_final_run25.png`` and ``runs/shebelle_chip_final.png``.

Flat hold below +0.05 ns
------------------------

Flat timing reads +0.039 ns of hold at the fast corner (release 1.0:
+0.037 ns), on paths inside the partition, which flat timing times with
the kit's cell Liberty and the partition's sign-off with the platform's
(+0.056 ns). The port paths' class is gone (above); what is left is the
register paths into the reorder RAMs' input registers at +0.04 ns with the
kit's Liberty. The fast ECO session, which reads the kit's Liberty, ended
its repair at +0.051 ns over all endpoints in its own view, on estimated
parasitics for the nets that it changed; on the sign-off's extraction the
same Liberty reads these paths at +0.043 ns. The next fix is a fast-session margin
of 0.06 ns (``ECO_HOLD_MARGIN``), now that no port path sits under it.

Own checks
----------

All passed on the final database and netlist: the floorplan rules
(utilization 60.3%, 14 macros in R0 or MX, scan chains of 2,111, 2,111,
2,111 and 2,110 flops, 4 lockup latches); spare cells (924 gates in 77
groups, 1.86% of 49,771 instances, worst point 231.9 um from a group
against 250 um); IR in memory BIST (0.073% at the largest group, retry 0
to 2, 82.89 mW with the standard cells, against 1.2%); MBIST on the final
netlist (clean run status 0003, a stuck bit in macro 6 reported as status
0101); scan shift through all four chains; the four-state run; and the
chip's signal layer check. ``make reports`` wrote the pinout (96 pads,
its check against ``doc/integration.rst`` passed), density (every layer's
global density and each 800 um window within its rule; lowest Metal2
window 30.35% against 25%), IR (both levels together at 1.25 times the
workload's power: 0.323% on VDD and 0.333% on VSS, 16.7% of the 2%),
spares and test (scan shift through all four chains, 6,782 cycles at
40 ns; the MBIST power groups). The picture of the spare groups over the
partition is committed as ``runs/spares_run25.png``.

Release verdicts
----------------

Both ``signoff run --release`` runs read the same build as ``make
signoff`` and wrote into folders of their own:

- ``SIGNOFF FAIL shebelle_core (not signed off): 29 passed; failed:
  mutants`` (07:30 to 08:03, 1,971 s at 8 threads). The record check passed,
  17 of 17. Mutants: 25 of 30 against 26, the ``tool:`` row.
- ``SIGNOFF FAIL shebelle_chip (not signed off): 29 passed; failed:
  electrical, levels`` (07:37 to 08:12, 2,099 s at 4 threads). The record
  check passed, 17 of 17. Electrical: the 8 ULPI data pads at 11.79 pF
  against 10 pF; levels follows the partition's verdict.

Both bars fail on the rows in ``signoff/pending``, as for release 1.0.

After these, the fixed script of commit 3ceece2 was run in a clone of
that commit on this build's chip GDS with the same relative arguments as
``make strict-antenna`` (07:46 to 08:09): 1,377 s, 0
markers, ``strict antenna: PASS``, report written under
``build/strict_antenna``.

What was not run
----------------

- The view check of one corner per session was not repeated on this run's
  views; ``flow/views.mk`` and ``flow/views_liberty.tcl`` are unchanged
  since release 1.0, where it was made.
- ``make strict-antenna`` itself was not run with the fixed script on this
  build, since make would have rebuilt the chip's GDS in the newer clone;
  the script was called directly with make's arguments (above).
