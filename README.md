# Nufenen-L1DC

Nufenen-L1DC is a triggered pixel-strip readout compressor, built as a
standalone IHP SG13G2 chip. It sits beside a pixel and strip front-end pair,
keeps every 25 ns crossing for the 12.5 us trigger latency in a SEC-DED
protected latency buffer of four 512x32 SRAMs, and on each L1 trigger
clusters the triggered crossing and its two neighbours into an event that
leaves on four output lanes through a derandomizer of two more SRAMs. The
core runs at 117.5 MHz inside a 71-pad ring, configured over SPI, with memory
BIST and full scan.

![Routed chip, run 18](runs/nufenen_routed.png)

**Release 1.0** is run 15 (`runs/15_release.rst`), whose hand-off views are
the current ones. The chip is **not signed off**. Runs 17 to 19 followed it
and were not handed off. Run 18 is the flow of the current commits (post-route
stage off). Its sign-off run ended `SIGNOFF FAIL` with 26 checks passed: DRC
on the filled GDS with seal ring, LVS, antennas, routing (no marker, no
short, no open), clocks, IR, power, the gate-level simulations and
equivalence have nothing left that fails, and every own check passes, the
clock skew included (0.359 ns at the slow corner). What still misses is
setup at the slow corner (-0.188 ns on 7 endpoints, the image load path),
hold into one SRAM data pin (-0.053 ns at the fast corner, 7 to 29 ps at
the other corners, and up to 40 ps on four scan paths in `shift`), and the
slew and load limits of eight SRAM pins. Run 19 took run 17's route through
the post-route stage, which met hold, clocks and the SRAM loads with a clean
route but lost setup (-1.013 ns) behind buffers that its design repair
added. Each open item is listed below and, with
its figure and cause, in `signoff/pending`.

## Targets and results

The table gives each target of the specification against what has been
measured. Testbench and layout figures come from run 18 and its sign-off run
(extracted parasitics), on the RTL of commit `8184c55` and the flow of commit
`45dca88`, unless stated.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles per event | at most 11 | 10 | testbench, `+test=workload` |
| Trigger capture to header write | at most 24 cycles | 20 | testbench, `+test=workload` |
| Starting core utilization | 52% | 52.1% (core 1,481.76 um, die 2,160 um) | `make check-layout` |
| Final core utilization | reported | 61.3% of the core in cells and macros, fill and decap left out | sign-off `placement` |
| Placed instances | about 49,000 (corrected from 31,000, specification section 4) | 48,069 standard cells besides fill, decap and pads, 6 macros | sign-off `size` |
| Core clock setup, slow corner | 8.51 ns period | -0.188 ns, 7 of 14,730 endpoints miss (`func`, `bist`) | sign-off `slack` |
| Hold, every corner | met | -0.053 ns at one SRAM data pin (5 endpoints, `func`, `bist`, fast), -0.029 ns typical, -0.007 ns slow; `shift` -0.040 ns on 4 scan paths (fast) | sign-off `slack` |
| Reset recovery in `shift` | met | met (tester timing from the `clk` pin) | sign-off `slack` |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.459 ns slow, 1.629 ns typical, 1.221 ns fast | `make check-clock` |
| Clock skew | at most 0.6 ns | 0.359 ns slow, 0.272 ns typical, 0.290 ns fast | `make check-clock` |
| Clock-pin slew, typical corner | at most 150 ps | 97.4 ps | sign-off `clocks` |
| Port skew in `shift` | 3% of 50 ns | 0.822 ns (`spi_miso` register) | sign-off `clocks` |
| Global-route overflow | none | 0 (21.5% average use) | run 18 |
| Router violations | none | 0 | run 18, sign-off `routing` |
| Antennas | none | 0 nets over the ratio | sign-off `antenna` |
| Decap share of the empty sites | at least half | 67.7% | `make check-layout` |
| Spare groups within 250 um of every cell | yes | 49 groups, worst 156.7 um, all inputs tied | `make check-layout` |
| Power at the workload | (reported) | 31.8 mW, 13.5 mW of it in the clock network (typical corner, an estimate) | sign-off `power` |
| Static IR drop | at most 1.6% at the workload's power | 0.216% VDD, 0.209% VSS, fed at the ten core pads' straps | sign-off `ir` |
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

What the sign-off run of run 18 failed, by class; `signoff/pending` lists
each item with its figure and cause.

- Setup: 7 endpoints miss at the slow corner in `func` and `bist`, worst
  -0.188 ns (run 15: -1.758 ns on 316, run 17: -0.277 ns on 101), on the
  image load path from the window's `drain_set` through the region decode
  and single-drive buffers of placement repair. The row units' prefetch,
  which held every miss of run 15, no longer appears. Repair on global
  routes did not reach its 0.4 ns margin, and the path lost 0.34 ns from
  global route to extraction in run 17.
- Hold: the derandomizer's write data into `A_DIN[4]` of `u_dr_sram0`
  misses by 0.053 ns at the fast corner (5 endpoints), 0.029 ns at typical
  and 0.007 ns at slow, and four scan paths into the derandomizer miss by up
  to 0.040 ns in `shift` at the fast corner. They were met with 0.1 ns of
  margin on the global routes, and no repair ran on the extracted routes.
- Electrical: six SRAM input pins are over their slew limit at the slow
  corner (worst `A_ADDR[1]` of `u_lb_sram3`, 0.838 ns against 0.595 ns) and
  two read-data outputs over their 64 fF load (`A_DOUT[9]` of `u_lb_sram1`,
  81.9 fF), even with 30% slew and 25% capacitance margin on global routes.
