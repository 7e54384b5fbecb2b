# Shebelle-TNL

Shebelle-TNL is the Ethernet and USB 2.0 tunnel bridge of an HDBaseT extender,
on IHP SG13G2. It takes 100 Mb/s Ethernet frames on RMII and USB 2.0
high-speed packets on ULPI, carries both as records in 32-byte segments over a
16-bit link PHY interface at 800 Mb/s with sequence numbers, credits,
selective-repeat replay and a CRC-32, and delivers them in order at the far
end. The core runs at 115 MHz with 14 SRAMs. The chip `shebelle_chip` is a ring
of 96 pads around the hardened partition `shebelle_core`.

![The chip (run C13, around run 30): pad ring, seal ring and the routed partition](runs/shebelle_chip_final.png)

## Changes since release 1.1

Directed cases found seven faults of function in release 1.1, and two
checks that were weaker than the documents said. Each fault has a case
that fails on release 1.1's RTL and passes now:

| fault | mend | cases |
|---|---|---|
| after a link soft reset or an MBIST run, the link receive deframer kept its framing and dropped every later packet as a CRC error in about one reset in eight | the deframer is reset with the link RX FIFO's core side | chip bench `reset_link` (22 reset points) and `mbist` (22 runs) |
| a link start after a one-sided reset of either end (a chip reset, a link soft reset or an MBIST run), with the other direction losing everything, let the far end replay a segment that this end had already delivered | the link start runs in two phases: restart requests, which restart an up far end every time, then confirm requests, which restart nothing; an end goes up on a confirm reply (design review DR-22 still holds) | chip bench `reset_chip` and `reset_link`, `tests/cases/transmit` (`request_phase`, `reply_phase`), `tests/cases/bench` (`link_loop`), Murphi variant `link_start_count` |
| facing a device, the chip's packets followed each other by 8 to 14 clocks | at least 15 clocks from each `ulpi_stp` to the next TX CMD (ULPI 1.1, link decision times) | `tests/cases/usb_rules` (`device_gaps`), chip bench `usb_device` |
| facing a host, an IN that met a returned record being read waited up to 32 clocks | every IN is answered at once from the endpoint table, and the next returned answer is read while the host's ACK is awaited; at most 14 clocks | `tests/cases/usb_rules` (`host_in_meet`, `host_in_rate`) |
| facing a device, data repeating the accepted toggle left its IN unanswered | the repeat is acknowledged and dropped, and the IN is sent again | `tests/cases/usb_rules` (`device_in_repeat`) |
| toggles survived ClearFeature(ENDPOINT_HALT), SetConfiguration and SetInterface | both sides reset the toggles those requests cover when the status stage completes | `tests/cases/usb_rules`, chip bench `usb_host` |
| facing a host, a STALL returned for an OUT halted the IN endpoint | an OUT halt per entry | `tests/cases/usb_rules` (`host_out_stall`) |

The two checks:

- CI now fails when `make port-bounds` fails. With one bound changed
  (`eth_rxd` 8.3 to 8.35 ns), CI on a clean clone of commit ce7a56d
  printed `failed: port-bounds` and `ci: 8 passed, 1 failed`.
- The jtag mode leaves `scan_en` free, so its network to the scan flops
  and the clock gates' test enables is timed against the test clock at
  every corner. The flow repairs its hold after the tree and in the fast
  ECO session (on run 26's tree: 3,865 endpoints up to -0.63 ns, met with 4
  buffers). Timed so, the scan output gates, which took `scan_en`, gave a
  path from the `scan_en` port to `scan_out` that missed by 8.92 ns (run
  27), so they take `test_mode` now (`doc/plan.rst`, Test).

Two flow faults showed in run 27's sign-off and are mended in the flow
(commit 23a627e): the scan output gates above, and the ECO sessions'
`repair_design`, which counted an antenna diode as a load and put a buffer
on a path that then missed setup by 0.127 ns. The diodes now leave their
nets for it.

A third flow fault showed in the stricter antenna step on the chip's GDS
around run 29e: a gate inside the USB TX FIFO's SRAM, on the net of its pin
`B_BIST_ADDR[0]`, at 216.5 against 200 from Metal3 up, where OpenROAD's
checker, which every antenna repair of the flow reads, read 190.67. Its
cumulative ratio carries only the gate's own lower branch, where the kit's
deck adds every lower shape that the layer joins, and the SRAM's LEF gives
less of the macro's own Metal2 than its layout holds. The flow now runs the
stricter step itself on the third slow session's layout, and a fourth slow
session puts a diode at the pin of each gate that it marks (commit e8a47d6:
`make strict-markers`, `flow/antenna_markers.py`,
`flow/eco_strict_antenna.tcl`).

