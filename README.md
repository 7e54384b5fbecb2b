# Shebelle-TNL

Shebelle-TNL is the Ethernet and USB 2.0 tunnel bridge of an HDBaseT extender,
on IHP SG13G2. It takes 100 Mb/s Ethernet frames on RMII and USB 2.0
high-speed packets on ULPI, carries both as records in 32-byte segments over a
16-bit link PHY interface at 800 Mb/s with sequence numbers, credits,
selective-repeat replay and a CRC-32, and delivers them in order at the far
end. The core runs at 115 MHz with 14 SRAMs. The chip `shebelle_chip` is a ring
of 96 pads around the hardened partition `shebelle_core`.

![The chip: pad ring, seal ring and the routed partition](runs/shebelle_chip_final.png)

## Status

Both levels have gone from RTL to a GDS with pads, seal ring and fill, and
the partition is signed off on run 19. Since then the specification's
limits changed (the chip's routing bound, the board loads and fixed
outlines, design review DR-26 to DR-28), and the RTL now replicates the
`link_flush` register per bank of flags. Run 20 rebuilds both levels with
these changes in one `make signoff` from a fresh clone of commit 5e9a425
(`THREADS=12`). It reached the partition's GDS in 2 h 20 min, with the
finish stage at +0.08 ns setup and +0.14 ns hold at the slow corner on its
extraction, after four ECO sessions of 80 minutes in all (run 19: about
4.6 hours at 8 threads). Its sign-off runs had not ended when this README
was written, so the table below is run 19's and C8's. Neither level is signed off on the
current commit.

Run 19 is the partition rebuilt from synthesis at commit 857f5d8, with the
ECO stage's session pair and second slow session and a third slow session
(`make eco3`, commit 670caf0; row 19e of `runs/README.rst`, which the
table calls run 19). Its whole `signoff run --record` ended in
`SIGNOFF PASS shebelle_core` after about 103 minutes with 8 threads: 28
checks passed, DRC, LVS, slack in all four modes at the slow, typical and
fast corners, electrical, routing, gate-level simulation, mutants and IR
among them.

Chip run C8, built around run 19's views (die 2,972 um), ended its whole
`signoff run --record` (3 jobs, alone) in `SIGNOFF OPEN shebelle_chip`
after 4,289 s: 28 checks passed, DRC, LVS, slack on the partition's
Liberty and the level check among them, and two open: routing's
`top_layer` item, which counts the 78 bond-pad ports on TopMetal2 as the
check documents (the limit has since been taken off the chip, DR-26), and
the load of the 8 bidirectional ULPI data pads beyond the kit's tables.
Flat timing of both levels in sta met every mode (+0.054 ns setup,
+0.022 ns hold).

CI (`make ci`) runs its steps in three lanes (Building and testing,
below). It passed on commit ccf6b88 in 722 s (12 minutes) on a clean clone
with an empty HOME. The partition's function run with mutants and coverage
is the longest lane; its mutant check reads `open: mutants` on the row in
`signoff/pending` (see Open below) and passes as a step.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner | 115 MHz (8.695 ns) | met in every mode: +0.103 ns at `jtag_tdo`, +0.229 ns between registers (`link_flush_reg` to `u_transmit.u_retry.acked[193]_reg`) | run 19, `signoff run` |
| hold, every corner | at least 0 | met at the slow, typical and fast corners in every mode, worst +0.053 ns at the fast corner (`u_tap.g_status_sync[12].u_sync.q_reg/D`) | run 19, `signoff run` |
| recovery, test modes | at least 0 | met in shift and jtag, worst +1.147 ns at the slow corner (`rst_n` to `u_ulpi.host_short_bytes[22]_reg`) | run 19, `signoff run` |
| slew and capacitance | Liberty limits | met at every corner in every mode (37 of 37 electrical items) | run 19, `signoff run` |
| clock pin slew, typical corner | at most 150 ps | met, worst 95.2 ps (`u_transmit.cut_in_valid_reg/CLK`), 0 of 8,534 pins over | run 19, `signoff run` |
| partition cells | about 31,000 | 33,177 at synthesis (31,504 without buffers and ties) on the RTL with the DR-14, DR-15, DR-24 and DR-25 fixes, `WINDOW` 256 | run 19 synthesis |
| utilization | 56% | 55.9% at the floorplan, 60.4% on the final database with tree, repair, hold and spare cells | run 19, `make check-floorplan-final` |
| detailed routing | no violations | 0 after each ECO session and antenna round; routing check 6 of 6 | run 19, `signoff run` |
| antennas | clean | clean (`signoff` antenna) | run 19 |
| metal density | the kit's limits in every window | Metal1 to TopMetal1 at 38.2 to 44.5% globally, every window at least 29.5%, on run 12's routing with the committed fill | `runs/timing-closure.rst` |
| spare cells | about 2%, every point within 250 um | 1.85% of 49,867 instances (924 gates in 77 groups), worst point 231.9 um from a group | run 19, `make spare-distance` |
| scan chains | 4, balanced within one flop | 2,110, 2,110, 2,109, 2,109 flops; shift passes on the final netlist | run 19, `make scan-shift-final` |
| offered load, workload run | at least 525 Mb/s | 532.8 Mb/s | chip bench `workload` |
| link load, first transmissions | at most 85% | 79.5% | chip bench `workload` |
| NAK to first replayed word | at most 8 cycles | 5 cycles | unit test `tests/cases/transmit` |
| USB handshake delay | at most 1.7 us (102 cycles) | 13 cycles | unit test `tests/cases/usb` |
| bulk IN, facing a host | 13 x 512 bytes per microframe (425.98 Mb/s) | 425.98 Mb/s, 104 packets in 1 ms | chip-level test `tests/cases/system` |
| chip bench runs | 12 of 12 pass | 12 of 12 pass | `signoff` bench |
| coverage | 90% of lines and branches | 94.8% of lines (2,715 of 2,864), 93.7% of branches (1,201 of 1,282) | run 19, `signoff` coverage |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; chip passes (2 of 2 items) | run 19 and C8, `signoff run`; `runs/mutants.rst` |
| chip die | square, core at 56% | 2,972 x 2,972 um around the 2,254.56 x 2,260.44 um partition | run C8 |
| flat timing, both levels in sta | no negative slack | met in every mode: setup +0.054 ns at the slow corner, hold +0.022 ns at the fast corner and +0.116 ns at the slow one | run 19 with C8, `make flat-timing` |
| MBIST on the final netlist | passes, and a faulty macro is reported | every bench run on run 19's final netlist (gatesim, 24 of 24); a stuck bit in macro 6 reported | run 19, `signoff run`, `make mbist-fault` |
| static IR drop in the partition | within the chip's 2% | 0.07% on VDD, 0.03% on VSS, fed at its TopMetal1 pins | run 19, `signoff` ir |
| IR drop in MBIST, largest group (design review DR-11) | at most 1.2% in the partition | 0.11% on VDD, 0.04% on VSS at the largest group's 84.64 mW with its standard cells | run 19, `make ir-bist` |
| sign-off at slow and fast corners | SIGNOFF PASS | partition: `SIGNOFF PASS shebelle_core`, 28 checks passed; chip: `SIGNOFF OPEN shebelle_chip`, 28 checks passed, routing (`top_layer`, a limit since taken off, DR-26) and electrical (ULPI pad load) open on their rows | run 19 and C8, `signoff run` |

