# Nufenen-L1DC

Nufenen-L1DC is a triggered pixel-strip readout compressor, built as a
standalone IHP SG13G2 chip. It sits beside a pixel and strip front-end pair,
keeps every 25 ns crossing for the 12.5 us trigger latency in a SEC-DED
protected latency buffer of four 512x32 SRAMs, and on each L1 trigger
clusters the triggered crossing and its two neighbours into an event that
leaves on four output lanes through a derandomizer of two more SRAMs. The
core runs at 117.5 MHz inside a 71-pad ring, configured over SPI, with memory
BIST and full scan.

![Placed chip, run 12](runs/nufenen_placed.png)

The chip is **not signed off**. The flow now runs from synthesis through
scan stitching, the clock tree, global routing and detailed routing, and on
to the GDS with seal ring and fill, but the first full build (run 12) was
stopped in detailed routing with 4,648 violations left, so no sign-off run on
a routed layout exists yet.

## Targets and results

The table gives each target of the specification against what has been
measured so far. Testbench figures come from the RTL of commit `0ce4b03`,
layout figures from run 12 (flow of commit `75f1764` and later), placement
parasitics unless stated, so all layout timing figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles per event | at most 11 | 10 | testbench, `+test=workload` |
| Trigger capture to header write | at most 24 cycles | 20 | testbench, `+test=workload` |
| Starting core utilization | 52% | 52.4% (core 1,481.76 um, die 2,160 um) | run 12, floorplan check |
| Placed instances | about 31,000 | 42,155 standard cells placed, 50,098 after the clock tree and spares, 6 macros | run 12 |
| Core clock setup, slow corner | 8.51 ns | -1.08 ns after global route (a clock-gate enable), -0.65 ns in the flow's two-corner view | run 12 |
| Hold, fast corner | met | -1.18 ns after global route (scan input) | run 12 |
| Clock insertion from the `clk` pad | at most 3.5 ns | 3.725 ns slow, 2.066 ns fast, after the tree | run 12, `tests/check_clock.tcl` |
| Clock skew | at most 0.6 ns | 1.165 ns slow, 0.681 ns fast over the core registers | run 12, `tests/check_clock.tcl` |
| Global-route overflow | none | 0 (23.6% average use) | run 12 |
| Antennas at global route | none | 0 | run 12 |
| Decap share of the empty sites | at least half | 69.0% before detailed routing | run 12 |
| Spare groups within 250 um of every cell | yes | 49 groups placed; distance not yet judged on a final layout | run 12 |
| Scan chains | four, in placement order | 1,689, 1,688, 1,689, 1,689 flops, 2 lockup latches | run 12, floorplan check |
| IR drop, DRC, LVS, fill, seal ring | per specification | not run on a routed layout | |
| BIST and scan shift on the final netlist | pass | scan shift passes on a stitched placed netlist; final netlist not yet made | |

## RTL freeze

The RTL is frozen at commit `0ce4b03` (the last change to `rtl/`). At 52%
starting utilization, with the synthesized cells and scan flops
(672,856 um2) and the six macros (478,319 um2), the core is 1,481.76 um
square and the die 2,160 um square (4,665,600 um2). Later RTL changes need a
reason from a report, a review or a failing test, named in the commit.

## Open items

- Detailed routing of run 12 converged slowly (36,363, 20,023, 19,295,
  7,729, 5,634 and 4,648 violations in its first six rounds, mostly Metal2
  shorts and spacing) and was stopped unfinished, so no GDS, sign-off run or
  own check on a final layout exists yet.
- Clock skew and insertion miss their limits (runs 10 and 12). About 2% of
  the registers sit 0.3 to 0.8 ns behind the rest, on leaves with long
  wires, and 2,725 delay cells were spent on the early ones.
- Setup: the enable of each copied clock gate drives every copy of that
  gate with no design repair after the copies were made (one gate drives a
  whole row's copies, 5.28 ns). Repair after global routing is skipped, so
  setup and hold are still to be closed on the routed database.
- Hold at the scan and lane inputs (up to -1.18 ns at the fast corner after
  global routing).
- The placed instance count is above the 31,000 of the plan, and the clock
  structure adds about 8,000 cells more.
- The mutants check can stop before any mutant runs with "prlimit: Text file
  busy", a race in the command itself (seen once in CI). It stands in
  `signoff/pending` under a `tool:` row, and the last complete draw is the
  figure (below).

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
(`tests/check_floorplan.tcl`). The first four have run only on placed or
clock-tree databases so far.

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
