.. =============================================================================
.. 30_release_1_3_release_run.rst : run 30, release run of release 1.3
.. =============================================================================

Run 30: release run of release 1.3
==================================

Run 30 is the release run of release 1.3. A fresh clone of commit
``204cbf0`` with an empty build folder ran ``make signoff NUM_CORES=8`` once,
without a stop or a restart, and ``make handoff`` followed in the same
clone. The commit differs from run 28's in two inputs: the post-route stage
allows five rounds of antenna diodes instead of three, and the pending list
holds the top-layer row alone.

Sign-off
--------

The sign-off run reads ``SIGNOFF FAIL`` with 27 checks passed, ``routing``
open on its top-layer item (the command's, ``tool:``) and ``antenna``
failed. Every target of release 1.3 and every timing, electrical, DRC,
LVS, IR and power item is met. The one failure is run 28's:

- ``antenna``: net ``_01300_`` at ``place22709/A``, ratio 202.87 against
  200 on Metal2.

Every stage up to the post-route stage's third round of diodes repeated run
28 line for line, as the thread count was the same. The fourth and fifth
rounds each inserted one diode for the same gate, and the net read 202.87
after both. Each diode was legalized away from the gate, because the decap
cells fill every gap: the net's three diodes from run 28 lie 57, 172 and 180
um from ``place22709``, and a diode that only a higher metal joins
does not protect the gate on Metal2. More rounds are therefore no fix.

The figures equal run 28's except the two diodes: 45,761 placed cells,
822,282 um2, 25.42 mW at the workload (7.22 mW in the clock network), setup
+0.101 ns at the slow corner (``shift`` +6.011 ns), hold +0.087 ns at the
fast corner in every mode, clock insertion 2.507 ns and skew 0.415 ns at
the slow corner, clock-pin slew 123.1 ps at the typical corner, and IR drop
0.151% on VDD and 0.126% on VSS. The worst paths (``30_worst_paths.rst``)
are run 28's. Every own check passed, and ``make handoff`` built every view
and found the pad map equal to ``doc/pad_map.tsv``.

Antenna trials
--------------

Two fixes were tried on run 28's post-route database, which has the same
net over the ratio. Each ran rounds of ``repair_antennas`` and
``detailed_route`` after freeing room near the gate.

==============================================  ===========================================
Room freed before each round                    Result
==============================================  ===========================================
every filler and decap cell, since              0 gates over the ratio after two rounds, but
``remove_fillers`` removes both                 the decap share would be lost, and refilling
                                                decap after the route was not tried
filler cells, and decap cells within 12 um of   ``place22709`` mended in the first round; the
each gate over the ratio                        rounds then found one new gate each on the
                                                clock leaf net ``clknet_4_3__leaf_clk_core``
                                                (ratio up to 450 on its wide wire), and one
                                                was left after three rounds
==============================================  ===========================================

Neither was taken into the flow, and the antenna net stays open.

Wall time and threads
---------------------

Every OpenROAD, router and KLayout step ran at 8 threads. CI and the
antenna trials at 6 threads shared the machine during the flow.

==========================================  ========  =========
Step                                        End       From start
==========================================  ========  =========
clone, ``make signoff`` started             03:22
synthesis and floorplan                     03:24     2 min
placement                                   03:29     7 min
clock tree                                  03:34     12 min
global route and its repair                 03:41     19 min
detailed route, with antenna rounds         04:20     58 min
post-route stage, five antenna rounds       05:08     1 h 46 min
filled GDS with seal ring                   05:13     1 h 51 min
sign-off verdict                            05:43     2 h 21 min
own checks, end of ``make``                 05:50     2 h 28 min
``make handoff``, 2 min                     05:53     2 h 31 min
==========================================  ========  =========
