# Nufenen-L1DC

Nufenen-L1DC is a triggered pixel-strip readout compressor, built as a
standalone IHP SG13G2 chip with 71 pads. It keeps every 25 ns crossing of a
pixel and strip front-end pair for the 12.5 us trigger latency in SEC-DED
protected SRAM, and on each L1 trigger clusters the triggered crossing and
its two neighbours into an event that leaves on four output lanes. The core
runs at 117.5 MHz, configured over SPI, with memory BIST and full scan.

![Routed chip, release 1.3, run 32](runs/nufenen_routed.png)

## Releases

Each release is built from its own commit, in a fresh clone with an empty
`build/`, by the commands in the last column. Only `SIGNOFF PASS` is signed
off, and no release has reached it. The figures, hand-off and runs of every
release are given in [Nufenen-L1DC releases](runs/releases.rst).

| Release | Commit | Run | Verdict | What changed | What is open | Rebuilt by |
|---|---|---|---|---|---|---|
| 1.1 | `2465530` | [21](runs/21_release.rst) | `SIGNOFF OPEN`, 28 passed, not signed off | timing closure after release 1.0 (run 15): row occupied flags in the image (DR-61), clock balance groups and the post-route stage; every slack and electrical item met | `routing:top_layer`, the command's (`tool:`) | `git checkout 2465530`, `make signoff ECO=1`, `make handoff` |
| 1.2 | `8a94a0b`, hand-off at `538de17` | [25](runs/25_release_1_2.rst) | `SIGNOFF OPEN`, 29 passed, not signed off | ECO 1, metal-only on release 1.1: a truncated event's header carries the pixel and strip counts of the event it stands for (one spare inverter, four nets routed again) | `routing:top_layer`, the command's (`tool:`); the post-route stage's reroute risk (DR-80) | `git checkout f6e4d56`, `make signoff`, `make handoff` |
| 1.3 | `ecae3ce` | [32](runs/32_release_1_3_release_run.rst), release run (runs [28](runs/28_release_1_3_first_release_run.rst) and [30](runs/30_release_1_3_release_run.rst) failed on one antenna net) | `SIGNOFF OPEN`, 28 passed, not signed off; every target of section 13 and every timing, electrical, antenna, DRC, LVS and IR item met | full-mask build with ECO 1 in the RTL; clock tree, tie cells and hold margins reworked for power and cells ([26](runs/26_count_and_clock_trials.rst), [27](runs/27_release_1_3_build.rst), [29](runs/29_repair_tree_and_hold_causes.rst)); antenna rounds of the post-route stage ([31](runs/31_antenna_rounds_and_hold.rst)) | `routing:top_layer` (`tool:`); the post-route stage's hold rests on its route (DR-80) | `make signoff`, `make handoff` |

## Release 1.3 targets

Release 1.3 (specification, section 13) must cut power and area without
giving away slack. The table gives its targets against run 32, its release
run (commit `ecae3ce`, sign-off at the workload, power at the typical corner
as an estimate), with release 1.2's figures from run 25. Every target is
met.

| Figure | Release 1.2 | Target | Run 32 |
|---|---|---|---|
| Power at the workload | 31.80 mW | at most 28.5 mW | 25.42 mW |
| Clock network power | 13.49 mW | at most 10.5 mW | 7.21 mW |
| Placed standard cells, fill, decap and taps aside | 48,322 | at most 46,000 | 45,795 |
| Standard cell area | 871,674 um2 | at most 850,000 um2 | 822,468 um2 |
| Worst setup, slow corner, `func` and `bist` / `shift` | +0.060 / +6.071 ns | at least +0.060 ns | +0.072 / +6.043 ns |
| Worst hold, fast corner, `func` and `bist` / `shift` | +0.069 / +0.072 ns | at least +0.069 ns | +0.088 / +0.088 ns |

## Targets and results

