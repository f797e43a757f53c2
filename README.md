# Nufenen-L1DC

Nufenen-L1DC is a triggered pixel-strip readout compressor, built as a
standalone IHP SG13G2 chip. It sits beside a pixel and strip front-end pair,
keeps every 25 ns crossing for the 12.5 us trigger latency in a SEC-DED
protected latency buffer of four 512x32 SRAMs, and on each L1 trigger
clusters the triggered crossing and its two neighbours into an event that
leaves on four output lanes through a derandomizer of two more SRAMs. The
core runs at 117.5 MHz inside a 71-pad ring, configured over SPI, with memory
BIST and full scan.

![Routed chip, run 21 (release 1.2 differs in four nets)](runs/nufenen_routed.png)

**Release 1.1** is run 21 (`runs/21_release.rst`), built from a fresh clone
by `make signoff ECO=1` and `make handoff`; its figures come from commit
`2465530`. Its sign-off run ended `SIGNOFF OPEN` with 28 checks passed:
setup and hold in `func`, `shift` and `bist` at the slow, typical and fast
corners (worst setup +0.060 ns at slow, worst hold +0.069 ns at fast), the
slew, load and fanout limits, clocks, DRC on the filled GDS with seal ring,
LVS, antennas, IR, power, the gate-level simulations and equivalence. Every
own check passes on the same layout. The chip is **not signed off**: the
one item still failing is the top-layer item of `routing`, which counts the
55 port nets because their bond pads lie on TopMetal2. That is the sign-off
command not serving a padded chip, so the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and the layout
check's own `top_layer` item stands in for it (no signal or clock wire or
via above Metal5 on 47,690 routed nets, and it fails on a damaged copy).
Only `SIGNOFF PASS` is signed off.

