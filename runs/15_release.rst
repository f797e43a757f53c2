.. =============================================================================
.. 15_release.rst : run 15, release build from a clean clone
.. =============================================================================

==============================================
Run 15: release build from a clean clone
==============================================

Run 15 is the release build. It was made from a fresh clone of commit
``cc7c9de`` with an empty build folder, by ``make signoff NUM_CORES=14``
(the flow from synthesis to the filled GDS, ``signoff run --record`` and
every own check) followed by ``make handoff``. The post-route repair stage is
off (``ECO=0``, the default), so the routed database goes to fill as it is.
It carries the fixes below, each judged on run 14's databases before the
build. A first start, from commit ``e4b99ed``, was stopped at global route
(see the last section). The flow reached the filled GDS in 63 minutes
(synthesis 03:53, GDS 04:56), and sign-off, the own checks and the hand-off
followed. ``make signoff`` took 1 h 53 min and failed, as it must while
items are open. The first ``make handoff`` stopped at the timing reports
(its re-report of one ``shift`` path read the constraints before the
parasitics, so the mean arrival was not measured); after that fix (commit
``74dc517``) a second ``make handoff`` in the same clone wrote every view in
2 minutes.

Changes from run 14
===================

Shift constraints. ``shift.sdc`` launched the tester's inputs at the ideal
clock edge while the SPI registers sit 3.45 ns down the tree, so run 14
missed hold at ``spi_mosi`` by 1.97 ns at the slow corner. The tester's
edges are now taken at the mean clock arrival (``at_mean_arrival`` of the
sign-off command's SDC helper). Timed that way on run 14's layout, with its
sign-off parasitics, shift hold read::

   slow  MEAN 2.5035  worst slack min -0.16   (u_core_cfg.u_sync.q[0]/SCD)
   typ   MEAN 1.6311  worst slack min -0.09
   fast  MEAN 1.1249  worst slack min -0.06

Flow constraints. With ``test_mode`` free, the scan inputs' ``clk_fe``
budget was timed into the front-end flops' ``clk_core`` branch against the
8.51 ns crossing bound, through the hold delay chains at the slow corner:
-4.5 ns at global route in run 14, which repair chased while the image paths
went untouched (DR-52). Setup from the scan inputs into ``clk_core`` is now
cut in the flow constraints only. Repair at global route then worked on all
816 real endpoints of run 14's routes (it had covered half) and reached
-0.75 ns.

Slew limit in the flow. Run 14's image-to-row-unit paths ran through a
``nand4_1`` and a ``nand3_1`` that global route estimated at 1.97 and 1.72 ns
of slew (130 fF) and detailed routing left at 3.03 ns (224 fF), so sign-off
found -2.22 ns there (DR-53). The flow constraints now hold every net to
1.0 ns. On run 14's global routes the ``nand4_1`` then read 0.37 ns behind
three new buffers.

Scan clock taps. In shift the front-end and SPI trees hang below their test
clock multiplexers, and the spi registers arrived 1.17 ns after the core
mean (DR-55). After the balance, ``flow/clock_mux_tap.tcl`` moves each
multiplexer's ``clk`` input up the core tree by the domain's excess. A
review of that change (DR-57 to DR-60) restricted the taps to ``sg13g2_buf_8``
and ``sg13g2_buf_16`` tree buffers with fewer than eight loads. A clock
buffer that drives leaf buffers and registers together now also moves to the
centre of its loads (DR-56).

Repair at global route: setup margin 0.2 ns over every violating endpoint,
hold margin 0.1 ns, the worst endpoints printed after repair.

Pad straps. The straps of ``flow/pad_straps.tcl`` now merge with, or keep
the spacing to, metal of their own net and place a TopVia2 cut only where
none lies within the cut spacing. On crops of run 14's north and south bands
the kit's metal and top-via rules gave 0 markers, against TM1.b 4, TV2.a 8
and TV2.b 8 before.

Fill. ``flow/gds_finish.py`` kept metal fill out of every block, so the pad
ring and the area over the SRAMs got none, and its 2 x 5 um bars found no
room between the core's routed wires. Fill now goes around the pad cells'
shapes, over the SRAMs above their own metal layers (Metal5 and the top
metals), and as small pieces between routed wires. On run 14's GDS the
kit's density deck passed every rule: Metal2 43.8% over the die (27.1%
before), worst 800 um window 29.6% (14.9%).

