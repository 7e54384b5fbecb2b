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

Timing closure in progress: both levels have gone from RTL to a GDS with
pads, seal ring and fill. Run 19 is the partition rebuilt from synthesis at
commit 857f5d8 (the ECO stages from f911ca9), on the RTL with the fixes for
design review DR-24 and DR-25 and with the ECO repairs folded into one
session pair and a second slow session. It reached GDS with no routing
violations and no overflow. Its whole `signoff run --record`, started on
the checkout of commit 64edd59 (the commits up to 6611ba0 that came in
during its first minutes change documents and one comment), was killed by the kernel for lack of memory after 2,389 s,
while the chip's run took the rest of the machine's 47 GB, so it wrote no
verdict. Before that it had reported 19 checks passed, LVS among them,
setup failed at the slow corner (-0.168 ns on 9 endpoints, the fanout chain
of `link_flush` in `runs/timing-closure.rst`) and one load over its limit
(`fanout21195` at 317.7 fF against 300 fF). Its DRC, routing, gate-level
simulation, mutant and IR checks did not report. Not signed off.

Chip run C7, built around run 19's views (die 2,972 um), had passed 24
checks of its whole run (slack on the partition's Liberty, antenna,
mutants and gate-level simulation among them), with routing's `top_layer`
and the ULPI pads' load open as listed, while its DRC was still running at
the end of this record (`runs/README.rst`). Run 17 (`runs/timing-closure.rst`), on the RTL before the
USB fixes for DR-14 and DR-15, met setup, hold and recovery in every mode
at every corner with its deck and LVS passing, and failed electrical on one
load; its figures remain in the table where run 19 has none. A clean run
of `make ci` at commit 3799a5e, on the RTL with the DR-24 and DR-25 fixes
and their checks, passed every step with 4 threads in 1,550 s, the
partition's mutant check among them (26 of 30, 17 of 20).

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner | 115 MHz (8.695 ns) | not met on run 19: -0.168 ns on 9 endpoints (`link_flush_reg` to `u_transmit.u_retry.acked[193]_reg`), in the functional and BIST modes; run 17 met it by +0.081 ns | run 19, `signoff run` (killed before its verdict) |
| hold, every corner | at least 0 | met at the slow, typical and fast corners in every mode | run 19, `signoff run` (slack items) |
| recovery, test modes | at least 0 | met in shift and jtag (`rst_n` through the synchronizer bypass, repaired in the shift mode) | run 17, `signoff run` |
| slew and capacitance | Liberty limits | 1 cell output at 317.7 fF (limit 300 fF), `fanout21195`, a fanout repair of the ECO's second slow session; every SRAM pin within its limits | run 19, `signoff run` |
| clock pin slew, typical corner | at most 150 ps | met, worst 120 ps | run 17, `signoff run` |
| partition cells | about 31,000 | 33,177 at synthesis (31,504 without buffers and ties) on the RTL with the DR-14, DR-15, DR-24 and DR-25 fixes, `WINDOW` 256 | run 19 synthesis |
| utilization | 56% | 55.9% at the floorplan, 60.2% on the final database with tree, repair, hold and spare cells | run 17, `make check-floorplan-final` |
| detailed routing | no violations | 0 after each ECO session and antenna round | run 19 |
| antennas | clean | clean (`signoff` antenna) | run 19 |
| metal density | the kit's limits in every window | Metal1 to TopMetal1 at 38.2 to 44.5% globally, every window at least 29.5%, on run 12's routing with the committed fill | `runs/timing-closure.rst` |
| spare cells | about 2%, every point within 250 um | 1.91% of 48,281 instances in 77 groups, worst point 233.2 um from a group | run 17, `make spare-distance` |
| scan chains | 4, balanced within one flop | 2,047, 2,046, 2,046, 2,046 flops; shift passes on run 17's final netlist | `make scan-shift-final` |
| offered load, workload run | at least 525 Mb/s | 532.8 Mb/s | chip bench `workload` |
| link load, first transmissions | at most 85% | 79.5% | chip bench `workload` |
| NAK to first replayed word | at most 8 cycles | 5 cycles | unit test `tests/cases/transmit` |
| USB handshake delay | at most 1.7 us (102 cycles) | 13 cycles | unit test `tests/cases/usb` |
| bulk IN, facing a host | 13 x 512 bytes per microframe (425.98 Mb/s) | 425.98 Mb/s, 104 packets in 1 ms | chip-level test `tests/cases/system` |
| chip bench runs | 12 of 12 pass | 12 of 12 pass | `signoff` bench |
| coverage | 90% of lines and branches | passes (3 of 3 items); run 17: 95.2% of lines, 94.1% of branches | run 19, `signoff` coverage |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20 on the RTL with the DR-24 and DR-25 fixes; chip 30 of 30, 17 of 20 | `runs/mutants.rst`, `make ci` at 3799a5e, run C7 `signoff run` |
| chip die | square, core at 56% | 2,972 x 2,972 um around the 2,254.56 x 2,260.44 um partition | run C7 |
| flat timing, both levels in sta | no negative slack | met in every mode: setup +0.030 ns, hold +0.042 ns at the fast corner and +0.105 ns at the slow one (run 16 and C4: hold -0.035 ns on two scan inputs) | run 17 with C5 and C6, `make flat-timing` on the sign-off extractions |
| MBIST on the final netlist | passes, and a faulty macro is reported | every bench run on run 17's final netlist (signoff gatesim, 24 of 24); a stuck bit in macro 6 reported | `signoff` gatesim, `make mbist-fault` |
| static IR drop in the partition | within the chip's 2% | 0.05%, fed at its TopMetal1 pins | run 17, `signoff` ir |
| IR drop in MBIST, largest group (design review DR-11) | at most 1.2% in the partition | 0.070% on VDD, 0.048% on VSS, the same in every group (run 12: 0.39% on VSS) | run 17, `make ir-bist` |
| sign-off at slow and fast corners | SIGNOFF PASS | not passed: run 19's whole run was killed for lack of memory after 19 checks passed (LVS among them), with slack failed and electrical open; chip run C7 had 24 checks passed with its DRC still running; run 17 and C6 had passed DRC and LVS | run 19 and C7, `signoff run` |