The table gives each target of the specification against release 1.3's
release run, run 32 (commit `ecae3ce`, extracted parasitics). Release
1.2's figures are in Nufenen-L1DC releases, section 8.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles per event | at most 11 | 10 | testbench, `+test=workload` |
| Trigger capture to header write | at most 24 cycles | 20 | testbench, `+test=workload` |
| Starting core utilization | 52% | 52.16% (core 1,481.76 um, die 2,160 um) | `make check-layout` |
| Final core utilization | reported | 59.16% of the core in cells and macros, fill and decap left out | `make check-layout` |
| Placed instances | about 49,000 (corrected from 31,000, specification section 4) | 45,795 standard cells besides fill and decap, 6 macros (31,567 logic cells after synthesis, buffers and ties aside) | sign-off `size` |
| Core clock setup, slow corner | 8.51 ns period | met, +0.072 ns (`func`, `bist`) | sign-off `slack` |
| Hold, every corner | met | met: +0.088 ns fast, +0.138 ns typical, +0.206 ns slow; `shift` +0.088 ns fast | sign-off `slack` |
| Slew, load and fanout limits, SRAM pins included | met | met at every corner and mode | sign-off `electrical` |
| Reset recovery in `shift` | met | met (tester timing from the `clk` pin) | sign-off `slack` |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.518 ns slow, 1.630 ns typical, 1.231 ns fast | `make check-clock` |
| Clock skew | at most 0.6 ns | 0.415 ns slow, 0.272 ns typical, 0.295 ns fast | `make check-clock` |
| Clock-pin slew, typical corner | at most 150 ps | 122.5 ps | sign-off `clocks` |
| Port skew in `shift` | 3% of 50 ns | 0.877 ns (`spi_miso` register) | sign-off `clocks` |
| Global-route overflow | none | 0 | run 32 |
| Router violations | none | 0 | run 32, sign-off `routing` |
| Antennas | none | none | sign-off `antenna` |
| Decap share of the empty sites | at least half | 69.0% | `make check-layout` |
| Spare groups within 250 um of every cell | yes | 49 groups, worst 155.9 um, all inputs tied | `make check-layout` |
| Power at the workload | (reported) | 25.4 mW, 7.2 mW of it in the clock network (typical corner, an estimate) | sign-off `power` |
| Static IR drop | at most 1.6% at the workload's power | 0.151% VDD, 0.126% VSS, fed at the ten core pads' straps | sign-off `ir` |
| DRC | clean | clean, density rules included | sign-off `drc` |
| LVS | clean | clean (macros, pads and bond pads as the kit's black boxes) | sign-off `lvs` |
| Scan chains | four, in placement order | 1,693, 1,693, 1,692, 1,693 flops, each starting on front-end flops; all four shift on the final netlist with `spi_cs_n` toggling and no SRAM enabled while `scan_en` is high | `make scan-shift` |
| Reset: no unknown control output | yes | control outputs at 0 during reset and never unknown in 800 samples after release, on the final netlist | `make reset-sim` |

## Open items

Release 1.3's release run (run 32) reads `SIGNOFF OPEN`: every check of the
sign-off command passes except one item that the command cannot serve, and
every target of specification section 13 is met. It is not signed off,
since only `SIGNOFF PASS` is. The antenna net that failed runs 28 and 30 is
mended by the post-route stage's antenna rounds, which now take out the
decap beside each gate over the ratio (run 31).

`signoff/pending` lists what the sign-off run leaves open, with its figure
and cause. It holds one row, carried from releases 1.1 and 1.2:

- The top-layer item of `routing` counts the 55 port nets, whose pins are
  their bond pads on TopMetal2. That is the command not serving a padded
  chip. Its pending row starts with `tool:`, and the layout check's
  `top_layer` item stands in: no signal or clock wire or via above Metal5
  (0 shapes on 45,193 routed nets in run 32, and 3 shapes found on a
  damaged copy). The item was tried again in runs 28, 30 and 32 and still
  counts the port nets.

The post-route stage repairs hold on the first route and then routes the
whole chip again, which moves 37 to 47 clock nets by more than 5 fF. For
the same repair its fast hold after the route ranged from -0.006 to
+0.088 ns across the variants of run 31, so release 1.3's +0.088 ns rests
on how its route fell (DR-80). A hold repair on the final route with a
route of the changed nets alone took a +0.034 ns variant to +0.088 ns in
a trial, and is not yet in the flow. The stage's setup moved by +100 ps
from repair to route in run 32, at an output lane that the stage times with
both corners in one session (run 32's record). Setup at the slow corner has
12 ps over its goal.

About 1,200 of release 1.3's 1,277 hold cells were inserted on the global
routes, whose clock estimate reads more skew than extraction, and most of
them are not needed in sign-off's view (run 29). Taking them out after the
route is not yet done.

## Tools

The project needs the installed tools and nothing else from outside:

- `signoff`, the sign-off command of this machine, which judges the project
  (`signoff help` describes its checks). Only `SIGNOFF PASS` is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog and KLayout.
- The IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, with its standard cells, I/O
  cells and the `RM_IHPSG13_1P_512x32_c2_bm_bist` SRAM.

## Building and testing

The commands are listed below. CI runs the first, the test command.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | testbench, design description, lock, mutants and coverage through `signoff`, then the flow through placement and scan stitching, the constraint check, the early sign-off run and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages; a stage reruns when the content of its inputs changes; `eco` is the post-route stage, on unless `ECO=0`; `finish` ends with `nufenen.gds`, seal ring and fill included |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, keep-out, pad-side, scan-flop and scan-chain targets, and the same check on a damaged database, which must fail |
| `make signoff` | the whole flow to GDS, then `signoff run --record` (`make signoff-run`) and every own check (`make own-checks`), the checks even when the run fails; fails if either did |
| `make own-checks` | floorplan, layout, clock, scan shift, reset and output-pad antenna checks and the cell count, each with its damaged run |
| `make cell-count` | cells, area and power at the workload by kind, from the sign-off run's power table and OpenROAD's own analysis at the same activity, in `build/cell_count.rst` |
| `make picture` | the routed chip for `runs/` |
| `make handoff` | the hand-off views in `build/handoff/` from the database that the last sign-off run checked: GDS, LVS and simulation netlists, abstract LEF, Liberty models per corner, SPEF, SDC, timing, port margin and IR reports, pad map; the pad map is compared with `doc/pad_map.tsv`, and the port margin report and the pad-map comparison are each seen to fail on a damaged input |
| `make pad-map` | the pad map `doc/pad_map.rst`, `doc/pad_ring.png` and `doc/pad_map.tsv` from the same database |
| `make compare-masks BASE_GDS=... CHANGED_GDS=...` | the mask layers that differ between two GDS files, from a layer-by-layer XOR, in `build/compare_masks/mask_layers.rst`, for a metal-only change; no other target runs it |
| `make compare-masks-damaged CHANGED_GDS=...` | the same comparison on a copy of `CHANGED_GDS` with one Metal5 box added, which it must find |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nufenen` is the chip top |
| `tb/`, `model/` | chip testbench and reference model |
| `constraints/` | SDC for the flow and the `func`, `shift` and `bist` modes |
| `flow/` | flow settings and the Tcl of each stage |
| `eco/` | scripts for a metal-only change: route of the changed nets with every other net held, its check, post-route repair on such a route |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review, integration notes and pad map |
| `runs/` | the table of runs, a record of each run that decided something, and the releases |