Testbench. The ``caps`` run sends hits at columns 40 and 46 alone in an even
and an odd row, which kills row unit 0's ``local_first[0]`` mutant.

Clock tree and taps
===================

The 64 clock gates got 512 copies, the balance came out close to run 14's,
and the taps then moved both scan clock multiplexers up the core tree::

   [INFO FLW-0942] delay cells added: 504; latency 2.737 to 2.947 ns
   [INFO FLW-0946] u_core.u_fe_clk_mux.u_cell: domain 1.027 ns after the core mean, tap moved from 2.255 to 1.201 ns on clknet_2_2_0_clk_core
   [INFO FLW-0946] u_core.u_spi_clk_mux.u_cell: domain 1.008 ns after the core mean, tap moved from 2.299 to 1.248 ns on clknet_2_2_0_clk_core
   [INFO FLW-0947] shift: core registers 2.737 to 2.982 ns, mean 2.820 ns
   [INFO FLW-0947] u_core.u_spi_clk_mux.u_cell: 373 registers, shift arrival 2.607 to 3.955 ns, mean 2.843 ns

With the front-end flops now as early as the core in shift, the input hold
chains of ``hold_inputs.tcl`` took 13 cells. At sign-off the ``spi_miso``
register sits 0.903 ns from the mean arrival in ``shift`` at the slow corner
(run 14: 1.62 ns, limit 1.5 ns), and the worst clock-pin slew is 120.3 ps
(run 14: 177.8 ps).

Global route and repair
=======================

Global routing ended without overflow at 22.55%. The repair session on the
global routes read::

   [INFO FLW-0960] before repair    setup -0.758 ns, hold -0.327 ns, slew misses 166, cap misses 8
   [INFO FLW-0960] after design     setup -3.000 ns, hold -0.327 ns, slew misses 99, cap misses 6
   [INFO FLW-0960] after setup      setup -0.478 ns, hold -0.327 ns, slew misses 45, cap misses 6
   [INFO FLW-0960] after hold       setup -0.478 ns, hold 0.034 ns, slew misses 46, cap misses 6

Its worst endpoints after repair were row-unit registers (-0.39 ns at
``g_unit[0].head_width[0]``) and the output lanes, whose -0.48 ns is the
flow's view of ``clk_out`` with both corners loaded. A trial build from the
same inputs, stopped at global route, had given exactly these figures, and
its repair session rerun with 100 passes in place of 8, and again with
buffer removal allowed, ended on the same figures, so the pass limit is not
what stops it.

Detailed routing converged in five rounds (23,518, 8,674, 8,268, 476, 5, 0
violations, 33 minutes at 14 threads with both antenna rounds), and two
antenna rounds (42, then 3 nets) left 0.

Sign-off
========

``signoff run --record`` ended::

   SIGNOFF FAIL nufenen (not signed off): 22 passed; failed: drc, slack, clocks, sdc; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC and clocks failed only on run 14's pending rows, under which nothing
fails any more. The lock check had no reference copy beside the clone, so
it did not apply. The table below gives each class before and after.

===========================  ====================================  ====================================
Class                        Run 14                                Run 15
===========================  ====================================  ====================================
Setup, slow                  -2.22 ns, 485 endpoints               -1.758 ns, 316 endpoints
Hold, ``func`` and ``bist``  -0.156 ns (slow), 6 endpoints (fast)  -0.045 ns, 1 endpoint (fast)
Hold, ``shift``              -1.97 ns, 62 endpoints                met, +0.067 ns (fast)
Recovery, ``shift``          met                                   -0.148 ns, 24 endpoints
Slew, slow                   18 pins, worst 3.04 ns                11 SRAM pins, worst 0.842 ns (0.595)
Capacitance, slow            6 pins, 320.8 fF                      2 SRAM pins, 68.5 fF (64)
Clock-pin slew, typical      177.8 ps                              120.3 ps
Port skew, ``shift``         1.62 ns                               0.903 ns
DRC                          39 markers (19 density, 20 straps)    0
Routing, antenna, LVS        clean                                 clean
IR drop, VDD / VSS           0.228% / 0.215%                       0.252% / 0.200%
Power (typical, estimate)    31.58 mW, clock 13.34 mW              31.38 mW, clock 13.12 mW
Placed standard cells        49,136                                48,474
Skew, own check (slow)       0.744 ns                              0.626 ns
===========================  ====================================  ====================================

