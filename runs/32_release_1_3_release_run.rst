.. =============================================================================
.. 32_release_1_3_release_run.rst : run 32, release run of release 1.3
.. =============================================================================

Run 32: release run of release 1.3
==================================

Run 32 is the release run of release 1.3. A fresh clone of commit
``ecae3ce`` with an empty build folder ran ``make signoff`` at 8 threads
once, without a stop or a restart, and ``make handoff`` followed in the same
clone. The commit differs from run 30's only in the post-route stage's
antenna repair (run 31): a repair on the stage's global routes with a 20%
ratio margin before the decap goes back, and antenna rounds that take out
the decap beside each gate over the ratio. The pending list holds the
top-layer row alone.

Sign-off
--------

The sign-off run reads ``SIGNOFF OPEN`` with 28 checks passed and only
``routing`` open, on its top-layer item (the command's, ``tool:``). Every
goal of release 1.3 is met, and every timing, electrical, antenna, DRC,
LVS, IR and power item passes. The antenna check finds no net over a rule.
Every own check passed, and ``make handoff`` built every view and found the
pad map equal to ``doc/pad_map.tsv``.

The table gives the goals of specification section 13 against release 1.2
(run 25) and run 30.

=============================================  ============  ============  ============  ============
Figure                                         Release 1.2   Target        Run 30        Run 32
=============================================  ============  ============  ============  ============
power at the workload                          31.80 mW      28.5 mW max   25.42 mW      25.42 mW
clock network                                  13.49 mW      10.5 mW max   7.22 mW       7.21 mW
placed standard cells                          48,322        46,000 max    45,761        45,795
standard cell area                             871,674 um2   850,000 max   822,282 um2   822,468 um2
setup, slow corner, ``func`` and ``bist``      +0.060 ns     +0.060 min    +0.101 ns     +0.072 ns
setup, slow corner, ``shift``                  +6.071 ns     +0.060 min    +6.011 ns     +6.043 ns
hold, fast corner, ``func`` and ``bist``       +0.069 ns     +0.069 min    +0.087 ns     +0.088 ns
hold, fast corner, ``shift``                   +0.072 ns     +0.069 min    +0.087 ns     +0.088 ns
=============================================  ============  ============  ============  ============

The other corners read, for ``func`` and ``bist``: setup +3.155 ns typical
and +3.324 ns fast, hold +0.206 ns slow and +0.138 ns typical. The worst
setup path now ends in the image (``g_row[2].bits[3]``, from the window's
``drain_set``), and the worst hold path at the fast corner crosses the
front-end FIFO (``fe_rx.early_data[36]`` to ``cross_fifo``), see
``32_worst_paths.rst``. Setup at the slow corner has 12 ps over its goal,
against 41 ps in run 30.

The clock check read insertion of 2.518 ns slow, 1.630 ns typical and
1.231 ns fast, and skew of 0.415, 0.272 and 0.295 ns. Clock-pin slew at the
typical corner is 122.5 ps against 150 ps. Static IR drop is 0.151% on VDD
and 0.126% on VSS. Decap holds 69.0% of the empty sites (run 30: 69.5%).

Cells and power by kind
-----------------------

``make cell-count`` gives the same cells and power by kind as in run 30,
except for the antenna diodes (353 against 319) and the decap (50,712
against 51,115 cells). The post-route stage inserted 93 diodes, 45 on its
global routes and 48 in its rounds, where run 30's inserted 59.

==============================================  ======  ======  ======  =========  =========
Kind                                            Run 25  Run 30  Run 32  Run 25 mW  Run 32 mW
==============================================  ======  ======  ======  =========  =========
clock gates and copies                             655     296     296      1.28       0.573
clock tree buffers                               2,676   1,558   1,558     10.37       5.484
clock balance delay cells                          642     539     539      1.77       1.098
tie cells                                          397      91      91      0          0
repair after placement (``place*``)              7,784   7,686   7,686
fanout repair (``fanout*``)                      1,462   1,335   1,335
hold repair (``hold*``, ``holdin*``)             1,721   1,277   1,277                 0.369
other repair (wire, rebuffer, SRAM pins, slew)     470     466     466
antenna diodes                                     383     319     353
placed standard cells                           48,322  45,761  45,795
==============================================  ======  ======  ======  =========  =========

Post-route stage
----------------

The stage's log equals that of run 31's variant B line for line. Its own figures
(FLW-0970, slow corner, ``func``) are -0.160 ns on the first route,
-0.028 ns after its repair and +0.072 ns after its new route. The step of
+100 ps is over the 50 ps that section 13 asks. The worst endpoint after
repair is the output lane ``out_data[1]``, which the stage times with both
corners in one session, so that ``clk_out``'s latency mixes them (sign-off,
one corner at a time, gives the port +2.95 ns on this route). After the
route the stage reads +0.08 ns at that port, and the worst endpoint is the
image register above at +0.07 ns. Sign-off reads +0.072 ns. Fast hold
reads +0.020, +0.083 and +0.088 ns in the stage, and +0.088 ns in sign-off.

The antenna rounds went 22, 2, 1 and 0 gates over the ratio, with 386 decap
cells taken out. Hold after the route rests on how the route falls for the
clock nets: the same repair gave +0.034 ns with another antenna variant
(run 31). That dependence stays open (DR-80).

Wall time and threads
---------------------

Every OpenROAD, router and KLayout step ran at 8 threads. CI (from 08:30 to
08:38) and a hold trial at 6 threads shared the machine during the flow.

==========================================  ========  =========
Step                                        End       From start
==========================================  ========  =========
clone, ``make signoff`` started             08:29
synthesis and floorplan                     08:31     2 min
placement                                   08:35     5 min
clock tree                                  08:38     8 min
global route and its repair                 08:44     14 min
detailed route, with antenna rounds         09:18     48 min
post-route stage, four antenna rounds       09:55     1 h 25 min
filled GDS with seal ring                   10:00     1 h 30 min
sign-off verdict                            10:27     1 h 57 min
own checks, end of ``make``                 10:32     2 h 03 min
``make handoff``, 2 min                     10:34     2 h 05 min
==========================================  ========  =========

The layout picture ``nufenen_routed.png`` now shows run 32.
