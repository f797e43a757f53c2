===================================================
Run 13: balanced tree, input hold and a first GDS
===================================================

Run 13 starts from run 12's placement (the placement stage and everything
before it are unchanged) and rebuilds the clock tree, the hold delay on the
input paths, global routing with more Metal2 headroom, a time-boxed detailed
route, the GDS and the first whole sign-off run.

Clock tree
==========

The balance of run 12 put a delay cell in front of each early leaf net's
driver without looking below it, so it also delayed the subtrees under that
driver: that was the late tail of DR-26. Trials on run 12's tree with the
delay cells taken out (placement parasitics, slow corner, ``func.sdc``):

=============================================  =========  ========  ===========
Trial                                          Insertion  Skew      Delay cells
=============================================  =========  ========  ===========
run 12 as built                                3.725 ns   1.521 ns  2,725
delay cells removed                            3.299 ns   1.453 ns  0
and a ``buf_16`` beside the ``clk`` pad        3.165 ns   1.453 ns  0
and wire repair at 400 um                      3.374 ns   1.560 ns  0
each sink to the latest, at its own pins       3.213 ns   1.492 ns  7,805
subtrees to the latest (kept)                  3.202 ns   0.375 ns  1,653
=============================================  =========  ========  ===========

The pad buffer cut the root's input slew from 0.75 ns to 0.06 ns. Wire
repair at 400 um only added buffer delay and was dropped. A first version that
balanced every sink at its own pins, finding them by pattern, took 7,805
cells and left about 2,000 registers early; the cause was not traced and
the version was dropped. The subtree balance, which finds its pins by exact
name, reached 0.375 ns with 1,653 cells. In the flow, after the tree and its
repair (placement parasitics):

================  =========  ========
Corner            Insertion  Skew
================  =========  ========
slow 1.08 V 125C  3.219 ns   0.410 ns
typ 1.20 V 25C    2.386 ns   0.368 ns
fast 1.32 V -40C  1.946 ns   0.447 ns
================  =========  ========

with 1,519 delay cells in three rounds (681, 524, 314) and the macros'
twelve clock pins within 0.091 ns of each other at the slow corner. Repair
after the tree then met setup in the flow's two-corner view except the
output lanes (-0.442 ns, the known mixing of corners on ``clk_out``), with
913 hold buffers.

Input hold
==========

Repair after the tree stopped at -3.531 ns of hold (two corners loaded) with
913 hold buffers; the misses were all on paths from input ports: the scan
inputs into the first flop of each chain (clocked through the core tree and
a test clock multiplexer, 2.3 ns after the pad at the fast corner), and the
fe inputs into the receiver. ``flow/hold_inputs.tcl`` puts delay chains in
front of those endpoints before global routing::

  [INFO FLW-0950] input hold round 1: 17 endpoints, worst miss 3.631 ns
  [INFO FLW-0950] input hold round 2: 9 endpoints, worst miss 0.798 ns
  ...
  [INFO FLW-0950] input hold round 8: 1 endpoints, worst miss 0.005 ns
  [INFO FLW-0952] input hold cells added: 94; 0 input endpoints still below 0.10 ns

A first try also made the scan inputs' paths to scan data pins false in
``func.sdc``; the early sign-off run failed ``constrained`` on it, since it
removed the crossing bound of those paths, and it was taken back (DR-32).

Global and detailed route
=========================

Global routing with 0.65 on Metal2, 0.3 on Metal3, 0.1 on Metal4 and 0.05
on Metal5 converged with no overflow (26.4% use; Metal2 44.1%, Metal3
37.1%) and its antenna repair ended at 0 violations. Decap filled 69.8% of
the empty sites. Detailed routing started from far fewer violations than
run 12 and was time-boxed at eight rounds (14 threads, 74 minutes):

=====  =======  =======
Round  Run 12   Run 13
=====  =======  =======
0      36,363   26,105
1      20,023   10,574
2      19,295   10,211
3       7,729    4,508
4       5,634    3,466
5       4,648    2,898
6      stopped   2,456
7                2,054
=====  =======  =======

The 2,054 left are Metal2 shorts (907) and spacing (504) and some on Metal3
to Metal5, and every one of them lies in a strip west of and below the
derandomizer macros (x 1,100 to 1,400 um, y 600 to 1,300 um), as did all
2,898 of round 5. In the final layout, standard cells (fill and decap left
out) cover 68 to 80% of each 100 um square at x 1,100 to 1,200 um between
y 600 and 1,200 um, beside the macros' halo, where the east-west traffic
between the image and the row units passes (the core as a whole is 63%
filled by cells and macros). Antenna checking after the route found 24 nets over
the ratio; repair after the route was skipped. The finished layout holds
49,647 standard cells besides fill and decap (6,855 flops, 1,719 clock
gates, 2,529 clock buffers, 11,229 repair buffers), 4,274,401 um of wire
and 446,628 vias.

