# Nufenen-L1DC

Nufenen-L1DC is a triggered pixel-strip readout compressor, built as a
standalone IHP SG13G2 chip. It sits beside a pixel and strip front-end pair,
keeps every 25 ns crossing for the 12.5 us trigger latency in a SEC-DED
protected latency buffer of four 512x32 SRAMs, and on each L1 trigger
clusters the triggered crossing and its two neighbours into an event that
leaves on four output lanes through a derandomizer of two more SRAMs. The
core runs at 117.5 MHz inside a 71-pad ring, configured over SPI, with memory
BIST and full scan.

![Routed chip, run 14](runs/nufenen_routed.png)

The chip is **not signed off**. Run 14 (flow of commit `09fb57b`) is the
first layout whose detailed route converged (0 violations), and its whole
sign-off run ended `SIGNOFF FAIL` with 22 checks passed: routing, antenna,
DRC, LVS, slack and electrical failed, and clocks is open. Routing, antenna
and LVS failed only on rows of run 13's pending list under which nothing
fails any more and, for routing, on the top-layer item of the 55 bond pads:
the route has no marker, no net breaks an antenna rule and the layout
matches its netlist. IR, power, the gate-level simulations and equivalence
pass. Setup at the slow corner misses
on 485 endpoints (worst -2.22 ns, image into the row units), hold misses at
the SPI input in `shift`, and the metal fill leaves density windows under
the kit's minimum. What fails, by class, is listed under open items and,
item by item, in `signoff/pending`.

## Targets and results

