# Nufenen-L1DC

Nufenen-L1DC is a triggered pixel-strip readout compressor, built as a
standalone IHP SG13G2 chip. It sits beside a pixel and strip front-end pair,
keeps every 25 ns crossing for the 12.5 us trigger latency in a SEC-DED
protected latency buffer of four 512x32 SRAMs, and on each L1 trigger
clusters the triggered crossing and its two neighbours into an event that
leaves on four output lanes through a derandomizer of two more SRAMs. The
core runs at 117.5 MHz inside a 71-pad ring, configured over SPI, with memory
BIST and full scan.

![Placed chip, run 07](runs/nufenen_placed.png)

The chip is **not signed off**. The design has been placed at full size and
the flow stops after detailed placement; the clock tree, routing, GDS and the
whole sign-off run are still to come.

## Targets and results

The table gives each target of the specification against what has been
measured so far. The figures come from commit `0ce4b03` (run 07 and the
testbench run of that RTL); later commits change only the testbench and the
records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles per event | at most 11 | 10 | testbench, `+test=workload` |
| Trigger capture to header write | at most 24 cycles | 20 | testbench, `+test=workload` |
| Core clock, setup at slow corner, after placement | 8.51 ns, WNS within 5% | +0.005 ns (ideal clocks) | run 07 |
| Front-end clock, setup after placement | 12.5 ns | +3.25 ns | run 07 |
| SPI clock, setup after placement | 100 ns | +1.40 ns | run 07 |
| Output lanes against `clk_out` | 8.5 ns output delay | -0.41 ns before the clock tree | run 07 |
| Starting core utilization | 52% | 52.4% (core 1,481.76 um, die 2,160 um) | run 07, floorplan check |
| Placed instances | about 31,000 | 41,307 standard cells, 6 macros | run 07 |
| Global-route overflow | none | 5,519 in a full global route; 2,196 congested gcells in the ten-round estimate (60 in run 06) | runs 07 and 08 |
| Hold at fast corner | met | -0.24 ns, no hold repair yet | run 07 |
| Clock insertion and skew | 3.5 ns, 0.6 ns | not built yet | |
| IR drop, antennas, DRC, LVS, fill, seal ring | per specification | not run yet | |
| Decap share, spare-cell distance | half the empty sites, 250 um | not run yet | |
| BIST and scan shift on the final netlist | pass | not run yet | |

The placed instance count is above the 31,000 of the plan with `ROW_UNITS`
at its lowest allowed value of 2 (see `runs/05_two_row_units.rst`). The
pixel image alone synthesizes to about 12,600 cells against the 9,000 of
the plan.

## Open items

- Routability: the ten-round congestion estimate after placement moved from
  60 to 2,196 congested gcells between runs 06 and 07 for almost the same
  netlist (`runs/07_window_fix.rst`), and a full global route of run 07
  ended with a total overflow of 5,519 (`runs/08_global_route_trial.rst`),
  at the north-east of the band, between the west pads and the core, and in
  the west channel. Detailed routing must not start from this placement.
- Coverage has not been judged yet.
- Scan chains are not stitched; every flop is already a scan flop.
- The clock-tree stage, hold repair, routing, GDS and the sign-off run in
  every mode are not written yet.

## Verification

The chip testbench (`tb/`, ten runs, about 7 s of simulation in all) checks
every event against the reference model (`model/`) and passes on the RTL of
commit `2cf9f56`. The mutant check catches 26 of 30 mutants over all modules
and passes the control-logic draw. The survivors and why no short run
catches them:

| Survivor | Reason |
|---|---|
| bit 19 of a status counter stuck at 0 | needs 2^19 counts, far beyond a short run |
| output nibble counter bit 1 inverted | a different encoding of the same 16-state count, so the lanes do not change |
| test-mode leg of the SPI clock mux | the testbench runs in functional mode only; scan shift is to be simulated on the netlist |
| first stage of the core reset synchronizer stuck at 1 | release one cycle earlier, not visible at the pins |
| BIST start term of the failure registers stuck at 1 | it clears results that stay 0 unless a macro fails, and the kit's memory model never fails |
| snapshot request flag without reset | it copies its synchronizer one cycle after reset, so only a snapshot in that first cycle differs, which no read can see |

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
| `make ci` | testbench, design description, lock and mutants through `signoff`, then the flow through placement, the constraint check, the early sign-off run and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages; a stage reruns when the content of its inputs changes |
| `make bench` | `signoff run --only lock,design,bench,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, keep-out, pad-side and scan-flop targets, and the same check on a damaged database, which must fail |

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
