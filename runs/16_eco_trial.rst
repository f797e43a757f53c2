.. =============================================================================
.. 16_eco_trial.rst : run 16, post-route repair stage on run 15's route
.. =============================================================================

===============================================
Run 16: post-route repair on run 15's route
===============================================

Run 16 takes run 15's routed database (``5_2_route.odb``, the same flow
commit ``cc7c9de``) through the post-route repair stage, ``make ECO=1
signoff NUM_CORES=6``, in a copy of run 15's build. It is the first time the
stage ran to the end. It is not the release: the release is run 15, built
with the stage off.

Repair
======

``flow/eco.tcl`` extracts the routed wires with the kit's rules, loads the
three modes at the slow and fast corners as scenes, and repairs slew,
capacitance, setup and hold in one session. Its own view before and after::

   [INFO FLW-0970] routed       func_slow  setup   -0.953 ns  hold    0.241 ns
   [INFO FLW-0970] routed       bist_fast  setup    3.276 ns  hold   -0.019 ns
   [INFO FLW-0970] after eco    func_slow  setup   -0.511 ns  hold    0.242 ns
   [INFO FLW-0970] after eco    bist_fast  setup    3.281 ns  hold    0.026 ns
   [INFO FLW-0972] cells added or resized 114, decap cells removed 785

It inserted 22 buffers and 2 hold buffers and resized 123 cells. Every wire
was then removed and the chip routed again from the updated global routes:
eight rounds to 0 violations, and two antenna rounds (19, then 1 net) back
to 0. The stage took 75 minutes at 6 threads.

Sign-off
========

``signoff run --record`` ended (with run 15's pending list and sign-off
configuration, as at commit ``cc7c9de``)::

   SIGNOFF FAIL nufenen (not signed off): 22 passed; failed: routing, drc, slack, clocks, sdc; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The table compares the classes that changed with run 15.

===========================  ==========================  ==========================
Class                        Run 15                      Run 16
===========================  ==========================  ==========================
Setup, slow                  -1.758 ns, 316 endpoints    -1.661 ns, 554 endpoints
Hold, every mode and corner  -0.045 ns, 1 endpoint       met
Recovery, ``shift``          -0.148 ns, 24 endpoints     -0.136 ns, 24 endpoints
Slew, slow                   11 SRAM pins                9 SRAM pins
Capacitance, slow            2 SRAM pins                 2 SRAM pins and 1 buffer
Router markers (sign-off)    0                           9,642 minimum area, 5 spacing
DRC on the filled GDS        0                           53,558 minimum area (M2.d to
                                                         M4.d), 2 M2.b
LVS                          clean                       clean
===========================  ==========================  ==========================

The stage mended hold in every mode and corner, and the worst setup slack
moved from -1.758 to -1.661 ns, but 554 endpoints now miss (316 in run 15):
routing the whole chip again moved other nets, and the worst path is now
the image row gates' enable from the event builder
(``u_build.pixel_count[0]`` to ``g_row[10].u_gate.u_cell_copy11/GATE``).
The repair's own view (-0.511 ns) was 1.15 ns better than sign-off's,
because it saw the wires before they were routed again. The SRAM pin slews,
the reset bound in ``shift`` and the row unit's prefetch path stay as in
run 15.

The stage's router reported 0 violations at the end, yet sign-off's
``routing`` check found 9,642 minimum-area markers on Metal2 to Metal4 and
the kit's DRC 53,558 on the filled GDS. The flow's own detailed route of
the same chip (run 15) left none. The stage's ``detailed_route`` call
leaves out the flow's ``-droute_end_iter 64`` and its progress reports, and
it routes after an incremental global route with every wire removed;
which difference causes the markers was not found. The stage stays off by
default until it is.
