====
Runs
====

Each run that decided something about the flow or the floorplan has a record
in this folder, and the releases, each with its commit and the commands that
rebuild it, are collected in Nufenen-L1DC releases. The table below gives the
figures after the last stage each run reached. Slack is read at the slow
corner for setup and at the fast corner for hold, with ideal clocks up to run
09 and propagated clocks after the tree. WNS and TNS are those of
``clk_core``. Overflow is the congested gcells and total overflow of a global
route. Area is the placed standard-cell area, macros and pads left out.

=====  ==================  =========  ==========  =========  ==============  ========  ============
Run    Stage reached       WNS (ns)   TNS (ns)    Hold (ns)  Overflow        DRC       Area (um2)
=====  ==================  =========  ==========  =========  ==============  ========  ============
00     floorplan           n/a        n/a         n/a        not run         not run   35,700
01     detailed placement  -3.82      -4,732      -0.25      94 / 110        not run   879,206
02     detailed placement  -1.23      -13.3       -0.23      not finished    not run   856,858
03     detailed placement  -1.52      -252.7      -0.24      2,709 / 3,331   not run   829,310
04     detailed placement  -2.86      -187.1      -0.24      3,287 / 3,772   not run   842,800
05     detailed placement  +0.040     -1.24       -0.25      225 / 371       not run   780,090
06     detailed placement  -0.005     -1.14       -0.25      60 / 87         not run   769,166
07     detailed placement  +0.005     -1.17       -0.24      2,196 / 2,641   not run   763,186
08     global route        n/a        n/a         n/a        5,396 / 5,519   not run   763,186
09     detailed placement  +0.019     -1.13       -0.24      0 / 0           not run   758,316
10     clock tree          in record  n/a         n/a        not run         not run   n/a
11     global route        +0.127     0.0         met        99 / 143        not run   n/a
12     detailed route      -1.08      -40.96      -1.18      0 / 0           4,648     932,264
13     GDS, sign-off       -5.43      -1,160      -0.22      0 / 0           2,054     912,242
14     GDS, sign-off       -2.22      -170.5      -0.06      0 / 0           0         899,409
15     GDS, sign-off       -1.758     -194.2      -0.045     0 / 0           0         875,631
16     post-route stage    -1.661     -267.6      met        n/a             53,558    n/a
17     GDS, sign-off       -0.277     -12.79      -0.015     0 / 0           0         865,866
18     GDS, sign-off       -0.188     -0.530      -0.053     0 / 0           0         867,185
19     post-route stage    -1.013     -217.7      met        n/a             0         866,933
20     post-route stage    +0.009     n/a         +0.072     n/a             0         n/a
21     GDS, sign-off       +0.060     0.0         +0.069     0 / 0           0         871,674
22     post-route stage    -0.055     n/a         +0.068     n/a             0         n/a
23     GDS, sign-off       +0.060     0.0         +0.069     0 / 0           0         871,674
24     post-route stage    +0.011     n/a         +0.078     n/a             0         n/a
25     GDS, sign-off       +0.060     0.0         +0.069     0 / 0           0         871,674
26     global route        in record  n/a         in record  in record       not run   in record
27     GDS, sign-off       +0.079     0.0         +0.052     0 / 0           0         826,466
28     GDS, sign-off       +0.101     0.0         +0.087     0 / 0           0         822,272
29     placement           in record  n/a         in record  not run         not run   in record
30     GDS, sign-off       +0.101     0.0         +0.087     0 / 0           0         822,282
31     post-route stage    +0.072     n/a         +0.088     n/a             0         n/a
32     GDS, sign-off       +0.072     0.0         +0.088     0 / 0           0         822,468
33     global route        -0.59      -5.85       -0.006     0 / 0           not run   n/a
34     post-route stage    +0.079     n/a         +0.083     n/a             0         n/a
35     GDS, sign-off       +0.072     0.0         +0.081     0 / 0           5         825,218
36     GDS, sign-off       +0.062     0.0         +0.084     0 / 0           6         825,537
37     post-route stage    -0.061     n/a         +0.084     n/a             n/a       n/a
38     detailed route      -0.078     n/a         +0.083     n/a             0         n/a
39     post-route stage    +0.065     n/a         +0.084     n/a             0         n/a
40     GDS, sign-off       +0.065     0.0         +0.084     0 / 0           0         824,325
41     GDS, sign-off       +0.078     0.0         +0.085     0 / 0           0         832,608
42     GDS, sign-off       +0.078     0.0         +0.085     0 / 0           0         832,608
43     GDS                 as run 42  as run 42   as run 42  0 / 0           0         as run 42
44     GDS, sign-off       not kept   not kept    not kept   0 / 0           0         not kept
45     detailed route      n/a        n/a         n/a        0 / 0           not run   n/a
46     GDS, sign-off       +0.106     0.0         +0.082     0 / 0           0         842,631
47     GDS, sign-off       +0.106     0.0         +0.082     0 / 0           0         842,631
48     GDS, sign-off       +0.084     0.0         +0.082     0 / 0           0         836,672
=====  ==================  =========  ==========  =========  ==============  ========  ============

