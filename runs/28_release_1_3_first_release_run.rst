.. =============================================================================
.. 28_release_1_3_first_release_run.rst : run 28, first release run of release 1.3
.. =============================================================================

Run 28: first release run of release 1.3
========================================

Run 28 is the first release run of release 1.3. A fresh clone of commit
``6c29b68`` with an empty build folder ran ``make signoff NUM_CORES=8`` once,
without a stop or a restart, and ``make handoff`` followed in the same
clone. Since run 27 the flow had four changes: leaves merged within 260
um, ``sg13g2_buf_8`` cells below a clock buffer with more than eight loads,
SRAM inputs buffered in the post-route stage when their driver lies more
than 550 um away, and hold at the SRAM inputs repaired with 40 ps more hold
uncertainty on the macros' clock pins, with the post-route stage's hold
margin at 0.09 ns (specification, section 5).

Sign-off
--------

The sign-off run reads ``SIGNOFF FAIL`` with 25 checks passed. Every
figure of release 1.3's targets is met, and so is every electrical item
that run 27 missed. Three checks fail:

- ``antenna``: one net, ``_01300_``, reaches a ratio of 202.87 against 200
  on Metal2 at ``place22709/A``. The post-route stage's three rounds of
  diodes took its route from 23 nets over the ratio to 3, 2 and 1, and the
  stage ended with that one.
- ``electrical`` and ``goals``: nothing fails under the pending rows of run
  27's fanout, slew, cell and hold misses, and sign-off fails a pending row
  that has nothing under it. The rows were left in for the run.

The top-layer item of ``routing`` was tried again and is still the
command's fault (``55 nets above Metal5: clk on TopMetal2 at 2055.000
1776.000 um``, the bond pads), so its ``tool:`` row stays. The layout
check's ``top_layer`` item found 0 shapes above Metal5 on 45,193 routed
signal and clock nets.

The fixes are in commit ``204cbf0``: the post-route stage allows up to five
rounds of diodes, and the pending list holds the top-layer row alone.
Run 30 is the release run at that commit; its two more rounds did not
mend the net.

Figures
-------

The table gives release 1.3's targets against run 28, with release 1.2 (run
25) and run 27 beside them. Power is the sign-off run's at the workload,
typical corner, an estimate.

=============================================  ============  ============  ============  ============
Figure                                         Release 1.2   Target        Run 27        Run 28
=============================================  ============  ============  ============  ============
power at the workload                          31.80 mW      28.5 mW max   25.32 mW      25.42 mW
clock network                                  13.49 mW      10.5 mW max   7.08 mW       7.22 mW
placed standard cells                          48,322        46,000 max    46,029        45,759
standard cell area                             871,674 um2   850,000 max   826,466 um2   822,272 um2
setup, slow corner, ``func`` and ``bist``      +0.060 ns     +0.060 min    +0.079 ns     +0.101 ns
setup, slow corner, ``shift``                  +6.071 ns     +0.060 min    +5.903 ns     +6.011 ns
hold, fast corner, ``func`` and ``bist``       +0.069 ns     +0.069 min    +0.052 ns     +0.087 ns
hold, fast corner, ``shift``                   +0.072 ns     +0.069 min    +0.070 ns     +0.087 ns
=============================================  ============  ============  ============  ============

The other corners read, for ``func`` and ``bist``: setup +3.151 ns typical
and +3.322 ns fast, hold +0.202 ns slow and +0.135 ns typical; for
``shift``: setup +9.219 and +10.888 ns, hold +0.202 and +0.135 ns. The
worst setup path is now the clock-gating check of an image row's gate copy
(``g_row[7].u_gate.u_cell_copy4``) from ``u_build.pixel_count[0]``
(DR-90). The worst hold paths at the fast corner end in the image at
+0.087 ns, and the SRAM inputs are no longer the worst.

