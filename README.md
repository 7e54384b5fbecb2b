# Shebelle-TNL

Shebelle-TNL is the Ethernet and USB 2.0 tunnel bridge of an HDBaseT extender,
on IHP SG13G2. It takes 100 Mb/s Ethernet frames on RMII and USB 2.0
high-speed packets on ULPI, carries both as records in 32-byte segments over a
16-bit link PHY interface at 800 Mb/s with sequence numbers, credits,
selective-repeat replay and a CRC-32, and delivers them in order at the far
end. The core runs at 115 MHz with 14 SRAMs. The chip `shebelle_chip` is a ring
of 96 pads around the hardened partition `shebelle_core`.

![The chip (run C9, with the same image data as release run C10): pad ring, seal ring and the routed partition](runs/shebelle_chip_final.png)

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

The figures below are from the release run (run 22 and C10). Neither level
is signed off:

- `SIGNOFF OPEN shebelle_core`: 28 checks passed, the lock, DRC, LVS,
  equivalence, gate-level simulation, slack in all four modes at the slow,
  typical and fast corners, electrical, routing and IR among them. Open:
  mutants (25 of 30 against 26), on its `tool:` row in `signoff/pending`
  (see Open below).
- `SIGNOFF OPEN shebelle_chip`: 28 checks passed, DRC, LVS, slack on the
  partition's Liberty, routing and IR among them. Open: electrical (the
  ULPI data pads' 11.5 pF board load beyond the kit's 10 pF tables) and
  levels, which follows the partition's verdict.