Closed: the specification, the protocol models, the full RTL (frozen, below),
the chip testbench and unit tests with coverage, the constraints of every mode
at both levels, the partition flow from synthesis to GDS with full scan and
an ECO stage on the extracted database, the chip flow from the pad ring to
GDS with seal ring and fill, the hand-off views (`make views`), the
project's own sign-off scripts, the hand-off reports (`make reports`), fixed
outlines for both levels (DR-28), and the partition's sign-off (run 19).

Open (each sign-off miss has a row in `signoff/pending`):

- The chip is not signed off. Its routing limit now keeps only the supply
  bound, since the routing check counts ports and the chip's ports are its
  bond pads on TopMetal2 (design review DR-26). `make top-layer`, part of
  `make signoff`, is the check that holds every chip signal wire and via at
  Metal5 or below. The ULPI data pads drive the specification's 11.5 pF
  board load (`doc/interface.rst`, Board loads) beyond the 10 pF reach of
  the kit's tables for bidirectional pads, which stays open on its row.
- The constraints and the partition's port bounds now hold run 19's
  measured tree figures, and the ULPI, JTAG and scan outputs' budgets the
  pad's delay into 11.5 pF (`make port-bounds` compares the two). Run 19
  and C8 were built with the earlier figures, so the figures above are
  theirs until the next rebuild.
- The `link_flush` register is now replicated per bank of flags (commit
  1673e4c): at placement the worst path from any copy is +2.11 ns against
  +1.78 ns from the single register (`make path-report`). In run 20's
  partition sign-off, still going, the timing checks passed and the worst
  path between registers is +0.376 ns from another start point
  (`jtag_tdo` +0.185 ns, hold +0.058 ns at the fast corner).
- The partition's mutant check on the netlist with the flush copies catches
  25 of 30 against 26, the same at 3 and 12 threads and with more patience:
  it stops its proof of mutant 11 at 20 s of processor time, undecided,
  where on the netlist before the copies it proved the same mutant. Mutant
  11 changes no output, and `tests/cases/mutant_proof` proves the step that
  this rests on (with `link_is_up` at 0 the framer's `pick_replay` is 0 in
  every state). The other four survivors change no output either
  (`runs/mutants.rst`). `signoff/pending` lists the row as the check's
  limit (`tool:`), with our proof standing in.
- `make signoff` has not yet finished from a clean checkout in one go.
  Run 20 is the first such run; its stages take most of a working day at
  12 threads.
- The function fixes for design review DR-14 (a NAKed OUT is set aside so
  other endpoints go on) and DR-15 (bulk IN at 425.98 Mb/s, three packets in
  flight) change the RTL after the freeze, for the failing tests
  `tests/cases/usb_blocking` and `tests/cases/system`, by 1,183 cells
  (253 flip-flops) at synthesis. Run 19 is the first layout with them that
  passed sign-off; the table's remaining run 17 figures are from the
  design before them.
- Two faults found in test writing are fixed in the RTL after the freeze
  (commit 857f5d8) and covered by the chip bench's reset runs (design review
  DR-24 and DR-25): a soft reset added a false count to the status counters
  behind the pulse synchronizers, and a late STALL after a USB reset was kept
  for endpoints other than address 0 endpoint 0. With their checks the
  partition's mutant draw passes again, 26 of 30 and 17 of 20
  (`runs/mutants.rst`).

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
test, from the final databases and sign-off runs), `make path-report
FROM=...` (the worst setup paths from named registers at placement),
`make port-bounds`, `make signoff` (both levels to GDS and views, the
signoff command on both levels with `--record`, flat timing, the own
checks, a summary of both runs in `build/signoff_summary.txt` and the
reports; the partition's sign-off runs beside the chip's build; hours
long, outside CI), `make unit`, `make bench-core`, `make bench-chip`,
`make model`.

`build/` holds every output and is not committed.