The table gives each target of the specification against what has been
measured. Testbench figures come from the RTL of commit `ad7839e`. Layout
figures come from run 14 and its sign-off run (extracted parasitics) unless
stated; the run record is `runs/14_closure.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles per event | at most 11 | 10 | testbench, `+test=workload` |
| Trigger capture to header write | at most 24 cycles | 20 | testbench, `+test=workload` |
| Starting core utilization | 52% | 52.4% (core 1,481.76 um, die 2,160 um) | `make check-layout` |
| Final core utilization | reported | 62.66% of the core in cells and macros, fill and decap left out | `make check-layout` |
| Placed instances | about 49,000 (corrected from 31,000, specification section 4) | 49,136 standard cells besides fill, decap and pads, 6 macros | run 14, `runs/cell_count.tcl` |
| Core clock setup, slow corner | 8.51 ns period | -2.22 ns, 485 of 14,621 endpoints miss (`func`) | sign-off run 14 |
| Hold, every corner | met | -0.156 ns at one scan data pin (`func`, slow); -1.97 ns at `spi_mosi` (`shift`, slow, 62 endpoints) | sign-off run 14 |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.741 ns slow, 1.793 ns typical, 1.273 ns fast | `make check-clock`, run 14 |
| Clock skew | at most 0.6 ns | 0.744 ns slow, 0.458 ns typical, 0.323 ns fast | `make check-clock`, run 14 |
| Clock-pin slew, typical corner | at most 150 ps | 177.8 ps at one SPI register, every other pin within | sign-off `clocks` |
| Global-route overflow | none | 0 (23.3% average use) | run 14 |
| Router violations | none | 0 | run 14, sign-off `routing` |
| Antennas | none | 0 nets over the ratio | sign-off `antenna` |
| Decap share of the empty sites | at least half | 66.3% | `make check-layout` |
| Spare groups within 250 um of every cell | yes | 49 groups, worst 156.1 um, all inputs tied | `make check-layout` |
| Power at the workload | (reported) | 31.6 mW, 13.3 mW of it in the clock network (run 13: 52.3 and 33.9 mW) | sign-off `power` |
| Static IR drop | at most 1.6% at the workload's power | 0.23% VDD, 0.21% VSS, fed at the ten core pads' straps | sign-off `ir` |
| DRC | clean | density of Metal2 over the die and in 18 windows of Metal2 to Metal5 under the kit's minimum; 20 TopMetal1 and TopVia2 markers where the north and south pad straps cross the core ring | sign-off `drc` |
| LVS | clean | clean (macros, pads and bond pads as the kit's black boxes) | sign-off `lvs` |
| Scan chains | four, in placement order | 1,689, 1,689, 1,689, 1,688 flops, each starting on front-end flops; all four shift on the final netlist with `spi_cs_n` toggling and no SRAM enabled while `scan_en` is high | `make scan-shift` |
| Reset: no unknown control output | yes | passes on the final netlist | `make reset-sim` |

## RTL freeze

The RTL was frozen at commit `0ce4b03`. At 52% starting utilization, with
the synthesized cells and scan flops (672,856 um2) and the six macros
(478,319 um2), the core is 1,481.76 um square and the die 2,160 um square
(4,665,600 um2). One change followed, with the run 13 review as its reason
(commit `ad7839e`): in test mode the SPI shifter's clear comes from `rst_n`
alone, a high `spi_cs_n` clearing it synchronously on `clk`, and both ports
of every SRAM are disabled while `scan_en` is high.

## Open items

What the sign-off run of run 14 failed, by class; `signoff/pending` lists
each item with its figure and cause.

- Setup: 485 endpoints miss at the slow corner in `func` and `bist`, worst
  -2.22 ns, on paths from the image into the row units through single-drive
  gates on long routes (a `nand3_1` at 3.03 ns of slew); 18 pins are over
  their slew limit and 6 over their capacitance limit on the same nets. The
  merged flow constraints hide these paths behind the scan-input crossing
  bound (-4.5 ns there, an artifact of the front-end flops also taking
  `clk_core`), so the repair after global routing did not reach them.
- Hold: in `shift` the SPI inputs miss by up to 1.97 ns (62 endpoints),
  because sign-off times port paths from the mean clock arrival and the SPI
  tree runs 1.6 ns later; one scan data pin misses by 0.156 ns in `func`.
- Post-route repair: `flow/eco.tcl` repairs in all three modes at once, but
  routing only the changed nets failed (the router took every net's guide
  over the old wires), so run 14 was signed off without it (`ECO=0`). The
  stage now removes every wire and routes the chip again from the updated
  global routes; that version has not yet run to the end.
- Clocks: routed skew 0.744 ns at the slow corner against 0.6 ns (0.458 ns
  typical, 0.323 ns fast), where the balance on placement estimates gave
  0.215 ns; the balance still has to be redone on the extracted routes
  (DR-26). One SPI register's clock pin reaches 177.8 ps against 150 ps at
  the typical corner, and `spi_miso`'s register sits 1.62 ns from the mean
  clock arrival in `shift` (limit 1.5 ns).
- DRC: the tiled metal fill leaves Metal2 at 27.1% over the die (35% asked) and 18 windows of Metal2 to Metal5 under 25%, and the north and south pad straps give 20 TopMetal1 spacing and TopVia2 markers where they cross the core ring: the strap script keeps clear of other nets' shapes only, so a VSS strap stands 1.18 um from a core stripe of its own net and some strap vias lie over the stripes' own via arrays.
- The top-layer item of `routing` counts the 55 port nets, whose pins are
  their bond pads on TopMetal2. That is the command not serving a padded
  chip; its pending row starts with `tool:`, and the layout check's
  `top_layer` item stands in: no signal or clock wire or via above Metal5
  (0 shapes on 48,541 routed nets, and it fails on a damaged copy).

## Verification

The chip testbench (`tb/`, twelve runs, about 6 s of simulation in all)
checks every event against the reference model (`model/`). The `conflicts`
run covers the requests that meet (BIST against soft resets and counter
clears, BIST restarts, `rst_n` during BIST). The `bist_fault` run holds one
read bit of `u_lb_sram2` at 1 during the first BIST, through the macro's
simulation model (`tb/sram_fault_model.sv`, given to sign-off as the
macro's model), and checks that BIST reports that macro alone and then
passes clean. Coverage over all runs is 100% of lines and 98.9% of
branches. The mutant check catches 26 of 30 mutants over all modules and 18
of 20 in control logic (sign-off run of run 14). The survivors:

| Survivor | Reason |
|---|---|
| bit 19 of a status counter stuck at 0 | needs 2^19 counts, far beyond a short run |
| output nibble counter bit 1 inverted | a different encoding of the same 16-state count, so the lanes do not change |
| first stage of the core reset synchronizer stuck at 1 | release one cycle earlier, not visible at the pins |
| row unit 0's `local_first[0]` stuck at 0 | drawn for the first time in this run; no run has been written for it yet |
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
(`tests/check_floorplan.tcl`). On run 14 all of them pass except the clock
check's skew at the slow corner. Static IR drop fed from the ten core supply
pads alone is judged by the sign-off run's own `ir` check, with
`[power] sources` in `signoff/nufenen.toml` at the strap of each pad (the pad
ring's own rail is not modelled; see the specification, section 10).
`runs/14_worst_paths.rst`, generated by `runs/worst_paths.py` from the
sign-off run's reports, gives the worst path of each mode, corner and
check.

## Hand-off and release

`make handoff` builds the views for chip integration into `build/handoff/`
from the database, GDS and constraints that the last sign-off run checked,
and stops when one of them differs from that run's record: the filled GDS
with seal ring, the LVS netlist with supplies and the simulation netlist, an
abstract LEF of the chip (59 pins on the 71 bond pads), a Liberty model of
the ports for each corner in `func`, the SPEF of each corner, the SDC of the
three modes, and timing and IR reports. It ran on run 14's sign-off run.
The pad map is `doc/pad_map.rst`, generated from the same database, and
`doc/integration.rst` holds the integration notes. Release 1.0 has not been
made: it needs the chip signed off, or its misses settled, and a whole
`make signoff` from a fresh clone, whose figures the README then carries.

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