**Release 1.2** (ECO 1, specification section 12) is release 1.1 with one
change made as a metal-only ECO on its final database: a truncated event's
header carries the pixel and strip counts of the event it stands for. Its
release run is run 25 (`runs/25_release_1_2.rst`): one `make signoff` from a
fresh clone of `8a94a0b` rebuilt release 1.1 exactly and signed it off
(`SIGNOFF OPEN`, 28 passed, only the top-layer item), made the ECO (one
spare inverter, four nets routed again, no cell added, removed, moved or
resized) and signed it off: `SIGNOFF OPEN`, 29 checks passed, `[frozen]`
holding the base layers, clock tree, ports, pins and outline against release
1.1, equivalence with the patched RTL, the patched testbench with its
truncation checks, every ECO goal met, worst setup and hold equal to release
1.1's, and every other slack within 0.02 ps of it. Every own check passed on
release 1.1's layout, and every one that reads the final layout on release
1.2's. Release 1.2 is **not signed off** for the same single reason as
release 1.1, the command's top-layer item (`tool:` in `signoff/pending`).
The output-pad nets, whose pad inputs the sign-off antenna check skips for
want of gate area in the kit's LEF, are covered by the own check `make
check-pad-antenna` (worst 22.97 of 200 on both layouts).

## Targets and results

The table gives each target of the specification against what has been
measured. Testbench and layout figures come from run 21 and its sign-off run
(extracted parasitics), commit `2465530`, unless stated. Run 25 rebuilt
release 1.1 at commit `8a94a0b` and read the same figures, and release 1.2's
are the same except where section "Hand-off and release" says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles per event | at most 11 | 10 | testbench, `+test=workload` |
| Trigger capture to header write | at most 24 cycles | 20 | testbench, `+test=workload` |
| Starting core utilization | 52% | 52.1% (core 1,481.76 um, die 2,160 um) | `make check-layout` |
| Final core utilization | reported | 61.4% of the core in cells and macros, fill and decap left out | `make check-layout` |
| Placed instances | about 49,000 (corrected from 31,000, specification section 4) | 48,322 standard cells besides fill and decap, 6 macros (31,505 logic cells after synthesis, buffers and ties aside) | sign-off `size` |
| Core clock setup, slow corner | 8.51 ns period | met, +0.060 ns (`func`, `bist`) | sign-off `slack` |
| Hold, every corner | met | met: +0.069 ns fast, +0.134 ns typical, +0.236 ns slow; `shift` +0.072 ns fast | sign-off `slack` |
| Slew, load and fanout limits, SRAM pins included | met | met at every corner and mode | sign-off `electrical` |
| Reset recovery in `shift` | met | met (tester timing from the `clk` pin) | sign-off `slack` |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.447 ns slow, 1.615 ns typical, 1.212 ns fast | `make check-clock` |
| Clock skew | at most 0.6 ns | 0.355 ns slow, 0.256 ns typical, 0.278 ns fast | `make check-clock` |
| Clock-pin slew, typical corner | at most 150 ps | 99.8 ps | sign-off `clocks` |
| Port skew in `shift` | 3% of 50 ns | 0.836 ns (`spi_miso` register) | sign-off `clocks` |
| Global-route overflow | none | 0 | run 21 |
| Router violations | none | 0 | run 21, sign-off `routing` |
| Antennas | none | 0 nets over the ratio | sign-off `antenna` |
| Decap share of the empty sites | at least half | 67.6% | `make check-layout` |
| Spare groups within 250 um of every cell | yes | 49 groups, worst 156.7 um, all inputs tied | `make check-layout` |
| Power at the workload | (reported) | 31.8 mW, 13.5 mW of it in the clock network (typical corner, an estimate) | sign-off `power` |
| Static IR drop | at most 1.6% at the workload's power | 0.214% VDD, 0.207% VSS, fed at the ten core pads' straps | sign-off `ir` |
| DRC | clean | clean, density rules included | sign-off `drc` |
| LVS | clean | clean (macros, pads and bond pads as the kit's black boxes) | sign-off `lvs` |
| Scan chains | four, in placement order | 1,693, 1,693, 1,692, 1,693 flops, each starting on front-end flops; all four shift on the final netlist with `spi_cs_n` toggling and no SRAM enabled while `scan_en` is high | `make scan-shift` |
| Reset: no unknown control output | yes | control outputs at 0 during reset and never unknown in 800 samples after release, on the final netlist | `make reset-sim` |

## RTL freeze

The RTL was frozen at commit `0ce4b03`. At 52% starting utilization, with
the synthesized cells and scan flops (672,856 um2) and the six macros
(478,319 um2), the core is 1,481.76 um square and the die 2,160 um square
(4,665,600 um2). Two changes followed. With the run 13 review as its
reason (commit `ad7839e`), in test mode the SPI shifter's clear comes from
`rst_n` alone, a high `spi_cs_n` clearing it synchronously on `clk`, and
both ports of every SRAM are disabled while `scan_en` is high. With run 15's
sign-off setup report as its reason (commit `8184c55`), the image loads an
occupied flag with each row and the row units pick rows from these flags
(DR-61), at no cycle cost.

## Open items

What the sign-off runs of run 25 (release 1.1 and release 1.2) left open;
`signoff/pending` lists it with its figure and cause for each configuration.

- The top-layer item of `routing` counts the 55 port nets, whose pins are
  their bond pads on TopMetal2. That is the command not serving a padded
  chip; its pending row starts with `tool:`, and the layout check's
  `top_layer` item stands in: no signal or clock wire or via above Metal5
  (0 shapes on 47,690 routed nets of release 1.1 and 47,691 of release 1.2
  in run 25, and 3 shapes found on a damaged copy). The item was tried
  again in run 25 and still counts the port nets.

Margins that are small, though met: setup at the slow corner is +0.060 ns
on the image load path from the window's `drain_set` (the path that missed
by 0.188 ns before the post-route stage, and by 0.055 ns after the same
stage on run 18's route), and hold at the fast corner is +0.069 ns into an
SRAM data pin. The post-route stage routes the whole chip again, and its
setup figure moved by -0.08 to -0.18 ns from repair to the new route in
runs 20 to 22, so a rebuild that changes the route can miss again. Routing
only the changed nets does not help (run 24): it lost 128 ps on a net that
the held wires pushed from Metal5 to Metal3 (DR-80).

## Verification

The chip testbench (`tb/`, twelve runs, about 6 s of simulation in all)
checks every event against the reference model (`model/`). The `conflicts`
run covers the requests that meet (BIST against soft resets and counter
clears, BIST restarts, `rst_n` during BIST). The `bist_fault` run holds one
read bit of `u_lb_sram2` at 1 during the first BIST, through the macro's
simulation model (`tb/sram_fault_model.sv`, given to sign-off as the
macro's model), and checks that BIST reports that macro alone and then
passes clean. Coverage over all runs is 100% of lines and 98.9% of
branches. The mutant check catches 27 of 30 mutants over all modules and 18
of 20 in control logic (sign-off run of run 21). The survivors:

| Survivor | Reason |
|---|---|
| bit 19 of a status counter stuck at 0 | needs 2^19 counts, far beyond a short run |
| output nibble counter bit 1 inverted | a different encoding of the same 16-state count, so the lanes do not change |
| first stage of the core reset synchronizer stuck at 1 | release one cycle earlier, not visible at the pins |
| BIST start term of the failure registers stuck at 1 | it changes the failure registers only when `scan_en` rises while BIST is idle, which the interface forbids in operation |
| snapshot request flag without reset | it copies its synchronizer one cycle after reset, so only a snapshot in that first cycle differs, which no read can see |

The project's own checks each fail on their damaged input: the scan shift
simulation through all four chains, with `spi_cs_n` toggling and an
assertion that no SRAM is enabled while `scan_en` is high
(`tests/scan_shift`), the four-state reset simulation (`tests/reset_sim`),
the clock insertion and skew check (`tests/check_clock.tcl`), the layout
check of utilization, decap share, spare cells and the top layers
(`tests/check_layout.tcl`) and the floorplan and scan check, which also
requires every chain to start on front-end flops
(`tests/check_floorplan.tcl`). On run 21 all of them pass, the clock check's
skew included (run 15 missed it at 0.626 ns). The row unit mutant that
survived run 14 (`local_first[0]` stuck at 0) is caught by the `caps` run,
which now sends lone hits six columns apart. Static IR drop fed from the ten core supply
pads alone is judged by the sign-off run's own `ir` check, with
`[power] sources` in `signoff/nufenen.toml` at the strap of each pad (the pad
ring's own rail is not modelled; see the specification, section 10).
`runs/21_worst_paths.rst`, generated by `runs/worst_paths.py` from the
sign-off run's reports, gives the worst path of each mode, corner and
check.

## Hand-off and release

`make handoff` builds the views for chip integration into `build/handoff/`
from the database, GDS and constraints that the last sign-off run checked,
and stops when one of them differs from that run's record: the filled GDS
with seal ring, the LVS netlist with supplies and the simulation netlist, an
abstract LEF of the chip (59 pins on the 71 bond pads), a Liberty model of
the ports for each corner in `func`, the SPEF of each corner, the SDC of the
three modes, timing and IR reports, and the worst slack at each port group
for every mode and corner. For release 1.2 it adds the patched interface
specification and the table of mask layers that differ from release 1.1,
from a layer-by-layer XOR of the two GDS files, and compares the pad map of
both databases. The pad map is `doc/pad_map.rst`,
generated from the same database, and `doc/integration.rst` holds the
integration notes.

Release 1.2 is run 25, and `make handoff` builds its views; `make handoff
RELEASE=1.1` builds release 1.1's:

| | |
|---|---|
| Version | 1.2 (ECO 1 on release 1.1) |
| Change | a truncated event's header carries the pixel and strip counts of the event it stands for (interface specification, sections 4.3 and 5, patched in `eco/eco1`) |
| Commit of its figures | `8a94a0b` (`make signoff`); hand-off at `538de17`, whose changes are the hand-off's own scripts, tests and documents |
| Built by | fresh clone, empty `build/`, `make signoff NUM_CORES=8` once (3 h 23 min for both layouts, both sign-off runs and every own check), then `make handoff` (5 min 15 s, with the damaged cases of its reports) |
| Sign-off, release 1.1 | `SIGNOFF OPEN`, 28 passed, only `routing:top_layer` open |
| Sign-off, release 1.2 | `SIGNOFF OPEN`, 29 passed (`frozen` 10 of 10, `equiv` 6 of 6, `goals` 7 of 7), only `routing:top_layer` open |
| Nets routed again | 4, goal at most 4 (`net23641`, `spare_40_tie3_net`, `net17958`, `eco1_header_go_n`) |
| Cells added, removed, moved, resized | 0, 0, 0, 0, goal 0 |
| Spares used | 1 inverter (`spare_40_inv1`) |
| Setup against release 1.1 | slow +0.060549 ns in both (`func`, `bist`); typical +3.096228 against +3.096217; fast +3.358242 against +3.358245 (3 fs less); `shift` equal |
| Hold against release 1.1 | equal in every mode and corner: +0.236, +0.134, +0.069288 ns (`func`, `bist`), +0.264, +0.157, +0.072 ns (`shift`) |
| Mask layers changed | Metal1 (one polygon of 0.008 um2), Via1, Metal2, Via2, Metal3, Via3, Metal4, and the Metal2 to Metal4 fill; no base layer, Metal5 or TopMetal |
| Own checks | pass on both layouts: layout (with the used spare), clock, scan shift on the ECO netlist (98 spare flops outside the chains), reset, output-pad antennas, pad map equal to release 1.1's |
| Open | `routing:top_layer`, the command's (`tool:`); the post-route stage's reroute risk (DR-80, run 24) |

Release 1.1 is run 21:

| | |
|---|---|
| Version | 1.1 |
| Commit of its figures | `2465530` (flow, constraints, RTL and testbench as built); later commits change documents, the default of `ECO` (now 1, as built) and the post-route stage's key list (now with `flow/decap.tcl`, which makes a build of `2465530` redo that stage once on the same inputs) |
| Built by | `make signoff ECO=1`, then `make handoff`, in a fresh clone with an empty `build/`; see `runs/21_release.rst` for how its post-route stage and sign-off run were started again in that clone, 5 h 22 min from the clone to the end of the own checks |
| Signed off | no: `SIGNOFF OPEN`, 28 checks passed, every slack, electrical, DRC and LVS item met |
| Open | the `routing` top-layer item, the command's (`tool:`); the layout check's `top_layer` item stands in |
| Hand-off | GDS, LVS and simulation netlists, LEF, Liberty and SPEF for three corners, SDC of three modes, timing and IR reports, pad map (see `runs/21_release.rst`) |

Release 1.0 was run 15 (`runs/15_release.rst`, commit `cc7c9de`), which
missed setup, hold and the SRAM pin limits. Release 1.1 supersedes it.

| Run | Built by | Result |
|---|---|---|
| 17 | fresh clone of `5c98b9f`, `make signoff NUM_CORES=10`, 2 h 35 min | `SIGNOFF FAIL`, 25 passed: setup -0.277 ns, hold -0.015 ns, two clock pins at 170 ps, SRAM pins (`runs/17_closure.rst`) |
| 18 | run 17's placement, flow of `45dca88` from the clock tree on, `make signoff NUM_CORES=8` | `SIGNOFF FAIL`, 26 passed: setup -0.188 ns, hold -0.053 ns, SRAM pins (`runs/18_balance_groups.rst`) |
| 19 | run 17's route through the post-route stage of `40d7d17`, `make signoff ECO=1 NUM_CORES=7` | `SIGNOFF FAIL`, 25 passed: setup -1.013 ns, one antenna net, SRAM slew; hold, clocks, DRC and LVS clean (`runs/19_post_route_stage.rst`) |
| 20 | run 18's route through the post-route stage, four starts with the fixes of DR-70 to DR-74 | no sign-off run: the stage's own timing met setup (+0.009 ns) and hold, but 22 SRAM pins missed slew behind buffers sized without wire (`runs/20_post_route_fixes.rst`) |
| 21 | fresh clone, `make signoff ECO=1` | `SIGNOFF OPEN`, 28 passed: release 1.1 (`runs/21_release.rst`) |
| 22 | run 18's route through the post-route stage of `aae5a2f`, as in run 21 | no sign-off run (stopped for run 21's): the stage's own timing read setup -0.055 ns at slow, hold +0.068 ns, no slew or load miss |
| 23 | `make finish` and `make eco1` from `619cd83`, sign-off runs by hand | ECO 1 first made: release 1.1 `SIGNOFF OPEN`, release 1.2 `SIGNOFF FAIL` on the top-layer item before its pending row (`runs/23_eco1.rst`) |
| 24 | post-route stage with only the changed nets routed, on copies of the first route | no sign-off run: converged on the second attempt with 587 nets, but slow setup fell 128 ps from the repaired figure (`runs/24_incremental_post_route.rst`) |
| 25 | fresh clone of `8a94a0b`, `make signoff`, then `make handoff` | release 1.2: both `SIGNOFF OPEN` (28 and 29 passed), only the top-layer item (`runs/25_release_1_2.rst`) |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages; a stage reruns when the content of its inputs changes; `eco` is the post-route stage, on unless `ECO=0`; `finish` ends with `nufenen.gds`, seal ring and fill included |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, keep-out, pad-side, scan-flop and scan-chain targets, and the same check on a damaged database, which must fail |
| `make signoff` | the whole flow to GDS, `signoff run --record`, every own check (`make own-checks`), then ECO 1 and its sign-off and own checks |
| `make own-checks` | layout, clock, scan shift and reset checks, each with its damaged run |
| `make picture` | the routed chip for `runs/` |
| `make handoff` | the hand-off views in `build/handoff/` from the database that the last sign-off run checked: GDS, LVS and simulation netlists, abstract LEF, Liberty models per corner, SPEF, SDC, timing and IR reports, pad map |
| `make pad-map` | the pad map `doc/pad_map.rst` and `doc/pad_ring.png` from the same database |
| `make eco1` | ECO 1 on release 1.1's final database: patched sources and their synthesis, the connection edit, the route of the changed nets alone and its check, the final report and GDS |
| `make eco1-signoff` | release 1.2's sign-off run (`signoff/nufenen_eco1.toml`) and the own checks on its layout; `make signoff` runs it after release 1.1's |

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