The clock check read insertion of 2.507 ns slow, 1.619 ns typical and
1.221 ns fast, and skew of 0.415, 0.266 and 0.292 ns (run 27: 0.324 ns
slow), against 3.5 and 0.6 ns. Clock-pin slew at the typical corner is
123.1 ps against 150 ps (release 1.2: 99.8 ps), so the 260 um leaves keep
the limit (DR-89). Static IR drop is 0.151% on VDD and 0.126% on VSS.

Cells and power by kind
-----------------------

``make cell-count`` gives run 28's cells and power by kind. The table
compares them with release 1.2 (run 25) and run 27. Power is sign-off's at
the workload.

==============================================  ======  ======  ======  =========  =========
Kind                                            Run 25  Run 27  Run 28  Run 25 mW  Run 28 mW
==============================================  ======  ======  ======  =========  =========
clock gates and copies                             655     296     296      1.28       0.573
clock tree buffers                               2,676   1,702   1,558     10.37       5.487
clock balance delay cells                          642     536     539      1.77       1.099
tie cells                                          397      91      91      0          0
repair after placement (``place*``)              7,784   7,686   7,686
fanout repair (``fanout*``)                      1,462   1,339   1,335
hold repair (``hold*``, ``holdin*``)             1,721   1,393   1,277                 0.369
other repair (wire, rebuffer, SRAM pins, slew)     470     471     466
antenna diodes                                     383     321     317
placed standard cells                           48,322  46,029  45,759
==============================================  ======  ======  ======  =========  =========

Flops take 5.48 mW, the macros 2.71 mW and the pads 8.64 mW, as in release
1.2. Of the clock network's 7.22 mW, 6.87 mW is in the part that switches
every cycle (310 tree buffers above the gates at 5.15 mW, 290 delay cells
on ungated branches at 1.09 mW, and the 296 gates and copies) and 0.35 mW
below the gates.

Post-route stage
----------------

The stage's own figures (FLW-0970, slow corner, ``func``) are -0.160 ns on
the first route, -0.028 ns after its repair and +0.009 ns after its new
route, a step of +37 ps, within the 50 ps that section 13 of the
specification asks (run 27: +20 ps, release 1.2: -78 ps). Sign-off reads
+0.101 ns on the same layout. Hold at the fast corner reads +0.020, +0.083
and +0.087 ns in the stage, and +0.087 ns in sign-off. Its repair added or resized
265 cells, and its new route took all 44,672 routed nets again.

Wall time and threads
---------------------

Every OpenROAD, router and KLayout step ran at 8 threads. Trials at 4 threads
(run 29) and CI shared the machine during the flow.

==========================================  ========  =========
Step                                        End       From start
==========================================  ========  =========
clone, ``make signoff`` started             01:04
synthesis and floorplan                     01:06     2 min
placement                                   01:11     7 min
clock tree                                  01:16     11 min
global route and its repair                 01:23     19 min
detailed route, with antenna rounds         02:07     1 h 03 min
post-route stage                            02:55     1 h 51 min
filled GDS with seal ring                   03:02     1 h 58 min
sign-off verdict                            03:36     2 h 32 min
own checks, end of ``make``                 03:42     2 h 38 min
``make handoff``, 2 min                     03:46     2 h 42 min
==========================================  ========  =========

Own checks and hand-off
-----------------------

Every own check passed, each with its damaged run. The layout check read
52.16% utilization at the start and 59.16% at the end (fill and decap
aside), decap in 69.5% of the empty sites, 49 complete spare groups at
most 155.9 um from any cell. All four scan chains (1,693, 1,693, 1,692 and
1,693 flops) shift on the final netlist. ``make signoff`` ended with exit
code 2 from the sign-off verdict. ``make handoff`` built every view and
found the pad map equal to ``doc/pad_map.tsv``.

Not checked
-----------

The one antenna net was not repaired on run 28's database. Run 30 repeated
the build with five rounds, and the net stayed over the ratio.
