# Nufenen-L1DC

Nufenen-L1DC is a triggered pixel-strip readout compressor, built as a
standalone IHP SG13G2 chip. It sits beside a pixel and strip front-end pair,
keeps every 25 ns crossing for the 12.5 us trigger latency in a SEC-DED
protected latency buffer of four 512x32 SRAMs, and on each L1 trigger
clusters the triggered crossing and its two neighbours into an event that
leaves on four output lanes through a derandomizer of two more SRAMs. The
core runs at 117.5 MHz inside a 71-pad ring, configured over SPI, with memory
BIST and full scan.

![Routed chip, run 13](runs/nufenen_routed.png)

The chip is **not signed off**. Run 13 (flow of commit `09db751`) is the
first routed, filled GDS with seal ring, and the first whole sign-off run on
it ended `SIGNOFF FAIL`: 22 checks passed, and routing, antenna, drc,
lvs, slack, clocks and electrical failed. Detailed routing was time-boxed at eight rounds and left
2,054 violations, all in one strip west of and below the derandomizer
macros, and setup at the slow corner misses on 1,089 endpoints; the clock
tree meets its insertion limit at every corner but not its skew limit at the
slow and typical corners. What fails, by class, is listed under open items
and, item by item, in `signoff/pending`.

## Targets and results