CI (`make ci`) runs its steps in three lanes (Building and testing,
below). It passed on commit 003c912, the release commit, in 690 s (12 minutes)
on a clean clone with an empty HOME, and all 8 steps passed in 431 s on a
clean clone of commit 676a9e8 (4 threads a step), with
`tests/cases/mutant_proof` among the unit tests. The partition's function run with mutants and coverage
is the longest lane; its mutant check reads `open: mutants` on the row in
`signoff/pending` and passes as a step.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner | 115 MHz (8.695 ns) | met in every mode: +0.185 ns at `jtag_tdo`, +0.376 ns between registers (`u_transmit.u_framer.written[0]_reg` to `u_transmit.u_retry.queue_used[1]_reg`) | run 22, `signoff run` |
| hold, every corner | at least 0 | met at the slow, typical and fast corners in every mode, worst +0.058 ns at the fast corner (`u_tap.g_status_sync[3].u_sync.q_reg/D`) | run 22, `signoff run` |
| recovery, test modes | at least 0 | met in shift and jtag, worst +0.993 ns at the slow corner (`rst_n` to `u_mac.u_rx.crc[5]_reg`) | run 22, `signoff run` |
| slew and capacitance | Liberty limits | partition: met at every corner in every mode (37 of 37 electrical items); chip: the 8 ULPI data pads drive 11.79 pF against their tables' 10 pF, open on its row | run 22 and C10, `signoff run` |
| clock pin slew, typical corner | at most 150 ps | met, worst 79.0 ps (`u_usb_tx_fifo.g_sync_rd_gray[4].u_sync.d_reg/CLK`), 0 of 8,539 pins over | run 22, `signoff run` |
| partition cells | about 31,000 | 33,256 at synthesis (31,571 without buffers and ties) | run 22, `signoff` size |
| utilization | 56% | 55.9% at the floorplan, 60.3% on the final database with tree, repair, hold and spare cells, in the fixed outline of 2,254.56 x 2,260.44 um | run 22, `make check-floorplan-final` |
| detailed routing | no violations | 0 on both levels (routing check 6 of 6 and 5 of 5) | run 22 and C10, `signoff run` |
| antennas | clean | clean on both levels (`signoff` antenna); a stricter copy of the kit's deck on the chip's GDS finds 12 gates at ratios of 207.8 to 247.7 against 200 (open, below) | run 22 and C10; `make strict-antenna` after the release run |
| metal density | the kit's limits | chip's final GDS, the kit's density deck: Activ 40.37%, GatPoly 17.44%, Metal1 40.07%, Metal2 35.65%, Metal3 50.26%, Metal4 52.66%, Metal5 49.10%, TopMetal1 50.00%, TopMetal2 36.00%, each within its rule; every 800 um window within its rule, lowest Metal2 at 30.34% | run C10, `signoff` drc; `make reports` (`runs/run21_reports.rst`, equal in run 22) |
| spare cells | about 2%, every point within 250 um | 1.86% of 49,773 instances (924 gates in 77 groups), worst point 231.9 um from a group | run 22, `make spare-distance` |
| scan chains | 4, balanced within one flop | 2,111, 2,111, 2,111, 2,110 flops; shift passes on the final netlist | run 22, `make scan-shift-final` |
| offered load, workload run | at least 525 Mb/s | 532.8 Mb/s | run 22, chip bench `workload` |
| link load, first transmissions | at most 85% | 79.5% | run 22, chip bench `workload` |
| NAK to first replayed word | at most 8 cycles | 5 cycles | unit test `tests/cases/transmit` |
| USB handshake delay | at most 1.7 us (102 cycles) | 13 cycles | unit test `tests/cases/usb` |
| bulk IN, facing a host | 13 x 512 bytes per microframe (425.98 Mb/s) | 425.98 Mb/s, 104 packets in 1 ms | chip-level test `tests/cases/system` |
| chip bench runs | 12 of 12 pass | 12 of 12 pass (bench 18 of 18 items) | run 22 and C10, `signoff` bench |
| coverage | 90% of lines and branches | 94.8% of lines (2,731 of 2,880), 93.7% of branches (1,209 of 1,290) | run 22, `signoff` coverage |
| mutants caught | 26 of 30, 14 of 20 | partition 25 of 30 (open, see below), 17 of 20; chip passes (2 of 2 items) | run 22 and C10, `signoff run`; `runs/mutants.rst` |
| chip die | square | 2,972 x 2,972 um around the 2,254.56 x 2,260.44 um partition | run C10, `signoff` goals |
| flat timing, both levels in sta | no negative slack | met in every mode: setup +0.089 ns at the slow corner, hold +0.037 ns at the fast corner and +0.126 ns at the slow one | run 22 with C10, `make flat-timing` |
| MBIST on the final netlist | passes, and a faulty macro is reported | every bench run on the final netlist (gatesim, 24 of 24); a stuck bit in macro 6 reported (status 0101) | run 22, `signoff run`, `make mbist-fault` |
| static IR drop, workload power | within 2% | partition 0.052% on VDD, 0.054% on VSS (0.065% and 0.068% at 1.25 times); chip from its four core supply pads per rail, 0.208% on VDD and 0.212% on VSS (0.260% and 0.265% at 1.25 times); both levels together at 1.25 times 0.333%, 16.7% of the 2% | run 22 and C10, `signoff` ir; `make reports` |
| IR drop in MBIST, largest group (design review DR-11) | at most 1.2% in the partition | 0.073% at the largest group (retry 0 to 2), 82.89 mW with its standard cells | run 22, `make ir-bist` |
| sign-off at slow and fast corners | SIGNOFF PASS | partition: `SIGNOFF OPEN shebelle_core`, 28 checks passed, mutants open; chip: `SIGNOFF OPEN shebelle_chip`, 28 checks passed, electrical (ULPI pad load) and levels open on their rows; `--release`: `SIGNOFF FAIL` on both, 29 checks passed each, failed: mutants (partition); electrical and levels (chip) | run 22 and C10, `signoff run` |

Closed: the specification, the protocol models, the full RTL (frozen, below),
the chip testbench and unit tests with coverage, the constraints of every mode
at both levels with run 19's measured tree figures and the board loads
(DR-27), the partition flow from synthesis to GDS with full scan and ECO
stages that find their targets in their own reports, the chip flow from the
pad ring to GDS with seal ring and fill, the hand-off views (`make views`),
the project's own sign-off scripts, the hand-off reports (`make reports`),
fixed outlines for both levels (DR-28), one `make signoff` from a clean
checkout through both levels (run 21 and C9), and the release run of
release 1.0 (run 22 and C10).

Open (each sign-off miss has a row in `signoff/pending`):

- Neither level is signed off (`SIGNOFF OPEN` on both, run 22 and C10),
  and the release bars fail on both levels (Release 1.0, above).