Closed: the specification, the protocol models, the full RTL (frozen, below),
the chip testbench and unit tests with coverage, the constraints of every mode
at both levels, the partition flow from synthesis to GDS with full scan and
an ECO stage on the extracted database, the chip flow from the pad ring to
GDS with seal ring and fill, the hand-off views (`make views`), and the
project's own sign-off scripts.

Open (each miss has a row in `signoff/pending`):

- Setup at the slow corner on run 19 (-0.168 ns, 9 endpoints): placement's
  repair_design built the fanout of `link_flush` to the retry manager's
  flags as a chain of 13 buffers, mostly `buf_1`. One load over its limit
  (317.7 fF) is a `buf_1` that the ECO's second slow session added, since
  each session judges the nets it changes on wire load models. The remedies
  are listed in `runs/timing-closure.rst` (Run 19, Next).
- Run 19's measured tree figures differ from the constraints' by up to
  0.25 ns (`clk_ref` earlier at the slow corner), for the next rebuild.
- The partition's whole run has to be repeated alone, since the chip's run
  beside it exhausted the memory; DRC, routing, gate-level simulation,
  mutants and IR of run 19 did not report.
- The chip's routing check counts the bond pads' ports on TopMetal2 (listed
  as a fault of the check, with `make top-layer` in its place), and the
  8 bidirectional ULPI pads carry 10.29 pF, the 10 pF board load and the
  pad's own input, beyond the 10 pF reach of the kit's tables for these
  pads. The chip's level check waits for a partition run that passes.
- The function fixes for design review DR-14 (a NAKed OUT is set aside so
  other endpoints go on) and DR-15 (bulk IN at 425.98 Mb/s, three packets in
  flight) change the RTL after the freeze, for the failing tests
  `tests/cases/usb_blocking` and `tests/cases/system`, by 1,183 cells
  (253 flip-flops) at synthesis. Run 19 is the first layout with them that
  reached GDS and sign-off, and the table's run 17 figures are from the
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
`tests/cases/usb_blocking` and `tests/cases/system`. The flow derives the
floorplan from 56% again: on run 18's synthesis (33,292 cells) 799,276 um2 of
standard cells with scan flops and the same macros fill 55.9% of a core of
2,234.40 x 2,237.76 um inside a die of 2,254.56 x 2,260.44 um (run 18's
floorplan log), 10.6 um wider and 11.3 um taller than before. The fixes for
DR-24 and DR-25 (commit 857f5d8, for the failing checks of the chip bench's
reset runs) are the last such change so far: on run 19's synthesis (33,177
cells) 799,677 um2 of standard cells give the same core and die.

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
flow through global placement, `signoff run --early` on both levels, and the
floorplan rules check.

Other targets: `make synth floorplan pdn place cts grt route eco eco2 eco3 finish gds`
(partition flow stages, each redone only when the content of its inputs
changes), `make tree-figures` (the mean clock arrivals that the partition's
budgets use, measured on its final database), `make chip` (chip floorplan to GDS), `make views` (GDS, LEF,
Liberty for each corner, netlist, SPEF and SDC of both levels),
`make flat-timing` (both levels together in sta), `make own-checks`
(floorplan rules and utilization, spare-cell distance, IR at the largest
BIST group's power, MBIST with a stuck bit on the final netlist, scan shift
on the final netlist, four-state run), `make signoff` (all of these and the
signoff command on both levels, hours long, outside CI), `make unit`,
`make bench-core`, `make bench-chip`, `make model`.

`build/` holds every output and is not committed.
