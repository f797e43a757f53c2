# Nufenen-L1DC

Nufenen-L1DC is a triggered pixel-strip readout compressor, built as a
standalone IHP SG13G2 chip with 71 pads. It keeps every 25 ns crossing of a
pixel and strip front-end pair for the 12.5 us trigger latency in SEC-DED
protected SRAM, and on each L1 trigger clusters the triggered crossing and
its two neighbours into an event that leaves on four output lanes. The core
runs at 125 MHz from release 1.4 (117.5 MHz before), configured over SPI,
with memory BIST and full scan.

![Routed chip, release 1.6, run 48](runs/nufenen_routed.png)

## Releases

Each release is built from its own commit, in a fresh clone with an empty
`build/`, by the commands in the last column. Only `SIGNOFF PASS` is signed
off, and no release has reached it. What changed in each release, its
figures and its hand-off are given in [Nufenen-L1DC releases](runs/releases.rst).

| Release | Commit | Release run | Verdict | Change | Open | Rebuilt by |
|---|---|---|---|---|---|---|
| 1.1 | `2465530` | [21](runs/21_release.rst) | `SIGNOFF OPEN`, 28 passed | timing closure at 117.5 MHz | top-layer item (`tool:`) | `git checkout 2465530`, `make signoff ECO=1`, `make handoff` |
| 1.2 | `8a94a0b` | [25](runs/25_release_1_2.rst) | `SIGNOFF OPEN`, 29 passed | ECO 1, metal only | top-layer item (`tool:`) | `git checkout f6e4d56`, `make signoff`, `make handoff` |
| 1.3 | `ecae3ce` | [32](runs/32_release_1_3_release_run.rst) | `SIGNOFF OPEN`, 28 passed | less power and area | top-layer item (`tool:`) | `git checkout ecae3ce`, `make signoff`, `make handoff` |
| 1.4 | `1baff7e` | [40](runs/40_release_1_4_release_run.rst) | `SIGNOFF OPEN`, 28 passed | 125 MHz grade | top-layer item (`tool:`) | `git checkout 1baff7e`, `make signoff`, `make handoff` |
| 1.5 | `7c8779b` | [42](runs/42_release_1_5_release_run.rst) | `SIGNOFF OPEN`, 27 passed | error injection kept through soft resets; power read in the burst | top-layer item (`tool:`), both power goals | `git checkout 7c8779b`, `make signoff`, `make handoff` |
| 1.6 | `1924f61` | [48](runs/48_release_1_6_release_run.rst) | `SIGNOFF OPEN`, 27 passed | antenna diodes at the SRAMs; clock-gate clusters split at the SRAMs | top-layer item (`tool:`), both power goals | `git checkout 1924f61`, `make signoff`, `make handoff` |

## Release 1.6 targets

Release 1.6 (specification, section 16) is release 1.5 laid out with an
antenna diode at every SRAM input, beside every gate that an SRAM drives
and beside every gate near an antenna limit, and with the clock-gate
clusters split where their registers lie on both sides of an SRAM. Its
targets are release 1.4's (specification, section 14.2), and no gate of
the filled GDS may break an antenna rule when the macros' own layout is
counted. The table gives them against run 48, its release run (commit
`1924f61`), with release 1.5's figures from run 42. Power is read in the
workload run's burst of triggers at the minimum spacing, at the typical
corner as an estimate. Both power goals, set on the whole run's average,
are missed there. Every other target is met.

| Figure | Release 1.5 (run 42) | Target | Run 48 |
|---|---|---|---|
| Core clock period, `func` and `bist` | 8.0 ns | 8.0 ns | 8.0 ns |
| Worst setup, slow corner, `func` and `bist` / `shift` | +0.078 / +5.777 ns | at least +0.030 ns | +0.084 / +6.096 ns |
| Worst hold, fast corner, every mode | +0.085 ns | at least +0.069 ns | +0.082 ns |
| Power, burst of the workload run, 8.0 ns | 40.70 mW | at most 28.5 mW | 40.47 mW, missed |
| Clock network power, same window | 10.00 mW | at most 8.5 mW | 9.81 mW, missed |
| Placed standard cells, fill, decap and taps aside | 46,427 | at most 48,322 | 47,663 |
| Standard cell area | 832,608 um2 | at most 871,674 um2 | 836,672 um2 |
| Engine cycles per event / trigger capture to header, 8.0 and 8.51 ns | 10 / 20 | at most 11 / 24 | 10 / 20 at both |
| Post-route stage against sign-off, setup at slow and hold at fast | 0 ps | within 20 ps | 0 ps in every mode |
| Gates over an antenna limit in the filled GDS, macros' own layout counted | 6 (run 43, same layout) | none | none |

## Targets and results