- The ULPI data pads drive the specification's 11.5 pF board load
  (`doc/interface.rst`, Board loads), 11.79 pF with the pad's own, beyond
  the 10 pF reach of the kit's tables for bidirectional pads; it stays open
  on its row. The chip's routing limit keeps only the supply bound, since
  the routing check counts ports and the chip's ports are its bond pads on
  TopMetal2 (design review DR-26). `make top-layer`, part of `make
  signoff`, is the check that holds every chip signal wire and via at
  Metal5 or below; the sign-off command does not hold them there.
- The partition's mutant check on the netlist with the flush copies catches
  25 of 30 against 26. The result is the same at 3 and 12 threads, with more
  patience, and with signoff 1.6d. The check stops its proof of mutant 11
  at 20 s of processor time, undecided, although on the netlist before the
  copies it proved the same mutant. Mutant 11 changes no output, and
  `tests/cases/mutant_proof` proves the step that this rests on (with
  `link_is_up` at 0 the framer's `pick_replay` is 0 in every state). The
  other four survivors change no output either (`runs/mutants.rst`). For
  survivor 17 the record now shows why the `reset_usb` check that failed a
  hand-written copy no longer catches it: since the DR-25 fix, a hit on a
  cleared table entry gives the same result as a miss. `signoff/pending`
  lists the row as the check's limit (`tool:`), with our proof standing
  in. The chip's level check is open with it.
- Hold with the kit's cell Liberty: flat timing reads +0.037 ns at the fast
  corner on paths inside the partition, where the partition's sign-off
  reads +0.058 ns. The cause is the library. The sign-off command reads the
  OpenROAD platform's copy of the cell Liberty (revision 0.1.3), while the
  flow and flat timing read the kit's (0.1.4). `make hold-libraries` reads
  the partition alone at +0.058 ns with the first and +0.030 ns with the
  second (`runs/release-1.0.rst`). Hold is met with both. A trial with a
  0.07 ns margin in the fast ECO session (run 23, `runs/timing-closure.rst`)
  raised the sign-off's figure to +0.070 ns but left the kit's at
  +0.029 ns, so the flow keeps 0.05 ns. The cause was then traced
  (`runs/timing-closure.rst`, the last section): the ECO sessions read the
  SDC before the extraction, so its port budgets counted from a register
  clocked 0.088 ns later than the sign-off's choice, and the fast session
  read `scan_in[1]`'s hold path at +0.112 ns instead of +0.023 ns and left
  it. Commit 3cd7c4b reads the extraction first.
- A stricter copy of the kit's antenna deck, run after the release run
  (`make strict-antenna`, `runs/release-1.0.rst`), fails on the release's
  chip GDS. It counts a diode only where the ratio's layers reach it, and
  finds 12 gates at cumulative metal ratios of 207.8 to 247.7 against 200,
  six of them above 220. All 12 lie in the partition (the report gives
  them in the partition's own coordinates): ten are input stages inside
  five SRAM macros and two are buffer inputs on the nets of SRAM address
  and BIST address pins. OpenROAD's antenna checker reads the SRAM pins'
  gate areas but not the macro's own wiring on each pin
  (`ANTENNAPARTIALMETALAREA`, a ratio of up to 82 on the address pins), so
  the flow saw these nets at up to 190. Commit b6c9331 gives the floorplan
  copies of the SRAM LEFs with each gate area scaled by (1 - the macro's
  own ratio / 200); read on the release's routed partition, that model
  flags 9 nets, all into SRAM address or BIST address pins, among them
  those of the five gates traced. The sign-off's antenna check passes on both
  levels; the kit's own deck counts a diode anywhere on a net.

Changes after the RTL freeze, each for a failing test or a report: the USB
fixes for design review DR-14 and DR-15 (`tests/cases/usb_blocking`,
`tests/cases/system`), the reset fixes for DR-24 and DR-25 (commit 857f5d8,
the chip bench's reset runs), and the `link_flush` copies per bank of flags
(commit 1673e4c, judged at placement with `make path-report`: +2.11 ns worst
from any copy against +1.78 ns from the single register; in runs 21 and
22 the worst path between registers starts elsewhere, at +0.376 ns).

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
outline is now fixed in the flow as the specification's die area goal.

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

Other targets: `make synth floorplan pdn place cts grt route eco eco2 eco3 finish gds`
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