- Post-route repair: `flow/eco.tcl` (`ECO=1`) repairs on the extracted
  routes in all three modes, removes every wire and routes again. Two faults
  were found and fixed: it extracted before writing its database, which
  dropped the router's minimum-area patches (run 16's 53,558 DRC markers,
  DR-67), and it timed both corners on nominal capacitance (DR-68). On run
  17's route (run 19, `runs/19_post_route_stage.rst`) it met hold, the clock
  pins and the SRAM loads with a clean route, but setup fell to -1.013 ns
  on 539 endpoints behind buffers that its design repair inserted for 14
  fanout misses that exist only when antenna diodes count as loads, which
  sign-off does not count (DR-70), and one net broke the antenna ratio. It stays off by default.
- The top-layer item of `routing` counts the 55 port nets, whose pins are
  their bond pads on TopMetal2. That is the command not serving a padded
  chip; its pending row starts with `tool:`, and the layout check's
  `top_layer` item stands in: no signal or clock wire or via above Metal5
  (0 shapes on 47,450 routed nets in run 18, and it fails on a damaged copy).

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
of 20 in control logic (sign-off run of run 18). The survivors:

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
(`tests/check_floorplan.tcl`). On run 18 all of them pass, the clock check's
skew included (run 15 missed it at 0.626 ns). The row unit mutant that
survived run 14 (`local_first[0]` stuck at 0) is caught by the `caps` run,
which now sends lone hits six columns apart. Static IR drop fed from the ten core supply
pads alone is judged by the sign-off run's own `ir` check, with
`[power] sources` in `signoff/nufenen.toml` at the strap of each pad (the pad
ring's own rail is not modelled; see the specification, section 10).
`runs/18_worst_paths.rst`, generated by `runs/worst_paths.py` from the
sign-off run's reports, gives the worst path of each mode, corner and
check.

## Hand-off and release

`make handoff` builds the views for chip integration into `build/handoff/`
from the database, GDS and constraints that the last sign-off run checked,
and stops when one of them differs from that run's record: the filled GDS
with seal ring, the LVS netlist with supplies and the simulation netlist, an
abstract LEF of the chip (59 pins on the 71 bond pads), a Liberty model of
the ports for each corner in `func`, the SPEF of each corner, the SDC of the
three modes, and timing and IR reports. The pad map is `doc/pad_map.rst`,
generated from the same database, and `doc/integration.rst` holds the
integration notes.

Release 1.0 is run 15:

| | |
|---|---|
| Version | 1.0 |
| Commit of its figures | `cc7c9de` (flow, constraints, RTL and testbench as built) |
| Built by | `make signoff NUM_CORES=14`, then `make handoff`, from a fresh clone with an empty `build/`; `make signoff` took 1 h 53 min (flow to the filled GDS 63 min), the hand-off 2 min |
| Signed off | no: `SIGNOFF FAIL`, 22 checks passed |
| Open | setup (slow), one hold pin (fast), the reset bound in `shift`, SRAM pin slew and load, slow-corner skew in the own clock check; the `routing` top-layer item is the command's (`tool:`) |
| Hand-off | GDS, LVS and simulation netlists, LEF, Liberty and SPEF for three corners, SDC of three modes, timing and IR reports, pad map; the first `make handoff` stopped at the timing reports, and the views come from a second one after the fix of commit `74dc517` |

Later commits change the RTL (row occupied flags), the constraints (tester
timing in `shift`), the flow (clock tree, repair margins, post-route stage)
and the sign-off configuration. They were built as runs 17 to 19, which
were not handed off, so the hand-off views above still describe release
1.0.

| Run | Built by | Result |
|---|---|---|
| 17 | fresh clone of `5c98b9f`, `make signoff NUM_CORES=10`, 2 h 35 min | `SIGNOFF FAIL`, 25 passed: setup -0.277 ns, hold -0.015 ns, two clock pins at 170 ps, SRAM pins (`runs/17_closure.rst`) |
| 18 | run 17's placement, flow of `45dca88` from the clock tree on, `make signoff NUM_CORES=8` | `SIGNOFF FAIL`, 26 passed: the figures above (`runs/18_balance_groups.rst`) |
| 19 | run 17's route through the post-route stage of `40d7d17`, `make signoff ECO=1 NUM_CORES=7` | `SIGNOFF FAIL`, 25 passed: setup -1.013 ns, one antenna net, SRAM slew; hold, clocks, DRC and LVS clean (`runs/19_post_route_stage.rst`) |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages; a stage reruns when the content of its inputs changes; `eco` is the post-route repair stage, off unless `ECO=1`; `finish` ends with `nufenen.gds`, seal ring and fill included |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, keep-out, pad-side, scan-flop and scan-chain targets, and the same check on a damaged database, which must fail |
| `make signoff` | the whole flow to GDS, `signoff run --record`, then every own check (`make own-checks`) |
| `make own-checks` | layout, clock, scan shift and reset checks, each with its damaged run |
| `make picture` | the routed chip for `runs/` |
| `make handoff` | the hand-off views in `build/handoff/` from the database that the last sign-off run checked: GDS, LVS and simulation netlists, abstract LEF, Liberty models per corner, SPEF, SDC, timing and IR reports, pad map |
| `make pad-map` | the pad map `doc/pad_map.rst` and `doc/pad_ring.png` from the same database |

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
