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

Timing closure in progress: both levels go from RTL to a GDS with pads, seal
ring and fill. Run 16 (`runs/timing-closure.rst`) meets setup, hold and
recovery in every mode at every corner on the sign-off's extraction, and
now also the clock pin slew and SRAM pin limits that run 15 missed, and its
deck passes. One cell output is 2.2 fF over its load limit, and flat timing
of both levels misses hold by 0.035 ns on two scan inputs. Not signed off.

Run 16 was built by the flow at commit 9c86de9 and judged by a whole
`signoff run --record` from a checkout of that commit: 24 checks passed and
electrical is open, while drc and clocks read FAIL only because
`signoff/pending` still held run 15b's rows for them, which nothing failed
under and which are now removed. Run 15b's whole run (25 checks passed,
drc, clocks and electrical open) is in `runs/timing-closure.rst`. A clean
run of `make ci` at commit f189459 passed 8 of 8 steps in 22.1 minutes with
4 threads; later commits change only documents, `runs/signoff.csv` and
`signoff/pending`.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner | 115 MHz (8.695 ns) | met: worst setup +0.004 ns on `jtag_tdo` (run 15b: +0.032 ns) | run 16, `signoff run` |
| hold, every corner | at least 0 | met at the slow, typical and fast corners, worst +0.054 ns at the fast one | run 16, `signoff run` |
| recovery, test modes | at least 0 | met in shift and jtag (`rst_n` through the synchronizer bypass, repaired in the shift mode) | run 16, `signoff run` |
| slew and capacitance | Liberty limits | 1 cell output at 302.2 fF (limit 300 fF); every SRAM pin within its limits (run 15b: 1 SRAM input and 2 SRAM outputs over) | run 16, `signoff run` |
| clock pin slew, typical corner | at most 150 ps | met (run 15b: 16 of 8,281 pins over, worst 224 ps) | run 16, `signoff run` |
| partition cells | about 31,000 | 32,095 (30,507 without buffers), `WINDOW` 256 | `runs/trial-netlist.rst` |
| utilization | 56% | 55.9% at the floorplan, 60% on the final database with tree, repair, hold and spare cells | run 16, `scripts/check_floorplan.tcl` and the finish stage |
| detailed routing | no violations | 0 after 8 iterations, and 0 after each ECO session and antenna round | run 16 |
| antennas | clean | clean (`signoff` antenna) | run 16 |
| metal density | the kit's limits in every window | Metal1 to TopMetal1 at 38.2 to 44.5% globally, every window at least 29.5%, on run 12's routing with the committed fill | `runs/timing-closure.rst` |
| spare cells | about 2%, every point within 250 um | 1.92% of 48,049 instances in 77 groups, worst point 230.8 um from a group | run 15, `scripts/spare_distance.tcl` |
| scan chains | 4, balanced within one flop | 2,047, 2,046, 2,046, 2,046 flops; shift passes on run 12's final netlist | `make scan-shift-final` |
| offered load, workload run | at least 525 Mb/s | 532.8 Mb/s | chip bench `workload` |
| link load, first transmissions | at most 85% | 79.5% | chip bench `workload` |
| NAK to first replayed word | at most 8 cycles | 5 cycles | unit test `tests/cases/transmit` |
| USB handshake delay | at most 1.7 us (102 cycles) | 13 cycles | unit test `tests/cases/usb` |
| bulk IN, facing a host | 13 x 512 bytes per microframe (425.98 Mb/s) | 425.98 Mb/s, 104 packets in 1 ms | chip-level test `tests/cases/system` |
| chip bench runs | 12 of 12 pass | 12 of 12 pass | `signoff` bench |
| coverage | 90% of lines and branches | 95.1% of lines, 93.0% of branches | `signoff` coverage |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30, 17 of 20; chip 30 of 30, 19 of 20 | `runs/mutants.rst` |
| chip die | square, core at 56% | 2,961 x 2,961 um around the 2,244 x 2,249 um partition | runs C2 to C4 |
| flat timing, both levels in sta | no negative slack | hold -0.035 ns fast, -0.026 ns slow, in every mode, from `scan_in[0]` and `scan_in[1]`; setup met, +0.079 ns (run 15b and C3: setup -0.042 ns) | run 16 and C4, `make flat-timing` on the sign-off extractions |
| MBIST on the final netlist | passes, and a faulty macro is reported | every bench run on run 16's final netlist (signoff gatesim, 24 of 24); a stuck bit in reorder 2 reported on run 12's | `signoff` gatesim, `make mbist-fault` |
| static IR drop in the partition | within the chip's 2% | 0.26% on VSS, 0.03% on VDD, fed at its TopMetal1 pins | run 15, `signoff` ir |
| IR drop in MBIST, largest group (design review DR-11) | at most 1.2% in the partition | 0.39% on VSS, 0.15% on VDD (run 12) | `make ir-bist` |
| sign-off at slow and fast corners | SIGNOFF PASS | not passed: run 16's whole run passed 24 checks, LVS among them, with electrical open (one load), and drc and clocks failing only on two stale pending rows (run 15b: 25 passed, drc, clocks and electrical open) | runs 15b and 16, `signoff run` |

