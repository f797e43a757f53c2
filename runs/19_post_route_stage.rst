.. =============================================================================
.. 19_post_route_stage.rst : run 19, post-route stage on run 17's route
.. =============================================================================

===============================================
Run 19: post-route stage on run 17's route
===============================================

Run 19 took run 17's routed database through the post-route stage
(``make signoff ECO=1 NUM_CORES=7`` in a clone of run 17's commit
``5c98b9f`` with ``flow/eco.tcl`` of commit ``40d7d17``, whose build folder
held a copy of run 17's). The stage repairs on the extracted routes in all
three modes, legalizes the changed cells, removes every wire and routes the
chip again.

Fixes before the run
====================

Minimum-area markers (DR-67). Run 16's route left 9,642 minimum-area markers
in sign-off ``routing`` and 53,558 in DRC, which its router had not
reported. The stage extracted its parasitics before writing its database,
and extraction rebuilds every routed wire without the router's patches: a
DEF written from run 15's route held 95,437 patch rectangles before
``extract_parasitics`` and 13 after it. The stage now writes the database
first. Taken again through run 15's route, sign-off found no routing marker
besides the top-layer item and no DRC marker.

Corner capacitance (DR-68). A first start on run 17's route reported
+0.371 ns of setup for ``func`` at the slow corner before repair, against
sign-off's -0.277 ns, and repaired no setup path. Sign-off takes the kit's
nominal extraction times 1.12 at the slow corner and 0.88 at the fast one,
through the SPEF's capacitance unit, and on the nominal wires the worst path
read +0.147 ns. The stage now reads a copy for each corner with that unit.
Its report before repair then matched sign-off for ``bist`` (-0.277 ns).
That start was stopped and the stage run again.

Clock-pin slew (DR-69). The stage upsizes a tree buffer whose clock pins
exceed 0.20 ns of slew at the slow corner, and it did so for the
``sg13g2_buf_4`` that run 17's two slow pins hang on.

Stage log
=========

::

   routed       bist_slow  setup   -0.277 ns  hold    0.096 ns
   routed       func_fast  setup    2.610 ns  hold   -0.006 ns
   routed       slew misses 4, capacitance misses 2
   [INFO RSZ-0035] Found 14 fanout violations.
   [INFO RSZ-0038] Inserted 25 buffers in 28 nets.
   [INFO FLW-0974] clock drivers upsized for clock-pin slew: 1
   (setup repair: 38 gates upsized, worst -0.277 to +0.009 ns)
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0972] cells added or resized 91, decap cells removed 662
   after eco    bist_slow  setup   -1.013 ns  hold    0.236 ns
   after eco    func_fast  setup    2.385 ns  hold    0.101 ns
   after eco    slew misses 72, capacitance misses 0

Detailed routing of the whole chip converged, and the antenna rounds
followed.

Sign-off
========

===========================  ====================================  ====================================
Class                        Run 17                                Run 19
===========================  ====================================  ====================================
Setup, slow                  -0.277 ns, 101 endpoints              -1.013 ns, 539 endpoints
Hold                         -0.015 ns (fast), 1 endpoint          met at every corner and mode
Clock-pin slew, typical      170.3 ps on 2 pins                    met
Slew, SRAM input pins        4 pins, worst 0.830 ns                4 pins, worst 0.923 ns
Capacitance, SRAM outputs    2 pins, worst 87.2 fF                 met
Antennas                     clean                                 1 net, ratio 218.7 against 200
Routing markers              none (top-layer item aside)           none (top-layer item aside)
DRC on the filled GDS        clean                                 clean
===========================  ====================================  ====================================

The stage closed hold, the clock-pin slew and the SRAM output loads, and its
route kept the minimum-area rules. Setup got worse. The new worst path runs
from ``u_build.pixel_count[2]`` to the enable of an image row's clock gate
through buffers that the stage's design repair inserted for 14 fanout
violations: a ``sg13g2_buf_1`` (``fanout27953``) drives 180 fF at 1.14 ns of
slew, and legalization moved one changed cell by up to 123.6 um. Sign-off
found no fanout miss on run 17, and it does not count antenna diodes as
fanout, which design repair does. On run 17's routed database 15 signal
nets carry more than 8 loads, and each of them carries 8 or fewer without
its diodes (a count of the database's loads, read after this run), so the
stage's fanout repair worked on diodes alone (DR-70). The stage stays off
by default.

DRC on run 19's filled GDS and LVS passed, and sign-off ended
``SIGNOFF FAIL`` with 25 checks passed (antenna, slack and electrical
failed). The own checks that ``make signoff`` runs after sign-off had not
finished when this record was written, and no hand-off ran on it.