The table gives each target of the specification against what has been
measured. Testbench figures come from the RTL of commit `0ce4b03`. Layout
figures come from run 13 and its sign-off run (extracted parasitics) unless
stated; the run record is `runs/13_first_gds.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles per event | at most 11 | 10 | testbench, `+test=workload` |
| Trigger capture to header write | at most 24 cycles | 20 | testbench, `+test=workload` |
| Starting core utilization | 52% | 52.4% (core 1,481.76 um, die 2,160 um) | `make check-layout` |
| Final core utilization | reported | 63.3% of the core in cells and macros, fill and decap left out | `make check-layout` |
| Placed instances | about 31,000 | 49,647 standard cells besides fill and decap, 6 macros | run 13 |
| Core clock setup, slow corner | 8.51 ns period | -5.43 ns, 1,089 of 15,760 endpoints miss (`func`) | sign-off run 13 |
| Hold, every corner | met | -0.29 ns at the SRAM BIST address pins (`func`, slow); -1.34 ns at `spi_mosi` (`shift`, slow) | sign-off run 13 |
| Clock insertion from the `clk` pad | at most 3.5 ns | 3.222 ns slow, 2.048 ns typical, 1.404 ns fast | `make check-clock`, run 13 |
| Clock skew | at most 0.6 ns | 1.115 ns slow, 0.652 ns typical, 0.426 ns fast | `make check-clock`, run 13 |
| Global-route overflow | none | 0 (26.4% average use) | run 13 |
| Router violations | none | 2,054 after eight rounds (1,937 by the sign-off checker) | run 13, sign-off `routing` |
| Antennas | none | 24 nets over the ratio | sign-off `antenna` |
| Decap share of the empty sites | at least half | 70.0% | `make check-layout` |
| Spare groups within 250 um of every cell | yes | 49 groups, worst 155.1 um, all inputs tied | `make check-layout` |
| Power at the workload | (reported) | 52.3 mW, 33.9 mW of it in the clock network | sign-off `power` |
| Static IR drop | at most 1.6% at the workload's power | 0.57% VDD, 0.40% VSS, fed at the straps nearest the ten core pads | sign-off `ir` |
| DRC | clean | 455 markers: 433 spacing and width in the routing strip, 22 fill-density windows | sign-off `drc` |
| LVS | clean | 78 shorts (the router's); otherwise matched | sign-off `lvs` |
| Scan chains | four, in placement order | 1,689, 1,688, 1,689, 1,689 flops, 2 lockup latches; all four shift on the final netlist | `make scan-shift` |
| Reset: no unknown control output | yes | passes on the final netlist | `make reset-sim` |

## RTL freeze

The RTL is frozen at commit `0ce4b03` (the last change to `rtl/`). At 52%
starting utilization, with the synthesized cells and scan flops
(672,856 um2) and the six macros (478,319 um2), the core is 1,481.76 um
square and the die 2,160 um square (4,665,600 um2). Later RTL changes need a
reason from a report, a review or a failing test, named in the commit.

## Open items

What the sign-off run of run 13 failed, by class; `signoff/pending` lists
each item with its figure.

- Routing: detailed routing was stopped after eight rounds with 2,054
  violations (Metal2 shorts and spacing most of all), every one in the strip
  x 1,100 to 1,400 um, y 600 to 1,300 um, west of and below the
  derandomizer macros. They give the router's, DRC's and LVS's shorts. The
  55 port nets also fail the Metal5 top-layer limit, because their pins are the
  bond pads on TopMetal2.
- Setup: 1,089 endpoints miss at the slow corner in `func`, worst -5.43 ns,
  on nets that the route made long (a `nand4_1` driving 354 fF with a
  6.2 ns slew) and 100 pins over their slew limit, since no repair ran after
  global routing. Reset recovery misses by 0.61 ns through a chain of
  `buf_1`. `spi_miso` misses its output budget by 0.24 ns.
- Hold: the SRAM BIST address pins miss by up to 0.29 ns in `func` and
  `bist`; in `shift` the SPI inputs miss by up to 1.34 ns, because the flow's
  constraints never time them against `clk`. The scan input of chains 2 and
  3 misses its crossing bound in `func` at the typical corner (DR-32).
- Clock: skew 1.115 ns slow and 0.652 ns typical against 0.6 ns, since the
  balance used placement estimates and the routed wires are faster; the gate
  copies (`sg13g2_slgcp_1`, up to eight flops each) give clock pins slews up
  to 727 ps at the typical corner, against 150 ps.
- Antennas: 24 nets, with repair after the route skipped.
- Power grid: the north and south supply pads have no strap to the core
  ring (DR-33).
- The placed instance count is above the 31,000 of the plan, and the clock
  structure adds about 8,000 cells more.
- The mutants check can stop before any mutant runs with "prlimit: Text file
  busy", a race in the command itself (seen once in CI). It passed in both
  whole runs of this build; the `tool:` row stays in `signoff/pending` while
  the command's version is unchanged.

## Verification

The chip testbench (`tb/`, eleven runs, about 7 s of simulation in all)
checks every event against the reference model (`model/`). The `conflicts`
run covers the requests that meet (BIST against soft resets and counter
clears, BIST restarts, `rst_n` during BIST). Coverage over all runs is 99.5%
of lines and 98.4% of branches; the misses are BIST failure branches that a
healthy memory model cannot reach and cap clamps behind the SPI clamp. The
mutant check catches 27 of 30 mutants over all modules and passes the
control-logic draw (18 of 20). The survivors and why no short run catches
them:

| Survivor | Reason |
|---|---|
| bit 19 of a status counter stuck at 0 | needs 2^19 counts, far beyond a short run |
| output nibble counter bit 1 inverted | a different encoding of the same 16-state count, so the lanes do not change |
| first stage of the core reset synchronizer stuck at 1 | release one cycle earlier, not visible at the pins |
| BIST start term of the failure registers stuck at 1 | it clears results that stay 0 unless a macro fails, and the kit's memory model never fails |
| snapshot request flag without reset | it copies its synchronizer one cycle after reset, so only a snapshot in that first cycle differs, which no read can see |

BIST failure reporting is not exercised by any run, since no macro can be
made to fail from the pins. The project's own checks are written and each
is seen to fail on its damaged input: the scan shift simulation through all
four chains (`tests/scan_shift`), the four-state reset simulation
(`tests/reset_sim`), the clock insertion and skew check
(`tests/check_clock.tcl`), the layout check of utilization, decap share and
spare cells (`tests/check_layout.tcl`) and the floorplan and scan check
(`tests/check_floorplan.tcl`). All of them ran on run 13's final database
and netlist; the clock check misses its skew limit at the slow and typical
corners, the others pass. Static IR drop fed from the ten core supply pads
alone is judged by the sign-off run's own `ir` check: it would feed a net at
every pad pin on it, and every I/O cell carries the core rail, so
`[power] sources` in `signoff/nufenen.toml` names the strap nearest each
supply pad instead (the pad ring's own rail is not modelled; see the
specification, section 10). `runs/13_worst_paths.rst`, generated by
`runs/worst_paths.py` from the sign-off run's reports, gives the worst path
of each mode, corner and check.

## Tools

The project needs the installed tools and nothing else from outside:

- `signoff`, the sign-off command of this machine, which judges the project
  (`signoff help` describes its checks). Only `SIGNOFF PASS` is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog and KLayout.
- The IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, with its standard cells, I/O
  cells and the `RM_IHPSG13_1P_512x32_c2_bm_bist` SRAM.

## Building and testing

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | testbench, design description, lock, mutants and coverage through `signoff`, then the flow through placement and scan stitching, the constraint check, the early sign-off run and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages; a stage reruns when the content of its inputs changes; `finish` ends with `nufenen.gds`, seal ring and fill included |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, keep-out, pad-side, scan-flop and scan-chain targets, and the same check on a damaged database, which must fail |
| `make signoff` | the whole flow to GDS, `signoff run --record`, then every own check (`make own-checks`) |
| `make own-checks` | layout, clock, scan shift and reset checks, each with its damaged run |
| `make picture` | the routed chip for `runs/` |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nufenen` is the chip top |
| `tb/`, `model/` | chip testbench and reference model |
| `constraints/` | SDC for the flow and the `func`, `shift` and `bist` modes |
| `flow/` | flow settings and the Tcl of each stage |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