Closed: the specification, the protocol models, the full RTL (frozen, below),
the chip testbench and unit tests with coverage, the constraints of every mode
at both levels, the partition flow from synthesis to GDS with full scan and
an ECO stage on the extracted database, the chip flow from the pad ring to
GDS with seal ring and fill, the hand-off views (`make views`), and the
project's own sign-off scripts.

Open (each miss has a row in `signoff/pending`):

- Run 16's last miss (`runs/timing-closure.rst`): one `mux4_1` drives
  302.2 fF against its 300 fF limit. Run 16 spaces stacked SRAM pairs a row
  apart and keeps cell rows 2.4 um from the SRAMs' upper and lower edges,
  where run 15b's deck found 749 NW.b1 markers (P-well under 1.8 um between
  N-wells of different nets); its deck passes.
  Its clock leaves are cut by distance as well as by slew, and its SRAM pins
  near their limits are buffered, which cleared run 15b's 16 slow clock pins
  and three SRAM pin misses.
- Run 15b's whole sign-off run (`signoff run --record`, 86 minutes with 7
  threads) passed 25 checks, LVS, routing, antenna, RTL, equivalence,
  gate-level (24 runs, MBIST among them), mutants, coverage, IR and power
  among them, with drc, clocks and electrical open.
- Flat timing of both levels, now on each level's sign-off extraction,
  misses hold by 0.035 ns at the fast corner on two scan inputs of run 16
  and chip run C4: the scan inputs' hold budgets at the partition come from
  the mean clock arrival, and their first flops are clocked later.
- The chip's whole sign-off run on run C3 (around run 15b) passed the
  bench, gate-level simulation, coverage, slack, clocks, antenna, IR, power
  and the constraint checks. Its mutant check caught 24 of 30 over all
  modules; the chip testbench has new checks since (`runs/mutants.rst`), and
  the check now catches 30 of 30 and 19 of 20. Its LVS waits for a
  partition that passes its own run, its routing check counts the bond
  pads' ports on TopMetal2 (listed as a fault of the check, with
  `make top-layer` in its place), and the 8 bidirectional ULPI pads carry
  10.29 pF, the 10 pF board load and the pad's own input, beyond the 10 pF
  reach of the kit's tables for these pads. Its DRC stopped after four
  hours, when KLayout was killed on the chip's first extra rule set, so the
  chip's rules were not judged.
- The function fixes for design review DR-14 (a NAKed OUT is set aside so
  other endpoints go on) and DR-15 (bulk IN at 425.98 Mb/s, three packets in
  flight) change the RTL after run 16, by 1,183 cells (253 flip-flops) at
  synthesis, so the layout figures above are from the design before them
  until the next back-end run.

The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL is frozen at commit f7ccba8. The partition's core is 2,223.84 x
2,226.42 um inside a die of 2,244.00 x 2,249.10 um: 772,332 um2 of standard
cells with scan flops and 1,995,953 um2 of macros fill 55.9% of the core (the
derivation is in `doc/plan.rst`, Floorplan). The chip's die is 2,961 x
2,961 um. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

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

Other targets: `make synth floorplan pdn place cts grt route eco eco2 finish gds`
(partition flow stages, each redone only when the content of its inputs
changes), `make chip` (chip floorplan to GDS), `make views` (GDS, LEF,
Liberty for each corner, netlist, SPEF and SDC of both levels),
`make flat-timing` (both levels together in sta), `make own-checks`
(floorplan rules and utilization, spare-cell distance, IR at the largest
BIST group's power, MBIST with a stuck bit on the final netlist, scan shift
on the final netlist, four-state run), `make signoff` (all of these and the
signoff command on both levels, hours long, outside CI), `make unit`,
`make bench-core`, `make bench-chip`, `make model`.

`build/` holds every output and is not committed.