Run 00 was built on a scratch top before the chip RTL existed. The TNS of
run 01 includes the -36.7 ns paths of a flow-constraint fault that run 02
removed. Runs 03 and 04 limited the router to ten rip-up rounds, so their
overflow cannot be compared with run 01. Run 04 was taken back. From run 05
on, setup is repaired after detailed placement, ``ROW_UNITS`` is 2, and the
area column counts only standard cells (class CORE), so it reads lower than
for runs 01 to 04. The TNS of runs 05 and 06 is that of all clocks, almost
all of it the output lanes against ``clk_out`` before the clock tree. The
overflow of runs 06 and 07 differs by a factor of thirty for almost the same
netlist (see the record of run 07). Run 08 is a full global route of run
07's placement, outside the flow, and its overflow counts every layer. From
run 09 on the latency-buffer rows stand at the core edges. Run 10 compares
clock-tree settings on one placement. The slack of run 11 is read after the
clock tree and its repair, with propagated clocks; its global route was
stopped after 40 rounds. Run 12 is the first build of the whole flow; its
slack is read after global routing with one corner loaded and placement
parasitics, its area counts every standard cell after the clock tree and the
spare groups, and its DRC column gives the router's violations after six
rounds, when the route was stopped unfinished. Run 13 is read from its whole sign-off run
(extracted parasitics, ``func`` mode, one corner at a time); its TNS sums
every endpoint that misses, its hold column is the fast corner's (the
slow corner and ``shift`` mode miss by more, see its record), its DRC column
gives the router's violations after the eight rounds it was allowed, and
its area leaves fill and decap out. Runs 14 and 15 are read the same way;
their routes converged, and the DRC column gives the router's violations at
the end. Run 15 is release 1.0, built from a fresh clone; its TNS sums the
316 endpoints that miss setup at the slow corner. Run 16 is run 15's route
through the post-route repair stage; its DRC column gives the kit's markers
on the filled GDS, since the stage's route broke the minimum-area rules
that the router's own count did not show.
Run 17 was built from a fresh clone. Run 18 took run 17's placement and
the flow from the clock tree on, and run 19 took run 17's route through the
post-route stage; both are read like run 15. Runs 20 and 22 took run
18's route through the post-route stage and were not signed off; their
figures are the stage's own timing on a fresh extraction of its route at
sign-off's corner capacitance, and their DRC column the router's count.
Run 21 is release 1.1, built from a fresh clone with the post-route stage,
and read like run 15. The picture ``nufenen_placed.png`` shows run 12
after detailed placement, ``nufenen_routed.png`` run 21 routed, until run 30. Run 23 rebuilt
release 1.1 with ``make`` and took it through ECO 1 (release 1.2); its row
gives the ECO's sign-off run, whose figures equal release 1.1's. Run 24 routed only
the post-route stage's changed nets on a copy of the first route; its row
gives the second attempt, read like run 20 (hold at the fast corner from one
corner per session). Run 25 is the release run of release 1.2 from a fresh
clone; its row gives release 1.2's sign-off run, whose figures equal
release 1.1's in the same build. Run 26 counted release 1.2's cells and power by kind
and tried clock tree settings for release 1.3 up to the global route; its
figures are in its record. Run 27 is the first build of release 1.3; its row
gives its sign-off run. Run 28 is release 1.3's first release run from a fresh clone,
read like run 15. Run 29 compared fanout trees at placement and traced the
hold cells of run 27; its figures are in its record. Run 30 is release
1.3's release run that failed sign-off on one antenna net, read like run
15. Run 31 took run 30's first route through variants of the post-route
stage; its row gives variant B, read like run 20. Run 32 is release 1.3's
release run from a fresh clone, read like run 15; the picture
``nufenen_routed.png`` now shows it. Run 33 built release 1.3's RTL at
8.0 ns up to the global route; its TNS counts the output lanes that the
flow then timed with both corners in one session. Run 34 took run 32's
first route through the reworked post-route stage at 8.51 ns; its row gives
the stage's own figures after its last route. Runs 35 and 36 are release
1.4's release runs from a fresh clone, read like run 15; both failed on
three clock trunk nets that the stage's routes broke, and the picture
``nufenen_routed.png`` now shows run 36. Run 37 took run 36's first route
through the stage with the trunk rule lifted; its row gives its last
route, after which it stopped on unrouted nets. Run 38 routed run 36's
five clock trunk nets again on its final database; its row gives the
stage's timing view on a fresh extraction. Run 39 took run 36's first route
through trials of the stage; its row gives the stage of ``95fdb49``, which
mends nets in pieces and swaps no pins, read like run 20. Run 40 is
release 1.4's release run from a fresh clone at ``1baff7e``, read like run
15, and the picture ``nufenen_routed.png`` now shows it. Run 41 is
release 1.5's first build from a fresh clone at ``9f84f06``, read like run
15; it failed sign-off on the power goals alone, read in the workload's
burst from then on. Run 42 is release 1.5's release run from a fresh clone
at ``7c8779b``, read like run 15, and the picture ``nufenen_routed.png``
now shows it. Run 43 rebuilt release 1.5 to the GDS for the GDS antenna
check, and printed the same flow lines as run 42. Run 44 is the first
build with the diodes at the SRAM pins, from a fresh clone at ``6552b59``;
its sign-off figures were not kept, and its record gives the antenna and
clock checks. Run 45 tried an option of the antenna repair on the global
routes and was stopped in detailed routing. Run 46 took run 44's route
through the post-route stage of ``d3c996b`` and was read like run 15, but
its own checks were lost. Run 47 rebuilt the same flow from a fresh clone
at ``e68f8e5``, read like run 15, with figures equal to run 46's; it
failed the clock check. Run 48 is release 1.6's release run from a fresh
clone at ``1924f61``, read like run 15, and the picture
``nufenen_routed.png`` now shows it.