Timing summary of the sign-off run (worst slack in ns; the worst path of
each mode, corner and check is in ``15_worst_paths.rst``):

=======  =====================  ==========  ==========
Mode     Corner                 Setup       Hold
=======  =====================  ==========  ==========
func     slow 1.08 V 125 C      -1.758      +0.136
func     typical 1.20 V 25 C    +2.301      +0.010
func     fast 1.32 V -40 C      +3.277      -0.045
shift    slow 1.08 V 125 C      -0.148      +0.209
shift    typical 1.20 V 25 C    +3.340      +0.123
shift    fast 1.32 V -40 C      +5.319      +0.067
bist     as ``func``
=======  =====================  ==========  ==========

The ``shift`` setup figure at the slow corner is the recovery check of the
reset bound. The static IR drop at the workload's power, fed at the ten
core pads' straps, peaks at 3.02 mV (0.252%, about 0.32% at 1.25 times the
power) on VDD at
``clkbuf_4_11__f_clk_core_regs`` (1,347.6, 1,145.9 um) and 2.39 mV (0.200%)
on VSS.

The worst setup path runs from ``u_image.g_row[2].bits[39]`` to
``g_unit[0].next_bits[33]``: a ``nor4_2`` that reduces part of an image row
drives 90 fF at 1.2 ns of slew, and the capture clock behind the fetch gate
copy arrives 0.34 ns before the launch. This is the third attempt on the
class (run 13: -5.43 ns, run 14: -2.22 ns), and each cut the miss by removing
a flow cause. What is left is the path itself, so the class stays in the
pending list with this figure until the row unit's prefetch gets a pipeline
stage.

The ``sdc`` check failed ``input_delay/shift`` and ``output_delay/shift``:
the port entries for the tester in ``nufenen.toml`` were judged against the
pin edge, where budgets taken at the mean arrival read [2.358, 12.36] ns.
Those entries now name the mean arrival (commit after ``cc7c9de``), and
``signoff run --only sdc`` on run 15's layout with that configuration
passed 34 of 34 items.

Own checks
==========

Every own check ran after the sign-off run. All passed except the clock
check's skew at the slow corner::

   PASS  utilization      52.40% starting, target 52% (cells 672217 um2, macros 478319 um2, core 2195613 um2)
   PASS  decap_share      67.3% of 448299 empty sites hold decap, at least 50% (fill 41779, no cell 104805)
   PASS  spare_distance   worst 156.7 um, at most 250 um, over 47499 cells (_44344_ at 557.3, 780.6)
   PASS  top_layer        0 wire or via shapes above Metal5 on 0 of 47936 routed signal and clock nets
   PASS  slow_1p08V_125C insertion 2.631 ns at u_core.u_engine.u_image.g_row[14].bits[71]$_DFF_PN0_/CLK, limit 3.5 ns
   FAIL  slow_1p08V_125C skew   0.626 ns over 5904 flops and macros, limit 0.6 ns
   PASS  typ_1p20V_25C skew     0.384 ns over 5904 flops and macros, limit 0.6 ns
   PASS  fast_1p32V_m40C skew   0.297 ns over 5904 flops and macros, limit 0.6 ns
   PASS  chain 0  fe_data[0] to out_data[0]  1689 cycles  1753 bits compared
   PASS  known_outputs      no X or Z in 800 samples from 0 cycles after release

Each check's damaged run failed as it must (floorplan, layout, clock, scan
shift and reset).

First start
===========

The build was first started from commit ``e4b99ed``, whose flow constraints
bounded core-to-fe and core-to-spi paths with ``set_max_delay -to
[all_registers -clock clk_spi]``. The register lists came back empty when
the floorplan read the constraints, so the constraint was written as
``-from clk_core`` alone, and at global route the output lanes read::

   out_data[1] (output)                    0.01    4.93   -4.92 (VIOLATED)

The build was stopped there, the two lines were taken out (commit
``cc7c9de``), and the release was started again from a fresh clone.

Not run or not checked
======================

The post-route repair stage (``ECO=1``) was not part of the release. Fill
keeps 0.5 um from routed wires on Metal2 to Metal5 and is not in the
extraction, so its coupling is not in these figures. The clock balance ran
on placement estimates only.