The table gives each target of the specification against release 1.6's
release run, run 48 (commit `1924f61`, extracted parasitics). Release
1.5's figures are in Nufenen-L1DC releases, section 11, release 1.4's in
section 10 and release 1.3's in section 9.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles per event | at most 11 | 10 at 8.0 ns and at 8.51 ns | testbench, `+test=workload`; `make bench-grade` |
| Trigger capture to header write | at most 24 cycles | 20 at 8.0 ns and at 8.51 ns | testbench, `+test=workload`; `make bench-grade` |
| Starting core utilization | 52% | 52.23% (core 1,481.76 um, die 2,160 um) | `make check-layout` |
| Final core utilization | reported | 59.46% of the core in cells and macros, fill and decap left out | `make check-layout` |
| Placed instances | about 49,000 (corrected from 31,000, specification section 4) | 47,663 standard cells besides fill and decap, 6 macros (31,730 logic cells after synthesis, buffers and ties aside) | sign-off `size` |
| Core clock setup, slow corner | 8.0 ns period | met, +0.084 ns (`func`, `bist`) | sign-off `slack` |
| Hold, every corner | met | met: +0.082 ns fast, +0.148 ns typical, +0.242 ns slow; `shift` +0.082 ns fast | sign-off `slack` |
| Slew, load and fanout limits, SRAM pins included | met | met at every corner and mode | sign-off `electrical` |
| Reset recovery in `shift` | met | met (tester timing from the `clk` pin) | sign-off `slack` |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.485 ns slow, 1.657 ns typical, 1.243 ns fast | `make check-clock` |
| Clock skew | at most 0.6 ns | 0.363 ns slow, 0.299 ns typical, 0.328 ns fast | `make check-clock` |
| Clock-pin slew, typical corner | at most 150 ps | 111.4 ps | sign-off `clocks` |
| Port skew in `shift` | 3% of 50 ns | 0.936 ns | sign-off `clocks` |
| Global-route overflow | none | 0 | run 48 |
| Router violations and opens | none | none | run 48, sign-off `routing` |
| Antennas | none | none | sign-off `antenna` |
| Antennas in the filled GDS, macros' own layout counted | none | none over the limit; 4 SRAM inputs and gates without a diode within reach | `make check-antenna-gds`; flow `FLW-0994` |
| Decap share of the empty sites | at least half | 61.3% | `make check-layout` |
| Spare groups within 250 um of every cell | yes | 49 groups, worst 156.1 um, all inputs tied | `make check-layout` |
| Power at the peak workload | (reported) | 40.5 mW in the workload run's burst, 9.8 mW of it in the clock network (typical corner, an estimate) | sign-off `power` |
| Static IR drop | at most 1.6% at the peak workload's power | 0.281% VDD, 0.201% VSS, fed at the ten core pads' straps | sign-off `ir` |
| DRC | clean | clean (Metal5 density 55.00% against 60%) | sign-off `drc` |
| LVS | clean | clean (macros, pads and bond pads as the kit's black boxes) | sign-off `lvs` |
| Scan chains | four, in placement order | 1,694, 1,693, 1,694, 1,693 flops, each starting on front-end flops; all four shift on the final netlist with `spi_cs_n` toggling and no SRAM enabled while `scan_en` is high | `make scan-shift` |
| Reset: no unknown control output | yes | control outputs at 0 during reset and never unknown in 800 samples after release, on the final netlist | `make reset-sim` |

## Open items

Release 1.6's release run (run 48) reads `SIGNOFF OPEN`: every check
passes but the top-layer item of `routing` and the two power goals, every
own check passes, and `make handoff` wrote every view. The chip is not
signed off, because those items stay open (`signoff/pending`).

- The top-layer item is the command's fault (`tool:`): it counts the 55
  port nets, whose pins are bond pads on TopMetal2. The layout check's
  `top_layer` item stands in (0 shapes above Metal5 on 45,682 routed nets
  in run 48, 3 found on a damaged copy).
- The power goals of release 1.4 (28.5 mW, clock network 8.5 mW) were set
  on the workload run's whole-run average. Read in its burst, as the
  requirement's peak workload asks, the chip takes 40.47 mW and 9.81 mW.
  Over the whole run release 1.5's layout took 26.86 mW and 7.88 mW (run
  41); run 48 was not read over the whole run. The burst raises the
  macros, the sequential cells and the combinational cells most (7.14,
  10.12 and 5.22 mW in run 48). The IR drop at the burst's power is
  0.281%, against 1.6%.
- Four of the 936 SRAM inputs and 361 gates that the SRAMs drive have no
  diode within reach at the end of the flow (`u_lb_sram0` `A_BIST_ADDR[7]`
  and `A_BIST_EN`, `u_lb_sram2` `A_BIST_EN`, `u_lb_ctrl.capture[81]/D`),
  because legalization moved theirs beyond 30 um and 20 um. The GDS
  antenna check passes every gate on those nets.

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
| `make ci` | testbench, design description, lock, mutants and coverage through `signoff`, then the flow through placement and scan stitching, the constraint check, the early sign-off run, the floorplan and scan check, and the GDS antenna check on its two small damaged layouts |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages; a stage reruns when the content of its inputs changes; `eco` is the post-route stage, on unless `ECO=0`; `finish` ends with `nufenen.gds`, seal ring and fill included |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, keep-out, pad-side, scan-flop and scan-chain targets, and the same check on a damaged database, which must fail |
| `make signoff` | the whole flow to GDS, then `signoff run --record` (`make signoff-run`) and every own check (`make own-checks`), the checks even when the run fails; fails if either did |
| `make own-checks` | floorplan, layout, clock, scan shift, reset, output-pad antenna and GDS antenna checks, the cell count, the stage check and the speed grade check, each with its damaged run |
| `make check-antenna-gds` | the antenna rules on the filled GDS with the macros' own layout, from a copy of the kit's deck that counts a driver or diode only from the metal that joins it, with each gate over a limit named by cell; about 25 minutes at 8 threads |
| `make check-stage` | the post-route stage's worst setup at slow and hold at fast in each mode, after its last route, against the sign-off run's, within 20 ps |
| `make bench-grade` | the testbench's workload run at 8.51 ns (117.5 MHz), held to 11 engine cycles and 24 latency cycles |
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
| `eco/` | scripts for a metal-only change: route of the changed nets with every other net held, its check, post-route repair on such a route; they ran for ECO 1 at `f6e4d56` and are outside the build and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review, integration notes and pad map |
| `runs/` | the table of runs, a record of each run that decided something, and the releases |