The specification, the interface specification, the integration notes and
the reference and protocol models state the new rules, and the gaps that a
reader could not settle from them are settled there.

## Release 1.1

Release 1.1 is commit 3cd7c4b (tag `v1.1`). It adds two flow fixes to
release 1.0: the SRAM LEFs that the floorplan reads give the antenna
checker the macros' own wiring (commit b6c9331), and the ECO sessions read
their extraction before the SDC, so that the port budgets count from the
register that the sign-off chooses (commit 3cd7c4b). Its release run is
run 25 (the partition) with run C11 (the chip): one `make signoff
THREADS=12` from a fresh clone of 3cd7c4b with an empty `build/` link,
started on 2026-12-24 at 04:12:39 UTC, then `signoff run --release` on
both levels against that build (`runs/release-1.1.rst`).

`make signoff` passed 10 of its 11 steps. Its `strict-antenna` step failed
on a fault of the script (relative paths: KLayout wrote no report), fixed
in commit 3ceece2; the same deck on the same chip GDS, run by hand with an
absolute output folder, found 0 markers (release 1.0's GDS: 116 markers on
12 gates).

The release bars fail on both levels, on the rows listed under Open below,
as for release 1.0: `SIGNOFF FAIL shebelle_core`, 29 checks passed,
failed: mutants (25 of 30 against 26, the `tool:` row; 1,971 s at 8
threads); `SIGNOFF FAIL shebelle_chip`, 29 checks passed, failed:
electrical (the ULPI data pads' board load) and levels (which follows the
partition's verdict; 2,099 s at 4 threads). Both record checks passed, 17
of 17. Release 1.1 is therefore not signed off. After the release run, the
fixed `scripts/strict_antenna.sh` of commit 3ceece2, called with the same
relative arguments as `make strict-antenna`, ran on the same chip GDS:
0 markers, `strict antenna: PASS` (1,377 s).

## Release 1.0

Release 1.0 is commit 003c912 (tag `v1.0`). Its release run is run 22 (the
partition) with run C10 (the chip): one `make signoff THREADS=12` from a
fresh clone of 003c912 with an empty `build/` link, started on 2026-12-23
at 22:14:52 UTC and ended after 10,220 s (2 h 50 min) with all 10 steps passed, then
`signoff run --release` on both levels against that build
(`runs/release-1.0.rst`). At 12 threads its databases equal run 21's, and
every figure of both sign-off runs equals run 21's and C9's.

The release bars fail on both levels, on the rows listed under Open below:
`SIGNOFF FAIL shebelle_core`, 29 checks passed, failed: mutants (25 of 30
against 26, the `tool:` row); `SIGNOFF FAIL shebelle_chip`, 29 checks
passed, failed: electrical (the ULPI data pads' board load) and levels
(which follows the partition's verdict). Release 1.0 is therefore not
signed off. Its GDS with pads, seal ring and fill, netlists, views, pinout
and reports are built by `make signoff` from the release commit.

## Status

This commit's RTL, with the two-phase link start (commit 968cd15), is laid
out as run 30 (`runs/mends-after-1.1.rst`): run 29, a `make signoff
THREADS=12` from a clone of commit 968cd15, with the clock-gate buffer of
the third slow ECO session (`flow/eco_clock_gates.tcl`, commit c39ad29,
run 29e) and the strict antenna session (commit e8a47d6), each run again
from the stage that changed on the same build folder. The stricter antenna
step found one gate over the ratio in the third session's layout, the one
that C12's GDS showed (216.5 against 200 from Metal3 up, an SRAM gate on
`B_BIST_ADDR[0]` of the USB TX FIFO), and the fourth session put a diode
at its pin and routed its net again, on Metal2 and Metal3.

Run 30's partition sign-off ended `SIGNOFF PASS shebelle_core: 29 passed`
(5,662 s at 12 jobs; `runs/signoff.csv` is its record): setup +0.228 ns at
`jtag_tdo` and +0.298 ns between registers at the slow corner, hold +0.059
ns at the fast corner, clocks 56 of 56 (port skew in the jtag mode 1.02 ns
against 1.2), electrical 37 of 37, DRC, LVS, routing, gate-level
simulation (24 of 24) and mutants among the checks. The run's own checks
(`make own-checks`) passed: utilization 60.8%, chains of 2,144, 2,143, 2,143
and 2,143 flops, 924 spare gates (1.81% of 51,061 instances, worst point
231.9 um from a group), IR at the largest BIST group 0.068%, MBIST on the
final netlist (0003 clean, 0101 with a stuck bit in macro 6), scan shift
(6,881 cycles), the four-state run and the top layer.

The stricter antenna step (`make strict-antenna`) on the chip's GDS around
run 30's views (run C13) found 0 markers (`strict antenna: PASS`, 2,703 s),
where C12's GDS, around run 29e's, gave 10. The chip's sign-off ended
`SIGNOFF OPEN shebelle_chip: 29 passed; open: electrical`, the pending row
of the ULPI data pads (4,507 s at 3 jobs), with crossings (12 of 12), slack
(48 of 48), clocks, LVS (24 of 24), routing (5 of 5), IR, gate-level
simulation (24 of 24), mutants, DRC and levels among the passes
(`runs/signoff.csv` holds both levels' records). Flat timing of both levels
(`make flat-timing`) met every mode: setup +0.117 ns at the slow corner,
hold +0.040 ns at the fast corner. Every step of that `make signoff` passed.

The RTL before it (commit 5b8bd3a, the other mends of Changes since release
1.1 with the start count) was laid out as run 27. Its partition failed
sign-off on slack alone (`SIGNOFF FAIL shebelle_core`, 28 checks passed):
three register paths at -0.127 ns at the slow corner, and the scan output
gates' path from `scan_en` in the jtag mode at -8.92 ns. Both faults are
mended in this commit's flow (commit 23a627e), and were mended for run 27
by an ECO of its routed partition, the stage `eco-edit` of commit e1e1f50
(`flow/eco_edit.tcl` and `flow/eco_scan_gates.tcl`, which this commit's
flow does not run). That ECO's partition sign-off ended `SIGNOFF PASS
shebelle_core: 29 passed` (its record is `runs/signoff.csv` at commit
cd25ad7); the chip was not signed
off on it, and the RTL has changed since.

Rows of the table below that name run 30 or C13 are of this RTL and of
the flow of commit e8a47d6; the commits after it change tests and
documents only. Release 1.1's verdicts:

- `SIGNOFF OPEN shebelle_core` (run 25): 28 checks passed, the lock, DRC,
  LVS, equivalence, gate-level simulation, slack in all four modes at the
  slow, typical and fast corners, electrical, routing and IR among them.
  Open then: mutants (25 of 30 against 26). On this commit's RTL the mutant
  check passes (26 of 30, below), and its row is gone from
  `signoff/pending`.
- `SIGNOFF OPEN shebelle_chip` (C11): 28 checks passed, DRC, LVS, slack on
  the partition's Liberty, routing and IR among them. Open: electrical (the
  ULPI data pads' 11.5 pF board load beyond the kit's 10 pF tables) and
  levels, which follows the partition's verdict.

CI (`make ci`) runs its 9 steps in three lanes (Building and testing,
below). All 9 steps passed in 852 s on a clean clone of commit 594d357
with an empty HOME (4 threads a step), with 18 unit runners
(`tests/cases/antenna_markers` the newest), both levels' bench runs (18 of 18 items each) and the partition's
mutant and coverage checks passing. The unit runners include
`tests/cases/usb_rules` and `tests/cases/mutant_proof`, whose proofs show
that the control survivors 99 and 109 change no output, each under one
stated assumption about the units around it (`runs/mutants.rst`). The
partition's function run with mutants and coverage is the longest lane.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner | 115 MHz (8.695 ns) | met in every mode: +0.228 ns at `jtag_tdo`, +0.298 ns between registers (`rx_header[21]_reg` to `u_receive.g_window[1].u_window.received[65]_reg`) | run 30, `signoff run` |
| hold, every corner | at least 0 | met at the slow, typical and fast corners in every mode, worst +0.059 ns at the fast corner (`u_tap.g_status_sync[1].u_sync.q_reg/D`) | run 30, `signoff run` |
| recovery, test modes | at least 0 | met in shift and jtag, worst +1.088 ns at the slow corner (`rst_n` to `u_ulpi.u_device_side.request_type[6]_reg`) | run 30, `signoff run` |
| slew and capacitance | Liberty limits | partition: met at every corner in every mode (37 of 37 electrical items); chip: the 8 ULPI data pads drive 11.79 pF against their tables' 10 pF, open on its row | run 30 and C13, `signoff run` |
| clock pin slew, typical corner | at most 150 ps | met, worst 99.96 ps (`u_usb_rx_fifo.a_din[15]_reg/CLK`), 0 of 8,669 pins over | run 30, `signoff run` |
| partition cells | about 31,000 | 34,201 at synthesis (32,467 without buffers and ties) | run 30, `signoff` size |
| utilization | 56% | 56.3% at the floorplan (run 26's synthesis), 60.8% on the final database with tree, repair, hold and spare cells, in the fixed outline of 2,254.56 x 2,260.44 um | run 30, `make check-floorplan-final` |
| detailed routing | no violations | 0 on the partition (routing check 6 of 6) and on the chip (5 of 5) | run 30 and C13, `signoff run` |
| antennas | clean | clean on both levels (`signoff` antenna, 1 of 1 each); the stricter copy of the kit's deck on the chip's GDS (`make strict-antenna`): 0 markers (C12, before the strict antenna session: 10 markers on one SRAM gate at 216.5 against 200) | run 30 and C13, `make signoff` |
| metal density | the kit's limits | chip's final GDS, the kit's density deck: Activ 40.36%, GatPoly 17.38%, Metal1 40.05%, Metal2 35.53%, Metal3 50.18%, Metal4 52.59%, Metal5 49.13%, TopMetal1 50.00%, TopMetal2 36.00%, each within its rule; every 800 um window within its rule, lowest Metal2 at 30.14% | run C13, `signoff` drc; `make reports` |
| spare cells | about 2%, every point within 250 um | 1.81% of 51,061 instances (924 gates in 77 groups), worst point 231.9 um from a group | run 30, `make spare-distance` |
| scan chains | 4, balanced within one flop | 2,144, 2,143, 2,143, 2,143 flops; shift passes on the final netlist (6,881 cycles) | run 30, `make scan-shift-final` |
| offered load, workload run | at least 525 Mb/s | 534.1 Mb/s | run 30, chip bench `workload` |
| link load, first transmissions | at most 85% | 79.5% | run 30, chip bench `workload` |
| NAK to first replayed word | at most 8 cycles | 5 cycles | unit test `tests/cases/transmit` |
| USB answer time, facing a host | TX CMD at most 14 clocks after the packet (ULPI 1.1, link decision times; USB 2.0 7.1.18.2) | 13 clocks, counted from the PHY's release of `ulpi_dir` (11 from the packet's end in `tests/cases/usb_rules`) | unit tests `tests/cases/usb` and `tests/cases/usb_rules`, commit 5c1b3ce |
| USB packet gap, facing a device | 15 to 24 clocks from `ulpi_stp` to the next TX CMD | 15 clocks in every case | unit test `tests/cases/usb_rules`, commit 5c1b3ce |
| bulk IN, facing a host | 13 x 512 bytes per microframe (425.98 Mb/s) | 430.08 Mb/s, 105 packets in 1 ms | chip-level test `tests/cases/system`, commit 5c1b3ce |
| chip bench runs | 12 of 12 pass | 12 of 12 pass on both levels (bench 18 of 18 items each) | run 30 and C13, and CI on commit 594d357, `signoff` bench |
| coverage | 90% of lines and branches | 94.3% of lines (2,869 of 3,044), 93.5% of branches (1,277 of 1,366) | commit fea158a, `signoff run --only` coverage |
| mutants caught | 26 of 30, 14 of 20 | partition 27 of 30 (the hung run 31 counted as caught, 2 others proved equivalent), 18 of 20, survivors 99 and 109 proved to change no output under stated assumptions; chip 29 of 30, 16 of 20 (survivors listed in `runs/mutants.rst`) | run 30 and C13, `signoff run`; CI on commits 53e7450 and 9542cbb; `runs/mutants.rst` |
| chip die | square | 2,972 x 2,972 um around the 2,254.56 x 2,260.44 um partition | run C13, `signoff` goals |
| flat timing, both levels in sta | no negative slack | met in every mode: setup +0.117 ns at the slow corner (`rx_header[21]_reg` to `u_receive.u_reports.entry_stream[6]_reg`, with the kit's cell Liberty), hold +0.040 ns at the fast corner and +0.152 ns at the slow one | run 30 with C13, `make flat-timing` |
| MBIST on the final netlist | passes, and a faulty macro is reported | every bench run on the final netlist (gatesim, 24 of 24); a stuck bit in macro 6 reported (status 0101) | run 30, `signoff run`, `make mbist-fault` |
| static IR drop, workload power | within 2% | partition 0.064% on VDD, 0.040% on VSS; chip from its four core supply pads per rail, 0.215% on VDD and 0.220% on VSS (0.269% and 0.275% at 1.25 times), both levels together at 1.25 times 0.349% on VDD | run 30 and C13, `signoff` ir; `make reports` |
| IR drop in MBIST, largest group (design review DR-11) | at most 1.2% in the partition | 0.068% at the largest group (retry 0 to 2), 84.31 mW with its standard cells | run 30, `make ir-bist` |
| sign-off at slow and fast corners | SIGNOFF PASS | this RTL: `SIGNOFF PASS shebelle_core`, 29 checks passed (run 30); `SIGNOFF OPEN shebelle_chip`, 29 checks passed, electrical open on its row (C13); release 1.1: partition `SIGNOFF OPEN shebelle_core`, 28 checks passed, mutants open; chip: `SIGNOFF OPEN shebelle_chip`, 28 checks passed, electrical (ULPI pad load) and levels open on their rows; `--release`: `SIGNOFF FAIL` on both, 29 checks passed each, failed: mutants (partition); electrical and levels (chip) | run 30 and C13; run 25 and C11; `signoff run` |

Closed: the specification, the protocol models, the full RTL (frozen, below),
the chip testbench and unit tests with coverage, the constraints of every mode
at both levels with run 19's measured tree figures and the board loads
(DR-27), the partition flow from synthesis to GDS with full scan and ECO
stages that find their targets in their own reports, the chip flow from the
pad ring to GDS with seal ring and fill, the hand-off views (`make views`),
the project's own sign-off scripts, the hand-off reports (`make reports`),
fixed outlines for both levels (DR-28), one `make signoff` from a clean
checkout through both levels (run 21 and C9), the release runs of
release 1.0 (run 22 and C10) and release 1.1 (run 25 and C11), and the
stricter antenna step within `make signoff`: the flow's strict antenna
session (run 30) leaves no gate that the step marks, and the step passed on
the chip's GDS (C13, 0 markers).

Open (each sign-off miss has a row in `signoff/pending`):

- The partition is signed off on this commit's RTL (run 30). The chip
  (C13) is `SIGNOFF OPEN`, 29 checks passed, open on its electrical row
  (the ULPI data pads, below).
- The strict antenna session mends only the partition. The chip's own
  nets are judged by the same stricter step in `make signoff`, which fails
  on any marker (0 on C13's and C12's chip-level nets), but the chip flow
  has no session that repairs from it.
- Release 1.1 is not signed off (`SIGNOFF OPEN` on both, run 25 and C11),
  and its release bars fail on both levels (Release 1.1, above).
- The ULPI data pads drive the specification's 11.5 pF board load
  (`doc/interface.rst`, Board loads), 11.79 pF with the pad's own, beyond
  the 10 pF reach of the kit's tables for bidirectional pads; it stays open
  on its row. The chip's routing limit keeps only the supply bound, since
  the routing check counts ports and the chip's ports are its bond pads on
  TopMetal2 (design review DR-26). `make top-layer`, part of `make
  signoff`, is the check that holds every chip signal wire and via at
  Metal5 or below; the sign-off command does not hold them there.
- Hold with the kit's cell Liberty: flat timing reads +0.040 ns at the
  fast corner on paths inside the partition (run 30 with C13), where the
  partition's sign-off reads +0.059 ns. The sign-off command reads the
  OpenROAD platform's copy of the cell Liberty (revision 0.1.3), while the
  flow and flat timing read the kit's (0.1.4); on run 25, `make
  hold-libraries` read the partition alone at +0.056 ns with the first and
  +0.043 ns with the second. Release 1.0 read +0.030 ns with the kit's, on port paths whose
  budget the ECO sessions counted from another register than the
  sign-off's (`runs/timing-closure.rst`, the last section); commit 3cd7c4b
  fixed that. On run 30 with C13 the worst are register paths inside the
  partition at +0.040 ns (`u_transmit.g_encapsulator[0].u_encapsulator.buffer_close[0]_reg`
  to its `write_pointer[1]_reg`, and two in the USB TX FIFO). Hold is met
  with both libraries; the next fix is a fast-session margin of 0.06 ns
  (`ECO_HOLD_MARGIN`, `runs/release-1.1.rst`).

Changes after the RTL freeze, each for a failing test or a report: the USB
fixes for design review DR-14 and DR-15 (`tests/cases/usb_blocking`,
`tests/cases/system`), the reset fixes for DR-24 and DR-25 (commit 857f5d8,
the chip bench's reset runs), and the `link_flush` copies per bank of flags
(commit 1673e4c, judged at placement with `make path-report`: +2.11 ns worst
from any copy against +1.78 ns from the single register; in runs 21 and
22 the worst path between registers starts elsewhere, at +0.376 ns, and in
run 25 at +0.358 ns), and the mends of Changes since release 1.1, each for
its failing cases.

The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL is frozen at commit f7ccba8. The partition's core is 2,223.84 x
2,226.42 um inside a die of 2,244.00 x 2,249.10 um: 772,332 um2 of standard
cells with scan flops and 1,995,953 um2 of macros fill 55.9% of the core (the
derivation is in `doc/plan.rst`, Floorplan). The chip's die is 2,961 x
2,961 um. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit. The USB fixes for design review DR-14 and
DR-15 (merged at commit e9c1c6c) are such a change, for the failing tests
`tests/cases/usb_blocking` and `tests/cases/system`. The flow derived the
floorplan from 56% again: on run 18's synthesis (33,292 cells) 799,276 um2 of
standard cells with scan flops and the same macros fill 55.9% of a core of
2,234.40 x 2,237.76 um inside a die of 2,254.56 x 2,260.44 um (run 18's
floorplan log), 10.6 um wider and 11.3 um taller than before. The fixes for
DR-24 and DR-25 (commit 857f5d8, for the failing checks of the chip bench's
reset runs) are the last such change so far: on run 19's synthesis (33,177
cells) 799,677 um2 of standard cells give the same core and die. That
outline is now fixed in the flow as the specification's die area goal. The
mends after release 1.1 (Changes since release 1.1) are the latest such
change: on run 26's synthesis (34,228 cells) 817,095 um2 of standard cells
fill 56.3% of the same core (run 26's floorplan log).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings, their fixes and their tests.
- `model/`: the two Murphi protocol models (`make model`, outside CI) and the
  Python reference model.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the installed EDA tools of the machine: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`. The partition's finish
stage reads the parasitic extraction rules of the ihp-sg13g2 platform of the
installed OpenROAD flow scripts (`$FLOW_HOME`), and the chip floorplan reads
that platform's I/O and bond pad LEFs.

## Building and testing

The test command, which CI runs:

    make ci

It runs the unit testbenches, `signoff run --only lock,design,bench,mutants,coverage`
on the partition and `--only lock,design,bench` on the chip, the partition's
flow through global placement, `signoff run --early` on both levels, the
floorplan rules check, and the port bounds check (`make port-bounds`). The steps run in three lanes side by side: the
partition's function run, the partition's flow with the checks that read it
and the chip's synthesis, and the unit testbenches followed by the chip's
function run. Each step gets `THREADS` (4 by default), so the three lanes use
12 threads at most. Each step's output is in `build/ci/`, and is printed with
its verdict and time once every lane has ended.

Other targets: `make synth floorplan pdn place cts grt route eco eco2 eco3 strict-markers eco4 finish gds`
(partition flow stages, each redone only when the content of its inputs
changes), `make tree-figures` (the mean clock arrivals that the partition's
budgets use, measured on its final database), `make chip` (chip floorplan to GDS), `make views` (GDS, LEF,
Liberty for each corner, netlist, SPEF and SDC of both levels),
`make flat-timing` (both levels together in sta), `make own-checks`
(floorplan rules and utilization, spare-cell distance, IR at the largest
BIST group's power, MBIST with a stuck bit on the final netlist, scan shift
on the final netlist, four-state run), `make reports` (pinout with its
check against `doc/integration.rst`, density windows, IR, spare cells and
test, from the final databases and sign-off runs), `make hold-libraries` (the partition's fast-corner hold with the
kit's cell Liberty and with the OpenROAD platform's copy that the sign-off
command reads), `make strict-antenna` (a stricter copy of the kit's antenna
deck on the chip's GDS, made at run time), `make path-report
FROM=...` (the worst setup paths from named registers at placement),
`make port-bounds`, `make signoff` (both levels to GDS and views, the
signoff command on both levels with `--record`, flat timing, the own
checks, a summary of both runs in `build/signoff_summary.txt` and the
reports; the partition's sign-off runs beside the chip's build; hours
long, outside CI), `make unit`, `make bench-core`, `make bench-chip`,
`make model`.

`build/` holds every output and is not committed.