Two faults showed only in the final netlist and database and are mended in
the finish step (``flow/final_names.tcl``): each spare tie cell drove a net
of its own name, which a Verilog reader refuses (196 nets renamed), and the
spare cells' supply pins were on no net (joined).

Sign-off
========

The whole run (``signoff run signoff/nufenen.toml --record``, 13 cores)
ended ``SIGNOFF FAIL`` (22 checks passed; routing, antenna, drc, lvs,
slack, clocks and electrical failed); its figures are in ``runs/signoff.csv`` and the worst path
of each mode, corner and check in ``runs/13_worst_paths.rst``. By check:

===========  ======  ==========  ========
Check        Result  Items       Seconds
===========  ======  ==========  ========
lock         PASS    2 of 2      0
design       PASS    14 of 14    103
bench        PASS    16 of 16    73
coverage     PASS    3 of 3      146
mutants      PASS    2 of 2      508
gatesim      PASS    22 of 22    291
size         PASS    2 of 2      8
equiv        PASS    6 of 6      100
rtl          PASS    6 of 6      503
structure    PASS    7 of 7      28
crossings    PASS    15 of 15    98
frozen       N/A                 0
placement    PASS    3 of 3      19
macros       PASS    7 of 7      83
grid         PASS    11 of 11    78
routing      FAIL    3 of 13     699
antenna      FAIL    0 of 1      56
power        PASS    5 of 5      355
ir           PASS    2 of 2      498
drc          FAIL    3 of 14     2086
lvs          FAIL    21 of 22    1109
corners      PASS    15 of 15    137
parasitics   PASS    3 of 3      128
slack        FAIL    45 of 63    140
clocks       FAIL    23 of 27    194
electrical   FAIL    10 of 28    136
sdc          PASS    34 of 34    194
constrained  PASS    26 of 26    194
exceptions   PASS    3 of 3      194
rebuilt      N/A                 0
levels       N/A                 0
goals        PASS    2 of 2      0
faults       N/A                 0
record       N/A                 0
===========  ======  ==========  ========

Own checks on the final database and netlist (``make own-checks``): the
floorplan and scan check, the layout check (starting utilization 52.43%,
final 63.33% with fill and decap left out, decap in 70.0% of the empty
sites, 49 spare groups, worst distance 155.1 um, all spare inputs tied),
the scan shift through all four chains and the four-state reset simulation
pass, and each fails on its damaged input. The clock check, on the sign-off
run's parasitics:

================  =========  ========  =====
Corner            Insertion  Skew      Limit
================  =========  ========  =====
slow 1.08 V 125C  3.222 ns   1.115 ns  3.5 / 0.6 ns
typ 1.20 V 25C    2.048 ns   0.652 ns  3.5 / 0.6 ns
fast 1.32 V -40C  1.404 ns   0.426 ns  3.5 / 0.6 ns
================  =========  ========  =====

Insertion is met at every corner. The routed wires are faster than the
placement estimate that sized the delay cells (the bulk arrives at 2.5 to
2.7 ns at the slow corner, against 2.9 to 3.0 ns estimated), so the spread
that the balance left grows: 48 registers arrive before 2.2 ns and 8 after
2.9 ns at the slow corner.

What failed, by class (``signoff/pending`` gives every item):

- Routing, DRC and LVS: the router's unfinished strip gives 1,937 markers
  of the sign-off checker, 540 shorts, 433 DRC spacing and width markers
  and 78 LVS shorts, all in x 1,100 to 1,400 um, y 600 to 1,300 um. The
  tiled fill leaves 22 density windows under the kit's minimum. The 55 port
  nets fail the Metal5 top-layer limit through their bond pads on TopMetal2.
- Timing: setup -5.431 ns at the slow corner in ``func`` and ``bist``
  (1,089 of 15,760 endpoints), on nets the route made long, with 100 pins
  over their slew limit: no repair ran after global routing. Recovery
  -0.611 ns through a ``buf_1`` chain in the reset fan-out. Hold -0.287 ns
  at the SRAM BIST pins in ``func``; -1.337 ns in ``shift`` at inputs and
  between trees that the flow's constraints never time against ``clk``.
  The scan inputs of chains 2 and 3 miss the crossing bound by 0.919 ns at
  the typical corner (DR-32).
- Clocks: clock-pin slew up to 727 ps at the typical corner behind the
  gate copies (limit 150 ps); port skew 1.532 ns at ``spi_miso`` in
  ``shift`` (limit 1.5 ns).
- Antennas: 24 nets, repair after the route skipped.

Passed: lock, size, placement, structure, bench, grid, macros, crossings,
equiv, design, parasitics, corners, constrained, sdc, exceptions, gatesim,
power (52.3 mW at the workload, 33.9 mW of it in the clock network), ir
(0.57% on VDD and 0.40% on VSS, fed at the ten core pads' straps), rtl,
mutants (27 of 30), coverage (99.5% of lines, 98.4% of branches) and goals.
